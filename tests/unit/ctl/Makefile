# Control unit tests
REPO := $(abspath ../../..)
include $(REPO)/tools/backend.mk
BUILD ?= $(REPO)/build/unit/ctl
SEED ?= 1
USERS ?= 16

RTL := $(REPO)/rtl
MODELS := $(REPO)/macros/fakeram_256x64.v $(sort $(wildcard $(REPO)/tb/cells/*.v))
ALL_RTL := $(RTL)/kura_pkg.sv $(filter-out $(RTL)/kura_pkg.sv,$(sort $(wildcard $(RTL)/*.sv)))
ALL_MODELS := $(sort $(wildcard $(REPO)/macros/*.v)) $(sort $(wildcard $(REPO)/tb/cells/*.v))
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 --x-assign unique --x-initial unique

sram_SOURCES := $(RTL)/sram_clock_gate.sv $(RTL)/sram_sp_256x64.sv
reset_sync_SOURCES := $(RTL)/reset_sync.sv
framer_SOURCES := $(RTL)/clock_gate.sv $(RTL)/sram_clock_gate.sv $(RTL)/sram_sp_256x64.sv $(RTL)/reset_sync.sv $(RTL)/framer.sv
timing_loops_SOURCES := $(RTL)/clock_gate.sv $(RTL)/reset_sync.sv $(RTL)/timing_loops.sv
registers_SOURCES := $(RTL)/clock_gate.sv $(RTL)/reset_sync.sv $(RTL)/timing_loops.sv $(RTL)/reg_file.sv \
  $(RTL)/axil_slave.sv
top_smoke_SOURCES := $(filter-out $(MODELS),$(ALL_MODELS)) $(ALL_RTL)

PARAMS = -GNUM_CONTEXTS=$(USERS)
sram_PARAMS :=
reset_sync_PARAMS :=
framer_PARAMS :=
timing_loops_PARAMS = $(PARAMS)
registers_PARAMS = $(PARAMS)
top_smoke_PARAMS = $(PARAMS)

sram_ARGS :=
reset_sync_ARGS :=
framer_ARGS :=
timing_loops_ARGS = +cases=$(BUILD)/timing_loops_$(USERS)/cases
registers_ARGS :=
top_smoke_ARGS :=

TESTS := sram reset_sync framer timing_loops registers top_smoke
WIDE_TESTS := timing_loops registers

.PHONY: all four-state $(TESTS) $(addprefix four-state-,$(TESTS)) timing_loops_cases contexts-32 planted-32
all: $(TESTS) contexts-32
four-state: $(addprefix four-state-,$(TESTS))

# the register file and the timing loops again at 32 contexts, in build folders of their own
contexts-32:
	@echo "== $(WIDE_TESTS): 32 contexts"
	$(MAKE) --no-print-directory $(WIDE_TESTS) USERS=32

# faults planted in copies of the RTL, which the tests at 32 contexts must fail
planted-32:
	$(CURDIR)/planted_32.sh $(REPO)/build/unit/ctl_planted

# write the timing loop reference
timing_loops_cases:
	@echo "== timing_loops: reference for $(USERS) users"
	python3 $(CURDIR)/timing_loops_ref.py --users $(USERS) --seed $(SEED) --out $(BUILD)/timing_loops_$(USERS)/cases

timing_loops four-state-timing_loops: timing_loops_cases

# build and run one testbench in Verilator
$(TESTS):
	@echo "== $@: building"
	@mkdir -p $(BUILD)/$@_$(USERS)
	verilator $(VERILATOR_FLAGS) $($@_PARAMS) --top-module $@_tb -Mdir $(BUILD)/$@_$(USERS) -o $@_tb \
	  $(MODELS) $($@_SOURCES) $(CURDIR)/$@_tb.sv >$(BUILD)/$@_$(USERS)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/$@_$(USERS)/build.log; exit 1; }
	@echo "== $@: running"
	$(BUILD)/$@_$(USERS)/$@_tb +verilator+seed+$(SEED) +verilator+rand+reset+2 $($@_ARGS)

# run one testbench in the four-state simulator
$(addprefix four-state-,$(TESTS)): four-state-%:
	@echo "== $*: four-state simulation"
	@mkdir -p $(BUILD)/four-state-$*_$(USERS)
	printf '%s\n' $(MODELS) $($*_SOURCES) $(CURDIR)/$*_tb.sv >$(BUILD)/four-state-$*_$(USERS)/files.f
	cd $(BUILD)/four-state-$*_$(USERS) && $(FOUR_STATE_SIMULATE) files.f $(FOUR_STATE_TOP) $*_tb $($*_PARAMS) $($*_ARGS)
