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
CHAIN_SDC   = constraints/irc_node_chain_in.sdc

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON   = $(OPENROAD) -no_splash -exit -threads $(THREADS) -python

export DESIGN THREADS BUILD_DIR FLOW_HOME
export TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS DONT_USE_CELLS
export FUNC_SDC CHAIN_SDC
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

.PHONY: all synth floorplan pdn place cts global-route route eco vt-swap finish ci-flow check-floorplan check-floorplan-bad ir-drop clean FORCE
all: finish
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
global-route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
vt-swap: $(BUILD_DIR)/5_4_vt_swap.odb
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
PLACE_VARS = PLACE_DENSITY PORT_REGISTER_INSET CHAIN_OUT_REGISTER_CELL CHAIN_OUT_DRIVER CHAIN_OUT_REGISTERS SLEW_MARGIN CAP_MARGIN SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_RING_CLOCK SETUP_SLACK_MARGIN DONT_USE_CELLS
export PLACE_DENSITY PORT_REGISTER_INSET CHAIN_OUT_REGISTER_CELL CHAIN_OUT_DRIVER CHAIN_OUT_REGISTERS SLEW_MARGIN CAP_MARGIN SCAN_CORE_CHAINS SCAN_CORE_CLOCK SCAN_RING_CLOCK SETUP_SLACK_MARGIN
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
# The chain_in minimum delays enter from here on: placement repairs setup alone
CTS_VARS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CHAIN_OUT_REGISTERS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_MAX_BUFFER_PERCENT \
  CHAIN_OUT_SETUP_MARGIN PORT_SKEW_TARGET CLOCK_DELAY_CELLS CHAIN_OUT_DELAY_CELLS CTS_HOLD_MARGIN DONT_USE_CELLS
export $(CTS_VARS)
$(STAMP_DIR)/cts.sha: $(BUILD_DIR)/4_place.odb flow/common.tcl flow/cts.tcl $(FUNC_SDC) $(CHAIN_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb flow/common.tcl flow/cts.tcl $(FUNC_SDC) $(CHAIN_SDC),$(CTS_VARS))

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha
	$(call run,$(OPENROAD_RUN) flow/cts.tcl,$(LOG_DIR)/5_cts.log)
	@grep -h 'PLACE_REPORT\|CTS_REPORT' $(LOG_DIR)/5_cts.log

# ROUTING
ROUTE_VARS = MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN HOLD_MAX_BUFFER_PERCENT SLEW_MARGIN CAP_MARGIN CHAIN_OUT_ROUTE_MARGIN CLOCK_DELAY_CELLS CHAIN_OUT_DELAY_CELLS
export $(ROUTE_VARS)
$(STAMP_DIR)/global_route.sha: $(BUILD_DIR)/5_cts.odb flow/common.tcl flow/route.tcl $(FUNC_SDC) $(CHAIN_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.odb flow/common.tcl flow/route.tcl $(FUNC_SDC) $(CHAIN_SDC),$(ROUTE_VARS))

$(BUILD_DIR)/5_1_global_route.odb: $(STAMP_DIR)/global_route.sha
	$(call run,$(OPENROAD_RUN) flow/route.tcl,$(LOG_DIR)/5_1_global_route.log)
	@grep -h 'PLACE_REPORT' $(LOG_DIR)/5_1_global_route.log

# Detailed routing times nothing, so the constraints are no input of it
$(STAMP_DIR)/detail_route.sha: $(BUILD_DIR)/5_1_global_route.odb flow/common.tcl flow/detail_route.tcl FORCE
	$(call stamp,$(BUILD_DIR)/5_1_global_route.odb flow/common.tcl flow/detail_route.tcl,MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT)

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/detail_route.sha
	$(call run,$(OPENROAD_RUN) flow/detail_route.tcl,$(LOG_DIR)/5_2_detail_route.log)
	@grep -h 'PLACE_REPORT\|Total number of violations\|Number of violations' $(LOG_DIR)/5_2_detail_route.log | tail -3

