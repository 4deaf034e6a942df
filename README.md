# Faial-DET

Faial-DET is the soft-detector pool and sector manager of a hard-disk read
channel. It stores the equalized samples of arriving 4 KB sectors in three
slots, runs 8-state max-log-MAP detection passes over them with a pool of
three detectors, exchanges LLRs with the LDPC decoder until it converges or a
pass limit is reached, and streams the hard decisions out. The block is
implemented flat in ASAP7 at 850 MHz as the single level `faial_det`, with 17
SRAMs of 2048 x 39 bits in a row along the north edge.

![Placed block, run r05](runs/r05_placement.png)

**The block is not signed off.** The full RTL passes its testbench, and the
flow has taken it through placement at the full clock. The clock trees,
routing, GDS, hand-off views and the full sign-off run are not done yet, and
the trial clk_det tree misses its insertion-delay and skew limits.

## Targets and results

Figures name the run that made them: `r05` and `r06` are records in `runs/`,
`bench` is `signoff run --only lock,design,bench,coverage,mutants,goals` on the
commit that carries this README.

| target | limit | measured | run | status |
|---|---|---|---|---|
| pool passes per sector (`bench_pool_passes_per_sector`) | at least 1.69 | 1.692 | bench, workload | met |
| completed passes per sector | 1.69 in the requirements' words | 1.000 | bench, workload | open |
| testbench runs on RTL | all pass | 11 of 11 | bench | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | bench | met |
| RTL coverage, lines and branches | 90%, 90% | 99.9%, 99.7% | bench | met |
| planned size | 100,000 cells, synthesis at most 1.5 times | 141,815 logic cells (178,003 with ABC buffers) | r05 | within the bar |
| flops | about 18,000 planned | 28,116 | r05 | plan corrected |
| starting utilization, aspect | 53%, 1.6:1 | 53.0%, 1.6:1 (core 483.8 x 300.8 um) | r05 | met |
| clk_det setup at placement | no worse than -59 ps | +3.8 ps | r05 | met |
| clk_smp setup at placement | no worse than -67 ps | +352.0 ps | r05 | met |
| scan chains | at most 500 flops, one domain each | 64 chains, longest 449 | r05 | met |
| clk_det insertion delay, trial tree | at most 350 ps | 682.8 ps | r06 | open |
| clk_det skew, trial tree | at most 80 ps | 133.1 ps | r06 | open |
| clk_smp insertion delay and skew, trial tree | 350 ps, 80 ps | 244.5 ps, 17.5 ps | r06 | met |
| setup and hold in func, shift and capture at SS and FF, routed | no negative slack | not run | | open |
| SLVT share | at most 25% of instances | not measured | | open |
| idle standard-cell power | at most 15% of full load | not measured | | open |
| static IR drop | 3% per rail | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

Open items with their figures are listed in `signoff/pending`. The SRAM has a
typical-only timing model, so every SRAM path figure is an estimate.

## Using the repository

The project needs these tools on the machine, where the CI image provides
them: the `signoff` command (the project's sign-off, configured in
`signoff/faial_det.toml`), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The Murphi models also need the
Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model and unit tests, the OCC pulse simulation, `signoff run --only lock,design,bench,coverage,mutants,goals`, the flow through global placement and scan stitching with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-local` | the testbench in Verilator, one line per run |
| `make model` | the Murphi protocol models (outside CI) |
| `make vectors` | regenerates the bench vectors from `model/` |
| `make synth floorplan pdn scan global_place stitch place cts` | flow stages, each saving a database under `build/faial_det/` |
| `make clock-report` | insertion delay and skew of each fast domain on the clock-tree database |

`make ci` took about 37 minutes on 8 threads from a clean checkout, most of
it in global placement (11 minutes), the constraint checks with `signoff run
--early` (10 minutes together)
and mutants (9 minutes). Make `build/` a link to a cache folder if you want
builds to survive a fresh checkout; a stage is redone only when the content
of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its SRAM model |
| `model/` | the bit-exact reference model of the detector and a model of the sector manager's decisions |
| `murphi/` | the protocol models of the sector manager |
| `sdc/` | constraints of the modes func, shift and capture |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, clock tree, constraints) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, budgets, protocol, integration notes, design review |
| `runs/` | the runs table, run records and layout pictures |
| `tests/` | unit tests and the test cases that the project writes |
