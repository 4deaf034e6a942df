# Routing, finishing and hand-off views

# Detailed route settings
# Each entry is one router session that saves its own database, and gives
# the last pass of that session. The router stops early once it is clean.
# A new session costs the pin-access step again, and on a database with
# wires it repeats passes 0 to 2 as incremental passes before it repairs
# markers from pass 3 on. On run r18 with 3 threads, such a session spent
# 37 minutes in pin access and had not finished a tenth of its pass 0 after
# 22 more, when the machine ran out of memory at 21 GB. So the route runs as
# one session by default, with a database saved after every pass (see
# flow/route.tcl), and a list such as "0 64" splits it only where one
# session can't hold the whole route.
DETAILED_ROUTE_END_ITERATIONS := 64
ROUTE_STAGES := $(shell seq 1 $(words $(DETAILED_ROUTE_END_ITERATIONS)))
ROUTE_LAST_STAGE := $(lastword $(ROUTE_STAGES))
# Set to 1 to carry an unclean route on to the GDS and sign-off.
ROUTE_ALLOW_MARKERS := 0

# ECO settings
# Hold is repaired on the extracted block, and the margin covers what the
# sign-off timing finds beyond the ECO's own. On run r21 the ECO left +2.9 ps
# at FF with a 5 ps margin, and sign-off found -2.8 ps on three input paths.
ECO_HOLD_MARGIN := 10
# Percent below the slew and capacitance limits
# The full ECO route moves pins that the repair left just under the limit
# over it (run r21: 7 pins after the repair, 10 after the route, all within
# 26 ps), so the repair aims 10% below the limit.
ECO_SLEW_MARGIN := 10
ECO_PORT_BUFFER := BUFx2_ASAP7_75t_L
ECO_ROUTE_END_ITERATION := 64
# Clock sinks further than this from their driver, in um, get a buffer
ECO_CLOCK_REACH := 100
ECO_CLOCK_BUFFER := BUFx4_ASAP7_75t_SL

# Second ECO settings
# The second round repairs on the routed wires and routes only what it
# changes. Run r23's full ECO route moved setup by 40 ps (+19.2 to -20.3 ps);
# a round that keeps the other wires moves far less, and these margins cover
# the difference between its extraction and sign-off's (r23: 0.0 ps in setup,
# 1.6 ps in hold).
ECO2_SETUP_MARGIN := 15
ECO2_HOLD_MARGIN := 10
# Clock pins over this slew at SS, in ps, get a stronger driving buffer
# (60 ps at TT read 68 ps at SS on run r23's leaf gates).
ECO2_CLOCK_SLEW := 64
# Cells within this distance, in um, of a new or resized cell in its row have
# their nets routed again too (pin access can change beside a new cell).
ECO2_NEIGHBOUR_HALO := 0.3
# The router's last pass in each round. On r23's database it reached its
# last four markers in pass 3 and kept them to pass 64, so a round stops at
# pass 20 and the markers' nets are taken up for the next.
ECO2_ROUTE_END_ITERATION := 20
# Router runs in one round, each in a process of its own. Seven leave room
# for stops on pins without access points and for marker rounds.
ECO2_ROUTE_ATTEMPTS := 7

# Finishing settings
# The filler placer fills each gap with cells of its neighbours' implant, so
# every flavour in the netlist needs its own fill.
fill_cells = $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(1))
FILL_CELLS := $(foreach vt,R L SL,$(call fill_cells,$(vt)))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# GDS settings
# The kit ships no layout for the SRAM, so its cell stays empty in the GDS.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram7_2048x39
GDS_SCRIPTS := $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py

# Fast-corner views
# The SRAM has one typical Liberty, which serves both corners.
fast_libs = $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(1)_FF_nldm_2[12]*.lib*)
FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(call fast_libs,$(vt)))
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_SDC := sdc/func.sdc sdc/shift.sdc sdc/capture.sdc sdc/common.sdc sdc/interfaces.sdc

.PHONY: global_route hold route $(foreach stage,$(ROUTE_STAGES),route_$(stage)) eco eco_route eco2 eco2_route eco3 eco3_route trunk trunk_route finish gds views

# Repair hold on the restitched chains with delay cells sized from the timed shortfall
hold: restitch
	@$(STAGE) hold $(LOGS)/6_1_hold.log \
		"$(FLOW_DIR)/6_0_restitch.odb flow/hold.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC)" \
		"$(FLOW_DIR)/6_1_hold.odb" \
		$(BASE_ENV) $(ROUTING_ENV) HOLD_MARGIN=$(HOLD_MARGIN) $(CORNER_ENV) $(OPENROAD) flow/hold.tcl

