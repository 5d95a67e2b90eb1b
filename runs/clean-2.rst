============================================================
Run clean-2: the block rebuilt and signed off in one session
============================================================

Run ``clean-2`` built the block from an empty build folder with ``make -j3 signoff SIGNOFF_ARGS=--record`` in
a clean clone of commit ``49dfad6``, with the locked limits beside the clone, on this machine's 15 cores with
the thread counts of the Makefile (8 for the front end, 14 for the router, 4 for each ECO session).
It started at 22:05 on 29 December 2026 and reached the views at 01:56, in 3 h 51 min.
When its sign-off step began, the make was stopped, the clone was brought forward to ``1f5dbb9`` and the
same command was started again, so that the sign-off step ran the own checks of the final layout added there
(the SLVT share of the final database and ``scan_en`` in shift mode). That commit changed no input of a
stage, so no stage ran again. The first restart found the stopped signoff run's folder still in use and was
stopped too, and the make was started a third time at 02:04.

Stages
======

.. list-table:: Wall time and peak memory (GNU time)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak
     - Result
   * - Synthesis
     - 2 min 10 s
     - not recorded
     - 110,327 cells
   * - Floorplan, pins, macros, taps, power grid, slices
     - 2 min 12 s
     - 1.8 GB
     - core 289.818 x 192.780 um, 2,488 scripted registers
   * - Global placement
     - 6 min 21 s
     - 1.7 GB
     -
   * - Scan stitching
     - 9 s
     - 0.6 GB
     - 16 chains of 1,183 to 1,185 flops, 6 lockup latches
   * - Operand trees and repair
     - 3 min 17 s
     - 1.3 GB
     - setup -0.8 ps, TNS -1.2 ps at SS (ideal clocks), hold -12.0 ps at FF
   * - Tree
     - 3 min 20 s
     - 2.4 GB
     -
   * - Repair after the tree
     - 3 min 21 s
     - 2.2 GB
     - setup -31.2 ps at SS, hold +7.2 ps at FF
   * - Global route and repair
     - 13 min 45 s
     - 3.8 GB
     - setup +18.4 ps at SS, hold -6.4 ps at FF, no overflow (27.88%)
   * - Detailed route (14 threads)
     - 40 min 46 s
     - 41.6 GB
     - 31,187 violations after the first pass, 3,964, 2,699, 82, 14, 13, 10, 10 and 0 after the ninth
   * - Extraction
     - 55 s
     - 0.9 GB
     - setup -14.0 ps, TNS -95.8 ps at SS, hold -19.3 ps at FF
   * - ECO, two rounds
     - 2 h 27 min
     - 42.3 GB
     - see below
   * - Fill, GDS and views
     - 8 min 8 s
     - 2.3 GB
     -

Every figure up to the extracted routed layout equals run ``clean-1``'s and run ``release-1.2``'s, with the
same violation counts in every pass of the router. The stages ran about twice as fast as in those runs, on
the same thread counts, so the machine was faster.

ECO
===

