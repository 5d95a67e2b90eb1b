===========================================================
Run route-2: clock tree, routing and sign-off of the block
===========================================================

The first full back-end pass of the current RTL.
It starts from the placed database of run ``place-5`` (RTL ``570a062``, setup WNS -0.7 ps at SS after placement).
Each stage ran on 8 threads with ``make`` (``flow/backend.mk``), in one build folder, one stage after another.
Scripts: commit ``6eaafff`` for the tree and its repair, commit ``d2f83ea`` for routing.

Stages
======

Slack is in ps. SS is 0.63 V, 100 C; FF is the fast corner. TNS is in ps.
Repair and reports load SS and FF in one session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS SS
     - Setup TNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Hold TNS FF
   * - ``4_1_cts``: tree only
     - placement estimate
     - -636.7
     - -462,884
     - -59.0
     - -114.5
     - -45.5
     - -34,222
   * - ``4_cts``: after repair
     - placement estimate
     - -47.5
     - -963.5
     - -27.4
     - +186.1
     - -31.6
     - -2,465
   * - ``5_1_grt``: global route, before repair
     - global routes
     - -115.8
     - -14,612
     - -32.8
     - +173.0
     - -38.3
     - -2,508
   * - ``5_1_grt``: after setup repair
     - global routes
     - +2.0
     - 0.0
     - -32.8
     - +195.9
     - -38.3
     - -2,537

What each stage did:

- ``4_1_cts``: 2 nested clock gates merged into their parent's clock; 187 gates split into 2,566 local copies; the tree over ``clk`` and ``pclk``; 9 SRAM clock pins hung on the register tree.
- ``4_cts``: ``repair_design`` inserted 379 buffers on 116 nets; setup repair resized 438 cells and inserted 84 buffers;
  hold repair found 18,514 endpoints under its 20 ps margin, inserted 19,803 hold buffers (+5.1% area) and stopped with misses left (RSZ-0064).
  Nearly all of them are scan inputs (``SI``) fed by the previous flop of the chain.
- ``5_1_grt``: no overflow, 22.43% of the routing resources, 1,287,201 um of wire over 136,732 nets;
  ``repair_design`` inserted 218 buffers on 122 nets; setup repair resized 262 cells and inserted 109 buffers.
  Hold was not repaired at this stage: a first attempt made no progress in 30 minutes and was stopped.

Worst setup paths after the tree's repair (``4_cts``, SS):

- ``u_ctrcache.u_mshr.install_word[0]`` to the data pins of ``u_ctrcache.u_ctr_data0.u_mem``: -47.5 ps.
- ``refill_ready`` (input, 470 ps budget) to the enable of clock-gate copies: -34.2 ps.

Worst hold paths after the tree's repair (``4_cts``, FF): a chain's first scan input straight from its
``scan_in`` port into a late register (``scan_in[12]`` to ``u_ctrcache.u_mshr.entry_rtag[3][0]/SI``: -31.6 ps).
The port's minimum input delay of 0 ps counts from the registers' mean clock arrival, and this register is
clocked 50 ps after the mean at FF.

Clock tree
==========

``flow/checks/clock_tree.tcl`` on ``4_1_cts.odb`` at SS, placement estimate, functional mode:

- ``clk``: 21,554 sinks, latest 371.3 ps (limit 350 ps): not met.
- ``clk``: skew over 18,805 clocked elements 70.3 ps (limit 80 ps).
- ``clk``: 2,749 clock gates, clock pins from 265.1 to 331.5 ps.
- ``pclk``: 105 sinks, latest 110.4 ps, skew 6.8 ps.
- Worst slew at a clock pin: 60.7 ps.

Detailed routing
================

``5_2_route``: ``detailed_route`` on 8 threads with jemalloc (``flow/backend.mk``), on signal layers M2 to M7.
Pin access took about 9 minutes and routing 1 hour 58 minutes; the router's peak memory was 41.6 GB.
The machine had a 24 GB swap file for this run; the swap was not used.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - last
   * - Violations after it
     - 34,931
     - 4,059
     - 2,861
     - 118
     - 16
     - 3
     - 3
     - 0
   * - Time
     - 39 min
     - 40 min
     - 24 min
     - 13 min
     - 1.3 min
     - 0.4 min
     - 0 min
     - 1 min

Most violations of the first iteration were end-of-line keep-out, shorts and spacing on M2 and M3.

- Wire: 1,059,580 um (M2 194,572; M3 395,822; M4 230,145; M5 126,562; M6 99,827; M7 12,650 um).
- Vias: 1,372,322.
- Signal nets without wires: 0.
- The ECO stage was not run in this pass: ``5_3_eco.odb`` is the routed database unchanged, so the hold misses
  of global routing remain.
- An attempt with glibc's allocator was stopped at 30% of the first iteration with 33 GB in use.

Final layout
============

``6_final``: fill cells of each Vt in every gap, supplies connected, DEF, netlist and GDS
(``flow/final.tcl``). The picture ``route-2/6_final.png`` shows the final database: macros in grey, the
slice registers in red, flops in blue, clock gates in green, other logic in light grey; fill and taps are
left out.

Hand-off views (``make views``): ``esf.lef``, ``esf.spef``, ``esf_ss.lib`` and ``esf_ff.lib`` (one corner a
session), ``esf_func.sdc`` and ``esf_shift.sdc``.

Hand-off and read-back
======================

Later, on a copy of the final database, ``make handoff RUN=route-2`` rebuilt the views with ``flow/views.tcl`` (the same
LEF and SS Liberty as the pass wrote) and ``make check-handoff`` read them back.
``doc/integration.rst`` gives the figures; in short:

