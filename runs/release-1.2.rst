============================================================
Run release-1.2: one make signoff from an empty build folder
============================================================

Run ``release-1.2`` is the release build of the block: ``make -j3 signoff SIGNOFF_ARGS=--release`` in a clean
clone of commit ``58dd447``, with an empty build folder and the locked limits beside the clone, on this
machine's 15 cores with the thread counts of the Makefile (8 for the front end, 14 for the router, 4 for each
ECO session). It started at 03:22 on 29 December 2026.

Stages
======

.. list-table:: Wall time and peak memory (GNU time)
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak
     - Result
   * - Synthesis
     - 4 min 23 s
     - not recorded
     - 110,327 cells
   * - Floorplan, pins, macros, taps, power grid, slices
     - 3 min 43 s
     - 1.8 GB
     - core 289.818 x 192.780 um, aspect 1.503, 2,488 scripted registers
   * - Global placement
     - 13 min 34 s
     - 1.7 GB
     -
   * - Scan stitching
     - 22 s
     - 0.6 GB
     - 16 chains of 1,183 to 1,185 flops
   * - Operand trees and repair
     - 5 min 22 s
     - 1.3 GB
     - setup -0.8 ps, TNS -1.2 ps at SS (ideal clocks), hold -12.0 ps at FF; largest slice register displacement 0.000 um
   * - Tree
     - 5 min 41 s
     - 2.4 GB
     - setup -797.5 ps at SS, hold -50.7 ps at FF
   * - Repair after the tree
     - 6 min 53 s
     - 2.2 GB
     - setup -31.2 ps at SS, hold +7.2 ps at FF
   * - Global route and repair
     - 20 min 0 s
     - 3.8 GB
     - setup +18.4 ps at SS, hold -6.4 ps at FF, no overflow (27.88%)
   * - Detailed route (14 threads)
     - 1 h 18 min 23 s
     - 41.6 GB
     - 31,187 violations after the first pass, 3,964, 2,699, 82, 14, 13, 10, 10 and 0 after the ninth; every net routed
   * - Extraction
     - 1 min 58 s
     - 0.9 GB
     - setup -14.0 ps at SS

Up to the extracted routed layout the build repeats run ``clean-1`` to the last digit (global route +18.4 ps
and -6.4 ps at FF, the same violation counts in every pass of the router), so the flow rebuilds the same
database from the same scripts. Global placement and detailed routing were 4 and 5 minutes faster than in
run ``clean-1``, which had other work beside it.

ECO
===

The rounds ran as in run ``clean-1`` at ``57edfd7``, since the sessions' scripts are the same; the routing
steps follow ``7fa5a18``.

.. list-table:: ECO rounds (4 threads a session, routing on 14)
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - First round: clock, repair, two setup sessions
     - 2 min 39 s, 3 min 39 s, 4 min 18 s, 2 min 43 s
     - one delay buffer ahead of ``u_refill.u_refill_hold1.u_mem/clk``; 560 cells, 154 port buffers moved to
       their pins; setup met at +12.5 ps at SS
   * - First round: hold in five views, check at SS
     - 2 min 33 s to 3 min 0 s each, 2 min 33 s
     - 361 delay buffers at func FF, 89 at shift FF; +6.0 ps at FF, setup +12.5 ps at SS
   * - First round: routing (1,466 cells, 2,617 nets changed, so every net routed again)
     - 1 h 16 min 33 s, peak 42.4 GB; open-net check 2 min 37 s
     - 33,207 violations after the first pass, 0 after the ninth; no net without a wire and none open
   * - Second round: extraction and judgement (five views side by side)
     - 2 min, 3 min
     - setup +8.0 ps at SS, hold +1.8 ps at func FF and -2.2 ps at shift FF, 24 slew violations at SS
   * - Second round: trim, skew, repair, one setup session
     - 3 min 20 s, 4 min 25 s, 3 min 45 s, 2 min 56 s
     - two delay buffers on the clock of ``u_spill.u_mac_feed.entry[0][15]`` and ``entry[1][15]``; 24 slew
       violations, 14 after ``repair_design``, 0 after one load buffer on ``net54840``; setup met at +10.0 ps
   * - Second round: hold in five views, check at SS
     - 2 min 22 s to 3 min 21 s each, 2 min 39 s
     - 32 delay buffers at func FF, 2 at shift FF; setup +10.0 ps, hold +22.2 ps at SS
   * - Second round: routing, first try (182 nets, the other wires kept)
     - 27 min
     - stopped with DRT-1231 on ``u_refill.u_keystream.entry[18][125]/SE`` at 90% of the first pass (915
       violations), as in run ``clean-1``; its net, ``net50472``, was kept in ``drt_nets.txt``
   * - Second round: routing, second try (183 nets, ``net50472``'s wire dropped, the other wires kept)
     - started at 08:36
     - running when this record was written

Stops and resumes
=================

The build takes longer than a working session, so a session stop cuts it short. The same command,
``make -j3 signoff SIGNOFF_ARGS=--release`` in the same clone and build folder, resumes it: ``make`` skips
every stage whose output is newer than its inputs, and the ECO stage keeps the rounds that ended and starts a
round whose hold steps ended at its routing step (``58dd447``). Each stop and resume is listed here.

.. list-table::
   :header-rows: 1

   * - Session
     - From
     - To
   * - 1
     - 03:22, empty build folder
     - the second ECO round's routing, cut short by the session's end

State when this record was written
==================================

The run was not resumed. Its clone and build folder were lost with the machine's cache between sessions, so
no figure of its final layout exists. Every figure it reached equals run ``clean-1``'s. Run ``clean-2``
rebuilt the block from an empty build folder at a later commit.
