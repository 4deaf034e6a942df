r10 Frozen RTL through global route
===================================

The frozen RTL, with the registered ingress reset and the scan_out tie
rename in stitching, was built from a clean build folder through global
route with ``make global_route FLOW_DIR=build/faial_det_next THREADS=6``.
The die is the frozen outline, and the derivation from this netlist lands on
the same size:

::

   102550 cells
   Converted 26163 FFs.
   floorplan: derived die 475.200 x 297.000 um, frozen die 475.200 x 297.000 um
   floorplan: core_utilization 0.5301
   stitch: 64 chains, longest 449
   timing: 5_place clk_det setup wns 4.3 tns 0.0 failing 0
   [INFO RSZ-0032] Inserted 6531 hold buffers.
   timing: 6_cts clk_det setup wns 0.1 tns 0.0 failing 0
   timing: 6_cts clk_det hold wns -11.7 tns -193.4 failing 49
   Total         15691791       1738242           11.08%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 323 hold buffers.
   timing: 7_1_global_route clk_det setup wns -0.7 tns -2.7 failing 5
   timing: 7_1_global_route clk_det hold wns 0.0 tns 0.0 failing 0

``make clock-report`` on its clock-tree database (placement estimates):

::

   FAIL clk_det insertion: 659.0 ps, limit 350 ps
   FAIL clk_det skew: 395.1 ps, limit 80 ps
   INFO clk_det latest sink 659.0 ps smp_bank_rdata[6]$_DFF_P_/CLK
   PASS clk_smp insertion: 240.2 ps, limit 350 ps
   FAIL clk_smp skew: 99.9 ps, limit 80 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r08 and r09 (RTL before freeze)
     - r10 (frozen RTL)
   * - clk_det insertion, skew
     - 639.3 ps, 373.4 ps
     - 659.0 ps, 395.1 ps
   * - clk_smp insertion, skew
     - 268.7 ps, 140.7 ps
     - 240.2 ps, 99.9 ps
   * - hold buffers at the clock tree
     - 4,383
     - 6,531
   * - clk_det setup, hold at global route
     - -0.9 ps, -1.1 ps
     - -0.7 ps, 0.0 ps
   * - global-route overflow
     - 0
     - 0
   * - placed cell area at global route
     - 19,867 um2
     - 20,137 um2

The stages took 35 minutes for the clock tree and global route together.
Detailed routing of this database was not started, because the detailed
route of r09 held up to 31 GB and two would not fit the machine's 48 GB, and
r09 then showed that this placement does not route in the time available.

Sign-off groups that need no routed layout were run on this database, with
its global-route database standing in for ``files.odb`` (a scratch folder
given by ``-D flow_dir``). They confirm both fixes of the day, the registered
ingress reset and the scan_out tie rename:

::

   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  crossings    19 of 19 items passed, 486 s
   PASS  sdc          32 of 32 items passed, 1148 s   (--early)
   PASS  constrained  26 of 26 items passed, 1147 s   (--early)
   PASS  exceptions   3 of 3 items passed, 1143 s     (--early)
   PASS  placement    2 of 2 items passed, 51 s       (--early, taps only)

The crossings check lists as not verified the entries it takes on their
reason alone: the reset bypass in the test modes, the scan outputs and the
OCC capture counters in shift. Both
clock limits of clk_det and the clk_smp skew limit are still missed, for the
reasons in r08.

.. image:: r10_frozen_rtl_global_route.png
