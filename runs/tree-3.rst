=======================================================
Run tree-3: clock tree, scan order and hold repair
=======================================================

The second back-end pass of the current RTL, through global routing only.
It starts from the placed database of run ``place-5``, the same as run ``route-2``, and runs ``4_1_cts``,
``4_cts`` and ``5_1_grt`` with ``make`` (``flow/backend.mk``) on 4 threads.
The tree of this record is commit ``911a037`` with the root buffers put back at their pins.
Commit ``facb66d`` adds the ``pclk`` balancing in rounds and lets the tree's branch points stand on the macros;
that tree was also taken through global route, and its figures follow the main tables.
Detailed routing, extraction and sign-off were not run, so every figure below is at placement estimate or at
global route, as its column says.

Cause and fix
=============

Scan order and hold margin.
In run ``route-2`` the chains ran along their bands by x alone, so that neighbours hung on clock-gate copies up
to the tree's skew apart, and hold repair after the tree worked to a margin of 20 ps.
It found 18,514 endpoints under that margin and inserted 19,803 hold buffers (+5.1% area).
``flow/cts.tcl`` now stitches each chain again once the tree is built: the chain keeps its flops, its
``pclk`` head, its lockup latch and its synchroniser pairs, and walks its band leaf by leaf and, within a leaf,
gate copy by gate copy.
Of 18,869 links, 13,589 stay within one gate copy or register buffer, 4,722 within one leaf and 558 cross leaves.
The hold margin is 5 ps until the gap from global route to extraction at FF is measured.
Both changes count.
At FF on ``4_1_cts`` (placement estimate), 4,261 scan inputs of ``route-2`` (its tree and order) lay under 5 ps
and 1,714 under 0 ps; in this run 174 and 66 do, while a 20 ps margin would still catch 15,042 of them.
Hold repair then found 1,226 endpoints and inserted 2,850 buffers (+0.7% area).

Scan ports.
The chains are now stitched after port buffering, so each ``scan_in`` port gets a buffer of its own after the
stitch (``flow/scan.tcl`` for new placements, ``flow/cts.tcl`` for the placed database), and each ``scan_out``
buffer moves to its port.
Hold repair after the tree covers these paths; after global routing the worst ``scan_in`` path has +50.0 ps of
setup slack at SS and none is among the worst hold paths.

``scan_en``.
Placement's repair had buffered ``scan_en`` with 310 buffers, and the 2,566 gate copies took their SE from the
net of their original gate.
``flow/cts.tcl`` removes those buffers once the copies exist and builds a tree by region over the 21,644 SE
pins: 1,092 BUFx6f (up to 32 pins within 30 um), 128 BUFx12f and 16 BUFx16f, driven by the port's own buffer.
Before the repair at global route, the slew report lists 400 pins over Liberty's 320 ps at SS, none of them an
SE pin, against 1,149 in run ``route-2``, 765 of them SE pins; after that repair 2 remain in both runs.

``pclk`` in shift mode.
The tester drives ``clk`` and ``pclk`` from one source in shift mode, and the ``pclk`` tree reached its
registers about 250 ps before ``clk`` reached its own.
Twelve BUFx4 SLVT stages between the ``pclk`` pin and its root buffer now bring the mean ``pclk`` register
arrival to 384.2 ps against 358.8 ps for ``clk`` at SS (placement estimate); commit ``facb66d`` adds the
stages in rounds and reaches 361.5 ps against 358.3 ps.
The flow also keeps the hold checks between the two clocks (``flow/esf.sdc``, flow mode only), so that repair
mends these paths like any other.
After global routing, the worst shift-mode hold path from ``pclk`` to ``clk`` at SS is
``u_apb_bridge.hold_wdata[4]`` to ``taken_wdata[4]`` with +97.7 ps, through four hold buffers of the flow's repair,
against -217.1 ps in the sign-off run of ``route-2`` (extracted).
Its capture register sits behind the late southwest leaf described below, 50 ps after the ``pclk`` register.
``flow/checks/clock_tree.tcl`` now measures the skew over both clocks together in shift mode; on the global
routes of ``route-2`` that item fails with 274.1 ps, which is the check failing on a bad tree.

