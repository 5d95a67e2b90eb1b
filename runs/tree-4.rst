=======================================================
Run tree-4: clock taps by region with a repeated spine
=======================================================

The third clock tree of the current RTL, through global routing only.
It starts from the placed database of run ``place-5``, like runs ``route-2`` and ``tree-3``, and runs
``4_1_cts``, ``4_cts`` and ``5_1_grt`` with the scripts of commit ``e3734bf`` (tree) on 4 threads, and, as a
trial, a global route of the ``4_1_cts`` database without repair.
Detailed routing, extraction and sign-off were not run, so every figure below is at placement estimate or at
global route, as its column says.

Cause
=====

In run ``tree-3`` the tree builder started one H-tree from the centre of all sinks.
The root buffer at the pin drove 243 um of unrepeated M6 and M7 to that centre, and four binary branch levels of
about 30 ps each came back out, so that the registers beside the pin were among the latest (391.3 ps at SS on
global routes).
Reading that tree, the path to any register passed eight cells: root, first buffer, four branch levels, a leaf
buffer and a gate copy, and the southwest registers beside the pin were reached through the centre of the die
and back.

Fix
===

``flow/clock_taps.tcl`` cuts the 2,955 sinks of ``clk`` (2,749 clock gates and gate copies, 206 register buffers)
into four columns of equal count by x and each column into three rows of equal count by y.
Each of the 12 regions gets a BUFx16f SLVT tap at the centre of its sinks.
A spine runs from the BUFx24 root buffer at the pin up to the height of the lowest taps (55 um) and then east,
and a rib runs north along each column of taps, so that every tap is reached along a shortest Manhattan path.
BUFx24 SLVT repeaters stand every 100 um along the path, and a BUFx24 rib driver stands where each rib leaves
the spine: two spine repeaters and four rib drivers in all.

The tree builder then runs with ``-clk_nets`` on the 12 tap nets and ``pclk``'s root only, so that it leaves the
spine and ribs alone.
Below each tap it placed a root buffer and two branch buffers ahead of about 16 leaf buffers.
``flow/cts.tcl`` removes the root buffer, moves the tap to its place and lets it drive the two branch buffers.
The leaf buffers are sized up from BUFx12 to BUFx16f.
Balancing follows: delay stages (BUFx4 SLVT) ahead of the taps near the pin bring the mean register arrival of
each tap to that of the latest tap at SS.
These arrivals are estimated with M6's RC on the clock nets, since the differences between taps lie in the
spine and ribs and the flow's average for clock wires gives those twice M6's resistance.
Five stages went in, on the three taps of the west column.

Everything else of ``tree-3`` stands: the gate copies and register buffers, the SRAM clock pins on the register
tree, the ``pclk`` delay stages (10 here), the chain restitch by leaf and gate copy, the ``scan_en`` tree, the
scan port buffers, no buffer on the port wire, and the repair after the tree with its margins.

Stages
======

Clock arrival at SS on global routes (the tree of ``4_1_cts`` routed globally, before repair; excerpt in
``tree-4/tree_stages_grt.txt``), along the path to the latest register, ``u_spill.u_data_slice.skid_data[74]``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Output arrival
     - Stage delay
     - Wire before it
   * - Root buffer at the pin
     - BUFx24
     - 34.6 ps
     - 26.5 ps
     - port
   * - Spine repeater 1 (58.0, 52.1) um
     - BUFx24
     - 78.4 ps
     - 31.0 ps
     - 12.8 ps, 97 um
   * - Spine repeater 2 (158.0, 55.1) um
     - BUFx24
     - 129.4 ps
     - 33.6 ps
     - 17.4 ps, 103 um
   * - Rib driver of column 2 (249.3, 55.1) um
     - BUFx24
     - 181.1 ps
     - 33.2 ps
     - 18.4 ps, 91 um
   * - Tap ``clktap_2_2`` (247.3, 161.7) um
     - BUFx16f
     - 236.2 ps
     - 28.4 ps
     - 26.7 ps, 109 um
   * - Branch buffer of the tree builder
     - BUFx12
     - 271.2 ps
     - 33.5 ps
     - 1.5 ps
   * - Leaf buffer, 16 gate copies
     - BUFx16f
     - 312.9 ps
     - 33.8 ps
     - 8.0 ps
   * - Gate copy, 16 registers
     - ICGx5
     - 358.2 ps
     - 36.5 ps
     - 8.8 ps
   * - Register clock pin
     - SDFHx1
     - 360.5 ps
     -
     - 2.3 ps

