# tb targets

BENCH_DIR   := build/bench
BENCH_OBJ   := $(BENCH_DIR)/obj
BENCH_BIN   := $(BENCH_OBJ)/faial_det_tb
BENCH_JOBS  ?= 2
BENCH_RTL   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS  := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_SOURCES := tb/asap7_cells.v tb/fakeram7_2048x39.v tb/faial_det_tb.sv

.PHONY: bench bench-local bench-build

# Run the sign-off groups that need only the sources
bench:
	signoff run signoff/faial_det.toml --only lock,design,bench --out $(BENCH_DIR)/signoff

# Build the bench with Verilator
bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SOURCES) $(wildcard tb/*.sv) design.json
	@mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
	    --output-split-cfuncs 1000 -CFLAGS -O1 \
	    --top-module faial_det_tb -j $(BENCH_JOBS) --Mdir $(BENCH_OBJ) -o faial_det_tb \
	    $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run every plusargs entry of design.json and print each result
bench-local: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | sed 's/^+//; s/,+/,/g'); \
	    log=$(BENCH_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    end=$$(date +%s.%N); \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    [ -n "$$result" ] || result="BENCH FAIL (no verdict)"; \
	    printf '%-20s %-12s %6.1f s  %s\n' "$$name" "$$result" $$(echo "$$end - $$start" | bc) "$$(grep -m1 ERROR $$log | cut -c1-100)"; \
	    grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	    case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Gate-level bench on a netlist, from random starts and with every gate enable closed
GATE_NETLIST ?= $(FLOW_DIR)/1_synth.v
GATE_DIR     ?= build/gate_bench
GATE_JOBS    ?= 3

.PHONY: gate-bench gate-bench-case

gate-bench:
	@GATE_JOBS=$(GATE_JOBS) bash tb/gate_bench.sh $(GATE_NETLIST) $(GATE_DIR)

# Show the gate-level bench failing on a netlist whose detector 0 gate stays shut through reset
gate-bench-case:
	@mkdir -p $(GATE_DIR)/case
	@python3 tests/cases/gate_enable_no_reset.py $(GATE_NETLIST) $(GATE_DIR)/case/netlist.v
	@GATE_JOBS=$(GATE_JOBS) GATE_RUNS="$${GATE_RUNS:-+test=detect}" \
	    bash tb/gate_bench.sh $(GATE_DIR)/case/netlist.v $(GATE_DIR)/case | tee $(GATE_DIR)/case/gate_bench.log; \
	if grep -q "^FAIL gate_bench: a run failed" $(GATE_DIR)/case/gate_bench.log; then \
	    echo "gate-bench-case: the bench failed on the gate held shut through reset, as it must"; \
	else \
	    echo "gate-bench-case: FAIL, no bench run failed on the gate held shut through reset"; exit 1; \
	fi

# Show the later-pass run failing on a sector manager that starts every later pass at once
LATER_CASE_DIR := $(BENCH_DIR)/later_case

.PHONY: bench-later-case

bench-later-case:
	@mkdir -p $(LATER_CASE_DIR)
	@python3 tests/cases/later_rule_ignored.py rtl/sector_manager.v $(LATER_CASE_DIR)/sector_manager.v
	@echo "bench-later-case: building the bench on the changed sector manager"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
	    --output-split-cfuncs 1000 -CFLAGS -O1 \
	    --top-module faial_det_tb -j $(BENCH_JOBS) --Mdir $(LATER_CASE_DIR)/obj -o faial_det_tb \
	    $(subst rtl/sector_manager.v,$(LATER_CASE_DIR)/sector_manager.v,$(BENCH_RTL)) $(BENCH_SOURCES) \
	    > $(LATER_CASE_DIR)/build.log 2>&1 || (tail -40 $(LATER_CASE_DIR)/build.log; exit 1)
	@$(LATER_CASE_DIR)/obj/faial_det_tb +test=later +period_ns=$(BENCH_PERIOD) > $(LATER_CASE_DIR)/later.log 2>&1; \
	grep -E 'ERROR|^BENCH' $(LATER_CASE_DIR)/later.log; \
	if grep -q '^BENCH FAIL' $(LATER_CASE_DIR)/later.log; then \
	    echo "bench-later-case: the later-pass run failed on the ignored rule, as it must"; \
	else \
	    echo "bench-later-case: FAIL, the later-pass run did not fail on the ignored rule"; exit 1; \
	fi

# Lockstep check of a netlist against the RTL (outside CI)
LOCKSTEP_NETLIST ?= $(FLOW_DIR)/1_synth.v
LOCKSTEP_DIR     ?= build/lockstep
LOCKSTEP_JOBS    ?= 4
.PHONY: lockstep
lockstep:
	@LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) bash tb/lockstep/lockstep.sh $(LOCKSTEP_NETLIST) $(LOCKSTEP_DIR)

# Show the lockstep check failing on a netlist with two flops' data swapped
.PHONY: lockstep-case
lockstep-case:
	@mkdir -p $(LOCKSTEP_DIR)/case
	@python3 tests/cases/lockstep_swapped_flop.py $(LOCKSTEP_NETLIST) $(LOCKSTEP_DIR)/case/netlist.v
	@LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_BENCH="+test=detect +test=evict" LOCKSTEP_RANDOM="2:1" LOCKSTEP_CYCLES=50000 \
	    bash tb/lockstep/lockstep.sh $(LOCKSTEP_DIR)/case/netlist.v $(LOCKSTEP_DIR)/case/run | tee $(LOCKSTEP_DIR)/case/lockstep.log; \
	if grep -q "^FAIL lockstep: a run differs" $(LOCKSTEP_DIR)/case/lockstep.log; then \
	    echo "lockstep-case: the check failed on the swapped flops, as it must"; \
	else \
	    echo "lockstep-case: FAIL, the check did not fail on the swapped flops"; exit 1; \
	fi
