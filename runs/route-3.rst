=====================================================
Run route-3: the frozen RTL through global routing
=====================================================

The first back-end pass of the frozen RTL (commit ``87fe322``).
Synthesis, floorplan and placement ran with ``make place`` on 8 threads, the tree, its repair and global
routing with ``make`` (``flow/backend.mk``) on 8 threads, in one build folder.
Detailed routing, the ECO, the final layout and the whole ``signoff`` run were not run in this pass, so every
timing figure below is at placement estimate or on global routes, as its column says.

Placement
=========

The floorplan takes the frozen outline (core 289.818 x 192.780 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``place-4`` (RTL ``570a062``)
     - Run ``route-3`` (RTL freeze)
   * - Cells at synthesis
     - 108,513
     - 110,327
   * - Flops, clock gates inferred
     - 18,891, 187
     - 18,949, 179
   * - Starting utilization (``make check-floorplan``)
     - 46.00%
     - 46.37%
   * - Scripted slice registers, largest displacement after repair
     - 2,432, 0.000 um
     - 2,488, 0.000 um
   * - Setup WNS, TNS at SS after repair (ideal clocks)
     - -0.7 ps, -1.1 ps
     - -0.8 ps, -2.2 ps
   * - Hold WNS at FF (ideal clocks)
     - -10.5 ps
     - -12.0 ps
   * - Global-route overflow at placement
     - none (20.94%)
     - none (23.71%)

The worst setup path after placement is no longer a select into the slice stack: the report
(``make slice-fanout``) lists no register with loads in more than one group of 32 slices.
Global placement took 17 minutes and repair 5 minutes, beside a CI run in a clean clone.

First tree: one tree from the centre of the sinks
=================================================

The first tree used the structure of run ``tree-3`` (one builder tree over gate copies and register buffers,
its trunk unrepeated from the pin to the centre of the sinks).
Two faults of the estimates showed here and were fixed before the second tree:

- With the fitted average of the clock wires (``esf_set_rc``), the tree read a mean register arrival of
  428 ps at SS and a latest sink of 460 ps, against 359 ps for the same structure on global routes in run
  ``tree-3``. The trunk and the branches run on M6 and M7 at half the average's resistance. The tree step
  and its placement-estimate check now estimate clock wires on M6 (commit ``d880d9e``), which gave 352.2 ps
  of mean arrival and 382.7 ps for the latest sink.
- The ``pclk`` delay stages had been balanced to the inflated figure (14 stages); with M6 they were 11.

The tree's repair ended at -29.8 ps of setup at SS with 3,511 hold buffers. The worst path ran from
``u_ctrcache.u_mshr.install_word[1]`` to the data pins of ``u_ctrcache.u_ctr_data0.u_mem`` through four BUFx2
of the 16-load fanout cap and three hold buffers that guard the SRAM's 50 ps of hold.
Global routing had no overflow (25.71% of the resources) and repair ended at +1.9 ps of setup at SS and
-3.7 ps of hold at FF.
The clock check on these global routes gave 416.0 ps for the latest sink and 106.4 ps of skew at SS, worse than
the tree alone in run ``tree-3``, so this tree was not taken further.

Second tree: taps by region
===========================

The second tree is the structure of run ``tree-4`` (``flow/clock_taps.tcl``): 12 taps at the centres of a
4 x 3 grid of regions of equal sink count, fed from the root buffer at the pin by a spine at 53.4 um and a rib
up each column, with BUFx24 repeaters and rib drivers, and the tree builder below each tap only.
Delay stages ahead of the west taps balance the taps' mean arrivals.
The ``pclk`` balancing first used the fitted clock-wire average, which put ``pclk``'s registers at 359.0 ps
against ``clk``'s mean of 313.7 ps; commit ``e337a46`` keeps M6's RC there too, and 9 delay stages then brought
``pclk`` to 311.8 ps.

.. list-table:: Clock check at SS (``flow/checks/clock_tree.tcl``)
   :header-rows: 1

   * - Database, parasitics
     - Latest ``clk`` sink
     - ``clk`` skew
     - Latest ``pclk`` sink
     - Skew of both clocks, shift mode
   * - ``4_1_cts``, placement estimate (M6)
     - 342.7 ps
     - 70.7 ps
     - 313.8 ps
     - 70.7 ps
   * - ``5_1_grt``, global routes
     - 362.8 ps at ``u_refill.hold_data_q[2]``
     - 81.7 ps
     - 320.2 ps
     - 81.7 ps

On global routes the earliest sink is the clock pin of ``u_refill.u_refill_hold1.u_mem`` (281.1 ps), whose
buffer hangs beside a leaf, and the latest is a register north of the stack, so the skew misses 80 ps by
1.7 ps. Run ``route-2`` read 21 ps lower once extracted than on its global routes, so the extracted figure
decides both items.

.. list-table:: Stages, slack in ps
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS SS
     - Setup TNS SS
     - Hold WNS SS
     - Hold WNS FF
     - Hold TNS FF
   * - ``4_1_cts``: tree only
     - placement estimate
     - -797.5
     - -395,360.4
     - -50.8
     - -50.7
     - -15,634.0
   * - ``4_cts``: after repair
     - placement estimate
     - -31.5
     - -590.7
     - +24.0
     - +7.4
     - 0.0
   * - ``5_1_grt``: before repair
     - global routes
     - -100.4
     - -7,029.5
     - +17.7
     - -20.3
     - -372.5
   * - ``5_1_grt``: after repair
     - global routes
     - +14.5
     - 0.0
     - +17.7
     - -20.3
     - -373.0

The ``4_1_cts`` row was corrected after release 1.1. It now gives the log of the tap tree in this build folder,
whose database the later rows come from, and a clean rebuild of the tap tree gave the same -797.5 ps of setup at
SS and -50.7 ps of hold at FF. The row read -809.7, -418,317, -77.7, -78.1 and -27,465 ps before, and the source
of those figures was not found.

The repair after the tree inserted 1,306 buffers for slew and fanout and 2,925 hold buffers, and ended at
-31.5 ps of setup, on the paths from ``aes_req_ready`` to the D-pin muxes of the AES request slice (the
enables that finding FP-3 keeps off the clock gates). Repair at global route closed setup to +14.5 ps with its
15 ps margin, without overflow (25.66% of the resources). Hold at FF is left to the ECO: its worst path,
-20.3 ps, runs from ``u_refill.u_hold_queue.entry[1][18]`` to ``u_refill.hold_data_q[18]``.
After global route the placement check passes: 16 chains, 6 lockup latches, 8,655 of 119,307 cells SLVT (7.3%),
2,488 scripted registers at 0.000 um.

Excerpts in ``route-3/``: ``clock_check_tree.txt``, ``clock_check_grt.txt``, ``congestion_grt.txt``,
``worst_setup_grt_ss.txt``, ``worst_hold_grt.txt``, and the placement picture ``3_place.png``.

Stage times and memory
======================

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Tree (``4_1_cts``), first tree
     - 5 min 44 s
     - 2.3 GB
   * - Repair after the tree (``4_cts``), first tree
     - 9 min 24 s
     - 2.1 GB
   * - Global route and repair (``5_1_grt``), first tree
     - 19 min 35 s
     - 3.6 GB
   * - Tree (``4_1_cts``), tap tree
     - 7 min 8 s
     - 2.3 GB
   * - Repair after the tree (``4_cts``), tap tree
     - 7 min 49 s
     - 2.1 GB
   * - Global route and repair (``5_1_grt``), tap tree
     - 18 min 10 s
     - 3.5 GB

Detailed routing
================

Detailed routing of ``5_1_grt`` ran with ``make route`` on 8 threads, with jemalloc, and nothing beside it
but light editing. It ended with no violation and every signal net routed.

.. list-table:: Router iterations
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - Pin access and track assignment
     - none counted
     - 16 min
   * - 0
     - 39,121
     - 49 min 37 s
   * - 1
     - 5,382
     - 55 min 28 s
   * - 2
     - 3,815
     - 31 min 33 s
   * - 3
     - 154
     - 15 min 25 s
   * - 4 to 7
     - 12, 1, 1, 0
     - 2 min 10 s

The router's own peak was 41.3 GB in iterations 0 and 1 (40.4 GB of resident memory by GNU time), and the
step took 2 h 52 min of wall time, against 1 h 58 min and 41.6 GB for run ``route-2``. The first iteration
of run ``route-2`` had fewer violations (34,931) and took 39 min, so the longer run follows the work of the
first two iterations, not the cell count, which is about 16,000 lower here.

Clock tree on the extracted layout
==================================

``make check-clock`` on ``5_2_route`` with the flow's own extraction (``route-3/clock_check_routed.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest ``clk`` sink
     - ``clk`` skew
     - Earliest sink
   * - SS
     - 347.3 ps at ``u_refill.hold_data_q[20]``
     - 83.5 ps (limit 80 ps)
     - 263.8 ps at ``u_refill.u_refill_hold1.u_mem``
   * - TT
     - 280.6 ps
     - 72.8 ps
     - 207.8 ps, the same SRAM
   * - FF
     - 247.4 ps
     - 69.1 ps
     - 178.3 ps, the same SRAM

Insertion now meets 350 ps at SS, 15.5 ps below the global-route figure. Skew misses by 3.5 ps, and only
because of one SRAM: the next sink is at 271.8 ps, and 18,078 of the 18,863 clocked elements lie between
271.8 ps and 330 ps. The SRAM's clock buffer hangs on a leaf of the tap in the south-west region and drives
the pin alone. The ECO now delays every ``clk`` sink that lies more than 76 ps below the latest at SS
(``ECO_SKEW_TARGET``, 4 ps inside the limit for the change of the wires when the ECO routes again). Here that
was one BUFx4 ahead of this SRAM's clock pin.

ECO
===

``make eco ECO_ROUNDS=1`` ran one round on 4 threads: the clock step, repair at SS, hold in five sessions
(each mode and corner as sign-off times them), then legalisation and routing of the changed nets.

.. list-table:: ECO steps, extracted parasitics of ``5_2_route``
   :header-rows: 1

   * - Step
     - Before
     - After
     - Cells added
   * - Clock
     - ``clk`` skew 83.5 ps at SS
     - one sink moved by an estimated 7.5 ps or more
     - 1
   * - Repair at SS
     - setup -45.1 ps (TNS -2,290.8 ps), 900 slew and capacitance misses
     - setup 0.0 ps, no slew or capacitance miss
     - 263
   * - Hold, functional, FF
     - -20.7 ps (TNS -645.6 ps)
     - +3.0 ps
     - 175
   * - Hold, functional, SS
     - +15.4 ps
     - unchanged
     - 0
   * - Hold, shift, SS
     - +12.6 ps
     - unchanged
     - 0
   * - Hold, shift, FF
     - -5.5 ps
     - +3.0 ps
     - 43
   * - Hold, functional, FF again
     - +1.4 ps
     - +3.0 ps
     - 1

The worst setup path on the extracted layout before repair ran from ``u_mac.operand_q[107]`` through two
BUFx2 of the fanout cap into a NOR2x1 of the multiplier's partial products (214.5 ps there) and six XNOR2
levels to ``u_mac.u_gfmul.pipelined.partial_high_upper_q[4]``, -45.1 ps at SS against +14.5 ps on global
routes. The slew misses were on the same operand nets, up to 492 ps against 320 ps.

The sessions after the repair time the nets that the repair split with the SPEF of the whole net, since the
net keeps its name on the driver's side. Their setup figure at SS (-64.1 ps on a path whose BUFx2 drives the
old net's full load) is therefore pessimistic; the extraction of the routed ECO decides.

The routing step legalised 659 new, resized or moved cells and removed the wires of their 1,186 nets. Its
router recomputed pin access for the whole block and walked every region in its first iteration
(``route-3/eco_route.txt``):

.. list-table:: ECO routing on 4 threads
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - Pin access
     - none counted
     - 18 min
   * - 0
     - 8,747
     - 60 min 43 s
   * - 1
     - 349
     - 49 min 44 s
   * - 2
     - 227
     - 6 min 27 s
   * - 3
     - 4
     - about 5 min

The step then stopped with DRT-0206 (``checkConnectivity error``): three nets (``net46191``, ``net46132``,
``net45794``, the last driven by the repair buffer ``load_slew45800``) each had one pin that the router's
wires did not reach within their 18 to 25 guides, so no ECO database was written. The router peaked at
40.6 GB on 4 threads, as the full route did on 8, so the ECO now routes on 8 threads. Why a pin of these
nets lay outside the reach of their guides was not found in this session.

Sign-off of the routed layout without the ECO
=============================================

Since the ECO wrote no database, ``flow/final.tcl`` made the final layout from ``5_2_route``
(``ESF_FINAL_SOURCE=5_2_route``), and the whole ``signoff`` run (``signoff run signoff/esf.toml --record``)
and the own checks ran on it, to measure the frozen RTL's routed layout in every check. The run judged the
pending rows of run ``route-2``.

.. list-table:: Whole ``signoff`` run, routed layout without the ECO
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -45.1 ps at SS in func (170 endpoints, -2.29 ns in all), from ``u_mac.operand_q[107]`` to
       ``u_mac.u_gfmul.pipelined.partial_high_upper_q[4]``; hold -20.7 ps at FF and -4.5 ps at TT in both modes,
       from ``u_refill.u_hold_queue.entry[1][18]`` to ``u_refill.hold_data_q[18]`` (28 endpoints at FF in func);
       shift mode at SS passes
   * - ``electrical``
     - 897 slew misses at SS (102 at TT, 72 at FF), up to 492 ps on the multiplier's operand nets; 3 to 4
       capacitance misses (26.67 fF against 23.04 fF at ``_140247_/Y``); no port without a buffer
   * - ``rtl``
     - every compare point matches; the check failed only because nothing failed under the pending row of run
       ``route-2`` (309 of 58,746 points rest on 20,000 random cycles)
   * - ``lock``, ``size``, ``design``, ``structure``, ``bench``, ``placement``, ``coverage``, ``crossings``,
       ``mutants``, ``grid``, ``equiv``, ``gatesim``, ``lvs``, ``drc``, ``power``, ``macros``, ``parasitics``,
       ``corners``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``ir``, ``routing``, ``goals``
     - pass (``drc`` on signoff's sample of 131 of 651 windows; IR drop 1.49% on VDD and 1.39% on VSS; power
       120.6 mW at TT; 0 opens of 120,653 nets; clock-pin slew 41.1 ps at TT)

The verdict was SIGNOFF FAIL (25 checks passed; failed ``rtl`` and ``electrical``; ``slack`` open). The run took
82 minutes, and its figures are in ``runs/signoff.csv``.

The setup figure equals the flow's own extraction to 0.1 ps (-45.1 ps, -2,290.8 ps in all), and the hold path
is the one of global route, so the ECO's view of the extracted layout is signoff's. The ``rtl`` result
confirms finding FP-10, the port-buffer result finding FP-7, and the slack of shift mode at SS finding FP-6.

.. list-table:: Own checks, routed layout without the ECO
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``
     - SS: insertion 347.3 ps (pass), skew 83.5 ps (fail); TT and FF pass (280.6 ps and 72.8 ps, 247.4 ps and
       69.1 ps)
   * - ``make check-scan``
     - 16 chains of 1,183 to 1,185 flops flushed, no bit wrong
   * - ``make check-fourstate-netlist``
     - pass in all four sequences
   * - ``make placement-report``
     - 2,488 registers, 56 of them select copies, maximum displacement 0.000 um. The report first refused the
       copies, which carry a site but match no register group; it now reads them from the slice script
   * - ``make check-handoff``
     - every view reads back; the models lie within 10 ps of the flat block at every input and at the
       ``aes_``, ``apb_`` and ``scan_`` outputs, and miss at ``m_axi_wlast`` (+16.8 ps late at SS, +23.7 ps at FF)
       and ``spill_desc_ready`` (+11.2 ps, +16.3 ps), ``route-3/handoff_readback.txt``
   * - Bad inputs
     - ``make check-clock-fail``, ``check-scan-fail``, ``placement-report-fail`` and ``check-handoff-fail`` (a LEF
       without a pin, a late model with a scaled arc, an early model without an arc) each failed on its case

What was not run
================

The ECO's database, its final layout and its whole ``signoff`` run. The ECO's hold and repair sessions
time split nets with the SPEF of the whole net, as the ECO section says, and are pessimistic at SS. The cause
of the two outputs that the models miss was not looked for.