# ECO ON THE ROUTED DATABASE
# Hold repaired once more on the extracted wires, then routed again where cells were added or moved
export ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_LVT_SWAP_MARGIN CLOCK_SLEW_TARGET CLOCK_SLEW_BUFFER CHAIN_IN_HOLD_BUFFER CHAIN_IN_SETUP_FLOOR CHAIN_IN_HOLD_TARGET CHAIN_IN_HOLD_FLOOR CHAIN_IN_SETUP_LIMIT CHAIN_OUT_ROUTED_MARGIN CHAIN_IN_SKEW_LIMIT
$(STAMP_DIR)/eco.sha: $(BUILD_DIR)/5_route.odb flow/common.tcl flow/extract.tcl flow/eco.tcl $(FUNC_SDC) $(CHAIN_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/5_route.odb flow/common.tcl flow/extract.tcl flow/eco.tcl $(FUNC_SDC) $(CHAIN_SDC),$(ROUTE_VARS) ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_LVT_SWAP_MARGIN CLOCK_SLEW_TARGET CLOCK_SLEW_BUFFER CHAIN_IN_HOLD_BUFFER CHAIN_IN_SETUP_FLOOR CHAIN_IN_HOLD_TARGET CHAIN_IN_HOLD_FLOOR CHAIN_IN_SETUP_LIMIT CHAIN_OUT_ROUTED_MARGIN CHAIN_IN_SKEW_LIMIT CLOCK_DELAY_CELLS)

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.sha
	$(call run,EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_routed.spef $(OPENROAD_RUN) flow/extract.tcl,$(LOG_DIR)/5_2_extract.log)
	$(call run,$(OPENROAD_RUN) flow/eco.tcl,$(LOG_DIR)/5_3_eco.log)
	@grep -h 'PLACE_REPORT\|ECO_REPORT\|Total number of violations\|Number of violations' $(LOG_DIR)/5_3_eco.log | tail -6

# THRESHOLD-VOLTAGE SWAPS ON THE ECO'S WIRES
# The last setup, hold and chain_in misses on the extracted wires of the ECO's route; no routing follows
VT_VARS = VT_SETUP_MARGIN VT_HOLD_MARGIN CHAIN_IN_WINDOW_SETUP CHAIN_IN_WINDOW_HOLD CHAIN_IN_FLOOR_SETUP CHAIN_IN_FLOOR_HOLD \
  CHAIN_LEAD_MARGIN CHAIN_OUT_VT_MARGIN PORT_SKEW_VT_LIMIT
export $(VT_VARS)
$(STAMP_DIR)/vt_swap.sha: $(BUILD_DIR)/5_3_eco.odb flow/common.tcl flow/extract.tcl flow/vt_swap.tcl $(FUNC_SDC) $(CHAIN_SDC) FORCE
	$(call stamp,$(BUILD_DIR)/5_3_eco.odb flow/common.tcl flow/extract.tcl flow/vt_swap.tcl $(FUNC_SDC) $(CHAIN_SDC),$(VT_VARS) CLOCK_SLEW_TARGET CHAIN_OUT_REGISTERS)

$(BUILD_DIR)/5_4_vt_swap.odb: $(STAMP_DIR)/vt_swap.sha
	$(call run,EXTRACT_DB=$(BUILD_DIR)/5_3_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_eco.spef $(OPENROAD_RUN) flow/extract.tcl,$(LOG_DIR)/5_4_extract.log)
	$(call run,$(OPENROAD_RUN) flow/vt_swap.tcl,$(LOG_DIR)/5_4_vt_swap.log)
	@grep -h 'PLACE_REPORT\|VT_REPORT' $(LOG_DIR)/5_4_vt_swap.log

# FINISH
export FILL_CELLS
$(STAMP_DIR)/finish.sha: $(BUILD_DIR)/5_4_vt_swap.odb flow/common.tcl flow/finish.tcl flow/extract.tcl FORCE
	$(call stamp,$(BUILD_DIR)/5_4_vt_swap.odb flow/common.tcl flow/finish.tcl flow/extract.tcl,FILL_CELLS)

# The final wires are extracted for the project's own timing checks; sign-off extracts its own
$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/finish.sha
	$(call run,$(OPENROAD_RUN) flow/finish.tcl,$(LOG_DIR)/6_finish.log)
	$(call run,EXTRACT_DB=$(BUILD_DIR)/6_final.odb EXTRACT_SPEF=$(BUILD_DIR)/6_final.spef $(OPENROAD_RUN) flow/extract.tcl,$(LOG_DIR)/6_extract.log)
	@grep -h 'PLACE_REPORT' $(LOG_DIR)/6_extract.log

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

