PLACED_NETLIST := build/flow/results/placed.v
include tools/tools.mk
include tools/sim.mk
include signoff/checks.mk
include flow/eco1.mk
include flow/grade.mk
include flow/compact.mk
include flow/dense.mk
include flow/chip_trial.mk
include flow/analysis.mk

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_CORES ?= 8
export TMPDIR := /tmp

.PHONY: floorplan place cts route final handoff flow-ci check-flow check-floorplan check-floorplan-built picture final-picture pin-reference parasitics-compare

# FLOW
# The layout runs as ORFS stages. Their do- steps skip ORFS's own date checks, so this file decides
# what reruns, and synthesis is never redone inside the flow.
WORK := $(CURDIR)/build/flow
FLOW_CONFIG := flow/config.mk
FLOW_CONFIG_INCLUDES :=
FUNC_SDC := constraints/func.sdc
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)
GLOBAL_PLACE_EXTRA_SCRIPTS :=
PARASITICS_FILES :=
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
STAMPS := $(WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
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
GLOBAL_PLACE_VARS = PLACE_DENSITY GPL_* SCAN_* SPARE_* *GLOBAL_PLACE* PLACED_DEF PLACED_NETLIST
DETAIL_PLACE_VARS = *DETAIL_PLACE* *RESIZE* DPO_* ENABLE_DPO
REPORT_VARS = LOOP_REGISTERS CHECK_OUTLINE*
CTS_VARS = *CTS* SRAM_CLOCK_* FLOW_SDC_FILE HOLD_SLACK_MARGIN
GLOBAL_ROUTE_VARS = *GLOBAL_ROUTE* *INCREMENTAL_REPAIR* *ANTENNA*
DETAIL_ROUTE_VARS = *DETAIL*_ROUTE* FILL_CELLS
ECO_VARS = ECO_*
FINISH_VARS = *FINAL_REPORT*
ROUTE_STAGE_VARS = $(CTS_VARS) $(GLOBAL_ROUTE_VARS) $(DETAIL_ROUTE_VARS) $(ECO_VARS) $(FINISH_VARS)
COMMAND_LINE_VALUES = $(strip $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))
STAMP = $(PYTHON) flow/stamp.py
STAMP_CONFIG = $(foreach config,$(FLOW_CONFIG_INCLUDES) $(FLOW_CONFIG),--config $(config))

$(STAMPS)/import.key: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(STAMPS)
	@echo '$(COMMAND_LINE_VALUES)' > $(STAMPS)/command_line.txt
	@$(STAMP) $@ $(STAMP_CONFIG) \
	    --except $(FLOORPLAN_VARS) $(GLOBAL_PLACE_VARS) $(DETAIL_PLACE_VARS) $(REPORT_VARS) $(ROUTE_STAGE_VARS) \
	    -- $(SYNTH_NETLIST) $(SYNTH_SDC) /opt/signoff/sdc.tcl $(STAMPS)/command_line.txt

$(STAMPS)/floorplan.key: $(STAMPS)/import.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(FLOORPLAN_VARS) \
	    -- $< flow/rc.tcl $(PARASITICS_FILES) flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl

$(STAMPS)/global_place.key: $(STAMPS)/floorplan.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(GLOBAL_PLACE_VARS) -- $< flow/scan_stitch.tcl flow/clear_notch.tcl flow/write_placed.tcl \
	    $(GLOBAL_PLACE_EXTRA_SCRIPTS)

$(STAMPS)/detail_place.key: $(STAMPS)/global_place.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(DETAIL_PLACE_VARS) -- $< flow/write_placed.tcl

$(STAMPS)/cts.key: $(STAMPS)/detail_place.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(CTS_VARS) -- $< flow/pre_cts.tcl flow/post_cts.tcl

$(STAMPS)/global_route.key: $(STAMPS)/cts.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(GLOBAL_ROUTE_VARS) -- $< flow/pre_global_route.tcl

$(STAMPS)/detail_route.key: $(STAMPS)/global_route.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(DETAIL_ROUTE_VARS) -- $<

$(STAMPS)/eco.key: $(STAMPS)/detail_route.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(ECO_VARS) -- $< flow/eco.tcl

