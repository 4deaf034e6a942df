r24 Second post-route ECO round and sign-off with a new record
===============================================================

Run r24 adds the stage ``eco2`` after the ECO route and runs the sign-off
again, with ``--record``. It is ``make signoff`` in the checkout of run r23
(a clean checkout of 002f2d9), on 12 threads::

   git pull                      # 002f2d9 -> 7d30d45
   make signoff THREADS=12 SIGNOFF_ARGS=--record

While ``eco2`` ran, the checkout was brought to commit 871826b, which only
removes the slack row from ``signoff/pending`` after the stage's own report
showed setup and hold met; the sign-off run, which started after the GDS,
read that commit. No input of a flow stage differs between 7d30d45 and
871826b.

The stage runner redoes a stage only when the content of its inputs or its
command changes. From synthesis to the ECO route nothing changed between
002f2d9 and 871826b, so those stages were taken from r23 (each reported
``up to date``), and ``eco2``, ``finish``, ``gds``, the hand-off views, the
sign-off run and the own checks ran. r24 is therefore not a build from a
clean checkout: it equals one only as far as the stages repeat exactly at a
fixed thread count, which r23 and r24 share.

The miss
--------

r23's post-route ECO repaired the extracted block with +19.2 ps of setup and
+10.0 ps of hold, and then routed the repaired netlist again in full, which
moved setup to -20.3 ps at SS (two ``smp_req_wdata`` registers) and hold to
-3.5 ps at FF (sign-off: -1.9 ps on one SRAM input). A full route after a
repair can't keep a margin smaller than that shift.

The fix: a second round that keeps the wires
--------------------------------------------

``flow/eco2.tcl`` reads the ECO route's database and its SPEF (written
before the extraction, so the router's patch shapes are kept), and then:

#. gives a stronger driver to any clock buffer with a sink over 64 ps of
   slew at SS (r23's six leaf-gate clock pins over 60 ps at TT read 68 to
   74 ps at SS);
#. repairs setup with a 15 ps margin, by sizing and buffering but never by
   removing a buffer, since the delay cells on the two misses were added
   for hold, and then hold at both corners with a 10 ps margin;
#. legalizes only the new and resized cells, with every other cell locked;
#. takes up the wires of the changed nets and of the nets of cells beside a
   new cell in its row (within 0.3 um), routes them globally and in detail
   with every other wire kept, and takes up the nets of any marker that the
   router leaves for up to three rounds;
#. writes the database before it extracts and reports.

A first version without the neighbours' nets and the marker rounds ran on
r23's database. Its router stopped once on DRT-1231 at the data pin of a flop
beside a new delay cell (the stage's loop took up that net and ran the
router again), and then kept four markers from pass 3 to pass 64: three M2
shorts between new nets and old wires beside new cells, and one on the
resized clock buffer's net. Its timing after the incremental route was
already +21.6 ps of setup and +7.3 ps of hold. The stage now routes the
neighbours' nets with the changed ones and stops a round at pass 20.

r24's ``eco2`` stage took 1,985 s (peak 25.9 GB)::

   eco: eco2_before 156384 instances, 4104 delay cells, 1 hold buffers, slow hold 19.3 ps on 0, setup -20.3 ps, fast hold -3.5 ps on 3, setup 256.2 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco2: clock driver clk_pad_339 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 74.1 ps at SS
   eco2: clock driver clk_pad_835 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 68.7 ps at SS
   eco2: clock driver clk_pad_77 BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, worst sink 64.4 ps at SS
   [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0046] Found 61 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: eco2_repaired 156444 instances, 4162 delay cells, 3 hold buffers, slow hold 27.5 ps on 0, setup 20.7 ps, fast hold 10.0 ps on 0, setup 256.2 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco2: 69 new or resized cells, 293 nets to route again, 155 of them on neighbours
   [INFO DRT-0199]   Number of violations = 722.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco2: route round 1 leaves 0 router markers on 0 nets
   eco: eco2_routed 156444 instances, 4162 delay cells, 3 hold buffers, slow hold 27.5 ps on 0, setup 21.4 ps, fast hold 7.3 ps on 0, setup 256.2 ps, 0 slew, 0 capacitance, 0 fanout violations

.. list-table:: The routed block before and after the second round (stage reports, both corners)
   :header-rows: 1

   * - figure
     - r23 (full ECO route)
     - r24 (after ``eco2``)
   * - setup at SS, worst
     - -20.3 ps on 2 endpoints
     - +21.4 ps
   * - hold at FF, worst
     - -3.5 ps on 3 endpoints
     - +7.3 ps
   * - delay cells
     - 4,104
     - 4,162
   * - router markers
     - 0
     - 0
   * - clock pins over 60 ps at TT (``make clock-slew``)
     - 6, worst 64.8 ps
     - 0, worst 58.4 ps
   * - clk_det insertion, skew (``make clock-report``)
     - 433.4 ps, 60.3 ps
     - 433.4 ps, 60.3 ps
   * - clk_smp insertion, skew
     - 240.5 ps, 30.6 ps
     - 240.4 ps, 30.6 ps

