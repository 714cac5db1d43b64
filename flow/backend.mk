# kura-fcrx back end: clock tree, routing, finishing, ECO, hand-off views and their checks
#
# Included by the Makefile after BUILD, KEYS, LOGS, KIT, CONSTRAINTS, LAYOUT and layout_step.

include tools/backend.mk
include scripts/congestion.mk

BACKEND_COMMON := $(KIT) flow/corners.tcl flow/rc.tcl flow/stage_reports.tcl $(call settings,floorplan) $(call settings,pdn) $(CONSTRAINTS)
SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
# The ECO times the layout on its own extraction, so that a build from the sources alone
# gives the same layout; ECO_PARASITICS=FOLDER makes it use sign-off's files instead.
ECO_PARASITICS ?=
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(foreach memory,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(memory).lef)
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

.PHONY: cts route finish eco views views-readback views-readback-product layout-picture clock-report vt-share scan-shift reset-x sram-checks backend-checks \
        backend-selftest integration-figures

# stream a stage's DEF out with the cells' layouts; the SRAMs have none in the kit
define merge_gds
	@echo "gds: $(2)"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram.*|fakeregfile.*' \
	    --out $(2) > $(LOGS)/$(3).log 2>&1 || { tail -n 20 $(LOGS)/$(3).log; exit 1; }
endef

# the final layout's picture, small enough for the README
define layout_picture
	@QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/final/layout_full.png openroad -no_init -exit flow/layout_picture.tcl \
	    > $(LOGS)/layout_picture.log 2>&1 || { tail -n 20 $(LOGS)/layout_picture.log; exit 1; }
	@mkdir -p $(FIGURES)
	@convert $(BUILD)/final/layout_full.png -resize 800x -colors 32 +dither -strip $(FIGURES)/layout.png
	@echo "picture: $(FIGURES)/layout.png ($$(stat -c %s $(FIGURES)/layout.png) bytes)"
endef

# the stage's summary lines from its log
define stage_summary
	@grep -h "^$(1):" $(LOGS)/$(2).log || true
endef

# clock tree, with the SRAM tree and repair at both corners
$(KEYS)/cts.key: $(KEYS)/detail_place.key $(BACKEND_COMMON) flow/cts.tcl flow/scan_reorder.tcl $(call settings,cts) $(call settings,scan)
$(BUILD)/cts/$(PRODUCT).odb: $(KEYS)/cts.key | $(BUILD)/8_detail_place.odb
	$(call layout_step,flow/cts.tcl,cts)
	$(call stage_summary,cts,cts)
cts: $(BUILD)/cts/$(PRODUCT).odb

# global and detailed routing
$(KEYS)/route.key: $(KEYS)/cts.key $(BACKEND_COMMON) flow/route.tcl $(call settings,route)
$(BUILD)/route/$(PRODUCT).odb: $(KEYS)/route.key | $(BUILD)/cts/$(PRODUCT).odb
	$(call layout_step,flow/route.tcl,route)
	$(call stage_summary,route,route)
route: $(BUILD)/route/$(PRODUCT).odb

# fill, final checks and the layout at build/flow/final
$(KEYS)/finish.key: $(KEYS)/route.key $(BACKEND_COMMON) flow/finish.tcl $(call settings,finish) flow/merge_gds.py
$(BUILD)/finish/$(PRODUCT).gds: $(KEYS)/finish.key | $(BUILD)/route/$(PRODUCT).odb
	$(call layout_step,flow/finish.tcl,finish)
	$(call stage_summary,finish,finish)
	$(call merge_gds,$(BUILD)/finish/$(PRODUCT).def,$@,finish_gds)
	@mkdir -p $(BUILD)/final
	@cp -f $(addprefix $(BUILD)/finish/$(PRODUCT).,odb def v sdc gds) $(BUILD)/final/
	$(call layout_picture)
finish: $(BUILD)/finish/$(PRODUCT).gds

