======================================================
Run clean-1: the whole flow from an empty build folder
======================================================

Run ``clean-1`` is the first build of the block from an empty build folder. Its final layout gave SIGNOFF
PASS in the whole ``signoff`` run with ``--record``, with every own check passed (section *State when this
record was written*), but the build was resumed after stops at seven later commits, so it is not a release.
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

Second round, first run
=======================

The second round's sessions ran first at ``2be12de`` (its ECO steps are those of ``efd8dd6``):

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

Second round at ``57edfd7``
===========================

The build was stopped in that round's last session and resumed at the start of the second round
(``ECO_RESUME=round2``) in the clone at ``57edfd7`` (the load buffer of ``1e34afb``), after a session stop.
The extraction and the judgement repeated the figures above to the last digit.

.. list-table:: Second round (4 threads a session)
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Trim, skew
     - 2 min 37 s, 3 min 20 s
     - no clock buffer sized; two delay buffers on the clock of ``u_spill.u_mac_feed.entry[0][15]`` and
       ``entry[1][15]``
   * - Repair
     - 4 min 13 s
     - 24 slew violations, 14 after ``repair_design`` (``net54840``'s loads), 0 after one BUFx8 at
       (237.9, 141.5) um; setup +10.0 ps at SS; 72 cells
   * - Setup session 1
     - 3 min 32 s
     - opened at +10.0 ps with no slew or capacitance miss, so the target was met and no other session ran
   * - Hold: func FF, func SS, shift SS, shift FF, func FF
     - 3 min 11 s, 3 min 9 s, 2 min 58 s, 3 min 8 s, 3 min 13 s
     - 32, 0, 0, 2 and 0 delay buffers; +6.0 ps at FF in both modes
   * - Check at SS
     - 3 min 21 s
     - setup +10.0 ps, hold +22.2 ps, no slew or capacitance miss
   * - Routing, first try (182 changed nets, the other wires kept)
     - 16 min in the first pass
     - stopped with DRT-1231 on ``u_refill.u_keystream.entry[18][125]/SE`` again, 915 violations at 90% of
       the first pass. Its net, ``net50472``, kept its pins and its wire in this round. The session's own
       handler looks for a net's name in the message, which names a pin, so it stopped
   * - Routing, second try (``2be12de``: every net routed again)
     - 1 h 17 min 57 s, peak 42.3 GB
     - 34,190 violations after the first pass, 4,651 after the second, 0 at the end; no net without a wire
       and none open (3 min 6 s)

.. list-table:: Third round's judgement of that layout (flow extraction, one view a session, 3 min 40 s)
   :header-rows: 1

   * - View
     - Setup
     - Hold
     - Slew and capacitance violations
   * - func SS
     - +10.1 ps
     - +23.6 ps
     - 8; ``clk`` latest sink 344.6 ps, skew 72.5 ps
   * - func TT
     - +135.4 ps
     - +13.1 ps
     - 0
   * - func FF
     - +192.9 ps
     - +5.0 ps
     - 0
   * - shift SS
     - +4,711.3 ps
     - +19.5 ps
     - 8
   * - shift FF
     - +4,864.0 ps
     - +5.0 ps
     - 0

The second routing of every net moved hold at FF from the sessions' +6.0 ps to +5.0 ps and left 8 slew
violations at SS on nets that the round had not changed, so the third round, the last that ``ECO_ROUNDS``
allows, started.

Third round
===========

.. list-table:: Third round
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Trim, skew
     - 3 min 23 s, 3 min 7 s
     - nothing to change
   * - Repair
     - 3 min 46 s
     - 8 slew violations, 0 after ``repair_design`` (1 resize, 9 buffers)
   * - Setup session 1
     - 3 min 21 s
     - met at +10.1 ps
   * - Hold: func FF, then the other four views
     - 2 min 45 s, then about 3 min each
     - 11 delay buffers at func FF (+5.0 ps to +6.1 ps), none in the other views
   * - Check at SS
     - 2 min 52 s
     - setup +10.1 ps, hold +23.6 ps, no slew or capacitance miss

Each routing of every net left slew violations on nets that the round had not changed (24 after the
first round's, 8 after the second's), so a third one in the last round could leave the layout with
misses that no later round repairs. Commit ``17781b8`` therefore keeps the other wires on the second try
after a stop and drops only the nets that the stops named; every net is routed again only on the third
try. The build was stopped at the start of the third round's routing and resumed at it
(``ECO_RESUME=round3:route``) in the clone at ``17781b8``, with ``ECO_DROP_NETS=net50472``, the net on
which both earlier rounds' first tries had stopped.

.. list-table:: Third round's routing (21 new, resized or moved cells, 38 nets, 14 threads)
   :header-rows: 1

   * - Try
     - Result
   * - First, ``net50472`` dropped as well, the other wires kept
     - stopped with DRT-1231 on ``u_refill.u_keystream.entry[11][116]/SE`` 2 min 32 s into the first pass;
       its net, ``net50481``, also feeds the scan enable of ``u_refill.u_keystream`` flops
   * - Second, both nets dropped, the other wires kept
     - 229 violations after the first pass, 43 after the second, 0 at the end; 34 min 13 s in the router,
       41 min 42 s for both tries, peak 42.3 GB; no net without a wire and none open (2 min 18 s)

Both stops came on scan-enable pins of ``u_refill.u_keystream`` flops whose nets the round had not changed,
and dropping the named net's wire let the router pass that pin each time. Commit ``7fa5a18`` makes this the
rule: three tries with the other wires kept, each dropping the nets that stopped the tries before, and
those of earlier rounds from the first try on; every net is routed again only on a fourth try.
The third round is the last, so its routed layout went to the final layout without a judgement by the ECO.

State when this record was written
==================================

The whole ``signoff`` run with ``--record`` on the final layout gave SIGNOFF PASS at level ``esf``
(28 checks passed, ``lock`` among them; not applicable: frozen, antenna, rebuilt, levels, faults, record),
and every own check of ``make signoff`` passed, with each bad input detected (``clean-1/signoff_summary.txt``).
The ``make`` exited 0. The run wrote this layout's figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures of the final layout (signoff's report of this run)
   :header-rows: 1

   * - Figure
     - ``clean-1``
     - ``eco-5``
   * - Setup slack at SS, TT, FF (func)
     - +10.4 ps, +135.3 ps, +192.9 ps
     - +14.8 ps, +138.5 ps, +194.9 ps
   * - Hold slack at FF (both modes), TT, SS
     - +6.1 ps, +13.3 ps, +23.5 ps
     - +2.2 ps, +12.5 ps, +24.3 ps
   * - Worst slew, worst load (SS)
     - 290.7 ps at ``operand_tree_power_122_1_3/A``, 21.75 fF; no pin over at any corner
     - 291.6 ps; no pin over
   * - ``clk`` latest sink and skew at SS, TT, FF (own check)
     - 344.6 and 72.5 ps, 281.9 and 68.1 ps, 250.1 and 67.0 ps
     - 342.6 and 71.4 ps, 278.6 and 65.5 ps, 245.6 and 63.2 ps
   * - Cell area, wire length, vias
     - 18,733.3 um2, 1,248,782 um, 1,372,591
     - 18,272.7 um2, 1,219,790 um
   * - Power at the workload (TT, func)
     - 123.7 mW (69.5 mW in the SRAM macros)
     - 121.2 mW
   * - Static IR drop
     - VDD 1.47%, VSS 1.39%
     - VDD 1.47%, VSS 1.39%
   * - DRC, LVS, routing
     - 0 violations on signoff's sample of 131 of 651 windows; 0 of 124,222 nets open, 0 shorts; 0 of 124,220
       signal nets open, 0 router violations
     - the same, on 122,054 nets

