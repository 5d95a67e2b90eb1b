=====================================================================
Run eco-5: third and fourth ECO rounds on run eco-4's layout
=====================================================================

The third and fourth ECO rounds on the final layout of run ``eco-4`` (RTL freeze ``87fe322``), in the same
build folder. Round 3 ran with the scripts of commit ``0d25167``: its sessions as the trial that run record
``eco-4`` gives (``ECO_ROUTE=0``), then its routing step alone (``ECO_RESUME=round3:route make -W
flow/eco_rounds.sh eco``), from the trial's hold database. Round 4 ran with the scripts of commit ``4912588``
(``ECO_RESUME=round4 make eco``), sessions on 4 threads and routing on 8, from 21:06 to 22:47. A clean
build runs all four rounds with the scripts of ``4912588``; rounds 1 to 3 then follow the later trim rules
and the 6 ps FF hold margin, and their result was not built.

Round 3
=======

On the extraction of run ``eco-4``'s final layout the round's trim step changed nothing (below), the skew step
found no register under the 10 ps setup target, and setup was met at +15.2 ps, so the round ran no sizing
session. Its hold steps mended the two misses at FF with 8 delay buffers in functional mode and 1 in shift
mode (+3.1 ps and +3.0 ps). The routing step legalised 14 new or moved cells and routed 25 nets again, one
with a box guide: 59 min 35 s on 8 threads, peak 42.0 GB, 150 violations after the first iteration and none
after the fifth; the opens step listed no net.

On round 3's routed extraction (``flow/eco.tcl``'s report step on its final database and SPEF, one corner and
mode a session): setup +15.2 ps at SS, hold +3.1 ps at FF in functional mode and +3.0 ps in shift mode, hold
+25.0 ps at SS, no slew or capacitance miss. ``make check-clock`` on the same database read the latest
``clk`` sink at 350.6 ps at SS, at ``u_mac.u_gfmul.pipelined.partial_high_upper_q[12]/CLK``, as in run
``eco-4``; skew 78.9 ps.

Latest clock sinks
==================

A listing of every clock pin over 338 ps at SS on round 3's final layout, with the buffers and clock gates
ahead of each, gave 90 pins (the script that became ``make clock-late``, commit ``8291805``). The 18 over 345 ps fell in two groups:

- 10 registers of the multiplier's partial products (``partial_high_q[44]``, ``[90]`` to ``[110]``,
  ``partial_high_upper_q[12]``) at 347.2 to 350.6 ps, each behind one of the second round's setup delay
  buffers (BUFx4, SLVT, 26.9 to 32.0 ps), which hang in groups of two to four on one clock gate. Their D pins
  now had 27.6 to 74.3 ps of setup, since the later setup sessions had sized their paths.
- 8 registers ``u_refill.hold_data_q[*]`` at 347.0 to 347.4 ps, behind the clock gate ``_195766__copy1``,
  whose clock pin lies at 312.6 ps: its leaf ``clkbuf_leaf_8_clk_tap_0_0`` stands at x = 103.5 um and drives it
  and three more gates at x = 72 to 75 um, 30 um away, where its sibling leaf ``clkbuf_leaf_9_clk_tap_0_0``
  stands 4.4 um from the gate. A BUFx24 for that leaf made its sinks later (351.0 ps): the wire, not the drive,
  is the cause.

The trim step of round 3 had sized one delay buffer (350.6 to 342.2 ps) and taken it back, since the skew
stayed over the 76 ps bound; in a trial with the relaxed bound, each single delay buffer's larger input
slowed its siblings on the same gate by about 1 ps, so that the latest sink never fell.

Round 4's trim step (commit ``4912588``):

- takes out the setup delay buffer of a sink over 345 ps whose D pin keeps the 10 ps setup target and 5 ps
  more without it (3 of the 10: ``partial_high_q[105]``, ``[110]`` and ``[96]``, with 74.3, 58.2 and 60.8 ps
  of setup against about 30 ps of delay);
- sizes the delay buffers of one clock gate together;
- hangs the clock pin of the latest sink's gate on a sibling leaf that stands at least 10 um nearer, and
  estimates the two leaf nets again from their placement;
- accepts a change while the latest sink falls by 0.5 ps or more, no other sink becomes later than it was,
  and the skew stays within the larger of 76 ps and the skew before; a size that was taken back is tried
  again after the next accepted change.

