r25 Release build from a clean checkout and the release sign-off
=================================================================

Run r25 is the release build of commit 59bfd79: ``make signoff`` in a clean
clone of that commit with an empty build folder, on 12 threads, and then
``signoff run --release`` on the database that it built::

   git clone <repository> rel25 && cd rel25          # 59bfd79, 0 changed files
   make signoff THREADS=12                            # 4 h 28 min wall clock
   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det -j 8 \
       --release --out build/signoff_release           # 1 h 58 min

Every stage ran from synthesis on, with nothing taken from an earlier run.
The release sign-off started once the GDS was written and ran beside the
plain sign-off run and the own checks of ``make signoff``, on the same
files.

Build
-----

.. list-table:: Stage times of r25
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement (synth, floorplan, pdn, feed points, scan, global place, stitch, place)
     - 997 s
   * - cts, restitch, hold
     - 1,260 s
   * - global route, detailed route
     - 2,691 s
   * - eco, eco_route
     - 2,256 s
   * - eco2
     - 1,569 s (peak 25.5 GB for the whole build)
   * - finish, gds
     - 232 s

The build repeats r23 exactly up to global route (the same timing report
after the hold stage and after global route), but its detailed route is not
the same: 1,434,393 um of wire against r23's 1,434,472 um, 1,584,579 vias
against 1,585,074, with the same 12 threads. From there its figures differ
a little from r23 and r24. The ECO route left setup at -13.3 ps (r23:
-20.3 ps), and the second ECO round then repaired it::

   eco: eco2_before 156383 instances, 4097 delay cells, 1 hold buffers, slow hold 19.9 ps on 0, setup -13.3 ps, fast hold -3.3 ps on 3, setup 254.8 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco2: clock driver clk_pad_339 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 71.9 ps at SS
   eco2: clock driver clk_pad_835 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 71.0 ps at SS
   eco2: clock driver clk_pad_77 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 64.5 ps at SS
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: eco2_repaired 156442 instances, 4154 delay cells, 3 hold buffers, slow hold 27.9 ps on 0, setup 15.8 ps, fast hold 10.0 ps on 0, setup 254.8 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco2: 63 new or resized cells, 273 nets to route again, 147 of them on neighbours
   eco2: route round 1 leaves 0 router markers on 0 nets
   eco: eco2_routed 156442 instances, 4154 delay cells, 3 hold buffers, slow hold 27.9 ps on 0, setup 15.8 ps, fast hold 3.9 ps on 0, setup 254.8 ps, 0 slew, 0 capacitance, 0 fanout violations

The incremental route went from 638 markers to 0 in six passes.

.. image:: r25_route.png

Sign-off
--------

The plain run of ``make signoff`` (``signoff run signoff/faial_det.toml``,
7,085 s) ended::

   SIGNOFF PASS faial_det: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run (``--release``, 7,096 s) passed the same 28 groups and
ended with the same line; its report marks it as a release run. Both runs
compared their figures with ``runs/signoff.csv`` (written by r24), and the
record group passed on all 24: setup 15.8 ps against 21.4 ps recorded and
hold 2.9 ps against 2.7 ps, both within 2% of the period. lock is N/A
because the clone lies outside the project's workspace with no locked copy
beside it; the lock group passes in the working checkout on the same commit.
No [[fault]] or [[rebuilt]] entry is listed, the configuration freezes
nothing, and the kit has no antenna rules.

At the release bar the mutation check counts only the design's own bench:
27 of 30 in the full draw (90%, bar 85%) and 19 of 20 in the control draw
(95%, bar 70%). The survivors there are the three of ``signoff/pending``
and ``u_occ_det.u_mux.clk_b`` stuck at 1 (``rtl/clock_mux.v``), which the
plain run's gate-level simulation catches but the RTL bench alone does not.
The mutant row of ``signoff/pending`` names it too.

