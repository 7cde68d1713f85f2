DESIGN      ?= irc_node
DESIGN_JSON ?= design.json
BUILD       ?= build
THREADS     ?= 8
PYTHON      ?= python3
OPENROAD    ?= openroad
YOSYS       ?= yosys

include flow/config.mk

BUILD_DIR   = $(BUILD)/$(DESIGN)
STAMP_DIR   = $(BUILD_DIR)/stamps
LOG_DIR     = $(BUILD_DIR)/logs
RTL_FILES  := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FUNC_SDC    = constraints/irc_node_func.sdc
SHIFT_SDC   = constraints/irc_node_shift.sdc

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON   = $(OPENROAD) -no_splash -exit -threads $(THREADS) -python

export DESIGN THREADS BUILD_DIR FLOW_HOME
export TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS DONT_USE_CELLS
export FUNC_SDC
export FLOW_SCAN_FREE = 1

# Each tool's whole output goes to its log; the tail is shown when it fails
run = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# CONTENT STAMPS
# A stage runs again when the hash of its inputs' contents and settings changes; file dates are ignored.
FORCE:
define stamp
	@mkdir -p $(STAMP_DIR) $(LOG_DIR)
	@{ printf '%s\n' $(foreach var,$(2),'$(var)=$($(var))'); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all synth floorplan pdn place cts global-route route eco finish ci-flow check-floorplan check-floorplan-bad ir-drop clean FORCE
all: finish
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
global-route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
finish: $(BUILD_DIR)/6_final.gds

# SYNTHESIS
SYNTH_VARS = DESIGN RTL_FILES SYNTH_LIBS MACRO_LIBS DFF_LIB SYNTH_DONT_USE ABC_SCRIPT ABC_DRIVER_CELL \
  ABC_LOAD_IN_FF CLOCK_PERIOD_PS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
export $(SYNTH_VARS)
$(STAMP_DIR)/synth.sha: $(RTL_FILES) flow/synth.tcl $(DESIGN_JSON) FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_VARS))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	$(call run,SYNTH_NETLIST=$@.tmp $(YOSYS) -c flow/synth.tcl,$(LOG_DIR)/1_synth.log)
	mv $@.tmp $@
	@grep -h 'Chip area for top module\|Chip area for module' $(BUILD_DIR)/synth_stat.txt

# FLOORPLAN
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE MACRO_HALO MACRO_PIN_CHANNEL SCAN_FLOP_MAP \
  TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS POWER_LAYERS DONT_USE_CELLS
FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/place_macros.py flow/place_pins.py flow/scan_swap.py \
  flow/floorplan_rows.tcl $(FUNC_SDC)
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE MACRO_HALO MACRO_PIN_CHANNEL SCAN_FLOP_MAP TAP_CELL \
  TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS POWER_LAYERS PLATFORM_DIR
$(STAMP_DIR)/floorplan.sha: $(BUILD_DIR)/1_synth.v $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_VARS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call run,$(OPENROAD_RUN) flow/floorplan.tcl,$(LOG_DIR)/2_1_floorplan.log)
	$(call run,$(ODB_PYTHON) flow/place_macros.py $(BUILD_DIR)/2_1_init.odb $(BUILD_DIR)/2_2_macros.odb,$(LOG_DIR)/2_2_macros.log)
	$(call run,$(ODB_PYTHON) flow/place_pins.py $(BUILD_DIR)/2_2_macros.odb $(BUILD_DIR)/2_3_pins.odb,$(LOG_DIR)/2_3_pins.log)
	$(call run,$(ODB_PYTHON) flow/scan_swap.py $(BUILD_DIR)/2_3_pins.odb $(BUILD_DIR)/2_4_scan.odb,$(LOG_DIR)/2_4_scan_swap.log)
	$(call run,$(OPENROAD_RUN) flow/floorplan_rows.tcl,$(LOG_DIR)/2_5_rows.log)
	@grep -h 'FLOORPLAN' $(LOG_DIR)/2_*.log

# POWER GRID
PDN_SCRIPTS = flow/common.tcl flow/pdn.tcl
$(STAMP_DIR)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb $(PDN_SCRIPTS) FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(PDN_SCRIPTS),POWER_LAYERS)

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(call run,$(OPENROAD_RUN) flow/pdn.tcl,$(LOG_DIR)/3_pdn.log)
	@grep -h 'PDN_CHECK' $(LOG_DIR)/3_pdn.log

# PLACEMENT
PLACE_VARS = PLACE_DENSITY PORT_REGISTER_INSET SLEW_MARGIN CAP_MARGIN SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_RING_CLOCK SETUP_SLACK_MARGIN DONT_USE_CELLS
export PLACE_DENSITY PORT_REGISTER_INSET SLEW_MARGIN CAP_MARGIN SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_RING_CLOCK SETUP_SLACK_MARGIN
$(STAMP_DIR)/global_place.sha: $(BUILD_DIR)/3_pdn.odb flow/common.tcl flow/global_place.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb flow/common.tcl flow/global_place.tcl $(FUNC_SDC),$(PLACE_VARS))

