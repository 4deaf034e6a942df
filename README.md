# Faial-DET

Faial-DET is the soft-detector pool and sector manager of a hard-disk read
channel. It stores the equalized samples of arriving 4 KB sectors in three
slots, runs 8-state max-log-MAP detection passes over them with a pool of
four detectors, exchanges LLRs with the LDPC decoder until it converges or a
pass limit is reached, and streams the hard decisions out. The block is
implemented flat in ASAP7 at 850 MHz as the single level `faial_det`, with 17
SRAMs of 2048 x 39 bits in a row along the north edge.

![Routed block of release 1.0 (run r25)](runs/r25_route.png)

**Release 1.0 is commit 59bfd79, and the sign-off command signs it off.**
Run r25 is `make signoff THREADS=12` in a clean clone of that commit with
an empty build folder, followed by `signoff run signoff/faial_det.toml
--release` on the database that it built (record *r25 Release build from a
clean checkout and the release sign-off*). Both sign-off runs end SIGNOFF
PASS with 28 groups passed in func, shift and capture at SS and FF, setup
+15.8 ps and hold +2.9 ps, and every figure within 2% of `runs/signoff.csv`;
lock, frozen, antenna, rebuilt, levels and faults were not applicable (lock
because the clone has no locked copy beside it; the lock group passes in the
working checkout). The figures in the table below are those of r25 unless a
row names another run.

The release is signed off by the sign-off command, but it does not meet
every limit of the specification. Four of the project's own items stay open
in `signoff/pending`, each with its figure and cause: clk_det insertion delay
(433.2 ps against 350 ps, three attempts), the OCC low phase at SS at five
clk_det registers (547 to 552 ps against 553 ps), six leaf-gate clock pins
over 60 ps at TT (worst 66.4 ps; every register and SRAM clock pin is within
60 ps), and the mutant survivors (three, and at the release bar a fourth
that only the gate-level simulation catches). What is closed on r25: the
sign-off groups above, detailed routing, DRC and LVS, slew and capacitance,
static IR drop, the idle ratio (11.6%), clk_det skew and both clk_smp
limits, the gate-level bench in sign-off (24 of 24), scan shift through all
80 chains, the four-state reset check, the two throughput goals (2.000 and
2.219 passes per sector) and the outline.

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

