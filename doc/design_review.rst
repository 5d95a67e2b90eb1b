==========================
Balingen-ESF design review
==========================

The plan of the block was reviewed against the requirements before design work began.
Each finding below comes with the case that fails without its fix.
No requirement was eased.
The fixes are part of *Balingen-ESF block specification* and *Balingen-ESF interface*.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A spill, a refill and a second spill of segment 40 are accepted in three consecutive cycles. If each descriptor waits for every matching one of the other direction, the refill waits for the second spill and the second spill for the refill, and both queues stop. If a descriptor counts as in flight only once it is processed, a refill accepted behind three queued spills starts first and returns the contents from before a spill that was accepted earlier
     - high
     - A descriptor is in flight from acceptance. Each waits only for the youngest older descriptor of the other direction for its segment, and the spill is older when both are accepted in one cycle
     - Bench run ``test=ordering``, ordering model of ``make model``
   * - DR-2
     - A refill looks up version 7 of segment 40 before waiting for a queued spill of the same segment, which then commits 8. The refill builds A and J0 from 7, fails every replay and poisons good data. A spill refused with WRAP issues no write, so no write response ever completes it, and a refill waiting for it hangs the refill queue
     - high
     - The counter access of both directions comes after the wait. A spill completes on its last write response or on its refusal
     - Bench runs ``test=ordering`` and ``test=wrap_frame``
   * - DR-3
     - Segments 8 and 9 share counter line 2. Misses in consecutive cycles start two fills of the line, and the second fill overwrites the new version of segment 8 with the old one, so a later spill repeats an IV. A fill built from an old tag word clears a dirty bit set in between. Two increments of one line in consecutive cycles both read before the first writes
     - high
     - One MSHR a line, and a second miss looks up again after the fill. A lookup to a set with a pending update waits or takes the pending value. The tag word is rewritten from its newest value
     - Bench run ``test=misses`` from a cold cache, counter cache model of ``make model``
   * - DR-4
     - The compute side holds ``refill_ready`` low during a release. The refill keystream buffer fills, the next in-order AES response belongs to the refill and cannot be taken, and the spill stops too. A compute side that drains refills only after a spill of another segment completes hangs. A spill of the held refill's own segment waits for that refill by the ordering rules, with or without the fix
     - medium
     - Requests are credit based with a reserved response entry, and ``aes_rsp_ready`` stays 1
     - Bench run ``test=backpressure``
   * - DR-5
     - A dirty counter line with version 6 is evicted and the write response is SLVERR. Memory keeps 5, and the next spill reuses version 6 under the same key and epoch. A fill answered with DECERR and installed as zeros gives version 1 to every spill of its line
     - high
     - A failed fill is not installed. Either error is sticky, raises ``irq`` and blocks every spill until the next key load. The refill that waited on the fill is poisoned
     - Bench run ``test=axi_errors``
   * - DR-6
     - A core reset comes after 5 of 16 W beats. The next spill's beats complete the old burst at the old address, stale write responses complete the new spill early, a stale counter fill is installed for another line, and a stale E_K(0^128) is taken as the new hash key
     - high
     - ``rst_n`` also resets the memory controller's port and the stream peers. After each core reset the first AES request is a fence, and every response up to its answer is discarded
     - Bench run ``test=core_reset``
   * - DR-7
     - A core reset comes after 60 of 128 beats of a spill. The source, which is not reset, goes on, and beats 61 to 128 become the first 68 beats of the next segment. Every later segment is shifted, verifies, and wrong plaintext is released without poison
     - high
     - Packets are framed by ``spill_first`` and ``spill_last``. Beats are discarded after a reset until ``spill_first``, and a packet of any length but 128 ends with FRAME and writes nothing
     - Bench runs ``test=core_reset`` and ``test=wrap_frame``
   * - DR-8
     - A verified refill is held while ``refill_ready`` is low, and software changes ``KEY_EPOCH``. The release requests keystream for the new epoch and emits wrong plaintext without poison. A change of the engine key has no safe point at all
     - high
     - Key change by ``DRAIN``, then ``IDLE``, then the engine key, then ``KEY_LOAD``. ``KEY_EPOCH`` and the base registers are shadowed and load at ``KEY_LOAD``
     - Bench run ``test=key_change``
   * - DR-9
     - The core is sized from the synthesised area. The scan swap adds 0.0729 um2 a flop and the tap cells add about 200 um2, so with 6,000 flops the floorplan reads 47.7% instead of 46%
     - medium
     - The core is sized from the scan-swapped netlist with tap cells and macros, the basis of the check
     - Utilization item of ``make check-floorplan``
   * - DR-10
     - With 58,000 cells at ``DIGIT_W`` = 128 and 41,600 at 64, the rule "nearest to 48,000 cells" picks 64. Throughput then falls to 260 cycles a segment against 130, and the verify latency rises above its 8 cycles
     - medium
     - ``DIGIT_W`` is chosen only among widths that keep 130 cycles, which leaves 128. Both counts are recorded, and the planned size is corrected if the count at 128 is far off
     - Cell counts of the first synthesis at both widths, and ``seg_cycles`` of bench run ``test=workload``

