======================
Balingen-ESF interface
======================

This document gives what you see at the ports and registers of ``esf``.
You can verify the block from it.
The data format (IV, counter blocks, GHASH input and tag) is given in *Balingen-ESF block specification*, section Data format.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 50

   * - Prefix
     - Edge
     - Clock
     - Input and output delay
     - Content
   * - ``m_axi_``
     - south
     - ``clk``
     - 375 ps
     - AXI4 manager to the memory controller
   * - ``spill_``, ``refill_``
     - north
     - ``clk``
     - 470 ps
     - Segment descriptors, data streams and spill completions from and to the compute side
   * - ``aes_``
     - east
     - ``clk``
     - 420 ps
     - Requests to the chip's shared AES engine and its responses
   * - ``apb_``, ``irq``
     - west
     - ``pclk``
     - 4.0 ns
     - APB4 completer for the registers, and the interrupt
   * - ``scan_``
     - west
     - ``clk`` (shift)
     - 4.0 ns in shift
     - Scan enable and 16 scan chains

Each port is driven by a BUFx4_ASAP7_75t_R and each output is loaded with 10 fF for timing.
Every input goes to a flip-flop through at most a small multiplexer or enable, and every output comes straight from a flip-flop.
Every valid/ready stream carries one transfer a cycle.
A transfer takes place at a rising ``clk`` edge at which valid and ready are both 1.
Every ready output is low while the reset of its domain is asserted, so no port accepts a transfer while the logic behind it is in reset.

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 937.5 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - 1 selects shift mode and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs (tied low in the RTL, stitched by the flow)

AXI4 manager
------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - Write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - Write address ready
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk``
     - 0 for segment data and tags, 1 for counter evictions
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - Byte address
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - Beats - 1: 15 for a data burst, 0 for a tag or an eviction
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - Always 3'd4 (16 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - Always 2'b01 (INCR)
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - Write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - Write data ready
   * - ``m_axi_wdata``
     - out
     - 128
     - ``clk``
     - Write data
   * - ``m_axi_wstrb``
     - out
     - 16
     - ``clk``
     - Always all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - Last beat of a burst
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - Write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - Write response ready
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk``
     - Write response ID
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - 0 is OKAY. Any other value (EXOKAY, SLVERR, DECERR) is an error
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - Read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - Read address ready
   * - ``m_axi_arid``
     - out
     - 4
     - ``clk``
     - 0 for segment data and tags, 1 for counter fills
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - Byte address
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - Beats - 1: 15 for a data burst, 0 for a tag or a fill
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - Always 3'd4
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - Always 2'b01
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - Read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - Read data ready
   * - ``m_axi_rid``
     - in
     - 4
     - ``clk``
     - Read data ID
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk``
     - Read data
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - 0 is OKAY. Any other value is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a burst

Spill streams
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``spill_desc_valid``
     - in
     - 1
     - ``clk``
     - Spill descriptor valid
   * - ``spill_desc_ready``
     - out
     - 1
     - ``clk``
     - Spill descriptor ready
   * - ``spill_desc_seg``
     - in
     - 25
     - ``clk``
     - Segment to spill
   * - ``spill_valid``
     - in
     - 1
     - ``clk``
     - Plaintext beat valid
   * - ``spill_ready``
     - out
     - 1
     - ``clk``
     - Plaintext beat ready
   * - ``spill_data``
     - in
     - 128
     - ``clk``
     - Plaintext block
   * - ``spill_first``
     - in
     - 1
     - ``clk``
     - First beat of a packet
   * - ``spill_last``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``spill_done_valid``
     - out
     - 1
     - ``clk``
     - Completion valid
   * - ``spill_done_ready``
     - in
     - 1
     - ``clk``
     - Completion ready
   * - ``spill_done_seg``
     - out
     - 25
     - ``clk``
     - Segment of the completion
   * - ``spill_done_err``
     - out
     - 2
     - ``clk``
     - 0 OK, 1 WRAP, 2 FRAME, 3 AXI