Clock tree.
With registers and clock gates on one net, the tree builder built two trees and delayed the register tree to the
gate tree (``delaybuf_0_`` and ``clkbuf_regs_0_``).
The 2,071 registers clocked straight from a port now sit in groups behind 212 BUFx6f SLVT buffers, cut like the
gate copies, so that the builder sees only gates and buffers and builds one tree over ``clk``.
The two BUFx12f on the port wire (``wire47079``, ``wire47078``) came from the tree builder's own long-wire repair
of the root net (``-repair_clock_nets``, RSZ-0047 in the ``route-2`` log), not from port buffering or repair before
the tree; the flag is left out.
A BUFx24 SLVT root buffer stands at each clock pin and drives the 243 um to the tree's first buffer unrepeated on
M6 and M7.
The builder moved that root buffer beside its first buffer, which left the port to drive the whole wire (125 ps
at SS), so the script puts it back at the pin.
M6 and M7 allow no width between 0.032 and 0.16 um, so the trunk keeps the default width.

The tree misses its targets, and is later at its tail than the tree of ``route-2``.
Reading the tree (``tree-3/tree_levels.txt``), the path to the latest registers is: root buffer out at 37.6 ps,
trunk and first buffer 98 ps, four branch levels of about 30 ps each, leaf buffers about 58 ps, gate copies about
34 ps.
The latest registers sit at the southwest edge, behind ``clkbuf_leaf_193_clk_root`` at (14.0, 36.7) um, which
hangs on a level-4 buffer at (103.5, 87.5) um: the builder keeps its branch points off the macros, and the
southwest quarter is mostly macros.
Letting the branch points stand on the macros (``-no_obstruction_aware``, then legalised) brought the latest
register from 392.7 to 383.2 ps and the skew from 82.5 to 72.8 ps at SS (placement estimate).
Three BUFx16f repeaters on the trunk made the mean register arrival later (375.3 against 358.8 ps); 32 sinks
within 60 um a BUFx24 leaf buffer took one branch level out, and 16 sinks within 30 um a leaf buffer shortened
the leaves, but both left the mean at 359.1 and 358.4 ps.
The remaining gap to 330 ps needs a tree with fewer stages between the trunk and the leaves than the builder's
binary branching, for example taps placed by script over the core's regions with the builder run below them.

Stages
======

Slack in ps, SS setup and hold, FF hold. TNS in ps.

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
     - -649.0
     - -468,981
     - -57.6
     - -124.6
     - -51.3
     - -27,403
   * - ``4_cts``: after repair
     - placement estimate
     - +7.9
     - 0.0
     - +14.1
     - +193.1
     - +2.9
     - 0.0
   * - ``5_1_grt``: before repair
     - global routes
     - -117.2
     - -12,021
     - +11.0
     - +189.7
     - -6.0
     - -21.1
   * - ``5_1_grt``: after setup repair
     - global routes
     - +3.0
     - 0.0
     - +11.0
     - +189.7
     - -6.0
     - -22.1

Hold is not repaired at global route.
The worst misses there are register paths into SRAM inputs (``u_ctrcache.u_mshr.install_set[5]`` to
``u_ctrcache.u_ctr_tag.u_mem``, -6.0 ps at FF).

With the branch points on the macros (commit ``facb66d``), hold repair after the tree found 1,213 endpoints and
inserted 2,726 buffers, and the tree's repair ended at +7.8 ps setup at SS and +4.1 ps hold at FF.
At global route, setup repair ended at -10.0 ps (TNS -34.6 ps) at SS and hold stood at -9.1 ps (TNS -42.7 ps) at
FF, without overflow (22.96% of the resources).
The clock check there gives 391.3 ps as the latest sink (the clock pin of ``u_ctrcache.u_ctr_tag.u_mem``), 79.9 ps
of ``clk`` skew and 79.9 ps over both clocks in shift mode, so that both skew items pass and the insertion items
fail (``tree-3/clock_check_grt.txt``).
The ``pclk`` insertion item now fails with ``clk``'s, at 372.4 ps, since ``pclk`` is delayed to ``clk``.
Between the two clocks in shift mode, before hold repair at global route, the worst hold is +62.4 ps at SS and
-6.4 ps at FF (``u_apb_bridge.request_toggle`` to its synchroniser), and -2.3 ps at SS from ``scan_in[2]`` to the
first scan input of its chain, which are as small as the misses within one tree.

