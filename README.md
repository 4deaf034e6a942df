# Faial-DET

Faial-DET is the soft-detector pool and sector manager of a hard-disk read
channel. It stores the equalized samples of arriving 4 KB sectors in three
slots, runs 8-state max-log-MAP detection passes over them with a pool of
four detectors, exchanges LLRs with the LDPC decoder until it converges or a
pass limit is reached, and streams the hard decisions out. The block is
implemented flat in ASAP7 at 850 MHz as the single level `faial_det`, with 17
SRAMs of 2048 x 39 bits in a row along the north edge.

![Routed block of run r21, the first routed build with four detectors](runs/r21_route.png)

**The block is not signed off.** Run r21 is the first routed build of the
four-detector block. Its detailed route converged with no marker, and its
sign-off run (`signoff run`, all groups, on the routed database) ended
SIGNOFF FAIL: routing, drc, slack (hold) and electrical open; structure,
equivalence, rtl and crossings failed on two faults of the finishing that the
run itself found; ir and clocks failed only because their pending rows were
no longer needed (both rows are removed); record failed because
`runs/signoff.csv` still holds r18's figures. The goals, clocks, ir and the
timing-constraint groups pass. The sign-off routing check finds M2 minimum
area and corner spacing markers where the router reported none. Both faults are fixed in the finishing and GDS scripts, and on
r21's ECO database finished again with the fix, structure, equiv, rtl, lvs
and crossings pass (`signoff run --only`, each in its own folder). See the
record *r21 Four detectors routed; full sign-off*.

What is closed on r21: the two throughput goals (2.000 completed passes and
2.219 pool passes per sector), the outline (149,465 um2 against 155,000),
routing with no marker, LVS, setup in every mode and corner, static IR drop
(VDD 1.15%, VSS 1.23%), clk_det skew (62.5 ps) and both clk_smp limits, the
gate-level bench on the routed netlist (24 of 24 in sign-off), scan shift
through all 80 chains and the four-state reset check. What is open, each in
`signoff/pending` with its figure and cause: hold at FF by 2.8 ps on three
input paths, 10 pins up to 26 ps over the slew limit, DRC rules that the
routed metal and the clock trunk's double width break, clk_det insertion
delay (417.7 ps against 350 ps, three attempts), idle power (16.0% against
15%), the OCC low phase at SS (549 ps against 553 ps) and three mutant
survivors. `make signoff` has not yet run as one command from a clean
checkout of the current commit, and release 1.0 is not declared.

**RTL freeze.** The RTL is frozen again with the four-detector outline: a die
of 489.024 x 305.640 um (core 484.704 x 301.320 um), derived in the budgets
from the synthesis of the frozen RTL at 53% utilization and 1.6:1. The
freeze covers four detectors (the throughput figure and review findings R15
and R21), the rule that starts a later pass only where it can finish before
its sector is forced out, the reset `SEGMENT_LEN` of 128, 80 scan ports, the
bank enables folded into the registers' own leaf gates, and the load enables
that shut the leaf gates in idle (the idle breakdown of run r18). An RTL
change from now on needs a reason from a report, a review finding or a
failing test.

## Targets and results

Figures name the run that made them: `r05` to `r22` are records in `runs/`,
`bench` is `signoff run --only lock,design,bench,coverage,mutants` on the
commit that carries this README, and `own` is the project's own script named
in the row. Figures that involve the SRAM rest on its typical-only timing
model and are estimates. Figures from before routing are estimates on
placement or global-route parasitics.