# The same check must fail against settings with wrong targets, and on a copy of the database with a supply
# stripe and a signal wire on layers that the settings do not give them
check-floorplan-bad: | $(CHECK_DB)
	! $(ODB_PYTHON) flow/check_floorplan.py $(CHECK_DB) tests/cases/floorplan_bad_config.mk
	$(ODB_PYTHON) tests/cases/floorplan_bad_wiring.py $(CHECK_DB) $(BUILD_DIR)/floorplan_bad_wiring.odb
	! $(ODB_PYTHON) flow/check_floorplan.py $(BUILD_DIR)/floorplan_bad_wiring.odb flow/config.mk > $(LOG_DIR)/floorplan_bad_wiring.log
	grep -q '^FAIL  signal wiring only on M1 to M7 .*stray M8' $(LOG_DIR)/floorplan_bad_wiring.log
	grep -q '^FAIL  supply grid on .*M6' $(LOG_DIR)/floorplan_bad_wiring.log
	@grep '^FAIL' $(LOG_DIR)/floorplan_bad_wiring.log

# Synthesis through global placement and scan, then the constraints of both modes, supplies, macros and floorplan
ci-flow: $(BUILD_DIR)/4_2_scan.odb
	@for mode in func shift; do \
	  sdc=constraints/irc_node_$$mode.sdc; [ $$mode = func ] && sdc="$$sdc $(CHAIN_SDC)"; \
	  CI_SDC="$$sdc" $(OPENROAD_RUN) flow/ci_checks.tcl > $(LOG_DIR)/ci_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -h 'CI_CHECK' $(LOG_DIR)/ci_$$mode.log; \
	  if grep -h 'STA-03[0-9][0-9].*not found' $(LOG_DIR)/ci_$$mode.log; then \
	    echo "CI_CHECK FAIL $$mode: a constraint matches nothing"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ]; then tail -5 $(LOG_DIR)/ci_$$mode.log; exit 1; fi; \
	done
	$(MAKE) --no-print-directory check-floorplan

# The chain_in window at SS, TT and FF on the final database with its extracted wires
CHAIN_WINDOW_DB ?= $(BUILD_DIR)/6_final.odb
CHAIN_WINDOW_SPEF ?= $(BUILD_DIR)/6_final.spef
.PHONY: chain-window chain-window-bad
chain-window: | $(CHAIN_WINDOW_DB)
	@status=0; for role in slow typical fast; do \
	  CHAIN_DB=$(CHAIN_WINDOW_DB) CHAIN_SPEF=$(CHAIN_WINDOW_SPEF) ROLE=$$role \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) checks/chain_in_window.tcl > $(LOG_DIR)/chain_window_$$role.log 2>&1 \
	    || status=1; \
	  grep -h '^CHAIN_IN_WINDOW' $(LOG_DIR)/chain_window_$$role.log || { echo "CHAIN_IN_WINDOW FAIL $$role: no result"; status=1; }; \
	done; exit $$status

# Leads kinder than the derived ones must fail the check
chain-window-bad: | $(CHAIN_WINDOW_DB)
	! CHAIN_DB=$(CHAIN_WINDOW_DB) CHAIN_SPEF=$(CHAIN_WINDOW_SPEF) ROLE=slow CHAIN_SDC=tests/cases/chain_in_kind.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) checks/chain_in_window.tcl > $(LOG_DIR)/chain_window_bad.log 2>&1
	@grep -h '^CHAIN_IN_WINDOW' $(LOG_DIR)/chain_window_bad.log

clean:
	rm -rf $(BUILD_DIR)

# LAYOUT PICTURE
# The routed database is read as it stands, and a missing one stops the target because no stage is run for it
.PHONY: picture
picture:
	@test -f $(BUILD_DIR)/6_final.odb || { echo "picture: $(BUILD_DIR)/6_final.odb not found, run the flow through finish first"; exit 1; }
	$(OPENROAD) -no_splash -exit -threads 1 -python flow/layout_picture.py $(BUILD_DIR)/6_final.odb runs/routed.png

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	THREADS=$(THREADS) bash .ci/steps.sh

