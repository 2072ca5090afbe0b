# Nesol-MCE flow settings, by stage

DESIGN     = nesol_mce
BUILD_DIR  = build/$(DESIGN)
REPORT_DIR = $(BUILD_DIR)/reports
LOG_DIR    = $(BUILD_DIR)/logs
VIEW_DIR   = $(BUILD_DIR)/views
SDC_FILE   = constraints/$(DESIGN).sdc

# Kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEF     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB     = $(LIB_DIR)/fakeram_256x64.lib

# Liberty of one threshold flavour at one corner: $(call cell_libs,RVT,SS)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Run-time copies of kit views (scripts/kit_views.py). The sequential
# libraries pass the clock through always-enabled clock gates, and the SRAM
# view for the power corner states no power of its own.
VIEW_SEQ_LIBS  = $(foreach vt,$(FLOW_VTS),$(foreach corner,SS FF TT,$(VIEW_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
SRAM_POWER_LIB = $(VIEW_DIR)/fakeram_256x64_nopower.lib
flow_libs = $(filter-out %_SEQ_$(1)_$(2)_nldm_220123.lib,$(call cell_libs,$(1),$(2))) \
            $(VIEW_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Corners: slow for setup, fast for hold, typical for power
FLOW_VTS     = RVT LVT SLVT
SLOW_LIBS    = $(foreach vt,$(FLOW_VTS),$(call flow_libs,$(vt),SS))
FAST_LIBS    = $(foreach vt,$(FLOW_VTS),$(call flow_libs,$(vt),FF))
TYPICAL_LIBS = $(foreach vt,$(FLOW_VTS),$(call flow_libs,$(vt),TT))

# Cells kept out of repair: the small xp and x1p cells, and DFFHQx4, which
# has no scan twin. Clock gates stay as the RTL instantiates them.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*

# Threshold flavours
# Placement and electrical repair take RVT alone, which also gives the
# flops and the clock buffers. Setup repair after legalization then frees
# LVT, and SLVT last, since the specification allows SLVT on at most 35%
# of the cells.
LVT_CELLS  = *_ASAP7_75t_L
SLVT_CELLS = *_ASAP7_75t_SL

# Synthesis
# SYNTH_PARAMS overrides parameters of the top for a trial, which belongs
# in a build folder of its own (make synth BUILD_DIR=build/trial
# SYNTH_PARAMS=SOURCE_DEPTH=3). ABC maps with a delay script of our own,
# which came 170 ps closer to the clock than Yosys' default script, with
# 2% more cells.
SYNTH_DIR        = $(BUILD_DIR)/1_synth
SYNTH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMS     =
SYNTH_LIBS       = $(call cell_libs,RVT,SS)
SYNTH_DONT_USE   = $(DONT_USE_CELLS) SDF*
SYNTH_CLOCK_PS   = 1000
SYNTH_ABC_SCRIPT = flow/abc_delay.script
SYNTH_DRIVER     = BUFx2_ASAP7_75t_R
SYNTH_LOAD_FF    = 3.9
SYNTH_TIEHI      = TIEHIx1_ASAP7_75t_R H
SYNTH_TIELO      = TIELOx1_ASAP7_75t_R L
SYNTH_BUFFER     = BUFx2_ASAP7_75t_R A Y
synth_settings   = SYNTH_PARAMS SYNTH_LIBS SYNTH_DONT_USE SYNTH_CLOCK_PS SYNTH_ABC_SCRIPT \
                   SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER SRAM_LIB

# Floorplan
CORE_UTILIZATION     = 52
CORE_ASPECT          = 1.5
# The core is frozen at RTL freeze: 52% utilization at the floorplan of the
# frozen netlist (74,452 cells). Die 237.168 x 162.000 um with the margin.
CORE_SIZE            = 232.848 157.680
CORE_MARGIN          = 2.16
PLACE_SITE           = asap7sc7p5t
SRAM_MASTER          = fakeram_256x64
SRAM_CHANNEL         = 12
SRAM_HALO            = 1.08
SRAM_ROW_GAP         = 2.16
# The south ingress pins run from the south-west corner over this length,
# first pin to last. It is 2 um over the check's 110 um so that rounding to
# M5 tracks at both ends never takes the pins below it.
SOUTH_INGRESS_SPAN   = 112
TAP_CELL             = TAPCELL_ASAP7_75t_R
TAP_DISTANCE         = 25
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL   = M5
floorplan_settings   = CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN PLACE_SITE SRAM_MASTER \
                       SRAM_CHANNEL SRAM_HALO SRAM_ROW_GAP SOUTH_INGRESS_SPAN TAP_CELL TAP_DISTANCE \
                       PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL

# Power grid
# The M8 and M9 pitch is a multiple of four M6 and M7 tracks (0.256 um), so
# that the straps keep off the tracks reserved for the chip.
PDN_M5_WIDTH    = 0.12
PDN_M5_SPACING  = 0.072
PDN_M5_PITCH    = 2.7
PDN_M5_OFFSET   = 0.3
PDN_MESH_WIDTH  = 1.6
PDN_MESH_PITCH  = 10.24
PDN_MESH_OFFSET = 1.76
pdn_settings    = PDN_M5_WIDTH PDN_M5_SPACING PDN_M5_PITCH PDN_M5_OFFSET \
                  PDN_MESH_WIDTH PDN_MESH_PITCH PDN_MESH_OFFSET SRAM_HALO

# Placement and scan
PLACE_DENSITY     = 0.62
SCAN_CHAINS       = 16
SCAN_BAND_HEIGHT  = 4.32
SCAN_BUFFER       = BUFx4_ASAP7_75t_R
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PLACE_TNS_END_PERCENT = 100
PORT_BUFFER       = BUFx2_ASAP7_75t_R
place_settings    = PLACE_DENSITY SCAN_CHAINS SCAN_BAND_HEIGHT SCAN_BUFFER \
                    MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS LVT_CELLS SLVT_CELLS
dplace_settings   = DONT_USE_CELLS LVT_CELLS SLVT_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                    SYNTH_TIEHI SYNTH_TIELO SETUP_SLACK_MARGIN PLACE_TNS_END_PERCENT PORT_BUFFER

# Early IR drop on the legalized placement
IR_BUMP_PITCH     = 40
IR_BUMP_SIZE      = 16
SRAM_POWER_MW     = 3
IR_LIMIT_PCT      = 2.5
early_ir_settings = IR_BUMP_PITCH IR_BUMP_SIZE SRAM_POWER_MW IR_LIMIT_PCT

# Clock tree
# The delay ladder is fastest first: chains grow by the first master and are
# trimmed by moving their buffers to the later ones.
TRUNK_BUFFER         = BUFx24_ASAP7_75t_R
TRUNK_FANOUT         = 4
TRUNK_DELAY_BUFFERS  = BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx5_ASAP7_75t_R \
                       BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
TRUNK_BALANCE_PS     = 4
CTS_BUFFERS          = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_R
# Every leaf buffer is a pin on a trunk net, and the drops to those pins are
# most of the trunk wire below M6. Clusters of 40 took the leaf buffers from
# 633 to 325 and the trunk to 95.8%, but their wires of up to 100 um on M2
# and M3 broke the clock-pin slew limit at TT (89.5 ps, run 09). Clusters of
# 30 within 25 um, on BUFx12f throughout the local trees, read 24.5 ps
# median and 45.1 ps worst at TT on the tree (placement estimate with leaf
# wires on M2 and M3; run 09's tree read 40.7 and 64.1 so, and 45.0 and 89.5
# routed).
CTS_CLUSTER_SIZE     = 30
CTS_CLUSTER_DIAMETER = 25
CTS_TREE_BUFFER      = BUFx12f_ASAP7_75t_R
CTS_WEAK_BUFFERS     = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
# Leaf balance. The plain BUFx4 to BUFx12 masters have a longer intrinsic
# delay than the f ones, so they slow a light leaf by up to 30 ps at a
# good slew. The slew limit is on the stage's estimate at the slow corner,
# which read up to 1.54 times low against run 11's extraction on the
# leaves, and about 1.2 times the typical corner's slew.
CTS_LEAF_BUFFERS      = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                        BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                        BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
CTS_LEAF_SLEW_PS      = 40
CTS_LEAF_TOLERANCE_PS = 3
CTS_LEAF_MERGE_SINKS  = 6
CTS_LEAF_MERGE_UM     = 50
SETUP_SLACK_MARGIN   = 0
HOLD_SLACK_MARGIN    = 5
cts_settings         = TRUNK_BUFFER TRUNK_FANOUT TRUNK_DELAY_BUFFERS TRUNK_BALANCE_PS CTS_BUFFERS \
                       CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TREE_BUFFER CTS_WEAK_BUFFERS \
                       CTS_LEAF_BUFFERS CTS_LEAF_SLEW_PS CTS_LEAF_TOLERANCE_PS CTS_LEAF_MERGE_SINKS \
                       CTS_LEAF_MERGE_UM DONT_USE_CELLS

# Repair with the built tree
HOLD_BUFFER_PERCENT  = 15
cts_repair_settings  = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS

# Routing
GRT_ADJUSTMENT    = 0.25
GRT_TRUNK_ADJUSTMENT = 0
GRT_HOLD_ITERATIONS  = 800
DRT_END_ITERATION = 64
ECO_ROUNDS        = 2
ECO_HOLD_ITERATIONS = 800
# Margins of the ECO round on extracted timing
ECO_SETUP_MARGIN     = 5
ECO_HOLD_MARGIN      = 5
# Buffer of the ECO round's slew split
ECO_SLEW_BUFFER      = BUFx4_ASAP7_75t_R
# The ECO route reaches no violation by its eighth iteration (run 08), so it
# stops earlier than the first route.
ECO_DRT_END_ITERATION = 24
RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules
groute_settings   = GRT_ADJUSTMENT GRT_TRUNK_ADJUSTMENT GRT_HOLD_ITERATIONS HOLD_BUFFER_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
route_settings    = DRT_END_ITERATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER
eco_settings      = GRT_ADJUSTMENT GRT_TRUNK_ADJUSTMENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT ECO_HOLD_ITERATIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_BUFFER DONT_USE_CELLS ECO_DRT_END_ITERATION ECO_ROUNDS \
                    MIN_ROUTING_LAYER MAX_ROUTING_LAYER RCX_RULES LVT_CELLS SLVT_CELLS

# Final database, fill and views
# Fill goes in after routing, so it takes filler cells only: decap cells
# carry first-metal shapes that can break spacing to the routed wires.
# Each threshold flavour has its own implant, so the gaps next to LVT and
# SLVT cells need fillers of that flavour (DPL-0050).
FILL_CELLS      = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
CELL_GDS        = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram.*
# The final stage's last hold touch-up: a buffer at each endpoint under the
# margin at either corner, where setup at SS leaves the room.
FINAL_HOLD_MARGIN = 2.0
FINAL_HOLD_BUFFER = BUFx2_ASAP7_75t_R
FINAL_SETUP_ROOM  = 40.0
final_settings  = FILL_CELLS RCX_RULES CELL_GDS GDS_ALLOW_EMPTY ECO_DRT_END_ITERATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                  GRT_ADJUSTMENT GRT_TRUNK_ADJUSTMENT FINAL_HOLD_MARGIN FINAL_HOLD_BUFFER FINAL_SETUP_ROOM

# Checks
CHECK_FLOORPLAN_ODB         = $(BUILD_DIR)/2_floorplan.odb
CHECK_UTILIZATION_TOLERANCE = 1.0
CHECK_SOUTH_MIN_SPAN        = 110