.. list-table:: Round 4's trim step on round 3's routed extraction
   :header-rows: 1

   * - Change
     - Latest sink before
     - After
     - Skew
   * - 3 delay buffers taken out
     - 350.6 ps
     - 350.6 ps (``partial_high_upper_q[12]``)
     - 78.9 ps
   * - ``eco_skew_r2_1658923`` BUFx4 to BUFx6f
     - 350.6 ps
     - 348.8 ps
     - 77.1 ps
   * - 3 delay buffers on ``_195748__copy12`` to BUFx6f
     - 348.8 ps
     - 348.2 ps
     - 76.4 ps
   * - 2 delay buffers on ``_195748__copy20`` to BUFx6f
     - 348.2 ps
     - 347.4 ps
     - 75.6 ps
   * - ``_195766__copy1/CLK`` from leaf 8 (34.7 um) to leaf 9 (4.4 um)
     - 347.4 ps
     - 347.2 ps (its registers at 296.3 ps)
     - 75.5 ps
   * - ``eco_skew_r2_1458921`` BUFx4 to BUFx6f
     - 347.2 ps
     - 344.9 ps (``u_spill.u_spill_stg1.u_mem/clk``)
     - 73.2 ps

Larger sizes for ``clkbuf_leaf_8_clk_tap_0_0``, ``clkbuf_1_1__f_clk_tap_0_0`` and ``clktap_0_0`` were tried
first and taken back (their sinks came later). The trim session read setup +8.8 ps and hold -9.7 ps at SS
with the changed nets estimated; the next session, which estimates them again from the routed snapshot,
opened at setup +15.2 ps and hold +6.8 ps at SS.

Round 4's other steps
=====================

.. list-table::
   :header-rows: 1

   * - Step
     - Opens at
     - Closes at
     - Cells
   * - Skew (bound 340 ps)
     - no register under 10 ps of setup
     - unchanged
     - 0
   * - Repair at SS
     - no slew or capacitance miss
     - unchanged
     - 0
   * - Setup 1
     - +15.2 ps
     - met, no sizing
     - 0
   * - Hold, functional, FF (margin 6 ps)
     - -30.7 ps (89 endpoints under 6 ps, TNS -236.3 ps)
     - +6.0 ps
     - 109
   * - Hold, functional and shift, SS
     - +24.8 ps and +21.9 ps
     - unchanged
     - 0
   * - Hold, shift, FF
     - +3.0 ps (64 endpoints under 6 ps)
     - +6.0 ps
     - 64
   * - Hold, functional, FF again
     - +6.0 ps
     - unchanged
     - 0
   * - Setup report at SS
     - +15.2 ps, hold +24.8 ps, no slew or capacitance miss
     -
     -

The FF hold misses come from the registers whose clock the trim step made earlier: they launch earlier, by
51 ps at SS for the eight ``hold_data_q`` registers.

Routing of round 4's changed nets
=================================

The routing step legalised 180 new, resized or moved cells and routed 341 nets again; 37 of them got a box
guide. Pin access took 9 min 54 s.

.. list-table:: Routing step of round 4, 8 threads
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - 0
     - 762
     - 26 min 25 s (router peak 42.1 GB)
   * - 1
     - 84
     - 25 min 37 s
   * - 2
     - 40
     - 39 s
   * - 3 and 4 (guide tiles)
     - 1
     - 28 s
   * - 5 (stubborn tiles)
     - 0
     - 32 s

The router finished with no violation after 53 min 44 s and left no net without a wire; the opens step
listed no net. The step took 1 h 6 min, the round 1 h 41 min with the extraction of the routed database
that the changed ``flow/eco.tcl`` made stale (2 min 21 s).

``make check-clock``'s script on round 4's routed database, extracted by the flow's rules: every item passes
at SS; the latest ``clk`` sink is ``u_spill.u_spill_stg1.u_mem/clk`` at 342.6 ps (344.9 ps in the trim
session), skew 71.4 ps. The same script had extracted a database given without a SPEF but never passed the
extraction to the timer, and read 250.6 ps there without wire parasitics; it now writes and reads a SPEF
(commit ``8291805``). ``make check-clock`` on a final layout reads the views' SPEF and was not affected; the
bad-tree case of ``check-clock-fail`` extracts its own copy and had been timed without wires.

Whole signoff run
=================

