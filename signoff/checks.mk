# Each check fails on a missing or unread input.
.PHONY: four-state scan-shift targets bench signoff release paths

CHECKS := build/checks
SIGNOFF_CONFIG ?= signoff/memmingen_et.toml
FINAL_TARGET ?= final
FINAL_NETLIST ?= build/flow/results/6_final.v

# FOUR-STATE CHECK
# Both resets at their minimum length from an unknown start, then no control output may be unknown.
four-state: $(CHECKS)/four_state.f
	$(FOUR_STATE_COMMAND) > $(CHECKS)/four_state.log 2>&1 || { tail -20 $(CHECKS)/four_state.log; exit 1; }
	grep "^FOUR-STATE PASS" $(CHECKS)/four_state.log

# SCAN SHIFT
# Every chain of a netlist with stitched chains, against the flow's chain report. The shift runs 128
# cycles past the longest reported chain, and at least 64 bits behind each chain are compared.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
SCAN_CYCLES ?= $(shell awk '$$5 == "length" && $$6 > longest { longest = $$6 } END { print longest + 128 }' $(SCAN_REPORT))
SCAN_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MODELS := $(sort $(wildcard tb/models/fakeram*.v))

scan-shift: $(CHECKS)/scan/scan_shift.f
	$(PYTHON) signoff/scan_shift.py models --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
	    --keep $(basename $(notdir $(SRAM_MODELS))) --models $(CHECKS)/scan/cells.v
	$(SCAN_SHIFT_COMMAND) > $(CHECKS)/scan/shift.log 2>&1 || { tail -20 $(CHECKS)/scan/shift.log; exit 1; }
	$(PYTHON) signoff/scan_shift.py judge --netlist $(SCAN_NETLIST) --models $(CHECKS)/scan/cells.v \
	    --report $(SCAN_REPORT) --log $(CHECKS)/scan/shift.log

# TARGETS
# The routed database by default; TARGETS_STAGE=placed reads the placed one before routing exists.
TARGETS_STAGE ?= final
TARGETS_DEF = $(if $(filter placed,$(TARGETS_STAGE)),build/flow/results/placed.def,build/flow/results/final.def)
TARGETS_REPORT = $(if $(filter placed,$(TARGETS_STAGE)),build/flow/reports/3_place.rpt,build/flow/reports/6_final.rpt)
TARGETS_OUTLINE ?= build/flow/reports/outline.txt
TARGETS_CONFIG ?= flow/config.mk
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

TARGETS_FLAGS ?=

