==================================================
Release 1.1: the release run on run eco-5's layout
==================================================

Release 1.1 is commit ``eb35b63``, whose final layout is that of run ``eco-5`` (RTL freeze ``87fe322``, four
ECO rounds on the routed layout of run ``route-3``), with the integration notes on that run's figures.
``make -j3 signoff SIGNOFF_ARGS=--release`` ran in a clean clone of that commit, with ``build/`` linked to the
build folder of run ``eco-5``, from 00:49 to 02:08 (79 minutes), beside a CI run of ``.ci/run`` in another
clean clone. The source dates were restored by content (112 of 112 files), so no stage was built again and
the signoff run and the own checks read run ``eco-5``'s database, GDS, netlist and views.
``runs/release-1.1/signoff_summary.txt`` holds the verdict, the check lines and the own checks' results,
taken from the run's log.

Verdict
=======

``SIGNOFF PASS esf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``.
The release bars allow nothing open, and ``signoff/pending`` is empty. The record check passed: all 20
figures lie within 2% of ``runs/signoff.csv``, which carries the record run of the same layout at ``1bb0b37``
(run record ``eco-5``), and the figures equal that run's: setup +14.8 ps at SS, hold +2.2 ps at FF in both
modes, no slew or capacitance miss, 120,706 cells, 18,272.7 um2, IR drop 1.47% on VDD, 121.2 mW.
The longest check was ``routing`` (4,553 s), then ``ir`` (3,204 s) and the timing checks (about 3,090 s).
The clone has no lock to compare (``lock`` not applicable); ``signoff lock`` in the project passed.

Own checks
==========

The own checks ran beside the signoff run, as ``make signoff`` runs them, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, placement, CI database checks
     - pass (utilisation 46.37%, aspect ratio 1.503, SLVT share 4.3% after placement, slice displacement
       0.000 um)
   * - ``make check-clock``
     - pass at SS, TT and FF in both modes: latest ``clk`` sink 342.6 ps at SS, skew 71.4 ps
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
       without one pin, Liberty with one arc scaled and one removed, broken scan chain, the floorplan and
       placement cases)

What stays open
===============

No sign-off item. The README's list of open items gives what remains outside sign-off: the time of a clean
``make signoff`` (four ECO rounds), CI's time against its 20-minute aim, and the clean build of all four
rounds with the current scripts, which was not made.