Refill streams
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``refill_desc_valid``
     - in
     - 1
     - ``clk``
     - Refill descriptor valid
   * - ``refill_desc_ready``
     - out
     - 1
     - ``clk``
     - Refill descriptor ready
   * - ``refill_desc_seg``
     - in
     - 25
     - ``clk``
     - Segment to refill
   * - ``refill_valid``
     - out
     - 1
     - ``clk``
     - Plaintext beat valid
   * - ``refill_ready``
     - in
     - 1
     - ``clk``
     - Plaintext beat ready
   * - ``refill_data``
     - out
     - 128
     - ``clk``
     - Plaintext block, or zero when poisoned
   * - ``refill_last``
     - out
     - 1
     - ``clk``
     - 1 on beat 128 of a segment
   * - ``refill_seg``
     - out
     - 25
     - ``clk``
     - Segment of this beat
   * - ``refill_poison``
     - out
     - 1
     - ``clk``
     - 1 on every beat of a poisoned segment

AES engine
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``aes_req_valid``
     - out
     - 1
     - ``clk``
     - Request valid
   * - ``aes_req_ready``
     - in
     - 1
     - ``clk``
     - Request ready, which may drop at any time
   * - ``aes_req_data``
     - out
     - 128
     - ``clk``
     - Block to encrypt
   * - ``aes_req_id``
     - out
     - 4
     - ``clk``
     - Consumer of the response (section AES requests)
   * - ``aes_rsp_valid``
     - in
     - 1
     - ``clk``
     - Response valid
   * - ``aes_rsp_ready``
     - out
     - 1
     - ``clk``
     - 1 whenever the core is out of reset
   * - ``aes_rsp_data``
     - in
     - 128
     - ``clk``
     - E_K of the request data
   * - ``aes_rsp_id``
     - in
     - 4
     - ``clk``
     - Echo of the request ID

APB and interrupt
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - Select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - Byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error on an unlisted address
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Level interrupt, the OR of the ``ERR_STATUS`` bits

Memory layout
=============

Every address is a 40-bit byte address and wraps modulo 2^40.
The three base addresses are the working copies of the base registers.
The three regions must be disjoint for every segment that software uses, and the bases reset to 0, so software programs them before the first ``KEY_LOAD``.
The sizes of the regions are given in *Balingen-ESF block specification*, section Memory regions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Address
   * - Ciphertext block i (i = 0 to 127) of segment ``seg``
     - ``SEG_BASE`` + ``seg`` x 2048 + 16 x i
   * - Tag of segment ``seg``
     - ``TAG_BASE`` + ``seg`` x 16
   * - Counter line of segment ``seg``
     - ``CTR_BASE`` + (``seg`` >> 2) x 16

The counter of ``seg`` is 32-bit word ``seg``\ [1:0] of its line, bits [32w+31:32w] of the 128-bit word, with little-endian bytes in memory.
The counter cache maps a line by set ``seg``\ [9:2] and tag ``seg``\ [24:10].

Spill
=====

You spill a segment with one descriptor on ``spill_desc_`` and one packet on the spill data stream.

- Descriptors are accepted only while ``STATUS.KEY_VALID`` = 1, ``STATUS.DRAINING`` = 0 and the queue has room.
  The queue holds 4 descriptors, and at most 8 of a direction are in flight.
- ``spill_desc_ready`` comes from a flop, so it falls in the cycle after ``DRAIN`` is performed or the queue fills.
  A descriptor taken in that cycle is processed normally.
- A packet runs from a beat with ``spill_first`` = 1 to the next beat with ``spill_last`` = 1.
  A beat with both is a one-beat packet.
- A beat with ``spill_first`` = 0 while no packet is open is taken and discarded at any time, also when no descriptor waits.
- With no descriptor waiting, the input slice takes the opening beat of a packet and the beat after it.
  The rest waits, and the packet belongs to the next descriptor accepted.
