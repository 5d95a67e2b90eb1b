================================
Balingen-ESF block specification
================================

Design
======

Balingen-ESF is the encrypted spill FIFO of a confidential-compute inference accelerator.
The accelerator spills activations and KV-cache segments to DRAM when its on-chip memory runs short.
The chip carries eight instances of the block, one for each LPDDR5X x16 channel.
This specification covers one instance, the flat ASAP7 block ``esf``.

A spill takes a 2 KiB segment from the compute side, encrypts it with AES-CTR and writes the ciphertext and a 128-bit tag to memory.
A refill reads the ciphertext and the tag back, holds the segment until the tag verifies and then releases the plaintext.
A segment whose tag does not verify is read again, up to a programmed count, and is then poisoned.
The tag is the GHASH tag of AES-GCM, bit-exact to NIST SP 800-38D.
The AES engine is not part of the block.
The block uses the chip's shared engine through a request and response interface.

The clock follows the memory channel.
At 8533 MT/s a x16 channel moves 16 bytes per cycle of the 1.0667 GHz core clock, which is one 128-bit block per cycle.

The ports, the registers and everything that you can observe at them are given in *Balingen-ESF interface*.
This document gives the structure, the data format, the budgets, the floorplan and the clocking.

The RTL is frozen at commit ``87fe322``, and the outline with it.
From there on, an RTL change needs a reason from a report, a review or a failing test, and its commit message names it.

Units and pipeline
==================

The block is built from these modules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``esf_mac``
     - MAC engine: one pipelined GF(2^128) multiplier ``esf_gfmul``, shared by both directions, four context accumulators, the key-power memories and the key-power computation at key load
   * - ``esf_spill``
     - Spill path: descriptor queue, counter increment, AES requests, keystream buffer, encryption, staging banks, AXI write scheduler, completion
   * - ``esf_refill``
     - Refill path: descriptor queue, counter lookup, AXI read scheduler, hold banks, tag compare, replay, poison, decryption on release
   * - ``esf_ctrcache``
     - Counter cache: two ways, 256 sets, eight MSHRs, write-back and write-allocate
   * - ``esf_axi``, ``esf_regs``, ``esf_apb_bridge``
     - AXI4 manager, registers in the ``clk`` domain, APB bridge between ``pclk`` and ``clk``
   * - ``esf_order``, ``esf_aes_if``
     - In-flight tables for segment ordering, AES request arbitration with credits and the reset fence
   * - ``esf_seg_addr``
     - Segment and tag addresses, SEG_BASE + seg x 2048 and TAG_BASE + seg x 16, in four registered steps

Every SRAM, clock gate and synchroniser sits behind a wrapper (``esf_sram_256x128``, ``esf_sram_256x34``, ``esf_sram_128x64``, ``esf_icg``, ``esf_sync``).
Every port is registered at the block edge.
The data and completion streams use the two-entry register slice ``esf_slice``, which keeps one transfer a cycle.
The descriptor ports use a single input register with a registered ready instead.
A slice could hold a descriptor of one port while a later one of the other port passes, and the acceptance order at the ports must be the order of the in-flight table.

Spill path
----------

A spill runs through these steps:

1. The descriptor is accepted and takes its place in the in-flight table.
2. It waits for any older descriptor of the same segment that it must follow (section Ordering).
3. The counter cache returns the stored version *v*.
   A spill is refused with AXI while ``SPILL_BLOCKED`` = 1 or when its counter fill failed, and otherwise with WRAP when *v* = 0xFFFF_FFFF.
   A refused spill takes and discards its packet and ends with its refusal, whatever the packet's length.
4. The spill requests 128 keystream blocks and the tag mask for version *v* + 1 from the AES engine.
5. Each plaintext beat is XORed with its keystream block.
   The ciphertext goes to the MAC and to a staging bank.
   C_128 goes to the MAC only when the tag mask of the segment has arrived.
6. After beat 128 closes the packet, the new version *v* + 1 is committed to the counter cache.
7. The staging bank is written to memory in eight 16-beat bursts, followed by the one-beat tag.
8. The completion is returned after the ninth write response, once the counter cache has answered the commit.

A and L of the next segment enter the MAC while the current segment streams, so consecutive segments follow without a gap.
The next segment opens at most one segment ahead, because the spill has two MAC contexts.

Refill path
-----------

A refill runs through these steps:

1. The descriptor is accepted and takes its place in the in-flight table.
2. It waits for any older descriptor of the same segment that it must follow.
3. The counter cache returns the stored version *v*.
4. The refill requests 128 keystream blocks, and one tag mask for each attempt (the first read and each replay).
5. The refill reads the eight ciphertext bursts and the tag.
   Each ciphertext beat goes to the MAC and to a hold bank.
6. The MAC result, XORed with the tag mask, is compared with the stored tag.
7. A match releases the segment.
   The release XORs each block with its keystream block on the way out.
8. A mismatch, or an error response on any read of the segment, starts a replay of the whole segment and tag.
   After the last allowed replay the segment is poisoned.

The hold banks have four segment slots.
A refill takes a slot when it issues the first read of its segment, and only when a slot is free.
It keeps the slot through its replays and frees it when the last beat of its release or poison is accepted at the port.
So every ciphertext beat on R has a slot to go to, and ``m_axi_rready`` never waits for ``refill_ready``.
While four verified segments wait for ``refill_ready``, the next refill issues no read, and counter fills still return on R.
A compute side that takes refill beats only after a spill completes therefore cannot stop that spill's commit fill, unless an older refill of that spill's segment is still in flight, because the spill waits for it.

At most two attempts are in flight, in the MAC contexts 2 and 3 by turns.
A ciphertext beat is taken from R only in a cycle in which the MAC takes it, so no ciphertext block waits in front of the MAC.
The beat goes to its hold bank through a two-entry write queue, and the decision of an attempt waits until its last beat is in the bank.
A and L of the next attempt are offered to the MAC in the cycle of the current attempt's tag beat and the cycle after it, which carry no ciphertext, so the MAC gets 130 blocks in 130 cycles.
The hold bank of a segment is read into an 8-entry ciphertext queue as soon as all 128 beats of the attempt are written, before the decision.
A replay removes that segment's entries from the queue again.
The read cannot wait for the decision, because the next segment but one writes the same bank about 260 cycles after the first beat of this one, and the decision comes only about 136 cycles after it.

