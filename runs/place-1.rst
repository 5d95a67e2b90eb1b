=======================
Run place-1: first look
=======================

The first synthesis and placement of the full RTL.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis (``DIGIT_W`` = 128)
     - 108,448, of them 9,829 buffers and 18,064 flops
   * - Cells at synthesis (``DIGIT_W`` = 64, same RTL)
     - 90,253
   * - Core
     - 288.522 x 192.240 um, aspect 1.501, starting utilization 46.01%
   * - Setup WNS at SS after repair
     - -573 ps, 3,795 endpoints failing
   * - Scripted-register displacement
     - 0.000 um

What the reports showed
=======================

The worst paths were control and datapath logic that crossed the block in one cycle, not the multiplier:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause in the RTL
   * - keystream read pointer to the refill output slice
     - -573 ps
     - a 24:1 read mux on 128 bits, with the pointer fanned out to 3,073 inputs, then the release XOR
   * - ``u_aes_if.last_grant`` to the request slice
     - -489 ps
     - round robin and counter-block formation in one cycle
   * - core reset synchroniser to every unit
     - -444 ps
     - one reset net of about 15,000 loads over the whole die
   * - ``u_ctrcache.u_mshr.fill_order`` to ``u_ctrcache.lru``
     - -428 ps
     - fill order, tag compare and LRU update in one cycle
   * - R slice to the refill decision
     - -412 ps
     - tag compare straight from the port register
   * - multiplier operand to stage 1
     - -287 ps
     - each operand bit drives 128 AND terms across the slice stack

The flow's SDC also timed ``scan_en`` at the functional period, so global placement spent its timing
weights on the 18,064-load ``scan_en`` tree.

What followed
=============

- Every listed path was cut in the RTL (commits ``ab9e207``, ``a48424e``).
- ``scan_en`` is bounded at the shift period in the flow's SDC.
- The planned size of 48,000 cells is far below the count. Only ``DIGIT_W`` = 128 keeps the 130-cycle
  throughput, so the width stays and the planned size is corrected (design review DR-10).
