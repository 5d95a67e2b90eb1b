=================================
Run place-2: first round of fixes
=================================

The second placement, on the RTL with part of the first round of path fixes.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 104,791, 17,185 flops
   * - Core
     - 285.336 x 190.080 um, aspect 1.501, starting utilization 46.0%
   * - Setup WNS, TNS at SS
     - -254.4 ps, -203.1 ns, 1,961 endpoints
   * - Setup WNS at FF
     - +113.6 ps
   * - Congestion at global route
     - 20.85% of the resources, no overflow, M3 about 35%

What the reports showed
=======================

The multiplier's stage 1 closed after repair. The remaining paths were:

- the keystream head mux (the registered head was not yet in this netlist), -254 ps;
- the MAC result to the tag compare and decision in one cycle, -247 ps;
- AES request formation behind the slice's ready, -226 ps;
- the counter cache eviction and fill addresses (a 40-bit add after a lookup), -204 ps and -167 ps.

What followed
=============

- The counter cache stores each miss entry's line address at allocation and adds it in two stages
  (commit ``a48424e``).
- The refill compares the tag with the mask register one cycle after the MAC result (commit ``db4fc4a``).
  The verify latency rose from 7 to 8 cycles, the specification's bound.

Placement variants tried on this netlist showed that routability-driven placement at a target density of
0.60 gives the best timing (-254 ps against -278 ps and -293 ps for timing-driven placement at 0.70 and 0.60).