$(STAMPS)/finish.key: $(STAMPS)/eco.key FORCE
	@$(STAMP) $@ $(STAMP_CONFIG) --only $(FINISH_VARS) -- $< flow/post_final_report.tcl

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

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.key $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/detail_route.key $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs on the flow's own extraction, which reads about 9% more capacitance than the
# hand-off extraction (runs/012). That reading is the more pessimistic for setup, by 4 to 8 ps, and it
# stays so that every released database rebuilds as it was. It reads hold up to 1.8 ps better at input
# ports, which the stage's 10 ps hold margin covers.
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.key $(RESULTS)/5_route.odb
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/eco.tcl > $(WORK)/logs/5_4_eco.log 2>&1 \
	    || { tail -20 $(WORK)/logs/5_4_eco.log; exit 1; }
	grep "^ECO:" $(WORK)/logs/5_4_eco.log

# The flow's finish stage starts from its fill database, which is the ECO's result here.
$(RESULTS)/6_final.odb: $(STAMPS)/finish.key $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report

$(RESULTS)/final.def: $(RESULTS)/6_final.odb flow/write_final.tcl
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/write_final.tcl > $(WORK)/logs/final_def.log 2>&1 \
	    || { tail -20 $(WORK)/logs/final_def.log; exit 1; }

$(RESULTS)/final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb $(REPORTS)/3_place.rpt picture

cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_cts.rpt

route: $(RESULTS)/5_route.odb $(REPORTS)/5_1_grt.rpt

final: $(RESULTS)/final.def $(RESULTS)/final.gds $(REPORTS)/6_final.rpt final-picture

# REPORTS AND CHECKS
$(REPORTS)/%.rpt: $(RESULTS)/%.odb flow/report_place.tcl
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/report_place.tcl REPORT_ODB=$*.odb REPORT_FILE=$@ \
	    > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	cat $@

# Routed stages take their own SDC and parasitics: $(1) database, $(2) SDC, $(3) parasitics.
define ROUTE_REPORT
$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/report_route.tcl REPORT_ODB=$(1) REPORT_SDC=$(2) \
    REPORT_PARASITICS=$(3) REPORT_FILE=$@ > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
cat $@
endef

$(REPORTS)/4_cts.rpt: $(RESULTS)/4_cts.odb flow/report_route.tcl
	$(call ROUTE_REPORT,4_cts.odb,4_cts.sdc,placement)

$(REPORTS)/5_1_grt.rpt: $(RESULTS)/5_1_grt.odb flow/report_route.tcl
	$(call ROUTE_REPORT,5_1_grt.odb,5_1_grt.sdc,global_routing)

# The routed design is reported with the hand-off extraction, which reads as the sign-off does. The
# flow's own, which the ECO stage repairs on, reads hold on input ports up to 2 ps better (runs/012).
$(REPORTS)/6_final.rpt: $(RESULTS)/6_final.odb $(WORK)/objects/handoff.spef flow/report_route.tcl
	$(call ROUTE_REPORT,6_final.odb,6_final.sdc,extracted REPORT_SPEF=$(WORK)/objects/handoff.spef)

CHECK_FLOW = ( $(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/check_flow.tcl CHECK_ODB=3_3_place_gp.odb \
    > $(REPORTS)/check_flow.log 2>&1; status=$$?; grep "^check" $(REPORTS)/check_flow.log; exit $$status )
CHECK_FLOORPLAN = ( $(FLOW_SCRIPT) SCRIPT_COMMAND='$(OPENROAD) -exit -no_init -python' \
    SCRIPT='$(CURDIR)/flow/check_floorplan.py $(RESULTS)/placed.def $(CURDIR)/$(FLOW_CONFIG)' )

check-flow: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_FLOW)

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(CHECK_FLOORPLAN)

# The same check on the placed layout as it stands, without remaking it.
check-floorplan-built:
	$(CHECK_FLOORPLAN)

# The pins that face the converter and the order along the west and north edges, as routed in
# release 1.1, which the floorplan check holds every outline to.
PIN_REFERENCE_DEF := build/eco1/flow/results/final.def

pin-reference:
	$(PYTHON) flow/pin_reference.py $(PIN_REFERENCE_DEF) flow/pin_reference.toml

