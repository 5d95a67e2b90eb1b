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
