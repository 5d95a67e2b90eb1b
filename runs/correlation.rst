======================================================
Correlation of the estimates with the extracted layout
======================================================

Run ``route-2`` showed +2.0 ps of setup slack at SS after global routing and its repair, and sign-off's
extracted layout showed -100.2 ps (215 endpoints).
This record measures where that gap arises, mends the wire model of the estimates, and gives the margins
that the repair steps and the ECO need.

How it was measured
===================

``make correlation`` (``flow/correlation.tcl``, ``flow/correlation_table.tcl``) ran on the databases of run
``route-2``: ``5_1_grt.odb`` for the estimates, ``5_2_route.odb`` (the same netlist and placement) with
sign-off's ``SS.spef`` and ``FF.spef`` as the reference, and with the flow's own ``5_2_route.spef``.
Each corner ran in an OpenROAD session of its own, in functional mode, with the committed SDC as sign-off
reads it.

The reference session picks the 20 worst setup paths at SS and the 20 worst hold paths at FF (one per
endpoint). Every other view times exactly these paths again, forced through the same pins and transitions.
The views are:

- ``placement``: ``estimate_parasitics -placement``, the model of the tree's repair (``flow/cts_repair.tcl``)
- ``global_route``: ``estimate_parasitics -global_routing``, the model of global route's repair (``flow/route.tcl``)
- ``flow``: the flow's own extraction (``flow/eco.tcl``, step ``extract``)

The gap of a path is its slack in the view minus its slack with sign-off's SPEF, so a positive gap is an
optimistic estimate. It is split point by point into classes:

.. list-table::
   :header-rows: 1

   * - Class
     - What it holds
   * - clock
     - clock arrival at launch and capture, and the reconvergence credit
   * - layer RC
     - net delays on nets of fewer than 10 pins that the global route takes as 10 um or longer
   * - detour
     - nets whose routed length exceeds 1.15 times their global route plus 5 um
   * - pin access
     - nets that the global route takes as shorter than 10 um, so that most of their wire reaches pins
   * - fanout
     - nets of 10 pins or more
   * - slew
     - cell delays whose load agrees within 5% (the difference comes from the input slew), and the setup or hold time

A cell delay whose load differs by more than 5% goes to the class of the net that it drives.
Route lengths come from ``report_wire_length`` on the routed database.

Layer RC was fitted separately (``flow/fit_layer_rc.py``): a least-squares fit of each net's extracted
capacitance and summed resistance from sign-off's ``SS.spef`` against its routed length on each layer and its
vias, read from ``6_final.def``, for 25,817 signal nets and 2,938 clock nets longer than 5 um.

The flow's extraction
=====================

The flow's ``5_2_route.spef`` equals sign-off's ``SS.spef``: over 137,006 nets the total capacitance
(184,171 fF) and the summed resistance agree to the last digit, and both corners' paths have a gap of 0.0 ps.
The ECO's own extraction therefore needs no margin of its own.

Layer RC and the clock tree's wires
===================================

.. list-table:: Fitted to the extraction, against the kit's ``setRC.tcl``
   :header-rows: 1

   * - Layer
     - Resistance, kohm/um (kit)
     - Capacitance, fF/um (kit)
     - Signal wire, um
     - Clock wire, um
   * - M2
     - 0.0297 (0.0462)
     - 0.181 (0.185)
     - 130,426
     - 16,476
   * - M3
     - 0.0313 (0.0363)
     - 0.162 (0.154)
     - 305,463
     - 28,326
   * - M4
     - 0.0180 (0.0203)
     - 0.184 (0.189)
     - 213,099
     - 9,646
   * - M5
     - 0.0190 (0.0193)
     - 0.170 (0.172)
     - 125,185
     - 1,308
   * - M6
     - 0.0119 (0.0119)
     - 0.168 (0.176)
     - 94,427
     - 5,375
   * - M7
     - 0.0125 (0.0125)
     - 0.179 (0.147)
     - 8,803
     - 3,848

The cuts came out at 17.7, 17.7, 17.7, 12.2, 12.2 and 8.6 ohm (V1 to V6), against the kit's 17.2, 17.2,
17.2, 11.8, 11.8 and 8.2.
The clock nets do not run where the estimate put them: 70% of the tree's wire lies on M2 and M3, in the leaf
nets, and 14% on M6 and M7. Averaged over the layers as routed, clock wires have 0.0259 kohm/um and
0.163 fF/um, against M6's 0.0119 and 0.176 that the placement estimate used, and signal wires 0.0238 and
0.172 against the platform's 0.0323 and 0.173.