Figures name the run that made them: `r05` to `r25` are records in `runs/`,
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
| testbench runs at gate level | all pass | 24 of 24 on the routed netlist of r25 (sign-off gatesim) | r25, sign-off | met |
| gate-level bench from random states and from closed gates (R16, R23) | all pass | 36 of 36 runs (12 bench runs from seed 1, seed 2 and closed gates) on r24's routed netlist, and 36 of 36 on the frozen RTL's synthesized netlist; not run on r25's netlist, which differs from r24's in its hold and ECO cells, beyond the sign-off gate-level simulation | r24, r25, own, `make gate-bench` | met on r24's netlist |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 with the gate-level simulation; 27 of 30 and 19 of 20 by the RTL bench alone, which binds at the release bar (85% and 70%) | r25, sign-off, release run | met |
| RTL coverage, lines and branches | 90%, 90% | 100.0%, 99.9% | bench | met |
| die area (`die_area_um2`) | at most 155,000 um2 | 149,465 um2 (489.024 x 305.640 um) | r19 | met |
| planned size | 100,000 cells, synthesis at most 1.5 times | 131,208 cells with ABC buffers (r20, with four complex cells kept out: 136,757) | r19 | within the bar |
| starting utilization, aspect | 53%, 1.6:1 | 53.0%, 1.6:1; 56% after placement | r19 | met |
| clk_det setup at placement | no worse than -59 ps | +6.0 ps | r19 | met |
| scan chains | at most 500 flops, one domain each, none ending on a synchronizer's first stage | 80 chains (77 clk_det, 2 clk_smp, 1 pclk), longest 457, ordered again after the tree | r23 | met |
| scan shift through every chain | every chain flushes | 80 of 80 on r25's routed database | r25, own, `make scan-shift-sim` | met |
| no unknown control output after reset, four-state | none | 10 of 10 on the routed netlist of r25 | r25, own, `make reset-x-sim` | met |
| gates in front of a fast clock sink | two at most | 0 sinks behind more than two (clk_det 33,524 behind two, 1,609 behind one) | r25, own, `make clock-report` | met |
| clk_det insertion delay | at most 350 ps | 433.2 ps on the routed, extracted block (r23 and r24: 433.4 ps); trunk 272.0 ps against 155 ps; three attempts (r18 464.2 ps routed, r21 417.7 ps routed, r22 396.4 ps at the tree stage); r23's LVT leaf buffers add about 7 ps | r25, r22, own, `make clock-report` | open |
| clk_det skew | at most 80 ps | 59.3 ps on the routed, extracted block | r25, own, `make clock-report` | met |
| clk_smp insertion delay, skew | 350 ps, 80 ps | 240.4 ps, 30.5 ps on the routed, extracted block | r25, own, `make clock-report` | met |
| clock-pin slew | at most 60 ps at the typical corner | register clock pins: 0 of 35,907 over 60 ps, worst 55.8 ps (sign-off clocks group); every clock pin, SRAMs and gates included: 6 of 37,315 over 60 ps, worst 66.4 ps, six leaf gates on one run net whose driver the second ECO round enlarged by one step too few (r24: 0 over, worst 58.4 ps) | r25, sign-off, own, `make clock-slew` | met at registers and SRAMs; open at six leaf gates |
| hold after the hold stage, both corners | no negative slack | +10.0 ps against a 10 ps target | r23 | met before routing |
| setup and hold at global route, no overflow | no negative slack | no overflow; clk_det setup +0.3 ps, hold -27.4 ps on 8 endpoints, for the post-route ECO (global-route estimate) | r23 | hold left to the ECO |
| detailed routing | no violation | the router leaves 0 markers after 7 passes (25 minutes), 0 after the ECO route and 0 after the second ECO round's incremental route (6 passes); the sign-off routing check passes | r25, sign-off | met |
| setup and hold in func, shift and capture at SS and FF, routed | no negative slack | setup +15.8 ps (func and capture, SS), hold +2.9 ps (capture, FF; func and shift +9.3 ps), after the second post-route ECO round (r24: +21.4 ps and +2.7 ps) | r25, sign-off | met |
| size, structure, equivalence, crossings | signoff groups | size, structure, equiv, rtl and crossings pass | r25, sign-off | met |
| SLVT share | at most 25% of instances | 2.3% of r25's 143,593 instances | r25, own, `make slvt-share` | met |
| idle standard-cell power | at most 15% of full load | 11.6% on r25's routed netlist with its parasitics (5.779 of 49.994 mW at SS, SRAMs left out); r21 with SLVT buffers below the leaf gates: 16.0% | r25, own, `make idle-ratio` | met |
| static IR drop | 3% per rail | VDD 1.21% (8.44 mV), VSS 1.27% (8.86 mV), from the logs of the ir group (estimates: SRAM power is assumed) | r25, sign-off | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met; every scan input buffered | r25, sign-off | met |
| OCC pulses on the routed netlist, SS and FF | two full pulses, no runt, both tester habits | FF passes with both habits; at SS five clk_det registers see low phases of 547 to 552 ps against 553 ps, with both habits (r23 and r24: 546 to 553 ps), because the tree delays the falling edge by 44.5 ps more than the rising one | r25, own, `make occ-pulse` | open |
| DRC, LVS, antennas | clean | DRC: no judged marker in the sampled windows; LVS passes; antennas are not judged, since the kit has no antenna rules (see *Antenna check* in doc/) | r25, sign-off | met |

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
| `make signoff` | builds the block to its GDS (routing sessions and both post-route ECO rounds included), then writes the hand-off views and runs `signoff run signoff/faial_det.toml` on every check in func, shift and capture at SS and FF, the clock report and the clock-pin slew report on the routed and extracted database, the own checks, the floorplan check, the OCC pulse simulation and the capture check, side by side; `SIGNOFF_ARGS=--record` makes the sign-off run renew `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-local` | the testbench in Verilator, one line per run |
| `make bench-later-case` | shows the later-pass run failing on a manager that ignores the rule |
| `make gate-bench GATE_NETLIST=F` | the bench on a gate-level netlist from random states and from closed clock gates; `make gate-bench-case` shows it failing |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates the bench vectors from `model/` |
| `make synth floorplan pdn feed-points scan global_place stitch place cts restitch hold global_route route eco eco_route eco2 finish gds views` | flow stages, each saving its database or files under `build/faial_det/`; `eco` and `eco_route` repair the routed, extracted block and route the repaired netlist in full, and `eco2` repairs what that route left (setup, hold, slow clock edges) and routes only the nets it changes |
| `make clock-report` | insertion delay, skew, gates in front of each sink and the latest path by stage for each fast domain (`CLOCK_DATABASE`, and `CLOCK_SPEF` for a routed one) |
| `make clock-slew` | clock-pin slew at the typical corner (a report: it prints the count over 60 ps and the ten worst pins, and does not fail) |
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
commit 364ac8e (the release record) with an empty home folder passed all 12
checks in 1,401 s (23 minutes), on a machine with a side job running; one
of commit fc6f1ff on an idle machine took 1,164 s (19 minutes), inside the
20 minutes that the requirements aim at. Make `build/` a link to a cache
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
