# Flow stages

DESIGN ?= faial_det
FLOW_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
STAGE := scripts/stage.sh
LOGS := $(FLOW_DIR)/logs

# Slow-corner views
# Gzipped Liberty is unpacked under the build folder for ABC.
kit_libs = $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*)
local_lib = $(if $(filter %.gz,$(1)),$(FLOW_DIR)/lib/$(notdir $(1:.gz=)),$(1))
SYNTH_LIBS := $(foreach lib,$(call kit_libs,LVT) $(call kit_libs,RVT),$(call local_lib,$(lib)))
CLOCK_CELL_LIBS := $(foreach lib,$(call kit_libs,SLVT),$(call local_lib,$(lib)))
SLOW_LIBS := $(SYNTH_LIBS) $(CLOCK_CELL_LIBS)
SRAM_LIB := $(KIT_LIB)/fakeram7_2048x39.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef

$(FLOW_DIR)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Synthesis settings
CLOCK_PERIOD_PS := 1176
GATE_MIN_FLOPS := 4

# Floorplan settings
CORE_UTILIZATION := 0.53
CORE_ASPECT := 1.6
CORE_MARGIN := 2.16
# Outline derived from the four-detector synthesis (see Faial-DET budgets)
DIE_SIZE := 489.024 305.640
MACRO_HALO := 1.08
CHANNEL_MIN := 11
CHANNEL_MAX := 16
CHANNEL_BLOCKAGE_GAP := 2

# Routing settings
MIN_ROUTING_LAYER := M2
# Clock nets that drive no register are routed on M6 and M7, which puts the
# trunk there. The global router takes one layer range for all of them.
MIN_CLOCK_ROUTING_LAYER := M6
MAX_ROUTING_LAYER := M7

# Scan settings
SCAN_CHAINS := 80
SCAN_CHAIN_MAX := 500

# Placement settings
# The cells take a quarter of the free core, so the target density only sets
# how tightly the detectors cluster. At 0.60 the detectors packed into islands
# whose pin access the detailed router could not clear (run r09); 0.50 with a
# site of padding each side in global placement spreads them over the band.
# Detailed placement takes no padding (see flow/libraries.tcl).
PLACE_DENSITY := 0.50
PLACE_PAD_GLOBAL := 1
PLACE_PAD_DETAIL := 0

# Clock tree settings
CLOCK_BUFFERS := BUFx12_ASAP7_75t_SL
CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CLOCK_ROOT_GATE := ICGx5_ASAP7_75t_SL
CLOCK_LEAF_GATE := ICGx4_ASAP7_75t_SL
# Trunk and run repeaters stand at most this far apart, in um (derived in
# Faial-DET budgets, Clock insertion delay).
CLOCK_TRUNK_PITCH := 130
# A leaf gate is cloned until each copy's registers span at most this much
# width plus height, in um.
CLOCK_GATE_EXTENT := 80
# The hold stage times placement parasitics, and the post-route repair takes
# what routing costs at both corners (Faial-DET budgets, Hold target before
# routing).
HOLD_MARGIN := 10
# The resizer's hold repair is off in the tree and global-route stages. With
# both corners loaded it inserted about 20 buffers a minute against 14,000 to
# 19,000 failing endpoints (runs r11 to r13). The hold stage between the tree
# and global routing sizes delay cells from the timed shortfall instead.
HOLD_REPAIR := 0

BASE_ENV := env DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_DIR)/reports FLOW_SCRIPTS=flow SDC_DIR=sdc \
	PROJECT_SCRIPTS=scripts QT_QPA_PLATFORM=offscreen \
	LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB)" LEF_FILES="$(LEF_FILES)"
FLOORPLAN_ENV := CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_MARGIN=$(CORE_MARGIN) \
	DIE_SIZE="$(DIE_SIZE)" \
	MACRO_HALO=$(MACRO_HALO) CHANNEL_MIN=$(CHANNEL_MIN) CHANNEL_MAX=$(CHANNEL_MAX) \
	CHANNEL_BLOCKAGE_GAP=$(CHANNEL_BLOCKAGE_GAP)
ROUTING_ENV := MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
SCAN_ENV := SCAN_CHAINS=$(SCAN_CHAINS) SCAN_CHAIN_MAX=$(SCAN_CHAIN_MAX)
CLOCK_ENV := CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) HOLD_MARGIN=$(HOLD_MARGIN) \
	HOLD_REPAIR=$(HOLD_REPAIR) \
	CLOCK_ROOT_GATE=$(CLOCK_ROOT_GATE) CLOCK_LEAF_GATE=$(CLOCK_LEAF_GATE) CLOCK_TRUNK_PITCH=$(CLOCK_TRUNK_PITCH) \
	CLOCK_GATE_EXTENT=$(CLOCK_GATE_EXTENT)
PAD_ENV := PLACE_PAD_GLOBAL=$(PLACE_PAD_GLOBAL) PLACE_PAD_DETAIL=$(PLACE_PAD_DETAIL)
# Stages that repair hold load the fast views too (FAST_LIBS, in backend.mk)
CORNER_ENV = FAST_LIB_FILES="$(FAST_LIBS) $(SRAM_LIB)"
FLOW_ENV := $(BASE_ENV) $(FLOORPLAN_ENV) $(ROUTING_ENV) $(SCAN_ENV) $(CLOCK_ENV) PLACE_DENSITY=$(PLACE_DENSITY) $(PAD_ENV)
OPENROAD := openroad -no_init -no_splash -exit
FLOW_SDC := sdc/flow.sdc sdc/common.sdc sdc/interfaces.sdc

FEED_POINTS := signoff/feed_points.toml

