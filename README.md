# Faial-DET

Faial-DET is the soft-detector pool and sector manager of a hard-disk read
channel. It stores the equalized samples of arriving 4 KB sectors in three
slots, runs 8-state max-log-MAP detection passes over them with a pool of
four detectors, exchanges LLRs with the LDPC decoder until it converges or a
pass limit is reached, and streams the hard decisions out. The block is
implemented flat in ASAP7 at 850 MHz as the single level `faial_det`, with 17
SRAMs of 2048 x 39 bits in a row along the north edge.

![Routed block of run r26](runs/r26_route.png)

**The current layout is run r26, of the RTL of commit 25402c6, and the
sign-off command does not sign it off: its rtl group fails.** Commit 25402c6
mends three faults at the ports of release 1.0 (commit 59bfd79): a sector cut
short after 18L-2 or 18L-1 pairs was detected and retired as complete, a few
starts a few pairs apart overflowed the sample FIFO and lost the whole sector
behind them, and an APB write set up during `rst_det_n` completed with
`apb_pslverr` and still took effect. Tests in the top-level bench fail on
59bfd79 and pass now. Run r26 is `make signoff THREADS=12` from a clean
clone of 25402c6, pulled on the way to c6f14d7, whose commits change only
the post-route ECO rounds, so that only those stages and the ones after them
ran again (record *r26 Layout of the mended ingress, retire and APB paths*).
It is a new layout from synthesis on: no ECO script or metal patch of
release 1.0 is left out of its build. Its whole sign-off run,
`signoff run signoff/faial_det.toml --record` on the routed database
(section *Whole sign-off run* of that record), passes 26 groups: size,
structure, design, bench, coverage, equiv, gatesim 24 of 24, crossings,
mutants, DRC, LVS, placement, grid, macros, power, IR, routing, parasitics,
electrical, corners, slack in func, shift and capture at SS and FF (setup
+29.6 ps, hold +4.1 ps), clocks, SDC, constrained, exceptions and goals. It
fails the rtl group. The run ended SIGNOFF FAIL rather than SIGNOFF OPEN
because the pending row of that group was not then in the `NAME:CHECK:ITEM`
form; it is now keyed `faial_det:rtl:registers`. The figures in the table below are those of r26
unless a row names another run. Release 1.0 (commit 59bfd79, run r25) stays
the signed-off release, with the three faults above; r26 is not a release
until a sign-off run passes on it.

