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
# High effort, and the hand-written sums, compares, chains and parity trees built again as synthesis builds its
# own. With sums and chains built again, run E5 took the frozen RTL's placed core clock from -135 ps (run F5)
# to -71 ps on the same seed at four threads, and E10 to -13 ps with the SLVT round. Parity trees and FAx1
# came with run H2. The run record of the placed-timing runs has the spread over seeds.
SYNTH_EFFORT = high
SYNTH_REBUILD = adders,chains,parities
# Flops without a scan twin, latches and the platform's weakest cells are barred. Flops come in LVT only.
# FAx1 is barred because synthesis took its slow sum output for three-input parities in the frame checks.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL FAx1*

# FLOORPLAN
# The outline is fixed, so that the modem FIFO column does not move with every synthesis. It holds the cells and
# macros of the frozen netlist at 63% (a core of 262.98 x 420.66 um at 1.6:1, a die of 112,106 um2 with the
# 1.08 um margin). At this outline the global route after placement had no overflow (run A1), where earlier
# netlists had overflowed at 63% in the arrival region (runs V3 to V12). CORE_UTILIZATION sizes the outline only
# when CORE_WIDTH and CORE_HEIGHT are empty.
CORE_UTILIZATION = 63
CORE_WIDTH = 262.98
CORE_HEIGHT = 420.66
CORE_ASPECT = 1.6
CORE_MARGIN = 1.08
STRIP_MIN = 14.0
# Strips and channels carry one site on each side over the 14 um that rows need to get taps.
RELEASE_STRIP = 14.11
STORE_CHANNEL = 14.11
DESCRIPTOR_CHANNEL = 14.14
LANE_STRIP = 14.11
PIN_KEEPOUT = 4.0
MACRO_HALO_X = 0
MACRO_HALO_Y = 0.54
MACRO_STACK_GAP = 0.048

# POWER GRID
RAIL_WIDTH = 0.018
STRAP5_WIDTH = 0.12
STRAP5_PITCH = 5.4
STRAP6_WIDTH = 0.288
STRAP6_PITCH = 5.4
MESH_WIDTH = 1.6
MESH_PITCH = 27.0
STRAP7_WIDTH = 0.544
# M7 straps stand at half the mesh pitch, so that a VDD and a VSS strap lie within 7 um of any point. At the
# mesh pitch the VDD straps passed 10 to 14 um either side of the east FIFO column, and the drop at the laser
# receive FIFO macros was 3.12% on VDD (limit 3%), 14 mV of it between the nearby cells and the macro's pins,
# while the VSS strap over the column held VSS within its limit (sign-off run S12).
STRAP7_PITCH = 13.5
V6_CUT_PITCH = 0.34 0.08
UPPER_CUT_PITCH = 0.114
FIFO_MACRO = fakeregfile_128x64
FIFO_STRAP5_PITCH = 1.8

# PLACEMENT
# The density is low on purpose: the windows' wiring, not their cells, sets the room that they need.
PLACE_DENSITY = 0.30
# The placer's seed moves the layout by tens of ps. On this flow (transmit cells at their pins, M7 at half
# the mesh pitch, both ECO stages) seeds 2, 3 and 4 placed core_clk at -51.0, -121.0 and -27.2 ps (seed
# 1's placed report was not kept); all four routed with no marker left, and after the ECO stages they
# reached -36.9, -33.9, -62.8 and -15.1 ps of setup at SS (runs N6a to N6d). Seed 4 is kept: the best setup, the only placed core clock within the target, and
# laser lanes of 65.1 ps (receive) and 70.8 ps (transmit) at SS.
PLACE_SEED = 4
PLACE_PAD_PATTERN = ^(u_rx_path|u_laser_rx|u_eb_rx)\.
PLACE_PAD_SITES = 6
PLACE_DONT_USE = *_ASAP7_75t_SL
PLACE_SLVT_REPAIR = 1
PORT_BUFFER = BUFx4_ASAP7_75t_R
PORT_BUFFER_PATTERN = ^(fade_|h|laser_|eb_|sw_|rst_)
# Transmit ports whose output cell and port buffer stand at the pin, kept from repair (flow/place.tcl)
TX_PORT_PATTERN = ^(laser|eb)_tx_(data|ctl|clk)
# scan_en tree: the most loads of a buffer and the buffer cell, at each level from the SE pins up, the last
# value serving every level above. Upper levels that took 16 buffers each left nets of up to 450 um, with
# slews of 1.4 ns on a global route of the placed layout, and fanouts of 4 and 2 there kept them under 230 ps.
SCAN_ENABLE_FANOUT = 24 4 4 4 2
SCAN_ENABLE_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# The floorplan check holds the reorder windows to the south band.
STORE_MACRO = fakeram7_256x256
WINDOW_PATTERN = ^u_rx_path\.g_window
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7

