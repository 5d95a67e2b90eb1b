=============================
Run place-4: target met at SS
=============================

Placement of RTL ``570a062`` with flow ``cf9f6aa``, started with
``make place THREADS=6``, with ``BUILD`` set to a folder of its own.
During the run, ``flow/setup.tcl`` gained a ``global_connect`` before each database is saved; the stages
after the power grid ran with it.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Cells at synthesis
     - 108,513
     - 96,000 ceiling in the limits; planned 48,000 (corrected, DR-10)
   * - Cells after repair
     - 109,514
     -
   * - Core
     - 289.818 x 192.780 um, aspect 1.503
     - about 1.5:1
   * - Starting utilization
     - 46.00%
     - 46%
   * - Setup WNS, TNS at SS
     - -0.7 ps, -1.1 ps, 2 endpoints
     - -47 ps or better at placement
   * - Setup WNS at FF
     - +205.2 ps
     -
   * - Hold WNS at FF (ideal clocks, repaired after the tree)
     - -10.5 ps, 181 endpoints
     -
   * - Congestion at global route
     - 20.94% of the resources, no overflow
     - no overflow
   * - Density, 10 um bins
     - median 0.357, 95th percentile 0.709, maximum 0.847
     -
   * - SLVT share
     - 3.7% (4,101 of 111,946 cells)
     - 35% or less
   * - Scripted-register displacement
     - 0.000 um, 2,432 registers
     - 2 um or less
   * - Scan
     - 18,891 flops in 16 chains, 6 lockup latches
     - 16 chains, every flop

Every own check of the floorplan and the placement passed (``flow/checks/check_floorplan.tcl``,
``flow/checks/check_place.tcl``).

Excerpts in ``place-4/``:

- ``3_place.png``: placement picture (macros grey, scripted slice registers red).
- ``worst_paths_ss.txt``: the ten worst setup endpoints at SS.
- ``3_place_ss_summary.txt``, ``3_place_ff_summary.txt``: slack figures.
- ``congestion.txt``, ``3_place_density.txt``, ``displacement.txt``, ``floorplan.txt``.

The database of this run leaves the supply pins of cells added after the power grid (port and repair
buffers, ties, lockup latches; 26,816 pins) on no net, which ``flow/checks/check_ci.tcl`` reports. The flow now
connects them before each database is saved. Run ``place-5`` (commit ``08d31c6``, a clean clone, as CI runs
it) has them connected and gives the same timing figures, and its CI gate, own checks and early sign-off
(lock, placement, sdc, constrained, exceptions) pass.

Not run: clock tree, routing and sign-off on this database.
