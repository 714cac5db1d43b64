# kura-fcrx back end: clock tree, routing, finishing, ECO, hand-off views and their checks
#
# Included by the Makefile after BUILD, KEYS, LOGS, KIT, CONSTRAINTS, LAYOUT and layout_step.

include tools/backend.mk

BACKEND_COMMON := $(KIT) flow/corners.tcl flow/rc.tcl flow/stage_reports.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl $(CONSTRAINTS)
SIGNOFF_PARASITICS ?= build/signoff/kura_fcrx/parasitics
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(foreach memory,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(memory).lef)
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

.PHONY: cts route finish eco views views-readback layout-picture clock-report vt-share scan-shift reset-x backend-checks \
        backend-selftest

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
	@mkdir -p doc/figures
	@convert $(BUILD)/final/layout_full.png -resize 800x -colors 32 +dither -strip doc/figures/layout.png
	@echo "picture: doc/figures/layout.png ($$(stat -c %s doc/figures/layout.png) bytes)"
endef

# the stage's summary lines from its log
define stage_summary
	@grep -h "^$(1):" $(LOGS)/$(2).log || true
endef

# clock tree, with the SRAM tree and repair at both corners
$(KEYS)/cts.key: $(KEYS)/detail_place.key $(BACKEND_COMMON) flow/cts.tcl flow/settings/cts.tcl
$(BUILD)/cts/kura_fcrx.odb: $(KEYS)/cts.key | $(BUILD)/8_detail_place.odb
	$(call layout_step,flow/cts.tcl,cts)
	$(call stage_summary,cts,cts)
cts: $(BUILD)/cts/kura_fcrx.odb

# global and detailed routing
$(KEYS)/route.key: $(KEYS)/cts.key $(BACKEND_COMMON) flow/route.tcl flow/settings/route.tcl
$(BUILD)/route/kura_fcrx.odb: $(KEYS)/route.key | $(BUILD)/cts/kura_fcrx.odb
	$(call layout_step,flow/route.tcl,route)
	$(call stage_summary,route,route)
route: $(BUILD)/route/kura_fcrx.odb

# fill, final checks and the layout at build/flow/final
$(KEYS)/finish.key: $(KEYS)/route.key $(BACKEND_COMMON) flow/finish.tcl flow/settings/finish.tcl flow/merge_gds.py
$(BUILD)/finish/kura_fcrx.gds: $(KEYS)/finish.key | $(BUILD)/route/kura_fcrx.odb
	$(call layout_step,flow/finish.tcl,finish)
	$(call stage_summary,finish,finish)
	$(call merge_gds,$(BUILD)/finish/kura_fcrx.def,$@,finish_gds)
	@mkdir -p $(BUILD)/final
	@cp -f $(addprefix $(BUILD)/finish/kura_fcrx.,odb def v sdc gds) $(BUILD)/final/
	$(call layout_picture)
finish: $(BUILD)/finish/kura_fcrx.gds