The incremental route moved setup by 0.7 ps and hold by 2.7 ps, against
40 ps and 13.5 ps for r23's full route.

Sign-off
--------

``finish`` took 243 s and ``gds`` 39 s. The sign-off run started at 07:13 UTC
beside the hand-off views (1,479 s) and the own checks, and ended at
09:11 UTC after 7,081 s::

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  bench        18 of 18 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  placement    4 of 4 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 1512 s
   PASS  rtl          7 of 7 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  macros       7 of 7 items passed, 2538 s
   PASS  crossings    19 of 19 items passed, 2675 s
   PASS  lvs          7 of 7 items passed, 2874 s
   PASS  electrical   19 of 19 items passed, 3316 s
   PASS  parasitics   3 of 3 items passed, 3318 s
   PASS  corners      14 of 14 items passed, 3325 s
   PASS  slack        63 of 63 items passed, 3327 s
   PASS  exceptions   3 of 3 items passed, 5824 s
   PASS  constrained  26 of 26 items passed, 5824 s
   PASS  clocks       27 of 27 items passed, 5825 s
   PASS  sdc          32 of 32 items passed, 5825 s
   PASS  power        5 of 5 items passed, 6236 s
   PASS  ir           2 of 2 items passed, 6692 s
   PASS  routing      5 of 5 items passed, 7081 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS faial_det: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock is N/A because the checkout lies outside the project's workspace, with
no locked copy beside it; the lock group passes in the working checkout on
the same commit. record is N/A because this run wrote the figures that the
next run is compared with (``runs/signoff.csv``, committed with this
record). The notes of the run say what it left out or estimated: SRAM
timing and power rest on the SRAM's typical-only model and the power
assumption, so slack through the SRAMs, power and IR drop are estimates;
the DRC deck ran on 304 of 1,519 windows; the kit has no LVS deck, so LVS
traced metal and vias to the cells' pins; the equivalence checks compare
with ``scan_en`` and ``test_mode`` at 0; 40 of 108,515 compare points rest
on 20,000 random cycles.

.. list-table:: Main figures of the sign-off runs
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - setup, worst mode and corner
     - -20.3 ps (func and capture, SS)
     - +21.4 ps (func and capture, SS)
   * - hold, worst mode and corner
     - -1.9 ps (FF)
     - +2.7 ps (capture, FF); func and shift +9.6 ps at FF
   * - completed and pool passes per sector
     - 2.000, 2.219
     - 2.000, 2.219
   * - die area
     - 149,465 um2
     - 149,465 um2
   * - standard-cell area, placed cells
     - 26,296 um2, 143,535
     - 26,302 um2, 143,595
   * - wire length, router markers
     - 1,435,431 um, 0
     - 1,435,463 um, 0
   * - power, sustained workload (TT; estimate, SRAMs from the 3 mW assumption)
     - 103.5 mW, 58.8 mW in the SRAMs
     - 103.5 mW, 58.8 mW in the SRAMs
   * - static IR drop (estimate)
     - VDD 1.21%, VSS 1.27%
     - VDD 1.21% (8.44 mV), VSS 1.27% (8.86 mV)
   * - DRC deck, judged markers
     - 0
     - 0

Own checks
----------

.. list-table:: Own checks on r24's routed, extracted block
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - FAIL: clk_det insertion 433.4 ps against 350 ps (trunk 270.8 ps, root 74.0, leaf gate 25.0, leaf buffers 56.2), skew 60.3 ps; clk_smp 240.4 ps and 30.6 ps
   * - ``make clock-slew`` (TT)
     - 0 of 37,315 clock pins over 60 ps, worst 58.4 ps
   * - ``make own-checks``
     - PASS: scan shift 80 of 80 chains (longest 457), reset-x 10 of 10, SLVT 2.3% of 143,595, idle ratio 11.6% (5.780 of 49.995 mW), idle breakdown written
   * - ``make occ-pulse``
     - FF passes with both habits; SS fails with both: five clk_det registers see 546 to 553 ps low phases against 553 ps (as r23)
   * - ``make check-floorplan``, ``make check-capture``
     - PASS
   * - hand-off views
     - written (``make views`` PASS): GDS, LEF, Liberty at SS and FF, netlist, SPEF, three SDCs, pin order (the same file as r21's and r23's), latency table
   * - ``make gate-bench`` on r24's routed netlist, workload only
     - PASS from seed 2 (3,434 s) and from closed gates; with r21's routed netlist (34 of 36, workload from seed 1 included), every bench run has now passed on a routed netlist from each start

What stays open
---------------

The sign-off command signs the block off. The project's own limits that
r24 still misses stay in ``signoff/pending``: clk_det insertion delay
(433.4 ps against 350 ps, three attempts), the OCC low phase at SS at five
clk_det registers, and three mutant survivors. r24 is not a build from a
clean checkout, and release 1.0 needs ``make signoff`` from a clean
checkout on the release commit and ``signoff run --release`` on its
database, which did not fit into this hand-in.
