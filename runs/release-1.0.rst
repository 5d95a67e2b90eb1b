==================================================
Release 1.0: the release run on run eco-3's layout
==================================================

Release 1.0 is commit ``1046109``, whose final layout is that of run ``eco-3`` (RTL freeze ``87fe322``, one
ECO round on the routed layout of run ``route-3``).
``make -j3 signoff SIGNOFF_ARGS=--release`` ran in a clean clone of that commit, with ``build/`` linked to the
build folder of run ``eco-3``, from 13:20 to 14:51 (90 minutes).
The source dates were restored by content (110 of 111 files; ``README.md`` and ``flow/backend.mk`` are not
inputs of a stage), so no stage was built again and the signoff run and the own checks read run ``eco-3``'s
database, GDS, netlist and views.
``runs/release-1.0/signoff_summary.txt`` holds the verdict, the check lines and the own checks' results,
taken from the run's log.

Verdict
=======

``SIGNOFF FAIL esf (not signed off): 26 passed; failed: slack, electrical``.
A release run allows nothing to be open, so the two checks whose misses stand on the pending list fail
here, where the record run of the same layout (commit ``b5553b1``) gave SIGNOFF OPEN.
The record check passed: all 20 figures lie within 2% of ``runs/signoff.csv``, which carries that record run.

.. list-table:: Failed checks
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - ``slack``
     - ``setup/func/SS``
     - -45.0 ps, ``u_mac.power_q[107]/QN`` to ``u_mac.u_gfmul.pipelined.partial_high_upper_q[20]/D``; 14 of
       41,568 endpoints, -262.5 ps in all
   * - ``electrical``
     - ``slew/func/SS``, ``slew/shift/SS``
     - 3 pins over 320 ps, worst ``fanout46784/A`` at 330.5 ps

Every other check passed or had nothing to judge: LVS (0 of 121,754 nets open), DRC, routing, hold (+1.3 ps,
every corner and mode), ``rtl``, ``equiv``, ``gatesim``, IR drop (VDD 1.50%, VSS 1.39%), power (121.1 mW),
clocks, constraints and the function checks.
The longest check was ``routing`` (5,432 s), then ``ir`` (3,917 s) and the timing checks (about 3,750 s).

Own checks
==========

The own checks ran beside the signoff run, as ``make signoff`` runs them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, placement, CI database checks
     - pass
   * - ``make check-clock``
     - fails at SS in both modes: latest ``clk`` sink 350.0 ps at ``u_refill.hold_data_q[26]/CLK`` (limit
       350 ps); skew and the TT and FF items pass
   * - ``make check-scan``
     - pass, 16 chains of 1,183 to 1,185 flops, no bit wrong
   * - ``make check-fourstate``, ``make check-fourstate-netlist``
     - pass, in every reset sequence on the RTL and the final netlist
   * - ``make placement-report``
     - pass, 2,488 registers, largest displacement 0.000 um
   * - ``make check-handoff``
     - pass, every view read back, models within the 10 ps tolerance
   * - Each own check on its bad input
     - failed as it must (clock tree with a late branch, RTL copy without one reset, register moved 3 um, LEF
       without one pin, Liberty with one arc scaled and one removed, broken scan chain)

What stays open
===============

The block is not signed off.
Setup at SS, the 3 slew pins and the clock insertion at SS stand in ``signoff/pending`` with their figures
and causes (run record ``eco-3``).