# HAND-OFF VIEWS
# Each corner's timing model and extracted wires are written in a session of their own
VIEWS_DIR = $(BUILD_DIR)/views
STA      ?= sta
export TYPICAL_LIBS
.PHONY: views signoff check-views check-views-bad check-hop check-hop-bad
# Each corner's nominal model and the block's derated arcs, timed in a session of their own, are made into that
# corner's early and late Liberty
VIEWS_MODEL_DIR = $(BUILD_DIR)/views_model
# The three corner sessions run side by side, each with a third of the threads
VIEWS_THREADS = $(shell echo $$(( ($(THREADS) + 2) / 3 )))
views: $(BUILD_DIR)/6_final.gds
	@rm -f $(VIEWS_DIR)/irc_node_*.lib $(LOG_DIR)/7_views_*.status $(LOG_DIR)/7_arcs_*.status
	@for corner in ss tt ff; do \
	  { env -u FLOW_SCAN_FREE VIEWS_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) \
	      flow/views.tcl > $(LOG_DIR)/7_views_$$corner.log 2>&1; \
	    echo $$? > $(LOG_DIR)/7_views_$$corner.status; } & \
	done; wait
	@for corner in ss tt ff; do \
	  [ "$$(cat $(LOG_DIR)/7_views_$$corner.status 2>/dev/null)" = 0 ] || { tail -20 $(LOG_DIR)/7_views_$$corner.log; exit 1; }; \
	done
	@for corner in ss tt ff; do \
	  nominal=$(VIEWS_MODEL_DIR)/irc_node_$${corner}_nominal.lib; \
	  loads=$$($(PYTHON) flow/view_conditions.py $$nominal loads) && slew=$$($(PYTHON) flow/view_conditions.py $$nominal slew) \
	    || { echo "$$loads $$slew"; exit 1; }; \
	  { env -u FLOW_SCAN_FREE VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(BUILD_DIR)/6_final.odb \
	      VIEWS_SDC="$(VIEWS_DIR)/irc_node_model.sdc $(CHAIN_SDC)" VIEWS_LOADS="$$loads" VIEWS_SETUP_SLEW=$$slew \
	      VIEWS_ARCS=$(VIEWS_MODEL_DIR)/irc_node_$${corner}_derated.txt \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/view_arcs.tcl > $(LOG_DIR)/7_arcs_$$corner.log 2>&1; \
	    echo $$? > $(LOG_DIR)/7_arcs_$$corner.status; } & \
	done; wait
	@for corner in ss tt ff; do \
	  [ "$$(cat $(LOG_DIR)/7_arcs_$$corner.status 2>/dev/null)" = 0 ] || { tail -20 $(LOG_DIR)/7_arcs_$$corner.log; exit 1; }; \
	done
	@for corner in ss tt ff; do \
	  $(PYTHON) flow/view_liberty.py $(VIEWS_MODEL_DIR)/irc_node_$${corner}_nominal.lib \
	    $(VIEWS_MODEL_DIR)/irc_node_$${corner}_derated.txt $(FUNC_SDC) $$corner \
	    $(VIEWS_DIR)/irc_node_$${corner}_early.lib $(VIEWS_DIR)/irc_node_$${corner}_late.lib \
	    --margins $(VIEWS_MODEL_DIR)/irc_node_$${corner}_margins.txt || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/irc_node.gds
	cp $(FUNC_SDC) $(CHAIN_SDC) $(SHIFT_SDC) $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# The views read back against the RTL ports, the floorplan settings and the routed database's timing at each corner
VIEWS_CHECK = env -u FLOW_SCAN_FREE $(PYTHON) checks/views_check.py $(VIEWS_DIR) --database $(BUILD_DIR)/6_final.odb \
  --def $(BUILD_DIR)/6_final.def --work $(BUILD_DIR)/views_check --openroad $(OPENROAD) --yosys $(YOSYS) --threads $(THREADS)
check-views:
	$(VIEWS_CHECK)

