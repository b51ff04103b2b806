# RELEASE 3.0: THE COMPACT DERIVATIVE
COMPACT := build/compact
COMPACT_WORK := $(CURDIR)/$(COMPACT)/flow
COMPACT_RESULTS := $(COMPACT_WORK)/results
COMPACT_REPORTS := $(COMPACT_WORK)/reports

COMPACT_SETTINGS = WORK=$(COMPACT_WORK) FLOW_CONFIG=flow/config_compact.mk FLOW_CONFIG_INCLUDES=flow/config.mk \
    GLOBAL_PLACE_EXTRA_SCRIPTS=flow/spares.tcl SYNTH_DIR=$(COMPACT)/synth DESIGN_JSON=compact/memmingen_et_compact.json
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_SETTINGS)

.PHONY: compact-trial compact-synth compact-place compact-cts compact-route compact-final compact-flow-ci compact-handoff

# The recursive calls carry the settings on make's command line, so these rules are left out there.
ifneq ($(WORK),$(COMPACT_WORK))

compact-synth: eco1-copy
	$(COMPACT_MAKE) synth

compact-place: compact-synth
	$(COMPACT_MAKE) place

compact-cts: compact-synth
	$(COMPACT_MAKE) cts

compact-route: compact-synth
	$(COMPACT_MAKE) route

compact-final: compact-synth
	$(COMPACT_MAKE) final

compact-flow-ci: compact-synth
	$(COMPACT_MAKE) flow-ci

compact-handoff: compact-final
	$(COMPACT_MAKE) handoff

# TRIAL PLACEMENT
# Global placement of the derivative's netlist with each arrangement of the SRAM row, its global-route
# usage at the channel mouths and the routing map of each, which runs/compact-trial.rst shows.
COMPACT_TRIAL_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

compact-trial: compact-synth
	for row in pairs facing; do \
	    work=$(CURDIR)/$(COMPACT)/trial_$$row; \
	    $(COMPACT_MAKE) WORK=$$work SRAM_ROW=$$row MACRO_CHANNEL=12.2 \
	        $$work/results/3_3_place_gp.odb $$work/reports/3_3_place_gp.rpt || exit 1; \
	    $(COMPACT_MAKE) congestion-map WORK=$$work MAP_PREFIX=$$work/reports/map || exit 1; \
	    $(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/region_density.tcl DENSITY_DEF=$$work/results/placed.def 2>&1 \
	        | grep "density\|row from"; \
	    $(PYTHON) flow/channel_usage.py $$work/results/placed.def $(COMPACT_TRIAL_SRAM_LEF) \
	        $$work/reports/map_routing.csv || exit 1; \
	    cp $$work/reports/map_routing.png runs/compact-trial-$$row.png; \
	done

# The derivative's routed layout, drawn as the picture of release 1.0 is.
doc/memmingen_et_compact.png: $(COMPACT_RESULTS)/final.def flow/unit_picture.tcl flow/unit_picture.py
	mkdir -p $(COMPACT)/picture
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/unit_picture.tcl PICTURE_DEF=$< PICTURE_DUMP=$(COMPACT)/picture/layout.txt \
	    > $(COMPACT)/picture/layout.log 2>&1 || { tail -20 $(COMPACT)/picture/layout.log; exit 1; }
	$(PYTHON) flow/unit_picture.py $(COMPACT)/picture/layout.txt $@

endif