Over all 12 taps, the taps' outputs lie between 185.7 and 236.2 ps, the leaf buffers' between 262.6 and 313.0 ps
and the registers' between 289.9 and 360.5 ps (median 321.6 ps, 99th percentile 350.9 ps).
The path has eight cells, as in ``tree-3``, and the path to the far corner is a shortest one.
Its wire takes 104 ps and its cells 256 ps, about 32 ps each.
The spine and ribs (root output to tap input, 395 um) take 173 ps, of which 75 ps is wire, and 153 ps lie
between the tap's input and the register.

The latest registers are now the far ones, in the north of the slice stack behind ``clktap_2_2``, and no
longer those beside the pin.
Balancing left the tap means 21.7 ps apart (297.7 to 319.4 ps with M6's RC; ``tree-4/taps.txt``), since a pad
stage is about 28 ps.

Against runs route-2 and tree-3
===============================

The figures of ``tree-3`` are those of its tree with branch points on the macros (commit ``facb66d``).
Those of ``tree-4`` on global routes come from the tree routed globally before repair, without the hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2``
     - ``tree-3``
     - ``tree-4``
   * - ``clk`` latest sink, SS, placement estimate (limit 350 ps)
     - 371.3 ps
     - 383.2 ps
     - 392.8 ps
   * - ``clk`` latest sink, SS, global routes
     - 377.3 ps
     - 391.3 ps
     - 360.5 ps
   * - ``clk`` latest sink and skew, SS, global routes of ``5_1_grt`` after repair
     - not measured
     - 391.3 ps, 79.9 ps
     - 359.7 ps, 70.0 ps
   * - ``clk`` skew, SS, placement estimate (limit 80 ps)
     - 70.3 ps
     - 72.8 ps
     - 106.0 ps
   * - ``clk`` skew, SS, global routes
     - 74.2 ps
     - 79.9 ps
     - 70.6 ps
   * - ``pclk`` latest sink, SS, global routes
     - 109.7 ps
     - 372.4 ps
     - 349.7 ps
   * - Skew over ``clk`` and ``pclk``, shift mode, SS, global routes
     - 274.1 ps
     - 79.9 ps
     - 70.6 ps
   * - Cells from the pin to the latest register
     - not read
     - eight
     - eight
   * - Setup WNS after the tree's repair, SS (margin)
     - -47.5 ps
     - +7.8 ps (10 ps)
     - -17.2 ps, TNS -50.5 ps (20 ps)
   * - Hold buffers after the tree (margin)
     - 19,803 (20 ps)
     - 2,726 (5 ps)
     - 4,228 (8 ps)
   * - Setup WNS at global route before and after repair, SS
     - not recorded, +2.0 ps
     - not recorded, -10.0 ps
     - -67.7 ps, +4.6 ps (TNS 0.0 ps)
   * - Hold WNS and TNS at global route, FF (not repaired there)
     - -38.3 ps, -2,537 ps
     - -9.1 ps, -42.7 ps
     - -8.1 ps, -177.8 ps
   * - Global-route overflow, use
     - none, 22.43%
     - none, 22.96%
     - none, 23.38%

The repair after the tree ran with the margins of commit ``ad03609`` (setup 20 ps, hold 8 ps, nets of 16 loads
at most, which took 2,431 buffers in ``repair_design``), where ``tree-3`` had 10 and 5 ps and no fanout limit, so
the two rows of repair figures do not compare one to one.
Still, this tree leaves setup and hold worse than ``tree-3`` did: setup -17.2 ps against +7.8 ps, and 4,228 hold
buffers against 2,726.
Part of that follows from the estimate below: repair reads this tree's skew as 106.0 ps, not the 70.6 ps of its
global routes, so it may buffer hold paths that the routes would not need; this was not measured.
At ``4_cts`` hold stands at +6.9 ps at FF and +11.5 ps at SS.
On global routes, setup needed less repair than in ``tree-3`` (-67.7 ps before repair, +4.6 ps after, against
-10.0 ps after), and hold at FF stood at -8.1 ps against -9.1 ps, with a larger TNS (-177.8 against -42.7 ps).

The placement estimate gives every clock wire the flow's fitted average (0.0259 kOhm/um, twice M6's
resistance), which suits the leaf nets on M2 and M3 but not the 395 um of spine and rib on M6 and M7.
So this tree reads 32 ps later at placement estimate than on global routes, where ``tree-3`` read 8 ps earlier,
and its skew reads 106.0 ps there against 70.6 ps on global routes, because the taps were balanced with M6's RC.
The tree is judged on global routes.

Trials on the way
=================

Each trial built the tree from the ``place-5`` database, except the leaf sizes, which were tried on one built
tree in an OpenROAD session; the figures are ``clk``'s latest register or sink at SS.