# An abstract with a south pin and a west pin swapped must fail on the pin sides, and the nominal models, which
# lack the derates, must fail on their arcs at every corner
check-views-bad:
	@mkdir -p $(BUILD_DIR)/views_check $(BUILD_DIR)/views_check_nominal
	sed -f tests/cases/views_bad_lef.sed $(VIEWS_DIR)/irc_node.lef > $(BUILD_DIR)/views_check/irc_node_bad.lef
	! $(VIEWS_CHECK) --layout-only --lef $(BUILD_DIR)/views_check/irc_node_bad.lef > $(BUILD_DIR)/views_check/bad.log
	@cat $(BUILD_DIR)/views_check/bad.log
	grep -q '^VIEWS_CHECK FAIL pin_sides' $(BUILD_DIR)/views_check/bad.log
	! env -u FLOW_SCAN_FREE $(PYTHON) checks/views_check.py $(VIEWS_DIR) --database $(BUILD_DIR)/6_final.odb --def $(BUILD_DIR)/6_final.def \
	  --work $(BUILD_DIR)/views_check_nominal --openroad $(OPENROAD) --yosys $(YOSYS) --threads $(THREADS) \
	  --liberty '$(VIEWS_MODEL_DIR)/irc_node_{corner}_nominal.lib' > $(BUILD_DIR)/views_check_nominal/bad.log
	@grep '^VIEWS_CHECK FAIL' $(BUILD_DIR)/views_check_nominal/bad.log
	for corner in ss tt ff; do grep -q "^VIEWS_CHECK FAIL liberty_$$corner chain_in hold" $(BUILD_DIR)/views_check_nominal/bad.log || exit 1; done

# Two nodes joined by their chain, broadcast and ring ports, timed on the models: setup at SS, hold at every corner
HOP_SKEW   ?= 25
HOP_FOLDER ?= $(BUILD_DIR)/chain_hop
check-hop:
	@mkdir -p $(HOP_FOLDER)
	@status=0; \
	for corner in ss tt ff; do \
	  HOP_CORNER=$$corner HOP_SKEW=$(HOP_SKEW) VIEWS_DIR=$(VIEWS_DIR) \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) checks/chain_hop.tcl > $(HOP_FOLDER)/hop_$$corner.log 2>&1 || status=1; \
	  grep -h '^CHAIN_HOP \(PASS\|FAIL\|REPORT\)' $(HOP_FOLDER)/hop_$$corner.log || { tail -5 $(HOP_FOLDER)/hop_$$corner.log; status=1; }; \
	done; \
	exit $$status

# 150 ps between the clock pins is beyond the allowance, so a hop must miss
check-hop-bad:
	! $(MAKE) --no-print-directory check-hop HOP_SKEW=150 HOP_FOLDER=$(BUILD_DIR)/chain_hop_bad
	grep -q '^CHAIN_HOP FAIL .*: worst slack' $(BUILD_DIR)/chain_hop_bad/hop_*.log