``esf_set_rc`` (``flow/setup.tcl``) now sets the fitted layer values and these averages.

Results
=======

.. list-table:: Gap on the 20 worst paths, ps (average per path; classes sum to the average)
   :header-rows: 1

   * - Check, view
     - Wire model
     - Worst, reference
     - Worst, view
     - Gap, average
     - Gap, largest
     - clock
     - layer RC
     - pin access
     - fanout
     - slew
   * - setup SS, placement
     - kit
     - -100.2
     - 48.9
     - 154.1
     - 167.6
     - 2.6
     - 1.5
     - 10.8
     - 121.5
     - 17.5
   * - setup SS, placement
     - fitted
     - -100.2
     - 73.7
     - 178.6
     - 195.3
     - -1.1
     - 3.8
     - 12.8
     - 143.1
     - 20.1
   * - setup SS, global route
     - kit
     - -100.2
     - 6.2
     - 99.7
     - 111.4
     - 4.2
     - 2.5
     - 12.6
     - 69.9
     - 10.5
   * - setup SS, global route
     - fitted
     - -100.2
     - 23.7
     - 118.0
     - 130.4
     - 5.0
     - 2.9
     - 16.6
     - 83.6
     - 9.9
   * - hold FF, placement
     - kit
     - -46.7
     - -34.0
     - 9.3
     - 16.4
     - 8.4
     - 0.5
     - 0.0
     - 0.0
     - 0.3
   * - hold FF, placement
     - fitted
     - -46.7
     - -54.8
     - -2.8
     - 7.7
     - -3.2
     - 0.3
     - -0.1
     - 0.0
     - 0.2
   * - hold FF, global route
     - kit
     - -46.7
     - -48.0
     - -1.4
     - 6.2
     - -2.6
     - 0.8
     - 0.5
     - 0.0
     - -0.1
   * - hold FF, global route
     - fitted
     - -46.7
     - -48.0
     - -1.6
     - 5.2
     - -2.6
     - 0.6
     - 0.5
     - 0.0
     - -0.1

No net on these paths was detoured by its total length: every routed net is shorter than its global route
(``net44374``: 92.1 um routed, 109.4 um globally), so that column is zero throughout and left out above.
The flow's extraction has a gap of 0.0 in every row.

In functional mode at SS the design's worst setup slack reads +13.9 ps with the placement estimate and
+2.0 ps with the global-route estimate under the kit's wire model, and +17.0 ps and +10.0 ps under the fitted one.

Cause of the setup gap
======================

All 20 setup paths start at ``u_refill.cipher_read[0]`` and cross three nets of 44 to 48 loads, each driven
by a BUFx16f (``net44378``, ``net44376``, ``net44374``). Their wire capacitance agrees with the extraction
within 15%, but the wire delay to the far loads does not:

.. list-table:: Worst path, wire delay at the far load, ps
   :header-rows: 1

   * - Load
     - Extracted
     - Global route (kit)
     - Placement (kit)
   * - ``load_slew44382/A``
     - 39.5
     - 27.5
     - 19.8
   * - ``load_slew44380/A``
     - 54.4
     - 29.3
     - 22.8
   * - ``_120742_/C``
     - 47.6
     - 27.0
     - 19.8

The routed tree chains the loads of such a net. From ``load_slew44380/Y`` to ``_120742_/C`` the extracted
path has 2,966 ohm, about the whole 92 um of the net's M3 wire, for 38.6 um of direct distance; the estimates
reach the load along a Steiner tree. The slow slew at the far loads adds about 20 ps more in the next cell
(``_120742_``, OA211x2: 106.1 ps extracted, 85.6 ps estimated), which the slew class holds.
The fitted layer RC lowers the resistance of M2 to M4, so it widens this gap by 18 to 25 ps: the kit's higher
resistance had hidden part of it. The gap is a shape of the route, not a layer value, and no wire model of
the estimator removes it.

Margins
=======