| target | limit | measured | run | status |
|---|---|---|---|---|
| completed passes per sector (`bench_completed_passes_per_sector`) | at least 1.7 | 2.000, no pass aborted, 8 steady sectors at the full rate, pass limit 4 | bench, workload | met |
| pool passes per sector (`bench_pool_passes_per_sector`) | at least 1.7 | 2.219 | bench, workload | met |
| testbench runs on RTL | all pass | 12 of 12, and the shift run on the RTL alone | bench | met |
| testbench runs at gate level | all pass | 24 of 24 on the routed netlist of r21 (sign-off gatesim) | r21, sign-off | met |
| gate-level bench from random states and from closed gates (R16, R23) | all pass | 36 of 36 runs (12 bench runs from seed 1, seed 2 and closed gates) on the frozen RTL's synthesized netlist; on r21's routed netlist the detect run passes from seed 1, seed 2 and closed gates (3 of 36, about 17 minutes each); the other runs had not finished at hand-in | r21, own, `make gate-bench` | open on the routed netlist |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | bench | met |
| RTL coverage, lines and branches | 90%, 90% | 100.0%, 99.9% | bench | met |
| die area (`die_area_um2`) | at most 155,000 um2 | 149,465 um2 (489.024 x 305.640 um) | r19 | met |
| planned size | 100,000 cells, synthesis at most 1.5 times | 131,208 cells with ABC buffers (r20, with four complex cells kept out: 136,757) | r19 | within the bar |
| starting utilization, aspect | 53%, 1.6:1 | 53.0%, 1.6:1; 56% after placement | r19 | met |
| clk_det setup at placement | no worse than -59 ps | +6.0 ps | r19 | met |
| scan chains | at most 500 flops, one domain each, none ending on a synchronizer's first stage | 80 chains (77 clk_det, 2 clk_smp, 1 pclk), longest 455, ordered again after the tree so that 31,844 of 35,802 links share a leaf driver | r19 | met before routing |
| scan shift through every chain | every chain flushes | 80 of 80 on r21's finished database (the bench drove only 64 of the 80 chains before, and found chain 79 broken on the first finish) | r21, own, `make scan-shift-sim` | met |
| no unknown control output after reset, four-state | none | 10 of 10 on the routed netlist of r21 | r21, own, `make reset-x-sim` | met |
| gates in front of a fast clock sink | two at most | 0 sinks behind more than two (clk_det 33,524 behind two, 1,609 behind one) | r19, own, `make clock-report` | met |
| clk_det insertion delay | at most 350 ps | 417.7 ps on the routed, extracted block; trunk 266.6 ps against 155 ps; three attempts (r18 464.2 ps routed, r21 417.7 ps routed, r22 396.4 ps at the tree stage) | r21, r22, own, `make clock-report` | open |
| clk_det skew | at most 80 ps | 62.5 ps on the routed, extracted block | r21, own, `make clock-report` | met |
| clk_smp insertion delay, skew | 350 ps, 80 ps | 231.0 ps, 22.3 ps on the routed, extracted block | r21, own, `make clock-report` | met |
| clock-pin slew | at most 60 ps at the typical corner | 0 of 37,315 clock pins over 60 ps at TT on the routed, extracted block, worst 58.9 ps (two registers at 116.8 ps after the hold stage, buffered by the ECO) | r21, own, `make clock-slew` | met |
| hold after the hold stage, both corners | no negative slack | +10.0 ps against a 10 ps target, 3,580 delay cells, 239.9 um2 (r18: 27,769) | r21 | met before routing |
| setup and hold at global route, no overflow | no negative slack | no overflow; clk_det setup +0.2 ps, hold -10.2 ps on one endpoint, for the post-route ECO (global-route estimate) | r21 | hold left to the ECO |
| detailed routing | no violation | the router leaves 0 markers after 7 passes in one 29-minute session, and 0 after the ECO route; the sign-off routing check finds M2 minimum area (49,545) and corner spacing markers on M2 to M7 | r21, sign-off | open |
| setup and hold in func, shift and capture at SS and FF, routed | no negative slack | setup met everywhere (clk_det +4.9 ps at SS in the flow); hold -2.8 ps at FF on 3 endpoints in func and 4 in capture, from the input `dec_wr_data[0]` | r21, sign-off | open |
| size, structure, equivalence, crossings | signoff groups | size passes on r21; structure, equiv, rtl and crossings pass on r21 finished again with the port-net rename and the widened scan-output crossing entry | r21, sign-off `--only` | met |
| SLVT share | at most 25% of instances | 5.8% of r21's 142,370 instances | r21, own, `make slvt-share` | met |
| idle standard-cell power | at most 15% of full load | 16.0% on r21's routed netlist with its parasitics (8.668 of 54.231 mW at SS, SRAMs left out); 3.62 mW of it is leakage of SLVT clock buffers below the shut leaf gates | r21, own, `make idle-ratio` | open |
| static IR drop | 3% per rail | VDD 1.15%, VSS 1.23% (estimates: SRAM power is assumed) | r21, sign-off | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | 10 pins over 320 ps at SS, worst 346.2 ps; capacitance met; every scan input buffered | r21, sign-off | open |
| OCC pulses on the routed netlist, SS and FF | two full pulses, no runt, both tester habits | FF passes with both habits; at SS three clk_det registers see a 549 ps low phase against 553 ps, with both habits | r21, own, `make occ-pulse` | open |
| DRC, LVS, antennas | clean | LVS passes on r21 finished again with the GDS fix; DRC breaks 9 rules in the sampled windows (V1.M2.EN.2 65,890, M3.S.6 2,149, M2.S.6 333, M6.W.3 40 and M7.W.3 8 on the trunk's double width, and 4 more); antennas are not judged, since the kit has no antenna rules (see *Antenna check* in doc/) | r21, sign-off | open |

Open items with their figures are listed in `signoff/pending`.

## Using the repository

The project needs these tools on the machine, where the CI image provides
them: the `signoff` command (the project's sign-off, configured in
`signoff/faial_det.toml`), Yosys with `read_slang`, OpenROAD and OpenSTA,
KLayout with its Python module, Verilator, Icarus Verilog, Python 3, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The Murphi models
also need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through global placement and scan stitching with its constraint, macro and supply checks, `signoff run --early` on the placed database and the floorplan check, beside `signoff run --only lock,design,bench,coverage,mutants`, the reference-model and unit tests and the OCC pulse simulation on the RTL; then the capture-exception check and the failing cases of the floorplan and capture checks |
| `make signoff` | builds the block to its GDS (routing sessions and the post-route ECO included), then writes the hand-off views and runs `signoff run signoff/faial_det.toml` on every check in func, shift and capture at SS and FF, the clock report on the routed and extracted database, the own checks, the floorplan check, the OCC pulse simulation and the capture check, side by side |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-local` | the testbench in Verilator, one line per run |
| `make bench-later-case` | shows the later-pass run failing on a manager that ignores the rule |
| `make gate-bench GATE_NETLIST=F` | the bench on a gate-level netlist from random states and from closed clock gates; `make gate-bench-case` shows it failing |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates the bench vectors from `model/` |
| `make synth floorplan pdn feed-points scan global_place stitch place cts restitch hold global_route route eco eco_route finish gds views` | flow stages, each saving its database or files under `build/faial_det/` |
| `make clock-report` | insertion delay, skew, gates in front of each sink and the latest path by stage for each fast domain (`CLOCK_DATABASE`, and `CLOCK_SPEF` for a routed one) |
| `make clock-slew` | clock-pin slew at the typical corner |
| `make clock-tree-picture` | a picture of the clk_det tree above its leaf gates |
| `make occ-pulse` | the OCC pulse simulation on the routed netlist with SDF delays at SS and FF; `make occ-pulse-case` shows it failing |
| `make check-capture` | the capture-mode crossing exceptions match paths and carry their reason; `make check-capture-case` shows it failing |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT share, idle ratio and the idle breakdown by clock branch and cell group |
| `make own-checks-cases` | shows each own check failing on its bad input (about 11 minutes) |

The `signoff` command is the project's sign-off, and only its SIGNOFF PASS
signs the block off. The own checks cover what it does not measure.

`make ci` runs the flow and the sign-off groups side by side on half of the
threads each (`.ci/run` gives it 12), and the three checks of the placed
database side by side too. A dry run of `.ci/run` on a clean checkout of
commit 002f2d9 with an empty home folder passed all 12 checks in 1,257 s
(21 minutes), beside a full flow run on 12 threads on the same machine; the
sign-off groups took 595 s of it. An earlier dry run of commit 1eb941a on an
otherwise idle machine took 15 minutes, inside the 20 minutes that the
requirements aim at. Make `build/` a link to a cache
folder if you want builds to survive a fresh checkout; a stage is redone only
when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its SRAM model |
| `model/` | the bit-exact reference model of the detector and a model of the sector manager's decisions |
| `murphi/` | the protocol models of the sector manager |
| `sdc/` | constraints of the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the GDS merge |
| `scripts/` | the project's own checks (floorplan, clock tree, constraints, scan shift, reset, SLVT, idle power) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, budgets, protocol, integration notes, design review |
| `runs/` | the runs table, run records and layout pictures, and `signoff.csv`, the figures that `signoff run --record` wrote for the last full run |
| `tests/` | unit tests and the test cases that the project writes |