$(BUILD_DIR)/4_1_global.odb: $(STAMP_DIR)/global_place.sha
	$(call run,$(OPENROAD_RUN) flow/global_place.tcl,$(LOG_DIR)/4_1_global.log)
	@grep -h 'PLACE_REPORT' $(LOG_DIR)/4_1_global.log

$(STAMP_DIR)/scan_stitch.sha: $(BUILD_DIR)/4_1_global.odb flow/scan_stitch.py FORCE
	$(call stamp,$(BUILD_DIR)/4_1_global.odb flow/scan_stitch.py,SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_RING_CLOCK CHAIN_OUT_REGISTERS)

$(BUILD_DIR)/4_2_scan.odb: $(STAMP_DIR)/scan_stitch.sha
	$(call run,$(ODB_PYTHON) flow/scan_stitch.py $(BUILD_DIR)/4_1_global.odb $@,$(LOG_DIR)/4_2_scan_stitch.log)
	@grep -h '^SCAN' $(LOG_DIR)/4_2_scan_stitch.log

$(STAMP_DIR)/place.sha: $(BUILD_DIR)/4_2_scan.odb flow/common.tcl flow/place.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/4_2_scan.odb flow/common.tcl flow/place.tcl $(FUNC_SDC),$(PLACE_VARS))

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place.sha
	$(call run,$(OPENROAD_RUN) flow/place.tcl,$(LOG_DIR)/4_3_place.log)
	@grep -h 'PLACE_REPORT' $(LOG_DIR)/4_3_place.log

# CLOCK TREE
CTS_VARS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CHAIN_OUT_REGISTERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_MAX_BUFFER_PERCENT \
  DONT_USE_CELLS
export $(CTS_VARS)
$(STAMP_DIR)/cts.sha: $(BUILD_DIR)/4_place.odb flow/common.tcl flow/cts.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb flow/common.tcl flow/cts.tcl $(FUNC_SDC),$(CTS_VARS))

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha
	$(call run,$(OPENROAD_RUN) flow/cts.tcl,$(LOG_DIR)/5_cts.log)
	@grep -h 'PLACE_REPORT\|CTS_REPORT' $(LOG_DIR)/5_cts.log

# ROUTING
ROUTE_VARS = MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN HOLD_MAX_BUFFER_PERCENT SLEW_MARGIN CAP_MARGIN
export $(ROUTE_VARS)
$(STAMP_DIR)/global_route.sha: $(BUILD_DIR)/5_cts.odb flow/common.tcl flow/route.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.odb flow/common.tcl flow/route.tcl $(FUNC_SDC),$(ROUTE_VARS))

$(BUILD_DIR)/5_1_global_route.odb: $(STAMP_DIR)/global_route.sha
	$(call run,$(OPENROAD_RUN) flow/route.tcl,$(LOG_DIR)/5_1_global_route.log)
	@grep -h 'PLACE_REPORT' $(LOG_DIR)/5_1_global_route.log

# The detailed route session loads the slow corner alone for the chain_in hold repair
$(STAMP_DIR)/detail_route.sha: $(BUILD_DIR)/5_1_global_route.odb flow/common.tcl flow/detail_route.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/5_1_global_route.odb flow/common.tcl flow/detail_route.tcl $(FUNC_SDC),$(ROUTE_VARS))

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/detail_route.sha
	$(call run,FLOW_CORNERS=slow SIGNOFF_ROLE=slow $(OPENROAD_RUN) flow/detail_route.tcl,$(LOG_DIR)/5_2_detail_route.log)
	@grep -h 'PLACE_REPORT\|Total number of violations\|Number of violations' $(LOG_DIR)/5_2_detail_route.log | tail -3

# ECO ON THE ROUTED DATABASE
# Hold repaired once more on extracted wires, then routed again where cells were added. Not yet part of the
# chain to the GDS: the finish stage reads the routed database.
export ECO_HOLD_MARGIN
$(STAMP_DIR)/eco.sha: $(BUILD_DIR)/5_route.odb flow/common.tcl flow/eco.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb flow/common.tcl flow/eco.tcl $(FUNC_SDC),$(ROUTE_VARS) ECO_HOLD_MARGIN)

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sha
	$(call run,$(OPENROAD_RUN) flow/eco.tcl,$(LOG_DIR)/5_3_eco.log)
	@grep -h 'PLACE_REPORT\|ECO_REPORT\|Total number of violations\|Number of violations' $(LOG_DIR)/5_3_eco.log | tail -6

# FINISH
export FILL_CELLS
$(STAMP_DIR)/finish.sha: $(BUILD_DIR)/5_route.odb flow/common.tcl flow/finish.tcl FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb flow/common.tcl flow/finish.tcl,FILL_CELLS)

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/finish.sha
	$(call run,$(OPENROAD_RUN) flow/finish.tcl,$(LOG_DIR)/6_finish.log)

