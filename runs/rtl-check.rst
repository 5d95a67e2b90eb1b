===============================================
Run rtl-check: state registers recoded one-hot
===============================================

The ``rtl`` check of run ``route-2`` compared the final netlist with the RTL (``570a062``) and failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 4566 s
           fail registers: 715 of 19176 registers' next states differ from the RTL: u_mac.hash_key_q[0],
                u_mac.hash_key_q[100], u_mac.hash_key_q[101], u_mac.hash_key_q[102], u_mac.hash_key_q[103] and 710 more
           note: 3 registers of the RTL have no partner: rf_mask_data[120], sp_mask_data[120], u_mac.refill_hold_ctx_q[1]
           note: 10 registers of the final netlist have no partner: _192354__copy1, _192354__copy2, scan_lockup_0,
                scan_lockup_1, scan_lockup_2 and 5 more

``points.txt`` listed 147 registers as ``differs``, 568 as ``unmatched`` and 381 as ``undecided``.
The ``equiv`` check (final against synthesised netlist) and ``gatesim`` passed, so the difference lay
between the RTL and the synthesised netlist.

Cause
=====

Yosys's ``fsm`` pass, which ``synth`` runs unless told otherwise, extracted two state registers and
recoded each from three binary bits to five one-hot bits.
The synthesis log of the ``route-2`` netlist shows it for the key load:

.. code-block:: text

   Recoding FSM `$fsm$\u_regs.load_state$24657' from module `\esf' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.
     000 -> ----1
     100 -> ---1-
     010 -> --1--
     001 -> -1---
     011 -> 1----

``rename -wire`` then named the five flops ``u_regs.load_state[0]`` to ``[4]``.
Bits 0 to 2 kept the names of the RTL's binary bits with other meanings, and bits 3 and 4 had no partner
(the note's ``load_state[3]`` and ``[4]``).
The check paired the three bits by name and compared a decoded binary state with a single one-hot bit.
The fan-in of ``u_mac.hash_key_q[0]``, which loads on ``(load_state == LOAD_WAIT_H) & key_rsp_valid``,
shows the difference:

.. list-table::
   :header-rows: 1

   * - Design
     - Registers in the fan-in of ``u_mac.hash_key_q[0]``
   * - RTL as the check reads it (``read_verilog``, as written)
     - ``u_aes_if.rsp_data_q[7]``, ``rsp_valid_q``, ``rsp_id_q[3:0]``, ``fence_done``, ``reset_mac``,
       ``u_regs.load_state[0]``, ``[1]`` and ``[2]``
   * - Synthesised netlist of ``route-2``
     - the same, with ``u_regs.load_state[2]`` alone (the one-hot bit of ``LOAD_WAIT_H``)

The 147 differing registers are the key-load step of ``esf_regs`` (``load_state``, ``key_valid``,
``key_loading``, ``draining``, ``guard``) and the key sequence of ``esf_mac`` that ``key_start`` begins
(``key_busy_q``, ``key_first_q``, ``key_power_q``, ``key_done_q``, ``hash_key_q``).
The 568 unmatched registers are the AES arbiter (``last_grant``, ``outstanding``, the request slice) and
what its grants drive: the request generators, keystream reservations and mask state of the spill and refill
paths, and ``u_mac.block_ctx_q[1]``.
The key request is ``load_state == LOAD_REQUEST``, one of the arbiter's inputs: the fan-in of
``u_aes_if.last_grant[0]``, ``u_spill.gen_index[0]`` and ``u_refill.mask_pending`` holds
``load_state[0]`` to ``[2]`` in the RTL and ``load_state[3]`` alone in the netlist.

``u_spill.stream_state`` was recoded the same way, and the check paired it without a finding.
A five-state machine of the same form, recoded one-hot and given to the check as a small design of its
own, passed too (130 of 130 registers).
Why the check did not resolve ``load_state`` in the full block is not known.
A fault of the check is not shown by this, so ``signoff/pending`` gets no ``tool:`` row.

Fix
===

``flow/synth.tcl`` runs the coarse synthesis with ``-nofsm``, so every state register keeps its RTL
encoding and its RTL name bit for bit.
Synthesis gives 108,468 cells (108,513 in ``route-2``) and 18,887 flops (18,891).

Other suspects were ruled out:

- RTL readers: ``esf_aes_if`` and ``esf_regs`` read by ``read_slang`` and from the flow's canonical RTLIL
  were proved equal by Yosys ``equiv_simple`` and ``equiv_induct``.
- ``-nordff``, memories mapped to flops and the names given by ``splitnets`` and ``rename``: apart from the two
  state registers, every flop of the RTL as the check reads it has a flop of the same name in the netlist
  (a memory of one-bit words drops the bit index), or was dropped by synthesis as a constant.
- Clock gates: the note's ``_192354__copy1`` and ``_192354__copy2`` are copies that the tree step made of
  the ``pclk`` gate on ``u_apb_bridge.start``. They are notes, and the ``equiv`` check of ``route-2``,
  which compares the final netlist with the synthesised one, passed.

Check on the new netlist
========================

The netlist of ``make synth THREADS=2`` (commit ``23e6bde``, RTL unchanged since ``570a062``) was linked
into a database by OpenROAD (``read_verilog``, ``link_design``, ``write_db``; no floorplan or placement).
``signoff run --only rtl -j 2`` then ran on a copy of ``signoff/esf.toml`` in the build folder whose
``files.odb`` named that database.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1235 s
           fail registers: 3 of 19177 registers' next states differ from the RTL: u_aes_if.u_req_slice.main_data[120],
                u_aes_if.u_req_slice.skid_data[120], u_mac.block_ctx_q[1]
           note: 3 registers of the RTL have no partner: rf_mask_data[120], sp_mask_data[120], u_mac.refill_hold_ctx_q[1]
           note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved
                or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

.. list-table::
   :header-rows: 1

   * - ``points.txt``
     - ``route-2`` (final netlist)
     - ``-nofsm`` (linked netlist)
     - ``-nofsm``, RTL copy without the constant registers
   * - differs
     - 147
     - 0
     - 0
   * - unmatched
     - 568
     - 3
     - 0
   * - undecided (rest on the random runs)
     - 381
     - 344
     - 314
   * - RTL registers without partner
     - 3
     - 3
     - 0
   * - Time of the check
     - 4,566 s
     - 1,235 s
     - 1,182 s

The undecided points are partial products of ``u_mac.u_gfmul`` (and ``u_ctrcache.request_lru`` in the first
two runs), whose XOR trees synthesis restructures.

Registers that hold a constant 1
================================

The three registers left are each fed by an RTL register that is only ever loaded with 1:

- ``u_mac.refill_hold_ctx_q[1]`` holds bit 1 of the refill port's MAC context, which ``esf_refill`` drives
  with 1 (``beat_word`` and ``open_word``). It feeds ``u_mac.block_ctx_q[1]``.
- Bit 120 of ``mask_request_block`` in ``esf_spill`` and in ``esf_refill`` (the check names them
  ``sp_mask_data[120]`` and ``rf_mask_data[120]``) holds the low bit of J0's counter, ``counter(32'd1)``.
  They feed bit 120 of the AES request slice.

