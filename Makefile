include flow/config.mk
include tools/tools.mk
include model/murphi/model.mk
include checks/sim_checks.mk
include checks/layout_checks.mk

DESIGN_TOP = bnd
BUILD ?= build/bnd
THREADS ?= 4
CPUS ?= 0-3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMS ?= CONTEXTS=$(CONTEXTS)
CLOCK_PORTS = core_clk hclk laser_rxc laser_txc eb_rxc eb_txc
RESET_PORTS = rst_core_n hresetn rst_laser_rx_n rst_laser_tx_n rst_eb_rx_n rst_eb_tx_n
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
FUNC_SDC = constraints/func.sdc
SIGNOFF_SDC_DIR = /opt/signoff
EQUIV_WALL ?= 1800

# Jobs run on a fixed set of cores so that runs repeat. The layout tools give the same result only at the
# same thread count: the layout of record was built at 4.
PIN = taskset -c $(CPUS)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS RC_SCRIPT TRACKS_SCRIPT SITE TAP_CELL
export DESIGN_TOP RTL_FILES SYNTH_PARAMS SYNTH_EFFORT SYNTH_REBUILD DONT_USE_CELLS FUNC_SDC SIGNOFF_SDC_DIR HOOK_DIR THREADS RESET_PORTS
export CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN STRIP_MIN RELEASE_STRIP STORE_CHANNEL DESCRIPTOR_CHANNEL
export LANE_STRIP PIN_KEEPOUT MACRO_HALO_X MACRO_HALO_Y MACRO_STACK_GAP
export RAIL_WIDTH STRAP5_WIDTH STRAP5_PITCH STRAP6_WIDTH STRAP6_PITCH STRAP7_WIDTH STRAP7_PITCH MESH_WIDTH MESH_PITCH V6_CUT_PITCH UPPER_CUT_PITCH FIFO_MACRO FIFO_STRAP5_PITCH
export PLACE_DENSITY PLACE_SEED PLACE_DONT_USE PLACE_SLVT_REPAIR PORT_BUFFER PORT_BUFFER_PATTERN TX_PORT_PATTERN SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS CLOCK_PORTS SIGNAL_LAYERS CLOCK_LAYERS PLACE_PAD_PATTERN PLACE_PAD_SITES
export TREE_CORNERS CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW TRUNK_CLOCK HOLD_MARGIN MAX_WIRE_LENGTH ROUTE_ITERATIONS ROUTE_TIME_LIMIT ECO_ROUNDS FILL_CELLS \
  ECO_VT_ROUNDS ECO_SLVT_PCT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_KEEP ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_SLEW_BUFFER ECO_SIZE_ROUNDS ECO_SIZE_SLEW ECO_SKEW_BUFFER ECO_SKEW_STEPS ECO_SKEW_STEP_PS ECO_SIZE_KEEP \
  LASER_RX_AIM EB_RX_AIM TX_SELECT_BUFFER TX_SELECT_STAGES
export CONSTRAINTS_DIR = constraints
export STORE_MACRO WINDOW_PATTERN

# STAGE KEYS
# A key holds the content hashes of a stage's inputs and the values of its settings. It is rewritten only
# when they change, so a stage is redone when its inputs' content changes, not their dates.
KEYS = $(BUILD)/keys
define write_key
	@mkdir -p $(KEYS) $(BUILD)/logs
	@{ $(foreach setting,$(2),echo '$(setting)=$($(setting))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $(notdir $@)"; fi
endef

.PHONY: all synth floorplan scan pdn place cts route eco vt_eco size_eco final handoff views handoff-files check-views signoff reports images equiv early check-floorplan clean FORCE
all: place reports images

# SYNTHESIS
SYNTH_DIR = $(BUILD)/1_synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SETTINGS = DESIGN_TOP SYNTH_PARAMS SYNTH_EFFORT SYNTH_REBUILD DONT_USE_CELLS SLOW_LIBS MACRO_LIBS SYNTH_EXE
$(KEYS)/synth: FORCE
	$(call write_key,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl,$(SYNTH_SETTINGS))
$(SYNTH_NETLIST): $(KEYS)/synth
	@echo "synthesis: $(BUILD)/logs/1_synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) \
	  $(PIN) $(SYNTHESIZE) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/1_synth.log || true
synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# $(1) stage, $(2) script, $(3) input, $(4) output, $(5) settings
define layout_stage
$(KEYS)/$(1): FORCE $(3)
	$$(call write_key,$(3) flow/setup.tcl flow/$(2) $(CONSTRAINTS) $(wildcard $(HOOK_DIR)/$(1).tcl) $(6),$(5) LAYOUT_EXE)
$(4): $(KEYS)/$(1)
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@STAGE=$(1) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) $(PIN) $(LAYOUT) flow/$(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD)/logs/$(1).log | tail -5; exit 1; }
endef