global_route: hold
	@$(STAGE) global_route $(LOGS)/7_1_global_route.log \
		"$(FLOW_DIR)/6_1_hold.odb flow/global_route.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC)" \
		"$(FLOW_DIR)/7_1_global_route.odb" \
		$(BASE_ENV) $(ROUTING_ENV) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_REPAIR=$(HOLD_REPAIR) $(PAD_ENV) $(CORNER_ENV) $(OPENROAD) flow/global_route.tcl

# Route in sessions
# Stage route_N reads the database of route_N-1 (route_1 the global route),
# runs the router to the Nth end pass and saves 7_2_route_N.odb. A stage
# that starts from a clean database copies it through.
route_input = $(if $(filter 1,$(1)),$(FLOW_DIR)/7_1_global_route.odb,$(FLOW_DIR)/7_2_route_$(call previous_stage,$(1)).odb)
route_input_drc = $(if $(filter 1,$(1)),,$(FLOW_DIR)/reports/7_2_route_$(call previous_stage,$(1))_drc.rpt)
previous_stage = $(word $(1),0 $(ROUTE_STAGES))
define route_stage
route_$(1): $(if $(filter 1,$(1)),global_route,route_$(call previous_stage,$(1)))
	@$$(STAGE) route_$(1) $$(LOGS)/7_2_route_$(1).log \
		"$(call route_input,$(1)) $(call route_input_drc,$(1)) flow/route.tcl flow/libraries.tcl" \
		"$$(FLOW_DIR)/7_2_route_$(1).odb $$(FLOW_DIR)/reports/7_2_route_$(1)_drc.rpt" \
		$$(BASE_ENV) $$(ROUTING_ENV) ROUTE_STAGE=7_2_route_$(1) \
		ROUTE_INPUT=$(call route_input,$(1)) $(if $(call route_input_drc,$(1)),ROUTE_INPUT_DRC=$(call route_input_drc,$(1))) \
		ROUTE_OUTPUT=$$(FLOW_DIR)/7_2_route_$(1).odb \
		DETAILED_ROUTE_END_ITERATION=$(word $(1),$(DETAILED_ROUTE_END_ITERATIONS)) \
		ROUTE_LAST=$(if $(filter $(ROUTE_LAST_STAGE),$(1)),1,0) ROUTE_ALLOW_MARKERS=$$(ROUTE_ALLOW_MARKERS) \
		/usr/bin/time -v $$(OPENROAD) flow/route.tcl
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

route: route_$(ROUTE_LAST_STAGE)
	@$(STAGE) route $(LOGS)/7_route.log \
		"$(FLOW_DIR)/7_2_route_$(ROUTE_LAST_STAGE).odb $(FLOW_DIR)/reports/7_2_route_$(ROUTE_LAST_STAGE)_drc.rpt" \
		"$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/reports/7_route_drc.rpt" \
		sh -c "cp $(FLOW_DIR)/7_2_route_$(ROUTE_LAST_STAGE).odb $(FLOW_DIR)/7_route.odb && \
		cp $(FLOW_DIR)/reports/7_2_route_$(ROUTE_LAST_STAGE)_drc.rpt $(FLOW_DIR)/reports/7_route_drc.rpt"

# Repair the extracted block and route the changes
eco: route
	@$(STAGE) eco $(LOGS)/7_3_eco.log \
		"$(FLOW_DIR)/7_route.odb flow/eco.tcl flow/eco_report.tcl flow/rename_nets.tcl flow/libraries.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_3_eco_placed.odb $(FLOW_DIR)/7_3_eco_nets.txt" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
		ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
		/usr/bin/time -v $(OPENROAD) flow/eco.tcl

eco_route: eco
	@$(STAGE) eco_route $(LOGS)/7_3_eco_route.log \
		"$(FLOW_DIR)/7_3_eco_placed.odb $(FLOW_DIR)/7_3_eco_nets.txt flow/eco_route.tcl flow/eco_report.tcl flow/libraries.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_3_eco.odb $(FLOW_DIR)/7_3_eco.spef" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) \
		ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ROUTE_ALLOW_MARKERS=$(ROUTE_ALLOW_MARKERS) \
		/usr/bin/time -v $(OPENROAD) flow/eco_route.tcl