Hold at FF is estimated within 8 ps on every path by both estimates with the fitted model, and the clock
class falls from 8.4 to -3.2 ps at the tree's repair. The margins are the largest gap measured:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup margin at SS
     - Hold margin at FF
   * - Tree's repair (placement estimate)
     - 36 ps outside high-fanout nets, 196 ps through them
     - 8 ps
   * - Global route's repair
     - 35 ps outside high-fanout nets, 131 ps through them
     - 6 ps
   * - ECO (flow's extraction)
     - 0 ps
     - 0 ps measured; 3 ps kept for nets that the ECO splits

The setup figures outside high-fanout nets are the average gap less its fanout class (178.6 - 143.1 and
118.0 - 83.6, rounded up). A uniform margin of 131 or 196 ps on every path would over-repair the whole
block for three nets, so these nets are better split before routing (a fanout limit for ``repair_design``).

What was not measured
=====================

- The 20 setup paths share one start point and its three high-fanout nets; paths elsewhere were not
  sampled, so the figures outside those nets rest on 20 paths of one kind.
- Each cell delay goes wholly to one class by the 5% load rule; a cell whose load and input slew both
  changed is counted under its net.
- The resistance from driver to load in the estimates was not read out; the chained route is shown from
  the extracted side only.
- The fitted clock model puts the latest ``clk`` arrival 30 to 35 ps later than extracted at FF (hold path 0:
  capture clock 274.6 ps against 239.2 ps), because the M2 and M3 average is applied to the tree's trunk too.
  Arrival differences, which decide slack, agree better than with M6.

ECO trial on the routed database
================================

``flow/eco.tcl`` ran one round on ``5_2_route.odb`` of run ``route-2`` with the flow's ``5_2_route.spef``,
up to, not including, detailed routing (``make eco-trial``, 4 threads, one session at a time). The repair
step and the functional hold steps ran under ``make eco-trial``. The first shift-mode session then found
only 2 failing endpoints where sign-off finds 66: with ``scan_en`` tied to 1, OpenSTA passes no clock edge
through the kit's ICG cells, so every gated register went untimed. The shift sessions now leave ``scan_en``
free, and the shift steps, the legalisation and the reports were run again from the saved functional
database with the same settings as ``flow/eco_rounds.sh``.

.. list-table:: One round, hold margin 3 ps
   :header-rows: 1

   * - Step (corner, mode)
     - Before
     - Inserted or changed
     - After, in the step's session
   * - repair (SS, scan_en free)
     - setup -100.2 ps, 299 slew violations
     - 6 scan-port buffers; ``repair_design``: 97 buffers on 62 nets; setup repair: 11 buffers in,
       8 out, 32 cells resized (31 of them Vt swaps), 8 pin swaps, 1 clone
     - setup +0.3 ps, 5 slew violations (``scan_en`` SE pins, 320 to 323 ps)
   * - hold (FF, func)
     - -46.7 ps, 547 endpoints under 3 ps
     - 674 delay buffers in two rounds
     - +3.0 ps
   * - hold (SS, func)
     - +16.5 ps
     - none
     - +16.5 ps
   * - hold (SS, shift)
     - -217.1 ps (51 endpoints)
     - 469 delay buffers in three rounds
     - +3.4 ps
   * - hold (FF, shift)
     - -65.2 ps (85 endpoints)
     - 332 delay buffers in three rounds
     - +3.0 ps
   * - legalisation
     -
     - 1,622 cells new, resized or moved (max 16.9 um); 2,382 nets to route again
     -

Fresh sessions on the edited database, before legalisation, read:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS, TNS
     - Hold WNS, TNS
     - Slew and capacitance violations
   * - SS, func
     - -99.3 ps, -5,662.9 ps (before: -100.2, -7,252.7)
     - +21.2 ps
     - 132
   * - FF, func
     - +201.0 ps
     - -5.1 ps, -10.3 ps
     - 22

Two effects show here. A delay buffer takes a load off its driver, so the driver's other loads arrive
earlier: the functional FF hold of +3.0 ps fell to -5.1 ps after the shift steps, and a round now ends with
another functional FF pass (not run yet). The setup figure does not hold in a fresh session either. The repair session times the nets that it changes with
placement parasitics, which this record finds 120 to 180 ps optimistic on the high-fanout nets that these
paths cross. A fresh session reads the old extraction onto nets whose loads have changed.
The 132 slew violations are of the same kind: the inputs of new ``repair_design`` buffers sit on nets that
keep their old name and their old, longer extracted wire.
Only the next round's extraction, after detailed routing, gives the figures. Detailed routing was not run
(it needs about 42 GB), so no ECO round was completed, ``5_3_eco.odb`` was not written, and no sign-off run
judged the result.
