# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
SIMULATE = $(POPPY) sim
OPENROAD_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE FLOW_HOME

SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600

# LIBRARIES
# Every threshold of the slow corner and the SRAMs' views, for the equivalence checker, which reads each
# cell's function only.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
    $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/memmingen_et.v
SYNTH_SDC = constraints/func.sdc
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl

.PHONY: synth equiv-synth equiv-placed equiv-final FORCE
FORCE:

synth: $(SYNTH_NETLIST)

# The stamp changes with the content of the inputs or the synthesis version, never with a date, so a new
# checkout beside a kept build folder does not synthesize again.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	TMPDIR=/tmp $(GATESYN) tools/synth.tcl $@ $(SYNTH_SDC) $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages \
	    $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]\|\[PROOF-001\]" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/units.txt

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder, so each job runs in the
# real folder under build, with its inputs one folder below. scan_out is left out on both sides, and
# scan_en is held low, so that a netlist with stitched chains compares in functional mode.
EQUIV_REFERENCE = $(SYNTH_DIR)/reference/$(TOP).v
EQUIV_JOB = python3 tools/eqcheck/job.py --top $(TOP) --reference $(EQUIV_REFERENCE) \
    --findings $(EQUIV_REFERENCE).findings --remove-port scan_out --clock clk --clock axi_clk \
    --constant scan_en=0 --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(addprefix --lib ,$(EQUIV_LIBS))

$(EQUIV_REFERENCE): $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	TMPDIR=/tmp $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $@.findings -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }

# Only exit 0 with the verdict EQUIVALENT passes: an undecided point ends as exit 2 (INCONCLUSIVE).
EQUIV_RUN = { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; grep Verdict run.log; \
    [ $$status -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" run.log; }

equiv-synth: $(SYNTH_NETLIST) $(EQUIV_REFERENCE)
	mkdir -p $(SYNTH_DIR)/equiv
	folder=$$(realpath $(SYNTH_DIR)/equiv)/synth; \
	$(EQUIV_JOB) --folder $$folder --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages && \
	cd $$folder && $(EQUIV_RUN)

# A placed netlist has scan flops, buffers and taps; the flow names it in PLACED_NETLIST.
PLACED_NETLIST ?= build/flow/results/placed.v
equiv-placed: $(EQUIV_REFERENCE)
	mkdir -p $(SYNTH_DIR)/equiv
	folder=$$(realpath $(SYNTH_DIR)/equiv)/placed; \
	$(EQUIV_JOB) --folder $$folder --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' && \
	cd $$folder && $(EQUIV_RUN)

# The netlist of the routed layout after the ECO stage, from which the GDS and the hand-off views are
# written.
FINAL_NETLIST ?= build/flow/results/6_final.v
equiv-final: $(EQUIV_REFERENCE)
	mkdir -p $(SYNTH_DIR)/equiv
	folder=$$(realpath $(SYNTH_DIR)/equiv)/final; \
	$(EQUIV_JOB) --folder $$folder --netlist $(FINAL_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --ignore-cell 'TAPCELL*' --ignore-cell 'FILLER*' --ignore-cell 'DECAP*' && \
	cd $$folder && $(EQUIV_RUN)

# EXTRACTION TRIALS
# laypnr's extraction of a routed database with each setting, summed against the sign-off's SPEF. A
# trial is a name, extraction options with commas for spaces, and an extraction version or nothing.
TRIAL_DESIGN ?= compact
TRIAL_WORK = $(CURDIR)/build/$(TRIAL_DESIGN)/flow
TRIAL_SIGNOFF = build/signoff/memmingen_et_$(TRIAL_DESIGN)
TRIAL_DIR = build/$(TRIAL_DESIGN)/checks/extraction
EXTRACTION_TRIALS = default:: lef_res:-lef_res: coupling_threshold:-coupling_threshold,0.1: \
    version_e6c046fa::e6c046fa version_164eeb49::164eeb49 version_79f63564::79f63564 \
    cc_model_1:-cc_model,1: cc_model_3:-cc_model,3: context_depth_1:-context_depth,1: exact:-exact:

.PHONY: extraction-trials
extraction-trials:
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	for trial in $(EXTRACTION_TRIALS); do \
	    name=$$(echo "$$trial" | cut -d: -f1); arguments=$$(echo "$$trial" | cut -d: -f2 | tr , ' '); version=$$(echo "$$trial" | cut -d: -f3); \
	    $(subst $(WORK),$(TRIAL_WORK),$(FLOW_SCRIPT)) SCRIPT=$(CURDIR)/tools/extraction_trial.tcl \
	        TRIAL_ODB=$(TRIAL_WORK)/results/6_final.odb TRIAL_ARGS="$$arguments" TRIAL_VERSION="$$version" \
	        TRIAL_SPEF=$(CURDIR)/$(TRIAL_DIR)/$$name.spef > $(TRIAL_DIR)/$$name.log 2>&1 \
	        || { tail -20 $(TRIAL_DIR)/$$name.log; exit 1; }; \
	    echo "extraction trial $$name: extract_parasitics $$arguments $${version:+(version $$version)}"; \
	    $(PYTHON) flow/parasitics_compare.py --sums $(TRIAL_SIGNOFF)/parasitics/SS.spef $(TRIAL_DIR)/$$name.spef || exit 1; \
	    rm $(TRIAL_DIR)/$$name.spef; \
	done