picture: $(REPORTS)/placed.png
$(REPORTS)/placed.png: $(RESULTS)/3_place.odb flow/picture.tcl
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/picture.tcl PICTURE=$@ > $(REPORTS)/picture.log 2>&1 \
	    || { tail -20 $(REPORTS)/picture.log; exit 1; }

final-picture: $(REPORTS)/final.png
$(REPORTS)/final.png: $(RESULTS)/final.def flow/final_picture.tcl
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/final_picture.tcl PICTURE=$@ > $(REPORTS)/final_picture.log 2>&1 \
	    || { tail -20 $(REPORTS)/final_picture.log; exit 1; }

# HAND-OFF VIEWS
# Each Liberty view is written in a session that loads its corner alone, from the constraints
# without the port driving cell, which the integrating design supplies.
HANDOFF := $(WORK)/handoff
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/overlap_layer.lef $(HANDOFF)/$(TOP).v \
    $(foreach corner,slow fast,$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)

# The abstract draws the L on the overlap layer, which the kit's technology LEF lacks.
$(HANDOFF)/overlap_layer.lef: flow/overlap_layer.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).gds: $(RESULTS)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

# The views' parasitics are OpenROAD's extraction of the final DEF, which matches the sign-off's
# reading, where the flow's own extraction reads more capacitance (runs/012). The kit has one set of
# rules, so both corners' files hold the same extraction. The date is left out, so a rebuild repeats.
$(WORK)/objects/handoff.spef: $(RESULTS)/final.def flow/handoff_extract.tcl
	mkdir -p $(@D)
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/handoff_extract.tcl VIEW_FILE=$@ > $(@:.spef=_spef.log) 2>&1 \
	    || { tail -20 $(@:.spef=_spef.log); exit 1; }
	sed -i 's/^\*DATE .*/*DATE ""/' $@

$(HANDOFF)/$(TOP)_%.spef: $(WORK)/objects/handoff.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(RESULTS)/6_final.odb flow/handoff_abstract.tcl
	mkdir -p $(@D)
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl VIEW_FILE=$@ > $(@:.lef=_lef.log) 2>&1 \
	    || { tail -20 $(@:.lef=_lef.log); exit 1; }

$(WORK)/objects/views.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF)/$(TOP)_%.lib: $(RESULTS)/6_final.odb $(HANDOFF)/$(TOP)_%.spef $(WORK)/objects/views.sdc flow/handoff_liberty.tcl
	mkdir -p $(@D)
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/handoff_liberty.tcl CORNERS=$* VIEW_SDC=$(WORK)/objects/views.sdc \
	    VIEW_SPEF=$(HANDOFF)/$(TOP)_$*.spef VIEW_FILE=$@ > $(@:.lib=_lib.log) 2>&1 || { tail -20 $(@:.lib=_lib.log); exit 1; }

$(HANDOFF)/$(TOP)_func.sdc: $(FUNC_SDC)
$(HANDOFF)/$(TOP)_shift.sdc: constraints/shift.sdc

$(HANDOFF)/$(TOP)_%.sdc: $(RESULTS)/6_final.odb $(foreach corner,slow fast,$(HANDOFF)/$(TOP)_$(corner).spef) flow/handoff_sdc.tcl
	mkdir -p $(@D)
	$(FLOW_SCRIPT) SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl VIEW_SDC=$(CURDIR)/$(call mode_sdc,$*) VIEW_SPEF=$(HANDOFF)/$(TOP) \
	    VIEW_FILE=$@ > $(@:.sdc=_sdc.log) 2>&1 || { tail -20 $(@:.sdc=_sdc.log); exit 1; }

# HAND-OFF CHECK
# Loads the views as the design above would, each check in a fresh session: the abstract and timing
# views with the kit, then each mode at slow (setup) and fast (hold) from the netlist, parasitics and
# constraints. Every check runs before the target fails. HANDOFF_CHECKED, from the environment,
# points it at another copy of the views.
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_CHECK_LOGS ?= $(WORK)/handoff_check
HANDOFF_TIMING_RUNNER ?= $(FLOW_SCRIPT)
HANDOFF_CHECK_ARGUMENTS = NUM_CORES=4 SCRIPT=$(CURDIR)/flow/handoff_check.tcl \
    HANDOFF_CHECKED=$(abspath $(HANDOFF_CHECKED)) CHECK_MODES='$(HANDOFF_MODES)'
