=====================================================
Run eco-2: the ECO on run route-3's routed layout
=====================================================

The second ECO on the routed database of run ``route-3`` (RTL freeze ``87fe322``, routed with no violation).
The flow is that of commit ``067083a`` (``flow/eco.tcl``, ``flow/eco_rounds.sh``); ``make eco ECO_ROUNDS=1``
ran one round, its sessions on 4 threads and the routing step on 8, with jemalloc, in one build folder.
The first attempt of run ``route-3`` is in that run's record.

What changed against the first ECO
==================================

Each change comes from a figure of run ``route-3`` or of a trial session on its routed database:

- Honest estimates of changed nets. ``read_spef`` gives a net that an earlier session split with a buffer,
  or that took over the loads of a removed one, the parasitics of the routed net with its old pins. Every
  session now compares each net's pins with a snapshot of the routed database and estimates the nets that
  differ from their placement. Read so, the first ECO's repaired database was at -14.7 ps of setup at SS
  (TNS -78.1 ps), not the 0.0 ps that its repair session read.
- Scaled wire estimates. On the routed layout the extracted wire capacitance of the nets on the 40 worst
  ``clk`` paths at SS was 1.23 times their placement estimate for nets above 3 fF (1.02 on a sample of every
  37th net), and the placement estimate read the block's setup at +5.7 ps where the extraction read
  -45.1 ps. The ECO's estimated nets lie on those paths, so they take 1.25 times the wire resistance and
  capacitance of ``esf_set_rc``.
- Setup by sizing, in sessions of their own. With buffering, the repair session's ``repair_timing`` read
  +1.0 ps after 16 resizes, then -19.6 ps after three buffers, and ended at -15.8 ps. Sizing and threshold
  swaps alone leave every wire in place. ``repair_timing`` estimates each net on a resized cell from its
  placement, so a session's closing slack is not the next session's opening slack; the setup session runs
  again on its own output until one opens at 3 ps or more with no slew or capacitance miss.
- Port buffers at their pins. Global placement had left 153 port buffers more than 40 um from their pins
  (Manhattan, cell centre to pin centre). The buffer of ``m_axi_wlast`` stood 129 um away: its port wire took
  78.8 ps with a 272 ps transition at the port at SS, and the block's model missed it by 16.8 ps
  (``make check-handoff``). The repair step moves such buffers to the nearest place in the core, and
  ``repair_design`` buffers the longer wire on their inner side.
- A second try after DRT-0206. The router writes nothing back when it stops, so the routing step runs once
  more with the wires of the nets that the log names dropped as well.
- A setup report at SS after the hold steps, before routing.

ECO steps
=========

.. list-table:: ECO steps on the extracted parasitics of ``5_2_route``, each session's opening and closing figures
   :header-rows: 1

   * - Step
     - Opens at
     - Closes at
     - Cells
   * - Clock
     - ``clk`` sinks from 263.8 ps to 347.3 ps at SS
     - one BUFx4 ahead of ``u_refill.u_refill_hold1.u_mem/clk`` (7.5 ps below the 76 ps floor)
     - 1
   * - Repair at SS
     - setup -45.1 ps (TNS -2,290.8 ps), 900 slew and capacitance misses
     - 153 port buffers moved (farthest 147.3 um), no slew or capacitance miss
     - 323
   * - Setup 1
     - -44.2 ps (TNS -1,928.4 ps)
     - -21.5 ps in the session (34 slew misses after sizing, none after ``repair_design``)
     - sizing
   * - Setup 2
     - -14.1 ps (TNS -49.5 ps)
     - -4.1 ps in the session
     - sizing
   * - Setup 3
     - +4.1 ps, no slew or capacitance miss: target met, database unchanged
     - +4.1 ps
     - 0
   * - Hold, functional, FF
     - -20.7 ps (TNS -435.2 ps), 135 endpoints
     - +3.0 ps
     - 155
   * - Hold, functional, SS
     - +15.4 ps
     - unchanged
     - 0
   * - Hold, shift, SS
     - +12.6 ps
     - unchanged
     - 0
   * - Hold, shift, FF
     - -5.5 ps, 39 endpoints
     - +3.0 ps
     - 39
   * - Hold, functional, FF again
     - +3.0 ps
     - unchanged
     - 0
   * - Setup report at SS
     - +4.1 ps, hold +22.5 ps, no slew or capacitance miss
     -
     -

