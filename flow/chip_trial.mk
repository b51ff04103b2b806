# CHIP-LEVEL TRIALS
# A trial is the name, the gap between the pair, the row cut-back, the shifts of the N and of the FS
# origin off the track grid (um), and the verdict that the rules of doc/integration.rst predict.
CHIP_TRIAL_VIEWS ?= compact
CHIP_TRIAL_HANDOFF_compact := $(CURDIR)/build/compact/flow/handoff
CHIP_TRIAL_HANDOFF_full := $(CURDIR)/build/eco1/flow/handoff
CHIP_TRIAL_HANDOFF_dense := $(CURDIR)/build/dense/flow/handoff
CHIP_TRIAL := $(CURDIR)/build/chip_trial
CHIP_TRIAL_RUNS = $(CHIP_TRIAL)/$(CHIP_TRIAL_VIEWS)
CHIP_TRIALS = pair:3.24:0.5:0:0:PASS \
    pair-1.08:1.08:0.5:0:0:PASS \
    pair-5.40:5.40:0.5:0:0:PASS \
    north-off-grid:3.24:0.5:0.27:0:FAIL \
    south-off-grid:3.24:0.5:0:0.27:FAIL \
    cut-back-0:3.24:0:0:0:FAIL \
    cut-back-1:3.24:1:0:0:PASS \
    cut-back-2:3.24:2:0:0:PASS

CHIP_TRIAL_SCRIPT = $(subst $(WORK),$(CHIP_TRIAL)/work,$(FLOW_SCRIPT)) NUM_CORES=4 \
    SCRIPT=$(CURDIR)/flow/chip_trial.tcl CHIP_TRIAL_HANDOFF=$(CHIP_TRIAL_HANDOFF_$(CHIP_TRIAL_VIEWS))
CHIP_TRIAL_PICTURE = $(subst $(WORK),$(CHIP_TRIAL)/work,$(OPEN_SCRIPT)) \
    SCRIPT=$(CURDIR)/flow/chip_trial_picture.tcl CHIP_TRIAL_HANDOFF=$(CHIP_TRIAL_HANDOFF_$(CHIP_TRIAL_VIEWS))

.PHONY: chip-trial

# Every trial runs before the target fails, which it does when a verdict differs from the rules.
chip-trial:
	test -f $(CHIP_TRIAL_HANDOFF_$(CHIP_TRIAL_VIEWS))/$(TOP).lef
	mkdir -p $(CHIP_TRIAL_RUNS)
	@expected=0; unexpected=0; \
	for trial in $(CHIP_TRIALS); do \
	    set -- $$(echo $$trial | tr : ' '); name=$$1; verdict=$$6; \
	    log=$(CHIP_TRIAL_RUNS)/$$name.log; \
	    $(CHIP_TRIAL_SCRIPT) CHIP_TRIAL_OUT=$(CHIP_TRIAL_RUNS)/$$name CHIP_TRIAL_NAME=$$name CHIP_TRIAL_GAP=$$2 \
	        CHIP_TRIAL_CUTBACK=$$3 CHIP_TRIAL_NORTH_SHIFT=$$4 CHIP_TRIAL_SOUTH_SHIFT=$$5 > $$log 2>&1 || tail -5 $$log; \
	    grep "^chip-trial:" $$log; \
	    if grep -q "^chip-trial: $$name: $$verdict$$" $$log; then expected=$$((expected+1)); \
	    else unexpected=$$((unexpected+1)); echo "chip-trial: $$name: expected $$verdict"; fi; \
	done; \
	echo "chip-trial: $(CHIP_TRIAL_VIEWS): $$expected as expected, $$unexpected not"; \
	test $$unexpected -eq 0
	$(CHIP_TRIAL_PICTURE) CHIP_TRIAL_OUT=$(CHIP_TRIAL_RUNS)/pair PICTURE=$(CHIP_TRIAL_RUNS)/pair.png \
	    > $(CHIP_TRIAL_RUNS)/picture.log 2>&1 || { tail -20 $(CHIP_TRIAL_RUNS)/picture.log; exit 1; }
	convert $(CHIP_TRIAL_RUNS)/pair.png -colors 64 -strip PNG8:$(CHIP_TRIAL_RUNS)/pair.png

# The record's picture is the pair trial of release 3.0.
$(CHIP_TRIAL)/compact/pair.png:
	$(MAKE) --no-print-directory chip-trial CHIP_TRIAL_VIEWS=compact

runs/compact-chip-trial.png: $(CHIP_TRIAL)/compact/pair.png
	cp $< $@

# And that of release 4.0.
$(CHIP_TRIAL)/dense/pair.png:
	$(MAKE) --no-print-directory chip-trial CHIP_TRIAL_VIEWS=dense

runs/dense-chip-trial.png: $(CHIP_TRIAL)/dense/pair.png
	cp $< $@