- A beat with ``spill_first`` = 1 inside an open packet is data.
- Every accepted descriptor consumes exactly one packet, in order.
- A packet of exactly 128 beats is good.
  Any other length gives FRAME, nothing of it is written to memory and the counter is not changed.

A good spill of ``seg`` with stored counter *v* writes eight 16-beat bursts of ciphertext on ID 0 in address order and then the one-beat tag on ID 0.
It uses version *v* + 1 and commits it to the counter at the end of the packet.
Its ``spill_done`` is issued only after the counter cache has performed or dropped that commit.
The counter cache answers commits in any order, and each answer belongs to the spill that issued the commit.
So a commit that hits can be answered before an older commit that waits for a fill, and each spill's outcome depends only on its own commit.
A ``spill_done`` is issued into a two-entry output register, so up to two can wait at the port after their spills have completed.
``IDLE`` does not wait for ``spill_done_ready``.

Every accepted descriptor returns exactly one ``spill_done``, in acceptance order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``spill_done_err``
     - Outcome
   * - 0 OK
     - Every write response of the segment (eight bursts and the tag) was OKAY, and the commit of *v* + 1 was performed
   * - 1 WRAP
     - The stored counter was 0xFFFF_FFFF. Nothing is written, the counter is unchanged, and ``ERR_STATUS.WRAP`` is set
   * - 2 FRAME
     - The packet was not 128 beats long. Nothing is written, the counter is unchanged, and ``ERR_STATUS.FRAME`` is set
   * - 3 AXI
     - A write response of the segment was an error, and the counter stays committed. Or the commit missed and its counter fill failed, and the counter stays at *v*. Or the spill was refused because ``STATUS.SPILL_BLOCKED`` = 1 or its counter fill failed, and nothing is written. ``ERR_STATUS.SPILL_AXI`` is set

A refused spill (WRAP, or AXI because it was blocked or its counter fill failed) still takes and discards its packet, and only then returns its ``spill_done``.
It issues no AES request and no AXI write.
When both refusals apply, the spill ends with AXI.
The ``ERR_STATUS`` bits WRAP, FRAME and SPILL_AXI, and ``ERR_SEG``, are set when the ``spill_done`` is issued.
SPILL_AXI is set for every ``spill_done`` with AXI, refusals included.
A spill that ends with AXI after it wrote to memory leaves a counter that no stored tag matches, so a later refill of that segment is poisoned.

Refill
======

You refill a segment with one descriptor on ``refill_desc_``.
Descriptors are accepted under the same conditions as spill descriptors, with their own queue and in-flight limit.

A refill of ``seg`` with stored counter *v* reads eight 16-beat bursts on ID 0 in address order and then the one-beat tag on ID 0.
The nine reads of one attempt are issued in turn, and the reads of two attempts never interleave.
It leaves the block as 128 beats with ``refill_seg`` = ``seg`` on every beat and ``refill_last`` on beat 128.
Segments leave in descriptor order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Outcome
     - What you see
   * - Verified
     - The plaintext, ``refill_poison`` = 0
   * - Replay
     - On a tag mismatch, or any error response on a read of the segment or its tag, the whole segment and tag are read again. At most ``REPLAY_MAX`` replays follow the first read. ``REPLAY_MAX`` is read at each decision, so a write takes effect at the next decision
   * - Poisoned
     - After the last replay fails: 128 beats of zeros with ``refill_poison`` = 1, ``ERR_STATUS.POISON`` set, ``ERR_SEG`` = ``seg``
   * - Never spilled
     - A segment whose stored counter is 0 is read under version 0, which no spill uses, so it is poisoned after 1 + ``REPLAY_MAX`` reads
   * - Poisoned without reading
     - The counter fill for the refill returned an error: the segment is poisoned without a read when its turn for a first read comes, and its 128 keystream blocks are still requested, with any version, and no tag mask

