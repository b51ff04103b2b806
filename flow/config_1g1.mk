include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1g1.sdc

# CLOCK TREE
# The capture SRAMs are clocked from their gates, which hang on the register tree like any sink.
# Only the shaping table's clock pin leaves the tree and is fed by its own buffer afterwards. Each
# capture gate drives its SRAM directly, as the gate of ECO 1 does.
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
