# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST = LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACROS = fakeram7_256x256 fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L

# SYNTHESIS
CONTEXTS ?= 3
# Flops without a scan twin, latches and the platform's weakest cells are barred. Flops come in LVT only.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# FLOORPLAN
CORE_UTILIZATION = 63
CORE_ASPECT = 1.6
CORE_MARGIN = 1.08
STRIP_MIN = 14.0
# Strips and channels carry one site on each side over the 14 um that rows need to get taps.
RELEASE_STRIP = 14.11
STORE_CHANNEL = 14.11
DESCRIPTOR_CHANNEL = 14.14
LANE_STRIP = 14.11
PIN_KEEPOUT = 1.5
MACRO_HALO_X = 0
MACRO_HALO_Y = 0.54

# POWER GRID
RAIL_WIDTH = 0.018
STRAP5_WIDTH = 0.12
STRAP5_PITCH = 5.4
STRAP6_WIDTH = 0.288
STRAP6_PITCH = 5.4
MESH_WIDTH = 1.6
MESH_PITCH = 27.0
UPPER_CUT_PITCH = 0.114

# PLACEMENT
PLACE_DENSITY = 0.55
PLACE_DONT_USE = *_ASAP7_75t_SL
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
