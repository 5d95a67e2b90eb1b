=====================================================
Run eco-4: a second ECO round on run eco-3's layout
=====================================================

The second ECO round on the final layout of run ``eco-3`` (release 1.0, RTL freeze ``87fe322``).
``ECO_RESUME=round2 make eco`` ran the round from run ``eco-3``'s routed database in the same build folder,
with the scripts of commit ``8b5af1a``, its sessions on 4 threads and its routing step on 8, from 14:52 to
16:56. The first round is that of run ``eco-3`` (``eco-3.rst``); a clean build runs both rounds.

Trials on run eco-3's extraction
================================

Run ``eco-3`` missed setup at SS by 45.0 ps on the multiplier's partial-product registers behind
``net58069``, the net of the first round's wire buffer ``wire58075``, which stands 40 um from its six loads.
On the extraction its wire takes 71.5 ps to ``fanout46499/A``, with a 215 ps transition there. The round was
first tried with its routing step off (``ECO_ROUTE=0``), each trial from the same extraction:

.. list-table::
   :header-rows: 1

   * - Setup sessions
     - First session, its own estimate
     - Second session opens at
   * - Sizing, as in the first round
     - +5.2 ps
     - -36.8 ps (TNS -163.5 ps)
   * - Sizing and buffering
     - -2.1 ps
     - -36.8 ps
   * - Sizing and buffering, changed nets estimated at 1.6 times the wire values
     - -84.9 ps (TNS -17.95 ns)
     - -30.5 ps (TNS -2.43 ns)

``repair_timing`` estimates the nets of every cell that it resizes from their placement. With the 1.25 scale
of the first round it judged ``fanout46499`` as a BUFx3 fixed, and the next session, which reads the
extraction for those nets again, found the path where it was. Buffering did not change that, and a larger
scale made every changed net slower at once, so the trials were stopped. Sizing cannot remove the wire's
own delay; moving the capture edge can. The round was given two steps ahead of its repair (commit
``8b5af1a``):

- Trim: the clock buffer ahead of the latest ``clk`` sink takes the next larger size while the skew stays
  within 76 ps, until the latest sink lies at 345 ps or less at SS. A BUFx24 for the leaf
  ``clkbuf_leaf_8_clk_tap_0_0`` made its sink later (353.5 ps, 81.9 ps of skew) and was taken back;
  ``clkbuf_1_1__f_clk_tap_0_0`` as a BUFx12f took the latest sink from 350.0 to 344.7 ps, skew 78.4 to 73.1 ps.
- Skew: every register whose D pin lies under the 10 ps setup target gets delay buffers (BUFx4, SLVT) ahead of
  its clock pin, one at a time, while the paths that it launches keep 25 ps over the target, its D pin keeps
  40 ps of hold at SS, and its clock stays within 345 ps. 25 buffers on 25 of 27 registers; the worst
  register, ``partial_high_upper_q[20]``, stopped after one buffer at 325.5 ps.

ECO steps
=========

.. list-table:: Steps of the second round on the extraction of run eco-3's final layout
   :header-rows: 1

   * - Step
     - Opens at
     - Closes at
     - Cells
   * - Trim
     - latest ``clk`` sink 350.0 ps, skew 78.4 ps, 8 sinks over 345 ps
     - 344.7 ps, skew 73.1 ps
     - 1 resized
   * - Skew
     - setup -45.0 ps (TNS -262.5 ps), 27 registers under 10 ps
     - -25.6 ps (TNS -76.4 ps), hold at SS +20.8 ps
     - 25
   * - Repair at SS, 10% slew margin
     - 3 slew misses
     - none
     - 63
   * - Setup 1 to 4 (sizing)
     - -25.6, -17.4, +6.7 and +0.7 ps
     - +15.1 ps in each session
     - 18, 2, 1 and 1 resized
   * - Hold, functional, FF
     - -1.8 ps (26 endpoints)
     - +3.0 ps
     - 26
   * - Hold, shift, FF
     - +2.7 ps (2 endpoints under the 3 ps margin)
     - +3.0 ps
     - 2
   * - Hold, functional and shift, SS; functional, FF again
     - +25.0, +22.0 and +3.0 ps
     - unchanged
     - 0
   * - Setup report at SS
     - +15.1 ps, hold +25.0 ps, no slew or capacitance miss
     -
     -

The fresh sessions' openings still moved up and down with the estimate of the resized nets. The fourth
session's one resize left the database at +15.1 ps when the hold steps opened it again.

Routing of the changed nets
===========================

The routing step legalised 136 new, resized or moved cells and routed 230 nets again; 15 of them got a box
guide. Pin access took 8 min 54 s.

.. list-table:: Routing step, 8 threads
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - 0
     - 1,972
     - 25 min 12 s (router peak 42.0 GB)
   * - 1
     - 111
     - 27 min 16 s
   * - 2
     - 54
     - 1 min 8 s
   * - 3 (guide tiles)
     - 0
     - 50 s

