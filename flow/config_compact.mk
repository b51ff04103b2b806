include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The derivative keeps H and the notch, and its west arm is 22.032 um narrower than H: 408 sites and
# 459 M4 and M5 tracks.
export OUTLINE_UTILIZATION = 61.9
export OUTLINE_WEST_ARM    = 87.588

# MACROS
# Pairs facing each other across four channels, the outer SRAMs backed onto the core edges. At the
# trial placement their busiest channel mouth was less used than that of back-to-back pairs.
export SRAM_ROW = facing

# CLOCK TREE
# The capture SRAMs are clocked from their gates, which hang on the register tree like any sink.
# Only the shaping table's clock pin leaves the tree and is fed by its own buffer afterwards.
export SRAM_CLOCK_LIFTED = fakeram7_256x32
export SRAM_CLOCK_GATE   = ICGx4_ASAP7_75t_L

# SPARE GATES
# A cluster of ten gates and a tie cell every 20 um over the rows, after global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH_UM        = 20
export SPARE_TIE_CELL        = TIELOx1_ASAP7_75t_L
export SPARE_MIX             = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                               NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                               AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L

# OUTLINE TARGET
# The west arm is sized in steps of 0.432 um counted from H.
export CHECK_OUTLINE             = compact
export CHECK_OUTLINE_HEIGHT      = 109.62
export CHECK_OUTLINE_WEST_ARM    = 87.588
export CHECK_OUTLINE_UTILIZATION = 61.9
export CHECK_OUTLINE_STEP        = 0.432
export CHECK_OUTLINE_SIZED       = west_arm
