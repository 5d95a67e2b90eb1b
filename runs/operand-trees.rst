==================================================
Operand trees and layer adjustments: trial passes
==================================================

Run ``route-3`` entered detailed routing at +14.5 ps of setup at SS on global-route estimates and came out at
-45.1 ps on the extracted layout. These passes find where that gap arises and change the flow where it arises,
judged at global routing. Each started from run ``route-3``'s scan-stitched placement (``3_2_scan.odb``, the
frozen RTL) and ran repair, the tree, its repair and global routing on 4 threads, two passes side by side.
Detailed routing was not run in any of them.

Where the gap arises
====================

``make correlation`` ran on run ``route-3``'s ``5_1_grt.odb`` and ``5_2_route.odb``, with the flow's own
``5_2_route.spef`` as the reference (it equals sign-off's extraction, run record ``correlation``).

.. list-table:: Gap on the 20 worst setup paths at SS, ps (average per path)
   :header-rows: 1

   * - View
     - Worst, view
     - Gap, average
     - Gap, largest
     - clock
     - layer RC
     - pin access
     - fanout
     - slew
   * - placement
     - +27.1
     - 98.6
     - 193.2
     - 0.1
     - 32.0
     - 2.8
     - 53.2
     - 10.6
   * - global route
     - +15.2
     - 57.3
     - 74.6
     - 2.4
     - 18.9
     - 0.8
     - 33.3
     - 1.9

Hold at FF is estimated within 3.0 ps on average (9.9 ps at most) at global route.
All 20 setup paths start at ``u_mac.operand_q`` or ``u_mac.power_q``.
On the worst one (``operand_q[107]`` to ``partial_high_upper_q[4]``) the register drives a net of 5 pins and
49 um, the first fanout buffer a net of 9 pins and 119 um, and the second a net of 17 pins and 180 um (the
routed lengths; global route had 54, 124 and 206 um).
The wire delay to the far load of that last net is 137.7 ps extracted and 90.8 ps at global route, with a
slew of 465 ps against 350 ps.
That one net holds 47 ps of the path's 74.6 ps gap, and the path needs 447 ps from the clock pin to the AND term.

Outside the multiplier, the extracted layout had 31 failing endpoints (worst -9.5 ps, the spill keystream's
read pointer), which global route had read at +14.5 ps or more, so they lost about 24 ps.

Fix
===

- ``flow/operand_tree.tcl``, run by the repair step before ``repair_design``: each of the 256 operand and
  key-power nets gets a tree by location, a BUFx12f beside the register, a BUFx8 at the centre of every
  group of at most eight leaves within 200 um, and a BUFx6f at the centre of every group of at most 12 loads
  within 60 um (half-perimeter).
- Global route's repair margin is 24 ps, the average gap less its fanout class.
- Global route's layer adjustments (``esf_set_adjustments``, ``flow/layers.tcl``) leave more of M2 and M3 to
  the detailed router: 33,800 of the 39,121 violations after the router's first pass in run ``route-3`` lay on
  M2 and M3, where global route had put 56% of its demand.

Results
=======

.. list-table:: Global routing of each pass, ps at SS (setup) and FF (hold)
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``operand-1``
     - ``operand-2``
     - ``layers-1``
   * - Tree levels (loads, um, cell; leaves first)
     - none
     - 12, 60, BUFx6f; 8, 200, BUFx8
     - 10, 50, BUFx4f; 8, 150, BUFx8
     - as ``operand-1``
   * - Tree buffers (leaf, middle, root)
     - none
     - 4,386, 750, 256
     - 4,839, 912, 256
     - as ``operand-1``
   * - Layer adjustments, repair margin
     - 0.25, 15 ps
     - 0.25, 24 ps
     - 0.25, 24 ps
     - M2 0.5, M3 0.4, M4 0.2, M5 to M7 0.15; 24 ps
   * - After the tree's repair: setup WNS, TNS; hold at FF
     - -31.5, -590.7; +7.4
     - -31.2, -588.8; +7.2
     - -31.7, -586.1; +7.2
     - as ``operand-1``
   * - Global route before repair: setup WNS, TNS; hold at FF
     - -100.4, -7,029.5; -20.3
     - -66.6, -9,199.5; -22.1
     - -88.2, -13,240.6; -35.4
     - -88.2, -10,534.1; -6.4
   * - After repair: setup WNS; hold WNS, TNS at FF
     - +14.5; -20.3, -373.0
     - +15.0; -22.1, -398.9
     - +19.9; -35.4, -996.9
     - +18.4; -6.4, -37.3
   * - Worst setup from an operand or key-power register
     - +15.2 (92 endpoints under 24 ps)
     - +101.0 (none under 60 ps)
     - +93.7 (none under 60 ps)
     - not measured
   * - Cells at global route
     - 125,988
     - 128,437
     - 129,025
     - not counted
   * - Resources used, demand on M2 and M3, overflow
     - 25.66%, 56%, none
     - 26.53%, 55%, none
     - 26.64%, 55%, none
     - 27.88%, 43%, none
   * - Wall time and peak of global route
     - 18 min 10 s, 3.5 GB
     - 17 min 39 s, 3.7 GB
     - 18 min 29 s, 3.7 GB
     - 21 min 35 s, 3.9 GB

With the trees, the worst operand path runs 81 ps in the register, 34 ps in the root, 72 ps in the middle
buffer and 112 ps in the leaf, about 300 ps to the AND term, and the operand paths lie at least 101 ps above
zero on global routes, more than the largest gap measured on them.
Global route's worst paths are now the AES request slice's loads from ``aes_req_ready`` (an input port with
420 ps of budget), which repair left at +15.0 ps in ``operand-1``.
``operand-1``'s levels are the flow's, since its tree had the better slack before repair at both corners.
``layers-1`` repaired to +18.4 ps and left hold at FF at -6.4 ps, 15.7 ps better than ``operand-1``.

What was not run
================

No pass was routed in detail, so the extracted gap after these changes and the router's time with the new
adjustments are not known from these passes. The next clean build measures both.