The hold banks keep four segments.
A refill issues the first read of its segment only while fewer than four segments are held, and a segment stops being held when the last beat of its release or poison is accepted.
While ``refill_ready`` is 0 with four segments held, no segment read is outstanding, so ``m_axi_rready`` does not wait for ``refill_ready`` and counter fills return.
You can therefore hold ``refill_ready`` at 0 until a spill's ``spill_done`` arrives, unless an older refill of that spill's segment is still in flight, because the spill waits for it.

The decision (release or replay) becomes visible at the ports within the verify latency that *Balingen-ESF block specification* gives and derives in section Verify latency.

Stalled write channel
=====================

The spill path stages ciphertext in four slots of 128 blocks, two in each staging bank.
A spill takes its slot when its segment opens, before its first beat is taken, and frees it once its last block has been read out for W.
Each of the two spill MAC contexts keeps the finished tag of its segment until the tag is queued for W.
The last beat of a packet is taken only when the tag register of its context is free.

While ``m_axi_awready`` and ``m_axi_wready`` are held at 0, the spill path therefore takes the packets of two spills in whole and the first 127 beats of a third.
The fourth slot is taken by the next spill, which opens but takes no beat.
With the two entries of its input slice, the spill data port accepts 385 beats in all when at least four spills are offered: three whole packets and the first beat of a fourth.
``spill_ready`` then stays 0, and no ``spill_done`` is issued, until the write channel moves again.

AXI manager
===========

- Write transactions of segments (ID 0) and counter evictions (ID 1) share AW and W.
  W beats follow AW order, and the beats of a transaction start only after its AW has been accepted.
- When both kinds wait, AW alternates between them, and AR alternates between segment reads and fills, ahead of a two-entry output register, so up to two requests already in it come first.
- Reads of segments (ID 0) and counter fills (ID 1) share AR.
- Responses on ID 0 return in order, as AXI requires for one ID.
  B and R are routed by ID.
- ``m_axi_bready`` is 1 whenever the core is out of reset.
- ``m_axi_rready`` comes from a two-entry register slice.
  It can fall while a refill waits for the MAC (taking a spill block), for room in its hold-bank write queue, or for the tag mask before C_128.
- A counter eviction writes one 16-byte line, a counter fill reads one.

An eviction error (B error on ID 1) sets ``ERR_STATUS.CTR_WB`` and ``STATUS.SPILL_BLOCKED``.
The line has left the cache, and memory keeps its older counters, so a later refill of a segment whose newer version was lost is poisoned.
Section Counter write-back errors gives what you see and how you recover.
A fill error (R error on ID 1) sets ``ERR_STATUS.CTR_FILL`` and ``STATUS.SPILL_BLOCKED``, and the line is not installed.
The refill that waited on the fill is poisoned without reading, and the spill whose commit waited on it ends with AXI.
While ``SPILL_BLOCKED`` = 1 every spill is refused with AXI.
The refusal is decided when the spill's counter read returns, so a spill that had its counter before the error goes on.
Only ``KEY_LOAD`` clears ``SPILL_BLOCKED``.

Counter write-back errors
=========================

A spill that ends with OK has its version in the counter cache, but the version reaches memory only when its dirty line is written back.
When that write-back is answered with an error, the version is lost, also for a spill that has already ended with OK.
You see:

- ``ERR_STATUS.CTR_WB`` = 1, and so ``irq`` = 1
- ``STATUS.SPILL_BLOCKED`` = 1, so every spill is refused with AXI until the next ``KEY_LOAD``
- ``ERR_SEG`` unchanged, because the error belongs to a counter line and not to one segment
- for each segment of the lost line whose version was not yet in memory, a poisoned refill after 1 + ``REPLAY_MAX`` reads, with ``ERR_STATUS.POISON`` and ``ERR_SEG`` set by the poison

