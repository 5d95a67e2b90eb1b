====================================================
Run route-1: trial clock tree and routing of place-1
====================================================

A trial of the back-end scripts on the database of run ``place-1`` (setup WNS -573 ps at SS after
placement), far outside the 5% bar. It was started to find the back end's own problems early, with
``make -f flow/backend.mk route ROUTE_ANYWAY=1`` on 8 threads. Its RTL is older than every RTL commit.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Setup TNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Overflow
     - Time
   * - ``4_cts``, tree only, placement RC
     - -679.9 ps
     - -1,548 ns
     - -77.9 ps
     - -56.2 ps
     - -63.9 ps
     -
     -
   * - ``4_cts``, after repair
     - -265.4 ps
     - -501.6 ns
     - -46.2 ps
     - +29.9 ps
     - -39.4 ps
     -
     - 28 min
   * - ``5_1_grt``, global-route RC, no repair
     - -368.8 ps
     - -717.9 ns
     - -26.5 ps
     - -17.3 ps
     - -26.2 ps
     - none, 22.8% of resources
     - 3 min

Clock tree of ``4_cts`` (``flow/checks/clock_tree.tcl``, placement estimate, every sink: 20,511 of ``clk``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, latest sink
     - Skew
     - Worst clock-tree slew
   * - SS
     - 441.6 ps (limit 350 ps)
     - 120.3 ps (limit 80 ps)
     - 134.3 ps
   * - TT
     - 348.9 ps
     - 94.0 ps
     - 130.4 ps
   * - FF
     - 299.0 ps
     - 79.3 ps
     - 130.4 ps

Diagnosis
=========

- The stock tree put the clock gates on a tree of their own, and the gated branches came 100 to 250 ps
  after the free ones. The script now splits each gate into local copies (at most 24 registers within
  25 um) and builds one tree for ``clk`` and one for ``pclk``. The earliest and latest sinks are still
  120 ps apart at SS: the latest are the multiplier's ``product_q`` registers in the middle of the stack.
- Hold repair after the tree stopped after 340 buffers
  (``[WARNING RSZ-0064] Unable to repair all hold checks within margin``). The misses are scan inputs whose
  drivers also miss setup, and the resizer refuses those drivers. The next pass repairs hold with
  ``-allow_setup_violations``.
- Setup repair at global route ran 20 minutes at -342 ps without converging and was stopped; the stage was
  run again without repair, and detailed routing was capped at 6 iterations.
- The clock-pin slew of about 130 ps at TT is over the 60 ps that sign-off allows on ASAP7; the leaf
  buffers need a smaller load.

- Detailed routing was stopped twice for memory: at 8 threads it held 26.5 GB at 20% of its first pass, and
  at 4 threads 23.2 GB at about 12%. Its memory grows about 7 GB for each 10% of the pass at either thread
  count, so the full block needs about 40 GB; pin access alone takes 15 minutes at 8 threads.

Not reached in this session: detailed routing, GDS and the sign-off run. The trial ends here; the next pass
starts from ``place-4``.
