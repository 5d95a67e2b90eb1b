=====================================================
Run eco-3: the ECO on run route-3's routed layout
=====================================================

The third ECO on the routed database of run ``route-3`` (RTL freeze ``87fe322``, routed with no violation).
``make eco ECO_ROUNDS=1`` ran one round, its sessions on 4 threads and its routing step on 8, with jemalloc,
in one build folder: the sessions and the first routing try from the scripts of commit ``64bc44f``, the
routing step resumed from the hold steps' database with the scripts of commit ``5399248``. The record of the
second ECO is ``eco-2.rst``.

What changed against run eco-2
==============================

- Setup target 10 ps (was 3 ps): run ``eco-2`` lost 9.2 ps between its last setup session (+4.1 ps) and the
  routed extraction (-5.1 ps).
- A 10% slew margin in ``repair_design``: run ``eco-2``'s 26 slew misses at SS came with routing.
- Guides for every changed net: the incremental global route had left 91 changed nets of run ``eco-2`` without
  guides, and the router left them unrouted. Such nets now get one box guide over their pins, and the step
  stops before detailed routing if a changed net still has none.
- An opens step after routing, a session of its own (extraction drops the router's patches): it lists the nets
  of two or more pins without a wire and the drivers that the extraction annotates only in part. On run
  ``eco-2``'s final database it listed 138 nets (113 without a wire, 25 partly annotated), the 138 opens of
  sign-off's LVS; on run ``route-3``'s routed database it listed none. A mend step drops the listed nets'
  wires, gives a box guide where there is none and routes again, at most twice; the ECO stops if nets are
  still open.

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
   * - Repair at SS, 10% slew margin
     - setup -45.1 ps (TNS -2,290.8 ps), 900 slew and capacitance misses
     - 153 port buffers moved (farthest 147.3 um), no slew or capacitance miss; setup -44.2 ps
     - 889 added (323 in run ``eco-2``)
   * - Setup 1
     - -44.2 ps (TNS -1,697.7 ps)
     - -21.5 ps in the session (14 slew misses after sizing, none after ``repair_design``)
     - sizing
   * - Setup 2
     - -14.1 ps (TNS -35.0 ps)
     - -4.1 ps in the session
     - sizing
   * - Setup 3
     - +4.1 ps, no slew or capacitance miss, below the 10 ps target
     - -4.1 ps in the session
     - sizing
   * - Setup 4
     - +4.1 ps
     - -4.1 ps in the session
     - sizing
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

The third and fourth setup sessions opened at +4.1 ps, as the second had closed; each sized again to -4.1 ps
by its own estimate, and the next session read +4.1 ps once more. The 10 ps target was not reached, so the
hold steps ran on the fourth session's database. The setup sessions ended where those of run ``eco-2`` did.

Routing of the changed nets
===========================

The routing step legalised 2,081 new, resized or moved cells and removed the wires of 3,612 nets (1,526 cells
and 2,781 nets in run ``eco-2``, the difference being the repair step's slew margin); 143 changed nets got a
box guide. Pin access took 9 min 50 s.

.. list-table:: First try of the routing step, 8 threads
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - 0
     - 25,254
     - 28 min 46 s (router peak 42.2 GB)
   * - 1
     - 1,000
     - 26 min 15 s
   * - 2
     - stopped
     - about 6 min

In iteration 2 the router stopped with DRT-1231: the SE pin of ``u_refill.u_first_addr.seg_low[2]`` had no
access point. That flop, its 26 neighbours within 1.5 um and its scan-enable net ``net54163`` (17 pins, driven
by ``fanout54169``) are the same in the routed database of run ``route-3`` and in the ECO's legalised one, and
the pin holds its preferred access point in both. The cause is not found. The routing step's own handler
looked for net names in the Tcl error, which carries only ``DRT-1231``, so it found none and the ECO stopped
after 1 h 30 min of routing.

The rounds script now reads the router's log after a stopped try, takes the DRT-0206 nets and the nets of
DRT-1231 pins (looked up in the database; ``net54163`` here), and runs the step again with their wires dropped,
at most three tries (commit ``5399248``). The routing step was resumed from the hold steps' database with
``ECO_RESUME=route ECO_DROP_NETS=net54163``.

.. list-table:: Resumed routing step, 8 threads, with ``net54163``'s wires dropped as well (3,613 nets)
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
   * - Pin access and the rest before iteration 0
     - none counted
     - about 9 min
   * - 0
     - 25,251
     - 31 min 52 s (router peak 42.2 GB)
   * - 1
     - 999
     - 32 min 36 s
   * - 2
     - 526
     - 9 min 23 s
   * - 3
     - 7
     - 4 min 49 s
   * - 4 (guide tiles)
     - 0
     - 11 s

The resumed try routed with no violation after 1 h 18 min 53 s of routing and left no net of two or more pins
without a wire. The opens step on its database then listed no net: no net without a wire and no partly
annotated driver (the 122 unannotated drivers are those without a load, as in run ``route-3``), so no mend
step ran and the ECO saved ``5_3_eco.odb``. The whole routing step took 2 h 59 min over both tries.

``make final`` then wrote the final layout (2 min).

Final layout
============

Figures of the final layout of this run on the flow's extraction (``flow/eco.tcl``'s report step on
``6_final.odb`` and ``views/esf.spef``, one corner and mode a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``route-3`` without the ECO
     - Run ``eco-2`` (138 open nets)
     - Run ``eco-3``
   * - Setup at SS, func
     - -45.1 ps (170 endpoints, TNS -2.29 ns)
     - -5.1 ps (one endpoint)
     - -45.0 ps (TNS -262.5 ps)
   * - Hold at FF, func and shift
     - -20.7 ps
     - +2.0 ps in func
     - +1.3 ps in func, +0.8 ps in shift; hold at SS +25.5 ps
   * - Slew and capacitance misses at SS
     - 897 slew, 3 capacitance
     - 26 slew, no capacitance
     - 3 slew (up to 330.5 ps at ``fanout46784/A``), no capacitance; none at FF
   * - Open nets (opens step)
     - none
     - 138
     - none

The worst setup path (``eco-3/final_ss.txt``) runs from ``u_mac.power_q[107]`` through the fanout tree of the
multiplier's operand into the partial-product XOR tree of ``u_mac.u_gfmul.pipelined.partial_high_upper_q``.
On it ``fanout46499`` (BUFx2, SLVT, 16 loads, 33.7 fF) takes 174.2 ps behind ``load_slew58076`` and
``wire58075``, buffers that the repair step's 10% slew margin added. The same path on the hold steps'
database with the ECO's estimates (a probe session of the report step) read +16.8 ps, with 104.9 ps at
``fanout46499``: the net of ``wire58075`` (``net58069``, six loads 40 to 55 um east of its driver) was estimated
at 19.3 fF and extracts at 30.4 fF after routing, and the stage through it grew by 69.3 ps. The sizing sessions
had left the BUFx2 on 35 fF, since the path then had more slack than the 15 ps sizing margin. The ECO's setup
target of 10 ps did not cover the 61.8 ps lost on this path, against 9.2 ps on run ``eco-2``'s worst path.
A second ECO round on the extracted layout (``ECO_ROUNDS=2``) would size it on its routed parasitics; it has
not run.

Own checks on the final layout
==============================

Run by ``make signoff`` beside the whole run, from a clean checkout of commit ``b5553b1``:

- ``make check-clock``: latest ``clk`` sink 350.0 ps at SS (``u_refill.hold_data_q[26]/CLK``), which the
  check fails against its 350 ps limit, skew 78.4 ps; TT 280.4 ps and 67.1 ps, FF 247.4 ps and 64.7 ps pass;
  ``pclk`` 306.2 ps with 4.0 ps of skew at SS (``eco-3/clock_check.txt``).
- ``make check-handoff``: every view reads back, and the models lie within 4.6 ps of the flat block at every
  port group at SS and FF (``eco-3/handoff_readback.txt``); on run ``route-3``'s layout without the ECO,
  ``m_axi_wlast`` had missed by 23.7 ps, with its port buffer 129 um from its pin.
- ``make check-scan`` (16 chains of 1,183 to 1,185 flops, no bit wrong), ``make check-fourstate-netlist``
  (all four sequences), ``make placement-report`` (0.000 um) and every check on its bad input pass.

Whole signoff run
=================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``b5553b1``, with the build folder of
this run, took 88 minutes and gave SIGNOFF OPEN, 25 checks passed; open: slack and electrical, both on the
pending list:

- ``slack``: setup -45.0 ps at SS in ``func`` (14 of 41,568 endpoints, -262.5 ps in all), the path above;
  hold passes at every corner in both modes (+1.3 ps).
- ``electrical``: 3 pins over the 320 ps slew limit at SS in both modes (up to 330.5 ps at ``fanout46784/A``);
  no capacitance miss.

DRC (258 rules on signoff's sample of windows), LVS (0 of 121,754 nets open), routing (0 opens, 0 shorts),
parasitics, rtl (every compare point), equiv, gatesim, clocks (clock-pin slew 41.1 ps at TT, port registers
within 23.5 ps of the mean arrival at SS), IR drop (VDD 1.50%, VSS 1.39%), power (121.1 mW at TT) and the
rest passed. ``runs/signoff.csv`` carries this run's figures. A first start with ``--release --record`` was
refused (SIGNOFF ERROR: a release compares its figures with the record, which another run writes), so the
release run waits for this record.
