# Faial-DET

Faial-DET is the soft-detector pool and sector manager of a hard-disk read
channel. It stores the equalized samples of arriving 4 KB sectors in three
slots, runs 8-state max-log-MAP detection passes over them with a pool of
four detectors, exchanges LLRs with the LDPC decoder until it converges or a
pass limit is reached, and streams the hard decisions out. The block is
implemented flat in ASAP7 at 850 MHz as the single level `faial_det`, with 17
SRAMs of 2048 x 39 bits in a row along the north edge.

![Routed block of run r28](runs/r28_route.png)

**The current layout is run r28, of the RTL of commit 25402c6 with the
synthesis of commit 7623058, and its whole sign-off run ends SIGNOFF PASS.**
Commit 25402c6 mends three faults at the ports of release 1.0 (commit
59bfd79): a sector cut short after 18L-2 or 18L-1 pairs was detected and
retired as complete, a few starts a few pairs apart overflowed the sample
FIFO and lost the whole sector behind them, and an APB write set up during
`rst_det_n` completed with `apb_pslverr` and still took effect. Tests in the
top-level bench fail on 59bfd79 and pass now. Commit 7623058 keeps every
flip-flop apart in synthesis, so that the sign-off rtl group can pair each
register of the RTL with one of the netlist (98 more flops, 0.06% of the
cell area).

Run r28 is `make signoff THREADS=12 SIGNOFF_ARGS=--record` on the flow of
commit 7ae52b4 (record *r28 Clock trunk spacing repaired by ECO on run r27's
routed database*). It keeps run r27's databases from synthesis to the third
post-route ECO round, whose stages were up to date, and adds the stages
`trunk` and `trunk_route` on the routed database (a clean checkout builds
the same, stage by stage). On a routed database the router's check takes a
wire of the `clock_trunk` rule at the layer's own width, so an ECO route
could leave a gap beside a 96 nm trunk wire that the technology LEF forbids:
run r27's sign-off routing group found one, 64 nm on M7 where the LEF asks
72 nm. The trunk stage raises the rule's spacing to the LEF's and patches
the trunk wires to their drawn width. Its route found the same gap in its
first pass and ended with 0 markers, with setup unchanged.

The whole sign-off run on r28 (`signoff run signoff/faial_det.toml
--record`, 8,572 s) passes all 27 groups that apply, among them rtl (7 of 7:
every register paired, 40 of 110,607 compare points on 20,000 random cycles
and the rest proved), routing, crossings, gatesim 24 of 24, DRC, LVS, IR,
power, and slack in func, shift and capture at SS and FF (setup +16.9 ps,
hold +1.5 ps). The groups lock, frozen, antenna, rebuilt, levels, faults
and record do not apply to the run, and the sign-off command reports them as not
applicable. The figures in the table below are those of r28 unless a row
names another run. Release 1.0 (commit 59bfd79, run r25) stays the last
release, with the three faults above: a sign-off run with `--release`
allows no open item, and the items below are open.

The project's own items that stay open are in `signoff/pending`: clk_det
insertion delay (422.3 ps against 350 ps, three attempts), the OCC low
phase at SS at four clk_det registers (547 to 551 ps against 553 ps), 45
clock pins over 60 ps at TT (worst 71.2 ps, on leaf gates of clock drivers
that the second ECO round enlarged), and the mutant survivors. What is
closed on r28: scan shift through all 80 chains, the four-state reset
check, the idle ratio (11.6%), the SLVT share, clk_det skew and both clk_smp
limits, the two throughput goals (2.000 and 2.219 passes per sector), the
outline, and the lockstep check on the routed netlist (16 of 16 runs). The
own gate-level bench (`make gate-bench`) passes 35 of its 36 runs on
r28's routed netlist; one workload run stopped on the bench's time-out and
the closed-gate workload run had not finished (see the table). The ECO routes before the trunk stage still read the trunk
at the layer's width, and the first ECO round's route (`flow/eco_route.tcl`)
still calls the router again in the same process after a stop on a pin
without an access point, which the second and third rounds no longer do.

**RTL freeze.** The RTL is frozen again with the four-detector outline: a die
of 489.024 x 305.640 um (core 484.704 x 301.320 um), derived in the budgets
from the synthesis of the frozen RTL at 53% utilization and 1.6:1. The
freeze covers four detectors (the throughput figure and review findings R15
and R21), the rule that starts a later pass only where it can finish before
its sector is forced out, the reset `SEGMENT_LEN` of 128, 80 scan ports, the
bank enables folded into the registers' own leaf gates, and the load enables
that shut the leaf gates in idle (the idle breakdown of run r18). An RTL
change from now on needs a reason from a report, a review finding or a
failing test. Commit 25402c6 is such a change: the three faults above, each
with a failing test. It deepens the sample FIFO from 16 to 32 words and
keeps the outline.

## Targets and results