# Two nodes of the final netlist joined by their chain, broadcast and ring ports, each with its own extracted
# wires, timed with the block's derates, uncertainty and reconvergence credit: the reference for the hop
FLAT_HOP_FOLDER ?= $(BUILD_DIR)/flat_hop
# Hold of the chain hop at FF with the next node's pin alone, no wire and 25 ps of skew (integration notes, Chain hop)
HOP_PIN_HOLD_FLOOR ?= -0.3
.PHONY: check-hop-flat check-hop-flat-bad check-hop-flat-pin-bad
# The three corners run side by side, one thread each
check-hop-flat:
	@mkdir -p $(FLAT_HOP_FOLDER)
	@rm -f $(FLAT_HOP_FOLDER)/flat_*.log $(FLAT_HOP_FOLDER)/flat_*.status
	@for corner in ss tt ff; do \
	  { HOP_CORNER=$$corner HOP_SKEW=$(HOP_SKEW) HOP_PIN_HOLD_FLOOR=$(HOP_PIN_HOLD_FLOOR) VIEWS_DIR=$(VIEWS_DIR) \
	    $(STA) -no_init -no_splash -exit -threads 1 checks/flat_hop.tcl > $(FLAT_HOP_FOLDER)/flat_$$corner.log 2>&1; \
	    echo $$? > $(FLAT_HOP_FOLDER)/flat_$$corner.status; } & \
	done; wait
	@status=0; \
	for corner in ss tt ff; do \
	  [ "$$(cat $(FLAT_HOP_FOLDER)/flat_$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	  grep -h '^FLAT_HOP \(PASS\|FAIL\|REPORT\)' $(FLAT_HOP_FOLDER)/flat_$$corner.log || { tail -5 $(FLAT_HOP_FOLDER)/flat_$$corner.log; status=1; }; \
	done; \
	exit $$status

# 150 ps between the clock pins is beyond the allowance, so the flat hop must miss
check-hop-flat-bad:
	! $(MAKE) --no-print-directory check-hop-flat HOP_SKEW=150 FLAT_HOP_FOLDER=$(BUILD_DIR)/flat_hop_bad
	grep -q '^FLAT_HOP FAIL .*: worst slack' $(BUILD_DIR)/flat_hop_bad/flat_*.log

# A floor above what the bare pin gives at FF must fail that hop alone
check-hop-flat-pin-bad:
	! $(MAKE) --no-print-directory check-hop-flat HOP_PIN_HOLD_FLOOR=100 FLAT_HOP_FOLDER=$(BUILD_DIR)/flat_hop_pin_bad
	grep -q '^FLAT_HOP FAIL ff hold chain pin: worst slack' $(BUILD_DIR)/flat_hop_pin_bad/flat_ff.log

# The views must read every hop at least as harsh as the flat netlists do, and the nominal models must not
.PHONY: check-hop-agreement check-hop-agreement-bad
check-hop-agreement:
	$(PYTHON) checks/hop_agreement.py $(FLAT_HOP_FOLDER) $(HOP_FOLDER)

check-hop-agreement-bad:
	-$(MAKE) --no-print-directory check-hop HOP_LIBERTY='$(VIEWS_MODEL_DIR)/irc_node_CORNER_nominal.lib' \
	  HOP_FOLDER=$(BUILD_DIR)/chain_hop_nominal
	! $(PYTHON) checks/hop_agreement.py $(FLAT_HOP_FOLDER) $(BUILD_DIR)/chain_hop_nominal

# SIGN-OFF
# The whole run from this checkout: every stage, the sign-off command and the project's own checks
# Every check runs even when an earlier one fails, and the target fails if any did. The sign-off run records its
# figures in runs/signoff.csv, which its record check and later runs compare with; the power excerpts and the
# layout picture in runs/ are written again from the final database.
SIGNOFF_CHECKS = \
  "env -u FLOW_SCAN_FREE signoff run signoff/irc_node.toml -j $(THREADS) --record" \
  "$(MAKE) --no-print-directory path-excerpts" \
  "checks/four_state/run.sh" \
  "checks/scan_shift/run.sh $(BUILD_DIR)/6_final.v" \
  "$(OPENROAD) -no_splash -exit -threads $(THREADS) -python checks/slvt_share.py $(BUILD_DIR)/6_final.odb" \
  "$(OPENROAD) -no_splash -exit -threads $(THREADS) -python checks/utilization.py $(BUILD_DIR)/6_final.odb --max 70" \
  "$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/6_final.odb" \
  "$(MAKE) --no-print-directory chain-window" \
  "$(MAKE) --no-print-directory check-views" \
  "$(MAKE) --no-print-directory check-hop" \
  "$(MAKE) --no-print-directory check-hop-flat" \
  "$(MAKE) --no-print-directory check-hop-agreement" \
  "$(MAKE) --no-print-directory power-ratios POWER_EXCERPTS=runs/power POWER_DESIGN='final database of make signoff at commit $(SIGNOFF_COMMIT)'" \
  "$(MAKE) --no-print-directory picture"
SIGNOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
signoff: views
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; sh -c "$$check" || { echo "== FAILED: $$check"; status=1; }; \
	done; exit $$status

# WORST PATHS
# Sign-off's worst setup path at SS and worst hold path at FF in the functional mode, copied into runs/paths
SIGNOFF_TIMING = build/signoff/$(DESIGN)/timing/func
.PHONY: path-excerpts
path-excerpts:
	@mkdir -p runs/paths
	$(PYTHON) checks/path_excerpt.py $(SIGNOFF_TIMING)/SS/setup.rpt runs/paths/setup_ss.txt \
	  --title "Worst setup path at SS, functional mode: sign-off run of make signoff at commit $(SIGNOFF_COMMIT)"
	$(PYTHON) checks/path_excerpt.py $(SIGNOFF_TIMING)/FF/hold.rpt runs/paths/hold_ff.txt \
	  --title "Worst hold path at FF, functional mode: sign-off run of make signoff at commit $(SIGNOFF_COMMIT)"

# POWER RATIOS
# The three workloads on the final netlist, their reports at TT with extracted wires and the two ratios against
# full load; then the workload at SS with every SRAM at the 3 mW that the static drop takes. The target reads
# the database, netlist and SPEF it is given and builds none of them. POWER_EXCERPTS=runs/power rewrites the
# committed excerpts, with POWER_DESIGN naming the run that built the database.
POWER_DB       ?= $(BUILD_DIR)/6_final.odb
POWER_NETLIST  ?= $(BUILD_DIR)/6_final.v
POWER_SPEF     ?= $(BUILD_DIR)/views/irc_node_tt.spef
POWER_DESIGN   ?= $(POWER_DB)
POWER_FOLDER   ?= $(BUILD)/checks/power
POWER_EXCERPTS ?= $(POWER_FOLDER)/excerpts
POWER_RUNS      = workload idle partial
export TYPICAL_LIBS POWER_FOLDER
power_report = env -u FLOW_SCAN_FREE $(4) POWER_CORNER=$(2) POWER_VCD=$(POWER_FOLDER)/$(1).vcd POWER_REPORT=$(POWER_FOLDER)/$(3) \
  POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) checks/power_reports.tcl > $(POWER_FOLDER)/$(3).log 2>&1 \
  || { tail -5 $(POWER_FOLDER)/$(3).log; exit 1; }
