# RELEASE 2.0: THE 1.1 GHZ GRADE
GRADE := build/grade
GRADE_WORK := $(CURDIR)/$(GRADE)/flow
GRADE_RESULTS := $(GRADE_WORK)/results
GRADE_REPORTS := $(GRADE_WORK)/reports

GRADE_SETTINGS = WORK=$(GRADE_WORK) FLOW_CONFIG=flow/config_1g1.mk FLOW_CONFIG_INCLUDES=flow/config.mk \
    GLOBAL_PLACE_EXTRA_SCRIPTS=flow/spares.tcl FUNC_SDC=constraints/func_1g1.sdc \
    SYNTH_DIR=$(GRADE)/synth SYNTH_SDC=constraints/func_1g1.sdc DESIGN_JSON=grade/memmingen_et_1g1.json
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_SETTINGS)

.PHONY: grade-synth grade-place grade-cts grade-route grade-final grade-flow-ci grade-handoff

# The recursive calls carry the settings on make's command line, so these rules are left out there.
ifneq ($(WORK),$(GRADE_WORK))

grade-synth: eco1-copy
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place

grade-cts: grade-synth
	$(GRADE_MAKE) cts

grade-route: grade-synth
	$(GRADE_MAKE) route

grade-final: grade-synth
	$(GRADE_MAKE) final

grade-flow-ci: grade-synth
	$(GRADE_MAKE) flow-ci

grade-handoff: grade-final
	$(GRADE_MAKE) handoff

# The grade's routed layout, drawn as the picture of release 1.0 is.
doc/memmingen_et_1g1.png: $(GRADE_RESULTS)/final.def flow/unit_picture.tcl flow/unit_picture.py
	mkdir -p $(GRADE)/picture
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/unit_picture.tcl PICTURE_DEF=$< PICTURE_DUMP=$(GRADE)/picture/layout.txt \
	    > $(GRADE)/picture/layout.log 2>&1 || { tail -20 $(GRADE)/picture/layout.log; exit 1; }
	$(PYTHON) flow/unit_picture.py $(GRADE)/picture/layout.txt $@

endif