Figures name the run that made them: `r05` to `r28` are records in `runs/`,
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
| testbench runs at gate level | all pass | 24 of 24 on the routed netlist of r28 (sign-off gatesim) | r28, sign-off | met |
| gate-level bench from random states and from closed gates (R16, R23) | all pass | on r28's routed netlist 35 of the 36 runs (12 bench runs from seed 1, seed 2 and closed gates) pass: every run but workload, and workload from seed 1 (3,513 s, run with a 7,200 s limit); workload from seed 2 passes in 3,470 s, and from closed gates had not finished when this was written; an earlier workload run from seed 1 at the bench's default limit stopped on its 3,600 s time-out, beside other runs, and stays a listed miss; 36 of 36 on the synthesized netlist of 25402c6, and on r24's routed netlist of the RTL before 25402c6 | r28, r26, own, `make gate-bench` | 35 of 36 on the routed netlist, one time-out listed |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 by the RTL bench alone (90% and 95%, above the release bars of 85% and 70%), the three survivors of `signoff/pending` | r28, sign-off; bench | met |
| RTL coverage, lines and branches | 90%, 90% | 100.0%, 99.9% | bench | met |
| die area (`die_area_um2`) | at most 155,000 um2 | 149,465 um2 (489.024 x 305.640 um) | r19 | met |
| planned size | 100,000 cells, synthesis at most 1.5 times | 139,594 cells from the synthesis of 25402c6 with every flop kept apart (r27; r26: 139,163) | r27, r19 | within the bar |
| starting utilization, aspect | 53%, 1.6:1 | 53.0%, 1.6:1; 56% after placement | r19 | met |
| clk_det setup at placement | no worse than -59 ps | +5.6 ps (r26: +2.7 ps) | r27 | met |
| scan chains | at most 500 flops, one domain each, none ending on a synchronizer's first stage | 80 chains (76 clk_det, 3 clk_smp, 1 pclk), longest 465, ordered again after the tree | r27 | met |
| scan shift through every chain | every chain flushes | 80 of 80 on r28's routed database | r28, own, `make scan-shift-sim` | met |
| no unknown control output after reset, four-state | none | 10 of 10 on the routed netlist of r28 | r28, own, `make reset-x-sim` | met |
| gates in front of a fast clock sink | two at most | 0 sinks behind more than two (clk_det 33,667 behind two, 1,624 behind one) | r28, own, `make clock-report` | met |
| clk_det insertion delay | at most 350 ps | 422.3 ps on the routed, extracted block, as in r27 (r26: 404.3 ps, r25: 433.2 ps); trunk 259.7 ps against 155 ps, multiplexer and root gate 74.3 ps against 60 ps, leaf buffers 64.6 ps against 60 ps; three attempts (r18 464.2 ps routed, r21 417.7 ps routed, r22 396.4 ps at the tree stage) | r28, r22, own, `make clock-report` | open |
| clk_det skew | at most 80 ps | 59.1 ps on the routed, extracted block | r28, own, `make clock-report` | met |
| clk_smp insertion delay, skew | 350 ps, 80 ps | 244.6 ps, 24.3 ps on the routed, extracted block | r28, own, `make clock-report` | met |
| clock-pin slew | at most 60 ps at the typical corner | every clock pin, SRAMs and gates included: 45 of 38,154 over 60 ps, worst 71.2 ps, the ten worst on leaf gates of three drivers that the second ECO round enlarged (r26: 8, worst 64.7 ps); the sign-off clocks group passes 27 of 27 | r28, sign-off, own, `make clock-slew` | open |
| hold after the hold stage, both corners | no negative slack | +10.0 ps against a 10 ps target | r27 | met before routing |
| setup and hold at global route, no overflow | no negative slack | no overflow; clk_det setup +0.0 ps, hold -4.6 ps on 4 endpoints, for the post-route ECO (global-route estimate) | r27 | hold left to the ECO |
| detailed routing | no violation | the sign-off routing group passes (5 of 5), with the clock trunk held to the LEF's spacing; the router leaves 0 markers after each route, and the trunk stage's route found and repaired the one 64 nm gap beside a trunk wire that the second ECO round had left (two markers in r27's sign-off run) | r28, sign-off | met |
| setup and hold in func, shift and capture at SS and FF, routed | no negative slack | setup +16.9 ps, hold +1.5 ps over the three modes and two corners (sign-off slack group, 63 of 63; r27 the same, r26: +29.6 ps and +4.1 ps) | r28, sign-off | met |
| size, structure, equivalence, crossings | signoff groups | size, structure, equiv, crossings and rtl pass on r28 (rtl 7 of 7: every register paired, 40 of 110,607 compare points on 20,000 random cycles); on r26 rtl failed because synthesis had merged registers of equal load | r28, sign-off | met |
| netlist against RTL in simulation | every output and named flop equal | outputs and 2,022 flops equal in every clk_det cycle of 16 runs (12 bench runs, four random-stimulus runs of 200,000 cycles) on r28's routed netlist and on r27's synthesized netlist, the same synthesis; r26: 1,970 flops on its synthesized and routed netlists | r28, r27, own, `make lockstep` | met for those flops and runs |
| SLVT share | at most 25% of instances | 2.2% of r28's 146,139 instances | r28, own, `make slvt-share` | met |
| idle standard-cell power | at most 15% of full load | 11.6% on r28's routed netlist with its parasitics (5.749 of 49.609 mW at SS, SRAMs left out); r21 with SLVT buffers below the leaf gates: 16.0% | r28, own, `make idle-ratio` | met |
| static IR drop | 3% per rail | VDD 1.00% (6.99 mV), VSS 1.04% (7.31 mV), at the workload's 103.2 mW (estimates: SRAM power is assumed) | r28, sign-off | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met (sign-off electrical group, 19 of 19); the second ECO round repairs slew on extracted wires | r28, sign-off | met |
| OCC pulses on the routed netlist, SS and FF | two full pulses, no runt, both tester habits | FF passes with both habits; at SS four clk_det registers see low phases of 547 to 551 ps against 553 ps, with both habits (r26: four, 549 to 553 ps), because the tree delays the falling edge more than the rising one (44.5 ps more at r24's worst register) | r28, own, `make occ-pulse` | open |
| DRC, LVS, antennas | clean | r28: DRC and LVS groups pass; antennas are not judged, since the kit has no antenna rules (see *Antenna check* in doc/) | r28, sign-off | met |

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
| `make signoff` | builds the block to its GDS (routing sessions, the three post-route ECO rounds and the trunk spacing stage included), then writes the hand-off views and runs `signoff run signoff/faial_det.toml` on every check in func, shift and capture at SS and FF, the clock report and the clock-pin slew report on the routed and extracted database, the own checks, the floorplan check, the OCC pulse simulation and the capture check, side by side; `SIGNOFF_ARGS=--record` makes the sign-off run renew `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-local` | the testbench in Verilator, one line per run |
| `make bench-later-case` | shows the later-pass run failing on a manager that ignores the rule |
| `make gate-bench GATE_NETLIST=F` | the bench on a gate-level netlist from random states and from closed clock gates; `make gate-bench-case` shows it failing |
| `make lockstep LOCKSTEP_NETLIST=F` | the 12 bench runs and four random-stimulus runs of 200,000 clk_det cycles with the gate-level netlist F beside the RTL on the same inputs, comparing every output and the flops that `tests/cases/lockstep_registers.txt` names (2,022 on the netlists of r27 and r28) in every clk_det cycle (outside CI; with three jobs about 15 minutes on a synthesized netlist, and 75 minutes on r28's routed one beside its sign-off run); `make lockstep-case` shows it failing on a netlist with the data inputs of two flops swapped |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates the bench vectors from `model/` |
| `make synth floorplan pdn feed-points scan global_place stitch place cts restitch hold global_route route eco eco_route eco2 eco2_route eco3 eco3_route trunk trunk_route finish gds views` | flow stages, each saving its database or files under `build/faial_det/`; `eco` and `eco_route` repair the routed, extracted block and route the repaired netlist in full, `eco2` repairs what that route left (slew and capacitance, setup, hold, slow clock edges) and `eco2_route` routes only the nets it changes, and `eco3` and `eco3_route` run those scripts once more on the result, leaving the clock drivers alone; `trunk` raises the clock trunk rule's spacing to the LEF's and patches the trunk wires to their drawn width, so that `trunk_route` repairs the gaps beside them that the router cannot see on a routed database (see `flow/trunk.tcl`); each router attempt of `eco2_route`, `eco3_route` and `trunk_route` runs in a fresh process |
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
commit 2cddbf3 (the trunk stage and r28's record) with an empty home folder
passed all 12 checks in about 1,270 s (21 minutes), beside gate-level bench
runs; one of 7ae52b4 took about 1,560 s beside a route on 12 threads, and
one of commit fc6f1ff on an idle machine took 1,164 s
(19 minutes), inside the 20 minutes that the requirements aim at. Make `build/` a link to a cache
folder if you want builds to survive a fresh checkout; a stage is redone only
when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its SRAM model, the gate-level bench and the lockstep check of a netlist against the RTL |
| `model/` | the bit-exact reference model of the detector and a model of the sector manager's decisions |
| `murphi/` | the protocol models of the sector manager |
| `sdc/` | constraints of the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the GDS merge |
| `scripts/` | the project's own checks (floorplan, clock tree, constraints, scan shift, reset, SLVT, idle power) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, budgets, protocol, integration notes, design review |
| `runs/` | the runs table, run records and layout pictures, and `signoff.csv`, the figures that `signoff run --record` wrote for the last full run |
| `tests/` | unit tests and the test cases that the project writes |
