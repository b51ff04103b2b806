# SIMULATOR
# poppy compiles and runs in one call, in four states, and exits 1 on $error or a failed assertion.
# A compile takes about a second, so nothing is kept between runs.
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM = TMPDIR=/tmp $(SIMULATE) --threads 1 --seed $(SIM_SEED)

# $(call simulate,FILE LIST,TOP,PLUSARGS)
simulate = $(SIM) --build-threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

# FILE LISTS
# One source a line, and +incdir+ for an include folder.
define file_list
mkdir -p $(@D)
printf '%s\n' $(1) > $@
endef

DESIGN_FIELD = $(shell python3 -c 'import json, sys; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
BENCH_TOP := $(call DESIGN_FIELD,["bench"]["top"])
BENCH_FILES := $(call DESIGN_FIELD,["bench"]["files"])
BENCH_INC := $(call DESIGN_FIELD,["bench"]["inc"])
BENCH_PERIOD_NS := $(call DESIGN_FIELD,["clocks"][0]["period_ns"])
RTL_MODELS := $(sort $(wildcard tb/models/*.v))

build/checks/bench.f: design.json FORCE
	$(call file_list,$(addprefix +incdir+,$(BENCH_INC)) $(RTL_FILES) $(RTL_MODELS) $(BENCH_FILES))

build/checks/four_state.f: design.json FORCE
	$(call file_list,$(RTL_FILES) $(RTL_MODELS) tb/tb_four_state.sv)

# Kit cells come from models written from their Liberty functions, the SRAMs from the project's models.
build/checks/scan/scan_shift.f: FORCE
	$(call file_list,$(SCAN_NETLIST) build/checks/scan/cells.v $(SRAM_MODELS) tb/tb_scan_shift.sv)

# COMMANDS
# Each bench run is one compile, on one core, so that four run side by side.
BENCH_COMMAND = $(SIM) --build-threads 1 -f build/checks/bench.f --top $(BENCH_TOP)
FOUR_STATE_COMMAND = $(call simulate,build/checks/four_state.f,tb_four_state,)
SCAN_SHIFT_COMMAND = $(call simulate,build/checks/scan/scan_shift.f,tb_scan_shift,+cycles=$(SCAN_CYCLES))
