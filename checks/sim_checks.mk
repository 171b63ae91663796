# SIMULATION CHECKS
# NETLIST is placed or routed, with stitched chains.
NETLIST ?= build/bnd/5_place.v
CHECK_DIR ?= build/chk_sim
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 3600
SIMULATE = env SIM_EXE=$(SIM_EXE) SIM_THREADS=$(CHECK_THREADS) tools/simulate.sh
NETLIST_NAME = $(notdir $(basename $(NETLIST)))
SCAN_CHAINS ?= constraints/scan_chains.tcl

# KIT MODELS
# The kit has regular-Vt cell models only. Cells differ between Vt flavours in timing alone, so the
# netlist is simulated with its cells renamed to the regular-Vt models.
KIT_VERILOG = $(PLATFORM_DIR)/verilog
CELL_MODELS = $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_VERILOG)/stdcell/empty.v
KIT_RAM_MODELS = $(foreach macro,fakeram7_256x256 fakeram7_256x34 fakeram7_256x32,$(KIT_VERILOG)/$(macro).v)
REGFILE_MODEL = model/macros/fakeregfile_128x64.v
SIM_NETLIST = $(CHECK_DIR)/$(NETLIST_NAME)_rvt.v

$(SIM_NETLIST): $(NETLIST)
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

.PHONY: scan-shift reset-x reset-x-rtl reset-x-netlist idle-power release-bound

# SCAN SHIFT
scan-shift: $(SIM_NETLIST)
	$(PIN) python3 checks/scan_shift.py --netlist $(NETLIST) --sim-netlist $(SIM_NETLIST) \
	  --chains $(SCAN_CHAINS) --models $(CELL_MODELS) $(KIT_RAM_MODELS) $(REGFILE_MODEL) \
	  --bench checks/scan_shift_tb.sv --work $(CHECK_DIR)/scan_$(NETLIST_NAME) --simulate "$(SIMULATE)" \
	  --timeout $(CHECK_TIMEOUT)

# RESET FROM UNKNOWN STATE
# checks/reset_x_models.v maps the kit cells that the RTL instantiates under low-Vt names onto the kit's
# models, and replaces the kit's RAM models, whose writes OR into the stored word.
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(PIN) python3 checks/reset_x.py --label rtl --bench checks/reset_x_tb.sv --work $(CHECK_DIR)/reset \
	  --files $(CELL_MODELS) checks/reset_x_models.v $(REGFILE_MODEL) $(RTL_FILES) \
	  --simulate "$(SIMULATE)" --timeout $(CHECK_TIMEOUT)

reset-x-netlist: $(SIM_NETLIST)
	$(PIN) python3 checks/reset_x.py --label $(NETLIST_NAME) --bench checks/reset_x_tb.sv --work $(CHECK_DIR)/reset \
	  --files $(CELL_MODELS) checks/reset_x_models.v $(REGFILE_MODEL) $(SIM_NETLIST) \
	  --simulate "$(SIMULATE)" --timeout $(CHECK_TIMEOUT)

# IDLE POWER
# The bench's workload and idle runs on the netlist, at the core_clk period of design.json, and power at
# the typical corner. The database beside the netlist gives placement, and its SPEF, once routed, the
# parasitics. The RAM models are those of the reset check.
POWER_DB ?= $(NETLIST:.v=.odb)
POWER_SPEF ?= $(wildcard $(NETLIST:.v=.spef))
POWER_LIBS = $(call corner_libs,TT) $(MACRO_LIBS)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CORE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench_run = $(shell python3 -c 'import json, sys; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=$(1) " in run + " "))')

idle-power: THREADS = $(CHECK_THREADS)
idle-power: $(SIM_NETLIST)
	$(PIN) python3 checks/idle_power.py --netlist $(NETLIST) --work $(CHECK_DIR)/power_$(NETLIST_NAME) \
	  --sim-files rtl/bnd_pkg.sv checks/reset_x_models.v $(REGFILE_MODEL) $(CELL_MODELS) $(SIM_NETLIST) $(BENCH_FILES) \
	  --run workload workload "$(call bench_run,workload) +period_ns=$(CORE_PERIOD)" \
	  --run idle idle "$(call bench_run,idle) +period_ns=$(CORE_PERIOD)" --load workload --idle idle \
	  --simulate "$(SIMULATE)" --layout "$(PIN) $(LAYOUT)" --script checks/idle_power.tcl \
	  --db $(POWER_DB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --libs $(POWER_LIBS) --sdc $(FUNC_SDC) --rc $(RC_SCRIPT) \
	  --timeout $(CHECK_TIMEOUT)

# RELEASE BOUND
# The bench's workload, loss and copies runs on the RTL with a monitor bound into the design, which counts
# the core_clk cycles from the FIFO read of a frame's last word to the sw_out registers for every packet
# that arrives next in order. The bench itself stays at the ports, so this runs outside it.
RELEASE_RUNS ?= workload loss copies
RELEASE_FILES = $(CELL_MODELS) checks/reset_x_models.v $(REGFILE_MODEL) $(RTL_FILES) $(BENCH_FILES) tb/bnd_release_bound.sv

release-bound:
	@mkdir -p $(CHECK_DIR)/release
	@failed=""; \
	for run in $(RELEASE_RUNS); do \
	  log=$(CHECK_DIR)/release/$$run.log; \
	  plusargs=$$(python3 -c 'import json, sys; print(next(r for r in json.load(open("design.json"))["bench"]["plusargs"] if "+test=" + sys.argv[1] + " " in r + " "))' $$run); \
	  $(PIN) $(SIMULATE) bnd_tb $$log $(RELEASE_FILES) $$plusargs +period_ns=$(CORE_PERIOD) || failed="$$failed $$run"; \
	  grep -q "^BENCH PASS" $$log || failed="$$failed $$run"; \
	  echo "$$run: $$(grep -h "^release bound:" $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "release bound failed:$$failed"; exit 1; fi
