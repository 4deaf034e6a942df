r18 Chain ends, tie cells and hold target; full sign-off
=======================================================

Run r18 takes the fixes that run r17's sign-off called for through a second
routed build and a full sign-off run. It starts from r17's global placement,
whose inputs (RTL, synthesis, floorplan, grid, scan and global placement
scripts and settings) are unchanged since, and runs the flow of commit
0fe3235 from the stitch on, on 14 threads::

   make views FLOW_DIR=build/faial_det_r18 THREADS=14 \
       -o synth -o floorplan -o pdn -o scan -o global_place

What changed against r17:

- Stitching knows the clock of every register, not only of the scan flops.
  In r17 the first stage of the pclk copy of the clk_det reset took its D
  input from ``u_rst_det_sync.stage2``, a plain flop, so the stitch did not
  see the crossing and left it at the end of chain 63. Chains 61 and 63 are
  now turned until their last flop receives no crossing.
- The placement stage gives each tied input its own tie cell (commit
  cc6169d): 74 TIELO and 17 TIEHI cells.
- The setup repair at global route keeps every buffer, so that it cannot
  take out the hold stage's delay cells or port buffers. (That it had done
  so in r17 was assumed from the unbuffered scan inputs. It was not: the
  scan inputs never had port buffers, see below.)
- The hold stage aims at 20 ps instead of 5 ps, since the routed r17 lost up
  to 25 ps of hold against the placement parasitics that the stage times.

Placement, tree and hold stage
------------------------------

The stitch took 34 s, placement 315 s (clk_det setup +3.5 ps), the tree
1,229 s, with the same insertion and skew at the tree stage as r17. The hold
stage took 1,021 s::

   hold: round 1, 25819 endpoints under 20 ps, 25819 chains (D 1100 SRAM 816 SI 23902 port 1), 48 short of setup slack
   hold: round 2, 163 endpoints under 20 ps, 161 chains (D 141 SI 19 SRAM 1), 2 short of setup slack
   hold: 0 endpoints under 20 ps after the setup repair
   hold: 27769 delay cells, 2097.1 um2; 27798 cells, 2099.2 um2 added in all, after 737 s

That is 12,103 delay cells and 1,076 um2 more than r17's 5 ps target, and
clk_det setup stays at +0.3 ps after the stage.

Global route
------------

No overflow, and the stage took 1,803 s against r17's 2,754 s, because the
setup repair started from -56.9 ps on 53 endpoints and ended after 112
moves::

   M2              943613        340405           36.07%             0 /  0 /  0
   M3             1664081        602889           36.23%             0 /  0 /  0
   M4             1510358        552749           36.60%             0 /  0 /  0
   M5             3160570        443728           14.04%             0 /  0 /  0
   M6             2968750        412992           13.91%             0 /  0 /  0
   M7             3222633         36968            1.15%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1605804 um

   7_1_global_route clk_det setup wns 0.1 tns 0.0 failing 0
   7_1_global_route clk_det hold wns -6.7 tns -84.3 failing 33
   7_1_global_route scan_clk hold wns -18.3 tns -135.2 failing 40

Hold at global route, both corners loaded, improves from 1,205 clk_det and
1,157 scan_clk endpoints (worst -31.2 and -45.9 ps) to 33 and 40.

Detailed routing
----------------

The single pass took 1:08:05 on 14 threads (r17: 1:32:17), with a peak of
34.0 GB, and left as many markers as before, in the same pattern::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    617      0   1072      0     83      0     31      0
   EOL                  0      0   1167      0    130      0    214      0     49      0     32      0      4
   Metal Spacing       52      0    642      0   1498      0   1011      0    849      0    162      0     19
   Recheck             20      0   5416      0   3907      0   1627      0    387      0     21      0      0
   Short                0      1   1548     50    534     39    582    139    695      3    159      0     10
   eolKeepOut           0      0   9423      0    538      0   1033      0    213      0    108      0     18
   [INFO DRT-0199]   Number of violations = 34103.
   route: 31392 router violations, 0 unrouted nets, 0 antenna nets

The wire is 1,335,578 um long with 1,398,538 vias.

.. image:: r18_route.png

Finishing and hand-off
----------------------