.PHONY: synth floorplan pdn feed-points scan global_place stitch place cts restitch

# Yosys overflows the default 8 MB stack in opt_clean on the flattened
# four-detector netlist (segmentation fault), so synthesis runs without a
# stack limit.
synth: $(SLOW_LIBS)
	@mkdir -p $(FLOW_DIR)/reports
	@ulimit -s unlimited; $(STAGE) synth $(LOGS)/1_synth.log "$(RTL_FILES) flow/synth.tcl flow/enable_map.v $(SLOW_LIBS) $(SRAM_LIB)" \
		"$(FLOW_DIR)/1_synth.v" \
		env DESIGN=$(DESIGN) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_DIR)/reports TMPDIR=/tmp \
		SYNTH_LIBS="$(SYNTH_LIBS)" CLOCK_CELL_LIBS="$(CLOCK_CELL_LIBS)" SRAM_LIB=$(SRAM_LIB) \
		RTL_FILES="$(RTL_FILES)" \
		CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) GATE_MIN_FLOPS=$(GATE_MIN_FLOPS) \
		yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(LOGS)/2_floorplan.log "$(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tcl" \
		"$(FLOW_DIR)/2_floorplan.odb" \
		$(BASE_ENV) $(FLOORPLAN_ENV) $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(LOGS)/3_pdn.log "$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl flow/libraries.tcl" \
		"$(FLOW_DIR)/3_pdn.odb" \
		$(BASE_ENV) $(OPENROAD) flow/pdn.tcl

# Bump feed points of the sign-off IR run, read from the grid's M8 and M9 straps
feed-points: pdn
	@$(STAGE) feed_points $(LOGS)/3_1_feed_points.log "$(FLOW_DIR)/3_pdn.odb scripts/feed_points.tcl" \
		"$(FEED_POINTS)" \
		env DATABASE=$(FLOW_DIR)/3_pdn.odb FEED_POINTS=$(FEED_POINTS) $(OPENROAD) scripts/feed_points.tcl

scan: feed-points
	@$(STAGE) scan $(LOGS)/4_scan.log "$(FLOW_DIR)/3_pdn.odb flow/scan.tcl flow/libraries.tcl" \
		"$(FLOW_DIR)/4_scan.odb" \
		$(BASE_ENV) $(OPENROAD) flow/scan.tcl

global_place: scan
	@$(STAGE) global_place $(LOGS)/5_1_global_place.log \
		"$(FLOW_DIR)/4_scan.odb flow/global_place.tcl flow/pins.tcl flow/libraries.tcl $(FLOW_SDC)" \
		"$(FLOW_DIR)/5_1_global_place.odb" \
		$(BASE_ENV) $(ROUTING_ENV) MACRO_HALO=$(MACRO_HALO) PLACE_DENSITY=$(PLACE_DENSITY) $(PAD_ENV) \
		$(OPENROAD) flow/global_place.tcl

stitch: global_place
	@$(STAGE) stitch $(LOGS)/5_2_stitch.log \
		"$(FLOW_DIR)/5_1_global_place.odb flow/stitch.tcl flow/libraries.tcl" \
		"$(FLOW_DIR)/5_2_stitch.odb" \
		$(BASE_ENV) $(SCAN_ENV) $(OPENROAD) flow/stitch.tcl

place: stitch
	@$(STAGE) place $(LOGS)/5_place.log \
		"$(FLOW_DIR)/5_2_stitch.odb flow/place.tcl flow/libraries.tcl scripts/timing_report.tcl $(FLOW_SDC)" \
		"$(FLOW_DIR)/5_place.odb" \
		$(BASE_ENV) $(ROUTING_ENV) $(PAD_ENV) $(OPENROAD) flow/place.tcl

# Order the chains again on the clock tree
restitch: cts
	@$(STAGE) restitch $(LOGS)/6_0_restitch.log \
		"$(FLOW_DIR)/6_cts.odb flow/restitch.tcl flow/libraries.tcl" \
		"$(FLOW_DIR)/6_0_restitch.odb" \
		$(BASE_ENV) $(SCAN_ENV) $(OPENROAD) flow/restitch.tcl

cts: place
	@$(STAGE) cts $(LOGS)/6_cts.log \
		"$(FLOW_DIR)/5_place.odb flow/cts.tcl flow/clock_tree.tcl flow/leaf_vt.tcl flow/clock_balance.tcl flow/libraries.tcl scripts/timing_report.tcl scripts/clock_slew_report.tcl $(FLOW_SDC)" \
		"$(FLOW_DIR)/6_cts.odb" \
		$(BASE_ENV) $(ROUTING_ENV) $(CLOCK_ENV) $(PAD_ENV) $(CORNER_ENV) $(OPENROAD) flow/cts.tcl

# Clock-pin slew at the typical corner
typical_libs = $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(1)_TT_nldm_2*.lib*)
CLOCK_SLEW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach lib,$(call typical_libs,$(vt)),$(call local_lib,$(lib))))
CLOCK_SLEW_DATABASE ?= $(FLOW_DIR)/6_cts.odb
CLOCK_SLEW_SPEF ?=

.PHONY: clock-slew
clock-slew: $(CLOCK_SLEW_LIBS)
	@echo "clock-slew: $(CLOCK_SLEW_DATABASE)"
	@$(BASE_ENV) LIB_FILES="$(CLOCK_SLEW_LIBS) $(SRAM_LIB)" DATABASE=$(CLOCK_SLEW_DATABASE) SPEF=$(CLOCK_SLEW_SPEF) \
		$(OPENROAD) scripts/clock_slew_report.tcl
