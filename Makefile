# kura-fcrx build

include tools/tools.mk

# the product: kura_fcrx (release 3.0) or its 32-context derivative kura_fcrx_c32
PRODUCT ?= kura_fcrx
PRODUCTS := kura_fcrx kura_fcrx_c32

# kura_fcrx's RTL; the derivative's top file only sets its context count
RTL_TOP_C32 := rtl/kura_fcrx_c32.sv
RTL_SHARED := rtl/kura_pkg.sv $(filter-out rtl/kura_pkg.sv $(RTL_TOP_C32),$(sort $(wildcard rtl/*.sv)))

ifeq ($(PRODUCT),kura_fcrx)
BUILD := build/flow
RTL := $(RTL_SHARED)
# the 900 ps grade in the compact outline
CONFIG := signoff/kura_fcrx_900ps_compact.toml
DESIGN_JSON := design.json
CORE_PREFIX :=
SETTINGS_OVERLAY :=
FIGURES := doc/figures
else ifeq ($(PRODUCT),kura_fcrx_c32)
BUILD := build/c32
RTL := $(RTL_SHARED) $(RTL_TOP_C32)
CONFIG := signoff/kura_fcrx_c32.toml
DESIGN_JSON := design_c32.json
# the derivative's top wraps kura_fcrx as u_core, and its settings add to kura_fcrx's
CORE_PREFIX := u_core
SETTINGS_OVERLAY := flow/settings/c32
FIGURES := doc/figures/c32
else
$(error PRODUCT must be one of $(PRODUCTS))
endif
SIGNOFF_NAME := $(basename $(notdir $(CONFIG)))
LIMITS := signoff/$(SIGNOFF_NAME).limits.toml
CORE_PATH := $(if $(CORE_PREFIX),$(CORE_PREFIX).)

# the layout scripts read the product from the environment
export PRODUCT CORE_PREFIX SETTINGS_OVERLAY SIGNOFF_NAME
export FLOW_BUILD := $(BUILD)

# a stage's settings: kura_fcrx's file, then the product's own additions
settings = flow/settings/$(1).tcl $(wildcard $(SETTINGS_OVERLAY)/$(1).tcl)

KEYS := $(BUILD)/keys
LOGS := $(BUILD)/logs
KIT := flow/kit.tcl flow/product.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOOR_SETTINGS := $(call settings,floorplan) $(call settings,outline)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all synth outline floorplan place ci-flow early check-floorplan equivalence picture slice-report \
        check-selftest versions FORCE
.DELETE_ON_ERROR:

all: place

# run one layout script with its log; a failing step shows the end of its log
define layout_step
	@mkdir -p $(LOGS)
	@echo "layout: $(1)"
	@$(LAYOUT) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

# content keys: a step reruns when the content of its inputs changes
$(KEYS)/%.key: FORCE
	@scripts/content_key.sh $@ $(filter-out FORCE,$^)

# synthesis
$(KEYS)/synth.key: $(RTL) tools/synth.tcl $(CONSTRAINTS)
$(BUILD)/synth/$(PRODUCT).v: $(KEYS)/synth.key
	@mkdir -p $(BUILD)/synth $(LOGS)
	@echo "synthesis: $(words $(RTL)) RTL files"
	@$(SYNTHESIZE) $(BUILD)/synth constraints/func.sdc $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	@scripts/cells_by_unit.py $@ | tee $(BUILD)/synth/cells_by_unit.txt
synth: $(BUILD)/synth/$(PRODUCT).v

# outline from the synthesized netlist: rewrites flow/settings/outline.tcl
outline: $(BUILD)/synth/$(PRODUCT).v
	$(call layout_step,flow/size_outline.tcl,outline)
	@grep "^outline:" $(LOGS)/outline.log

# floorplan, macros and pins, power grid, scan flops, slices
$(KEYS)/floorplan.key: $(KEYS)/synth.key $(KIT) flow/floorplan.tcl $(FLOOR_SETTINGS) constraints/flow.sdc
$(BUILD)/1_floorplan.odb: $(KEYS)/floorplan.key | $(BUILD)/synth/$(PRODUCT).v
	$(call layout_step,flow/floorplan.tcl,1_floorplan)

$(KEYS)/macros.key: $(KEYS)/floorplan.key flow/macros.tcl flow/pins.tcl flow/dataflow.tcl $(call settings,macros) $(call settings,pins)
$(BUILD)/2_macros.odb: $(KEYS)/macros.key | $(BUILD)/1_floorplan.odb
	$(call layout_step,flow/macros.tcl,2_macros)

$(KEYS)/pdn.key: $(KEYS)/macros.key flow/pdn.tcl $(call settings,pdn)
$(BUILD)/3_pdn.odb: $(KEYS)/pdn.key | $(BUILD)/2_macros.odb
	$(call layout_step,flow/pdn.tcl,3_pdn)

$(KEYS)/scan_swap.key: $(KEYS)/pdn.key flow/scan_swap.tcl $(call settings,scan)
$(BUILD)/4_scan_swap.odb: $(KEYS)/scan_swap.key | $(BUILD)/3_pdn.odb
	$(call layout_step,flow/scan_swap.tcl,4_scan_swap)

$(KEYS)/slices.key: $(KEYS)/scan_swap.key flow/slices.tcl $(call settings,slices)
$(BUILD)/5_slices.odb: $(KEYS)/slices.key | $(BUILD)/4_scan_swap.odb
	$(call layout_step,flow/slices.tcl,5_slices)

floorplan: $(BUILD)/5_slices.odb

# global placement, scan stitching, repair and detailed placement
$(KEYS)/global_place.key: $(KEYS)/slices.key flow/global_place.tcl flow/rc.tcl $(call settings,place)
$(BUILD)/6_global_place.odb: $(KEYS)/global_place.key | $(BUILD)/5_slices.odb
	$(call layout_step,flow/global_place.tcl,6_global_place)

$(KEYS)/scan_stitch.key: $(KEYS)/global_place.key flow/scan_stitch.tcl
$(BUILD)/7_scan_stitch.odb: $(KEYS)/scan_stitch.key | $(BUILD)/6_global_place.odb
	$(call layout_step,flow/scan_stitch.tcl,7_scan_stitch)

$(KEYS)/detail_place.key: $(KEYS)/scan_stitch.key flow/detail_place.tcl flow/report.tcl
$(BUILD)/8_detail_place.odb: $(KEYS)/detail_place.key | $(BUILD)/7_scan_stitch.odb
	$(call layout_step,flow/detail_place.tcl,8_detail_place)
	@sed -n '/^report:/,$$p' $(LOGS)/8_detail_place.log | grep -v "^wrote" | tee $(BUILD)/place_timing.txt

place: $(BUILD)/8_detail_place.odb picture

# picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(FIGURES)/placed.png
$(FIGURES)/placed.png: $(BUILD)/8_detail_place.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	@QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/placed_full.png openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@convert $(BUILD)/placed_full.png -resize 800x -colors 32 +dither -strip $@
	@echo "picture: $@ ($$(stat -c %s $@) bytes)"

# CI: synthesis through global placement and scan stitching, with the flow's checks
ci-flow: $(BUILD)/7_scan_stitch.odb
	@for mode in flow func shift; do \
	    SDC_FILE=constraints/$$mode.sdc $(LAYOUT) scripts/flow_checks.tcl > $(LOGS)/flow_checks_$$mode.log 2>&1; \
	    status=$$?; grep "^flow-checks:" $(LOGS)/flow_checks_$$mode.log; \
	    [ $$status -eq 0 ] || { tail -n 20 $(LOGS)/flow_checks_$$mode.log; exit 1; }; \
	done

# sign-off's early checks on the placed DEF
early: $(BUILD)/8_detail_place.odb
	@test -f $(CONFIG) || { echo "early: $(CONFIG) is missing"; exit 1; }
	@test -f design.json || { echo "early: design.json is missing"; exit 1; }
	signoff run $(CONFIG) --early $(BUILD)/8_detail_place.def

# the placed design and the flow settings against the floorplan and scan targets
check-floorplan: $(BUILD)/8_detail_place.odb
	scripts/check_floorplan.py --def $(BUILD)/8_detail_place.def --chains $(BUILD)/scan_chains.json --settings flow/settings $(SETTINGS_OVERLAY) \
	    --netlist $(BUILD)/synth/$(PRODUCT).v --limits $(LIMITS)

# slice displacement against the scripted sites (DEF=... for another database)
slice-report: $(BUILD)/8_detail_place.odb
	scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(or $(DEF),$(BUILD)/8_detail_place.def)

# the checks of the placed design, each run on bad copies of its inputs and required to fail
check-selftest: $(BUILD)/7_scan_stitch.odb $(BUILD)/8_detail_place.odb
	@LAYOUT="$(LAYOUT)" tests/checks/selftest.py placed --build $(BUILD) --work $(BUILD)/selftest

# the last netlist of ci-flow against the RTL
equivalence: ci-flow
	$(EQUIVALENCE) $(BUILD)/7_scan_stitch.odb $(BUILD)/synth/stages $(realpath build)/$(notdir $(BUILD))/equivalence $(RTL)
include scripts/equivalence.mk
include scripts/lef_compare.mk

versions:
	@$(TOOL_VERSIONS)

# later stages: clock tree, routing and finishing come with the back end's make include
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
include scripts/port_paths.mk
else
cts route finish:
	@echo "$@: not in the flow yet; the flow ends at detailed placement (make place)"
	@exit 1
endif

# reference model self-checks
model-test:
	python3 model/test_model.py

# sign-off's function checks on the RTL (CHECKS=... to choose), in a folder of the product's own
CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_OUT := build/signoff/$(if $(filter kura_fcrx,$(PRODUCT)),function,function_c32)
function:
	signoff run $(CONFIG) --only $(CHECKS) --out $(FUNCTION_OUT)

# the unit tests of the RTL's parts, four at a time, each in a build folder of its own and with its
# output kept together
UNIT_PARTS := unit-ctl unit-extract unit-fft512 unit-ifft unit-cmul unit-sram unit-mutants unit-window
unit:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target $(UNIT_PARTS)

unit-ctl:
	$(MAKE) -C tests/unit/ctl all
unit-extract:
	$(MAKE) -C tests/unit/extract all
unit-fft512:
	tests/unit/fft512/run.sh $(BUILD)/unit/fft512
unit-ifft:
	tests/unit/ifft/run.sh $(BUILD)/unit/ifft
unit-cmul:
	tests/unit/cmul/run.sh $(BUILD)/unit/cmul
unit-sram:
	SIMULATE="$(SIMULATE)" tests/unit/sram/run.sh $(BUILD)/unit/sram
unit-mutants:
	tests/unit/mutants/run.sh $(BUILD)/unit/mutants
unit-window:
	tests/unit/window/run.sh $(BUILD)/unit/window

.PHONY: unit $(UNIT_PARTS)

# every testbench run of the product's design description in the simulator
bench-runs:
	@SIMULATE="$(SIMULATE)" scripts/bench_runs.py --design $(DESIGN_JSON) --work $(BUILD)/bench_runs

.PHONY: bench-runs

# rtl/ against release 3.0's with the derived 32-context top, tb/ against 3.0's with the declared patch
sources-check:
	@scripts/sources_check.sh $(BUILD)/sources_check

# planted differences that the comparison must find
sources-check-selftest:
	@scripts/sources_check.sh $(BUILD)/sources_check_selftest --self-test

.PHONY: sources-check sources-check-selftest

# release 2.1, whose RTL the WINDOW sweep and the comparison take from git
RELEASE_21 := ac855f7

# the WINDOW reset sweep in the three reset runs, with the extractor's state at every point
window-sweep:
	@SIMULATE="$(SIMULATE)" tests/window_sweep/run.py --work $(BUILD)/window_sweep

# the sweep on release 2.1's RTL with the current testbench, which it must reject
window-sweep-21:
	@rm -rf $(BUILD)/window_sweep_21
	@mkdir -p $(BUILD)/window_sweep_21
	@git archive $(RELEASE_21) rtl | tar -x -C $(BUILD)/window_sweep_21
	@SIMULATE="$(SIMULATE)" tests/window_sweep/run.py --rtl $(BUILD)/window_sweep_21/rtl --work $(BUILD)/window_sweep_21/run \
	    --expect-fail

# faults planted in the window buffer, each of which the sweep must reject
SWEEP_VARIANTS := $(sort $(wildcard tests/window_sweep/variants/*.patch))
window-sweep-variants:
	@test -n "$(SWEEP_VARIANTS)" || { echo "window-sweep-variants: no variant in tests/window_sweep/variants"; exit 1; }
	@status=0; for variant in $(SWEEP_VARIANTS); do \
	    name=$$(basename $$variant .patch); \
	    folder=$(BUILD)/window_sweep_variants/$$name; \
	    echo "variant $$name"; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/; \
	    if ! patch -p1 --forward --no-backup-if-mismatch -d $$folder < $$variant > $$folder/patch.log 2>&1 \
	        || grep -q -e '\.rej$$' -e 'offset\|fuzz' $$folder/patch.log; then \
	        cat $$folder/patch.log; echo "window-sweep-variants: $$variant does not apply cleanly"; status=1; continue; \
	    fi; \
	    SIMULATE="$(SIMULATE)" tests/window_sweep/run.py --rtl $$folder/rtl --work $$folder/run --expect-fail \
	        --coverage report || status=1; \
	done; exit $$status

.PHONY: window-sweep window-sweep-21 window-sweep-variants

# Release 2.1's RTL against the current RTL over every run of 2.1's testbench and the directed WINDOW write runs:
# ports and SRAM accesses in every cycle. The current testbench's WINDOW sweep rejects 2.1, so its runs cannot be
# compared.
COMPARE_REFERENCE ?= $(RELEASE_21)
rtl-compare:
	@SIMULATE="$(SIMULATE)" scripts/rtl_compare.py --work $(BUILD)/rtl_compare --reference $(COMPARE_REFERENCE) \
	    --reference-bench --directed

# planted differences that the comparison must find
rtl-compare-selftest:
	@SIMULATE="$(SIMULATE)" scripts/rtl_compare.py --work $(BUILD)/rtl_compare_selftest --reference $(COMPARE_REFERENCE) \
	    --reference-bench --directed --self-test

# block boundaries, weight loads and WINDOW writes, from the window probe
window-timing:
	@SIMULATE="$(SIMULATE)" scripts/window_timing.py --work $(BUILD)/window_timing --directed

.PHONY: rtl-compare rtl-compare-selftest window-timing

# Continuous integration. The checks of the shared RTL run once (the sweep failing on 2.1's RTL and the comparison
# with 2.1 among them), beside each product's own bench, function checks, flow through placement with its checks and
# equivalence; the placed design's checks are then run on bad copies of kura_fcrx's inputs.
CI_SHARED := model-test unit sources-check sources-check-selftest window-sweep-21 rtl-compare rtl-compare-selftest \
             power-table-selftest
CI_PRODUCT := bench-runs function ci-flow equivalence early check-floorplan
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-shared $(addprefix ci-,$(PRODUCTS))
	@$(MAKE) --no-print-directory check-selftest
	@echo "ci: all steps passed"

ci-shared:
	@for step in $(CI_SHARED); do \
	    echo "ci: $$step"; $(MAKE) --no-print-directory -j 1 $$step || exit 1; \
	done

$(addprefix ci-,$(PRODUCTS)): ci-%:
	@for step in $(CI_PRODUCT); do \
	    echo "ci: $* $$step"; $(MAKE) --no-print-directory -j 1 PRODUCT=$* $$step || exit 1; \
	done

.PHONY: model-test function ci ci-shared $(addprefix ci-,$(PRODUCTS))

# power of the workload by unit, by class and for each SRAM, from sign-off's power check
# (POWER_RUN=DIR for another sign-off folder)
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
power-table:
	scripts/power_table.py --signoff-dir $(POWER_RUN) --limits $(LIMITS)

power-table-selftest:
	tests/checks/power_table_selftest.sh $(BUILD)/power_table_selftest

.PHONY: power-table power-table-selftest

# Whole sign-off of both products: their layouts and views side by side, then each product's sign-off run, the
# project's own checks and the equivalence proof of the final netlist with its two negative controls; the
# derivative's sign-off run starts only once kura_fcrx's has ended, because two at once ran out of memory (run n1).
# Then each product's final DEF against release 3.2's, the derivative's abstract against kura_fcrx's, and the
# self-tests of the layout checks. The checksum files are sha256sum's lines for the final DEFs of release 3.2;
# runs/release_30_def.sha256 keeps release 3.0's.
RELEASE_DEFS := kura_fcrx:build/flow/final/kura_fcrx.def kura_fcrx_c32:build/c32/final/kura_fcrx_c32.def
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 $(addprefix views-,$(PRODUCTS)) || status=1; \
	$(MAKE) --no-print-directory PRODUCT=kura_fcrx signoff-run || status=1; \
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-checks-kura_fcrx signoff-run-kura_fcrx_c32 || status=1; \
	$(MAKE) --no-print-directory PRODUCT=kura_fcrx_c32 signoff-checks || status=1; \
	for entry in $(RELEASE_DEFS); do \
	    scripts/compare_def.sh $${entry#*:} runs/release_32_$${entry%%:*}_def.sha256 || status=1; \
	done; \
	$(MAKE) --no-print-directory lef-compare || status=1; \
	$(MAKE) --no-print-directory backend-selftest || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: all passed"; else echo "signoff: FAILED"; fi; \
	exit $$status

$(addprefix views-,$(PRODUCTS)): views-%:
	@$(MAKE) --no-print-directory PRODUCT=$* views
$(addprefix signoff-run-,$(PRODUCTS)): signoff-run-%:
	@$(MAKE) --no-print-directory PRODUCT=$* signoff-run
$(addprefix signoff-checks-,$(PRODUCTS)): signoff-checks-%:
	@$(MAKE) --no-print-directory PRODUCT=$* signoff-checks

# one product: sign-off's run, then the project's checks of its final layout
signoff-product: signoff-run signoff-checks

signoff-run: views
	signoff run $(CONFIG)

signoff-checks: views
	@status=0; \
	$(MAKE) --no-print-directory backend-checks || status=1; \
	$(MAKE) --no-print-directory port-paths NETLIST=$(BUILD)/final/$(PRODUCT).v SDC=constraints/func.sdc \
	    VIEWS=$(BUILD)/views || status=1; \
	scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(BUILD)/final/$(PRODUCT).def || status=1; \
	scripts/check_floorplan.py --def $(BUILD)/final/$(PRODUCT).def --chains $(BUILD)/cts/scan_chains.json \
	    --settings flow/settings $(SETTINGS_OVERLAY) --netlist $(BUILD)/synth/$(PRODUCT).v --limits $(LIMITS) \
	    || status=1; \
	$(MAKE) --no-print-directory power-table || status=1; \
	$(MAKE) --no-print-directory final-equivalence || status=1; \
	$(MAKE) --no-print-directory -j 2 equivalence-negative || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff-checks: $(PRODUCT) all passed"; else echo "signoff-checks: $(PRODUCT) FAILED"; fi; \
	exit $$status

.PHONY: signoff-product signoff-run signoff-checks $(addprefix views-,$(PRODUCTS)) \
        $(addprefix signoff-run-,$(PRODUCTS)) $(addprefix signoff-checks-,$(PRODUCTS))
.PHONY: signoff