targets:
	$(PYTHON) signoff/targets.py --def $(TARGETS_DEF) --report $(TARGETS_REPORT) $(TARGETS_FLAGS) \
	    --config $(TARGETS_CONFIG) --outline $(TARGETS_OUTLINE) --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	    --lef $(foreach vt,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram_256x64.lef

# SIGN-OFF PATHS
# The worst setup path at SS and hold path at FF of each clock and of both one-cycle loops, in each mode,
# timed with the sign-off run's own layout database and parasitics. The report fails unless its worst
# slack equals the run's figures.
PATHS_SIGNOFF ?= build/signoff/memmingen_et
PATHS_RUNS = func:SS func:FF shift:SS shift:FF

paths:
	rm -rf $(CHECKS)/paths
	mkdir -p $(CHECKS)/paths
	pids=""; for run in $(PATHS_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    $(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/signoff_paths.tcl PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	        PATHS_SDC=$(CURDIR)/$$(case $$mode in (func) echo $(FUNC_SDC);; (*) echo constraints/$$mode.sdc;; esac) PATHS_ODB=$(abspath $(PATHS_SIGNOFF))/layout/final.odb \
	        SIGNOFF_OUT=$(abspath $(PATHS_SIGNOFF)) REPORT_FILE=$(CURDIR)/$(CHECKS)/paths/$${mode}_$$corner.txt \
	        > $(CHECKS)/paths/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h "ERROR\|Error\|Signal" $(CHECKS)/paths/*.log; exit 1; fi
	$(PYTHON) signoff/paths.py --signoff $(PATHS_SIGNOFF) --reports $(CHECKS)/paths | tee $(CHECKS)/paths.txt
	grep -q "^sign-off paths: PASS" $(CHECKS)/paths.txt

# TESTBENCH
# Every run of design.json, four at a time, for developers. The sign-off command runs its own.
BENCH_JOBS ?= 4

bench: $(CHECKS)/bench.f
	$(PYTHON) signoff/bench.py --command '$(BENCH_COMMAND)' --logs $(CHECKS)/bench --jobs $(BENCH_JOBS)

# SIGN-OFF
# Builds the design to GDS, then runs the sign-off command, the paths report from its run, the
# equivalence jobs on the synthesized and the final netlist, every check above on the final
# database and netlist, and the hand-off views' check. All of them run, so one call shows every
# miss. The sign-off command has a line of its own, so that make -n only prints it.
#
# make signoff signs off every released design in turn: release 1.0 (signoff-1.0), ECO 1, which
# is release 1.1 (signoff-eco1), the 1.1 GHz grade, which is release 2.0 (signoff-2.0), and the compact
# derivative, which is release 3.0 (signoff-3.0), and the dense derivative, which is release 4.0
# (signoff-4.0). make release is the same with the sign-off command's release bars,
# under which no item may stand open. The flags reach the parts through the environment, because a
# value on make's command line would go into the flow's stage keys.
.PHONY: signoff-1.0 signoff-eco1 signoff-2.0 signoff-3.0 signoff-4.0
.PHONY: release-1.0 release-eco1 release-2.0 release-3.0 release-4.0

release release-1.0 release-eco1 release-2.0 release-3.0 release-4.0: SIGNOFF_RUN_FLAGS := --release
release: signoff
release-1.0: signoff-1.0
release-eco1: signoff-eco1
release-2.0: signoff-2.0
release-3.0: signoff-3.0
release-4.0: signoff-4.0

signoff:
	@status=0; \
	SIGNOFF_RUN_FLAGS='$(SIGNOFF_RUN_FLAGS)' $(MAKE) --no-print-directory signoff-1.0 || status=1; \
	SIGNOFF_RUN_FLAGS='$(SIGNOFF_RUN_FLAGS)' $(MAKE) --no-print-directory signoff-eco1 || status=1; \
	SIGNOFF_RUN_FLAGS='$(SIGNOFF_RUN_FLAGS)' $(MAKE) --no-print-directory signoff-2.0 || status=1; \
	SIGNOFF_RUN_FLAGS='$(SIGNOFF_RUN_FLAGS)' $(MAKE) --no-print-directory signoff-3.0 || status=1; \
	SIGNOFF_RUN_FLAGS='$(SIGNOFF_RUN_FLAGS)' $(MAKE) --no-print-directory signoff-4.0 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed:" $$(cat $(CHECKS)/signoff.failed $(ECO1_CHECKS)/signoff.failed \
	    $(GRADE_CHECKS)/signoff.failed $(COMPACT_CHECKS)/signoff.failed $(DENSE_CHECKS)/signoff.failed 2>/dev/null); exit 1; fi
	@echo "make signoff: every released design passed the sign-off command and every own check"

signoff-1.0:
	$(MAKE) --no-print-directory $(FINAL_TARGET)
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) || echo "sign-off command" >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory paths || echo paths >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory equiv-synth || echo equiv-synth >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory equiv-final || echo equiv-final >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory four-state || echo four-state >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || echo scan-shift >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory targets TARGETS_STAGE=final || echo targets >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory handoff-check || echo handoff-check >> $(CHECKS)/signoff.failed
	@if [ -s $(CHECKS)/signoff.failed ]; then echo "make signoff-1.0: failed:" $$(cat $(CHECKS)/signoff.failed); exit 1; fi
	@echo "make signoff-1.0: the sign-off command and every own check passed"

# ECO 1 is signed off from its own database and configuration. The checks of the patched RTL and
# bench run in the patched copy of the project, those of the layout here on the ECO's results.
ECO1_CHECKS := build/eco1/checks
ECO1_SIGNOFF_CONFIG = signoff/memmingen_et_eco1.toml
ECO1_RESULTS = $(CURDIR)/build/eco1/flow/results
ECO1_LAYOUT = WORK=$(CURDIR)/build/eco1/flow -o $(ECO1_RESULTS)/6_final.odb -o $(ECO1_RESULTS)/final.gds

signoff-eco1:
	$(MAKE) --no-print-directory eco1-final eco1-synth
	mkdir -p $(ECO1_CHECKS)
	rm -f $(ECO1_CHECKS)/signoff.failed
	signoff run $(ECO1_SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) || echo "sign-off command" >> $(ECO1_CHECKS)/signoff.failed
	$(MAKE) --no-print-directory paths CHECKS=$(ECO1_CHECKS) PATHS_SIGNOFF=build/signoff/memmingen_et_eco1 \
	    || echo paths >> $(ECO1_CHECKS)/signoff.failed
	$(ECO1_MAKE) equiv-synth || echo equiv-synth >> $(ECO1_CHECKS)/signoff.failed
	$(ECO1_MAKE) equiv-final FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v || echo equiv-final >> $(ECO1_CHECKS)/signoff.failed
	$(ECO1_MAKE) four-state || echo four-state >> $(ECO1_CHECKS)/signoff.failed
	$(ECO1_MAKE) scan-shift SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_REPORT=$(CURDIR)/build/flow/reports/scan_chains.txt \
	    || echo scan-shift >> $(ECO1_CHECKS)/signoff.failed
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(ECO1_RESULTS)/final.def \
	    TARGETS_REPORT=$(CURDIR)/build/eco1/flow/reports/6_final.rpt || echo targets >> $(ECO1_CHECKS)/signoff.failed
	$(MAKE) --no-print-directory handoff-check $(ECO1_LAYOUT) || echo handoff-check >> $(ECO1_CHECKS)/signoff.failed
	@if [ -s $(ECO1_CHECKS)/signoff.failed ]; then echo "make signoff-eco1: failed:" $$(cat $(ECO1_CHECKS)/signoff.failed); exit 1; fi
	@echo "make signoff-eco1: the sign-off command and every own check passed"

# Release 2.0 is the 1.1 GHz grade, built and signed off in its own folder by the release's rules
# with the grade's settings. Its RTL and bench are release 1.1's, so the four-state check and the
# scan shift simulation run in ECO 1's patched copy, the latter on the grade's netlist and chains.
# Each own check has a target of its own, which builds nothing, so that the sign-off command's
# faults can run it on a damaged copy.
GRADE_CHECKS := build/grade/checks
GRADE_SIGNOFF_CONFIG = signoff/memmingen_et_1g1.toml
GRADE_OWN_CHECKS = paths equiv-synth equiv-final four-state scan-shift targets handoff-check

.PHONY: $(addprefix grade-,$(GRADE_OWN_CHECKS))

grade-paths:
	$(GRADE_MAKE) paths CHECKS=$(GRADE_CHECKS) PATHS_SIGNOFF=build/signoff/memmingen_et_1g1

grade-equiv-synth:
	$(GRADE_MAKE) equiv-synth -o $(GRADE)/synth/memmingen_et.v

grade-equiv-final:
	$(GRADE_MAKE) equiv-final FINAL_NETLIST=$(GRADE_RESULTS)/6_final.v

grade-four-state:
	$(ECO1_MAKE) four-state

grade-scan-shift:
	$(ECO1_MAKE) scan-shift SCAN_NETLIST=$(GRADE_RESULTS)/6_final.v SCAN_REPORT=$(GRADE_REPORTS)/scan_chains.txt

grade-targets:
	$(GRADE_MAKE) targets TARGETS_DEF=$(GRADE_RESULTS)/final.def TARGETS_REPORT=$(GRADE_REPORTS)/6_final.rpt \
	    TARGETS_OUTLINE=$(GRADE_REPORTS)/outline.txt TARGETS_CONFIG=flow/config_1g1.mk

grade-handoff-check:
	$(GRADE_MAKE) handoff-check-built

signoff-2.0:
	$(MAKE) --no-print-directory grade-final grade-handoff
	mkdir -p $(GRADE_CHECKS)
	rm -f $(GRADE_CHECKS)/signoff.failed
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) || echo "sign-off command" >> $(GRADE_CHECKS)/signoff.failed
	for check in $(GRADE_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory grade-$$check || echo $$check >> $(GRADE_CHECKS)/signoff.failed; \
	done
	@if [ -s $(GRADE_CHECKS)/signoff.failed ]; then echo "make signoff-2.0: failed:" $$(cat $(GRADE_CHECKS)/signoff.failed); exit 1; fi
	@echo "make signoff-2.0: the sign-off command and every own check passed"

# Release 3.0 is the compact derivative of release 1.1, built and signed off in its own folder like the
# grade. Its targets check holds its own outline, and its notch pins against release 1.1's.
COMPACT_CHECKS := build/compact/checks
COMPACT_SIGNOFF_CONFIG = signoff/memmingen_et_compact.toml
COMPACT_OWN_CHECKS = paths equiv-synth equiv-final four-state scan-shift targets handoff-check
COMPACT_TARGETS_FLAGS = --pins-like $(CURDIR)/build/eco1/flow/results/final.def

.PHONY: $(addprefix compact-,$(COMPACT_OWN_CHECKS)) compact-check-floorplan

compact-paths:
	$(COMPACT_MAKE) paths CHECKS=$(COMPACT_CHECKS) PATHS_SIGNOFF=build/signoff/memmingen_et_compact

compact-equiv-synth:
	$(COMPACT_MAKE) equiv-synth -o $(COMPACT)/synth/memmingen_et.v

compact-equiv-final:
	$(COMPACT_MAKE) equiv-final FINAL_NETLIST=$(COMPACT_RESULTS)/6_final.v

compact-four-state:
	$(ECO1_MAKE) four-state

compact-scan-shift:
	$(ECO1_MAKE) scan-shift SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v SCAN_REPORT=$(COMPACT_REPORTS)/scan_chains.txt

compact-targets:
	$(COMPACT_MAKE) targets TARGETS_DEF=$(COMPACT_RESULTS)/final.def TARGETS_REPORT=$(COMPACT_REPORTS)/6_final.rpt \
	    TARGETS_OUTLINE=$(COMPACT_REPORTS)/outline.txt TARGETS_CONFIG=flow/config_compact.mk \
	    TARGETS_FLAGS='$(COMPACT_TARGETS_FLAGS)'

compact-handoff-check:
	$(COMPACT_MAKE) handoff-check-built

compact-check-floorplan:
	$(COMPACT_MAKE) check-floorplan-built

signoff-3.0:
	$(MAKE) --no-print-directory compact-final compact-handoff
	mkdir -p $(COMPACT_CHECKS)
	rm -f $(COMPACT_CHECKS)/signoff.failed
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) || echo "sign-off command" >> $(COMPACT_CHECKS)/signoff.failed
	for check in $(COMPACT_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory compact-$$check || echo $$check >> $(COMPACT_CHECKS)/signoff.failed; \
	done
	@if [ -s $(COMPACT_CHECKS)/signoff.failed ]; then echo "make signoff-3.0: failed:" $$(cat $(COMPACT_CHECKS)/signoff.failed); exit 1; fi
	@echo "make signoff-3.0: the sign-off command and every own check passed"

# Release 4.0 is the dense derivative, release 3.0 with a narrower west arm, built and signed off in its
# own folder in the same way. Its targets check holds its own outline, and its notch pins against
# release 1.1's.
DENSE_CHECKS := build/dense/checks
DENSE_SIGNOFF_CONFIG = signoff/memmingen_et_dense.toml
DENSE_OWN_CHECKS = paths equiv-synth equiv-final four-state scan-shift targets handoff-check

.PHONY: $(addprefix dense-,$(DENSE_OWN_CHECKS)) dense-check-floorplan

dense-paths:
	$(DENSE_MAKE) paths CHECKS=$(DENSE_CHECKS) PATHS_SIGNOFF=build/signoff/memmingen_et_dense

dense-equiv-synth:
	$(DENSE_MAKE) equiv-synth -o $(DENSE)/synth/memmingen_et.v

dense-equiv-final:
	$(DENSE_MAKE) equiv-final FINAL_NETLIST=$(DENSE_RESULTS)/6_final.v

dense-four-state:
	$(ECO1_MAKE) four-state

dense-scan-shift:
	$(ECO1_MAKE) scan-shift SCAN_NETLIST=$(DENSE_RESULTS)/6_final.v SCAN_REPORT=$(DENSE_REPORTS)/scan_chains.txt

dense-targets:
	$(DENSE_MAKE) targets TARGETS_DEF=$(DENSE_RESULTS)/final.def TARGETS_REPORT=$(DENSE_REPORTS)/6_final.rpt \
	    TARGETS_OUTLINE=$(DENSE_REPORTS)/outline.txt TARGETS_CONFIG=flow/config_dense.mk \
	    TARGETS_FLAGS='$(COMPACT_TARGETS_FLAGS)'

dense-handoff-check:
	$(DENSE_MAKE) handoff-check-built

dense-check-floorplan:
	$(DENSE_MAKE) check-floorplan-built

signoff-4.0:
	$(MAKE) --no-print-directory dense-final dense-handoff
	mkdir -p $(DENSE_CHECKS)
	rm -f $(DENSE_CHECKS)/signoff.failed
	signoff run $(DENSE_SIGNOFF_CONFIG) $(SIGNOFF_RUN_FLAGS) || echo "sign-off command" >> $(DENSE_CHECKS)/signoff.failed
	for check in $(DENSE_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory dense-$$check || echo $$check >> $(DENSE_CHECKS)/signoff.failed; \
	done
	@if [ -s $(DENSE_CHECKS)/signoff.failed ]; then echo "make signoff-4.0: failed:" $$(cat $(DENSE_CHECKS)/signoff.failed); exit 1; fi
	@echo "make signoff-4.0: the sign-off command and every own check passed"