.PHONY: power-ratios power-ratios-bad
power-ratios:
	@for file in $(POWER_DB) $(POWER_NETLIST) $(POWER_SPEF); do \
	  test -f $$file || { echo "power-ratios: $$file not found"; exit 1; }; \
	done
	checks/power_sim.sh $(POWER_NETLIST) $(POWER_RUNS)
	for run in $(POWER_RUNS); do $(call power_report,$$run,TT,$$run.rpt); done
	$(call power_report,workload,SS,workload.ss.rpt)
	$(PYTHON) checks/power_total.py $(POWER_FOLDER)/workload.ss.rpt > $(POWER_FOLDER)/total.txt; \
	  status=$$?; cat $(POWER_FOLDER)/total.txt; exit $$status
	$(PYTHON) checks/power_ratio.py $(foreach run,$(POWER_RUNS),$(POWER_FOLDER)/$(run).rpt) > $(POWER_FOLDER)/ratios.txt; \
	  status=$$?; cat $(POWER_FOLDER)/ratios.txt; \
	  $(PYTHON) checks/power_excerpt.py $(POWER_FOLDER) $(POWER_EXCERPTS) --design "$(POWER_DESIGN)" \
	    --netlist $(POWER_NETLIST) || exit 1; \
	  exit $$status

# MULTIPLIER EXTREMES
# The projection multiplier at coefficients -2048 and 2047 for every 17-bit residual, product negated and not;
# the bad target runs it on a copy whose negate input is cut and must fail
BOOTH_FOLDER = $(BUILD)/checks/booth
.PHONY: booth-extremes booth-extremes-bad
booth-extremes:
	@mkdir -p $(BOOTH_FOLDER)
	iverilog -g2012 -o $(BOOTH_FOLDER)/sim tests/units/booth_extremes_tb.sv rtl/booth_multiplier.sv
	vvp -n $(BOOTH_FOLDER)/sim | tee $(BOOTH_FOLDER)/booth.log | grep BOOTH_EXTREMES
	@grep -qx 'BOOTH_EXTREMES PASS' $(BOOTH_FOLDER)/booth.log

booth-extremes-bad:
	@mkdir -p $(BOOTH_FOLDER)
	sed 's/assign negative = bits\[2\] ^ negate;/assign negative = bits[2];/' rtl/booth_multiplier.sv > $(BOOTH_FOLDER)/bad.sv
	! cmp -s rtl/booth_multiplier.sv $(BOOTH_FOLDER)/bad.sv
	iverilog -g2012 -o $(BOOTH_FOLDER)/bad tests/units/booth_extremes_tb.sv $(BOOTH_FOLDER)/bad.sv
	vvp -n $(BOOTH_FOLDER)/bad > $(BOOTH_FOLDER)/bad.log
	grep -qx 'BOOTH_EXTREMES FAIL' $(BOOTH_FOLDER)/bad.log