The rtl group does not show the final netlist equal to the RTL: it leaves
about 220 registers without a partner, and each of its runs names a
different few registers that differ in its random runs (5 to 325, in the
sector manager and the detectors' LLR requests). The cause is synthesis
merging registers that load the same value under the same enable and reset
(`w_slot`, `start_slot_q`, `job_slot_q` and `djob_slot_q` of the sector
manager, for one), which the group leaves without a partner. The group fails
the same way on r26's synthesized netlist alone, with or without
state-machine recoding, and passes on a synthesized netlist of the same RTL
whose flip-flops synthesis keeps apart, which `flow/synth.tcl` does since
commit 7623058 (98 more flops, 0.06% of the cell area). r26 was built
before that change. **The layout of the current flow, run r27, is not
finished** (record *r27 Layout with every register's flops kept apart*):
its second post-route ECO round leaves 399 router markers, which neither
a new route of their nets nor a route of the whole block on the same
global-routing guides removes, so the
flow stops there; r27 has no final netlist and no sign-off run. On the
netlist of r27's second post-route ECO round after its timing repair, with
the port-named net renamed as the finishing stage does, the rtl group pairs
every register and passes every item,
but that is not a final netlist, so the row
`faial_det:rtl:registers` of `signoff/pending` stays open. The final netlist of r26 is proved equal to its synthesized one
(equiv). In place of the rtl proof the own lockstep check (`make lockstep`)
runs the 12 bench runs and four random-stimulus runs with the netlist beside
the RTL, and finds every output and 1,970 named flops, among them every
register that the group named, equal to the RTL's in every clk_det cycle, on
r26's synthesized and routed netlists; it covers those flops and cycles, not
the whole state space. The
project's own items that stay open are also in `signoff/pending`: clk_det
insertion delay (404.3 ps against 350 ps, three attempts), the OCC low
phase at SS at four clk_det registers (549 to 553 ps against 553 ps), eight
leaf-gate clock pins over 60 ps at TT (worst 64.7 ps), and the mutant
survivors. What is closed on r26: detailed routing with no router marker
and a clean sign-off routing check, scan shift through all 80 chains, the
four-state reset check, the idle ratio (11.4%), the SLVT share, clk_det skew
and both clk_smp limits, the two throughput goals (2.000 and 2.219 passes
per sector) and the outline.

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

Figures name the run that made them: `r05` to `r26` are records in `runs/`,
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
| testbench runs at gate level | all pass | 24 of 24 on the routed netlist of r26 (sign-off gatesim) | r26, sign-off | met |
| gate-level bench from random states and from closed gates (R16, R23) | all pass | 36 of 36 runs (12 bench runs from seed 1, seed 2 and closed gates) on the synthesized netlist of 25402c6, the RTL of r26; on r26's routed netlist the 4 runs that finished pass (detect from both seeds and closed gates, workload from seed 1, 17 to 59 minutes a run) and the other 32 were not run to the end; 36 of 36 on r24's routed netlist of the RTL before 25402c6 | r26, own, `make gate-bench` | met on the synthesized netlist |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 by the RTL bench alone (90% and 95%, above the release bars of 85% and 70%), the three survivors of `signoff/pending` | r26, sign-off; bench | met |
| RTL coverage, lines and branches | 90%, 90% | 100.0%, 99.9% | bench | met |
| die area (`die_area_um2`) | at most 155,000 um2 | 149,465 um2 (489.024 x 305.640 um) | r19 | met |
| planned size | 100,000 cells, synthesis at most 1.5 times | 139,163 cells from the synthesis of 25402c6 (r26; r20: 136,757) | r26, r19 | within the bar |
| starting utilization, aspect | 53%, 1.6:1 | 53.0%, 1.6:1; 56% after placement | r19 | met |
| clk_det setup at placement | no worse than -59 ps | +2.7 ps (r19: +6.0 ps) | r26 | met |
| scan chains | at most 500 flops, one domain each, none ending on a synchronizer's first stage | 80 chains (77 clk_det, 2 clk_smp, 1 pclk), longest 463, ordered again after the tree | r26 | met |
| scan shift through every chain | every chain flushes | 80 of 80 on r26's routed database | r26, own, `make scan-shift-sim` | met |
| no unknown control output after reset, four-state | none | 10 of 10 on the routed netlist of r26 | r26, own, `make reset-x-sim` | met |
| gates in front of a fast clock sink | two at most | 0 sinks behind more than two (clk_det 33,570 behind two, 1,624 behind one) | r26, own, `make clock-report` | met |
| clk_det insertion delay | at most 350 ps | 404.3 ps on the routed, extracted block (r25: 433.2 ps); trunk 242.3 ps against 155 ps, multiplexer and root gate 78.5 ps against 60 ps; three attempts (r18 464.2 ps routed, r21 417.7 ps routed, r22 396.4 ps at the tree stage); r23's LVT leaf buffers add about 7 ps | r26, r22, own, `make clock-report` | open |
| clk_det skew | at most 80 ps | 58.7 ps on the routed, extracted block | r26, own, `make clock-report` | met |
| clk_smp insertion delay, skew | 350 ps, 80 ps | 250.6 ps, 26.6 ps on the routed, extracted block | r26, own, `make clock-report` | met |
| clock-pin slew | at most 60 ps at the typical corner | every clock pin, SRAMs and gates included: 8 of 38,038 over 60 ps, worst 64.7 ps, eight leaf gates on the net of `clk_pad_295`, a driver that the third ECO round leaves alone (r25: 6 over, worst 66.4 ps); register clock pins: 0 of 36,596 over, worst 39.4 ps (sign-off clocks group) | r26, sign-off, own, `make clock-slew` | open at eight leaf gates |
| hold after the hold stage, both corners | no negative slack | +10.0 ps against a 10 ps target | r26 | met before routing |
| setup and hold at global route, no overflow | no negative slack | no overflow; clk_det setup +0.5 ps, hold -3.8 ps on 7 endpoints, for the post-route ECO (global-route estimate) | r26 | hold left to the ECO |
| detailed routing | no violation | the router leaves 0 markers after the detailed route, the ECO route, and the incremental routes of the second and third ECO rounds; the sign-off routing check finds no open, short or rule violation on 146,156 nets | r26, sign-off | met |
| setup and hold in func, shift and capture at SS and FF, routed | no negative slack | setup +29.6 ps (func and capture, SS), hold +4.1 ps (func and capture, FF; shift +10.0 ps), after the third post-route ECO round (r25: +15.8 ps and +2.9 ps) | r26, sign-off | met |
| size, structure, equivalence, crossings | signoff groups | r26: size, structure, equiv and crossings pass; rtl fails: about 220 registers without a partner and 5 to 325 differing in its random runs, depending on the run, because synthesis merged registers of equal load (row `faial_det:rtl:registers` of `signoff/pending`); the rtl group passes on a synthesized netlist of the current flow, which keeps them apart (record r26, *The rtl group*); on r27, the layout of the current flow, it passes every item on the netlist of the second ECO round after its repair (every register paired, 36,556 of 36,596 next states proved, 40 on random runs), and r27's final netlist has not been through it | r26, r27, sign-off | open (rtl) on r26 |
| netlist against RTL in simulation | every output and named flop equal | outputs and 1,970 flops equal in every clk_det cycle of 16 runs (12 bench runs, four random-stimulus runs of 200,000 cycles), on the synthesized and the routed netlist of r26; outputs and 2,022 flops on r27's synthesized netlist, 16 of 16 runs | r26, r27, own, `make lockstep` | met for those flops and runs |
| SLVT share | at most 25% of instances | 2.1% of r26's 145,264 instances | r26, own, `make slvt-share` | met |
| idle standard-cell power | at most 15% of full load | 11.4% on r26's routed netlist with its parasitics (5.649 of 49.439 mW at SS, SRAMs left out); r21 with SLVT buffers below the leaf gates: 16.0% | r26, own, `make idle-ratio` | met |
| static IR drop | 3% per rail | VDD 1.08% (7.57 mV), VSS 0.95% (6.68 mV), at the workload's 103.1 mW (estimates: SRAM power is assumed) | r26, sign-off | met |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met (sign-off electrical group, 19 of 19); the second ECO round now repairs slew on extracted wires, where r26's first route had left ten pins over 320 ps | r26, sign-off | met |
| OCC pulses on the routed netlist, SS and FF | two full pulses, no runt, both tester habits | FF passes with both habits; at SS four clk_det registers see low phases of 549 to 553 ps against 553 ps, with both habits (r25: five, 547 to 552 ps), because the tree delays the falling edge more than the rising one (44.5 ps more at r24's worst register) | r26, own, `make occ-pulse` | open |
| DRC, LVS, antennas | clean | r26: DRC and LVS groups pass; antennas are not judged, since the kit has no antenna rules (see *Antenna check* in doc/) | r26, sign-off | met |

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
| `make signoff` | builds the block to its GDS (routing sessions and the three post-route ECO rounds included), then writes the hand-off views and runs `signoff run signoff/faial_det.toml` on every check in func, shift and capture at SS and FF, the clock report and the clock-pin slew report on the routed and extracted database, the own checks, the floorplan check, the OCC pulse simulation and the capture check, side by side; `SIGNOFF_ARGS=--record` makes the sign-off run renew `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-local` | the testbench in Verilator, one line per run |
| `make bench-later-case` | shows the later-pass run failing on a manager that ignores the rule |
| `make gate-bench GATE_NETLIST=F` | the bench on a gate-level netlist from random states and from closed clock gates; `make gate-bench-case` shows it failing |
| `make lockstep LOCKSTEP_NETLIST=F` | the 12 bench runs and four random-stimulus runs of 200,000 clk_det cycles with the gate-level netlist F beside the RTL on the same inputs, comparing every output and the 1,970 flops that `tests/cases/lockstep_registers.txt` names in every clk_det cycle (outside CI; with three jobs about 15 minutes on a synthesized netlist and an hour on a routed one); `make lockstep-case` shows it failing on a netlist with the data inputs of two flops swapped |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates the bench vectors from `model/` |
| `make synth floorplan pdn feed-points scan global_place stitch place cts restitch hold global_route route eco eco_route eco2 eco3 finish gds views` | flow stages, each saving its database or files under `build/faial_det/`; `eco` and `eco_route` repair the routed, extracted block and route the repaired netlist in full, `eco2` repairs what that route left (slew and capacitance, setup, hold, slow clock edges) and routes only the nets it changes, and `eco3` runs `eco2`'s script once more on its result, leaving the clock drivers alone |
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
commit 840714b (the synthesis that keeps flops apart) with an empty home
folder passed all 12 checks in about 1,290 s (22 minutes), beside other
runs; one of commit fc6f1ff on an idle machine took 1,164 s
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
