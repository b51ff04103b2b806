FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME     = memmingen_et
export DESIGN_NICKNAME = memmingen_et
export PLATFORM        = asap7
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT comes first, so flops, taps and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so it needs override to stick. Scan flops and clock gates
# are only put in by the scan and RTL, never by repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Wire values of the platform plus the M8 and M9 mesh, which the platform leaves without resistance.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# FLOORPLAN
# The die is an L: a box of 2H by H without its south-east quarter. H is the smallest on the grid
# that holds the netlist at the utilization, and was fixed at RTL freeze.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export OUTLINE_UTILIZATION = 54
export OUTLINE_HEIGHT      = 109.62
export OUTLINE_MARGIN      = 1.08
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL       = 20
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# TAPS AND GRID
export TAPCELL_TCL  = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_AXI_CHAINS        = 15
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/clear_notch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/write_placed.tcl
export PLACED_DEF             = $(WORK_HOME)/results/placed.def
export PLACED_NETLIST         = $(WORK_HOME)/results/placed.v

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the port budgets have been set again from the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS               = -root_buf BUFx12f_ASAP7_75t_L \
                                -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                                -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)
export SRAM_CLOCK_BUFFER      = BUFx4f_ASAP7_75t_L
export SRAM_CLOCK_LEAD        = 0
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# ECO
# Rounds of repair on the routed design, run only while it misses these margins (ps). Hold keeps
# 10 ps because flat timing at the chip level reads hold inside the block 4 to 6 ps worse.
export ECO_ROUNDS       = 2
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 10
# The layout tool's own extraction, which releases 1.0 to 3.0 were repaired on
export ECO_EXTRACTION   = flow

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl

# REPORTS
# The two one-cycle loops, whose slack every run reports
export LOOP_REGISTERS = u_slew.command_q u_lms.accumulator_q

# OUTLINE TARGET
# The floorplan and targets checks hold the die and the floorplan settings to it. The release sizes
# H in whole double rows and keeps the west arm equal to H.
export CHECK_OUTLINE             = release
export CHECK_OUTLINE_HEIGHT      = 109.62
export CHECK_OUTLINE_WEST_ARM    = 109.62
export CHECK_OUTLINE_UTILIZATION = 54
export CHECK_OUTLINE_STEP        = 0.54
export CHECK_OUTLINE_SIZED       = height