# timing ECO on the finished layout, on its own extraction unless ECO_PARASITICS is given
$(KEYS)/eco.key: $(KEYS)/finish.key $(BACKEND_COMMON) flow/eco.tcl $(call settings,eco) \
                 $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef))
$(BUILD)/eco/$(PRODUCT).gds: $(KEYS)/eco.key | $(BUILD)/finish/$(PRODUCT).gds
	@SIGNOFF_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1 \
	    || { tail -n 30 $(LOGS)/eco.log; exit 1; }
	$(call stage_summary,eco,eco)
	$(call merge_gds,$(BUILD)/eco/$(PRODUCT).def,$@,eco_gds)
	@cp -f $(addprefix $(BUILD)/eco/$(PRODUCT).,odb def v sdc gds) $(BUILD)/final/
	$(call layout_picture)
eco: $(BUILD)/eco/$(PRODUCT).gds

layout-picture: $(BUILD)/finish/$(PRODUCT).gds
	$(call layout_picture)

# hand-off views of the final layout: the parasitics in OpenROAD, as sign-off extracts them,
# then each mode and each corner in a session of its own
VIEWS_LISTED := $(PRODUCT).gds=eco $(PRODUCT).lef=views_func+lef_outline $(PRODUCT).v=views_func \
                $(PRODUCT)_func.sdc=views_func $(PRODUCT)_shift.sdc=views_shift \
                $(PRODUCT)_ss.lib=views_ss $(PRODUCT)_ss.spef=views_parasitics $(PRODUCT)_ff.lib=views_ff \
                $(PRODUCT)_ff.spef=views_parasitics \
                $(PRODUCT)_slices.tsv=slice_report
$(KEYS)/views.key: $(KEYS)/eco.key $(BACKEND_COMMON) flow/views.tcl flow/views_parasitics.tcl $(call settings,finish) \
                   flow/lef_outline.py flow/views_manifest.py scripts/slice_report.py
