# PLATFORM
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
LIB_DIR         = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         = $(PLATFORM_DIR)/lef
TECH_LEF        = $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS         = L R SL
SC_LEFS         = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES     = fakeram_256x128 fakeram7_64x256
MACRO_LEFS      = $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS      = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

lib_set = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS       = $(call lib_set,SS)
FAST_LIBS       = $(call lib_set,FF)
TYPICAL_LIBS    = $(call lib_set,TT)

# The platform bars the x1p/xp cells. DFFHQx4 is added because it has no scan twin.
DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# SYNTHESIS
# Vt order: LVT first, as it gives the flops and tie cells; SLVT is kept for what ABC needs on critical paths
SYNTH_LIBS      = $(call lib_set,SS)
DFF_LIB         = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_DONT_USE  = $(DONT_USE_CELLS) SDF* ICG*
ABC_SCRIPT      = $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
ABC_LOAD_IN_FF  = 3.898
CLOCK_PERIOD_PS = 1000
TIEHI_CELL_AND_PORT    = TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT    = TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
CORE_UTILIZATION = 54
CORE_ASPECT      = 1.2
CORE_MARGIN      = 1.08
SITE             = asap7sc7p5t
MACRO_HALO       = 2.0
MACRO_PIN_CHANNEL = 15
SCAN_FLOP_MAP    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
TAP_CELL         = TAPCELL_ASAP7_75t_L
TAP_DISTANCE     = 25
MACRO_ORIENTATIONS = R0 MY
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL   = M5
PIN_SIDES        = west:chain_in_*,bcast_in_* east:chain_out_*,bcast_out_*,cov_*,clk south:ant_*,rec_* \
                   north:ring_*,rst_n,scan_*
SIGNAL_LAYERS    = M1 M2 M3 M4 M5 M6 M7
# The supply grid: rails, the upright straps that join them to the mesh, and the mesh. M8 runs along the
# rails, so a rail under a strap of the other supply reaches M9 only through a layer below M8.
RAIL_LAYERS      = M1 M2
STRAP_LAYERS     = M5
POWER_LAYERS     = M8 M9

# PLACEMENT
PLACE_DENSITY    = 0.62
PORT_REGISTER_INSET = 3
# chain_out registers and port buffers (flow/place.tcl, CHAIN OUTPUT CELLS)
CHAIN_OUT_REGISTER_CELL = SDFHx4_ASAP7_75t_SL
CHAIN_OUT_DRIVER = BUFx6f_ASAP7_75t_SL
SLEW_MARGIN      = 20
CAP_MARGIN       = 20
SCAN_CORE_CHAINS = 8
SCAN_CORE_CLOCK  = clk
SCAN_RING_CLOCK  = ring_clk
SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# SLVT clock buffers and clock gates clustered 16 to a group within 60 um cut the mean insertion at SS from
# about 510 to 350 ps in the flow's estimate, which the chain_in hold window needs
CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_SL
CTS_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_GATE_CLUSTER_SIZE = 16
CTS_GATE_CLUSTER_DIAMETER = 60
CHAIN_OUT_REGISTERS = u_chain.chain_out_*
# chain_out launches as late as its output setup slack allows, less a margin: at the clock tree on placement
# estimates, which read the slack 62 ps smaller than the routed wires of the third pass, then on the global routes
CHAIN_OUT_SETUP_MARGIN = 0
# Launch delay cells, slowest first: SLVT, whose FF delay is the largest share of its SS delay (BUFx4 at the
# lightest load: SS 26.0 and FF 16.4 ps; BUFx2 19.1 and 11.8)
CHAIN_OUT_DELAY_CELLS = BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
CHAIN_OUT_ROUTE_MARGIN = 15
# Port registers further ahead of the mean than this get delay on their clock pins (sign-off allows 50 ps). The
# chain_in registers are among them, and every picosecond that they lose toward the mean narrows their window.
PORT_SKEW_TARGET = 40
# Delay cells for clock pins, slowest first
CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
CTS_HOLD_MARGIN = 10
HOLD_SLACK_MARGIN = 15
HOLD_MAX_BUFFER_PERCENT = 40

# ROUTING
MIN_ROUTING_LAYER       = M2
MIN_CLOCK_ROUTING_LAYER = M4
MAX_ROUTING_LAYER       = M7
ROUTING_LAYER_ADJUSTMENT = 0.25

# ECO
# Extracted wires are close to sign-off's, so the last hold repair keeps a smaller margin
ECO_HOLD_MARGIN  = 5
# Setup kept above this on the extracted wires, for what the detailed route of the ECO changes
ECO_SETUP_MARGIN = 5
# Endpoints under this at the slow corner get LVT cells in place of RVT on their worst path
ECO_LVT_SWAP_MARGIN = 25
# Register clock pins over this slew at the slow corner get a buffer of their own (sign-off allows 60 ps at TT)
CLOCK_SLEW_TARGET = 50
CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_SL
# The chain_in capture registers' own hold buffers, and the two ends of their window on the extracted wires. The
# ECO's figures leave out the new buffers' wires: on the fifth pass its detailed route then gave these paths
# 5.6 ps less setup at SS and 3.9 ps more hold at FF than the stage had read, and the window check wants 10 ps
# of setup at SS.
CHAIN_IN_HOLD_BUFFER = BUFx2_ASAP7_75t_SL
CHAIN_IN_SETUP_FLOOR = 18
CHAIN_IN_HOLD_TARGET = 2
CHAIN_IN_HOLD_FLOOR  = 0
CHAIN_IN_SETUP_LIMIT = 8
# On the extracted wires: the chain_out setup slack kept, and the chain_in capture registers' limit to the mean
# (sign-off's is 50 ps)
CHAIN_OUT_ROUTED_MARGIN = 10
CHAIN_IN_SKEW_LIMIT = 45

# THRESHOLD-VOLTAGE SWAPS
# Kept on the extracted wires of the ECO's route, which sign-off's extraction matched within a picosecond on the
# fifth pass's scratch database; the chain_in window check wants 10 ps of setup at SS
VT_SETUP_MARGIN = 2
VT_HOLD_MARGIN  = 1
CHAIN_IN_WINDOW_SETUP = 11
CHAIN_IN_WINDOW_HOLD  = 1
# A register that cannot reach both window figures is held to these, on sign-off's side of zero: on the repaired
# layout this stage's figures read hold 0.9 ps under sign-off's and setup 0.3 ps over it
CHAIN_IN_FLOOR_SETUP  = 3
CHAIN_IN_FLOOR_HOLD   = 0.5
# The chain_out launch is slowed until each derived chain_in lead is this far under the constraints' figure,
# keeping this much chain_out setup slack at SS
CHAIN_LEAD_MARGIN   = 1
CHAIN_OUT_VT_MARGIN = 4
# Port registers further ahead of the mean than this get slower clock cells above them (sign-off allows 50 ps)
PORT_SKEW_VT_LIMIT  = 45

# FINISH
# One set a Vt, since a filler must match the implant of its neighbours
FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