FLOORPLAN_SETTINGS = CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN STRIP_MIN RELEASE_STRIP STORE_CHANNEL \
  DESCRIPTOR_CHANNEL LANE_STRIP PIN_KEEPOUT MACRO_HALO_X MACRO_HALO_Y MACRO_STACK_GAP TAP_CELL
PDN_SETTINGS = RAIL_WIDTH STRAP5_WIDTH STRAP5_PITCH STRAP6_WIDTH STRAP6_PITCH STRAP7_WIDTH STRAP7_PITCH MESH_WIDTH MESH_PITCH V6_CUT_PITCH UPPER_CUT_PITCH FIFO_MACRO FIFO_STRAP5_PITCH
PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED PLACE_DONT_USE PLACE_SLVT_REPAIR PORT_BUFFER PORT_BUFFER_PATTERN TX_PORT_PATTERN SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFERS CLOCK_PORTS SIGNAL_LAYERS CLOCK_LAYERS PLACE_PAD_PATTERN PLACE_PAD_SITES
CTS_SETTINGS = $(PLACE_SETTINGS) CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_MAX_SKEW TRUNK_CLOCK HOLD_MARGIN TREE_CORNERS LASER_RX_AIM EB_RX_AIM TX_SELECT_BUFFER TX_SELECT_STAGES
ROUTE_SETTINGS = $(CTS_SETTINGS) MAX_WIRE_LENGTH ROUTE_ITERATIONS ROUTE_TIME_LIMIT
FINAL_SETTINGS = $(ROUTE_SETTINGS) PLATFORM_DIR

$(eval $(call layout_stage,floorplan,floorplan.tcl,$(SYNTH_NETLIST),$(BUILD)/2_floorplan.odb,$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,scan,scan_swap.tcl,$(BUILD)/2_floorplan.odb,$(BUILD)/3_scan.odb,))
$(eval $(call layout_stage,pdn,pdn.tcl,$(BUILD)/3_scan.odb,$(BUILD)/4_pdn.odb,$(PDN_SETTINGS)))
$(eval $(call layout_stage,place,place.tcl,$(BUILD)/4_pdn.odb,$(BUILD)/5_place.odb,$(PLACE_SETTINGS),flow/scan_stitch.tcl))
$(eval $(call layout_stage,cts,cts.tcl,$(BUILD)/5_place.odb,$(BUILD)/6_cts.odb,$(CTS_SETTINGS),flow/lane_windows.tcl flow/lane_vt.tcl))
$(eval $(call layout_stage,route,route.tcl,$(BUILD)/6_cts.odb,$(BUILD)/7_route.odb,$(ROUTE_SETTINGS),flow/lane_windows.tcl flow/lane_vt.tcl))
$(eval $(call layout_stage,eco,eco.tcl,$(BUILD)/7_route.odb,$(BUILD)/7_eco.odb,$(ROUTE_SETTINGS) ECO_ROUNDS,flow/lane_windows.tcl))
$(eval $(call layout_stage,vt_eco,vt_eco.tcl,$(BUILD)/7_eco.odb,$(BUILD)/7_vt_eco.odb,$(ROUTE_SETTINGS) ECO_VT_ROUNDS ECO_SLVT_PCT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_KEEP ECO_SLEW_LIMIT ECO_SLEW_MARGIN))
$(eval $(call layout_stage,size_eco,size_eco.tcl,$(BUILD)/7_vt_eco.odb,$(BUILD)/7_size_eco.odb,$(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_SETUP_KEEP ECO_HOLD_MARGIN ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_SLEW_BUFFER ECO_SIZE_ROUNDS ECO_SIZE_SLEW ECO_SKEW_BUFFER ECO_SKEW_STEPS ECO_SKEW_STEP_PS ECO_SIZE_KEEP))
$(eval $(call layout_stage,final,final.tcl,$(BUILD)/7_size_eco.odb,$(BUILD)/8_final.odb,$(FINAL_SETTINGS)))
$(eval $(call layout_stage,handoff,handoff.tcl,$(BUILD)/8_final.odb,$(BUILD)/8_final.def,FILL_CELLS PLATFORM_DIR))

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
vt_eco: $(BUILD)/7_vt_eco.odb
size_eco: $(BUILD)/7_size_eco.odb
final: $(BUILD)/8_final.odb
handoff: $(BUILD)/8_final.def

# HAND-OFF VIEWS
# Abstract, Liberty at SS and FF, and the constraints of both modes, each written in a session of its own,
# beside the merged and filled GDS, the netlists and the parasitics that sign-off reads. The large files
# are links to the layout's own.
VIEW_DIR = $(BUILD)/views
VIEW_INPUTS = $(BUILD)/8_final.odb flow/views.tcl flow/setup.tcl $(CONSTRAINTS)
LAYOUT_VIEWS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .v .pwr.v _slow.spef _fast.spef)
TIMING_VIEWS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),_slow.lib _fast.lib .lef .func.sdc .shift.sdc)