$(BUILD)/views/$(PRODUCT)_ff.lib: $(KEYS)/views.key | $(BUILD)/eco/$(PRODUCT).gds
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/views/manifest.tsv
	@echo "views: parasitics"
	@openroad -no_init -no_splash -threads 4 -exit flow/views_parasitics.tcl > $(LOGS)/views_parasitics.log 2>&1 \
	    || { tail -n 30 $(LOGS)/views_parasitics.log; exit 1; }
	@for view in func shift ss ff; do \
	    echo "views: $$view"; \
	    VIEW=$$view $(LAYOUT) flow/views.tcl > $(LOGS)/views_$$view.log 2>&1 \
	        || { tail -n 30 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	@$(PYTHON_EXE) flow/lef_outline.py --lef $(BUILD)/views/$(PRODUCT)_box.lef --def $(BUILD)/final/$(PRODUCT).def \
	    --out $(BUILD)/views/$(PRODUCT).lef
	@rm -f $(BUILD)/views/$(PRODUCT)_box.lef
	@cp -f $(BUILD)/final/$(PRODUCT).gds $(BUILD)/views/
	@scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(BUILD)/final/$(PRODUCT).def \
	    --table $(BUILD)/views/$(PRODUCT)_slices.tsv
	@$(PYTHON_EXE) flow/views_manifest.py --dir $(BUILD)/views --out $(BUILD)/views/manifest.tsv $(VIEWS_LISTED)
views: $(BUILD)/views/$(PRODUCT)_ff.lib

# the views of both products read back in fresh sessions of the layout tool and the timer
views-readback:
	@status=0; for product in $(PRODUCTS); do \
	    $(MAKE) --no-print-directory PRODUCT=$$product views-readback-product || status=1; \
	done; exit $$status

views-readback-product: $(BUILD)/views/$(PRODUCT)_ff.lib
	@echo "views-readback: $(PRODUCT)"
	@LAYOUT="$(LAYOUT)" scripts/views_readback.sh $(BUILD)/views

# the project's own checks of the final layout
clock-report: $(BUILD)/eco/$(PRODUCT).gds
	@status=0; for mode in func shift; do \
	    MODE=$$mode $(LAYOUT) scripts/clock_report.tcl > $(LOGS)/clock_report_$$mode.log 2>&1 || status=1; \
	    grep "^clock-report:" $(LOGS)/clock_report_$$mode.log; \
	done; exit $$status

# figures for the chip's integration from the final layout and sign-off's run folder, as they
# stand: nothing is rebuilt. INTEGRATION_RUN names the sign-off run that made that folder.
INTEGRATION_RUN ?= s2
integration-figures:
	@mkdir -p $(LOGS)
	@RUN=$(INTEGRATION_RUN) SIGNOFF_RUN=$(patsubst %/parasitics,%,$(SIGNOFF_PARASITICS)) $(LAYOUT) scripts/integration_figures.tcl \
	    > $(LOGS)/integration_figures.log 2>&1; status=$$?; \
	    grep -h "^integration:" $(LOGS)/integration_figures.log; \
	    [ $$status -eq 0 ] || { grep -q "^integration: FAIL" $(LOGS)/integration_figures.log \
	        || tail -n 20 $(LOGS)/integration_figures.log; exit 1; }

# setup and hold at the SRAM inputs with the library check times, one corner a session, on the
# views' extraction (SRAM_CHECKS_SPEF=DIR for a folder of SS.spef and FF.spef, such as sign-off's parasitics)
SRAM_CHECKS_SPEF ?=
sram-checks: $(BUILD)/views/$(PRODUCT)_ff.lib
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; for corner in ss ff; do \
	    CORNER=$$corner $(if $(SRAM_CHECKS_SPEF),SPEF=$(SRAM_CHECKS_SPEF)/$$(echo $$corner | tr a-z A-Z).spef) $(LAYOUT) scripts/sram_checks.tcl \
	        > $(LOGS)/sram_checks_$$corner.log 2>&1 || status=1; \
	    grep "^sram-checks:" $(LOGS)/sram_checks_$$corner.log || { tail -n 20 $(LOGS)/sram_checks_$$corner.log; status=1; }; \
	done; exit $$status

vt-share: $(BUILD)/eco/$(PRODUCT).gds
	@$(LAYOUT) scripts/vt_share.tcl > $(LOGS)/vt_share.log 2>&1; status=$$?; \
	    grep "^vt-share:" $(LOGS)/vt_share.log; exit $$status

scan-shift: $(BUILD)/eco/$(PRODUCT).gds
	@scripts/scan_shift --netlist $(BUILD)/final/$(PRODUCT).v --chains $(BUILD)/cts/scan_chains.json --work $(BUILD)/scan_shift

reset-x: $(BUILD)/eco/$(PRODUCT).gds
	@FOUR_STATE_SIMULATE="$(FOUR_STATE_SIMULATE)" FOUR_STATE_TOP="$(FOUR_STATE_TOP)" \
	    scripts/reset_x --netlist $(BUILD)/final/$(PRODUCT).v --work $(BUILD)/reset_x

backend-checks: clock-report vt-share scan-shift reset-x sram-checks

# the same checks, each run on bad copies of the final layout's inputs and required to fail
backend-selftest: $(BUILD)/eco/$(PRODUCT).gds
	@LAYOUT="$(LAYOUT)" FOUR_STATE_SIMULATE="$(FOUR_STATE_SIMULATE)" FOUR_STATE_TOP="$(FOUR_STATE_TOP)" \
	    tests/checks/selftest.py backend --build $(BUILD) --work $(BUILD)/selftest

# studies of the finished layout; they read the stage databases as they stand and rebuild nothing
REPORTS := $(BUILD)/reports
CELL_STAGES := 1_floorplan:1_floorplan 2_macros:2_macros 3_pdn:3_pdn 4_scan_swap:4_scan_swap 5_slices:5_slices \
               6_global_place:6_global_place 7_scan_stitch:7_scan_stitch 8_detail_place:8_detail_place \
               cts:cts/$(PRODUCT) route_global:route/$(PRODUCT)_global route:route/$(PRODUCT) finish:finish/$(PRODUCT) \
               eco:eco/$(PRODUCT)

.PHONY: cell-table hold-causes hold-margin worst-paths

# cells that the flow added to the synthesized netlist, by class and stage
cell-table:
	@mkdir -p $(REPORTS)/cells $(LOGS)
	@for entry in $(CELL_STAGES); do \
	    stage=$${entry%%:*}; database=$(BUILD)/$${entry#*:}.odb; \
	    test -f $$database || { echo "cell-table: missing $$database"; exit 1; }; \
	    trace=$$([ $$stage = eco ] && echo 1 || true); \
	    echo "cell-table: $$stage"; \
	    DATABASE=$$database DUMP=$(REPORTS)/cells/$$stage.tsv TRACE=$$trace $(LAYOUT) scripts/inserted_cells.tcl \
	        > $(LOGS)/cells_$$stage.log 2>&1 || { tail -n 20 $(LOGS)/cells_$$stage.log; exit 1; }; \
	done
	@synthesized=$$(sed -n 's/^$(SIGNOFF_NAME),synth_cells,//p' runs/signoff.csv); \
	test -n "$$synthesized" || { echo "cell-table: runs/signoff.csv records no synth_cells"; exit 1; }; \
	$(PYTHON_EXE) scripts/inserted_cells.py --dumps $(REPORTS)/cells --out $(REPORTS)/inserted_cells.rst \
	    --json $(REPORTS)/inserted_cells.json --synthesized $$synthesized > $(LOGS)/cell_table.log 2>&1; status=$$?; \
	    grep "^inserted-cells:" $(LOGS)/cell_table.log | tail -n 3; exit $$status

# hold slack at the clock tree stage with its hold buffers taken out again
hold-causes:
	@test -f $(BUILD)/cts/$(PRODUCT).odb || { echo "hold-causes: missing $(BUILD)/cts/$(PRODUCT).odb"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@$(LAYOUT) scripts/hold_causes.tcl > $(LOGS)/hold_causes.log 2>&1; status=$$?; \
	    grep "^hold-causes:" $(LOGS)/hold_causes.log; exit $$status

# hold slack at FF on global-route estimates against extraction, endpoint by endpoint
hold-margin:
	@mkdir -p $(REPORTS) $(LOGS)
	@for parasitics in estimate extracted; do \
	    PARASITICS=$$parasitics $(LAYOUT) scripts/hold_margin.tcl > $(LOGS)/hold_margin_$$parasitics.log 2>&1; status=$$?; \
	    grep "^hold-margin:" $(LOGS)/hold_margin_$$parasitics.log; [ $$status -eq 0 ] || exit 1; \
	done
	@$(PYTHON_EXE) scripts/hold_margin.py --estimate $(REPORTS)/hold_margin_estimate.tsv \
	    --extracted $(REPORTS)/hold_margin_extracted.tsv --out $(REPORTS)/hold_margin.txt

# the worst setup and hold paths of the final layout on sign-off's parasitics, by cause
worst-paths:
	@test -f $(BUILD)/final/$(PRODUCT).odb || { echo "worst-paths: missing $(BUILD)/final/$(PRODUCT).odb"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(LAYOUT) scripts/worst_paths.tcl > $(LOGS)/worst_paths.log 2>&1; \
	    status=$$?; grep "^worst-paths:" $(LOGS)/worst_paths.log; [ $$status -eq 0 ] || exit 1
	@$(PYTHON_EXE) scripts/worst_paths.py --paths $(REPORTS)/worst_paths.tsv --out $(REPORTS)/worst_paths.rst \
	    --json $(REPORTS)/worst_paths.json > $(LOGS)/worst_paths_table.log 2>&1; status=$$?; \
	    tail -n 1 $(LOGS)/worst_paths_table.log; exit $$status
