PLACED_NETLIST := build/flow/results/placed.v
include tools/tools.mk

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_CORES ?= 8
export TMPDIR := /tmp

.PHONY: floorplan place flow-ci check-flow check-floorplan picture

# FLOW
# The layout runs as ORFS stages. Their do- steps skip ORFS's own date checks, so this file decides
# what reruns, and synthesis is never redone inside the flow.
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
STAMPS := $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(WORK) \
    RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(WORK)/objects \
    OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES)

# Runs one of the flow's own scripts with all of the flow's settings in its environment.
FLOW_SCRIPT = $(ORFS) --eval 'flow-script: ; $$(SCRIPT_COMMAND) $$(SCRIPT)' flow-script \
    SCRIPT_COMMAND='$$(OPENROAD_CMD)'
OPEN_SCRIPT = $(ORFS) --eval 'flow-script: ; $$(SCRIPT_COMMAND) $$(SCRIPT)' flow-script \
    SCRIPT_COMMAND='QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init'

# STAGE KEYS
# A stage reruns when the content of what it reads changes: its scripts, its own settings in
# config.mk and the key of the stage before it. Settings that no later stage claims, and values
# given on the command line, go into the first key.
FLOORPLAN_VARS = OUTLINE_* *FLOORPLAN* MACRO_* TAP* PDN_* POST_PDN_TCL *ROUTING_LAYER* IO_PLACER_* \
    LAYER_PARASITICS_FILE
GLOBAL_PLACE_VARS = PLACE_DENSITY GPL_* SCAN_* *GLOBAL_PLACE* PLACED_DEF PLACED_NETLIST
DETAIL_PLACE_VARS = *DETAIL_PLACE* *RESIZE* DPO_* ENABLE_DPO
REPORT_VARS = LOOP_REGISTERS
COMMAND_LINE_VALUES = $(strip $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))
STAMP = $(PYTHON) flow/stamp.py

$(STAMPS)/import.key: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(STAMPS)
	@echo '$(COMMAND_LINE_VALUES)' > $(STAMPS)/command_line.txt
	@$(STAMP) $@ --config flow/config.mk \
	    --except $(FLOORPLAN_VARS) $(GLOBAL_PLACE_VARS) $(DETAIL_PLACE_VARS) $(REPORT_VARS) \
	    -- $(SYNTH_NETLIST) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(STAMPS)/command_line.txt

$(STAMPS)/floorplan.key: $(STAMPS)/import.key FORCE
	@$(STAMP) $@ --config flow/config.mk --only $(FLOORPLAN_VARS) \
	    -- $< flow/rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl

$(STAMPS)/global_place.key: $(STAMPS)/floorplan.key FORCE
	@$(STAMP) $@ --config flow/config.mk --only $(GLOBAL_PLACE_VARS) -- $< flow/scan_stitch.tcl flow/clear_notch.tcl flow/write_placed.tcl

$(STAMPS)/detail_place.key: $(STAMPS)/global_place.key FORCE
	@$(STAMP) $@ --config flow/config.mk --only $(DETAIL_PLACE_VARS) -- $< flow/write_placed.tcl

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/import.key
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.key $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place.key $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb $(REPORTS)/3_place.rpt picture

# REPORTS AND CHECKS
$(REPORTS)/%.rpt: $(RESULTS)/%.odb flow/report_place.tcl
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/report_place.tcl REPORT_ODB=$*.odb REPORT_FILE=$@ \
	    > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	cat $@

CHECK_FLOW = ( $(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/check_flow.tcl CHECK_ODB=3_3_place_gp.odb \
    > $(REPORTS)/check_flow.log 2>&1; status=$$?; grep "^check" $(REPORTS)/check_flow.log; exit $$status )
CHECK_FLOORPLAN = ( $(FLOW_SCRIPT) SCRIPT_COMMAND='$(OPENROAD) -exit -no_init -python' \
    SCRIPT='$(CURDIR)/flow/check_floorplan.py $(RESULTS)/placed.def $(CURDIR)/flow/config.mk' )

check-flow: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_FLOW)

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_FLOORPLAN)

picture: $(REPORTS)/placed.png
$(REPORTS)/placed.png: $(RESULTS)/3_place.odb flow/picture.tcl
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/picture.tcl PICTURE=$@ > $(REPORTS)/picture.log 2>&1 \
	    || { tail -20 $(REPORTS)/picture.log; exit 1; }

# Through global placement, then the checks that must hold at every landing. Both checks run
# before the target fails, so one run shows every miss.
flow-ci: $(RESULTS)/3_3_place_gp.odb $(REPORTS)/3_3_place_gp.rpt
	status=0; $(CHECK_FLOW) || status=1; $(CHECK_FLOORPLAN) || status=1; exit $$status