# $(1) corner, $(2) mode, $(3) outputs
define view_session
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	@echo "views $(1) $(2): $(BUILD)/logs/views_$(1)_$(2).log"
	@STAGE=views STAGE_INPUT=$< VIEW_CORNER=$(1) VIEW_SDC=constraints/$(2).sdc $(3) $(PIN) $(LAYOUT) flow/views.tcl \
	  > $(BUILD)/logs/views_$(1)_$(2).log 2>&1 || { grep -E "ERROR|Error" $(BUILD)/logs/views_$(1)_$(2).log | tail -5; exit 1; }
endef

$(VIEW_DIR)/$(DESIGN_TOP)_slow.lib $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).func.sdc &: $(VIEW_INPUTS)
	$(call view_session,slow,func,VIEW_LIB=$(VIEW_DIR)/$(DESIGN_TOP)_slow.lib VIEW_LEF=$(VIEW_DIR)/$(DESIGN_TOP).lef \
	  VIEW_SDC_OUT=$(VIEW_DIR)/$(DESIGN_TOP).func.sdc)
$(VIEW_DIR)/$(DESIGN_TOP)_fast.lib: $(VIEW_INPUTS)
	$(call view_session,fast,func,VIEW_LIB=$@)
$(VIEW_DIR)/$(DESIGN_TOP).shift.sdc: $(VIEW_INPUTS)
	$(call view_session,slow,shift,VIEW_SDC_OUT=$@)

$(LAYOUT_VIEWS) &: $(BUILD)/8_final.def
	@mkdir -p $(VIEW_DIR)
	ln -f $(BUILD)/8_final.gds $(VIEW_DIR)/$(DESIGN_TOP).gds
	ln -f $(BUILD)/8_final.v $(VIEW_DIR)/$(DESIGN_TOP).v
	ln -f $(BUILD)/8_final.pwr.v $(VIEW_DIR)/$(DESIGN_TOP).pwr.v
	ln -fL $(BUILD)/8_final.slow.spef $(VIEW_DIR)/$(DESIGN_TOP)_slow.spef
	ln -fL $(BUILD)/8_final.fast.spef $(VIEW_DIR)/$(DESIGN_TOP)_fast.spef

# The east-edge pin order and the per-lane skew at SS and FF, from the final database. The lane report is
# written whether or not every lane meets its limit (make lane-skew judges that), but only when both corners
# ran to their verdict.
HANDOFF_REPORTS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),_east_pins.txt _lane_skew.txt)
$(VIEW_DIR)/$(DESIGN_TOP)_east_pins.txt: $(BUILD)/8_final.odb checks/pin_order.tcl
	@mkdir -p $(VIEW_DIR)
	@$(MAKE) --no-print-directory east-pins DB=$< EAST_PINS=$@ LAYOUT_CHECK_DIR=$(VIEW_DIR)/checks
$(VIEW_DIR)/$(DESIGN_TOP)_lane_skew.txt: $(BUILD)/8_final.odb checks/lane_skew.tcl
	@mkdir -p $(VIEW_DIR)
	@rm -f $(VIEW_DIR)/checks/lane_skew_SS.rpt $(VIEW_DIR)/checks/lane_skew_FF.rpt
	@-$(MAKE) --no-print-directory lane-skew DB=$< LAYOUT_CHECK_DIR=$(VIEW_DIR)/checks > /dev/null
	@for corner in SS FF; do tail -1 $(VIEW_DIR)/checks/lane_skew_$$corner.rpt 2>/dev/null | grep -q -E "^(PASS|FAIL)" \
	  || { echo "lane skew at $$corner did not reach a verdict: $(VIEW_DIR)/checks/lane_skew_$$corner.log"; exit 1; }; done
	@{ echo "# Per-lane skew of the four modem ports against their clocks at SS and FF. Generated from the final layout"; \
	  echo "# database by make views (checks/lane_skew.tcl), and copied to handoff/ by make handoff-files. Do not edit."; \
	  echo; cat $(VIEW_DIR)/checks/lane_skew_SS.rpt; echo; cat $(VIEW_DIR)/checks/lane_skew_FF.rpt; } > $@