The router finished with no violation after 54 min 27 s and left no net without a wire; the opens step
listed no net. The router's peak does not follow the number of changed nets (3,613 nets in run ``eco-3``,
42.2 GB). The whole step took 1 h 6 min, and the round 2 h 4 min.

Final layout
============

``make final`` and ``make views`` ran in the clean clone of the record run below. Figures of the final
layout on the flow's extraction (``flow/eco.tcl``'s report step on ``6_final.odb`` and ``views/esf.spef``, one
corner and mode a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``eco-3``
     - Run ``eco-4``
   * - Setup at SS, func
     - -45.0 ps (TNS -262.5 ps)
     - +15.2 ps, worst path into the write data of ``u_ctrcache.u_ctr_data0`` (``eco-4/final_ss.txt``)
   * - Hold at FF, func and shift
     - +1.3 ps, +0.8 ps
     - -2.2 ps at 2 endpoints (TNS -3.5 ps) in both modes (``eco-4/final_ff_hold.txt``)
   * - Hold at SS, func and shift
     - +25.5 ps
     - +25.3 ps, +21.8 ps
   * - Slew and capacitance misses
     - 3 slew at SS
     - none at SS or FF

The two hold misses are scan paths into ``u_ctrcache.install_data[90]/SI`` (-2.2 ps) and
``u_regs.tag_base_work[21]`` (-1.2 ps); the hold steps had left every endpoint at +3.0 ps or more at FF. The
first is captured through ``clkbuf_leaf_6_clk_tap_0_0`` (54.1 ps at FF) below the trimmed
``clkbuf_1_1__f_clk_tap_0_0``, whose nets the routing step routed again, as it does for every resized cell.
Which part of the 5.2 ps came from those nets and which from the hold buffers' own wires was not measured.
Routing lost no setup.

Own checks on the final layout
==============================

Run by ``make signoff`` beside the whole run below:

- ``make check-clock``: the latest ``clk`` sink lies at 350.6 ps at SS, at
  ``u_mac.u_gfmul.pipelined.partial_high_upper_q[12]/CLK``, which the check fails against its 350 ps limit;
  skew 78.9 ps; TT 280.6 ps and 67.2 ps, FF 247.5 ps and 64.8 ps pass (``eco-4/clock_check.txt``). That register
  took one of the skew step's delay buffers at +5.0 ps of setup, and the step allowed its clock up to 345 ps
  by the buffer's estimated delay; its new clock net came out later once routed. The trim step had left the
  latest sink at 344.7 ps before routing.
- ``make check-handoff``: every view reads back, and the models lie within 4.6 ps of the flat block at every
  port group at SS and FF (``eco-4/handoff_readback.txt``).
- ``make check-scan``, ``make check-fourstate-netlist`` (all four sequences), ``make placement-report``
  (0.000 um) and every check on its bad input pass.

Whole signoff run
=================

``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``a0fd2bb`` (the scripts of
``8b5af1a``), with this run's build folder, from 16:57 to 18:37: ``make final`` and ``make views`` (12
minutes), then the signoff run (88 minutes). Verdict ``SIGNOFF FAIL esf (not signed off): 25 passed; failed:
slack, electrical``.

- ``slack``: setup passes at every corner (+15.2 ps at SS, into ``u_ctrcache.u_ctr_data0.u_mem/wd_in[100]``,
  a path that ends at an SRAM view, so an estimate). Hold misses at FF in both modes by 2.2 ps (2 endpoints,
  -3.5 ps in all), the two scan inputs above. The pending row for setup failed too, since nothing fails under
  it any more.
- ``electrical``: no slew or capacitance miss at any corner (worst slew 316.8 ps at SS against 320 ps); the
  pending row for slew failed for the same reason.

LVS (0 of 121,870 nets open), DRC (258 rules on signoff's sample of windows), routing (0 opens, 0 shorts, 0
violations), ``rtl``, ``equiv``, ``gatesim``, clocks (clock-pin slew 44.3 ps at TT, port registers within
26.9 ps of the mean arrival), IR drop (VDD 1.47%, VSS 1.39%), power (121.2 mW at TT) and the rest passed.
``runs/signoff.csv`` carries this run's figures: setup +15.2 ps, hold -2.2 ps, 120,522 cells, 18,258.4 um2,
1.219 m of wire. ``signoff/pending`` now drops the setup and slew rows and lists the two hold items.

What is left
============

A third ECO round (``ECO_ROUNDS=3``, commit ``0d25167``), tried on this layout's extraction with its routing
step off, read -2.2 ps at FF and mended both endpoints with 8 delay buffers (+3.1 ps at FF, +3.0 ps in
shift), with setup met at +15.2 ps, so it ran no setup session. Its trim step changed nothing: a BUFx6f for
the register's own delay buffer brought the sink to 342.2 ps, but the skew stayed at 78.4 ps, over the step's
76 ps bound, because other sinks lie near 350 ps, and the step takes back any size that leaves the skew over
that bound even when the skew falls. The clock insertion therefore needs the bound relaxed to the skew
before the step, and a skew step that allows less than 345 ps, or counts routing's change of a new clock
net.