HANDOFF_CHECK = $(FLOW_SCRIPT) $(HANDOFF_CHECK_ARGUMENTS)

.PHONY: handoff-check handoff-check-built signoff-slack-table

# CORRELATION WITH SIGN-OFF
# The views' worst setup and hold in each mode and corner may not be more than 1 ps better than the
# sign-off's on the same layout: its run's report where that judged this final DEF, else the table
# below, which is written from the last sign-off run of every release.
HANDOFF_SIGNOFF = $(or $(if $(filter $(ECO1_WORK),$(WORK)),memmingen_et_eco1),$(if $(filter $(GRADE_WORK),$(WORK)),memmingen_et_1g1),$(if $(filter $(COMPACT_WORK),$(WORK)),memmingen_et_compact),$(if $(filter $(DENSE_WORK),$(WORK)),memmingen_et_dense),memmingen_et)
SIGNOFF_SLACK_TABLE := flow/signoff_slack.csv
SIGNOFF_SLACK_LAYOUTS = memmingen_et:build/flow memmingen_et_eco1:build/eco1/flow memmingen_et_1g1:build/grade/flow \
    memmingen_et_compact:build/compact/flow memmingen_et_dense:build/dense/flow

signoff-slack-table:
	$(PYTHON) flow/handoff_correlation.py table --output $(SIGNOFF_SLACK_TABLE) \
	    $(foreach layout,$(SIGNOFF_SLACK_LAYOUTS),build/signoff/$(firstword $(subst :, ,$(layout)))/report.json:$(lastword $(subst :, ,$(layout)))/results/final.def)

# handoff-check-built checks the views as they stand, without remaking any of them.
define HANDOFF_CHECK_RECIPE
	mkdir -p $(HANDOFF_CHECK_LOGS)
	@status=0; \
	$(HANDOFF_CHECK) CHECK_STEP=views > $(HANDOFF_CHECK_LOGS)/views.log 2>&1 || status=1; \
	grep "^handoff-check:" $(HANDOFF_CHECK_LOGS)/views.log || { status=1; tail -5 $(HANDOFF_CHECK_LOGS)/views.log; }; \
	for mode in $(HANDOFF_MODES); do \
	    reference=$(HANDOFF_CHECK_LOGS)/$${mode}_reference; \
	    rm -f $$reference.txt; \
	    $(HANDOFF_CHECK) CHECK_STEP=reference CHECK_MODE=$$mode CHECK_SDC=$(CURDIR)/$$(case $$mode in (func) echo $(FUNC_SDC);; (*) echo constraints/$$mode.sdc;; esac) \
	        CHECK_REFERENCE=$$reference.txt > $$reference.log 2>&1 || { status=1; tail -5 $$reference.log; }; \
	    for corner in slow fast; do \
	        log=$(HANDOFF_CHECK_LOGS)/$${mode}_$$corner.log; \
	        $(HANDOFF_TIMING_RUNNER) $(HANDOFF_CHECK_ARGUMENTS) CHECK_STEP=timing CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            CHECK_REFERENCE=$$reference.txt > $$log 2>&1 || status=1; \
	        grep "^handoff-check:" $$log || { status=1; tail -5 $$log; }; \
	    done; \
	done; \
	$(PYTHON) flow/handoff_correlation.py check --design $(HANDOFF_SIGNOFF) --final-def $(RESULTS)/final.def \
	    --report build/signoff/$(HANDOFF_SIGNOFF)/report.json --table $(SIGNOFF_SLACK_TABLE) \
	    --logs $(HANDOFF_CHECK_LOGS) --modes $(HANDOFF_MODES) || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff-check: passed"; else echo "handoff-check: failed"; fi; \
	exit $$status
endef

handoff-check: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	$(HANDOFF_CHECK_RECIPE)

handoff-check-built:
	$(HANDOFF_CHECK_RECIPE)