No plaintext is released from a segment whose counter was lost.
Refills are served normally while spills are blocked.
To recover, you:

1. Refill the segments that you still need. Each one either verifies or is poisoned, and a poisoned one must be produced again.
2. Write a new ``KEY_EPOCH`` shadow, write ``CTRL.DRAIN`` and wait for ``STATUS.IDLE``.
3. Write ``CTRL.KEY_LOAD``. It clears ``SPILL_BLOCKED`` and invalidates the counter cache.
4. Write 1 to ``ERR_STATUS.CTR_WB`` and the other set bits to clear them.
5. Spill the segments that came back poisoned.

Do step 1 before the key load, because a refill after it uses the new epoch and cannot verify a segment spilled under the old one.

AES requests
============

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``aes_req_id``
     - Consumer of the response
   * - 0
     - Spill keystream buffer
   * - 1
     - Spill tag mask, E_K(J0)
   * - 2
     - Refill keystream buffer
   * - 3
     - Refill tag mask
   * - 4
     - KEY, E_K(0^128) at key load
   * - 15
     - FENCE, data 0, after a core reset

The block assumes this of the AES engine:

- Responses return in request order with the ID echoed.
- The round trip from the request handshake to the response valid is at most 16 cycles.
- ``aes_req_ready`` may drop.
- ``rst_n`` does not reset the engine, so it keeps answering requests issued before a core reset.
- At power-up the engine must take no request before the fifth ``clk`` edge after ``rst_n`` falls, for example by being held in reset with the block.

A request is issued only when its consumer has a free entry reserved for its response, so ``aes_rsp_ready`` stays 1.
Each direction's keystream buffer holds 24 blocks.
The consumers share the request port in round robin, one request a cycle.

Registers
=========

The registers live in the ``clk`` domain behind the APB bridge.
When no reset is near, every access has 4 or 5 wait states while it crosses to ``clk`` and back, and ends with ``apb_pready`` = 1.
An access that a core reset overlaps waits longer, as section Resets at the ports describes.
Every register is 32 bits wide at a byte offset.
An unlisted offset returns ``apb_pslverr`` = 1 and read data 0 and has no effect.
A write honours ``apb_pstrb`` per byte.
A write to a read-only register is ignored without error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4553_4601
     - Constant
   * - 0x004
     - ``CTRL``
     - WO, reads 0
     - 0
     - bit 0 ``DRAIN``, bit 1 ``RESUME``, bit 2 ``KEY_LOAD``, bit 3 ``FLUSH``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``KEY_VALID``, bit 1 ``IDLE``, bit 2 ``DRAINING``, bit 3 ``KEY_LOADING``, bit 4 ``FLUSHING``, bit 5 ``SPILL_BLOCKED``
   * - 0x00C
     - ``ERR_STATUS``
     - W1C
     - 0
     - bit 0 ``WRAP``, bit 1 ``FRAME``, bit 2 ``SPILL_AXI``, bit 3 ``POISON``, bit 4 ``CTR_WB``, bit 5 ``CTR_FILL``, bit 6 ``CMD``
   * - 0x010
     - ``ERR_SEG``
     - RO
     - 0
     - [24:0] segment of the latest WRAP, FRAME, SPILL_AXI or POISON event
   * - 0x014
     - ``REPLAY_MAX``
     - RW
     - 3
     - [3:0] replays after the first read, 0 to 15
   * - 0x018
     - ``KEY_EPOCH``
     - RW, shadow
     - 0
     - [31:0] epoch in the IV
   * - 0x01C
     - ``CHANNEL``
     - RW, shadow
     - 0
     - [2:0] instance number in the IV, different in each of the eight instances
   * - 0x020
     - ``SEG_BASE_LO``
     - RW, shadow
     - 0
     - [31:11] address bits 31:11, bits 10:0 read 0
   * - 0x024
     - ``SEG_BASE_HI``
     - RW, shadow
     - 0
     - [7:0] address bits 39:32
   * - 0x028
     - ``TAG_BASE_LO``
     - RW, shadow
     - 0
     - [31:4] address bits 31:4, bits 3:0 read 0
   * - 0x02C
     - ``TAG_BASE_HI``
     - RW, shadow
     - 0
     - [7:0] address bits 39:32
   * - 0x030
     - ``CTR_BASE_LO``
     - RW, shadow
     - 0
     - [31:4] address bits 31:4, bits 3:0 read 0
   * - 0x034
     - ``CTR_BASE_HI``
     - RW, shadow
     - 0
     - [7:0] address bits 39:32

