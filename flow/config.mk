# ----------------------------------------------------------------------------
# config.mk : OpenROAD flow settings for rxdf on ASAP7
# ----------------------------------------------------------------------------
# FLOW_BUILD comes from the top-level Makefile.

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------
export DESIGN_NAME          = rxdf
export DESIGN_NICKNAME      = rxdf
export PLATFORM             = asap7
# LVT comes first and gives the flops. SLVT serves the clock trees and the
# paths that LVT cannot close.
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC

export SYNTH_NETLIST_FILES  = $(FLOW_BUILD)/synth/rxdf.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE             = $(FLOW_BUILD)/synth/rxdf.sdc

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# The RVT buffers only name the port drivers of the constraints.
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY      = fake.*

# Setup at SS, hold at SS and FF. The macros have a typical view only, which
# stands in at both corners.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) \
                              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin. The platform assigns this list after this file,
# so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The floorplan hook sizes core and die from these three, with the scan flops
# and the macros counted, and hands them on as DIE_AREA and CORE_AREA.
export CORE_UTILIZATION     = 52
export CORE_ASPECT_RATIO    = 0.25
export CORE_MARGIN          = 2.16
export PRE_FLOORPLAN_TCL    = $(DESIGN_DIR)/floorplan.tcl
# The 1.25 GHz grade drops into release 1.0's die slot, so it takes release
# 1.0's die and core as they are rather than sizing them from its own netlist.
ifneq ($(filter 1g25 1g25lp,$(FLOW_VARIANT)),)
export FROZEN_DIE_AREA      = 0 0 291.060 72.765
export FROZEN_CORE_AREA     = 2.160 2.160 288.900 70.470
endif
# Release 3.0 keeps release 1.0's height and margin in a die of at most
# 18,000 um2: 4,500 sites of core width.
ifneq ($(filter 1g25n 1g25n_eco 1g25r,$(FLOW_VARIANT)),)
export FROZEN_DIE_AREA      = 0 0 247.320 72.765
export FROZEN_CORE_AREA     = 2.160 2.160 245.160 70.470
endif
export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/scan_swap.tcl
export IO_CONSTRAINTS       = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 1.0
export MACRO_MIN_CHANNEL    = 14.0
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl

# Spare cells of release 3.0, fixed before global placement
ifneq ($(filter 1g25n 1g25n_eco 1g25r,$(FLOW_VARIANT)),)
export MACRO_MIN_CHANNEL    = 12.0
export POST_PDN_TCL         = $(DESIGN_DIR)/spare_cells.tcl
export SPARE_PITCH_X        = 24.0
export SPARE_PITCH_Y        = 23.0
export SPARE_REACH          = 12.0
export SPARE_ROWS           = 4
export SPARE_TIE            = TIELOx1_ASAP7_75t_L
export SPARE_CELLS          = inv INVx2_ASAP7_75t_L 4 buf BUFx2_ASAP7_75t_L 4 \
                              nand NAND2x1_ASAP7_75t_L 4 nor NOR2x1_ASAP7_75t_L 4 \
                              andor AO21x1_ASAP7_75t_L 2 mux AO22x1_ASAP7_75t_L 2 \
                              xor XOR2x1_ASAP7_75t_L 2 flop SDFHx1_ASAP7_75t_L 4
endif

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
# Release 3.0's west zone and the band above its macro row stand at about
# 71% of their area.
ifneq ($(filter 1g25n 1g25n_eco 1g25r,$(FLOW_VARIANT)),)
export PLACE_DENSITY         = 0.80
endif
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
# The placer makes room wherever its global route passes 85% of the adjusted
# capacity, since the clock trees and hold buffers still to come need theirs.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The macros' clock pins leave the tree builder's reach and are hung on the
# register trees afterwards. Timing is repaired only after the constraints are
# read again on the built tree, so that the port budgets follow it.
export FLOW_SDC_FILE          = $(DESIGN_DIR)/../constraints/rxdf.sdc
export CLOCK_OFFSETS_FILE     = $(DESIGN_DIR)/../constraints/offsets.sdc
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_BUFFERS     = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_SL
export MACRO_CLOCK_GATE       = ICGx5_ASAP7_75t_L
export CLOCK_SINK_ARGS        =
# Release 2.1 builds its trees of LVT cells, whose internal energy is 15 to
# 25% below that of the same SLVT cells, and drives the register clusters
# with smaller cells. A cluster of 24 registers loads a leaf with about 20 fF,
# for which the x12 and x16 buffers of the other releases are oversized.
ifneq ($(filter 1g25lp 1g25n 1g25n_eco 1g25r,$(FLOW_VARIANT)),)
export CLOCK_TREE_BUFFERS     = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
export CLOCK_SINK_ARGS        = -sink_clustering_buffer {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
endif
# The port buffers give the inputs about 30 ps of their hold at FF, since the
# budgets allow the neighbours no hold time of their own.
export PORT_BUFFER            = HB4xp67_ASAP7_75t_L
ifneq ($(filter 1g25n 1g25n_eco 1g25r,$(FLOW_VARIANT)),)
export PORT_BUFFER_OUTPUTS    = BUFx2_ASAP7_75t_L
endif
export EXTRACTION_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
export CTS_ARGS               = -buf_list {$(CLOCK_TREE_BUFFERS)} -root_buf $(CLOCK_ROOT_BUFFER) \
                                -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                                -apply_ndr none $(CLOCK_SINK_ARGS) $(CLOCK_SKEW_ARGS)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT    = 0.25
# Over release 3.0's macro row M6 is the only horizontal layer, and it holds
# no cell pin there or anywhere else, so the global route keeps more of it.
ifneq ($(filter 1g25n 1g25n_eco 1g25r,$(FLOW_VARIANT)),)
export M6_ROUTING_ADJUSTMENT = 0.10
endif
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/route_prepare.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/clock_trim.tcl
export ROUTED_HOLD_MARGIN    = 4
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_prepare.tcl
export SKIP_REPORT_METRICS   = 1
