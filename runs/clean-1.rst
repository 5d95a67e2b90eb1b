======================================================
Run clean-1: the whole flow from an empty build folder
======================================================

Run ``clean-1`` is the first build of the block from an empty build folder with one command.
It started as ``make -j3 signoff SIGNOFF_ARGS=--release`` in a clean clone of commit ``d35d015`` (the operand
trees, global route's margin and layer adjustments, the router on 14 threads and the ECO's judge step), with
the locked limits beside the clone.
At the end of detailed routing the make was stopped, the clone was brought forward to ``b24d917`` (CI
scripts and documents only, so no stage input changed and no stage ran again), and the same build went on as
``make -j3 signoff SIGNOFF_ARGS=--record``.
The release run compares its figures with ``runs/signoff.csv`` within 2%, and run ``eco-5``'s figures there
are not this layout's (its wire length alone is 2.5% shorter), so the release run of this flow needs the
record of this build first.

Stages
======

.. list-table:: Wall time and peak memory (GNU time), front end on 8 threads
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak
     - Result
   * - Synthesis
     - 4 min 25 s
     - not recorded
     - 110,327 cells, as run ``route-3``
   * - Floorplan, pins, macros, taps, power grid, slices
     - 4 min 22 s
     - 1.8 GB
     - core 289.818 x 192.780 um, 2,488 scripted registers
   * - Global placement
     - 17 min 30 s
     - 1.7 GB
     -
   * - Scan stitching
     - 17 s
     - 0.6 GB
     - 16 chains of 1,183 to 1,185 flops, 6 lockup latches
   * - Operand trees and repair
     - 6 min 32 s
     - 1.3 GB
     - setup -0.8 ps, TNS -1.2 ps at SS (ideal clocks); 256 roots, 750 middle and 4,386 leaf buffers
   * - Tree
     - 8 min 25 s
     - 2.4 GB
     - setup -797.5 ps at SS, hold -50.7 ps at FF
   * - Repair after the tree
     - 8 min 57 s
     - 2.2 GB
     - setup -31.2 ps at SS, hold +7.2 ps at FF
   * - Global route and repair
     - 22 min 39 s
     - 3.8 GB
     - setup +18.4 ps at SS, hold -6.4 ps at FF, no overflow (27.88%)
   * - Detailed route (14 threads)
     - 1 h 23 min
     - 41.6 GB
     - 0 violations, every net routed
   * - Extraction
     - 1 min 35 s
     - 0.9 GB
     -

Up to global routing the build repeats runs ``operand-1`` and ``layers-1`` to the last digit, so the flow
rebuilds the same database from the same scripts.
The reports and the placement picture (``make place``) ran beside the tree.

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - Pass
     - ``route-3`` (8 threads), violations after it, wall time
     - ``clean-1`` (14 threads)
   * - Pin access and track assignment
     - 16 min
     - 5 min 50 s and 55 s
   * - 0
     - 39,121 in 49 min 37 s
     - 31,187 in 22 min 36 s
   * - 1
     - 5,382 in 55 min 28 s
     - 3,964 in 27 min 42 s
   * - 2
     - 3,815 in 31 min 33 s
     - 2,699 in 14 min 33 s
   * - 3
     - 154 in 15 min 25 s
     - 82 in 6 min 17 s
   * - Later passes
     - 0 after pass 7, 2 min 10 s
     - 0 after pass 8, 3 min 13 s
   * - Whole step, peak
     - 2 h 52 min, 41.3 GB
     - 1 h 23 min, 41.6 GB

The first pass left 24,800 violations on M2 and M3, against 33,800 in run ``route-3``
(``clean-1/detail_route.txt``).
The peak rose by 0.3 GB with 6 more threads.

The routed layout
=================

The flow's extraction of the routed layout read, at SS in func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``clean-1``
   * - Setup WNS, TNS
     - -45.1 ps, -2,290.8 ps
     - -14.0 ps, -95.8 ps
   * - Slew and capacitance violations
     - 900
     - 774 (worst 445.8 ps against 320 ps)
   * - Latest ``clk`` sink, skew
     - 347.3 ps, 83.5 ps
     - 347.9 ps, 84.2 ps
   * - Hold WNS at FF
     - -20.7 ps
     - -19.3 ps

