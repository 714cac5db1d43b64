# Bin buffer, extractor and rotator unit tests, and the error word timing through them
REPO := $(abspath ../../..)
BUILD ?= $(REPO)/build/unit/extract
SEED ?= 1
THREADS ?= 1

# The four-state simulator's command comes from the tools include.
-include $(REPO)/tools/sim.mk
FOUR_STATE_SIM ?=

RTL := $(REPO)/rtl
MODELS := $(REPO)/macros/fakeram_256x64.v $(sort $(wildcard $(REPO)/tb/cells/*.v))
SOURCES := $(RTL)/kura_pkg.sv $(RTL)/clock_gate.sv $(RTL)/cmul15.sv $(RTL)/sram_clock_gate.sv $(RTL)/sram_sp_256x64.sv \
  $(RTL)/rot_sine_rom.sv $(RTL)/window_mult.sv $(RTL)/bin_buffer.sv $(RTL)/extractor.sv $(RTL)/rotator.sv \
  $(CURDIR)/tb_extract.sv
TIMING_SOURCES := $(filter-out $(CURDIR)/tb_extract.sv,$(SOURCES)) $(RTL)/timing_loops.sv $(CURDIR)/tb_error_timing.sv

# case-contexts pairs
RUNS := random-16 full-16 edge-16 random-8 edge-8 short-8 random-32 short-32

.PHONY: all four-state error-timing $(RUNS) $(addprefix four-state-,$(RUNS))
all: $(RUNS) error-timing
four-state: $(addprefix four-state-,$(RUNS))

contexts = $(lastword $(subst -, ,$1))
case = $(firstword $(subst -, ,$1))

# vectors from the model
$(BUILD)/vectors/%/sizes.hex: $(CURDIR)/extract_vectors.py $(REPO)/model/fcrx.py
	@mkdir -p $(dir $@)
	python3 $(CURDIR)/extract_vectors.py $(dir $@) --case $(call case,$*) --contexts $(call contexts,$*) --seed $(SEED)

# one Verilator build per context count
$(BUILD)/verilator-%/tb_extract: $(SOURCES) $(MODELS)
	@echo "== building the testbench for $* contexts"
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads $(THREADS) \
	  --top-module tb_extract -GNUM_CONTEXTS=$* -Mdir $(dir $@) -o tb_extract \
	  $(MODELS) $(SOURCES) >$(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

# each run needs its vectors and the build for its context count
$(foreach run,$(RUNS),$(eval $(run): $(BUILD)/vectors/$(run)/sizes.hex $(BUILD)/verilator-$(call contexts,$(run))/tb_extract))

$(RUNS):
	@echo "== $@: running"
	$(BUILD)/verilator-$(call contexts,$@)/tb_extract +vectors=$(BUILD)/vectors/$@ +verilator+seed+$(SEED) +verilator+error+limit+100

# error words from the timing loops against the delay each extraction takes
$(BUILD)/verilator-timing/tb_error_timing: $(TIMING_SOURCES) $(MODELS)
	@echo "== building the error timing testbench"
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads $(THREADS) \
	  --top-module tb_error_timing -Mdir $(dir $@) -o tb_error_timing \
	  $(MODELS) $(TIMING_SOURCES) >$(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; exit 1; }

error-timing: $(BUILD)/verilator-timing/tb_error_timing
	@echo "== $@: running"
	$(BUILD)/verilator-timing/tb_error_timing +verilator+seed+$(SEED) +verilator+error+limit+100

$(addprefix four-state-,$(RUNS)): four-state-%: $(BUILD)/vectors/%/sizes.hex
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set (tools/sim.mk)"; exit 1; }
	@echo "== $*: four-state simulation"
	@mkdir -p $(BUILD)/four-state-$*
	cd $(BUILD)/four-state-$* && printf '%s\n' $(MODELS) $(SOURCES) >files.f \
	  && $(FOUR_STATE_SIM) -f files.f --top tb_extract -GNUM_CONTEXTS=$(call contexts,$*) --seed $(SEED) \
	  +vectors=$(BUILD)/vectors/$*