# CLOCK TREE
# Stages from the clock tree on time setup at SS and hold at SS and FF. Clock buffers are SLVT, which
# keeps the insertion of the core tree under its 380 ps.
TREE_CORNERS = slow fast
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_CLUSTER_SIZE = 24
CTS_CLUSTER_DIAMETER = 40
CTS_MAX_SKEW = 30
# The core clock's root line, from its pin to the first branch, is routed at double width and spacing.
TRUNK_CLOCK = core_clk
# Hold margin of the repairs at the tree and on global routes. The flow's extraction read hold at FF 6.7 ps
# better than sign-off on layout N3 (runs N3 and S12: +5.3 against -1.35 ps in the packet store, whose
# flop-to-flop paths have no cell that a threshold swap could slow).
HOLD_MARGIN = 12
# Hold windows of the receive lanes in the layout, narrower than the pins' 180 and 350 ps, so that hold repair
# pads a lane towards its capture clock. Set from lane skew with SLVT lane buffers (runs L1 to L3, F4c to F4f).
LASER_RX_AIM = 100
EB_RX_AIM = 100
# Delay behind the transmit output cells' select pins: more than a launch flop's clock-to-output at SS (65 ps)
TX_SELECT_BUFFER = BUFx4_ASAP7_75t_L
TX_SELECT_STAGES = 4

# ROUTING
# Longest unbuffered wire, held on the global routes. An SRAM output drives a long wire without breaking a
# slew limit, and one such net of 180 um cost 560 ps in run F8. In placement the same limit took the core
# clock from -30.9 to -90.6 ps (run W2), so it waits for the global routes.
MAX_WIRE_LENGTH = 120
# The bound ends a route that does not converge; a closing route of this block takes about 20 minutes.
ROUTE_ITERATIONS = 64
ROUTE_TIME_LIMIT = 3000
# Rounds of the ECO route that reroutes the nets with markers
ECO_ROUNDS = 3
# Threshold ECO on the routed database (flow/vt_eco.tcl): rounds of swaps, the SLVT share it may reach
# (the requirements allow 25%), the setup margin at SS that the core clock's paths are swapped to, and the
# hold margin at FF that the swaps to slower flavours aim at, where setup keeps ECO_SETUP_KEEP at SS. The
# flow's extraction read setup 10 ps worse and hold at FF 6.7 ps better than sign-off on layout N3 (runs
# N3 and S12), so the hold margin covers that difference with some room.
ECO_VT_ROUNDS = 4
ECO_SLVT_PCT = 20
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 10
ECO_SETUP_KEEP = 40
# The slew limit of the specification, and how far under it the ECO takes pins' drivers to SLVT
ECO_SLEW_LIMIT = 320
ECO_SLEW_MARGIN = 20
# Sizing ECO on the routed database (flow/size_eco.tcl): rounds, the buffer that takes a flop's loads where
# their slew comes within ECO_SLEW_MARGIN of the limit, and the output slew at SS above which a logic cell
# on a failing path of the core clock takes the next larger drive
ECO_SIZE_ROUNDS = 2
ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_L
ECO_SIZE_SLEW = 80
# Useful skew in the same stage: the buffer put in front of a failing flop's clock pin, the steps (one buffer
# each), and the least delay that its onward paths and hold must spare for a step
ECO_SKEW_BUFFER = BUFx2_ASAP7_75t_SL
ECO_SKEW_STEPS = 3
ECO_SKEW_STEP_PS = 25
# The sizing ECO is taken back where the core clock's worst slack after its route is this much worse (ps)
ECO_SIZE_KEEP = 1

# FINISH
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