- The first tree put no stages ahead of the taps and kept the builder's root buffer behind each tap.
  Its path to the latest register at placement estimate read: spine 190 um unrepeated from the pin (71 ps of
  wire), tap 27 ps, the builder's root buffer 23 ps, branch 30 ps, leaf 43 ps, gate copy 37 ps; 426.7 ps in all.
  Its balancing overshot, since it rounded the stage count to the nearest and the stages were later than
  guessed, and raised the taps in turn until their means lay between 430 and 452 ps; it now rounds down and
  reads the arrivals with M6's RC.
- A 6 x 3 grid (about 164 sinks a tap) made the builder build its trees without leaf clusters, up to four
  levels of branch buffers deep; its latest register came 10 ps later than the 4 x 3 grid's (placement
  estimate, before balancing).
- Repeaters every 140 um instead of 100 um (one spine repeater instead of two) gave 357.9 ps and 60.1 ps of skew
  on global routes, against 360.5 and 70.6 ps, but 408.9 ps against 392.8 ps at placement estimate.
  The 100 um spacing was kept.
- With the taps driving their leaf buffers directly (the branch buffers removed as well), the latest sink came at
  378.8 ps at placement estimate against 392.8 ps.
  Global routing of that tree after its repair worked through all 50 extra iterations on the clock nets, gave
  up the non-default rule of ``clk_tap_2_2`` and ``clk_tap_3_2``, and was still removing overflow from the
  signal nets after 26 minutes, when it was stopped; a global route of the same tree before repair was stopped
  after 29 minutes for the same reason.
  The repaired database with the tap nets' non-default rule taken off was still in its extra iterations after
  8 minutes.
  Each tap net then had 17 to 21 loads spread over its region, on M6 and M7 alone; the branch buffers are kept.
- Larger leaf buffers: BUFx16f took 4 ps off the latest register at placement estimate, BUFx24 2 ps.

Stage times and memory
======================

From GNU time around each step, 4 threads, with the main flow's jobs beside it:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - ``4_1_cts``
     - 9 min 16 s
     - 2.3 GB
   * - ``4_cts``
     - 10 min 16 s
     - 2.2 GB
   * - ``5_1_grt``
     - 12 min 29 s
     - 3.6 GB
   * - Global route of ``4_1_cts`` without repair (trial)
     - about 8 min
     - not recorded

Not run or not met
==================

- Clock insertion is not met: 359.7 ps at SS on the global routes of ``5_1_grt`` (360.5 ps on those of the tree
  before repair), against the limit of 350 ps and the aim of 330 ps; skew passes with 70.0 ps.
  That is 31.6 ps earlier than ``tree-3`` (391.3 ps on its ``5_1_grt``) and 17.6 ps earlier than ``route-2``
  (377.3 ps on its global routes).
  The cause, as the tree shows it: the far registers of the slice stack lie about 400 um of Manhattan distance
  from the pin, and from the root buffer's output to the tap's output the path takes 202 ps (three BUFx24
  stages, the BUFx16f tap and 75 ps of M6 and M7 wire), ahead of three more stages of about 34 ps each.
  With SLVT cells at SS, a stage costs about 30 ps, so the path needs one stage fewer or faster wire.
- The taps drove their leaves directly in one trial, which took 14 ps off at placement estimate, but global
  routing of that tree did not converge in the time given; it needs the tap nets routed with fewer loads or
  layers other than M6 and M7 alone (the flow's clock layers, ``flow/layers.tcl``).
- A wider spine is not open: M6 and M7 allow 0.16 um in their width table, but the DRC deck requires each via
  to be as wide as the M6 or M7 wire that it lands on (V5.M6.AUX.2 and V6.M7.AUX.2), which the kit's vias are not.
- Hold at FF on global routes is -8.1 ps (TNS -177.8 ps); it is left to the ECO, as in ``tree-3``.
- Detailed routing, extraction, the ECO, ``make check-clock`` on an extracted layout and sign-off were not run.
  The placement estimate of this tree is 32 ps pessimistic against its global routes, so its extracted figure is
  not known.
- The databases were built from a copy of the scripts whose commands equal those of commit ``e3734bf`` (only
  comments differ, and the grid and spacing came from two trial variables that are now fixed values), with the
  make file's environment.
  ``make cts-tree`` with the committed scripts then gave the same ``4_1_cts`` figures (392.8 ps and 106.0 ps at
  placement estimate, the same slack summary) in 6 min 3 s; ``4_cts`` and ``5_1_grt`` were not repeated with
  ``make``, and ``flow/backend.mk`` does not list ``flow/clock_taps.tcl`` among
  the inputs of ``4_1_cts.odb``.
