======================================================================
Run rtl-freeze: select copies for the slice stack, no port into a gate
======================================================================

Two RTL and synthesis changes for the setup misses of run ``route-2``, synthesised and placed on 4 threads
(``make synth``, ``make slice-fanout``, ``make place``), with the testbench and mutants run by ``signoff``.
The placement ran on the netlist of commit ``5772163``; the last commit (``927971e``) was synthesised but
not placed again. The back end was not run.

Select fanout into the slice stack
==================================

The worst setup path of ``route-2`` (SS, extracted, -100.2 ps) starts at the hold queue's read pointer,
which selects one of eight entries in every bit of the stack:

.. code-block:: text

   Startpoint: u_refill.cipher_read[0]
   Endpoint: u_refill.u_out_slice.main_data[143]
       34   24.1885    0.0578    0.0330    0.6867 v _119547_/Y (INVx4_ASAP7_75t_SL)
       44   34.1075    0.0323    0.0617    0.7484 v wire44384/Y (BUFx16f_ASAP7_75t_R)
       43   33.8143    0.0253    0.1049    0.8532 v load_slew44382/Y (BUFx16f_ASAP7_75t_R)
       47   35.0079    0.0277    0.1026    0.9558 v load_slew44380/Y (BUFx16f_ASAP7_75t_SL)
                                          -0.1002   slack (VIOLATED)

From the flop's output to the last BUFx16 the select took 0.57 ns of the 937.5 ps period over the 138 um
of the stack. ``make slice-fanout`` (``flow/slice_fanout.py``) lists every register outside the stack with
8 or more loads in more than one group of 32 slices (34.6 um). A group is that long because one BUFx16
of the tree above drove 43 to 47 loads over about a third of the stack in 100 ps. On the netlist of run
``place-4`` the report gives:

.. code-block:: text

   register group0 group1 group2 group3
   reset_mac 32 32 32 32
   u_mac.block_from_memory_q 32 32 32 32
   u_mac.block_valid_q 96 96 96 96
   u_mac.key_first_q 32 32 32 32
   u_mac.product_ctx_q[0] 64 64 64 64
   u_mac.product_ctx_q[1] 128 128 128 128
   u_mac.product_first_q 32 32 32 32
   u_mac.refill_hold_valid_q 32 32 32 32
   u_mac.refill_turn_q 64 64 64 64
   u_mac.spill_hold_valid_q 32 32 32 32
   u_refill.cipher_read[0] 128 128 128 128
   u_refill.cipher_read[1] 256 256 256 256
   u_refill.cipher_read[2] 64 64 64 64
   u_refill.read_bank_qq 64 64 64 64
   registers_listed 14
   registers_below_8_loads 51

The 51 registers below the bar are the upper product bits of the multiplier (``partial_high_upper_q``),
which fold into 2 to 4 bits of the reduction.

