# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for dbr
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME      = dbr
export DESIGN_NICKNAME  = dbr
export PLATFORM         = ihp-sg13g2

DBR_RTL                ?= $(wildcard $(DBR_ROOT)/rtl/*.v)
export VERILOG_FILES    = $(DBR_RTL)
export SDC_FILE         = $(DBR_ROOT)/flow/dbr.sdc
export DBR_FLOW_SDC     = $(DBR_ROOT)/flow/dbr.sdc

# The 512x16 SRAM is taken in place from the PDK, since the platform lacks it
export SRAM_NAME        = RM_IHPSG13_1P_512x16_c2_bm_bist
SRAM_VIEWS              = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS  = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS   = $(SRAM_VIEWS)/gds/$(SRAM_NAME).gds

export CORNERS          = slow fast
export LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $(SRAM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(DBR_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS   = 2
export SCAN_MODE_PORT         = scan_mode

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die 1.5:1 at 54% of the placed cell and SRAM area, with the core on the
# site and row grid: four bands of 81 rows from the north edge and two rows
# along the south edge
export DIE_AREA               = 0 0 1882.50 1254.96
export CORE_AREA              = 10.08 11.34 1872.00 1243.62
export LANE_BAND_ROWS         = 81
export MACRO_GAP              = 10.56
export MACRO_HALO             = 4.8 7.56
export NORTH_PIN_MARGIN       = 60
export MAKE_TRACKS            = $(DBR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL          = $(DBR_ROOT)/flow/layers.tcl
export POST_FLOORPLAN_TCL     = $(DBR_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL            = $(DBR_ROOT)/flow/rows.tcl
export PRE_PDN_TCL            = $(DBR_ROOT)/flow/scan_cells.tcl
export PDN_TCL                = $(DBR_ROOT)/flow/pdn.tcl
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export PRE_GLOBAL_PLACE_TCL   = $(DBR_ROOT)/flow/lanes.tcl
export LANE_TRACE_FANOUT      = 40
export SHARED_BLOCK_WIDTH     = 340
export SHARED_COLUMN_WIDTH    = 200
# Timing-driven placement: on run 03 the evaluators' carry chains spread over
# 550 um of their lane band, and their wires cost 1.5 ns at sign-off
export GPL_TIMING_DRIVEN      = 1
# The placer's timing-driven buffering stays virtual. Kept, its late round at
# overflow 0.10 added buffers that the placer then spread in ten iterations,
# and run 09's wirelength rose from 1.60 to 2.75 m (run 07 ended at 1.74 m).
export GPL_KEEP_OVERFLOW      = 0
export HELD_NET_FANOUT        = 2000
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DBR_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(DBR_ROOT)/flow/place.tcl
# Repairs estimate parasitics as sign-off extracts them (flow/rc.tcl)
export PRE_RESIZE_TCL         = $(DBR_ROOT)/flow/rc.tcl
# Setup repairs aim 0.1 ns past zero, for the wiring that detailed routing
# adds to the global route's estimate
export SETUP_SLACK_MARGIN     = 0.1
# The routed design showed slew and capacitance misses that the placement
# estimate had not, so every repair keeps a quarter of each limit in hand
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 25
export MAX_WIRE_LENGTH_UM     = 500
# SRAM input drivers stay under their bank, at most this far east of it
export BANK_CHANNEL_REACH     = 60
export SCAN_CHAINS_CORE       = 9
# Spare-cell clusters for metal-only changes, placed and fixed by
# flow/spares.tcl after the scan chains (specification, spare cells)
export SPARE_CLUSTERS         = 40

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The core clock tree is built by flow/clock_build.tcl ahead of the tree
# builder, which then builds only the configuration clock's small tree.
# Without dummy loads, and without its latency balancing, which put chains
# of up to 30 buffers ahead of the shallow groups (specification, clock tree)
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -distance_between_buffers 100 \
                                -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                                -dont_use_dummy_load -no_insertion_delay
export CLOCK_TREE_PORT        = core_clk
export CLOCK_TREE_BUFFER      = sg13g2_buf_8
export CLOCK_TREE_FANOUT      = 8
# Slow-corner delays of one spine buffer, one fanout level and a clock
# gate with one buffer on its output, in ns, as timed on the placed tree
export CLOCK_TREE_STAGE_DELAY = 0.19
export CLOCK_TREE_LEVEL_DELAY = 0.28
export CLOCK_TREE_GATE_DELAY  = 0.2
# Branches are aligned halfway between their mean and latest register
export CLOCK_TREE_ALIGN       = 0.5
# A group of sinks wider than this gets a buffer of its own, in um
export CLOCK_TREE_REACH       = 600
# Latest register at most this far from the pin, in ns at the slow corner on
# the flow's estimate. Later registers get the strong buffer at the slowest
# stage of their clock path. On run 15 sign-off read the latest register
# 0.123 ns after the estimate, of which make clock-rc-fit found 0.069 ns to be
# the estimate's mean error on the lanes' registers (standard deviation
# 0.040 ns). Aiming at 2.08 ns left 0.002 ns of the 2.2 ns target; the aim
# is now 0.06 ns earlier, on the same wire values, for the 0.05 ns that
# sign-off must show to spare (specification, spare cells and margins).
export CLOCK_TREE_LATENCY     = 2.02
export CLOCK_TREE_STRONG      = sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DBR_ROOT)/flow/clock_build.tcl
export POST_CTS_TCL           = $(DBR_ROOT)/flow/clock.tcl
# Useful skew at the SRAM clock pins, in ns at the slow corner. The tree is
# built for the lead below, and a bank outside the range is moved to the
# middle of it. The range is the specified 0.4 to 0.6 ns less 0.08 ns at the
# top, by which the flow's estimate reads the lead short of extraction
# (make clock-rc-fit on run 12)
export SRAM_CLOCK_LEAD        = 0.5
export SRAM_CLOCK_LEAD_MIN    = 0.40
export SRAM_CLOCK_LEAD_MAX    = 0.52
export SRAM_CLOCK_BUFFERS     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Hold margin over the flow's estimates, which now match sign-off's
# parasitics (flow/rc.tcl); with the platform's nominal estimates, run 03
# needed 0.2 ns to end at +0.027 ns
export HOLD_SLACK_MARGIN      = 0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(DBR_ROOT)/flow/route.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
# Decaps are left out of the fill, which runs after detailed routing
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# Latest register on the ECO stage's extraction, which equals sign-off's, in
# ns at the slow corner: 2.2 ns less the 0.05 ns to spare, less 0.03 ns for
# the rerouting that follows
export CLOCK_TREE_LATENCY_ROUTED = 2.12