Against run route-2
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2``
     - ``tree-3``
   * - ``clk`` latest sink, SS, placement estimate (limit 350 ps)
     - 371.3 ps
     - 392.7 ps (383.2 ps with branch points on macros)
   * - ``clk`` latest sink, SS, global routes
     - 377.3 ps
     - 400.5 ps
   * - ``clk`` skew, SS, placement estimate and global routes (limit 80 ps)
     - 70.3 and 74.2 ps
     - 82.5 and 90.2 ps
   * - ``pclk`` latest register, SS, global routes
     - 109.7 ps
     - 395.4 ps
   * - Skew over ``clk`` and ``pclk`` together, shift mode, SS, global routes
     - 274.1 ps
     - 90.2 ps
   * - Hold endpoints under the margin after the tree (margin)
     - 18,514 (20 ps)
     - 1,226 (5 ps)
   * - Hold buffers after the tree, area
     - 19,803, +5.1%
     - 2,850, +0.7%
   * - Setup WNS after the tree's repair, SS
     - -47.5 ps
     - +7.9 ps
   * - Setup WNS at global route after repair, SS
     - +2.0 ps
     - +3.0 ps
   * - Hold WNS and TNS at global route, FF
     - -38.3 ps, -2,537 ps
     - -6.0 ps, -22.1 ps
   * - Slew over 320 ps at global route before and after repair, SS
     - 1,149 and 2
     - 400 and 2
   * - Global-route overflow, use
     - none, 22.43%
     - none, 22.97%
   * - Cells after global routing (legaliser's count)
     - 133,341
     - 117,158
   * - Shift-mode hold from ``pclk`` to ``clk``, SS
     - -217.1 ps (extracted)
     - +97.7 ps (global routes)

Stage times and memory
======================

From GNU time around each step (``flow/backend.mk``, ``esf:`` lines, 4 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - ``4_1_cts``
     - 8 min 8 s
     - 2.2 GB
   * - ``4_cts``
     - 16 min 14 s
     - 2.0 GB
   * - ``5_1_grt``
     - 19 min 45 s
     - 3.3 GB

In ``route-2`` (8 threads) the file times of the databases put about 12 minutes between ``4_1_cts`` and
``4_cts`` and 69 minutes between ``4_cts`` and ``5_1_grt``; its tree was built in a trial folder, so that step's
time is not known.

The detailed router of ``route-2`` (``logs/detail_route.log``) needed 2.7 GB for pin access (9 min, the macros
included) and 4.8 GB through track assignment of 1,238,073 guides.
Its peak of 41.3 GB came in the first routing iteration, which ended with 25,204 violations: memory rose and fell
between 7 and 33 GB within the pass as batches of routing regions were worked.
So the peak follows the work in each region, that is the cells, nets and first-pass violations there, and not
pin access.
The database that this run would hand to detailed routing has 117,158 cells against 133,341, about 16,200
fewer, and a global-route demand of 1,871,134 against 1,827,516.
Its detailed route was not run, so its peak is not measured.

Checks run on this pass
=======================

- ``flow/checks/check_place.tcl`` on ``5_1_grt.odb``: 16 chains with 6 lockup latches, 18,891 flops each on one
  chain, no chain ending on a synchroniser's first stage, 6.6% SLVT, slice registers in place.
- ``tests/scan/run_flush.sh`` on a netlist written from ``5_1_grt.odb`` (without taps) with the rewritten
  chain report: ``SCAN FLUSH PASS``, 256 bits through each chain.
  The first netlist did not compile, because each ``pclk`` delay stage and its output net had one name; commit
  ``01a51df`` names the nets apart, and the netlist of this run was edited the same way for the flush.
- ``signoff run signoff/esf.toml --early`` on the ``place-5`` database with the changed ``flow/esf.sdc``:
  lock, placement, exceptions, constrained and sdc pass (SIGNOFF PARTIAL).

Not run or not met
==================

- Detailed routing, extraction, the ECO, ``make check-clock`` on an extracted layout and sign-off were not run.
- Clock insertion (392.7 ps at placement estimate, 400.5 ps at global route) and skew (90.2 ps at global route)
  are not met, and are later than in ``route-2``.
- The hold margin of 5 ps is a first figure, not the measured gap from global route to extraction at FF.
- The tree of commit ``facb66d`` misses setup by 10.0 ps at global route, where this run's tree passes with
  +3.0 ps.
- The scan flush ran on a global-route netlist, not on a final one.
