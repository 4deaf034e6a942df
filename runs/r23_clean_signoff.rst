r23 Clean rebuild and full sign-off
===================================

Run r23 is ``make signoff`` as one command on a clean checkout of commit
002f2d9, with an empty build folder, on 12 threads::

   git clone <repository> rel23 && cd rel23
   make signoff THREADS=12

It builds the block from synthesis to the GDS, then writes the hand-off views
and runs the sign-off command on every group with the project's own checks
beside it. Three changes separate it from run r21, each fixing a class of
r21's misses at its cause: the ECO database is written before extraction,
the clock trunk is three minimum widths wide, and the clock buffers below
the leaf gates are LVT.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r21 (s)
     - r23 (s)
   * - synthesis
     - 130
     - 152
   * - global placement
     - 379
     - 497
   * - placement
     - 417
     - 452
   * - tree
     - 899
     - 933
   * - hold
     - 522
     - 634
   * - global route
     - 1,289
     - 1,397
   * - detailed route
     - about 1,740
     - 1,996
   * - ECO
     - about 660
     - 551
   * - ECO route
     - about 3,420
     - 1,981

r23 shared the machine with a CI dry run for its first 21 minutes and with
gate-level bench runs throughout, which explains most of the longer stage
times. The detailed route converged in 33 minutes (peak 18.5 GB)::

   [INFO DRT-0199]   Number of violations = 33945.
   [INFO DRT-0199]   Number of violations = 2885.
   [INFO DRT-0199]   Number of violations = 1245.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   route: 7_2_route_1 leaves 0 router markers, 0 unrouted nets, 0 antenna nets

Router patches and the sign-off routing check
---------------------------------------------

On r21 the router reported no marker, while the sign-off routing check found
49,545 M2 minimum-area markers and corner-spacing markers on M2 to M7, and
the DRC deck found V1.M2.EN.2 65,890 times in its sampled windows. The
router fixes minimum area and some end-of-line cases with patch shapes on
the wires, and ``extract_parasitics`` drops them from the database. The ECO
route stage extracted its result before it wrote the database, so r21's ECO
database kept 11 patches where its route stage had 288,942 (counted as
``RECT`` statements in the DEF of each). The ECO route stage now writes the
database first (commit 742f340).

