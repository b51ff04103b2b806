# RELEASE 4.0: THE DENSE DERIVATIVE
DENSE := build/dense
DENSE_WORK := $(CURDIR)/$(DENSE)/flow
DENSE_RESULTS := $(DENSE_WORK)/results
DENSE_REPORTS := $(DENSE_WORK)/reports

DENSE_SETTINGS = WORK=$(DENSE_WORK) FLOW_CONFIG=flow/config_dense.mk FLOW_CONFIG_INCLUDES='flow/config.mk flow/config_compact.mk' \
    GLOBAL_PLACE_EXTRA_SCRIPTS=flow/spares.tcl PARASITICS_FILES=flow/rc_dense.tcl SYNTH_DIR=$(DENSE)/synth \
    DESIGN_JSON=dense/memmingen_et_dense.json
DENSE_MAKE = $(MAKE) --no-print-directory $(DENSE_SETTINGS)

.PHONY: dense-trial dense-synth dense-place dense-cts dense-route dense-final dense-flow-ci dense-handoff

# The recursive calls carry the settings on make's command line, so these rules are left out there.
ifneq ($(WORK),$(DENSE_WORK))

dense-synth: eco1-copy
	$(DENSE_MAKE) synth

dense-place: dense-synth
	$(DENSE_MAKE) place

dense-cts: dense-synth
	$(DENSE_MAKE) cts

dense-route: dense-synth
	$(DENSE_MAKE) route

dense-final: dense-synth
	$(DENSE_MAKE) final

dense-flow-ci: dense-synth
	$(DENSE_MAKE) flow-ci

dense-handoff: dense-final
	$(DENSE_MAKE) handoff

# TRIAL
# Global placement of the netlist in the dense outline with the facing SRAM row and release 3.0's
# settings and parasitics file, its placed timing, the density of each region, the global-route usage
# at the channel mouths, and the routing map and placement picture that runs/dense-trial.rst shows.
# It has a folder and pictures of its own, so that release 3.0's trial record stays as it is.
DENSE_TRIAL_WORK = $(CURDIR)/$(DENSE)/trial
DENSE_TRIAL_SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

dense-trial: dense-synth
	$(DENSE_MAKE) WORK=$(DENSE_TRIAL_WORK) SRAM_ROW=facing LAYER_PARASITICS_FILE=$(CURDIR)/flow/rc.tcl PARASITICS_FILES= \
	    $(DENSE_TRIAL_WORK)/results/3_3_place_gp.odb $(DENSE_TRIAL_WORK)/reports/3_3_place_gp.rpt
	$(DENSE_MAKE) congestion-map WORK=$(DENSE_TRIAL_WORK) MAP_PREFIX=$(DENSE_TRIAL_WORK)/reports/map
	$(DENSE_MAKE) region-density WORK=$(DENSE_TRIAL_WORK) DENSITY_DEF=$(DENSE_TRIAL_WORK)/results/placed.def \
	    | grep "density\|row from"
	$(PYTHON) flow/channel_usage.py $(DENSE_TRIAL_WORK)/results/placed.def $(DENSE_TRIAL_SRAM_LEF) \
	    $(DENSE_TRIAL_WORK)/reports/map_routing.csv
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/picture.tcl PLACED_DEF=$(DENSE_TRIAL_WORK)/results/placed.def \
	    PICTURE=$(DENSE_TRIAL_WORK)/reports/placed.png > $(DENSE_TRIAL_WORK)/reports/picture.log 2>&1 \
	    || { tail -20 $(DENSE_TRIAL_WORK)/reports/picture.log; exit 1; }
	convert $(DENSE_TRIAL_WORK)/reports/placed.png -resize 800x -colors 64 -strip PNG8:runs/dense-trial-placed.png
	cp $(DENSE_TRIAL_WORK)/reports/map_routing.png runs/dense-trial-routing.png

# The derivative's routed layout, drawn as the picture of release 1.0 is.
doc/memmingen_et_dense.png: $(DENSE_RESULTS)/final.def flow/unit_picture.tcl flow/unit_picture.py
	mkdir -p $(DENSE)/picture
	$(OPEN_SCRIPT) SCRIPT=$(CURDIR)/flow/unit_picture.tcl PICTURE_DEF=$< PICTURE_DUMP=$(DENSE)/picture/layout.txt \
	    > $(DENSE)/picture/layout.log 2>&1 || { tail -20 $(DENSE)/picture/layout.log; exit 1; }
	$(PYTHON) flow/unit_picture.py $(DENSE)/picture/layout.txt $@

endif