The sessions of ``make eco`` from the clock step to the second setup session were the run's own; the
third setup session and the later steps ran from the same script, resumed on the second session's database
after ``make eco`` had been stopped for an edit that was then withdrawn (the scripts that ran are those of
commit ``067083a``).

Routing of the changed nets
===========================

The routing step legalised 1,526 new, resized or moved cells (largest move 22.3 um, HPWL unchanged to 0.1%)
and removed the wires of their 2,777 nets. The router ran on 8 threads and recomputed pin access for the whole
block (11 min 21 s), then walked every region (``build/backend/logs/eco_r1_route.log``):

.. list-table:: First try of the routing step, 8 threads
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - 0
     - 18,498
     - 35 min 4 s (router peak 41.6 GB)
   * - 1
     - 853
     - 28 min 56 s
   * - 2
     - 517
     - 6 min 32 s
   * - 3
     - not counted
     - about 5 min

At the end of iteration 3 the router stopped with DRT-0206 (``checkConnectivity error``) on four nets that the
ECO had not changed (``_042976_``, ``_077786_``, ``_088586_``, ``_088643_``), each with one pin that its wires
did not reach, within two to six guides. In run ``route-3`` the first ECO stopped the same way, in the same
iteration, on three other unchanged nets, on 4 threads. Two of the four nets here have a cell beside a cell
that the ECO added or resized before legalisation (``_158464_`` beside the resized ``_158463_``, ``_158465_``
beside ``wire57944``); the other two have none within 2 um before legalisation. A cause in the router's pin
access, whose choice for a cell follows its neighbours in the row, fits the first two and is not shown.
The step then ran again with the four nets' wires dropped as well (``flow/eco_rounds.sh``).

.. list-table:: Second try of the routing step, 8 threads, with the four nets' wires dropped (2,781 nets)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - Pin access and the rest before iteration 0
     - none counted
     - about 13 min
   * - 0
     - 18,491
     - 34 min 13 s (router peak 41.7 GB)
   * - 1
     - 847
     - 28 min 19 s
   * - 2
     - 500
     - 4 min 55 s
   * - 3
     - 51
     - 2 min 22 s
   * - 4 (guide tiles)
     - 0
     - 10 s

The second try ended with no violation after 1 h 10 min of routing (1 h 19 min for the step) and wrote
``5_3_eco.odb``; the whole routing step, both tries, took 2 h 44 min. ``make final`` then wrote the final
layout (3 min, beside a CI dry run).

.. image:: eco-2/6_final.png
   :width: 100%

Final layout of run ``eco-2`` (``make final-image``).

Final layout
============