Second review
=============

The specification was reviewed again after the architecture changed.
Each case below failed in the earlier specification and is fixed in the present one.

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 20 16

   * - Case
     - Failing case
     - Verdict
     - Fix
     - Covered by
   * - IV across channels
     - The eight instances share one AES engine and its key. Two instances that spill the same segment number with the same version under the same epoch form the same IV, so their keystreams and tag masks repeat
     - fixed
     - ``CHANNEL``\ [2:0] is part of the IV, and each instance is programmed with its own value
     - Bench run ``test=channel``
   * - Counter lines across ``KEY_LOAD``
     - Counter lines cached under the old ``CTR_BASE`` stay valid after a key load. A hit returns a counter of the old region for the new one, and an eviction writes an old line to the new region
     - fixed
     - ``KEY_LOAD`` invalidates every line without write-back. A new epoch comes with every key load, so no IV repeats
     - Bench runs ``test=channel`` and ``test=key_change``
   * - Refused-spill data
     - A spill refused with WRAP, or while blocked, did not take its packet. Its 128 beats became the data of the next spill, and every later packet was shifted by one segment
     - fixed
     - Every accepted descriptor consumes exactly one packet. A refused spill discards its packet before its ``spill_done``
     - Bench runs ``test=wrap_frame`` and ``test=axi_errors``
   * - Failed eviction blocking ``KEY_LOAD``
     - An eviction with an error response kept its MSHR until an OKAY that never came. The MSHR stayed busy, ``IDLE`` never rose, and ``KEY_LOAD`` could never be accepted
     - fixed
     - The MSHR is freed on any write response. An error sets ``ERR_STATUS.CTR_WB`` and the sticky ``SPILL_BLOCKED``, which ``KEY_LOAD`` clears
     - Bench run ``test=axi_errors``
   * - FRAME after increment
     - A spill committed its new version before its packet ended. A short packet then ended with FRAME and wrote nothing, and the stored tag of the segment no longer matched its counter, so a refill of the earlier good contents was poisoned
     - fixed
     - The commit waits for a good packet end, beat 128 with ``spill_last``
     - Bench run ``test=wrap_frame``
   * - Keystream depth
     - A 16-entry keystream buffer covers the 16-cycle engine round trip but not the registers and the credit return around it. One direction alone then gets about 16 blocks in every 22 cycles, and a spill-only stream takes about 176 cycles a segment
     - fixed
     - 24 entries a direction. The bench measures spill-only and refill-only throughput as well as mixed
     - Figures ``spill_seg_cycles`` and ``refill_seg_cycles`` of bench run ``test=workload``

Completion review
=================