Unlisted bits read 0.

Shadow registers
----------------

You can write a shadow register at any time.
Reads return the shadow.
The datapath uses a working copy, which loads from the shadow when ``KEY_LOAD`` is accepted.

Commands
--------

A write of 1 to a ``CTRL`` bit is a command.
Several bits in one write are taken in the order ``DRAIN``, ``RESUME``, ``KEY_LOAD``, ``FLUSH``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Command
     - Effect
   * - ``DRAIN``
     - Both descriptor ports stop accepting, and ``DRAINING`` = 1
   * - ``RESUME``
     - ``DRAINING`` = 0, and descriptors are accepted again if ``KEY_VALID`` = 1. ``RESUME`` in the same write as ``DRAIN`` cancels it
   * - ``KEY_LOAD``
     - Accepted only while ``IDLE`` = 1, else ignored with ``ERR_STATUS.CMD`` set. On acceptance the working copies load, ``KEY_VALID`` = 0, ``KEY_LOADING`` = 1, every counter line is invalidated without write-back and ``SPILL_BLOCKED`` = 0. The block requests E_K(0^128) with ID KEY and computes the key powers. At the end ``KEY_VALID`` = 1, ``KEY_LOADING`` = 0 and ``DRAINING`` = 0, so the block takes descriptors again
   * - ``FLUSH``
     - Accepted only while ``IDLE`` = 1, else ignored with ``ERR_STATUS.CMD`` set. ``FLUSH`` in the same write as an accepted ``KEY_LOAD`` is a CMD error. Every dirty counter line is written back. ``FLUSHING`` = 1 for at least 3 cycles and until every write-back has its B response. The lines stay valid and become clean. A write-back error sets ``CTR_WB`` and ``SPILL_BLOCKED``. Its line also stays valid and clean, so memory keeps its older counters once the line leaves the cache

Status
------

``IDLE`` = 1 when ``DRAINING`` = 1 and none of these is left: a descriptor queued or in flight in either direction, a held refill, a busy MSHR, a counter cache sweep, an outstanding AXI transaction, an outstanding AES request or an unanswered fence, a key load, a flush.
``IDLE`` reads 1 at most 2 cycles after the last of these ends.
``KEY_LOAD`` and ``FLUSH`` are judged on the state after the ``DRAIN`` and ``RESUME`` bits of the same write, so ``DRAIN`` and ``KEY_LOAD`` in one write are accepted when the units are already idle.

``ERR_SEG`` takes the segment of a POISON event when it comes in the same cycle as a spill event.

``irq`` is the OR of the ``ERR_STATUS`` bits, passed through a two-flop synchroniser and a ``pclk`` flop.

After a core reset ``KEY_VALID`` = 0 and ``DRAINING`` = 0, and descriptors are refused.
You start the block with this sequence:

1. Write the shadow registers: ``KEY_EPOCH``, ``CHANNEL`` and the three bases, at disjoint regions.
2. Write ``CTRL.DRAIN``.
3. Wait for ``STATUS.IDLE`` = 1, which follows once the counter cache has cleared its tag array, 256 cycles after the core reset.
4. Write ``CTRL.KEY_LOAD``.
5. Wait for ``STATUS.KEY_VALID`` = 1.

End of a key load
-----------------