Figures of the final layout of this run (``6_final``, commit ``eee132b`` for the flow that built it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``route-3`` without the ECO
     - Run ``eco-2``
   * - Setup at SS, func, flow's extraction
     - -45.1 ps (170 endpoints)
     - -5.1 ps at ``u_spill.u_keystream.read_pointer[4]`` (one endpoint, TNS -5.1 ps)
   * - Hold at FF, func, flow's extraction
     - -20.7 ps
     - +2.0 ps
   * - Slew and capacitance misses at SS, flow's extraction
     - 897 slew, 3 capacitance
     - 26 slew (up to 341.2 ps at ``u_apb_bridge.taken_wdata[15]/D``), no capacitance
   * - Clock insertion and skew of ``clk`` at SS (``make check-clock``)
     - 347.3 ps, 83.5 ps
     - 348.6 ps, 76.5 ps; TT 280.3 ps and 66.6 ps, FF 247.2 ps and 64.3 ps: pass
   * - Scan flush, four-state netlist test, placement report
     - pass, pass, 0.000 um
     - pass (chains of 1,183 to 1,185 flops), pass, 0.000 um
   * - Nets of two or more pins without a wire
     - none
     - 113 (91 of them without guides)
   * - ``lvs`` in the whole ``signoff`` run
     - pass
     - fail: 138 of 121,186 nets open

The final layout is not usable: the ECO's routing step left 113 nets without a wire, and sign-off's LVS
traced 138 opens (``eco-2/lvs.txt``). Two kinds show in the first five opens that the report names:

- Nets made by the repair in an earlier session, such as ``net58013`` (driven by ``load_slew58019``) and
  ``net57903`` (``wire57909``), have no wire and no guide. The incremental global route routes only the nets
  that change while it is open; a net made in an earlier session, on a cell that legalisation left where it
  stood, got no guide, and the detailed router leaves a net without guides unrouted without a message.
- Nets whose cells all kept their master and place, such as ``_044401_`` and ``_074326_``, have wires that do
  not reach one pin. Their cause is not found; the DRT-0206 nets of both tries were of this kind.

The timing figures above therefore leave those nets without wire parasitics, and they are not sign-off
figures. The setup miss is the path that the third setup session could not size further (all its cells are
SLVT; the capture flop is clocked 54 ps before the launch flop). The slew misses are on nets that the router
routed longer than their estimate.

The fix, written after this run (commit ``c158c24``): the routing step also routes again every net whose pins
differ from the routed database's snapshot (2,828 nets on this run's database, 47 more than the cells gave),
gives each changed net that the incremental global route left without guides one box guide over its pins,
2 um larger on each side, on M2 to M7, stops before detailed routing if a changed net still has none, and
stops after routing if a net of two or more pins has no wire. Handing the nets to the global router
(``grt::add_net_to_route``), or disconnecting and joining a pin again, left the same 91 nets without guides,
and the guard stopped the step on them; with the box guides the step passed the guard on this run's
database (trial with ``ESF_ECO_ROUTE=0``). Why the global router leaves these nets out is not found, and
detailed routing with the fix has not run. A one-off OpenROAD script with the loop of the last test (not
committed) found the 113 nets without wires on this final layout.

Own checks on the final layout
==============================

``make check-scan``, ``make placement-report`` and ``make check-fourstate-netlist`` pass on the final layout
of this run; ``make check-clock`` passes at every corner in both modes (``eco-2/clock_check.txt``).
``make check-handoff`` stops at the flat port timing: the SPEF of the views leaves 235 drivers unannotated
(122 of them without a load) and 25 partly annotated, the unrouted nets among them, so the model's port
timing was not compared on this layout.

Whole signoff run
=================

``signoff run signoff/esf.toml --record`` on this final layout took 96 minutes beside the views, the own
checks and a CI dry run, and gave SIGNOFF FAIL, 23 checks passed (``eco-2/signoff_fail.txt``):

- ``routing`` and ``lvs``: 138 of about 121,200 signal nets open, the unrouted nets above among them.
- ``parasitics``: the same 138 nets have no or partial parasitics at SS, TT and FF.
- ``slack``: setup -5.1 ps at SS in ``func`` (one of 41,568 endpoints, ``u_spill.stream_pointer[2]`` to
  ``u_spill.u_keystream.read_pointer[4]``); hold passes in both modes at every corner, so the pending hold
  rows, written for the layout without the ECO, had nothing failing under them.
- ``electrical``: 26 pins over the 320 ps slew limit at SS (up to 341.2 ps), none at TT and FF; no
  capacitance miss, so that pending row had nothing failing under it.

DRC (the sample of 131 of 651 windows), power, IR drop, clocks, equiv, gatesim, rtl and the rest passed. The
figures were not kept in ``runs/signoff.csv``, which stays at the whole run of ``route-3`` without the ECO, the
layout without opens.