The worst setup path at SS runs from ``u_mac.result_ctx_q[0]`` to the clock gate ``_195703__copy4``
(``clean-1/final_ss.txt``); the worst hold path at FF from ``u_refill.u_keystream.entry[19][3]`` to
``u_spill.gen_request_block[7]`` (``clean-1/final_ff_hold.txt``). The picture is ``clean-1/6_final.png``
(``make final-image``); the global route's congestion is in ``clean-1/global_route_congestion.txt``.

This build is not a release: it started at ``d35d015`` and was resumed after stops with the clone brought
forward to ``b24d917``, ``ae8714f``, ``b6117e6``, ``efd8dd6``, ``2be12de``, ``57edfd7`` and ``17781b8``, with
``ECO_RESUME`` at the ECO's rounds and, once, ``ECO_DROP_NETS``. Its record gives the release run the
figures to compare with. A release run from an empty build folder at one commit, with ``7fa5a18``'s routing
tries, has not run.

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
   * - Second round at ``57edfd7``: extraction, judgement and sessions
     - 37 min
   * - Second round's routing: a stopped try (16 min) and every net (1 h 18 min)
     - 1 h 34 min
   * - Third round: extraction, judgement and sessions
     - 41 min
   * - Third round's routing: two tries with the other wires kept
     - 42 min
   * - Final layout, views, ``signoff`` run with ``--record`` and own checks (from the third round's routing
       on, ``make`` 2 h 35 min in all, peak 44.3 GB in the router)
     - about 1 h 50 min

By these times a build that takes this path from an empty folder takes about 9 h 50 min. With ``7fa5a18``
the second round's routing would keep the other wires (two tries of 16 and 35 minutes in place of 1 h
34 min) if it stops on the same pins, which leaves about 9 h with three rounds and about 7 h 45 min if
the second round's layout then meets every limit. The ECO's routing, which walks the whole block in each
try (case FP-11), and the first round's routing of every net limit it; no stage is over three hours.