No descriptor, counter access or AXI transaction runs during a key load, so it ends at a fixed edge.
The table counts ``clk`` edges from E0, the edge at which the block takes the KEY response (``aes_rsp_id`` = 4).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - What you see
   * - E0
     - The KEY response is taken, and the key powers H^2 to H^130 are computed from it
   * - E0 + 394
     - ``STATUS`` changes in one step: ``KEY_VALID`` = 1, ``KEY_LOADING`` = 0 and ``DRAINING`` = 0
   * - E0 + 395
     - ``spill_desc_ready`` and ``refill_desc_ready`` rise together
   * - E0 + 396
     - First edge that takes a descriptor. A spill and a refill that wait with valid = 1 are both taken here, the spill as the older

The first spill taken after the key load uses the new working copies (``KEY_EPOCH``, ``CHANNEL`` and the bases) and the new key powers, so its ciphertext and tag are exactly those that section Data format of *Balingen-ESF block specification* gives.
Reads of ``STATUS`` see the three bits change together, and never see them change back before the next ``KEY_LOAD``.
Because an APB access takes at least four ``pclk`` cycles, the descriptor ports are ready by the time a read that returns ``KEY_VALID`` = 1 completes.

Ordering and shared resources
=============================

The table gives, for every place where two requests can meet on one address or resource, the outcome or that the order is free.
"Older" means accepted earlier.
When a spill and a refill descriptor are accepted in one cycle, the spill is older.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Spill, then refill of one segment
     - The refill waits until the spill's ``spill_done`` has been issued. It then reads the counter, so it returns the spilled plaintext after OK, the earlier contents after WRAP or FRAME, and a poisoned segment after AXI from a write or a failed commit
   * - Refill, then spill of one segment
     - The spill waits for the refill's completion (the last beat of its release or poison accepted) before its counter access. The refill returns the contents from before the spill
   * - Two spills of one segment
     - The younger waits for the older's ``spill_done`` before its counter read. After an older OK, or AXI from a write response, it uses version *v* + 2, and after an older WRAP or FRAME it uses *v* + 1. After an older AXI from a failed commit it is refused with AXI, because ``SPILL_BLOCKED`` is already set. Completions follow acceptance order
   * - Two refills of one segment
     - Both proceed in queue order, and each is released or poisoned on its own reads
   * - Descriptors of different segments
     - Order free between the directions. Each direction completes in acceptance order
   * - Fill against eviction of one counter line
     - The fill (AR on ID 1) of a line is issued only after the B response of an eviction of that line still in flight, so the fill reads the evicted value. After an eviction error the fill still goes ahead, and every spill is refused until ``KEY_LOAD``
   * - Two accesses to one counter line or set
     - A request to a set with a miss in progress (fill not yet sent or answered, or eviction without its B) waits, and the requests behind it wait too. So one fill a line is outstanding, and a second miss to a line looks the line up again after the fill. Every counter read returns the newest committed value, so no increment is lost. Between accesses of different segments the order is free
   * - Commit answers of two spills
     - Answered in any order, each to its own spill. When an older spill's commit waits for a fill and a younger spill's commit hits, the younger one is answered first. If the fill then fails, the older spill ends with AXI and the younger with OK, and the two ``spill_done`` follow acceptance order
   * - Commit miss with every MSHR busy
     - The commit is looked up and then waits until a fill is installed and frees an MSHR. Counter requests behind it wait too, and fills are installed and answered meanwhile. Its own fill (AR on ID 1) is issued only after such an install
   * - Failed write-back after an OK spill
     - The spill keeps its OK, and memory keeps the older counter of its segment. ``ERR_STATUS.CTR_WB`` and ``SPILL_BLOCKED`` are set, ``ERR_SEG`` is not. The next refill of the segment is poisoned after 1 + ``REPLAY_MAX`` reads (section Counter write-back errors)
   * - Counter fill against held refills
     - A refill reads only into a free hold slot, so ``refill_ready`` = 0 never stops R. A counter fill, also one for a spill's commit, completes while four verified segments are held
   * - Commit whose fill fails
     - A commit misses when other segments of its set have evicted its line since the counter read. When its fill is answered with an error, the commit is dropped and the spill ends with AXI, after its write responses. ``ERR_STATUS.CTR_FILL``, ``ERR_STATUS.SPILL_AXI`` and ``SPILL_BLOCKED`` are set, so spills are refused until the next ``KEY_LOAD`` and no version repeats. The next refill of the segment is poisoned
   * - Writer against reader of one staging or hold bank
     - The reader goes first. The spill writer waits one cycle, and the refill writer waits in its two-entry write queue. A block is read only after it is written, and a slot is rewritten only after its last read. The wait can show only as timing (``spill_ready``, or ``m_axi_rready`` when the write queue is full), within the throughput target
   * - AXI read or write by segments against counter traffic
     - Order free between ID 0 and ID 1
   * - AES requests of both directions
     - Round robin, one a cycle. One direction's backpressure never stops the other
   * - APB access during ``DRAIN``
     - Every register reads and writes normally. A shadow write takes effect at the next ``KEY_LOAD``. ``KEY_LOAD`` and ``FLUSH`` before ``IDLE`` = 1 are ignored with ``ERR_STATUS.CMD``. ``RESUME`` ends the drain
   * - APB access during ``KEY_LOAD``
     - Every register reads and writes normally, and ``STATUS`` reads ``KEY_LOADING`` = 1 and ``IDLE`` = 0. A shadow write does not change the running key load and takes effect at the next one. ``KEY_LOAD`` and ``FLUSH`` are ignored with ``ERR_STATUS.CMD``. ``DRAIN`` sets ``DRAINING`` = 1 until the end of the key load, which sets it to 0. ``RESUME`` sets ``DRAINING`` = 0 at once, and descriptors are accepted from ``KEY_VALID`` = 1
   * - ``ERR_STATUS`` write against a new error in the same cycle
     - The new error is set
   * - AES responses after a core reset
     - Every response before the first FENCE response is discarded, and every FENCE response is discarded. No request but FENCE is issued until a FENCE response has been received

