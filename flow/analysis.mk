# LAYOUT ANALYSIS
# Each target reads a built layout in WORK, named with its own FLOW_CONFIG, and writes only under
# ANALYSIS_DIR. The stage databases are no prerequisites, so that nothing in WORK is made again.
ANALYSIS_DIR ?= build/analysis/$(patsubst $(CURDIR)/build/%,%,$(WORK))

.PHONY: added-cells wire-rc-compare

# ADDED CELLS BY STAGE
# Every instance of each stage database, then the standard cells that layout added to the
# synthesized netlist, by the stage that added them and the kind that their names show.
ADDED_CELLS_STAGES ?= 1_synth 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized \
    3_5_place_dp 3_place 4_cts 5_1_grt 5_route 5_4_eco 6_final
ADDED_CELLS_DATABASES ?= $(foreach stage,$(ADDED_CELLS_STAGES),$(WORK)/results/$(stage).odb)
ADDED_CELLS_DIR = $(ANALYSIS_DIR)/added_cells

added-cells:
	rm -rf $(ADDED_CELLS_DIR)
	mkdir -p $(ADDED_CELLS_DIR)
	for database in $(ADDED_CELLS_DATABASES); do \
	    list=$(abspath $(ADDED_CELLS_DIR))/$$(basename $$database .odb); \
	    $(FLOW_SCRIPT) NUM_CORES=4 SCRIPT=$(CURDIR)/flow/added_cells.tcl CELLS_ODB=$$database CELLS_LIST=$$list.txt \
	        > $$list.log 2>&1 || { tail -20 $$list.log; exit 1; }; \
	    grep "^added cells:" $$list.log; \
	done
	$(PYTHON) flow/added_cells.py $(foreach database,$(ADDED_CELLS_DATABASES),$(ADDED_CELLS_DIR)/$(notdir $(database:.odb=.txt))) \
	    > $(ADDED_CELLS_DIR)/table.txt || { cat $(ADDED_CELLS_DIR)/table.txt; exit 1; }
	cat $(ADDED_CELLS_DIR)/table.txt

# WIRE RC AGAINST EXTRACTION
# The routed nets of the final DEF estimated from the placement and from a fresh global route, by
# OpenROAD and by the layout tool, against OpenROAD's extraction of the same DEF, net by net and in
# timing, with the configuration's parasitics file. WIRE_RC_PARASITICS names another, and an empty
# WIRE_RC_CLOCK_LAYER keeps that file's clock values where the clock tree stage would set M5's.
WIRE_RC_DIR ?= $(ANALYSIS_DIR)/wire_rc
WIRE_RC_DEF ?= $(WORK)/results/final.def
WIRE_RC_SPEF ?= $(WORK)/objects/handoff.spef
WIRE_RC_PARASITICS ?=
WIRE_RC_CLOCK_LAYER ?= M5
WIRE_RC_PATHS ?= 2000
WIRE_RC_READINGS = placement global_routing flow_placement flow_global_routing

# $(1) runner, $(2) reading, $(3) name of its files
define WIRE_RC_RUN
$(1) NUM_CORES=4 SCRIPT=$(CURDIR)/flow/wire_rc_compare.tcl WIRE_RC_READING=$(2) \
    WIRE_RC_PREFIX=$(abspath $(WIRE_RC_DIR))/$(3) WIRE_RC_DEF=$(abspath $(WIRE_RC_DEF)) \
    WIRE_RC_SPEF=$(abspath $(WIRE_RC_SPEF)) WIRE_RC_PARASITICS=$(abspath $(WIRE_RC_PARASITICS)) \
    WIRE_RC_CLOCK_LAYER=$(WIRE_RC_CLOCK_LAYER) WIRE_RC_SDC=$(CURDIR)/$(FUNC_SDC) WIRE_RC_PATHS=$(WIRE_RC_PATHS) \
    > $(WIRE_RC_DIR)/$(3).log 2>&1 || { tail -20 $(WIRE_RC_DIR)/$(3).log; exit 1; }
grep "^wire rc:" $(WIRE_RC_DIR)/$(3).log
endef

wire-rc-compare:
	rm -rf $(WIRE_RC_DIR)
	mkdir -p $(WIRE_RC_DIR)
	$(call WIRE_RC_RUN,$(OPEN_SCRIPT),extracted,extracted)
	$(call WIRE_RC_RUN,$(OPEN_SCRIPT),placement,placement)
	$(call WIRE_RC_RUN,$(OPEN_SCRIPT),global_routing,global_routing)
	$(call WIRE_RC_RUN,$(FLOW_SCRIPT),placement,flow_placement)
	$(call WIRE_RC_RUN,$(FLOW_SCRIPT),global_routing,flow_global_routing)
	$(PYTHON) flow/wire_rc_compare.py --extracted $(WIRE_RC_SPEF) --nets $(WIRE_RC_DIR)/extracted_nets.txt \
	    --length $(WIRE_RC_DIR)/placement_length.spef --clock-length $(WIRE_RC_DIR)/placement_clock_length.spef \
	    $(foreach name,$(WIRE_RC_READINGS),--reading $(name)=$(WIRE_RC_DIR)/$(name).spef) \
	    $(foreach name,extracted $(WIRE_RC_READINGS),--timing $(name)=$(WIRE_RC_DIR)/$(name)_timing.txt) \
	    > $(WIRE_RC_DIR)/compare.txt || { cat $(WIRE_RC_DIR)/compare.txt; exit 1; }
	cat $(WIRE_RC_DIR)/compare.txt