``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``1bb0b37`` (the scripts of
``4912588`` and ``8291805``, ``signoff/pending`` empty), with this run's build folder, from 23:05 to 00:43:
``make final`` and ``make views`` (about 17 minutes), then the signoff run (81 minutes) with the own checks
beside it. Verdict ``SIGNOFF PASS esf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record`` (``eco-5/signoff_summary.txt``). The clone has no lock to compare; ``signoff lock`` in the
project passed (``LOCK PASS``, 0 of 1 locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``eco-4``
     - Run ``eco-5``
   * - Setup at SS, func
     - +15.2 ps
     - +14.8 ps, into ``u_ctrcache.u_ctr_data0.u_mem/wd_in[100]`` (a path that ends at an SRAM view, so an
       estimate; ``eco-5/final_ss.txt``)
   * - Hold at FF, func and shift
     - -2.2 ps at 2 endpoints
     - +2.2 ps, ``u_mac.u_gfmul.pipelined.partial_high_q[113]/QN`` to
       ``u_mac.u_gfmul.pipelined.partial_low_upper_q[47]/SI``, a scan link (``eco-5/final_ff_hold.txt``)
   * - Hold at SS and TT
     - +25.3 ps, +10.4 ps
     - +24.3 ps (shift) and +24.4 ps (func), +12.5 ps
   * - Slew and capacitance
     - no miss (worst slew 316.8 ps at SS)
     - no miss (worst slew 291.6 ps at SS, worst load 22.25 fF of 23.04 fF at FF)
   * - Clock-pin slew at TT; port registers from the mean arrival
     - 44.3 ps; 26.9 ps
     - 51.5 ps (limit 60 ps); 26.5 ps at FF (limit 46.9 ps)
   * - IR drop, VDD and VSS
     - 1.47%, 1.39%
     - 1.47%, 1.39%
   * - Power at TT, func
     - 121.2 mW
     - 121.2 mW (69.5 mW in the SRAM macros)
   * - LVS, routing
     - 0 of 121,870 nets open
     - 0 of 122,054 nets open; 0 opens of 122,052 signal nets, 0 shorts, 0 router violations
   * - Cells, cell area, wire
     - 120,522, 18,258.4 um2, 1.219 m
     - 120,706, 18,272.7 um2, 1.220 m

DRC (258 rules on signoff's sample of 131 of the die's 651 windows), ``rtl`` (309 of 19,177 registers'
next states by 64 random runs of 20,000 cycles, not a full proof), ``equiv``, ``gatesim``, the bench,
coverage and mutants passed as well. ``runs/signoff.csv`` carries this run's figures.

Own checks, from the same ``make signoff``:

- ``make check-clock``: every item passes at SS, TT and FF in both modes (``eco-5/clock_check.txt``): the latest
  ``clk`` sink is ``u_spill.u_spill_stg1.u_mem/clk`` at 342.6 ps at SS, 278.6 ps at TT and 245.6 ps at FF;
  skew 71.4, 65.5 and 63.2 ps; ``pclk`` 305.8 ps at SS with 3.9 ps of skew; skew over both clocks in shift
  mode 71.4 ps at SS. ``check-clock-fail`` failed the bad tree at ``reset_aes``, as it must, now on an
  extracted copy read through a SPEF.
- ``make check-handoff``: every view reads back, and the models lie within 4.6 ps of the flat block at every
  port group at SS and FF (``eco-5/handoff_readback.txt``).
- ``make check-scan`` (16 chains, 1,183 to 1,185 flops, no bit wrong), ``make check-fourstate`` and
  ``check-fourstate-netlist`` (all sequences), ``make placement-report`` (0.000 um on 2,488 registers), the
  floorplan and placement checks (starting utilisation 46.37%, aspect ratio 1.503, SLVT share 4.3% after
  placement, slice displacement 0.000 um) pass, and every check failed its bad input as it must.

What is left
============

- The layout is signed off but not released: a release run (``make signoff SIGNOFF_ARGS=--release`` in a
  clean clone, about 90 minutes) has not been made, and the integration notes still give run ``eco-3``'s
  figures.
- Rounds 1 to 3 of this layout were made by earlier scripts; a clean build runs all four rounds with those of
  ``4912588`` and was not made.
- Hold at FF is met by +2.2 ps, on a scan link; the hold steps had left every endpoint at +6.0 ps or more, so
  routing took at least 3.8 ps there.