None of them has a reset, and synthesis replaces each by a constant (Yosys ``opt_dff``, which ignores
``keep``).
The check pairs the constant-0 registers that synthesis drops the same way (the spill context bit and the
other counter bits).
In small designs of the same form (a held constant 1 read through a mux, loaded from a literal, through a
module port or from a mux whose inputs are both 1) a dropped constant-1 register passed too, so no fault of
the check is shown.
Keeping these registers in synthesis would take ``opt_dff -keepdc`` over the whole design, which keeps about
290 flops that hold constants and serve no function, and ``[[retimed]]`` would give a false reason, since
nothing was moved.
The remedy lies in the RTL (``rtl/``), whose owner must change it:

- ``rtl/esf_mac.v``, ``accept_ctx``: take bit 1 of the held refill context as the constant 1, so that
  ``refill_hold_ctx_q[1]`` is read by nothing.
- ``rtl/esf_spill.v`` and ``rtl/esf_refill.v``, ``mask_req_data``: drive the counter bytes (bits 127:96) of
  the mask request from the constant (``8'h01`` and 24 zero bits), so that those bits of
  ``mask_request_block`` are read by nothing.

A copy of the RTL in the build folder got both changes (three lines), was synthesised and linked the same
way (108,270 cells, 18,887 flops), and was checked with a configuration copy that named it as the design's
sources:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1182 s
           pass registers: 18801 of 19115 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           fail pending/registers: nothing fails under the pending row esf:rtl:registers: remove the row
           note: not a full proof: 314 of 58560 compare points rest on 20000 random cycles
                (u_mac.u_gfmul.pipelined.partial_high_q[100], ... and 311 more)

Every item of the comparison passed.
The one failure is the pending row, which the copy still carried.
The bench was not run on that copy, and the RTL change is not part of this branch.

Not run: a layout of the new netlist, the whole ``signoff`` run, and ``equiv`` and ``gatesim`` on the new
netlist.
The layout of ``route-2`` still carries the one-hot key-load state, so its ``rtl`` check fails until the
block is laid out again from this synthesis.