The change by which a spill's ``spill_done`` waits for the counter cache to answer its commit was reviewed against the requirements and the plan.
Each case below was worked through the plan and the RTL, then given a rule in *Balingen-ESF block specification* and *Balingen-ESF interface* and a directed testbench case written from that rule.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - Spill Sx commits *v* + 1 on a hit, and the answer lets it end with OK. While its write responses are outstanding, refills of two other lines of its set evict the dirty line, and the write-back is answered with SLVERR. Memory keeps *v*, the next refill of the segment fills *v* and is poisoned after 1 + ``REPLAY_MAX`` reads, and ``ERR_SEG`` is not set by ``CTR_WB``. The plan promised more for an OK than the block gives, and it said that the counter cache model checks the counters after an eviction error, which it does not
     - medium
     - None in the RTL, because a write-back cache cannot keep an answered commit against a failed write-back. The interface states that an OK does not survive a later failed write-back of its line, what you see (``CTR_WB``, ``irq``, spills refused until ``KEY_LOAD``, the poisoned refill) and the recovery. The specification states which checks the model turns off after an AXI error
     - Bench run ``test=axi_errors``: OK ending, ``ERR_STATUS`` and ``irq``, ``ERR_SEG`` unchanged, refill of version *v* poisoned with zeros, refused spill, recovery
   * - CR-2
     - The commit of S1 misses and its fill is slow. About 130 cycles later the commit of S2 hits and is answered first, and then the fill of S1 fails. Answers taken in order would give S1's error to S2. The plan did not say how an answer finds its spill
     - medium
     - None in the RTL, which tags each answer with the spill's in-flight entry. The specification states the tag and the open-commit bit of each entry, and the interface states that answers come in any order, each to its own spill
     - Bench run ``test=axi_errors``: S1 ends with AXI, S2 with OK, ``spill_done`` in acceptance order, S1's fill answered more than 100 cycles after S2's packet end
   * - CR-3
     - If a refill could issue its reads into a hold slot whose segment is not yet released, ``m_axi_rready`` would wait for ``refill_ready``. A compute side that takes refill beats only after a spill completes would then stop that spill's commit fill on R, and both would hang
     - medium
     - None in the RTL, where a refill issues its first read only while fewer than four slots are used. The specification and the interface state the rule and that ``refill_ready`` = 0 never stops R
     - Bench run ``test=backpressure``: four held refills, ``refill_ready`` low until the ``spill_done``, the spill's line filled twice, no read of a fifth refill until a slot is released
   * - CR-4
     - A commit misses while all eight MSHRs are busy. The plan did not say whether the request waits before its lookup, or whether fills can still be installed while it waits
     - low
     - None in the RTL, where the request is looked up, waits after the lookup and holds the requests behind it, while fills are installed and free an MSHR. The specification and the interface state this
     - Bench run ``test=misses``: eight slow fills outstanding at the commit, the commit's fill issued after the first fill answer, the spill ends with OK and its refill verifies

First full pass
===============