views: $(TIMING_VIEWS) $(LAYOUT_VIEWS) $(HANDOFF_REPORTS)

# The committed hand-off files, which sign-off compares with a rebuild ([[rebuilt]] in signoff/bnd.toml)
HANDOFF_FILES = $(addprefix $(DESIGN_TOP),.lef _slow.lib _fast.lib _east_pins.txt _lane_skew.txt)
handoff-files: views
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_FILES)) handoff/

# The views against the layout and each other: outline, pins and obstructions of the abstract, every port's
# arcs in both Liberty files, FF faster than SS, and constraints fit for the chip
check-views: views
	python3 checks/views.py --top $(DESIGN_TOP) --lef $(VIEW_DIR)/$(DESIGN_TOP).lef --def $(BUILD)/8_final.def \
	  --slow-lib $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib --fast-lib $(VIEW_DIR)/$(DESIGN_TOP)_fast.lib \
	  --sdc func $(VIEW_DIR)/$(DESIGN_TOP).func.sdc --sdc shift $(VIEW_DIR)/$(DESIGN_TOP).shift.sdc \
	  --config signoff/bnd.toml --chains constraints/scan_chains.tcl

# REPORTS
REPORT_DIR = $(BUILD)/reports
$(REPORT_DIR)/place.rpt: $(BUILD)/5_place.odb flow/report.tcl
	@mkdir -p $(REPORT_DIR)
	STAGE=report STAGE_INPUT=$< REPORT_DIR=$(REPORT_DIR) $(PIN) $(LAYOUT) flow/report.tcl > $(BUILD)/logs/report.log 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD)/logs/report.log | tail -5; exit 1; }
$(REPORT_DIR)/place_named.rpt: $(BUILD)/5_place.odb flow/report_named.tcl
	@mkdir -p $(REPORT_DIR)
	STAGE=report STAGE_INPUT=$< REPORT_DIR=$(REPORT_DIR) $(PIN) $(LAYOUT) flow/report_named.tcl > $(BUILD)/logs/report_named.log 2>&1 \
	  || { grep -E "ERROR|Error" $(BUILD)/logs/report_named.log | tail -5; exit 1; }
reports: $(REPORT_DIR)/place.rpt $(REPORT_DIR)/place_named.rpt

IMAGE_DIR = $(BUILD)/images
$(IMAGE_DIR)/layout.png: $(BUILD)/8_final.def flow/image.tcl
	IMAGE_DEF=$(BUILD)/8_final.def IMAGE_DIR=$(IMAGE_DIR) $(PIN) $(PICTURE) flow/image.tcl \
	  > $(BUILD)/logs/image.log 2>&1 || { tail -5 $(BUILD)/logs/image.log; exit 1; }
images: $(IMAGE_DIR)/layout.png

# CHECKS
check-floorplan: $(BUILD)/5_place.odb
	STAGE=check STAGE_INPUT=$< $(PIN) $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log \
	  | grep -E "^(check|FAIL|PASS)"; grep -q "^PASS" $(BUILD)/logs/check_floorplan.log

early: $(BUILD)/5_place.odb
	$(PIN) signoff run signoff/bnd.toml --early $(BUILD)/5_place.def

equiv: $(BUILD)/8_final.odb
	EQUIV_DIR=$(BUILD)/equiv NETLIST=$(BUILD)/8_final.v STAGES_DIR=$(SYNTH_DIR)/stages CLOCK_PORTS="$(CLOCK_PORTS)" \
	  SCAN_OUT_PORT=scan_out EQUIV_WALL=$(EQUIV_WALL) $(PIN) $(EQUIV)

# SIGN-OFF
# The whole sign-off on the final layout, then the own checks of what it does not measure. Every step runs,
# and the target fails if any of them failed.
OWN_CHECKS = scan-shift reset-x idle-power release-bound lane-skew clock-tree slvt outline pin-order
signoff: $(BUILD)/8_final.def views
	@failed=""; \
	signoff run signoff/bnd.toml || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(BUILD)/8_final.v DB=$(BUILD)/8_final.odb \
	    POWER_SPEF=$(BUILD)/8_final.slow.spef || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