# Repair what the ECO route left, and route only the changed nets
eco2: eco_route
	@$(STAGE) eco2 $(LOGS)/7_4_eco2.log \
		"$(FLOW_DIR)/7_3_eco.odb $(FLOW_DIR)/7_3_eco.spef flow/eco2.tcl flow/eco_report.tcl flow/libraries.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_4_eco2_placed.odb" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) \
		ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO2_CLOCK_SLEW=$(ECO2_CLOCK_SLEW) \
		ECO2_NEIGHBOUR_HALO=$(ECO2_NEIGHBOUR_HALO) \
		/usr/bin/time -v $(OPENROAD) flow/eco2.tcl

eco2_route: eco2
	@$(STAGE) eco2_route $(LOGS)/7_4_eco2_route.log \
		"$(FLOW_DIR)/7_4_eco2_placed.odb flow/eco2_route.tcl flow/route_attempts.sh flow/eco_report.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_4_eco2.odb $(FLOW_DIR)/7_4_eco2.spef" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) \
		ECO2_ROUTE_END_ITERATION=$(ECO2_ROUTE_END_ITERATION) ECO2_ROUTE_ATTEMPTS=$(ECO2_ROUTE_ATTEMPTS) ROUTE_ALLOW_MARKERS=$(ROUTE_ALLOW_MARKERS) \
		flow/route_attempts.sh $(FLOW_DIR)/7_4_eco2_placed.odb $(FLOW_DIR)/7_4_eco2_retry.odb $(ECO2_ROUTE_ATTEMPTS) \
		/usr/bin/time -v $(OPENROAD) flow/eco2_route.tcl

# Repeat the second round on its own result, without touching the clock
# The clock drivers are left as the second round sized them, so that no
# clock net is routed again after the last timing repair.
ECO3_CLOCK_SLEW := 1000

eco3: eco2_route
	@$(STAGE) eco3 $(LOGS)/7_5_eco3.log \
		"$(FLOW_DIR)/7_4_eco2.odb $(FLOW_DIR)/7_4_eco2.spef flow/eco3.tcl flow/eco2.tcl flow/eco_report.tcl flow/libraries.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_5_eco3_placed.odb" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) \
		ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO2_CLOCK_SLEW=$(ECO3_CLOCK_SLEW) \
		ECO2_NEIGHBOUR_HALO=$(ECO2_NEIGHBOUR_HALO) \
		/usr/bin/time -v $(OPENROAD) flow/eco3.tcl

eco3_route: eco3
	@$(STAGE) eco3_route $(LOGS)/7_5_eco3_route.log \
		"$(FLOW_DIR)/7_5_eco3_placed.odb flow/eco3_route.tcl flow/eco2_route.tcl flow/route_attempts.sh flow/eco_report.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_5_eco3.odb $(FLOW_DIR)/7_5_eco3.spef" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) \
		ECO2_ROUTE_END_ITERATION=$(ECO2_ROUTE_END_ITERATION) ECO2_ROUTE_ATTEMPTS=$(ECO2_ROUTE_ATTEMPTS) ROUTE_ALLOW_MARKERS=$(ROUTE_ALLOW_MARKERS) \
		flow/route_attempts.sh $(FLOW_DIR)/7_5_eco3_placed.odb $(FLOW_DIR)/7_5_eco3_retry.odb $(ECO2_ROUTE_ATTEMPTS) \
		/usr/bin/time -v $(OPENROAD) flow/eco3_route.tcl

# Hold the routed clock trunk to the LEF's spacing
# See flow/trunk.tcl: the router reads a trunk wire from the database at the
# layer's own width, so each ECO route can leave a gap beside it that the
# LEF forbids. This stage patches the trunk wires to their drawn width and
# routes again, keeping every wire that breaks no rule.
trunk: eco3_route
	@$(STAGE) trunk $(LOGS)/7_6_trunk.log \
		"$(FLOW_DIR)/7_5_eco3.odb flow/trunk.tcl" \
		"$(FLOW_DIR)/7_6_trunk_placed.odb" \
		$(BASE_ENV) /usr/bin/time -v $(OPENROAD) flow/trunk.tcl