Global route read +18.4 ps, so the gap fell from 59.6 ps to 32.4 ps. The worst paths now start at
``u_aes_if.u_req_slice.ready`` and ``u_refill.out_pointer``, whose nets select the data of a 129-bit register
slice, and pass three wire buffers and five fanout buffers (``clean-1/worst_setup_routed_ss.txt``).
No operand path is among them.

ECO
===

.. list-table:: First round, flow extraction of the routed layout (4 threads a session)
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Clock
     - 3 min 3 s
     - one delay buffer ahead of ``u_refill.u_refill_hold1.u_mem/clk`` (263.7 ps, 8.3 ps below the floor)
   * - Repair
     - 3 min 27 s
     - 560 cells, 154 port buffers moved to their pins, no slew or capacitance miss left
   * - Setup sessions 1 and 2
     - 4 min 0 s, 2 min 45 s
     - sizing; the second session opened at +12.5 ps, over the 10 ps target
   * - Hold, func FF
     - 3 min 0 s
     - 361 delay buffers, -19.3 ps to +6.0 ps
   * - Hold, func SS and shift SS
     - 3 min 10 s, 2 min 33 s
     - none needed (+23.7 ps, +21.0 ps)
   * - Hold, shift FF
     - 3 min 22 s
     - 89 delay buffers, +1.6 ps to +6.0 ps
   * - Hold, func FF again
     - 3 min 13 s
     - +6.0 ps
   * - Check at SS
     - 2 min 29 s
     - setup +12.5 ps, hold +24.0 ps, no slew or capacitance miss

The routing step legalised 1,466 new, resized or moved cells and routed 2,618 nets again on 14 threads, with
the other wires kept.
Its first try stopped in the router's first pass with DRT-1231 (``u_refill.u_keystream.entry[18][125]/SE``
has no access point, a flop that the ECO did not change), as in run ``eco-3``. The rounds script took that
pin's net (``net50472``) from the router's log and routed again with its wire dropped. The second try left
11,341 violations after its first pass and 508 after its second, then stopped with DRT-1231 on
``u_refill.u_keystream.entry[1][52]/D``, another unchanged flop. Both pins lie within 1.0 um and 2.3 um of a
cell that the ECO added or moved (``_106773_``, ``_160280_``). The build was stopped in the third try's first
pass.

Routing the ECO again
=====================