# OTHER FOLD VALUES
# The package has FOLD = 8, and the bench also runs at 7, 9 and 10, each on a copy of the sources with its own
# generated cases. Only an odd FOLD splits a covariance entry between two multipliers, logic that 8 leaves out.
# The bad target widens the slot slice of that split flag by one bit at FOLD 7 and must fail on a mismatch
FOLD_VALUES = 7 9 10
FOLD_FOLDER = $(BUILD)/bench/fold
.PHONY: bench-folds bench-folds-bad
bench-folds:
	@mkdir -p $(FOLD_FOLDER)
	@for fold in $(FOLD_VALUES); do \
	  { tb/run_fold.sh $$fold $(FOLD_FOLDER)/$$fold > $(FOLD_FOLDER)/fold_$$fold.log 2>&1; \
	    echo $$? > $(FOLD_FOLDER)/fold_$$fold.status; } & \
	done; wait
	@status=0; \
	for fold in $(FOLD_VALUES); do \
	  echo "FOLD $$fold"; cat $(FOLD_FOLDER)/fold_$$fold.log; \
	  [ "$$(cat $(FOLD_FOLDER)/fold_$$fold.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status

bench-folds-bad:
	@mkdir -p $(FOLD_FOLDER)
	! tb/run_fold.sh 7 $(FOLD_FOLDER)/bad 's/split <= |(tick\[FOLD+1:2\] & SPLIT_SLOTS);/split <= |(tick[FOLD+1:1] \& SPLIT_SLOTS);/' \
	  rtl/cov_unit.sv > $(FOLD_FOLDER)/bad.log 2>&1
	@cat $(FOLD_FOLDER)/bad.log
	@grep -q 'BENCH FAIL MISMATCH' $(FOLD_FOLDER)/bad.log

# POWER BREAKDOWN
# The full-load run of make power-ratios on its database, one line per cell, summed by unit, class, clock gate
# and register bank
.PHONY: power-breakdown power-estimate
power-breakdown:
	@test -f $(POWER_FOLDER)/workload.vcd || { echo "power-breakdown: run make power-ratios first"; exit 1; }
	$(call power_report,workload,TT,workload.cells.rpt,POWER_INSTANCES=$(POWER_FOLDER)/workload.cells.tsv)
	$(PYTHON) checks/power_breakdown.py $(POWER_FOLDER)/workload.cells.tsv > $(POWER_FOLDER)/breakdown.txt
	@echo "power-breakdown: $(POWER_FOLDER)/breakdown.txt"

# POWER ESTIMATE BEFORE ROUTING
# The same run on a placed or clock-tree database, its wires estimated from placement, to judge a change
# before it is routed
ESTIMATE_DB     ?= $(BUILD_DIR)/5_cts.odb
ESTIMATE_FOLDER ?= $(BUILD)/checks/estimate/$(basename $(notdir $(ESTIMATE_DB)))
power-estimate:
	@test -f $(ESTIMATE_DB) || { echo "power-estimate: $(ESTIMATE_DB) not found"; exit 1; }
	POWER_FOLDER=$(ESTIMATE_FOLDER) checks/power_sim.sh $(ESTIMATE_DB) workload
	$(MAKE) --no-print-directory power-breakdown POWER_FOLDER=$(ESTIMATE_FOLDER) POWER_DB=$(ESTIMATE_DB) POWER_SPEF=placement
	@sed -n '/^Power by unit/,/^all /p' $(ESTIMATE_FOLDER)/breakdown.txt

# Both scripts must fail on the bad inputs: the idle run of the case is above its limit, and its full-load report
# is not at SS
power-ratios-bad:
	! $(PYTHON) checks/power_ratio.py $(foreach run,$(POWER_RUNS),tests/cases/checks_power_ratio/$(run).rpt)
	! $(PYTHON) checks/power_total.py tests/cases/checks_power_ratio/workload.rpt