# timing ECO on the finished layout, with sign-off's parasitics where they belong to it
$(KEYS)/eco.key: $(KEYS)/finish.key $(BACKEND_COMMON) flow/eco.tcl flow/settings/eco.tcl \
                 $(wildcard $(SIGNOFF_PARASITICS)/*.spef $(SIGNOFF_PARASITICS)/../report.json)
$(BUILD)/eco/kura_fcrx.gds: $(KEYS)/eco.key | $(BUILD)/finish/kura_fcrx.gds
	@SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1 \
	    || { tail -n 30 $(LOGS)/eco.log; exit 1; }
	$(call stage_summary,eco,eco)
	$(call merge_gds,$(BUILD)/eco/kura_fcrx.def,$@,eco_gds)
	@cp -f $(addprefix $(BUILD)/eco/kura_fcrx.,odb def v sdc gds) $(BUILD)/final/
	$(call layout_picture)
eco: $(BUILD)/eco/kura_fcrx.gds

layout-picture: $(BUILD)/finish/kura_fcrx.gds
	$(call layout_picture)

# hand-off views of the final layout: each mode and each corner in a session of its own
VIEWS_LISTED := kura_fcrx.gds=eco kura_fcrx.lef=views_func+lef_outline kura_fcrx.v=views_func \
                kura_fcrx_func.sdc=views_func kura_fcrx_shift.sdc=views_shift \
                kura_fcrx_ss.lib=views_ss kura_fcrx_ss.spef=views_ss kura_fcrx_ff.lib=views_ff kura_fcrx_ff.spef=views_ff \
                kura_fcrx_slices.tsv=slice_report
$(KEYS)/views.key: $(KEYS)/eco.key $(BACKEND_COMMON) flow/views.tcl flow/settings/finish.tcl flow/lef_outline.py \
                   flow/views_manifest.py scripts/slice_report.py
$(BUILD)/views/kura_fcrx_ff.lib: $(KEYS)/views.key | $(BUILD)/eco/kura_fcrx.gds
	@mkdir -p $(LOGS)
	@rm -f $(BUILD)/views/manifest.tsv
	@for view in func shift ss ff; do \
	    echo "views: $$view"; \
	    VIEW=$$view $(LAYOUT) flow/views.tcl > $(LOGS)/views_$$view.log 2>&1 \
	        || { tail -n 30 $(LOGS)/views_$$view.log; exit 1; }; \
	done
	@$(PYTHON_EXE) flow/lef_outline.py --lef $(BUILD)/views/kura_fcrx_box.lef --def $(BUILD)/final/kura_fcrx.def \
	    --out $(BUILD)/views/kura_fcrx.lef
	@rm -f $(BUILD)/views/kura_fcrx_box.lef
	@cp -f $(BUILD)/final/kura_fcrx.gds $(BUILD)/views/
	@scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(BUILD)/final/kura_fcrx.def \
	    --table $(BUILD)/views/kura_fcrx_slices.tsv
	@$(PYTHON_EXE) flow/views_manifest.py --dir $(BUILD)/views --out $(BUILD)/views/manifest.tsv $(VIEWS_LISTED)
views: $(BUILD)/views/kura_fcrx_ff.lib

# the views read back in fresh sessions of the layout tool and the timer
views-readback: $(BUILD)/views/kura_fcrx_ff.lib
	@LAYOUT="$(LAYOUT)" scripts/views_readback.sh $(BUILD)/views

# the project's own checks of the final layout
clock-report: $(BUILD)/eco/kura_fcrx.gds
	@status=0; for mode in func shift; do \
	    MODE=$$mode $(LAYOUT) scripts/clock_report.tcl > $(LOGS)/clock_report_$$mode.log 2>&1 || status=1; \
	    grep "^clock-report:" $(LOGS)/clock_report_$$mode.log; \
	done; exit $$status

vt-share: $(BUILD)/eco/kura_fcrx.gds
	@$(LAYOUT) scripts/vt_share.tcl > $(LOGS)/vt_share.log 2>&1; status=$$?; \
	    grep "^vt-share:" $(LOGS)/vt_share.log; exit $$status

scan-shift: $(BUILD)/eco/kura_fcrx.gds
	@scripts/scan_shift --netlist $(BUILD)/final/kura_fcrx.v --chains $(BUILD)/scan_chains.json --work $(BUILD)/scan_shift

reset-x: $(BUILD)/eco/kura_fcrx.gds
	@FOUR_STATE_SIMULATE="$(FOUR_STATE_SIMULATE)" FOUR_STATE_TOP="$(FOUR_STATE_TOP)" \
	    scripts/reset_x --netlist $(BUILD)/final/kura_fcrx.v --work $(BUILD)/reset_x

backend-checks: clock-report vt-share scan-shift reset-x

# the same checks, each run on bad copies of the final layout's inputs and required to fail
backend-selftest: $(BUILD)/eco/kura_fcrx.gds
	@LAYOUT="$(LAYOUT)" FOUR_STATE_SIMULATE="$(FOUR_STATE_SIMULATE)" FOUR_STATE_TOP="$(FOUR_STATE_TOP)" \
	    tests/checks/selftest.py backend --build $(BUILD) --work $(BUILD)/selftest