Run ``route-2`` took the block through routing and the whole sign-off run for the first time.
Its reports gave the cases below, each fixed at its cause or still open.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Verdict
     - Fix, or reason for none
     - Covered by
   * - FP-1
     - The hold queue's read pointer ``u_refill.cipher_read`` selects one of eight entries in every bit of the stack. One flop drove the 138 um stack through seven buffers and three BUFx16 of 43 to 47 loads, 0.57 ns of the 937.5 ps period, and setup missed by 100 ps at SS on the extracted layout
     - fixed
     - Each select that runs along the stack has one copy for each group of 32 slices, kept apart through synthesis and placed at its group. ``make slice-fanout`` lists the registers with loads in more than one group, and lists none at the RTL freeze
     - Run record ``rtl-freeze`` (placement, -0.5 ps at SS), run ``route-3`` (no select path among the 170 setup misses of the routed layout, whose worst starts at ``u_mac.operand_q``)
   * - FP-2
     - A commit that missed and whose fill was answered with an error was dropped, while its spill still ended with OK. The compute side then freed its copy of a segment that could never be refilled
     - fixed
     - ``spill_done`` waits for the counter cache's answer to the commit, and a failed commit ends the spill with AXI. The completion review above covers the change
     - Bench run ``test=axi_errors``, ordering model of ``make model``
   * - FP-3
     - After the tree, ``refill_ready`` (470 ps budget) reached the enables of clock-gate copies at -34 ps. A gate's enable must settle a setup time before the edge
     - fixed
     - Synthesis leaves out of clock gating every flop whose enable an input port reaches through logic, and the register slices load their skid register without a condition on the ports
     - Run record ``rtl-freeze``, run ``route-3``
   * - FP-4
     - Setup read +2.0 ps at global route and -100 ps on the extracted layout
     - fixed in the extraction and in the ECO; fixed at its cause in the flow, judged at global route, with the clean run's extracted figure to come
     - The gap was measured path by path: 121 ps of it lay on nets of ten loads or more, whose loads the router strings one after another. On run ``route-3`` it was 57.3 ps on average, 33.3 ps of it on such nets, all on the operand and key-power nets of the multiplier; the repair step now builds those 256 nets as trees by location, and global route's repair keeps the remaining 24 ps as its margin. The wire model is fitted to the extraction, the flow keeps nets at 16 loads, and the repair margins come from the measured gap. The ECO runs on every routed database; its sessions estimate every net whose pins changed since the routed database (``read_spef`` had given split nets the whole routed net), at 1.25 times the fitted wire values, since the extracted wire capacitance on the worst paths' nets was 1.23 times their placement estimate
     - Run record ``correlation``; run ``route-3``: the flow's extraction and signoff agree to 0.1 ps (-45.1 ps), but global route still read +14.5 ps; run ``eco-2``: the first ECO's repaired database, read with those estimates, was at -14.7 ps, not 0.0 ps; run ``eco-3``: one wire buffer's net of the ECO extracted at 30.4 fF against its 19.3 fF estimate, and its path lost 61.8 ps from the last session to the routed layout (-45.0 ps); run ``eco-4``: a second ECO round on that extraction, with delay buffers ahead of the clock of the registers that sizing could not reach, met setup at +15.2 ps at SS on the routed layout in the whole ``signoff`` run; run ``eco-5``: after two more rounds, +14.8 ps at SS in the whole ``signoff`` run, which passed; run record ``operand-trees``: with the trees the worst operand path at global route went from +15.2 ps to +101.0 ps
   * - FP-5
     - Hold repair after the tree put 19,803 hold buffers on scan inputs (+5.1% area), because chain neighbours hung on gate copies up to the tree's skew apart
     - fixed
     - Each chain is stitched again after the tree, leaf by leaf and gate copy by gate copy, and the hold margin comes from the measured gap
     - Run ``tree-3``: 2,726 hold buffers; run ``eco-4``: two chain links missed hold at FF by up to 2.2 ps after the second ECO round's routing; run ``eco-5``: the third round mended them, the fourth took the FF hold margin to 6 ps for routing's change of the new nets (5.2 ps in run ``eco-4``), and hold is met at every corner in both modes in the whole ``signoff`` run (+2.2 ps at FF)
   * - FP-6
     - In shift mode ``pclk`` reached its registers about 200 ps before ``clk``, and D-pin paths from ``pclk`` to ``clk`` missed hold by 217 ps at SS
     - fixed
     - Delay stages in front of the ``pclk`` tree bring its mean arrival to ``clk``'s, and the flow keeps the hold checks between the clocks
     - Run ``tree-3``: skew over both clocks 79.9 ps at global route; run ``route-3``: shift mode meets hold at SS in the whole ``signoff`` run
   * - FP-7
     - ``scan_in[0]`` to ``scan_in[5]`` had no port buffer, and hold from ``scan_in`` missed by 46.7 ps in functional mode
     - fixed
     - Every scan port gets its buffer after stitching, and hold repair covers these paths
     - Run ``tree-3``; run ``route-3``: no port without a buffer in the whole ``signoff`` run
   * - FP-8
     - 299 pins were over Liberty's 320 ps slew at SS, most of them SE pins of clock-gate copies on ``scan_en``
     - fixed
     - ``scan_en`` is a tree of buffers by region over its 21,644 pins, built with the gate copies. The ECO repairs the slews that routing leaves, with a 10% margin
     - Run ``tree-3``: no SE pin among the slew misses at global route; run ``route-3``: the 897 slew misses of the routed layout lie on the multiplier's operand nets, none on an SE pin; run ``eco-4``: no slew or capacitance miss in the whole ``signoff`` run
   * - FP-9
     - Clock insertion was 356.6 ps at SS on the extracted layout against 350 ps
     - fixed (342.6 ps at SS on run ``eco-5``'s layout); 350.0 ps on the release 1.0 layout
     - Two port-wire buffers and the balancing between two trees are gone. The tree of run ``tree-3`` ran through the centre of the sinks and back, 391 ps at global route. Taps over a 4 x 3 grid fed by a repeated spine and ribs from the pin (run ``tree-4``) reach the latest sink at 347.3 ps at SS on the routed and extracted layout of the frozen RTL (run ``route-3``). Skew there was 83.5 ps because of one SRAM clock pin 8 ps ahead of every other sink; the ECO delays such sinks with a buffer ahead of the pin. The later ECO rounds trim the latest sinks on the routed extraction: they size the clock buffers ahead of them, take out setup delay buffers that later sizing made needless, and hang a clock gate on a nearer sibling leaf, each change kept only if the latest sink comes earlier and the skew does not rise over its bound; delay buffers for setup may take a clock to 340 ps only, for routing's change of their new nets
     - Runs ``tree-3``, ``tree-4`` and ``route-3``; run ``eco-2``: 348.6 ps and 76.5 ps at SS on a layout with open nets; run ``eco-3``: 350.0 ps and 78.4 ps at SS, TT and FF pass (``make check-clock``); run ``eco-4``: the second ECO round's trim step took the latest sink to 344.7 ps before routing, but one register behind its own setup delay buffer arrived at 350.6 ps after routing (78.9 ps of skew); run ``eco-5``: the fourth round's trim step took out 3 setup delay buffers that sizing had made needless, sized 7 more by clock gate, and hung one clock gate from a leaf 34.7 um away on its sibling 4.4 um away, and ``make check-clock`` passes at SS, TT and FF: 342.6 ps and 71.4 ps at SS
   * - FP-10
     - The ``rtl`` check found 147 registers differing and 568 unmatched while ``equiv`` passed
     - fixed
     - Synthesis recoded ``u_regs.load_state`` one-hot under its binary names. It now keeps the RTL encoding, and the three register bits that the RTL only loaded with 1 are constants in the RTL
     - Run record ``rtl-check``; run ``route-3``: every compare point matches in the whole ``signoff`` run
   * - FP-11
     - Detailed routing took 1 h 58 min with a 41.6 GB peak, and the whole pass more than five hours
     - open until a clean ``make signoff`` is timed
     - Each stage and ECO session records its time and peak memory. The router runs on 14 threads, global route leaves more of M2 and M3 to it, and each ECO round after the first starts with a judgement of the routed extraction against the limits, so that the rounds stop at the first layout that meets them all. The peak comes in the router's first two iterations and follows the work per region, not the cell count: run ``route-3`` has about 16,000 fewer cells and peaked at 41.3 GB over 2 h 52 min, with more violations after the first iteration. The ECO's routing of the changed nets walks the whole block again, with the same peak. In both ECO runs the router stopped with DRT-0206 in its fourth pass on nets that the ECO had not changed; the routing step now runs once more with those nets' wires dropped. ``make signoff`` runs the own checks beside the signoff run
     - Run ``route-3``; run ``eco-2``: 1 h 25 min for the first try, 1 h 19 min for the second (41.7 GB), which routed with no violation; run ``eco-3``: DRT-1231 stopped the first try after 1 h 30 min, the rounds script now takes the stopping nets from the router's log, and the resumed try routed 3,613 nets with no violation and no open net in 1 h 19 min (42.2 GB); run ``eco-4``: 230 nets in 54 min, the peak unchanged at 42.0 GB; run ``eco-5``: 25 nets in 60 min and 341 nets in 54 min, 42.0 and 42.1 GB. By the times of runs ``eco-3`` to ``eco-5``, four rounds from a clean build take about 6 h beside the 2 h 52 min of the first detailed route, so a clean ``make signoff`` takes well over five hours; not measured in one run. A clean build at ``2aa018a``, stopped at detailed routing, reproduced ``route-3`` to global routing and put the whole build at about 13 hours (case RL-2)
   * - FP-12
     - CI took 35 to 56 minutes against an aim of 20
     - fixed
     - CI's flow ends after global placement, scan stitching and legalisation, and the bench runs beside it. In a clean clone it took 44 min 16 s, of which 14 min 23 s were global placement (under 2.5 of 8 threads busy) and 9 min 45 s the three bad inputs of the CI check, one after another. CI now places the flow's floorplan with the flow's placement script less its timing and routability modes, which its checks do not read, in a folder of its own (2 min), runs the floorplan check and its bad inputs beside placement, and the other checks, their bad inputs and the early run at once. With those steps in sequence CI took 31 to 33 min on 8 threads. Synthesis and the floorplan stages, 9 to 11 min on one core, now limit it
     - ``.ci/run`` in a clean clone of ``03cfbfe`` with an empty HOME: passed in 15 min 49 s (synthesis 4 min 29 s, floorplan 4 min 12 s, placement with the floorplan checks 3 min 13 s, the other checks and the early run 3 min 51 s), beside a global route of the clean build; CI on the landing of ``fef88c0``: passed in 12 min 49 s. ``make test`` now also runs the ECO resume test and its bad copies (1 min 28 s for both, beside the rest)

After release 1.1
=================

These cases were found after release 1.1, when the repository was built again from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - ID
     - Failing case
     - Verdict
     - Fix, or reason for none
     - Covered by
   * - RL-1
     - Release 1.1 passed the whole ``signoff`` run on a build folder reused from earlier runs. Its routed database was run ``route-3``'s, and its four ECO rounds ran with the scripts of four different commits, one of them from a trial's database through ``ECO_RESUME``, so the repository had never built that layout
     - closed
     - The block counts as signed off only after one ``make signoff`` from an empty build folder in a clean clone passes. The README and the integration notes say so until then
     - Run ``clean-2``: one ``make -j3 signoff SIGNOFF_ARGS=--record`` in a clean clone of ``49dfad6`` with an empty build folder and the locked limits beside it built every stage in 3 h 51 min, and its final layout gave SIGNOFF PASS at level ``esf`` (``lock`` passed) with every own check passed. The make was started again at its sign-off step in the clone at ``1f5dbb9``, which changed no stage's input. Run ``clean-1`` had been resumed at later ECO commits, and run ``release-1.2`` was lost with its build folder at the second ECO round
   * - RL-2
     - A clean ``make signoff`` would have taken about 13 hours: detailed routing 2 h 52 min, four ECO rounds of 1 h 30 min to 2 h 30 min each, the final layout, the views and the 81-minute ``signoff`` run
     - fixed
     - The operand trees and global route's margin aim at a routed layout that one ECO round closes, the judge step stops the rounds at the first routed layout that meets every limit, and the router runs on 14 threads with more of M2 and M3 left to it
     - Run record ``operand-trees`` (global route); run ``clean-1``: 2 h 37 min to the end of detailed routing, three ECO rounds of 39 to 43 min of sessions each, the ECO's routing 1 h 18 min (every net, first round), 1 h 34 min (a stopped try and every net, second round) and 42 min (two tries with the other wires kept, third round), the final layout and views 17 min, the ``signoff`` run about 1 h 25 min; about 9 h 50 min in all, not in one run. The ECO's routing limits it (case FP-11); run ``release-1.2`` to the second round's routing: 2 h 23 min to the end of detailed routing (1 h 18 min in the router), first round 31 min of sessions and 1 h 16 min of routing every net, second round 35 min of extraction, judgement and sessions, and a first routing try that stopped after 27 min. Run ``clean-2``: 1 h 16 min to the end of detailed routing (40 min 46 s on 14 threads), two ECO rounds in 2 h 27 min (routing 44 min 54 s for every net, then 17 min for a stopped try and 24 min 26 s with the other wires kept), the final layout and views 8 min, the ``signoff`` run 44 min; 4 h 43 min in all on a machine that ran every stage about twice as fast as run ``clean-1``'s
   * - RL-3
     - The tree-only row of run record ``route-3`` read -809.7 ps of setup and -78.1 ps of hold at FF, but the build folder's log of that tree and a clean rebuild both read -797.5 ps and -50.7 ps
     - fixed
     - The row now gives the log's figures, and the record says what it read before and that the source of the old figures was not found
     - The clean rebuild to global routing at ``2aa018a``, run ``operand-1`` (the same tree stage, -797.5 ps)
   * - RL-4
     - The ECO's routing with the other wires kept stopped with DRT-1231 (a pin without access point) on pins of unchanged flops 1.0 and 2.3 um from new cells: two tries in run ``clean-1``, and again after a full ``pin_access`` with the router's own pin access (``ae8714f``) and without it (``b6117e6``). Both pins had their access points in the database
     - fixed in the flow, each way routed in run ``clean-1``
     - A round that changed more than 1,000 nets drops every signal net's wire and routes each net again from its guides (``flow/eco.tcl``). Routing every net moved hold at FF by up to 8.2 ps and left slew violations at SS on nets that the round had not changed (24 after ``clean-1``'s first round, 8 after its second), so smaller rounds keep the other wires, as in runs ``eco-4`` and ``eco-5``. A stopped try is followed by up to two more with the other wires kept, each dropping the nets of the pins that stopped the tries before, and the nets that stopped earlier rounds from the first try on; every net is routed again only on a fourth try (``7fa5a18``, ``flow/eco_rounds.sh``). The cause inside the router is not found
     - Run ``clean-1``: its first round routed every net with 0 violations and no open net in 1 h 18 min (peak 42.3 GB). The second round's first try (182 nets, the other wires kept) stopped on ``u_refill.u_keystream.entry[18][125]/SE`` again and every net was routed again (the rule of ``2be12de``). The third round's first try, with that pin's net dropped, stopped on ``u_refill.u_keystream.entry[11][116]/SE`` after 2.5 min, and the second, with both nets dropped, routed 38 nets with the other wires kept: 0 violations, no open net, 34 min in the router
   * - RL-5
     - After the routing of every net in run ``clean-1``'s first round, the second round's ``repair_design`` left 14 loads of one net, ``net54840``, over the slew limit (up to 330.3 ps against 320 ps at SS) in each session, so the ECO could not end with every limit met
     - fixed
     - The repair step buffers the loads that ``repair_design`` leaves over the slew limit at their centre, one buffer per net (``1e34afb``). Why ``repair_design`` leaves them is not examined
     - Run ``clean-1``'s second round at ``57edfd7``: ``repair_design`` left the same 14 loads, the load buffer (one BUFx8 at (237.9, 141.5) um) cleared them, 0 slew and capacitance violations, +10.0 ps of setup at SS
   * - RL-6
     - A session stop during the ECO rounds made the same ``make signoff`` run every round again from the routed database: the rounds are one ``make`` target, and in run ``clean-1`` they took 4 to 5 hours, so a clean build that spans two sessions could not end in the second
     - fixed
     - The rounds script keeps the rounds that ended, and starts a round whose hold steps ended at its routing step, where the routed database, its extraction, the flow's scripts and the ECO settings are those of the earlier run (their digest in ``rounds.key``); with any of them changed, every round runs again (``58dd447``, ``flow/eco_rounds.sh``)
     - ``make check-eco-resume`` (in ``make test``): the rounds script with a stand-in for OpenROAD (``tests/eco/stand_in_openroad.sh``) is killed with its process group at each of the 39 steps of a two-round run and started again; each resumed run ends with the run's own final database and runs only the steps from the killed round on, or from its routing step where the round's hold steps had ended, and a changed routed database runs every step again. ``make check-eco-resume-fail`` sees it fail on a copy that never resumes and on one that resumes whatever changed. Run ``release-1.2``, where a session stop cuts it short
   * - RL-7
     - ``make signoff`` of ``f9713dc`` failed on two other machines at ``electrical``: four loads of one net (``_140140_/A``, ``_158230_/B`` and two more) read 321.2 ps of slew at FF in both modes, against 320 ps. The ECO repaired slew only at SS and judged each routed layout against the limit itself on the flow's own extraction, so a routed layout whose loads lay just under the limit there went to sign-off
     - fixed in the flow
     - Each ECO round has slew steps at SS and at FF after its repair step, which give every load within ``ECO_SLEW_MARGIN`` (10%) of the limit a buffer at the centre of its net's such loads, and the judge counts a pin over 310.4 ps (``ECO_JUDGE_SLEW_MARGIN``, 3%) as a miss, so such a layout gets another round (``0c8526a``, ``bcd0c39``). These loads hang on a wire of about 80 um from one buffer, so their slew comes from the wire and is about the same at SS and FF. How the other machines' first ECO round came to leave them under the limit is not known; those runs were not repeated here
     - Run ``clean-3``: the judge of the first round's routed layout found the 14 loads over 310.4 ps at FF and TT (and 24 pins over 320 ps at SS), the second round buffered them, and the final layout gave SIGNOFF PASS with a worst slew of 296.4 ps at SS, 278.1 ps at TT and 275.4 ps at FF