.. list-table:: ECO rounds (4 threads a session, routing on 14)
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - First round: clock, repair, two setup sessions
     - 1 min 35 s, 2 min 12 s, 3 min 4 s, 2 min 4 s
     - one delay buffer ahead of ``u_refill.u_refill_hold1.u_mem/clk``; 508 slew and capacitance violations
       repaired with 560 cells, 154 port buffers moved to their pins; setup met at +12.5 ps at SS
   * - First round: hold in five views, check at SS
     - 2 min 4 s to 2 min 18 s each, 2 min 8 s
     - 361 delay buffers at func FF, 89 at shift FF; hold +6.0 ps at FF, setup +12.5 ps at SS
   * - First round: routing (1,466 cells, 2,617 nets changed, so every net routed again)
     - 44 min 54 s, peak 42.3 GB; open-net check 2 min 28 s
     - 0 violations; no net without a wire
   * - Second round: extraction and judgement (five views side by side)
     - 1 min 42 s, 2 min 28 s
     - setup +8.0 ps at SS, hold +1.8 ps at func FF and -2.2 ps at shift FF, 24 slew violations at SS
   * - Second round: trim, skew, repair, one setup session
     - 2 min 32 s, 2 min 33 s, repair and setup about 6 min
     - two delay buffers on the clock of ``u_spill.u_mac_feed.entry[0][15]`` and ``entry[1][15]``; 24 slew
       violations, 14 after ``repair_design``, 0 after one load buffer on ``net54840``; setup met at +10.0 ps
   * - Second round: hold in five views, check at SS
     - about 2 min 50 s each, 2 min 49 s
     - 32 delay buffers at func FF, 2 at shift FF; setup +10.0 ps, hold +22.2 ps at SS
   * - Second round: routing, first try (182 nets, the other wires kept)
     - 17 min
     - stopped with DRT-1231 on ``u_refill.u_keystream.entry[18][125]/SE`` in the first pass, as in runs
       ``clean-1`` and ``release-1.2``
   * - Second round: routing, second try (183 nets, ``net50472``'s wire dropped, the other wires kept)
     - 24 min 26 s, peak 42.1 GB
     - 1,068 violations after the first pass, 0 after the last; no net without a wire
   * - Third round: extraction and judgement
     - about 2 min
     - every view passes: setup +10.0 ps at SS, hold +5.5 ps at FF in both modes, no slew or capacitance
       violation, latest ``clk`` sink 344.0 ps, skew 71.7 ps; no third round

Two rounds were enough. In run ``clean-1`` the second round routed every net again, which left 8 slew
violations on unchanged nets and needed a third round. Here the second try kept the other wires, as the
routing step has done since ``7fa5a18``.

Sign-off
========

The whole ``signoff`` run with ``--record`` on the final layout gave ``SIGNOFF PASS esf: 28 passed`` in
44 min, with ``lock`` passed, and every own check passed, so ``make signoff`` ended with status 0
(``clean-2/signoff_summary.txt``). It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-1``
     - ``clean-2``
   * - Setup slack at SS, TT, FF
     - +10.4, +135.3, +192.9 ps
     - +10.0, +135.8, +191.3 ps
   * - Hold slack at FF, TT, SS
     - +6.1, +13.3, +23.5 ps
     - +5.5, +13.5, +23.0 ps
   * - Worst slew, worst load
     - 290.7 ps at SS, 22.05 fF at FF
     - 296.4 ps at SS, 21.68 fF at FF
   * - ``clk`` insertion and skew at SS (own check)
     - 344.6 ps, 72.5 ps
     - 344.0 ps, 71.7 ps
   * - Static IR drop, VDD and VSS
     - 1.47%, 1.39%
     - 1.47%, 1.39%
   * - Power at the workload (TT)
     - 123.7 mW
     - 123.7 mW
   * - Standard cells, cell area, wire
     - 122,886, 18,733.3 um2, 1,248,782 um
     - 122,857, 18,730.6 um2, 1,248,728 um
   * - SLVT share of the final layout (own check)
     - not counted
     - 8,713 of 122,857 cells, 7.1%
   * - ``scan_en`` to every SE pin, shift mode (own check)
     - not timed
     - 21,595 SE pins: setup +5,272.5 ps at SS and +5,509.3 ps at FF, hold +109.7 ps at SS and +57.0 ps at FF

The worst setup path at SS runs from ``u_ctrcache.u_mshr.install_word[1]`` into the write data of
``u_ctrcache.u_ctr_data0`` (``clean-2/final_ss.txt``), and the worst hold path at FF from
``u_spill.stage_data_q[51]`` into ``u_spill.u_spill_stg1`` (``clean-2/final_ff_hold.txt``).
The ``scan_en`` check times the port free in shift mode with the 4.0 ns port budget of the scan ports, so
the change settles at the last SE pin 5.3 ns before the next edge (``clean-2/scan_enable.txt``).

Stops and restarts
==================

.. list-table::
   :header-rows: 1

   * - Make
     - From
     - To
   * - 1, clone at ``49dfad6``
     - 22:05, empty build folder
     - 01:56, the start of the sign-off step, stopped
   * - 2, clone at ``1f5dbb9``
     - 01:57
     - at once: the signoff run refused the folder of the stopped run (``another run is using``), and the
       own checks of the first make were still running beside it, so both were stopped
   * - 3, clone at ``1f5dbb9``
     - 02:04, the case databases of the stopped checks deleted
     - 02:48, SIGNOFF PASS and every own check passed

The whole build took 3 h 51 min to the views and 44 min for the sign-off step.

Not run
=======

The run used ``--record``, not ``--release``. DRC ran on the signoff run's sample of 131 of the die's 651
windows. The ``rtl`` check compares 309 of 58,746 points by random cycles, not by proof.