Only verified plaintext leaves the block.

MAC engine
----------

The MAC takes one 128-bit block a cycle into its pipeline from either direction, alternating per block when both have one.
Each port has a one-entry hold register, so a block can be accepted on both ports in one cycle, and each port's ready comes from flops only.
A block that waits in the hold register enters the pipeline when its port has the grant.
Each block carries its context and the exponent of the key power that multiplies it.
Spill segments use contexts 0 and 1 by turns, and refill attempts use contexts 2 and 3 by turns.
Because every product of a segment uses its own key power, no product waits on another result.

The multiplier follows the digit-serial polynomial-basis multiplier of "An Elliptic Curve Cryptography Coprocessor over GF(2m) on a Low-Cost Embedded System", section III-B (Algorithm 3.1).
The data block is A, and the key power B is taken in 64-bit digits B_1 and B_0, most significant first.
Each pass forms C = C · x^64 mod F + A · B_i mod F.
The reduction is wired for the fixed field polynomial F = x^128 + x^7 + x^2 + x + 1, as the reference wires it for its fixed trinomial.

The parameter ``DIGIT_W`` sets how much of B is multiplied in one cycle, and so trades size against cycles.
At ``DIGIT_W`` = 128 two lanes multiply both digits in parallel.
Stage 1 registers the unreduced digit products A · B_1 and A · B_0, 191 bits each.
Stage 2 folds their upper coefficients back and forms (A · B_1) · x^64 + A · B_0 mod F.
The fold sits in stage 2 so that stage 1 holds only the AND terms and their XOR trees (6 XOR levels for 64 terms).
The multiplier then takes a new block every cycle.
At ``DIGIT_W`` = 64 one lane makes the two passes in turn, so it takes a block every second cycle.
The latency is the same at both widths.

.. list-table:: MAC pipeline, edges after a block is accepted
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - 0
     - Block register, in GHASH bit order, while the key-power SRAM read starts
   * - 1
     - Operand register and key-power register (the power from the SRAM, or H or H^2 from their registers)
   * - 2
     - Multiplier stage 1, the two unreduced digit products
   * - 3
     - Multiplier stage 2, the reduced product
   * - 4
     - Accumulator of the context, or the result register for the last block of a segment

The MAC takes the blocks of a segment in the order A, L, C_1 to C_128.
A and L do not depend on the data, and C_128 comes last, so the result follows the last ciphertext block as early as possible.
A spill packet that is not good sends no last block, so the MAC issues no result for it, and the context starts again with the next A.

Counter cache
-------------

The counter cache holds 512 lines of four 32-bit counters in two ways of 256 sets.
A line is mapped by set ``seg``\ [9:2] and tag ``seg``\ [24:10].
The victim of a miss is an invalid way, else the way that the LRU flop of the set names.
The cache writes back and allocates on a write.
A commit is a read-modify-write of one word of the line.
The cache answers every commit, on a hit when the word is written and on a miss when the fill is installed.
A commit whose fill is answered with an error is dropped, and its answer carries the error.

The cache serves one request or one command step at a time.
A read hit answers 6 cycles after its request, and the cache takes one request every 6 cycles.
A segment needs at most two counter accesses in its 130 cycles, so this rate is enough.

Each of the eight MSHRs holds one miss, with its victim's eviction and its fill.
These rules keep the counters coherent:

- A request is not looked up while a busy MSHR holds its set.
  It waits in the request register and stops the requests behind it, also those to other sets.
- So at most one MSHR is busy a set, and a second miss to a line looks the line up again after the fill.
- The tag word that a fill installs is built from the word read at the miss, which nothing can change while the set is held.
- A fill of a line never overtakes an eviction of it, because the eviction keeps its MSHR, and so the set, until its B response.
- A fill answered with an error is not installed, and the victim leaves the cache in either case.
- An eviction frees its MSHR on any B response, OKAY or error.

A miss that finds all eight MSHRs busy has already been looked up.
It waits after the lookup in the request register until an MSHR frees, and the requests behind it wait too, also hits to other sets.
Fill responses are installed and answered in the meantime, because an install takes the SRAMs ahead of the waiting request.
The first install that frees an MSHR lets the waiting miss allocate it, so the wait always ends.

Every answer carries the tag of its request, which is a direction bit and the requester's in-flight entry.
The answer of a commit also carries a write bit, which routes it to the spill path.

After a core reset, and at ``KEY_LOAD``, the cache writes every tag word to 0, one set a cycle.
A flush reads every tag word and writes back each dirty line, at least 3 cycles a set and 3 more a dirty line.

Memories
========

The block contains nine single-port SRAM macros of the ASAP7 fakeram set.
A read returns its data in the next cycle.
A bank is read or written in a cycle, never both.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 36

   * - Instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_spill_stg0``, ``u_spill_stg1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Spill ciphertext staging, two segments a bank, consecutive segments in alternate banks
   * - ``u_refill_hold0``, ``u_refill_hold1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Refill ciphertext hold, two segments a bank
   * - ``u_ctr_data0``, ``u_ctr_data1``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Counter lines of way 0 and way 1, four 32-bit counters a line
   * - ``u_ctr_tag``
     - ``fakeram7_256x34``
     - 8.93 x 42.0
     - Counter tags, two ways of {valid, dirty, tag[14:0]} a set
   * - ``u_kpow_lo``, ``u_kpow_hi``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - Key powers H^3 to H^130 at address k - 3, bits 63:0 and 127:64

The macro area is 6 x 1,404.48 + 375.06 + 2 x 361.15 = 9,524 um2.
The LRU bits of the counter cache are flip-flops.
The kit ships only a typical view of the fakeram macros, so every SRAM timing figure is an estimate with a 10% derate.
The kit's model of ``fakeram7_128x64`` is empty, so the project supplies its own behavioural model of it.