# Through global placement, then the checks that must hold at every landing. Both checks run
# before the target fails, so one run shows every miss.
flow-ci: $(RESULTS)/3_3_place_gp.odb $(REPORTS)/3_3_place_gp.rpt
	status=0; $(CHECK_FLOW) || status=1; $(CHECK_FLOORPLAN) || status=1; exit $$status

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the last line counts them.
SIGNOFF_CONFIG = signoff/memmingen_et.toml
CI_STEPS = model function eco1-function flow equivalence early grade-function grade-flow grade-equivalence grade-early \
    compact-flow compact-equivalence compact-early dense-flow dense-equivalence dense-early

.PHONY: ci ci-model ci-function ci-eco1-function ci-flow ci-equivalence ci-early model-test
.PHONY: ci-grade-function ci-grade-flow ci-grade-equivalence ci-grade-early

model-test ci-model:
	$(PYTHON) -m pytest -q model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The patched RTL of ECO 1 with its patched bench, whose assertion watches the gated SRAM clocks.
ci-eco1-function:
	$(MAKE) --no-print-directory eco1-copy
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco1-function

ci-flow:
	$(MAKE) --no-print-directory flow-ci

ci-equivalence:
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(RESULTS)/placed.v

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/placed.def --out build/signoff/ci-early

# The 1.1 GHz grade: its bench at its own periods, its synthesis and flow through global placement
# with the same checks, the equivalence of its placed netlist and its early sign-off.
ci-grade-function:
	$(MAKE) --no-print-directory eco1-copy
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-grade-function

ci-grade-flow:
	$(MAKE) --no-print-directory grade-flow-ci

ci-grade-equivalence:
	$(GRADE_MAKE) equiv-placed PLACED_NETLIST=$(GRADE_RESULTS)/placed.v

ci-grade-early:
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_RESULTS)/placed.def --out build/signoff/ci-grade-early

# The compact derivative: its synthesis and flow through global placement with the same checks, the
# equivalence of its placed netlist and its early sign-off.
.PHONY: ci-compact-flow ci-compact-equivalence ci-compact-early
ci-compact-flow:
	$(MAKE) --no-print-directory compact-flow-ci

ci-compact-equivalence:
	$(COMPACT_MAKE) equiv-placed PLACED_NETLIST=$(COMPACT_RESULTS)/placed.v

ci-compact-early:
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_RESULTS)/placed.def --out build/signoff/ci-compact-early

# The dense derivative, in the same way.
.PHONY: ci-dense-flow ci-dense-equivalence ci-dense-early
ci-dense-flow:
	$(MAKE) --no-print-directory dense-flow-ci

ci-dense-equivalence:
	$(DENSE_MAKE) equiv-placed PLACED_NETLIST=$(DENSE_RESULTS)/placed.v

