=================
Runs of level esf
=================

Each row is one run of the flow on the full-size block (``DIGIT_W`` = 128).
Slack is setup at SS (0.63 V, 100 C) and hold at FF unless a column says otherwise.
Placement figures use placement parasitics and ideal clocks, with derates and uncertainty in.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, area
   * - ``place-1``
     - working tree of 19:26, before the first RTL commit
     - placement and repair
     - -573 ps
     - not recorded
     - not recorded
     - none
     - not run
     - 112,631 cells after repair
   * - ``place-2``
     - working tree of 20:45 (close to commit ``3b08d95``)
     - placement and repair
     - -254.4 ps
     - -203.1 ns
     - -10.2 ps
     - none
     - not run
     - 104,791 cells at synthesis
   * - ``place-3``
     - working tree of 21:25 (between ``ab9e207`` and ``a48424e``)
     - placement and repair
     - -2.0 ps
     - -6.2 ps
     - -10.6 ps
     - none
     - not run
     - 109,210 cells at synthesis, 23,994 um2 with macros
   * - ``place-4``
     - RTL ``570a062``, flow ``cf9f6aa``
     - placement and repair
     - -0.7 ps
     - -1.1 ps
     - -10.5 ps
     - none
     - not run
     - 108,513 cells at synthesis, 109,514 after repair
   * - ``place-5``
     - commit ``08d31c6`` (RTL ``570a062``), clean clone, ``make ci-place`` as CI runs it
     - placement and repair, own checks, early sign-off
     - -0.7 ps
     - -1.1 ps
     - -10.5 ps
     - none
     - not run
     - 108,513 cells at synthesis, 111,946 after repair
   * - ``route-1``
     - trial back end on the ``place-1`` database
     - global route (detailed route stopped for memory)
     - -368.8 ps
     - -717.9 ns
     - -26.2 ps
     - none
     - not run
     - 2,371 clock-gate copies added by the tree step

   * - ``route-2``
     - RTL ``570a062``; tree ``6eaafff``, routing ``d2f83ea`` and later; from the ``place-5`` database
     - detailed route (see the record)
     - +2.0 ps at global route
     - 0.0 ps at global route
     - -38.3 ps at global route
     - none
     - see the record
     - 2,566 clock-gate copies, 19,803 hold buffers after the tree
   * - ``tree-3``
     - RTL ``570a062``; tree ``911a037`` with the root buffers at the pins; from the ``place-5`` database
     - global route
     - +3.0 ps at global route
     - 0.0 ps at global route
     - -6.0 ps at global route
     - none
     - not run
     - 117,158 cells after global route; 2,850 hold buffers after the tree
   * - ``rtl-freeze``
     - select copies for the slice stack, no input port into a clock-gate enable (commit ``5772163``)
     - placement and repair
     - -0.5 ps
     - -2.3 ps
     - -9.9 ps
     - none
     - not run
     - 111,667 cells at synthesis, 112,492 after repair
   * - ``tree-4``
     - RTL ``570a062``; tree ``e3734bf`` (taps by region on a repeated spine); from the ``place-5`` database
     - global route
     - +4.6 ps at global route
     - 0.0 ps at global route
     - -8.1 ps at global route
     - none
     - not run
     - 4,228 hold buffers after the tree
   * - ``route-3``
     - RTL freeze ``87fe322``; placement of commit ``91c6bb2``, tap tree and routing of commit ``e337a46``, ECO of
       commit ``a730128``
     - detailed route and whole ``signoff`` run; the ECO's routing step stopped (DRT-0206)
     - -45.1 ps in ``signoff`` (routed, without the ECO); 0.0 ps after the ECO's repair on the flow's
       extraction; +14.5 ps at global route
     - -2.29 ns in ``signoff``
     - -20.7 ps in ``signoff``; +3.0 ps after the ECO's hold steps
     - none
     - pass (signoff's sample of 131 of 651 windows); router: 0 violations
     - 110,327 cells at synthesis, 119,307 after global route; 2,925 hold buffers after the tree
   * - ``eco-2``
     - the routed layout of ``route-3``; ECO of commit ``067083a``, final layout at ``eee132b``
     - ECO routed (second try), final layout, whole ``signoff`` run; 113 nets left without wires
     - +4.1 ps before the ECO routed again, -5.1 ps on the final layout (flow's extraction, unrouted nets
       without wire parasitics)
     - -5.1 ps on the final layout (flow's extraction)
     - +3.0 ps before routing, +2.0 ps at FF on the final layout (flow's extraction)
     - none
     - router: 0 violations; LVS: 138 of 121,186 nets open
     - 1,526 new, resized or moved cells; 2,781 nets routed again
   * - ``eco-3``
     - the routed layout of ``route-3``; ECO of commits ``64bc44f`` (sessions, first routing try) and ``5399248``
       (resumed routing step)
     - ECO routed (second try, after DRT-1231), no open net, final layout; record run
     - +4.1 ps before routing, -45.0 ps on the final layout (flow's extraction)
     - -262.5 ps on the final layout (flow's extraction)
     - +3.0 ps before routing; +1.3 ps at FF in func and +0.8 ps in shift on the final layout (flow's extraction)
     - none
     - router: 0 violations; opens step: no open net
     - 2,081 new, resized or moved cells; 3,613 nets routed again
   * - ``release-1.0``
     - commit ``1046109`` (the layout of ``eco-3``), clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - release run: SIGNOFF FAIL (26 passed; slack and electrical fail, since a release allows nothing open)
     - -45.0 ps
     - -262.5 ps
     - +1.3 ps
     - none
     - signoff: pass
     - 120,406 cells, 18,241.1 um2
   * - ``eco-4``
     - the final layout of ``eco-3``; second ECO round of commit ``8b5af1a`` (``ECO_RESUME=round2``)
     - ECO routed, no open net, final layout; record run at ``a0fd2bb``: SIGNOFF FAIL on hold
     - +15.1 ps before routing, +15.2 ps on the final layout (signoff)
     - 0 ps
     - -2.2 ps at FF in func and shift, 2 endpoints (signoff)
     - none
     - router: 0 violations; signoff: pass
     - 136 new, resized or moved cells; 230 nets routed again; 120,522 cells, 18,258.4 um2
   * - ``eco-5``
     - the final layout of ``eco-4``; third ECO round of ``0d25167`` (its trial's sessions, then its routing
       step), fourth round of ``4912588`` (``ECO_RESUME=round4``)
     - ECO routed twice, no open net, final layout; record run at ``1bb0b37``: SIGNOFF PASS, every own check
       passes (clock insertion 342.6 ps at SS)
     - +15.2 ps before routing, +14.8 ps on the final layout (signoff)
     - 0 ps
     - +6.0 ps at FF before routing, +2.2 ps at FF in func and shift on the final layout (signoff)
     - none
     - router: 0 violations (both rounds); signoff: pass
     - 14 and 180 new, resized or moved cells; 25 and 341 nets routed again; 120,706 cells, 18,272.7 um2
   * - ``release-1.1``
     - commit ``eb35b63`` (the layout of ``eco-5``), clean clone, ``make signoff SIGNOFF_ARGS=--release``
     - release run: SIGNOFF PASS (28 passed, record check among them), every own check passes
     - +14.8 ps
     - 0 ps
     - +2.2 ps
     - none
     - signoff: pass
     - 120,706 cells, 18,272.7 um2
   * - ``operand-1``
     - frozen RTL; ``3_2_scan`` of ``route-3``; operand trees (12 loads in 60 um, 8 leaves in 200 um), global
       route's repair margin 24 ps
     - global route (trial)
     - -66.6 ps before repair, +15.0 ps after (global route)
     - 0 ps after repair
     - -22.1 ps at FF (global route)
     - none (26.53%)
     - not run
     - 128,437 cells at global route
   * - ``operand-2``
     - as ``operand-1``, with trees of 10 loads in 50 um and 8 leaves in 150 um
     - global route (trial)
     - -88.2 ps before repair, +19.9 ps after (global route)
     - 0 ps after repair
     - -35.4 ps at FF (global route)
     - none (26.64%)
     - not run
     - 129,025 cells at global route
   * - ``layers-1``
     - the tree of ``operand-1``, global route with the layer adjustments of ``esf_set_adjustments``
     - global route (trial)
     - -88.2 ps before repair, +18.4 ps after (global route)
     - 0 ps after repair
     - -6.4 ps at FF (global route)
     - none (27.88%)
     - not run
     - as ``operand-1``
   * - ``clean-1``
     - clean clone of ``d35d015``, empty build folder, ``make -j3 signoff``; from the ECO on, the clone at
       ``b24d917`` (CI and documents only) with ``SIGNOFF_ARGS=--record``, then at ``ae8714f``, ``b6117e6``,
       ``efd8dd6``, ``2be12de``, ``57edfd7`` and ``17781b8`` (ECO only), resumed with ``ECO_RESUME``
     - final layout after three ECO rounds; whole ``signoff`` run with ``--record``: SIGNOFF PASS, every own
       check passed
     - +18.4 ps at global route; -14.0 ps routed (flow extraction); +10.4 ps in sign-off
     - -95.8 ps routed; 0 in sign-off
     - -6.4 ps at FF at global route; -19.3 ps routed; +6.1 ps at FF in sign-off
     - none (27.88%)
     - 0 violations, 0 of 124,220 signal nets open
     - 2,618, 183 and 38 nets routed again by the three rounds (every net in the first two)
   * - ``release-1.2``
     - clean clone of ``58dd447``, empty build folder, locked limits beside it,
       ``make -j3 signoff SIGNOFF_ARGS=--release``; resumed by the same command after each stop
     - second ECO round's routing (not finished)
     - +18.4 ps at global route; -14.0 ps routed (flow extraction)
     - -95.8 ps routed
     - -6.4 ps at FF at global route; -19.3 ps routed
     - none (27.88%)
     - 0 violations after detailed routing and after the first round's routing
     - as ``clean-1`` so far; 2,617 nets in the first round (every net), 182 in the second

   * - ``clean-2``
     - clean clone of ``49dfad6``, empty build folder, locked limits beside it,
       ``make -j3 signoff SIGNOFF_ARGS=--record``; from the sign-off step, the clone at ``1f5dbb9`` (own checks
       of the final layout only)
     - final layout after two ECO rounds; whole ``signoff`` run with ``--record``: SIGNOFF PASS, every own
       check passed
     - +18.4 ps at global route; -14.0 ps routed (flow extraction); +10.0 ps in sign-off
     - -95.8 ps routed; 0 in sign-off
     - -6.4 ps at FF at global route; -19.3 ps routed; +5.5 ps at FF in sign-off
     - none (27.88%)
     - 0 violations, 0 of 124,200 signal nets open
     - 2,617 and 183 nets routed again by the two rounds (every net in the first); 122,857 cells, 18,730.6 um2
   * - ``clean-3``
     - clean clone of ``f9713dc``, empty build folder, locked limits beside it,
       ``make -j3 signoff SIGNOFF_ARGS=--record``; from the ECO on, the clone at ``bcd0c39`` (the ECO's slew
       steps and the judge's slew margin)
     - final layout after two ECO rounds; whole ``signoff`` run with ``--record``: SIGNOFF PASS, every own
       check passed; worst slew 296.4 ps at SS, 275.4 ps at FF
     - as ``clean-2``: +10.0 ps in sign-off
     - 0 in sign-off
     - +5.5 ps at FF in sign-off
     - none (27.88%)
     - 0 violations, every net routed
     - the first round's routed layout had 14 loads over 310.4 ps at FF, which the second round buffered; the
       same layout as ``clean-2`` (122,857 cells)

The largest displacement of a scripted slice register from its site (placement report, ``make placement-report``,
limit 2 um) is 0.000 um on 2,432 registers in the final database of ``route-2``, and 0.000 um on 2,488 registers
after the repair of ``route-3``.

Records:

- ``place-1.rst``: the first placement and the RTL paths that it showed.
- ``place-2.rst``: the RTL fixes of the first round and what remained.
- ``place-4.rst``: the placement that meets the target, with its report excerpts in ``place-4/``.
  Run ``place-5`` repeated it from a clean clone with the same figures.
- ``route-1.rst``: the trial clock tree and routing pass.
- ``route-2.rst``: the first full back-end pass of the current RTL: tree, routing, final layout and sign-off.
- ``rtl-check.rst``: why the ``rtl`` check of ``route-2`` failed (a state register recoded one-hot under its
  own name), the synthesis fix, and three registers that the RTL loads only with a constant 1.
- ``tree-3.rst``: one tree over gates and register buffers, chains stitched by leaf, ``scan_en`` tree, ``pclk``
  delayed to ``clk``, hold margin 5 ps; through global route, with report excerpts in ``tree-3/``.
- ``rtl-freeze.rst``: copies of the selects that fan out along the slice stack, and no input port into a
  clock-gate enable, synthesised and placed.
- ``tree-4.rst``: clock taps over a 4 x 3 grid of regions, fed by a repeated spine and ribs from the pin, the
  tree builder below the taps only; latest sink 360.5 ps at SS on global routes, with excerpts in ``tree-4/``.
- ``eco-2.rst``: the second ECO on the routed layout of ``route-3``, what changed in it and why, its steps, the
  routing step's two tries, the final layout and its opens; the picture and excerpts in ``eco-2/``.
- ``eco-3.rst``: the third ECO on the routed layout of ``route-3``: box guides, the opens and mend steps, the
  routing step's stop on DRT-1231 and its resumed try, the final layout and its record run; the picture and
  excerpts in ``eco-3/``.
- ``eco-4.rst``: the second ECO round on the layout of ``eco-3``: its trials, the trim and skew steps, routing,
  the final layout and its record run; the picture and excerpts in ``eco-4/``.
- ``eco-5.rst``: the third and fourth ECO rounds on the layout of ``eco-4``: the latest clock sinks and their
  causes, the fourth round's trim step, routing, and the record run that gave SIGNOFF PASS; the picture
  and excerpts in ``eco-5/``.
- ``release-1.0.rst``: the release run of release 1.0 on the layout of ``eco-3``, its verdict and the own
  checks; the log excerpt in ``release-1.0/``.
- ``release-1.1.rst``: the release run of release 1.1 on the layout of ``eco-5``, its verdict and the own
  checks; the log excerpt in ``release-1.1/``.
- ``clean-1.rst``: the first build from an empty build folder with one command: each stage's time and peak,
  detailed routing on 14 threads against ``route-3``, the routed layout, the three ECO rounds, the tries of
  their routing, the final layout's sign-off figures and the times; the picture and excerpts in ``clean-1/``.
- ``release-1.2.rst``: the release build from an empty build folder at one commit: each stage's time and
  peak, the ECO rounds and their routing tries, and where each stop cut it short.
- ``clean-2.rst``: the block rebuilt from an empty build folder and signed off in 4 h 43 min: each stage's
  time and peak, the two ECO rounds and their routing tries, the sign-off figures against ``clean-1``, the
  own checks of the final layout and the restarts of the make; the picture and excerpts in ``clean-2/``.
- ``clean-3.rst``: the block rebuilt with the ECO's slew steps and the judge's slew margin: each stage's time
  and peak, the two ECO rounds and their judgements, the sign-off figures and slew at each corner; the
  picture and excerpts in ``clean-3/``.
- ``operand-trees.rst``: where the gap between global route and the extracted layout of ``route-3`` arises,
  and the trial passes ``operand-1``, ``operand-2`` and ``layers-1`` of the operand trees and the global
  router's layer adjustments.
- ``route-3.rst``: the frozen RTL through placement, the tap tree, global and detailed routing and the ECO,
  with the two faults of the clock estimates that it showed and the clock on the extracted layout; excerpts
  and the placement picture in ``route-3/``.

History of the first full pass
==============================

RTL and front end
-----------------

The RTL was frozen at full size at commit ``87fe322``. It carries the fixes of design review findings DR-1 to
DR-10, the six cases of the second review and the completion review CR-1 to CR-4. It also carries the RTL cases
of the first full pass, which are register copies of the selects along the slice stack (FP-1), a spill's
completion after its counter commit (FP-2), no input port into a clock-gate enable (FP-3), and known control
outputs after reset. The reference model, the bench vectors and the protocol models were run again after the
completion change. The testbench passes its twelve runs, measures 130 cycles a segment mixed, spill-only and
refill-only and 8 cycles of verify latency, and catches the two mutants that had survived earlier.

Back end of the frozen RTL
--------------------------

The back-end cases of the first full pass were first judged at global route. Chains stitched by leaf took the
hold buffers from 19,803 to 2,726 (run ``tree-3``), ``pclk`` was balanced to ``clk`` for shift mode, the scan
ports were buffered, and ``scan_en`` was built as a tree by region. The estimates were fitted to the extraction
(run record ``correlation``), and the cause of the failing ``rtl`` check was found (run record ``rtl-check``).

Run ``route-3`` took the frozen RTL through placement, the tap tree and global routing with setup met at SS
(+14.5 ps after repair), then through detailed routing. On its routed layout without the ECO, the whole
``signoff`` run read -45.1 ps of setup at SS, and ``make check-clock`` read 347.3 ps of insertion and 83.5 ps of
skew at SS. The same run showed that the ``rtl`` check matches every register (FP-10), that every port has its
buffer (FP-7) and that shift mode meets hold at SS (FP-6). DRC, LVS, the scan flush, the four-state test of the
netlist and the placement report (0.000 um) passed there. The hand-off models, with the derates and an early
model per corner, lay within 10 ps of the flat block at every input and at three of five output groups.

ECO routing
-----------

The ECO's routing step of run ``route-3`` stopped with DRT-0206 and wrote no database. Run ``eco-2`` ran the ECO
of commit ``067083a`` on the same routed layout, and its final layout had 138 open nets. Of these, 113 had no wire (91 that the incremental global route gave no guides, and 22
of unchanged cells that the router dropped without a message), and 25 were partly connected. The routing step
now gives unguided nets a box guide. An opens step lists the nets without a wire or partly annotated after
routing (138 on run ``eco-2``'s layout, none on run ``route-3``'s), and a mend step routes them again.

Run ``eco-3`` ran the ECO of commit ``64bc44f``. Its first routing try stopped with DRT-1231 on an unchanged
flop's SE pin after 1 h 30 min. The rounds script of commit ``5399248`` takes the nets of such pins from the
router's log and routes again with their wires dropped, and the resumed try routed 3,613 nets with no violation
and no open net. The causes of DRT-0206, DRT-1231 and the nets dropped on unchanged cells were not found.

Release 1.0
-----------

Setup on run ``eco-3``'s final layout read -45.0 ps at SS against +4.1 ps before the ECO routed again, because
one wire buffer's net extracted at 30.4 fF against its 19.3 fF estimate. The layout also had 3 slew misses at SS,
and its latest ``clk`` sink was at 350.0 ps at SS against the own check's 350 ps, with 78.4 ps of skew. Release
1.0 (commit ``1046109``) is this layout. Its release run in a clean clone gave SIGNOFF FAIL on setup and slew,
both pending then (run record ``release-1.0``).

Second to fourth ECO rounds and release 1.1
-------------------------------------------

Run ``eco-4`` ran the second ECO round on run ``eco-3``'s layout. Its skew step, which delays the clock of
registers that sizing cannot reach, met setup (+15.2 ps at SS), and its repair step met the slew limit (FP-4,
FP-8). Two scan links then missed hold at FF by up to 2.2 ps, and one register behind its own setup delay buffer
arrived at 350.6 ps. Run ``eco-5`` ran the third round, which mended the hold misses (FP-5), and the fourth,
whose trim step took the latest ``clk`` sink from 350.6 ps to 342.6 ps at SS (FP-9). The trim step takes out
setup delay buffers that later sizing made needless, sizes those of one clock gate together, and hangs a clock
gate on a nearer leaf of its branch. Runs ``eco-3`` and ``eco-4`` keep the figures of their layouts in their
records.

The record run of run ``eco-5``'s layout at commit ``1bb0b37`` gave SIGNOFF PASS with every own check passing,
and so did the release run of release 1.1 (commit ``eb35b63``, run record ``release-1.1``). Both ran in clean
clones that reused run ``eco-5``'s build folder, so they rebuilt only the final layout, the views and the checks.
The four rounds of that layout ran with the scripts of different commits, as the run table gives, and no clean
``make signoff`` from an empty build folder has been run.

CI
--

CI stops after global placement and scan stitching, and took 43 minutes in a clean clone at commit ``21b5f2f``.
Synthesis runs its two ORFS targets one after the other, because under ``make test``'s ``-j 3`` they had run side
by side and failed. ``.ci/run`` then passed in a clean clone with an empty HOME at ``eee132b`` (58 minutes beside
a whole ``signoff`` run) and at ``1bb0b37`` (45 minutes beside the release run of release 1.1).

Clean build up to global routing
--------------------------------

A clean build of release 1.1's scripts from an empty build folder was stopped at the start of detailed routing,
to save time. Synthesis gave 110,327 cells in 4 minutes, and every figure up to global routing equals run ``route-3``'s:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Hold WNS
     - Resources used
     - Wall time
   * - Placement and repair
     - -0.8 ps, -2.2 ps
     - -12.0 ps at FF
     - 23.71%
     - 29 min from the start
   * - Tree and repair
     - -31.5 ps, -590.7 ps
     - +24.0 ps at SS, +7.4 ps at FF
     - not reported
     - 7 min 10 s (tree), 7 min 37 s (repair)
   * - Global route and repair
     - +14.5 ps
     - -20.3 ps at FF (TNS -373.0 ps)
     - 25.66%, no overflow
     - 18 min 15 s, peak 3.5 GB

By the stage times of the run records, a whole clean build takes about 13 hours. Detailed routing took
2 h 52 min in run ``route-3``, and each of the four ECO rounds took 1 h 30 min to 2 h 30 min.