At full rate a staging or hold bank is busy in 256 of 260 cycles (128 writes and 128 reads of one segment in the time of two segments).
The reader of a bank has priority over its writer.
The spill writer waits one cycle when the reader takes its bank, and the refill writer waits in a two-entry write queue.
A reader that lost to a continuous writer would slide by a whole segment, while a writer that waits loses only the overlap cycles.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 937.5 ps
     - Core clock, 1.0667 GHz at SS, 0.63 V, 100 C, pin at the southwest corner
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``, pin on the west edge
   * - ``clk``, ``pclk`` in shift mode
     - 10 ns
     - Scan shift

Every signal that passes between ``clk`` and ``pclk`` uses one of these schemes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Crossing
     - Scheme
   * - APB request, ``pclk`` to ``clk``
     - Request toggle through a two-flop ``esf_sync``. Address, write data and strobes are held stable until acknowledged, and the ``clk`` half registers them when it sees the toggle
   * - APB response, ``clk`` to ``pclk``
     - Acknowledge toggle through a two-flop ``esf_sync``. Read data and error are held stable until the next request
   * - ``irq``, ``clk`` to ``pclk``
     - OR of the ``ERR_STATUS`` bits through a two-flop ``esf_sync``, then a ``pclk`` flop
   * - ``rst_n``, ``apb_presetn``
     - Two-flop ``esf_sync`` in the reset's own domain
   * - Core reset into ``pclk``, APB reset into ``clk``
     - Synchronised reset of one domain through a two-flop ``esf_sync`` in the other domain

Resets
======

Each clock domain has its own reset.
Both are active low and asynchronous at the pins.
Each is synchronised in its own domain by a two-flop ``esf_sync``.
Every control flop then resets synchronously, so no flop has an asynchronous reset pin.
Data registers have no reset, and each is used only while a valid bit that is reset marks it.
No port accepts a transfer while the logic behind it is in reset.

The APB bridge is the one unit with a half in each domain.
Its ``pclk`` half captures an access and sends it as a request toggle, with address, data and strobes held.
Its ``clk`` half performs the access on the registers and answers with an acknowledge toggle.
Each reset reaches the other domain's half of the bridge through a synchroniser, so either reset alone leaves the bridge consistent.

Core reset
----------

``rst_n`` resets every control flop of the ``clk`` domain.
It clears the hash-key state (``KEY_VALID`` = 0), the queues, the in-flight tables, the MSHRs, the keystream buffers and the AES credits.
It also resets the ``clk`` half of the APB bridge.
Each unit takes the synchronised reset through its own register, so that no reset net spans the die, and every unit enters and leaves the reset in the same cycle.

In the ``pclk`` half, the core reset withdraws the request toggle but keeps the access.
The access is sent again when the core reset has ended and is performed on the reset registers.
An access whose acknowledge reached the ``pclk`` half before the core reset did completes at once, and the reset then clears what it wrote.

The SRAM contents are not cleared.
After the reset the counter cache clears the valid bits of its tag array, one set a cycle, in 256 cycles.
Every other SRAM is written before it is read.

``rst_n`` is also the reset of the peers on the ``clk`` interfaces: the memory controller's AXI port (AXI4 has one ARESETn for both ends) and the compute stream endpoints.
The shared AES engine is not reset with the block, so the first AES request after a core reset is a fence (section AES requests of *Balingen-ESF interface*).
The spill path discards data beats until a beat with ``spill_first`` = 1, so a packet cut by the reset is never taken as the start of a new one.

After a core reset the block refuses descriptors until a key load completes.

APB reset
---------

``apb_presetn`` resets the ``pclk`` half of the APB bridge, the ``clk`` half of the bridge and the ``irq`` flop.
An APB access in progress is dropped.
Every register in the ``clk`` domain keeps its value, and traffic goes on.

Minimum reset length
--------------------

Either reset must be held for at least 8 ``pclk`` cycles (80 ns), with both clocks running.

Every ``clk`` pipeline, queue and handshake inside the block clears at the first ``clk`` edge at which its unit's reset register is asserted, because every control flop and every valid bit resets synchronously.
The AXI and stream handshakes are cleared at both ends, since ``rst_n`` also resets the peers.
The AES responses still on their way need no reset length, because the fence discards them whenever they come.
The longest chain is therefore the APB bridge, which passes through a synchroniser in each domain.