ci-dense-early:
	signoff run $(DENSE_SIGNOFF_CONFIG) --early $(DENSE_RESULTS)/placed.def --out build/signoff/ci-dense-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed+1)); \
	    else failed=$$((failed+1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PICTURE OF RELEASE 1.0
# The committed picture is drawn from the routed layout, with the cells coloured by unit.
PICTURE_DIR := $(CURDIR)/build/picture

doc/memmingen_et.png: $(RESULTS)/final.def flow/unit_picture.tcl flow/unit_picture.py
	mkdir -p $(PICTURE_DIR)
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/unit_picture.tcl PICTURE_DEF=$< PICTURE_DUMP=$(PICTURE_DIR)/layout.txt \
	    > $(PICTURE_DIR)/layout.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout.log; exit 1; }
	$(PYTHON) flow/unit_picture.py $(PICTURE_DIR)/layout.txt $@

# REGION DENSITY
# Density of the forward path and of the band at the inner corner, of the placed or the final layout.
DENSITY_DEF ?= $(RESULTS)/placed.def
region-density:
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/region_density.tcl DENSITY_DEF=$(abspath $(DENSITY_DEF)) 2>&1 | grep -v "^\[INFO"

# CONGESTION AND DENSITY MAPS
# Global-route usage and placement density per gcell of a placed layout, as tables and pictures.
MAP_DEF ?= $(RESULTS)/placed.def
MAP_PREFIX ?= $(REPORTS)/map
congestion-map:
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/congestion_map.tcl MAP_DEF=$(abspath $(MAP_DEF)) MAP_PREFIX=$(abspath $(MAP_PREFIX)) \
	    > $(abspath $(MAP_PREFIX)).log 2>&1 || { tail -20 $(abspath $(MAP_PREFIX)).log; exit 1; }
	for map in routing placement; do convert $(MAP_PREFIX)_$$map.png -colors 64 -strip PNG8:$(MAP_PREFIX)_$$map.png; done

# ECO 1: CAPTURE SRAM CLOCK GATING
# The released sources stay as they are. The ECO's patches are applied to a copy of the project under
# build/eco1/project, where the released make rules synthesize, simulate and check the patched RTL
# and bench. The copy is rewritten only where its content changes, so nothing there reruns for a date.
ECO1 := build/eco1
ECO1_COPY := $(ECO1)/project
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := Makefile constraints design.json flow model rtl signoff tb tests tools
ECO1_MAKE = $(MAKE) --no-print-directory -C $(ECO1_COPY)

.PHONY: eco1-copy eco1-synth eco1-bench

eco1-copy:
	rm -rf $(ECO1)/patched
	mkdir -p $(ECO1)/patched $(ECO1_COPY)
	cp -r $(ECO1_COPIED) $(ECO1)/patched/
	for patch in $(ECO1_PATCHES); do patch -p1 --quiet --forward -d $(ECO1)/patched < $$patch || exit 1; done
	rsync -rc --delete --exclude /build $(ECO1)/patched/ $(ECO1_COPY)/

eco1-synth: eco1-copy
	$(ECO1_MAKE) synth

eco1-bench: eco1-copy
	$(ECO1_MAKE) bench

# LMS PASS TIME
# Release 1.1's RTL and testbench in a copy with a probe test, over sense streams from one sample a
# slot to none. Each run captures one stream and makes one pass.
LMS_PASS_DIR := build/checks/lms_pass_time
LMS_PASS_CONSTANT ?= 64

.PHONY: lms-pass-time
lms-pass-time: eco1-copy
	$(PYTHON) runs/lms_pass_time/run.py --project $(ECO1_COPY) --out $(LMS_PASS_DIR) \
	    --simulate '$(SIM) --build-threads 1' --jobs $(FLOW_CORES) --constant $(LMS_PASS_CONSTANT) \
	    --table $(LMS_PASS_DIR)/summary.txt

# The hand-off views of release 1.1 come from the ECO's database by the release's own rules.
.PHONY: eco1-handoff eco1-handoff-check
eco1-handoff: eco1-final
	$(MAKE) --no-print-directory handoff $(ECO1_LAYOUT)

eco1-handoff-check: eco1-final
	$(MAKE) --no-print-directory handoff-check $(ECO1_LAYOUT)

# PARASITICS COMPARISON
# The sign-off run's database timed with its own parasitics and with the flow's extraction, path by
# path and net by net, in each mode at the slow corner and in functional mode at the fast one.
COMPARE_SIGNOFF ?= build/signoff/memmingen_et
COMPARE_DIR ?= build/checks/parasitics
COMPARE_RUNS = func:SS shift:SS func:FF

parasitics-compare:
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)
	for run in $(COMPARE_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    $(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/parasitics_compare.tcl COMPARE_CORNER=$$corner \
	        COMPARE_SDC=$(CURDIR)/$$(case $$mode in (func) echo $(FUNC_SDC);; (*) echo constraints/$$mode.sdc;; esac) \
	        SIGNOFF_OUT=$(abspath $(COMPARE_SIGNOFF)) FLOW_SPEF=$(RESULTS)/6_final_slow.spef \
	        COMPARE_PREFIX=$(abspath $(COMPARE_DIR))/$${mode}_$$corner > $(COMPARE_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(COMPARE_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    grep "^compare:" $(COMPARE_DIR)/$${mode}_$$corner.log; \
	    $(PYTHON) flow/parasitics_compare.py $(COMPARE_DIR)/$${mode}_$$corner $(COMPARE_SIGNOFF)/parasitics/$$corner.spef \
	        $(RESULTS)/6_final_slow.spef | tee $(COMPARE_DIR)/$${mode}_$$corner.txt || exit 1; \
	done
	$(PYTHON) flow/parasitics_compare.py --sums $(COMPARE_SIGNOFF)/parasitics/SS.spef $(RESULTS)/6_final_slow.spef \
	    | tee $(COMPARE_DIR)/sums.txt