# The layout view is streamed from the DEF by KLayout with the kit's cell GDS; the SRAMs have no GDS of their own
GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/klayout.lyt: $(STAMP_DIR)/finish.sha
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_final.tmp.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,$(LOG_DIR)/6_gds.log)
	mv $(BUILD_DIR)/6_final.tmp.gds $@

# STATIC DROP ESTIMATE
# Vectorless, so it overstates power; sign-off judges the drop with the workload's activity
IR_DATABASE ?= $(BUILD_DIR)/4_place.odb
ir-drop: | $(IR_DATABASE)
	IR_DATABASE=$(IR_DATABASE) SRAM_POWER_W=0.003 SUPPLY_VOLTAGE=0.63 \
	  $(call run,$(OPENROAD_RUN) flow/ir_drop.tcl,$(LOG_DIR)/ir_drop.log)
	@grep -h 'Net  \|Total power\|Worstcase IR\|Percentage' $(LOG_DIR)/ir_drop.log

# CHECKS
# CHECK_DB may name a later database, on which cells in the macro keep-outs are judged too
CHECK_DB ?= $(BUILD_DIR)/4_2_scan.odb
check-floorplan: | $(CHECK_DB)
	$(ODB_PYTHON) flow/check_floorplan.py $(CHECK_DB) flow/config.mk

# The same check against settings with wrong targets must fail
check-floorplan-bad: | $(CHECK_DB)
	! $(ODB_PYTHON) flow/check_floorplan.py $(CHECK_DB) tests/cases/floorplan_bad_config.mk

# Synthesis through global placement and scan, then the constraints of both modes, supplies, macros and floorplan
ci-flow: $(BUILD_DIR)/4_2_scan.odb
	@for mode in func shift; do \
	  CI_SDC=constraints/irc_node_$$mode.sdc $(OPENROAD_RUN) flow/ci_checks.tcl > $(LOG_DIR)/ci_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -h 'CI_CHECK' $(LOG_DIR)/ci_$$mode.log; \
	  if grep -h 'STA-03[0-9][0-9].*not found' $(LOG_DIR)/ci_$$mode.log; then \
	    echo "CI_CHECK FAIL $$mode: a constraint matches nothing"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ]; then tail -5 $(LOG_DIR)/ci_$$mode.log; exit 1; fi; \
	done
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf $(BUILD_DIR)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	THREADS=$(THREADS) bash .ci/steps.sh

# HAND-OFF VIEWS
.PHONY: views signoff
views: $(BUILD_DIR)/6_final.gds
	$(call run,env -u FLOW_SCAN_FREE FLOW_CORNERS=slow $(OPENROAD_RUN) flow/views.tcl,$(LOG_DIR)/7_views_slow.log)
	$(call run,env -u FLOW_SCAN_FREE FLOW_CORNERS=fast $(OPENROAD_RUN) flow/views.tcl,$(LOG_DIR)/7_views_fast.log)
	cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/views/irc_node.gds
	cp constraints/irc_node_func.sdc constraints/irc_node_shift.sdc $(BUILD_DIR)/views/
	@ls $(BUILD_DIR)/views

# SIGN-OFF
# The whole run from this checkout: every stage, the sign-off command and the project's own checks
signoff: views
	env -u FLOW_SCAN_FREE signoff run signoff/irc_node.toml -j $(THREADS)
	checks/four_state/run.sh
	checks/scan_shift/run.sh $(BUILD_DIR)/6_final.v
	$(OPENROAD) -no_splash -exit -threads $(THREADS) -python checks/slvt_share.py $(BUILD_DIR)/6_final.odb
	$(OPENROAD) -no_splash -exit -threads $(THREADS) -python checks/utilization.py $(BUILD_DIR)/6_final.odb --max 70
	$(MAKE) --no-print-directory power-ratios

# POWER RATIOS
# The three workloads on the final netlist, their reports at TT with the extracted wires of the views, and
# the two ratios against full load
POWER_RUNS = workload idle partial
POWER_FOLDER = $(BUILD)/checks/power
export TYPICAL_LIBS
.PHONY: power-ratios
power-ratios:
	@test -f $(BUILD_DIR)/views/irc_node.spef || { echo "power-ratios: no extracted wires, run make views first"; exit 1; }
	checks/power_sim.sh $(BUILD_DIR)/6_final.v $(POWER_RUNS)
	for run in $(POWER_RUNS); do \
	  POWER_DB=$(BUILD_DIR)/6_final.odb POWER_SPEF=$(BUILD_DIR)/views/irc_node.spef POWER_VCD=$(POWER_FOLDER)/$$run.vcd \
	    POWER_REPORT=$(POWER_FOLDER)/$$run.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) checks/power_reports.tcl > $(POWER_FOLDER)/$$run.report.log 2>&1 \
	    || { tail -5 $(POWER_FOLDER)/$$run.report.log; exit 1; }; \
	done
	$(PYTHON) checks/power_ratio.py $(foreach run,$(POWER_RUNS),$(POWER_FOLDER)/$(run).rpt)
