include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# FLOORPLAN
# Release 3.0 with its west arm 20 steps of 0.432 um narrower (160 sites, 180 M4 and M5 tracks), so
# the notch and its pins keep their offsets on the grids.
export OUTLINE_UTILIZATION = 65.9
export OUTLINE_WEST_ARM    = 78.948

# PARASITICS
# Placement and global routing estimate wires with values fitted to release 3.0's routed nets, where
# the estimate read signal capacitance 7% high and the global route's 12.5% (runs/013).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_dense.tcl

# ECO
# The routed design is timed and repaired on OpenROAD's extraction of its own DEF, which reads as the
# sign-off does, where the flow's own reads 4 to 8 ps worse in setup and up to 1.8 ps better in hold.
export ECO_EXTRACTION = openroad

# The scan enable's tree is held constant in functional mode, which hides its slew from repair.
export ECO_CASE_LIFTED_PORTS = scan_en

# OUTLINE TARGET
# What the floorplan and targets checks hold the die to, apart from the settings above
export CHECK_OUTLINE             = dense
export CHECK_OUTLINE_HEIGHT      = 109.62
export CHECK_OUTLINE_WEST_ARM    = 78.948
export CHECK_OUTLINE_UTILIZATION = 65.9
export CHECK_OUTLINE_STEP        = 0.432
export CHECK_OUTLINE_SIZED       = west_arm