Finishing (344 s) placed 281,151 fill and decap cells and renamed 1,036
nets. Its slow-corner report::

   8_final clk_det setup wns 29.1 tns 0.0 failing 0
   8_final clk_det hold wns -3.0 tns -3.0 failing 1
   8_final scan_clk hold wns -3.0 tns -3.0 failing 1

(r17: setup +23.7 ps, hold -9.5 ps on 7 clk_det endpoints.) The GDS stage
took 43 s and the views 171 s (SS) and 154 s (FF). The timing models rest
on the SRAM's typical-only model and are estimates.

Own checks and clock report
---------------------------

On the routed database and netlist::

   scan-shift-sim: PASS scan_shift_sim: 64 of 64 chains shift their traced length and parity (longest 449 flops) (277 s)
   reset-x-sim: PASS reset_x_sim: 10 control outputs known in all 1000 cycles after reset (45 s)
   slvt-share: PASS slvt_share: 4.6% SLVT of 132660 instances (limit 25%) (16 s)
   idle-ratio: FAIL idle_ratio: 16.8% idle of workload standard-cell power (6.570 of 39.072 mW, limit 15%) (373 s)

   FAIL clk_det insertion: 464.2 ps, limit 350 ps
   FAIL clk_det skew: 85.5 ps, limit 80 ps
   INFO clk_det earliest sink 378.7 ps gen_det[2].u_det.reverse0_acs.metrics[20]$_SDFF_PP0_/CLK
   INFO clk_det latest sink 464.2 ps u_bank_s0.u_sram.u_macro/clk
   INFO clk_det flops alone: 378.7 to 454.9 ps
   PASS clk_smp insertion: 223.5 ps, limit 350 ps
   PASS clk_smp skew: 24.9 ps, limit 80 ps

   check_floorplan: all checks passed

The clk_det skew now misses its limit by 5.5 ps. The latest sink is still
the ``u_bank_s0`` SRAM clock pin, 13.6 ps later than in r17, and the flops
alone spread over 76.2 ps. At the tree stage r18 repeats r17's figures, so
the difference comes from the legalization of the extra hold cells and the
routing after it. It has not been traced further.

An own timing session on the extracted block at SS (``report_check_types
-max_slew -violators`` with the func constraints) lists 41 pins over the
320 ps slew limit, worst 427.9 ps at the input of a placement buffer,
against 67 pins and 0.87 ns in r17.

Sign-off
--------

The full run on the routed block, all checks and modes (func, shift and
capture at SS, TT and FF), on 14 cores::

   signoff run signoff/faial_det.toml -D flow_dir=build/faial_det_r18 -j 14 \
       --out build/signoff_r18b --record