- Placement report: 2,432 scripted registers, largest displacement 0.000 um (limit 2 um).
- Netlist, SPEF, LEF, GDS and both SDC views read back. ``esf_func.sdc`` on the netlist and SPEF gives -100.2 ps of
  setup and -46.4 ps of hold at SS, as signoff did; ``esf_shift.sdc`` gives -161.7 ps of hold at SS against
  signoff's -217.1 ps, for a reason not found.
- The Liberty models are optimistic against the flat block at every port group but the APB, by up to 54.1 ps at SS
  (``refill_desc_ready``, early clock-to-output) and 44.4 ps at FF, against a tolerance of 10 ps:
  ``write_timing_model`` left out the 5% derates and wrote one clock-to-output table an edge. ``make check-handoff`` fails.

Own checks on the final layout
==============================

Clock tree (``make check-clock``, parasitics from ``views/esf.spef``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` latest sink (limit 350 ps)
     - ``clk`` skew (limit 80 ps)
     - ``pclk`` latest, skew
     - Worst clock-pin slew
   * - SS
     - 356.6 ps at ``reset_axi``: not met
     - 71.4 ps
     - 97.5 ps, 4.5 ps
     - 64.9 ps
   * - TT
     - 284.9 ps
     - 58.8 ps
     - 73.8 ps, 5.0 ps
     - 55.3 ps
   * - FF
     - 246.5 ps
     - 52.0 ps
     - 61.6 ps, 5.5 ps
     - 53.0 ps

Both modes give the same figures. The earliest clocked element at every corner is
``u_spill.stage_data_q[59]``.

Scan (``make check-scan``): the flush passes on ``6_final.v`` in shift mode, 16 chains of 1,180 or 1,181
flops, 256 bits through each chain, no bit wrong.

Sign-off
========

The whole ``signoff run signoff/esf.toml -j 6 --record`` on the final layout, both modes, SS, TT and FF.
It ran for 87 minutes and ended ``SIGNOFF FAIL esf: 25 passed; failed: rtl, slack, electrical``.
``signoff/pending`` was written while the run went on, from its results; its rows cover every failed item.
``--record`` wrote 18 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures or worst item
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 12 runs; gatesim on the synthesised and final netlists from three random starts and all ones
   * - size, equiv, structure, crossings
     - pass
     - 6 of 6 equivalence items; 10 of 10 crossing items
   * - placement, macros, grid
     - pass
     - taps within 12.42 um of every cell (limit 30 um)
   * - power
     - pass
     - 120.3 mW on ``test=workload``, functional mode, TT
   * - ir
     - pass
     - VDD 1.47% (10.3 mV), VSS 1.39% (9.75 mV), limit 3%
   * - drc, lvs
     - pass
     - DRC on 131 of the die's 651 windows (signoff's sample)
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
     - clock-pin slew 35.5 ps at TT (limit 60 ps); port registers within 20.8 ps of the mean at SS (limit 46.9 ps)
   * - routing
     - pass
     - 0 opens of 137,007 signal nets, 0 shorts, 0 rule violations, no signal net above M7
   * - goals
     - pass
     - ``bench_seg_cycles`` 130, ``bench_verify_cycles`` 8
   * - rtl
     - fail, 5 of 6 items
     - registers: 147 next states differ from the RTL (``u_mac.hash_key_q`` first), 381 undecided, 568 unmatched; ports, outputs, clocks, resets and macro inputs proved equal
   * - slack
     - fail, 29 of 36 items
     - setup func SS -100.2 ps (215 endpoints); hold func -46.4 ps (SS), -48.5 ps (TT), -46.7 ps (FF), from ``scan_in[7]``; hold shift -217.1 ps (SS), from ``u_apb_bridge.hold_wdata[12]`` to ``taken_wdata[12]``
   * - electrical
     - fail, 6 of 13 items
     - slew: 299 pins over 320 ps at SS (89 at TT, 107 at FF); port buffers: ``scan_in[0]`` to ``scan_in[5]``

Report excerpts in ``route-2/``: ``worst_setup_func_ss.txt``, ``worst_hold_func_ff.txt``,
``worst_hold_shift_ss.txt``, ``congestion_grt.txt``, ``detail_route.txt``, ``clock_check.txt``.

What the figures call for
=========================

- Setup: the worst paths start at select registers (``u_refill.cipher_read``) whose fanout reaches the
  whole slice stack through a chain of seven buffers and three 45-load buffers. Copies of such registers in
  the RTL, one a group of slices, shorten these nets; the ECO's setup repair on the extracted layout comes first.
- Hold, functional mode: ``scan_in`` ports feed their first flop's ``SI`` through at most one hold buffer.
  The ECO's delay buffers (``flow/eco.tcl``) mend these pins.
- Hold, shift mode: the ``pclk`` tree reaches its registers about 200 ps before ``clk`` reaches its own, and
  shift mode times the two clocks together.
- Slew: ``repair_design`` ran last on global-route parasitics; it runs again in the ECO.
- rtl: the final netlist equals the synthesised one (equiv passes) and both pass the bench (gatesim), so
  the 147 differing registers lie between the RTL and the synthesised netlist as the check reads them.
  ``build/signoff/esf/rtl/points.txt`` lists them; the cause is not found yet.
- Tree: the hold margin of 20 ps after the tree made 18,514 scan inputs miss and took 19,803 hold buffers;
  a smaller margin and chains stitched within each clock gate's registers cut that.