.. list-table:: Main figures of r25 against r24
   :header-rows: 1

   * - figure
     - r24
     - r25 (release build)
   * - verdict
     - SIGNOFF PASS (27 passed, record N/A)
     - SIGNOFF PASS (28 passed), and SIGNOFF PASS with ``--release``
   * - setup, worst mode and corner
     - +21.4 ps (func and capture, SS)
     - +15.8 ps (func and capture, SS)
   * - hold, worst mode and corner
     - +2.7 ps (capture, FF)
     - +2.9 ps (capture, FF); func and shift +9.3 ps at FF
   * - completed and pool passes per sector
     - 2.000, 2.219
     - 2.000, 2.219
   * - die area
     - 149,465 um2
     - 149,465 um2
   * - standard-cell area, placed cells
     - 26,302 um2, 143,595
     - 26,302 um2, 143,593
   * - wire length, router markers
     - 1,435,463 um, 0
     - 1,435,335 um, 0
   * - power, sustained workload at TT (estimate, SRAMs from the 3 mW assumption)
     - 103.5 mW, 58.8 mW in the SRAMs
     - 103.5 mW, 58.8 mW in the SRAMs
   * - static IR drop (estimate)
     - VDD 1.21%, VSS 1.27%
     - VDD 1.21% (8.44 mV), VSS 1.27% (8.86 mV)
   * - register clock-pin slew at TT (sign-off clocks group)
     - 0 over 60 ps
     - 0 of 35,907 over 60 ps, worst 55.8 ps

Own checks
----------

.. list-table:: Own checks of ``make signoff`` on r25's routed, extracted block
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - FAIL: clk_det insertion 433.2 ps against 350 ps (root 72.9 ps, trunk 272.0 ps, leaf gate 24.0 ps, leaf buffers 56.6 ps), skew 59.3 ps; clk_smp 240.4 ps and 30.5 ps
   * - ``make clock-slew`` (TT, every clock pin)
     - 6 of 37,315 clock pins over 60 ps, worst 66.4 ps: six leaf gates on the net of ``clk_pad_835``
   * - ``make own-checks``
     - PASS: scan shift 80 of 80 chains (longest 457), reset-x 10 of 10, SLVT 2.3% of 143,593, idle ratio 11.6% (5.779 of 49.994 mW), idle breakdown written
   * - ``make occ-pulse``
     - FF passes with both habits; SS fails with both: five clk_det registers see 547 to 552 ps low phases against 553 ps
   * - ``make check-floorplan``, ``make check-capture``
     - PASS
   * - hand-off views
     - written (``make views`` PASS, 1,497 s): GDS, LEF, Liberty at SS and FF, netlist, SPEF, three SDCs, the pin order (the same file as r21's, r23's and r24's) and the latency table

The six slow leaf gates sit on one run net whose driver the second ECO round
took from BUFx12 to BUFx16f for a 71.0 ps sink at SS. The stage gives one
size step and does not measure the net again, and here the step was too
small (r24's route, where the same driver read 68.7 ps, ended at 58.4 ps).
No register or SRAM clock pin is over 60 ps. The row stands in
``signoff/pending`` with its fix: repeat the resize until no sink is over
the threshold, or split the net.

Along the path to the worst register of the OCC pulse check, read on r24's
routed database at SS, the falling clock edge gains 1 to 4 ps on the rising
one at every buffer and gate, 44.5 ps after 16 stages::

   u_occ_det_root/Y          BUFx16f_ASAP7_75t_SL   rise/^=48.9 fall/v=54.6
   clk_det_detector2_launch/Y BUFx16f_ASAP7_75t_SL  rise/^=156.1 fall/v=173.6
   clk_det_detector2_tap24/Y BUFx16f_ASAP7_75t_SL   rise/^=306.2 fall/v=336.5
   clk_pad_601/Y             BUFx8_ASAP7_75t_SL     rise/^=433.0 fall/v=477.5

so the low phase there is 44.5 ps shorter than at the port. Repeaters in
inverter pairs would cancel most of it; the tree of this release uses
buffers only.

Gate-level bench on one routed netlist
--------------------------------------

All 36 runs of ``make gate-bench`` (the 12 bench runs from seed 1, seed 2
and closed gates) passed on r24's routed netlist, in four batches beside
this build (workload 3,126 s from seed 1, 3,140 s from closed gates and
3,434 s from seed 2; every other run 43 to 1,505 s). r25's netlist differs
from r24's in its hold and ECO cells, and the bench has not been run on it
outside the sign-off gate-level simulation (24 of 24).

Release 1.0
-----------

Commit 59bfd79 is release 1.0. The sign-off command signs its build off,
with and without the release bars. The project's own limits that it still
misses stand in ``signoff/pending`` with their figures and causes:
clk_det insertion delay (433.2 ps against 350 ps), the OCC low phase at SS
at five clk_det registers (547 to 552 ps against 553 ps), six leaf-gate
clock pins over 60 ps at TT, and the mutant survivors.