The same build was resumed three times, with the clone brought forward each time to the commit named below
(only ``flow/eco.tcl`` and ``flow/eco_rounds.sh`` changed). Each try ran the ECO's routing on the same
legalised placement; the first round's sessions, run again at ``ae8714f``, gave the same figures as before.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change to the routing step
     - Result
   * - ``ae8714f``
     - a full ``pin_access`` before the router
     - stopped again with DRT-1231 on ``u_refill.u_keystream.entry[18][125]/SE`` in the first pass; the
       router's own pin access then ran on 5,099 pins again
   * - ``b6117e6``
     - the router takes that pin access as it stands (``-no_pin_access``)
     - stopped the same way, at the same pin
   * - ``efd8dd6``
     - the wires of every signal net dropped, and each net routed again from its guides (``ECO_RESUME=route``,
       from the first round's hold database of the session at ``ae8714f``)
     - routed: 33,207 violations after the first pass, 4,483, 2,793, 109, 24, 7, 7 and 0 after the ninth;
       0 nets without a wire and none open; 1 h 18 min, peak 42.3 GB

Trials on the legalised first-round database (``pin_access`` in a session of its own, 13 min on 8
threads) showed that the full pin access gives each of the 414,666 signal pins of standard cells a preferred
access point, and both pins that stopped the router the same access point as in the routed database. The
cause of DRT-1231 is therefore not a missing access point in the database; it was not found. What the tries
show is that a pin on a net whose wire was dropped did not stop the router again.

The second round's judgement of that routed layout (flow extraction, one view a session):

.. list-table::
   :header-rows: 1

   * - View
     - Setup
     - Hold
     - Slew and capacitance violations
   * - func SS
     - +8.0 ps
     - +13.4 ps
     - 24 (worst slew 340.0 ps against 320 ps); ``clk`` latest sink 343.9 ps, skew 71.9 ps
   * - func TT
     - +136.4 ps
     - +8.3 ps
     - 14
   * - func FF
     - +191.7 ps
     - +1.8 ps
     - 14
   * - shift SS
     - +4,711.9 ps
     - +11.3 ps
     - 24
   * - shift FF
     - +4,864.7 ps
     - -2.2 ps
     - 14

Routing every net again took setup at SS from the sessions' +12.5 ps to +8.0 ps and hold at FF from +6.0 ps
to +1.8 ps (func) and -2.2 ps (shift), and left slews up to 20 ps over the limit on nets that the ECO had
not changed. So the first round's layout misses hold and slew, and the second round started.
With commit ``2be12de`` the routing step routes every net again only where a round changed more than 1,000
nets or a try stopped, and keeps the other wires in smaller rounds, as in runs ``eco-4`` and ``eco-5``
(25 to 341 nets). The clone was brought forward to it during the second round's sessions, so that round's
routing runs with it.

Second round
============

The second round's sessions ran at ``2be12de`` (its ECO steps are those of ``efd8dd6``):

- Trim and skew: no clock buffer sized; two delay buffers on the clock of ``u_spill.u_mac_feed.entry[0][15]``
  and ``entry[1][15]`` (setup 9.9 ps to 29.7 ps and 30.0 ps).
- Repair: 71 cells; 24 slew violations to 14. The 14 left are the loads of one net, ``net54840``, which
  ``wire54845`` (BUFx16f) drives from x = 157 um to 15 loads between x = 176 and 241 um and y = 71 and 143 um,
  with slews up to 330.3 ps against 320 ps. ``repair_design`` left it in each later session. Commit
  ``1e34afb`` gives such loads a buffer at their centre, one per net; a trial of the repair step at that
  commit on the same input (``round2_skew.odb`` and the round's extraction) put one BUFx8 at (237.9, 141.5) um
  and left 0 slew and capacitance violations and +10.0 ps of setup at SS. This build's second round ran
  without it.
- Setup: each of the four sessions opened at +8.3 to +10.0 ps, under the 10 ps target, and its sizing read
  -15.3 to -25.9 ps within the session, while the next session read the sized database at +8.3 ps again.
  The sizing thus changed nothing that the next estimate saw, and four sessions took 21 minutes.
- Hold at func FF: 32 delay buffers, +1.8 ps to +6.0 ps.

State when this record was written
==================================

The second round's last session, the check at SS after the hold steps, was running, and its routing (with
the other wires kept, since the round changed fewer than 1,000 nets) had not started. That round ran without commit ``1e34afb``, so
``net54840``'s slew would have remained after it; the build was stopped there and resumed at the start of the
second round (``ECO_RESUME=round2``) in the clone at ``57edfd7``, whose sessions were running when this record
was written. The final layout, the views, the whole ``signoff`` run with ``--record`` and the own checks
have not run, so this build has no verdict yet, and
``runs/signoff.csv`` still holds run ``eco-5``'s figures.
The ECO's routing of every net takes 1 h 18 min, against about 35 minutes for a try of the routing with the
other wires kept.

.. list-table:: Times
   :header-rows: 1

   * - Part
     - Wall time
   * - Start to the end of detailed routing
     - 2 h 37 min
   * - ECO extraction and sessions of the first round
     - 39 min
   * - ECO routing at ``b24d917``: two stopped tries and part of the third
     - 1 h 27 min
   * - ECO routing at ``ae8714f`` and ``b6117e6``: the first try of each stopped after about 30 min, and the
       second try at ``ae8714f`` was stopped in its second pass
     - about 1 h 45 min
   * - ECO routing of every net (``efd8dd6``)
     - 1 h 18 min
   * - Second round's extraction and judgement
     - 1 min 20 s and 3 min (five views side by side)
