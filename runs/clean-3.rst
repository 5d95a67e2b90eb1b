========================================================
Run clean-3: the block rebuilt with the ECO's slew margins
========================================================

Run ``clean-3`` built the block from an empty build folder with ``make -j3 signoff SIGNOFF_ARGS=--record`` in
a clean clone, with the locked limits beside the clone, on this machine's 15 cores with the thread counts of
the Makefile (8 for the front end, 14 for the router, 4 for each ECO session).
The make started at 17:21 on 30 December 2026 in the clone at ``f9713dc``. When the ECO began after the
extraction of the routed layout, the make was stopped, the clone was brought forward to ``0c8526a`` (the
ECO's slew steps) and the same command was started again at 18:47; it was stopped again in the first round's
hold steps, brought forward to ``bcd0c39`` (the judge's slew margin) and started a third time at 19:16.
Those commits change only the ECO's scripts and settings, the ECO resume test and comments, so the third make
ran the stages from the extraction of the routed layout on, and every stage before it is the first make's.

Stages
======

.. list-table:: Wall time and peak memory (GNU time)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak
     - Result
   * - Synthesis
     - 2 min 25 s
     - not recorded
     - 110,327 cells
   * - Floorplan, pins, macros, taps, power grid, slices
     - 2 min 13 s
     - 1.8 GB
     - core 289.818 x 192.780 um, aspect 1.503
   * - Global placement
     - 6 min 10 s
     - 1.7 GB
     -
   * - Operand trees and repair
     - 2 min 52 s
     - 1.3 GB
     -
   * - Tree
     - 3 min 50 s
     - 2.4 GB
     - setup -797.5 ps at SS and hold -50.7 ps at FF before repair
   * - Repair after the tree
     - 4 min 23 s
     - 2.2 GB
     - setup -31.2 ps at SS, hold +7.2 ps at FF
   * - Global route and repair
     - 12 min 53 s
     - 3.8 GB
     - setup +18.4 ps at SS, hold -6.4 ps at FF, no overflow (27.88%)
   * - Detailed route (14 threads)
     - 44 min 53 s
     - 41.6 GB
     - 31,187 violations after the first pass, 3,964, 2,699, 82, 14, 13, 10, 10 and 0 after the ninth
   * - Extraction
     - 1 min 7 s
     - 0.9 GB
     - setup -14.0 ps at SS, hold -19.3 ps at FF
   * - ECO, two rounds
     - 2 h 6 min
     - 42.3 GB
     - see below
   * - Fill, GDS and views
     - 8 min
     - 2.7 GB
     -

Every figure up to the extracted routed layout equals run ``clean-2``'s, with the same violation counts in
every pass of the router.

ECO
===

.. list-table:: ECO rounds (4 threads a session, routing on 14)
   :header-rows: 1

   * - Step
     - Result
   * - First round: clock, repair
     - 508 slew and capacitance violations before repair, 0 after ``repair_design``
   * - First round: slew steps at SS and FF (288 ps)
     - one driver pin over 288 ps at SS (``_130193_/Y``, 291.2 ps), which the step does not buffer; no load
       over 288 ps at FF; no cell added
   * - First round: setup, hold, check
     - setup met at +12.5 ps at SS; 361 delay buffers at func FF, 89 at shift FF
   * - First round: routing (2,617 nets changed, so every net routed again)
     - 37 min 15 s, peak 42.3 GB; 0 violations after the eighth pass; no net without a wire
   * - Second round: judgement (slew judged at 310.4 ps)
     - every view misses: 14 loads over 310.4 ps at func FF, shift FF and func TT, 32 pins at SS (24 of them
       over 320 ps, as in run ``clean-2``), hold -2.2 ps at shift FF; setup +8.0 ps at SS
   * - Second round: trim, skew, repair
     - two clock delay buffers for setup; 24 slew violations, 14 after ``repair_design``, 0 after one load
       buffer on ``net54840``'s 14 loads at (237.9, 141.5) um
   * - Second round: slew steps, setup, hold
     - no pin over 288 ps at SS or FF; setup met at +10.0 ps; 32 delay buffers at func FF, 2 at shift FF
   * - Second round: routing, first try (182 nets, the other wires kept)
     - stopped with DRT-1231 on ``u_refill.u_keystream.entry[18][125]/SE``, as in run ``clean-2``
   * - Second round: routing, second try (183 nets, ``net50472``'s wire dropped)
     - 21 min 57 s, peak 42.1 GB; 1,068 violations after the first pass, 0 after the last
   * - Third round: judgement
     - every view passes: setup +10.0 ps at SS, hold +5.5 ps at FF in both modes, no pin over 310.4 ps of
       slew, latest ``clk`` sink 344.0 ps, skew 71.7 ps; no third round

The ``net54840`` loads are those of the sign-off failure of ``f9713dc`` on other machines (``_140140_/A``,
``_158230_/B`` and two more at 321.2 ps at FF). Here, as in run ``clean-2``, the first round's routed layout
had them over 320 ps at SS, so the second round buffered them. A first round that leaves them between
310.4 ps and 320 ps in the flow's extraction now also makes a second round.

Sign-off
========

The whole ``signoff`` run with ``--record`` on the final layout gave ``SIGNOFF PASS esf: 28 passed`` in
42 min (2,538 s), with ``lock`` passed, and every own check passed; the make ended without an error
(``clean-3/signoff_summary.txt``). The figures that it wrote to ``runs/signoff.csv`` equal run ``clean-2``'s,
and so do the own checks' figures and the layout picture, byte for byte: the flow took the same path, since
this machine's first round left the ``net54840`` loads over 320 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-3``
   * - Setup slack at SS, TT, FF
     - +10.0, +135.8, +191.3 ps
   * - Hold slack at FF
     - +5.5 ps
   * - Worst slew at SS, TT, FF, both modes
     - 296.4 ps (``_148513_/A1``), 278.1 ps and 275.4 ps (``operand_tree_power_122_1_3/A``), against 320 ps
       (``clean-3/max_slew.txt``)
   * - ``clk`` insertion and skew at SS, TT, FF (own check)
     - 344.0 and 71.7 ps, 281.4 and 67.6 ps, 249.7 and 66.7 ps
   * - Standard cells, SLVT share (own check)
     - 122,857 cells, 8,713 SLVT (7.1%)
   * - ``scan_en`` to every SE pin, shift mode (own check)
     - 21,595 SE pins: setup +5,272.5 ps at SS, hold +57.0 ps at FF

The worst setup path at SS runs from ``u_ctrcache.u_mshr.install_word[1]`` into the write data of
``u_ctrcache.u_ctr_data0`` (``clean-3/final_ss.txt``), and the worst hold path at FF from
``u_spill.stage_data_q[51]`` into ``u_spill.u_spill_stg1`` (``clean-3/final_ff_hold.txt``).
``clean-3/eco_judge.txt`` holds the ECO judge's verdicts on the two routed layouts.

Not run
=======

The failing runs of ``f9713dc`` on the other machines were not repeated here, and their first ECO round's
layout was not seen, so the new judge margin was not tried on it. The run used ``--record``, not
``--release``. DRC ran on the signoff run's sample of the die's windows.
