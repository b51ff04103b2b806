# ECO 1 LAYOUT
# The clock gates of the capture SRAMs go into the routed database of release 1.0 by a script, in a
# folder of its own. The release's results are only read.
ECO1_RELEASE := $(CURDIR)/build/flow/results
ECO1_WORK := $(CURDIR)/build/eco1/flow
ECO1_STAMPS := $(ECO1_WORK)/stamps

export ECO1_GATED_SRAM     = fakeram_256x64
export ECO1_GATE_CELL      = ICGx4_ASAP7_75t_L
export ECO1_GATE_RADIUS_UM = 8

ECO1_VARS = ECO1_GATE*
ECO1_ORFS = $(subst $(WORK),$(ECO1_WORK),$(ORFS))
ECO1_SCRIPT = $(ECO1_ORFS) --eval 'flow-script: ; $$(SCRIPT_COMMAND) $$(SCRIPT)' flow-script \
    SCRIPT_COMMAND='$$(OPENROAD_CMD)'

.PHONY: eco1-final

# handoff-check reuses the release's rules on this folder by setting WORK, and these rules then
# stand down so that each target has one recipe.
ifneq ($(WORK),$(ECO1_WORK))

$(ECO1_STAMPS)/eco1.key: $(ECO1_RELEASE)/6_final.odb FORCE
	@mkdir -p $(ECO1_STAMPS)
	@echo '$(COMMAND_LINE_VALUES)' > $(ECO1_STAMPS)/command_line.txt
	@$(STAMP) $@ --config flow/eco1.mk --only $(ECO1_VARS) -- $(ECO1_RELEASE)/6_final.odb \
	    $(ECO1_RELEASE)/6_final.sdc $(ECO1_RELEASE)/6_final_slow.spef $(ECO1_RELEASE)/6_final_fast.spef \
	    flow/config.mk flow/eco1.tcl $(ECO1_STAMPS)/command_line.txt

$(ECO1_STAMPS)/finish.key: $(ECO1_STAMPS)/eco1.key FORCE
	@$(STAMP) $@ -- $< flow/post_final_report.tcl

$(ECO1_WORK)/results/6_1_fill.odb: $(ECO1_STAMPS)/eco1.key
	mkdir -p $(ECO1_WORK)/results $(ECO1_WORK)/logs $(ECO1_WORK)/reports
	ln -sf $(ECO1_RELEASE)/6_final.odb $(ECO1_WORK)/results/release.odb
	ln -sf $(ECO1_RELEASE)/6_final.sdc $(ECO1_WORK)/results/release.sdc
	ln -sf $(ECO1_RELEASE)/6_final_slow.spef $(ECO1_WORK)/results/release_slow.spef
	ln -sf $(ECO1_RELEASE)/6_final_fast.spef $(ECO1_WORK)/results/release_fast.spef
	$(ECO1_SCRIPT) SCRIPT=$(CURDIR)/flow/eco1.tcl > $(ECO1_WORK)/logs/6_1_eco1.log 2>&1 \
	    || { tail -20 $(ECO1_WORK)/logs/6_1_eco1.log; exit 1; }
	grep "^ECO1:" $(ECO1_WORK)/logs/6_1_eco1.log

$(ECO1_WORK)/results/6_final.odb: $(ECO1_STAMPS)/finish.key $(ECO1_WORK)/results/6_1_fill.odb
	cp $(ECO1_WORK)/results/6_1_fill.sdc $(ECO1_WORK)/results/6_final.sdc
	$(ECO1_ORFS) do-6_report

$(ECO1_WORK)/results/final.def: $(ECO1_WORK)/results/6_final.odb flow/write_final.tcl
	$(ECO1_SCRIPT) SCRIPT=$(CURDIR)/flow/write_final.tcl > $(ECO1_WORK)/logs/final_def.log 2>&1 \
	    || { tail -20 $(ECO1_WORK)/logs/final_def.log; exit 1; }

$(ECO1_WORK)/results/final.gds: $(ECO1_WORK)/results/6_final.odb
	$(ECO1_ORFS) do-gds
	cp $(ECO1_WORK)/results/6_final.gds $@

$(ECO1_WORK)/objects/handoff.spef: $(ECO1_WORK)/results/final.def flow/handoff_extract.tcl
	mkdir -p $(@D)
	$(subst $(WORK),$(ECO1_WORK),$(OPEN_SCRIPT)) SCRIPT=$(CURDIR)/flow/handoff_extract.tcl VIEW_FILE=$@ \
	    > $(@:.spef=_spef.log) 2>&1 || { tail -20 $(@:.spef=_spef.log); exit 1; }
	sed -i 's/^\*DATE .*/*DATE ""/' $@

$(ECO1_WORK)/reports/6_final.rpt: $(ECO1_WORK)/results/6_final.odb $(ECO1_WORK)/objects/handoff.spef flow/report_route.tcl
	$(ECO1_SCRIPT) SCRIPT=$(CURDIR)/flow/report_route.tcl REPORT_ODB=6_final.odb REPORT_SDC=6_final.sdc \
	    REPORT_PARASITICS=extracted REPORT_SPEF=$(ECO1_WORK)/objects/handoff.spef REPORT_FILE=$@ > $(@:.rpt=.log) 2>&1 || { tail -20 $(@:.rpt=.log); exit 1; }
	cat $@

eco1-final: $(ECO1_WORK)/results/final.def $(ECO1_WORK)/results/final.gds $(ECO1_WORK)/reports/6_final.rpt

endif