Resets at the ports
===================

The minimum length of each reset and its derivation are given in *Balingen-ESF block specification*, section Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - Core reset alone (``rst_n`` = 0)
     - APB reset alone (``apb_presetn`` = 0)
   * - During the reset
     - Every ``clk`` ready and valid output is 0, at the latest from the fifth ``clk`` edge after ``rst_n`` falls. An APB access in progress or starting during the reset waits with ``apb_pready`` = 0. An access that the registers had already answered before the reset reached the ``pclk`` half completes within 3 ``pclk`` cycles, and the reset then clears what it wrote
     - ``apb_pready`` = 0 and an access in progress is dropped. Its write may or may not have taken effect. ``irq`` = 0. The ``clk`` ports go on working
   * - State after it
     - Every register at its reset value, ``KEY_VALID`` = 0, counter cache empty, no transaction outstanding
     - Every register keeps its value
   * - First cycle after it
     - The first AES request is FENCE. Descriptors are refused until a key load completes. Spill beats with ``spill_first`` = 0 are taken and discarded. The input slice takes the opening beat of a packet and the beat after it, and the rest waits for a descriptor. An APB access that waited is performed on the reset registers and completes
     - An access starting in the first cycle completes normally. ``irq`` follows ``ERR_STATUS`` again

When both resets are asserted together, both halves of the bridge are cleared and an access in progress is dropped.
The block then behaves as after a core reset.
An access that starts after the APB reset has ended waits with ``apb_pready`` = 0 until the core reset has ended too.

At power-up ``apb_presetn`` must be asserted with or before ``rst_n``.
A core reset alone keeps an access held in the ``pclk`` half of the bridge and performs it afterwards, and at power-up that half can hold an access of arbitrary values.