A reset must last until the cleared request toggle of the ``pclk`` half has passed the two ``clk`` stages of the request synchroniser.
If the ``clk`` half left its reset before that, it would take the old toggle as a new request and perform an old access.
The tables count from the moment the reset pin is asserted, at any phase of either clock.
A synchroniser whose first stage goes metastable takes one edge more, so it asserts its output within three edges.
Three ``clk`` edges take at most 2.8 ns.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Done by
   * - Synchronised core reset asserted (three ``clk`` edges)
     - 2.8 ns
   * - Reset register of each unit asserted
     - 3.8 ns
   * - Every ``clk`` flop cleared, including the ``clk`` half of the bridge
     - 4.7 ns
   * - Core reset reaches the ``pclk`` half (three ``pclk`` edges after the bridge's reset register)
     - 33.8 ns
   * - Request toggle withdrawn
     - 43.8 ns
   * - Withdrawn toggle through the two ``clk`` stages of the request synchroniser
     - 45.6 ns

.. list-table:: APB reset alone
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Done by
   * - Synchronised APB reset asserted (three ``pclk`` edges)
     - 30.0 ns
   * - APB reset reaches the ``clk`` half (three ``clk`` edges) and clears it
     - 33.8 ns
   * - ``pclk`` half cleared (access, request toggle, acknowledge synchroniser, ``apb_pready``, ``irq``)
     - 40.0 ns
   * - Cleared toggle through the two ``clk`` stages of the request synchroniser
     - 41.9 ns

The longest chain ends by 45.6 ns, within five ``pclk`` cycles.
The minimum of 80 ns leaves more than three ``pclk`` cycles of margin for the phase of ``pclk`` and the release of the synchronisers.
It is 85 ``clk`` cycles.

When a reset is released, each synchroniser releases its domain two or three edges later.
The core reset is released in the ``pclk`` half up to 30 ns after the ``clk`` domain.
An access that waits in the ``pclk`` half is sent only after that, so the ``clk`` half is out of reset when the request arrives.

Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` 937.5 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - ``clk`` and ``pclk`` 10 ns

Every flop is on one of 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``.
The RTL carries the scan ports with ``scan_out`` tied low.
The flow swaps each DFFHQN flop for an SDFH flop and stitches the chains in order of location.
A DLLx1 lockup latch is inserted where a chain passes from ``pclk`` flops to ``clk`` flops.
No chain ends on the first stage of a synchroniser.
Each chain is a band by height, running east along its lower half and back west along its upper half, with its ``pclk`` flops at its head.
In run place-4 the 18,891 flops make 16 chains of 1,180 or 1,181, with 6 lockup latches.
Each ``scan_in`` port drives its chain through a buffer of its own, and each ``scan_out`` port is driven by one.

Once the clock tree is built, each chain keeps its flops but is stitched again leaf by leaf (see Clock tree), so that neighbours in a chain share a clock gate copy or a leaf buffer.
The chain report (``scan_chains.txt``) then gives the final order.

Clock gating is used throughout.
Yosys infers ICG cells for register enables, and ``esf_icg`` gates whole idle units in the RTL.
A flop whose enable an input port reaches through logic gets no gate and keeps its enable as a mux at D, because a gate's enable must settle a setup time before the edge and an input budget of up to 470 ps leaves too little for the wire to the gate copies (965 flops at the RTL freeze).
The register slices load their skid register whenever it is free, so that no ready or valid port reaches its enable.
``scan_en`` drives the SE pin of every clock gate, so every gate is open in shift mode.
It reaches its 21,644 SE pins through a tree of buffers by region: up to 32 pins within 30 um under a leaf buffer, and two levels above it.

Data format
===========

Byte and bit order
------------------

A segment is 2 KiB, 128 blocks of 16 bytes, numbered by ``seg[24:0]``.
Byte k (k = 0 to 15) of a block is bits [8k+7:8k] of a 128-bit bus word.
Byte 0 comes first in memory and first in the GCM bit string.
The same order holds on every 128-bit port.

GHASH uses the bit order of "Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode (GCM) and GMAC" (NIST SP 800-38D), section 6.3.
Bit p (p = 0 to 127) of a block string is the coefficient of x^p.
String bit p is bit 7 - (p mod 8) of byte floor(p / 8), which is bus bit 8 x floor(p / 8) + 7 - (p mod 8).
The MAC reverses the bits of each byte on input and on output, which is wiring only.

Memory regions
--------------

The segments, the tags and the counter lines lie in three regions of the 40-bit address space.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Region
     - Base register
     - Size for all 2^25 segments
   * - Segments
     - ``SEG_BASE``
     - 2^25 x 2 KiB = 64 GiB
   * - Tags
     - ``TAG_BASE``
     - 2^25 x 16 B = 512 MiB
   * - Counter lines
     - ``CTR_BASE``
     - 2^23 x 16 B = 128 MiB

The regions must be disjoint for every segment that software uses.
All three bases reset to 0, so you must program them before the first ``KEY_LOAD``.

Version counter
---------------

Each segment has a 32-bit version counter *v*, stored four to a 128-bit line in memory and cached in the counter cache.
A counter that was never written reads 0.
A spill encrypts under *v* + 1.
It commits *v* + 1 only when its packet ends well, on beat 128 with ``spill_last``.
A spill that finds *v* = 0xFFFF_FFFF is refused, since the IV would repeat.
A refill decrypts and verifies under the stored *v*.

IV and counter blocks
---------------------

The IV is 96 bits.
Its fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Content
   * - 0 to 3
     - ``KEY_EPOCH``\ [31:0]
   * - 4 to 7
     - {4'b0, ``CHANNEL``\ [2:0], ``seg``\ [24:0]}
   * - 8 to 11
     - version

``CHANNEL`` differs between the eight instances, which share one AES engine and its key, so no two instances can form the same IV.

The counter blocks follow "Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode (GCM) and GMAC", section 7.1, for a 96-bit IV.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Block
     - Value
   * - J0
     - IV || 0x0000_0001
   * - Tag mask
     - E_K(J0)
   * - Keystream block i (i = 0 to 127)
     - E_K(IV || [i + 2]_32), the counter big-endian in bytes 12 to 15
   * - Hash key H
     - E_K(0^128), requested once at key load

A spill needs 129 AES requests: 128 keystream blocks and the tag mask.
A refill that reads needs the same, and one more tag mask for each replay.

GHASH input and tag
-------------------

The GHASH input of a segment is 130 blocks, as in "Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode (GCM) and GMAC", section 6.4.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Block
     - Content
     - Key power
   * - X_1 = A
     - IV || 0^32
     - H^130
   * - X_2 to X_129
     - Ciphertext blocks C_1 to C_128
     - H^129 to H^2
   * - X_130 = L
     - [128]_64 || [16384]_64
     - H^1

The GHASH value is S = X_1 · H^130 + X_2 · H^129 + ... + X_130 · H^1 in GF(2^128).
This equals the chained form of section 6.4, because the chain multiplies X_j by H once for each block that follows it.
The tag is T = S xor E_K(J0), all 128 bits, stored as one 16-byte word.
A spill and its tag are therefore exactly AES-GCM with a 96-bit IV, the 16-byte additional data IV || 0^32 and 2048 bytes of plaintext.
A reference model can use any AES-GCM implementation with those inputs.

Key powers
----------

H and H^2 are held in registers.
H^3 to H^130 are held in ``u_kpow_lo`` and ``u_kpow_hi`` at address k - 3.
The MAC computes H^2 to H^130 with its own multiplier at key load and writes them to the SRAMs.
It forms H^k = H^(k-1) · H, one power every 3 cycles, so the key powers take 389 cycles.
This is the only place where the multiplier waits on its own result.
The MAC does not accept blocks while it computes key powers.

Ordering
========

A descriptor is in flight from its acceptance until its completion.
A spill completes when its ``spill_done`` is issued, after its last write response and the answer to its commit, or after its packet when it was refused (WRAP, AXI) or ended with FRAME.
A refill completes when the last beat of its release or its poison is accepted on the port.

These rules order the accesses to one segment:

- Every accepted descriptor compares its segment with every in-flight descriptor of the other direction.
  It records the youngest older match and waits for that one's completion before its counter access.
- When both ports accept in the same cycle, the spill is older.
- A spill whose segment equals that of an earlier in-flight spill waits for that spill's completion before its counter read, because the earlier commit comes only at its packet end.
- Refills of one segment proceed in queue order without waiting on each other, because they only read.
- Spills complete in acceptance order.
  Refills complete in acceptance order.

A descriptor waits only for older descriptors, so no cycle of waits can form.
Each in-flight entry keeps a mask of the older entries that it must follow, and a bit clears when that entry completes.
Because each direction completes in order, an empty mask means that the youngest older match has completed.
Two cases need care:

- A refill accepted in the same cycle as a spill of its segment waits for that spill, although the spill entered the table in the same cycle.
- A descriptor that enters the table in the cycle in which an older match completes does not record it.
  Otherwise the completion would never clear its bit, and the descriptor would wait on a freed entry.

Commit and completion
---------------------

A spill commits *v* + 1 at its packet end, and its ``spill_done`` waits until the counter cache has answered that commit.
So every spill that ends with OK has its version in the counter cache, and a descriptor that waits for the spill reads that version.

The spill path keeps an open-commit bit for each of its eight entries.
The bit is set at the packet end and cleared by the answer that carries the entry, and an answer with its error bit set also makes the entry's code AXI.
Answers are matched by entry, not by order.
A commit that hits can be answered before an older commit whose fill is still outstanding, and the younger spill still completes after the older one, because spills complete in acceptance order.

The spill read its counter line before its packet, but the line can be evicted before the commit.
Other segments of the same set take both ways during the 128 or more cycles of the packet, and the commit then misses and needs a fill.
When that fill is answered with an error, the commit is dropped.
The spill then ends with AXI, and the error sets ``ERR_STATUS.CTR_FILL`` and ``SPILL_BLOCKED``.
The stored tag belongs to *v* + 1 while the counter stays at *v*, so the next refill of the segment is poisoned, and no spill can use *v* + 1 again before the next ``KEY_LOAD``.

An OK completion does not survive a later failed write-back of its counter line.
After the answer, the dirty line can be evicted by misses of other lines in its set, and when that write-back is answered with an error, memory keeps the older counter.
The segment's stored tag belongs to the newer version, so the next refill of the segment is poisoned after 1 + ``REPLAY_MAX`` reads.
This is inherent in a write-back counter cache and is not changed in the RTL.
The block does not record which segments the lost line held.
The error sets ``ERR_STATUS.CTR_WB`` and ``SPILL_BLOCKED``, and *Balingen-ESF interface*, section Counter write-back errors, gives what software does.

The wait costs no throughput.
A commit that hits is answered 6 cycles after the cache takes it.
The staging bank is read to W only after the packet end, and a segment takes 129 W beats, so the ninth write response comes more than 129 cycles after the commit is issued.
The testbench measures 130 cycles a segment with the wait, for spill alone and mixed, in its run ``test=workload``.

A commit could instead be kept from missing, with a lock on its line from the counter read to the commit.
That design was not chosen.
With eight spills in flight, both ways of a set can be locked, and every other miss to that set, also a refill's, must then wait for a spill to complete.
That wait couples the two directions, which the ordering rules keep apart, and it needs a lock bit a way and a victim rule that skips locked ways.

Key change
==========

Software changes the key in this sequence:

1. Write the shadows of ``KEY_EPOCH``, ``CHANNEL`` and the three base addresses, with a new ``KEY_EPOCH`` for every key load.
2. Write ``CTRL.DRAIN``.
   The block stops taking descriptors and finishes those in flight.
3. Wait for ``STATUS.IDLE``.
4. Change the key of the AES engine.
5. Write ``CTRL.KEY_LOAD``.
   The working copies load from the shadows, the counter cache is invalidated without write-back, and the key powers are computed.
6. The block sets ``STATUS.KEY_VALID`` and takes descriptors again.

The counter cache is invalidated because its lines belong to the old base address.
A dirty line that you want kept must be written back with ``CTRL.FLUSH`` before step 5.

After a core reset you run the same sequence from step 1, without step 4.
``IDLE`` then follows ``DRAIN`` as soon as the counter cache has cleared its tag array.

Throughput and latency budgets
==============================

Segment throughput
------------------

The target is one segment per 130 cycles at the MAC, mixed spill and refill, with counter hits.
The same target holds for spill alone and for refill alone.

.. list-table:: Use of each shared resource, per segment at ``DIGIT_W`` = 128 (derived estimate)
   :header-rows: 1
   :widths: 30 30 40

   * - Resource
     - Use per segment
     - Cycles at one a cycle
   * - MAC
     - A, 128 ciphertext blocks, L
     - 130
   * - Stream port of the direction
     - 128 beats
     - 128
   * - AXI W (spill) or R (refill)
     - 128 beats and the tag
     - 129
   * - AES request port
     - 128 keystream blocks and the tag mask
     - 129
   * - Staging or hold bank
     - 128 writes and 128 reads, banks alternating by segment
     - 256 in the 260 cycles of two segments

The MAC is the bottleneck at 130 cycles a segment.
The testbench measures 130 cycles a segment for spill alone, refill alone and both mixed, on the RTL in its run ``test=workload``.
With both directions mixed, the AES port carries 258 requests in 260 cycles.
At ``DIGIT_W`` = 64 the MAC needs 260 cycles a segment, so only 128 meets the target.

Each direction has a keystream buffer of 24 entries.
One direction alone runs at one block a cycle, so its buffer must cover the whole credit loop.

.. list-table:: Keystream credit loop
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Entry reserved, next request built in the source's register
     - 1
   * - Grant to the request register slice
     - 1
   * - AES engine round trip, request handshake to response valid, at most
     - 16
   * - Response input register
     - 1
   * - Buffer write and its registered valid flag
     - 1
   * - Block taken by the consumer and its entry returned to the arbiter
     - 1
   * - Total
     - 21

24 entries leave three spare entries above the 21-cycle loop.
The head of each buffer is a register, read one entry ahead, so the consumer starts from a flop.

Verify latency
--------------

The target is at most 8 cycles without contention.
It is counted from the clock edge at which the last R beat of a segment (its tag, or its last ciphertext block if that comes later) is accepted to the first edge at which the decision is visible at the ports.
The decision is visible as ``refill_valid`` = 1 with the first beat of the segment, or as ``m_axi_arvalid`` = 1 for its replay.

The tag is read after the eight bursts on the same ID, so it is always the last R beat, and C_128 comes at least one edge before it.
The table counts edges from E0, the edge at which the tag is accepted, with C_128 accepted at E-1.

.. list-table:: Verify budget as built
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - E-1
     - C_128 accepted into the R register slice
   * - E0
     - C_128 from the R slice straight into the MAC block register, tag accepted into the R slice
   * - E1
     - Tag registered for the compare, C_128 in the operand register with H^2
   * - E2, E3
     - Multiplier stages 1 and 2
   * - E4
     - S in the result register
   * - E5
     - S xor tag mask in the mask register of the context
   * - E6
     - Decision register, from the compare of the mask register with the registered tag
   * - E7
     - Release: the first beat in the refill output slice, ``refill_valid`` = 1. Replay: the first AR, offered in the cycle before, in the AR slice, ``m_axi_arvalid`` = 1
   * - E8
     - First edge that samples the decision at the ports

Both outcomes take 8 cycles, the whole budget, and the testbench measures 8 for release, replay and poison on the RTL.
The compare starts from the mask register, one cycle after the MAC result, because the result comes from the slice stack and a compare in the same cycle missed the clock period after placement.
At ``DIGIT_W`` = 64 the MAC takes a block every second cycle, so C_128 leaves the R slice only at E1 and enters the block register from the hold register of the refill port at E3, which moves every step after it by three edges.
The decision is then sampled at E11, 11 cycles after the tag for release, replay and poison, so 64 misses this target as well as the throughput, where it needs 260 cycles a segment.
The release is this quick because the ciphertext queue and the keystream buffer already hold the first beat, and it takes the decision from the decision register in the same cycle.

Floorplan
=========

Outline
-------

The core is rectangular, landscape, with an aspect ratio of 1.5:1.
Its area was set from the starting utilization of 46% on the netlist of run place-4:

   core area = (cell area after the scan swap + tap cell area + macro area) / 0.46

This is the same basis on which the utilization is checked at floorplan.
The scan swap replaces each DFFHQNx1 (0.2916 um2) with an SDFHx1 (0.3645 um2), so it adds 0.0729 um2 a flop.
The outline was frozen with the RTL (commit ``87fe322``), and ``flow/floorplan.tcl`` now takes it as fixed.
The floorplan check reports the starting utilization of each netlist against 46%, within 0.5 points.

.. list-table:: Starting utilization
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells after the scan swap (um2)
     - Taps and macros (um2)
     - Utilization
   * - Run place-4 (108,513 cells, 18,891 flops), which sized the core
     - 15,980.5
     - 194.6 and 9,524.2
     - 46.00%
   * - RTL freeze, run route-3 (110,327 cells, 18,949 flops)
     - 16,187.4
     - 194.6 and 9,524.2
     - 46.37%

The core is rounded to whole row pairs in y and whole sites in x, which gives 289.818 x 192.780 um (aspect 1.503).
The die adds a margin of 6.48 um on each side for the M8 and M9 supply ring, 302.778 x 205.740 um.
At ``DIGIT_W`` = 64 the first synthesis had 90,253 cells against 108,448 at 128, but 64 misses the throughput target.
Both counts are far above the planned 48,000 cells.
Only 128 keeps the throughput, so the width stays and the planned size is corrected to the count, as finding DR-10 of *Balingen-ESF design review* sets out.
The two keystream buffers hold about a third of the flops (2 x 24 x 129).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - ``m_axi_``
   * - North
     - ``spill_``, ``refill_``
   * - East
     - ``aes_``, in slice bit order
   * - West
     - ``apb_``, ``irq``, ``scan_``, ``rst_n``, ``apb_presetn``, ``pclk``
   * - Southwest corner
     - ``clk``

Pins are placed by script from queries.

Slice map
---------

The multiplier pipeline registers, the four accumulators, the keystream XOR registers and the hold-bank read registers of one bit position form one slice.
The 128 slices are stacked in bit order along y, bit 0 to the south, in the middle of the core.
A slice is 4 rows tall, which is 4 x 0.27 = 1.08 um, so the stack is 128 x 1.08 = 138.24 um tall.
It is centred in the 192.78 um core height, which leaves 54.54 um for the logic above and below it.
The scripted registers stand in columns 2.7 um apart, from west to east: the hold-bank read queue, the MAC operand registers, the multiplier, the accumulators and the spill keystream XOR.
In run place-4 the stack holds 2,432 scripted registers: 512 of the accumulators, 384 of the operand and key-power registers, 384 of the multiplier, 1,024 of the hold-bank read path and 128 of the keystream XOR.
Bit t of the upper halves of the stage 1 products belongs to slice t, since it folds onto output slices t, t + 1, t + 2 and t + 7.
Each slice register has a scripted site, and the remaining logic is placed around the stack.

The stack is driven in four groups of 32 slices (34.6 um).
Every select that runs along the stack, such as the hold queue's read pointer (``u_refill.cipher_read``) or the MAC's context and operand selects, has one equal copy for each group (``slice_group[g]`` in ``esf_refill`` and ``esf_mac``, ``reset_mac_group`` in ``esf``), and each copy drives only its group's bits.
The copies carry the ``keep`` attribute, because flat synthesis merges equal registers.
Each copy has a scripted site in a free row of column 2 or 3 at the middle of its group, so the stack holds 2,488 scripted registers at the RTL freeze.
``make slice-fanout`` lists every register outside the stack with 8 or more loads in more than one group, and lists none at the RTL freeze.
After the last repair step, no scripted register may lie more than 2 um from its site, and every run reports the largest displacement.

Macros
------

A ``fakeram_256x128`` is 84 um tall, so two do not fit in one 192 um column, and each bank gets its own column.
The columns stand alternately against the north and the south core edge, so that each leaves a pocket at the other edge.
The smaller macros sit in the pockets.
The macro pins face the logic that uses them.
West of the slice stack the macros are mirrored (MY) with their pins east, and east of it they stand in R0 with their pins west.

.. list-table:: Macro columns from west to east (run place-4)
   :header-rows: 1
   :widths: 15 45 40

   * - x (um)
     - Macros
     - Use
   * - 6.5
     - ``u_ctr_data0`` (north)
     - Counter lines, beside the registers and the APB bridge
   * - 28.2
     - ``u_ctr_data1`` (south), ``u_ctr_tag`` (north pocket)
     - Counter lines and tags
   * - 54.9
     - ``u_refill_hold0`` (north), ``u_kpow_lo`` (south pocket)
     - Hold bank, key powers
   * - 81.6
     - ``u_refill_hold1`` (south), ``u_kpow_hi`` (north pocket)
     - Hold bank, key powers
   * - 
     - Channel of 106.1 um for the slice stack
     - 
   * - 204.4
     - ``u_spill_stg0`` (north)
     - Staging bank
   * - 226.2
     - ``u_spill_stg1`` (south)
     - Staging bank, then a strip of 53.4 um for the AES pins and the keystream buffers

Each macro has a 5 um halo, and a channel between facing pins is at least 10 um wide.

Power grid
----------

The rails are on M1 with M2 followpins.
Straps run on M5 and M6 at the platform pitches, on M7 (0.544 um wide, 10.8 um pitch) and on M8 and M9 (1.6 um wide, 21.6 um pitch).
A ring on M8 and M9 surrounds the core, and the block power pins are on M9.
The M4 power pins of each SRAM are joined to the M5 straps over it.
Signals route on M2 to M7, and M1 carries only the rails and the cell pins.
The static drop is at most 3% per rail, with 6 mW for each 256x128 macro and 2 mW for each smaller macro.

Clock tree
==========

The ``clk`` root is the pin at the southwest corner, next to the clock generator of the memory controller.
The tree is built by ``flow/cts.tcl`` in these steps:

1. The nine SRAM clock pins are taken off ``clk``, so that the tree builder does not give them a tree of their own.
2. A clock gate that is clocked by another gate takes that gate's clock instead, with the two enables ANDed.
   Both gates latch their enables while the clock is low, so the merged gate opens in the same cycles.
   Every register then sits one gate below the tree, not two.
3. Each clock gate is split into local copies (ICGx5 SLVT, at most 24 registers within 25 um a copy), so that every gate is a leaf of the tree.
4. The registers clocked straight from a port are cut into groups in the same way, each behind a BUFx6f SLVT buffer.
   Every sink of the tree is then a gate copy or such a buffer, and the tree builder builds one tree without balancing a register tree against a gate tree.
5. The ``scan_en`` tree is built by region, and each clock pin gets a BUFx24 SLVT root buffer at the pin.
6. The ``clk`` sinks are cut into a 4 x 3 grid of regions of equal sink count, and each region gets a BUFx16f SLVT tap at the centre of its sinks (``flow/clock_taps.tcl``).
   A spine from the root buffer runs north to the height of the lowest taps and then east, and a rib runs north up each column of taps, with BUFx24 SLVT repeaters about every 100 um, so that every tap is reached along a shortest path and the registers beside the pin are not reached through the centre of the core.
   The tree builder then builds the tree below each tap only (SLVT BUFx12 branch buffers, 16 sinks within 40 um a leaf buffer, leaf buffers sized to BUFx16f), and ``pclk``'s tree, on M6 and M7.
   Delay stages ahead of the taps near the pin bring every tap's mean register arrival to that of the latest tap.
   The tree step estimates the clock wires with M6's RC, because the spine, ribs and branches run on M6 and M7, which have half the resistance of the average over all clock wires.
7. Each SRAM clock pin gets a buffer of its own, driven from the input of the leaf buffer nearest to it, so that the macro is clocked with the registers around it.
8. Buffers between the ``pclk`` pin and its root buffer bring the mean clock arrival of the ``pclk`` registers to that of the ``clk`` registers at SS.
9. The scan chains are stitched again by leaf, and the constraints are read again, so that port delays count from the registers' mean clock arrival.
   Timing is then repaired with a hold margin of 8 ps and a setup margin of 20 ps, the gaps measured from the placement estimate to the extracted layout.

Insertion delay is at most 350 ps and skew at most 80 ps, so that the block balances with the other blocks of its channel.
``flow/checks/clock_tree.tcl`` measures both at SS, TT and FF in both modes.
Insertion counts over every sink: flops, latches, clock gates and SRAM clock pins.
Skew counts over the clocked elements: flops, latches and SRAM clock pins.
A clock gate's clock pin comes one gate delay before its registers by design, so its arrival is reported, not skewed.
The farthest sinks lie near the northeast corner, about 480 um of Manhattan distance from the root.

Tree trials on the placed database of run ``route-2`` (SS, placement estimate of the wires):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest sink
     - Skew
   * - Gates nested, LVT gate copies, clock on M5 to M7
     - 433.4 ps
     - 98.2 ps
   * - Nested gates merged, SLVT gate copies, clock on M5 to M7
     - 405.6 ps
     - 78.3 ps
   * - As above, clock on M6 and M7 (the tree of ``route-2``)
     - 371.3 ps
     - 70.3 ps
   * - As above, 12 registers a leaf buffer
     - 400.8 ps
     - 99.8 ps
   * - As above, 8 clock gates a leaf buffer
     - 396.4 ps
     - 73.3 ps

The insertion limit is not met at SS with this tree.
The leaf buffers that drive 16 clock gates take about 47 ps at SS, and the path from the root pin to the centre of the core takes about 107 ps.

The tap tree of run ``route-3`` (the frozen RTL) reaches its latest ``clk`` sink at 342.7 ps with 70.7 ps of skew at SS at placement estimate, and at 362.8 ps with 81.7 ps on global routes.
Both limits are judged on the extracted layout, which read 21 ps below the global routes in run ``route-2``.

In functional mode ``pclk`` and ``clk`` are asynchronous, but in shift mode the tester drives both from one source, and paths run between the two trees (the held bits of the APB bridge and the lockup latches).
The ``pclk`` tree is therefore delayed to the insertion of ``clk``, so that these paths keep the margin of a path within one tree.
The flow keeps the hold checks between the two clocks, so that repair mends these paths too.
``flow/checks/clock_tree.tcl`` measures the skew over the registers of both clocks together in shift mode.

Protocol models
===============

Two Murphi models check the ordering of one segment's descriptors and the coherence of the counter cache.
You run them with ``make model``, which uses Rumur and fails on a counterexample, a deadlock or a run of more than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 36 34

   * - Run
     - Level
     - Size
     - Result (Rumur, 4 threads)
   * - ``order``
     - Messages
     - 2 in-flight entries a direction, 1 segment, versions 0 to 3, ``REPLAY_MAX`` = 1, one failed commit a run
     - 56,116 states, no error, every descriptor can complete
   * - ``ctrcache``
     - Cycles
     - 1 set, 3 lines, 1 MSHR, one AXI error a run
     - 4,997,253 states, no error
   * - ``ctrcache_sets``
     - Cycles
     - 2 sets, 4 lines, 2 MSHRs, one word a line, versions 0 to 1, no AXI error
     - 3,995,947 states, no error

The results are from one ``make model`` run of the models with commit answers, which took 4 minutes 59 seconds for the three runs.

The ``order`` model takes descriptors of both directions at any time, also both in one cycle, with good and bad packets, write errors, corrupted reads and a commit that the counter cache drops after a failed fill.
Every message that reaches a descriptor in a state that does not expect it is an error.
It checks that a spill is the only active descriptor of its segment from its counter access to its completion, that a refill returns the data of the last version committed by older spills, that no version is written twice, that no spill ends with OK when its commit is dropped, and that nothing deadlocks.

The ``ctrcache`` model follows ``esf_ctrcache`` cycle by cycle: the request register, the control states, the SRAMs with read data that is undefined unless read in the cycle before, the install priority, the set lock, the MSHRs, the eviction and fill registers and their order queues, the sweep after reset and the flush.
Until the first AXI error of a run, it checks that every counter read returns the last committed value, that memory never runs ahead of a committed value and that a flush leaves every committed value in memory.
After an AXI error, of an eviction or of a fill, these three checks are off until the next key load, because a failed write-back loses committed values.
Through the whole run it checks that a spill read that is not refused returns the last committed value, that every answer is expected by its requester, that a commit is answered with an error only after an AXI error, that at most one MSHR is busy a set, that no undefined SRAM word, LRU bit or register is read, and that nothing deadlocks.
So the model does not show what a refill reads after a failed write-back.
The testbench covers that case in its run ``test=axi_errors``.

The models leave out:

- A second segment in ``order``, since an earlier version of the model ran over the time limit with two.
- More than two entries a direction, and AXI bursts.
- The keystream and the MAC, since the data of a segment is its version number.
- ``DRAIN``, ``KEY_LOAD`` and the resets.
- 256 sets, four words a line and eight MSHRs in ``ctrcache``.
- AXI errors in the two-set layout, more than one held counter in the spill unit, and more than one commit waiting for its answer.
- Counter read errors in ``order``, where a failed commit is the only counter error.
- A write that lands in memory before its B response, and a core reset in mid-traffic.
- The liveness of every read, since the stuttering check covers deadlock only.

Each model is also run on a bad input, with one rule of this specification replaced by the obvious shortcut (``make -f model/model.mk model-bad-inputs``).
Each then gives a counterexample, and each counterexample is a test of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule removed
     - Counterexample
   * - Same-cycle tie
     - A spill and a refill of one segment are accepted in one cycle. The refill records no wait, reads the counter while the spill is in flight and returns the data from before the spill
   * - Commit answer wait
     - A spill and a refill of one segment are accepted in one cycle, and a second spill of the segment follows. The first spill ends with OK on its write responses alone. Its commit, still queued in the counter cache, then misses and its fill fails, so the segment keeps the old counter although its spill reported OK
   * - Completion-cycle exclusion
     - A spill enters the table in the cycle in which a refill of its segment completes and records it. The completion does not clear the new bit, so the spill waits on a freed entry, and a later refill of the segment in that entry waits for the spill
   * - Set lock
     - From a cold cache, a spill of segment 2048 and a refill of segment 0 miss in the same set. The refill's lookup runs before the first fill is installed and picks the same way. Its fill then overwrites the dirty line of segment 2048, and the next spill of 2048 uses version 1 again

References
==========

- "Recommendation for Block Cipher Modes of Operation: Galois/Counter Mode (GCM) and GMAC", NIST SP 800-38D, section 6.3 (multiplication on blocks), section 6.4 (GHASH function) and section 7.1 (authenticated encryption).
- Hui Zhao, Long Wang and Guo-Qiang Bai, "An Elliptic Curve Cryptography Coprocessor over GF(2m) on a Low-Cost Embedded System", section III-B, Algorithm 3.1 (digit-serial multiplier).