The check was confirmed on r21's route-stage database, which kept its
patches, before r23 reached its route::

   signoff run signoff/faial_det.toml --only routing -D flow_dir=<r21 route stage> -j 3
   FAIL  routing      5 of 6 items passed, 1082 s
           fail pending/*: nothing fails under the pending row faial_det:routing: remove the row

   signoff run signoff/faial_det.toml --only drc -D flow_dir=<r21 route stage, finished> -j 3
   OPEN  drc          3 of 5 items passed, 3452 s
           fail rule/M6.W.3: 42 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           fail rule/M7.W.3: 10 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

.. list-table:: Sign-off routing and DRC checks on r21
   :header-rows: 1

   * - check
     - r21 ECO database (patches dropped)
     - r21 route-stage database (patches kept)
   * - routing check rules
     - M2 minimum area 49,545; corner spacing 766, 5,385, 2,136, 273, 38, 14 on M2 to M7; 23 end-of-line and spacing
     - none
   * - DRC deck, judged rules
     - 9 rules: V1.M2.EN.2 65,890, M3.S.6 2,149, M2.S.6 333, V1.S.3 56, M6.W.3 40, M7.W.3 8, M2.S.2 4, M4.S.2 2
     - 2 rules: M6.W.3 42, M7.W.3 10

Clock trunk width
-----------------

The two rules left on the route-stage database are the clock trunk's. The
deck forbids an M6 or M7 wire whose width is an even multiple of the
minimum width (32 nm), and the trunk's rule had twice the minimum. The
trunk's rule is now three widths (96 nm) with double spacing, which also
cuts the trunk wire's resistance to a third of the single width's.

Leaf buffers in LVT
-------------------

r21's idle breakdown put 3.62 of the 8.67 mW of idle power in leakage of the
SLVT buffers below the shut leaf gates. An LVT buffer of the same footprint
leaks a sixth as much at SS (BUFx4: 9.1 against 58.3 nW). The tree stage now
swaps every buffer and inverter below a leaf gate to its LVT master
(``flow/leaf_vt.tcl``, before the latency balancing), and
``flow/leaf_vt_trial.tcl`` repeats the swap on a routed database, whose SPEF
stays valid because the footprints and pins are the same. The trial on r21's
finished database swapped 5,342 cells:

.. list-table:: r21's finished database without and with LVT leaf buffers (SS, r21's SPEF)
   :header-rows: 1

   * - figure
     - r21
     - r21 with LVT leaf buffers
   * - idle ratio (``make idle-ratio``)
     - 16.0% (8.668 of 54.231 mW)
     - 11.3% (5.556 of 49.298 mW)
   * - leakage below the leaf gates, idle
     - 3.622 mW
     - 0.572 mW
   * - clk_det insertion, skew (``make clock-report``)
     - 417.7 ps, 62.5 ps
     - 424.9 ps, 64.3 ps
   * - clk_smp insertion, skew
     - 231.0 ps, 22.3 ps
     - 239.1 ps, 30.3 ps
   * - clock-pin slew at TT (``make clock-slew``)
     - worst 58.9 ps, 0 over 60 ps
     - worst 58.9 ps, 0 over 60 ps
   * - clk_det setup, hold over both corners
     - +4.9 ps, +2.9 ps (ECO route report)
     - +14.5 ps, +0.1 ps (``timing_report.tcl``)

Post-route ECO
--------------

The ECO stage ran with the margins raised after r21 (hold 10 ps, slew 10%)::

   eco: before 155651 instances, 3532 delay cells, 1 hold buffers, slow hold 4.4 ps on 0, setup 22.8 ps, fast hold -25.8 ps on 54, setup 256.9 ps, 87 slew, 0 capacitance, 0 fanout violations
   eco: repaired 156384 instances, 4104 delay cells, 1 hold buffers, slow hold 27.6 ps on 0, setup 19.2 ps, fast hold 10.0 ps on 0, setup 256.9 ps, 0 slew, 0 capacitance, 0 fanout violations
   eco: 779 new or resized cells, 1480 nets to route again

The full route of the repaired netlist converged to 0 markers in 7 passes,
but moved setup by 40 ps::

   eco: 0 router markers, 0 nets without wires, 0 antenna nets
   eco: routed 156384 instances, 4104 delay cells, 1 hold buffers, slow hold 19.3 ps on 0, setup -20.3 ps, fast hold -3.5 ps on 3, setup 256.2 ps, 0 slew, 0 capacitance, 0 fanout violations

The two setup misses (-20.3 and -19.7 ps at SS) end at ``smp_req_wdata``
registers of the sample-bank request path, which starts 45 ps later on the
clock than it captures and carries two delay cells of the hold stage and one
of the ECO (``hold_delay_3911``, 97.8 ps). The ECO added that cell with the
10 ps hold margin on the old wires, and the new route of the whole block
took the path's setup slack below zero. r21 lost 12 ps of setup the same
way. A full route after the repair therefore cannot hold a margin that the
repair leaves smaller than about 40 ps, and the fix is a second, incremental
round on the routed database (only the changed nets taken up, as the ECO of
r21 first tried), or a setup margin for hold repair that covers the change.

The margins themselves worked: before the route the ECO met hold at FF with
10 ps to spare and repaired all 87 slew violations, and after it sign-off
finds no slew or capacitance violation.

Sign-off
--------

The sign-off run started at 01:48 UTC, 2.5 hours into the build, beside the
hand-off views (1,311 s) and the own checks. Its log, in the order the groups
reported::

   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  bench        18 of 18 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  gatesim      24 of 24 items passed, 1129 s
   PASS  mutants      2 of 2 items passed, 1373 s
   PASS  rtl          7 of 7 items passed, 1734 s
   FAIL  drc          3 of 4 items passed, 1774 s
           fail pending/*: nothing fails under the pending row faial_det:drc: remove the row
   PASS  power        5 of 5 items passed, 1915 s
   PASS  grid         7 of 7 items passed, 2677 s
   PASS  ir           2 of 2 items passed, 3042 s
   PASS  macros       7 of 7 items passed, 3096 s
   PASS  parasitics   3 of 3 items passed, 3423 s
   FAIL  electrical   19 of 20 items passed, 3423 s
           fail pending/*: nothing fails under the pending row faial_det:electrical: remove the row
   OPEN  slack        58 of 63 items passed, 3430 s
           fail setup/func/SS: -0.020317 ns (at least 0), u_sample_fifo.rd_binary[0]$_SDFF_PP0_/QN to smp_req_wdata[17]$_DFF_P_/D; 2 of 73978 endpoints miss
           fail hold/func/FF: -0.001934 ns (at least 0), u_bank_s0.sram_wdata[1]$_DFF_P_/QN to u_bank_s0.u_sram.u_macro/wd_in[1]; 1 of 73864 endpoints miss
   PASS  corners      14 of 14 items passed, 3430 s
   FAIL  crossings    18 of 19 items passed, 4548 s
           fail other/_*: det_*: matches no crossing that an earlier entry has not taken
   PASS  lvs          7 of 7 items passed, 5393 s

The static IR drop (ir group's logs) is 8.44 mV on VDD (1.21%) and 8.86 mV
on VSS (1.27%). lock is N/A in a clean checkout outside the project's
workspace, since no locked copy lies beside it to compare with; the lock
group passes in the working checkout on the same commit.

drc and electrical fail only because their pending rows are no longer
needed: the DRC deck finds no judged marker in its 304 sampled windows, and
no pin breaks a slew or capacitance limit. Both rows are removed. The
crossings failure is the scan-output entry, whose names must each match a
chain end. r23's chains end on no top-level ``det_`` register, so that name
is dropped, and ``signoff run --only crossings`` on r23's database then
passes. The entry follows the stitch, which makes it fragile, and a stable
name for the chain ends would be better.

The run ended at 03:42 UTC, 6,447 s after it started (the make command took
4 hours 27 minutes in all)::

   PASS  exceptions   3 of 3 items passed, 6447 s
   PASS  constrained  26 of 26 items passed, 6448 s
   PASS  clocks       27 of 27 items passed, 6448 s
   PASS  sdc          32 of 32 items passed, 6448 s
   FAIL  routing      5 of 6 items passed, 7081 s
           fail pending/*: nothing fails under the pending row faial_det:routing: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       7 of 22 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_aborted_passes_per_sector, bench_detected_passes_per_sector
   SIGNOFF FAIL faial_det (not signed off): 22 passed; failed: crossings, routing, drc, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routing check's first pass over 17 um tiles found 84 candidate markers,
each on a single net, and none of them came back at 21.3 and 13.1 um, so the
routing rules pass and the r21 row is removed. Of the five failed groups,
four fail only on what r23 fixed (three pending rows that are no longer
needed, and the crossing entry). record fails because ``runs/signoff.csv``
still holds r18's figures and no ``--record`` run was made on r23, so the
next full run fails it as well until that is done. Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
   * - completed and pool passes per sector
     - 2.000, 2.219
   * - die area
     - 149,465 um2
   * - standard-cell area, placed cells
     - 26,296 um2, 143,535
   * - wire length, router markers
     - 1,435,431 um, 0
   * - power, sustained workload (TT, SRAMs from the 3 mW assumption)
     - 103.5 mW, of which 58.8 mW in the SRAMs
   * - static IR drop
     - VDD 1.21%, VSS 1.27%
   * - setup, hold (worst mode and corner)
     - -20.3 ps (SS), -1.9 ps (FF)
   * - DRC deck, judged markers
     - 0

Own checks
----------

.. list-table:: Own checks on r23's routed, extracted block
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - FAIL: clk_det insertion 433.4 ps against 350 ps (trunk 270.8 ps, root 74.0, leaf gate 25.0, leaf buffers 56.2), skew 60.3 ps; clk_smp 240.5 ps and 30.6 ps
   * - ``make clock-slew`` (TT)
     - 6 of 37,315 clock pins over 60 ps, worst 64.8 ps, all on the CLK pins of leaf gates (``ICGx4``); no register clock pin over
   * - ``make own-checks``
     - PASS: scan shift 80 of 80 chains (longest 457), reset-x 10 of 10, SLVT 2.3% of 143,535, idle ratio 11.6% (5.777 of 49.987 mW), idle breakdown written
   * - ``make occ-pulse``
     - FF passes with both habits; SS fails with both: five clk_det registers see 546 to 553 ps low phases against 553 ps
   * - ``make check-floorplan``, ``make check-capture``
     - PASS
   * - hand-off views
     - written: GDS, LEF, Liberty at SS and FF, netlist, SPEF, three SDCs, pin order (the same as r21's), latency table

The idle breakdown of r23 (SS, SRAMs left out, mW):

.. list-table::
   :header-rows: 1

   * - group and branch
     - idle dynamic
     - idle leakage
     - workload dynamic
     - workload leakage
   * - clock cells below clk_det leaf gates (5,367)
     - 0.000
     - 0.685
     - 6.182
     - 0.616
   * - clock cells behind clk_det root gates (1,266)
     - 1.968
     - 0.401
     - 7.760
     - 0.205
   * - flops below clk_det leaf gates (33,507)
     - 0.016
     - 0.795
     - 10.291
     - 0.872
   * - leaf gates behind clk_det root gates (1,363)
     - 0.197
     - 0.382
     - 1.241
     - 0.387
   * - combinational logic (95,314)
     - 0.215
     - 0.527
     - 19.721
     - 0.403

The clock cells behind the root gates, which keep running in idle, are now
the largest idle item (2.37 mW of 5.78).

Gate-level bench on r21's routed netlist
----------------------------------------

Beside r23, ``make gate-bench`` ran on r21's finished netlist in three
batches (``GATE_RUNS`` split by run). Every run passed from seed 1, seed 2
and closed gates except workload, whose three runs had not finished at
hand-in: 33 of 36. The longest were evict (about 1,600 s a start), later
(about 890 s) and detect (about 1,000 s). r23's own routed netlist was
covered only by sign-off's gatesim group (24 of 24).

What was not done
-----------------

- A second, incremental ECO round on the routed database to recover the
  40 ps of setup that the full route of the repaired netlist cost.
- ``signoff run --record`` on r23's database, and ``--release``.