Each listed register now has one copy for each group in the RTL (``slice_group[0..3]`` in ``esf_refill``
and ``esf_mac``, and ``reset_mac_group0..3`` in ``esf``, which resets the hash key registers through the
MAC's new ``rst_group`` port). A copy drives only its own group's bits. Flat Yosys merges equal
registers (``opt_merge``), so each copy has its own always block with the ``keep`` attribute, which Yosys
passes on to the flop. All 56 copies are in the new ``synth.v``, and the report on it lists no register
(``registers_listed 0``, ``registers_below_8_loads 58``).

In the placed netlist, Yosys had merged five originals that stay in the MAC's control logic
(``spill_hold_valid_q``, ``refill_hold_valid_q``, ``block_valid_q``, ``key_first_q``, ``product_ctx_q``)
into one of their keep copies, which then drove that logic from its group's site. It showed in the
placed timing, where ``u_mac.slice_group[3].refill_hold_valid_copy_q`` starts a path into the AXI R slice
at 0.0 ps. Commit ``927971e`` puts keep on the originals' always blocks too, and its synthesis has every
original and every copy as a flop of its own. ``flow/slices.tcl`` places each copy at a
scripted site in a free row of column 2 (refill) or 3 (MAC), nearest the middle of its group, and
records the site (``esf_site``), so that the displacement report covers it: 2,488 scripted registers
instead of 2,432.

The report was seen to fail on a missing netlist, on a netlist cut short (no module), on an unparsable
connection and on a cell that no LEF holds.

No input port into a clock-gate enable
======================================

After the tree of ``route-2``, ``refill_ready`` (470 ps budget) reached the enables of clock-gate copies at
-34.2 ps. ``flow/synth.tcl`` now selects, by a query on the netlist, every flop whose enable lies in the
logic cone of an input port, and turns that enable back into a D-pin mux (``dffunmap -ce-only``) before
``clockgate`` runs. A port then reaches only D pins.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Clock gates
     - Gates with an input port in the enable cone
     - Gated flops
     - Flops without a gate
   * - ``place-4``
     - 187
     - 19 (``refill_ready``, ``spill_valid``, ``spill_done_ready``, ``m_axi_arready``, ``awready``,
       ``wready``, ``rvalid``, ``bvalid``, ``aes_req_ready``, ``aes_rsp_valid``, ``apb_psel``)
     - 16,824
     - 2,067
   * - this run
     - 171
     - 0
     - 15,128
     - 3,807

The synthesis log gives 1,721 flops whose enable stays at D. The gate counts come from the netlists; the
cone count was taken with a one-off script on both netlists and is not part of the flow.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-4``
     - This run (``5772163``)
   * - Cells at synthesis
     - 108,513
     - 111,667 (``927971e``: 111,809)
   * - Cell area at synthesis
     - 23,912.5 um2
     - 24,233.5 um2 (``927971e``: 24,220.3 um2)
   * - Flops
     - 18,891
     - 18,935 (``927971e``: 18,941)
   * - Core
     - 289.818 x 192.780 um
     - 291.006 x 194.400 um
   * - Die
     - 62,293.5 um2
     - 63,030.4 um2
   * - Setup WNS, TNS at SS after placement
     - -0.7 ps, -1.1 ps, 2 endpoints
     - -0.5 ps, -2.3 ps, 7 endpoints
   * - Setup WNS at FF
     - +205.2 ps
     - +162.6 ps
   * - Hold WNS at FF after placement (ideal clocks)
     - -10.5 ps, 181 endpoints
     - -9.9 ps, 87 endpoints
   * - Cells in the last legalisation
     - 111,946 (``place-5``)
     - 112,492
   * - Scripted-register displacement
     - 0.000 um, 2,432 registers
     - 0.000 um, 2,488 registers
   * - Congestion at global route
     - 20.94%, no overflow
     - 20.74%, no overflow
   * - Density, 10 um bins
     - median 0.357, 95th percentile 0.709, maximum 0.847
     - median 0.349, 95th percentile 0.703, maximum 0.881

The worst setup endpoints of ``clk`` after placement (SS, placement parasitics, ideal clocks, slack in ps)
no longer include the hold queue's read mux, which stood at +0.7 ps in ``place-4``:

.. code-block:: text

   -0.5  u_refill.out_pointer[0]                       u_refill.u_out_slice.main_data[0]
   -0.5  u_spill.done_pointer[0]                       u_regs.err_seg[20]
   -0.4  u_aes_if.u_req_slice.ready                    u_aes_if.u_req_slice.skid_data[7]
   -0.3  u_aes_if.u_req_slice.ready                    u_aes_if.u_req_slice.main_data[85]
   -0.2  u_spill.done_pointer[0]                       u_regs.err_seg[6]
   -0.2  u_spill.open_pointer[1]                       u_spill.u_keystream.head[5]

The paths into the AES request slice pass the D-pin mux that replaced its clock gate.

On the RTL of ``927971e``, ``signoff run signoff/esf.toml -j 3 --only lock,design,bench,coverage,mutants``
passes: all 12 testbench runs with ``seg_cycles`` 130 and ``verify_cycles`` 8, lines 99.8% (1,701 of
1,705) and branches 99.0% (952 of 962), mutants 29 of 30 and 19 of 20 in control logic. The two survivors
are the ones already listed in the README (reset value of ``u_spill.slots_used``, ``u_regs.draining``).

Open and unchecked
==================

- The first placement of this netlist stopped in repair with 114 overlaps (DPL-0033). The larger core
  moved the stack so that a tap column cut stack column 3, and registers pushed past the taps landed on
  column 4. ``flow/slices.tcl`` now counts placed registers as taken sites; the run above is the second.
- The die at 46% starting utilization is 63,030.4 um2 (63,008.1 um2 for the netlist of ``927971e``,
  core 290.898 x 194.400 um), over the outline goal of 62,300 um2 that the limits hold since the RTL
  freeze. The cell area grew by 1.3% at synthesis, most of it in the 1,721 D-pin muxes. Either the starting utilization rises to about 46.5% at the frozen outline, or the goal has to
  be looked at again; neither was done here.
- The routed setup miss of ``route-2`` is not measured again: no tree, routing or ``signoff`` timing ran.
- ``signoff``'s rtl, equiv and gatesim checks did not run on the new netlist, and ``make check-place``
  did not judge the placed database (it began to rebuild the placement from the newer netlist and was
  stopped).
- The fanout report places a logic cell in a group by its distance from slice registers, which depends
  on how ABC mapped the logic: it finds no load at all for ``u_mac.slice_group[3].spill_hold_valid_copy_q``,
  whose RTL drives only the bits of group 3.

The frozen RTL
==============

With the outline frozen (``flow/floorplan.tcl`` takes it as fixed), the netlist of ``927971e`` and the
constant register bits of ``d0b76e3`` read 46.61% starting utilization in ``make check-floorplan``, over the
check's 46% +/- 0.5. The skid register of every register slice named the output's ready in its enable,
which is a port on each output slice, so its bits were among the flops that lost their gate. Commit
``87fe322`` loads the skid register whenever it is free: it is read only once ``skid_valid`` is set, and its
enable is now the slice's own registered ready. This commit is the RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``927971e``
     - RTL freeze (``87fe322``)
   * - Cells at synthesis
     - 111,809
     - 110,327
   * - Cell area at synthesis
     - 24,220.3 um2
     - 24,100 um2
   * - Flops whose enable stays at D
     - 1,721
     - 965
   * - Clock gates
     - 171
     - 179
   * - Starting utilization in the frozen outline
     - 46.61% (fails)
     - 46.37%

On ``87fe322`` the testbench passes all 12 runs (``seg_cycles`` 130, ``verify_cycles`` 8), coverage passes,
mutants are 30 of 30 and 20 of 20 in control logic, and the four-state reset test passes on the RTL.
Run ``route-3`` places and routes this netlist.