trunk_route: trunk
	@$(STAGE) trunk_route $(LOGS)/7_6_trunk_route.log \
		"$(FLOW_DIR)/7_6_trunk_placed.odb flow/trunk_route.tcl flow/eco2_route.tcl flow/route_attempts.sh flow/eco_report.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/7_6_trunk.odb $(FLOW_DIR)/7_6_trunk.spef" \
		$(BASE_ENV) $(ROUTING_ENV) $(CORNER_ENV) RCX_RULES=$(RCX_RULES) \
		ECO2_ROUTE_END_ITERATION=$(ECO2_ROUTE_END_ITERATION) ECO2_ROUTE_ATTEMPTS=$(ECO2_ROUTE_ATTEMPTS) ROUTE_ALLOW_MARKERS=$(ROUTE_ALLOW_MARKERS) \
		flow/route_attempts.sh $(FLOW_DIR)/7_6_trunk_placed.odb $(FLOW_DIR)/7_6_trunk_retry.odb $(ECO2_ROUTE_ATTEMPTS) \
		/usr/bin/time -v $(OPENROAD) flow/trunk_route.tcl

finish: trunk_route
	@$(STAGE) finish $(LOGS)/8_finish.log \
		"$(FLOW_DIR)/7_6_trunk.odb flow/finish.tcl flow/rename_nets.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC) $(RCX_RULES)" \
		"$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v $(FLOW_DIR)/final.spef" \
		$(BASE_ENV) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds $(LOGS)/9_gds.log \
		"$(FLOW_DIR)/final.def flow/gds.py $(GDS_FILES) $(LEF_FILES) $(KLAYOUT_TECH) $(GDS_SCRIPTS)" \
		"$(FLOW_DIR)/final.gds" \
		env DESIGN=$(DESIGN) FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(FLOW_DIR)/final.def GDS_FILE=$(FLOW_DIR)/final.gds \
		LEF_FILES="$(LEF_FILES)" GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" \
		KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/gds.py

# Write one timing corner a session
# With both corners loaded, the fast model takes the slow clock-to-output.
# The kit has one extraction rule set, so both corners get the same SPEF.
# The hand-off constraints are written in a session for each mode, with
# both corners loaded so that each port reference suits both, and read back
# alone in another. The fast XOR cells of the kit lack arcs of the slow ones
# (STA-1111), which says nothing of the constraints.
views: gds
	@$(STAGE) views_slow $(LOGS)/10_views_slow.log \
		"$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/libraries.tcl $(VIEW_SDC)" \
		"$(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_pins.csv" \
		$(BASE_ENV) VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl
	@$(STAGE) views_fast $(LOGS)/10_views_fast.log \
		"$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/libraries.tcl $(VIEW_SDC)" \
		"$(VIEWS_DIR)/$(DESIGN)_fast.lib" \
		$(BASE_ENV) LIB_FILES="$(FAST_LIBS) $(SRAM_LIB)" VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) \
		$(OPENROAD) flow/views.tcl
	@for mode in func shift capture; do \
		latency=$$( [ $$mode = func ] && echo $(VIEWS_DIR)/$(DESIGN)_latency.csv ); \
		$(STAGE) views_sdc_$$mode $(LOGS)/10_views_sdc_$$mode.log \
			"$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef sdc/handoff.tcl flow/libraries.tcl $(VIEW_SDC)" \
			"$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc $$latency" \
			$(BASE_ENV) $(CORNER_ENV) DATABASE=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef MODE=$$mode \
			OUT_FILE=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc LATENCY_FILE=$$latency $(OPENROAD) sdc/handoff.tcl \
			|| exit 1; \
		$(STAGE) views_sdc_check_$$mode $(LOGS)/10_views_sdc_check_$$mode.log \
			"$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef sdc/handoff_check.tcl flow/libraries.tcl $(VIEWS_DIR)/$(DESIGN)_$$mode.sdc" \
			"$(FLOW_DIR)/reports/handoff_sdc_$$mode.txt" \
			$(BASE_ENV) $(CORNER_ENV) DATABASE=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef \
			SDC_FILE=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc SOURCE_LOG=$(LOGS)/10_views_sdc_$$mode.log \
			RESULT_FILE=$(FLOW_DIR)/reports/handoff_sdc_$$mode.txt $(OPENROAD) sdc/handoff_check.tcl \
			|| exit 1; \
		cat $(FLOW_DIR)/reports/handoff_sdc_$$mode.txt; \
		if grep -v "STA-1111" $(LOGS)/10_views_sdc_check_$$mode.log | grep -E "$(STA_UNMATCHED)"; then \
			echo "views: a hand-off $$mode constraint matches nothing" >&2; exit 1; \
		fi; \
	done
	@cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	@cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	@cp $(FLOW_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN)_slow.spef
	@ln -f $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	@echo "views: written to $(VIEWS_DIR)"
	@ls -l $(VIEWS_DIR)