A first run of the same command was stopped after 30 minutes. Its crossings
check passed, while ``signoff/pending`` still held the crossings row of r17,
which sign-off counts as a failure ("nothing fails under the pending row:
remove the row"). The row was removed and the run started again. Excerpt of
the second run's lines, in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 121 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  bench        17 of 17 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  crossings    19 of 19 items passed, 1318 s
   OPEN  lvs          6 of 7 items passed, 1382 s
           fail shorts: 1696 shorts: VDD to VSS to _002375_ to _006601_, _097313_ to scan_out[30], ...
   PASS  gatesim      22 of 22 items passed, 1448 s
   PASS  grid         7 of 7 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  macros       7 of 7 items passed, 1829 s
   OPEN  electrical   15 of 19 items passed, 1911 s
           fail slew/func/SS: 41 pins over; worst place13154/A 0.4279 ns (at most 0.32), hold_delay_855/A 0.4009 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[63]
   PASS  parasitics   3 of 3 items passed, 1917 s
   PASS  corners      14 of 14 items passed, 1932 s
   OPEN  slack        53 of 63 items passed, 1933 s
           fail hold/func/SS: -0.00302 ns (at least 0), llr_bank_rdata[47]$_DFF_P_/QN to llr_bank_rdata[14]$_DFF_P_/SI; 1 of 57621 endpoints miss
           fail hold/func/TT: -0.005514 ns (at least 0), ...; 1 of 57621 endpoints miss
           fail hold/func/FF: -0.009863 ns (at least 0), ...; 46 of 57621 endpoints miss, by 0.1507 ns in all
           fail output_hold/shift/FF: -0.009445 ns (at least 0), u_apb_regs.completer.det_rst_seen$_DFF_P_/QN to scan_out[63]
   PASS  rtl          7 of 7 items passed, 2458 s
   OPEN  drc          3 of 20 items passed, 2644 s
           note: the deck ran on 288 of the die's 1440 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 3427 s
   PASS  constrained  26 of 26 items passed, 3430 s
   OPEN  clocks       21 of 27 items passed, 3430 s
           fail tree/func: clk_det, clk_smp: drives 5 registers with no tree between
           fail slew/func/TT: 112.92 ps (at most 60), u_occ_det.func_select$_DFF_NP0_/CLK; 8 of 28124 pins over
   PASS  sdc          32 of 32 items passed, 3431 s
   PASS  power        5 of 5 items passed, 3692 s
   OPEN  ir           1 of 2 items passed, 4286 s
           fail drop/VDD: 3.4954 % (at most 3), 24.5 mV at clkbuf_3_1_0__097625_ (263.034, 7.29)
   OPEN  routing      3 of 40 items passed, 5433 s
           fail rules/Lef58EolKeepOut/M2: 9267 in .../routing/violations.txt
           fail rules/Cut_Short/V3: 24 in .../routing/violations.txt: VDD and clknet_2_0__leaf__097343_ at 283.432 159.567 um, ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN faial_det (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 5,433 s to its last check. Every check that fails is on the
pending list, so the verdict is SIGNOFF OPEN. The figures it wrote to
``runs/signoff.csv`` are the reference that the record check of later full
runs compares against.

The database comes from the flow of commit 0fe3235; the sign-off
configuration, bench and constraints are those of commit badbd89, with the
pending rows of the commit that carries this record. ``make signoff`` was
not run as one command: its steps (views, the sign-off command, the clock
report, the own checks and the floorplan check) were run one by one on
``build/faial_det_r18``, whose stages up to global placement come from r17
with unchanged inputs.

Setup is met in every mode and corner. What is still open, and why:

- routing, drc and lvs: the router's single pass leaves its markers, and
  the short markers are shorts in the layout, one of them between VDD and
  VSS.
- slack, hold only: 46 endpoints at FF, worst -9.9 ps on a scan path
  between two ``llr_bank_rdata`` flops, one of them also at SS and TT, and
  ``scan_out[63]``'s output hold at FF. The 20 ps target cut the FF misses
  from 867 to 46. No post-route hold repair exists yet.
- electrical: 41 pins over the slew limit at SS, most of them at the inputs
  of placement buffers and hold delay cells, and ``scan_in[63]``, whose port
  buffer never existed. Global placement buffers the ports while the scan
  inputs are still unconnected, and the stitch then wires each scan input
  straight to its chain's first flop. ``scan_in[1]`` passes in r18 only
  because the hold stage put a delay cell there.
- clocks: the OCC's own registers hang on the clock ports, and eight clock
  pins exceed 60 ps at TT.
- ir: the static VDD drop of 3.50% at the same clock buffer near the south
  edge as in r17.

Before and after
----------------

============================================ ================ ================
figure                                       r17              r18
============================================ ================ ================
hold delay cells                             15,666           27,769
global-route hold, clk_det / scan_clk        1,205 / 1,157    33 / 40
detailed-routing pass                        1:32:17          1:08:05
router markers                               34,753           34,103
setup at SS, finish report                   +23.7 ps         +29.1 ps
sign-off hold at FF, worst and endpoints     -20.3 ps, 867    -9.9 ps, 46
sign-off hold at SS, worst and endpoints     -9.5 ps, 7       -3.0 ps, 1
slew pins over the limit at SS               67               41
unbuffered scan inputs                       2                1
sign-off crossings                           18 of 19         19 of 19
LVS shorts                                   1,653            1,696
clk_det insertion, skew                      450.6, 76.4 ps   464.2, 85.5 ps
idle ratio                                   16.9%            16.8%
VDD static drop                              3.48%            3.50%
============================================ ================ ================

Next steps
----------

- Buffer the scan inputs after the stitch, since global placement buffers
  the ports before the chains exist.
- A scripted hold repair on the routed database, with extracted parasitics
  at both corners, followed by an incremental detailed route.
- More detailed-routing passes, as a stage that continues from the routed
  database, so that the markers, shorts and DRC spacing are repaired.
- A tree stage ahead of the OCC's own registers, and the clk_det insertion
  delay and skew, whose latest sink is the ``u_bank_s0`` SRAM clock pin.
- The idle ratio and the static drop, both still over their limits.
