# ECO 2 and release 2.2
#
# Included by the Makefile after flow/backend.mk. Release 2.1 is built and signed as before;
# this part applies the ECO to 2.1's routed database (build/flow/final) and builds 2.2 in
# build/eco2. The patched sources are a copy in build/eco2/src; rtl/, tb/, constraints/ and
# flow/ stay as release 2.1 has them.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_KEYS := $(ECO2)/keys
ECO2_LOGS := $(ECO2)/logs
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_CONFIG := signoff/kura_fcrx_900ps_eco2.toml
ECO2_SIGNOFF ?= build/signoff/kura_fcrx_900ps_eco2

.PHONY: eco2-src eco2-synth eco2 eco2-views eco2-views-readback eco2-checks eco2-equivalence eco2-paths eco2-signoff eco2-function

$(ECO2_KEYS)/%.key: FORCE
	@scripts/content_key.sh $@ $(filter-out FORCE,$^)

# the patched copy of the sources
$(ECO2_KEYS)/src.key: $(ECO2_PATCHES) eco/copy_sources.sh design.json $(RTL) $(wildcard tb/*.sv) $(CONSTRAINTS)
$(ECO2_SRC)/design.json: $(ECO2_KEYS)/src.key
	@eco/copy_sources.sh $(ECO2_SRC) $(ECO2_PATCHES)
eco2-src: $(ECO2_SRC)/design.json

# synthesis of the patched RTL: sign-off's reference netlist and the equivalence check's stages
$(ECO2_KEYS)/synth.key: $(ECO2_KEYS)/src.key tools/synth.tcl
$(ECO2)/synth/kura_fcrx.v: $(ECO2_KEYS)/synth.key | $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2)/synth $(ECO2_LOGS)
	@echo "synthesis: release 2.2, $(words $(ECO2_RTL)) RTL files"
	@$(SYNTHESIZE) $(ECO2)/synth $(ECO2_SRC)/constraints/func.sdc $(ECO2_RTL) > $(ECO2_LOGS)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO2_LOGS)/synth.log; exit 1; }
	@scripts/cells_by_unit.py $@ > $(ECO2)/synth/cells_by_unit.txt
eco2-synth: $(ECO2)/synth/kura_fcrx.v

# the ECO on 2.1's routed database, then the GDS
$(ECO2_KEYS)/eco2.key: $(ECO2_KEYS)/src.key $(KEYS)/eco.key $(BACKEND_COMMON) eco/eco2.tcl eco/eco2_settings.tcl \
                       flow/scan_reorder.tcl flow/settings/route.tcl flow/settings/scan.tcl flow/settings/finish.tcl
$(ECO2)/final/kura_fcrx.gds: $(ECO2_KEYS)/eco2.key | $(ECO2_SRC)/design.json $(BUILD)/eco/kura_fcrx.gds
	@mkdir -p $(ECO2_LOGS) $(ECO2)/final
	@echo "layout: eco/eco2.tcl"
	@ECO2_SRC=$(ECO2_SRC) ECO2_OUT=$(ECO2)/final ECO2_REPORTS=$(ECO2)/reports ECO2_CHAINS=$(ECO2)/scan_chains.json \
	    $(LAYOUT) eco/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/eco2.log; exit 1; }
	@grep -h "^eco2:" $(ECO2_LOGS)/eco2.log | grep -v "^eco2: \(add\|seed\|move\) "
	@echo "gds: $@"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO2)/final/kura_fcrx.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram.*|fakeregfile.*' \
	    --out $@ > $(ECO2_LOGS)/eco2_gds.log 2>&1 || { tail -n 20 $(ECO2_LOGS)/eco2_gds.log; exit 1; }
eco2: $(ECO2)/final/kura_fcrx.gds

# hand-off views of release 2.2, written by release 2.1's view script in a folder whose links
# point it at 2.2's layout and constraints
ECO2_VIEWS_RUN := $(ECO2)/views_run
ECO2_VIEWS_LISTED := kura_fcrx.gds=eco2 kura_fcrx.lef=views_func+lef_outline kura_fcrx.v=views_func \
                     kura_fcrx_func.sdc=views_func kura_fcrx_shift.sdc=views_shift \
                     kura_fcrx_ss.lib=views_ss kura_fcrx_ss.spef=views_parasitics kura_fcrx_ff.lib=views_ff \
                     kura_fcrx_ff.spef=views_parasitics kura_fcrx_slices.tsv=slice_report
$(ECO2_KEYS)/views.key: $(ECO2_KEYS)/eco2.key $(BACKEND_COMMON) flow/views.tcl flow/views_parasitics.tcl flow/settings/finish.tcl flow/lef_outline.py \
                        flow/views_manifest.py scripts/slice_report.py
$(ECO2)/views/kura_fcrx_ff.lib: $(ECO2_KEYS)/views.key | $(ECO2)/final/kura_fcrx.gds
	@rm -rf $(ECO2_VIEWS_RUN) $(ECO2)/views
	@mkdir -p $(ECO2_VIEWS_RUN)/build/flow $(ECO2)/views $(ECO2_LOGS)
	@ln -s $(CURDIR)/flow $(ECO2_VIEWS_RUN)/flow
	@ln -s $(CURDIR)/$(ECO2_SRC)/constraints $(ECO2_VIEWS_RUN)/constraints
	@ln -s $(CURDIR)/$(ECO2) $(ECO2_VIEWS_RUN)/build/eco2
	@ln -s $(CURDIR)/$(ECO2)/final $(ECO2_VIEWS_RUN)/build/flow/final
	@ln -s $(CURDIR)/$(ECO2)/views $(ECO2_VIEWS_RUN)/build/flow/views
	@echo "views: release 2.2, parasitics"
	@(cd $(ECO2_VIEWS_RUN) && openroad -no_init -no_splash -threads 4 -exit flow/views_parasitics.tcl) \
	    > $(ECO2_LOGS)/views_parasitics.log 2>&1 || { tail -n 30 $(ECO2_LOGS)/views_parasitics.log; exit 1; }
	@for view in func shift ss ff; do \
	    echo "views: release 2.2, $$view"; \
	    (cd $(ECO2_VIEWS_RUN) && VIEW=$$view $(LAYOUT) flow/views.tcl) > $(ECO2_LOGS)/views_$$view.log 2>&1 \
	        || { tail -n 30 $(ECO2_LOGS)/views_$$view.log; exit 1; }; \
	done
	@$(PYTHON_EXE) flow/lef_outline.py --lef $(ECO2)/views/kura_fcrx_box.lef --def $(ECO2)/final/kura_fcrx.def \
	    --out $(ECO2)/views/kura_fcrx.lef
	@rm -f $(ECO2)/views/kura_fcrx_box.lef
	@cp -f $(ECO2)/final/kura_fcrx.gds $(ECO2)/views/
	@scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(ECO2)/final/kura_fcrx.def \
	    --table $(ECO2)/views/kura_fcrx_slices.tsv
	@$(PYTHON_EXE) flow/views_manifest.py --dir $(ECO2)/views --out $(ECO2)/views/manifest.tsv $(ECO2_VIEWS_LISTED)
eco2-views: $(ECO2)/views/kura_fcrx_ff.lib

# the views of release 2.2 read back, against 2.2's sign-off run
eco2-views-readback: $(ECO2)/views/kura_fcrx_ff.lib
	@LAYOUT="$(LAYOUT)" BUILD=$(ECO2) SIGNOFF_REPORT=$(ECO2_SIGNOFF)/report.json \
	    SIGNOFF_PARASITICS=$(ECO2_SIGNOFF)/parasitics scripts/views_readback.sh $(ECO2)/views

# The project's own checks of release 2.2's layout, with the ECO's chain description. The
# three new flops sit in one link of a 935-flop chain, so the core chains may differ by 3.
eco2-checks: $(ECO2)/views/kura_fcrx_ff.lib $(ECO2)/synth/kura_fcrx.v
	@status=0; \
	for mode in func shift; do \
	    MODE=$$mode LAYOUT_DB=$(ECO2)/final/kura_fcrx.odb CONSTRAINTS=$(ECO2_SRC)/constraints REPORT_DIR=$(ECO2)/clock_report \
	        $(LAYOUT) scripts/clock_report.tcl > $(ECO2_LOGS)/clock_report_$$mode.log 2>&1 || status=1; \
	    grep "^clock-report:" $(ECO2_LOGS)/clock_report_$$mode.log; \
	done; \
	LAYOUT_DB=$(ECO2)/final/kura_fcrx.odb $(LAYOUT) scripts/vt_share.tcl > $(ECO2_LOGS)/vt_share.log 2>&1 || status=1; \
	grep "^vt-share:" $(ECO2_LOGS)/vt_share.log; \
	scripts/scan_shift --netlist $(ECO2)/final/kura_fcrx.v --chains $(ECO2)/scan_chains.json \
	    --work $(ECO2)/scan_shift || status=1; \
	FOUR_STATE_SIMULATE="$(FOUR_STATE_SIMULATE)" FOUR_STATE_TOP="$(FOUR_STATE_TOP)" \
	    scripts/reset_x --netlist $(ECO2)/final/kura_fcrx.v --work $(ECO2)/reset_x || status=1; \
	$(MAKE) --no-print-directory port-paths LOGS=$(ECO2_LOGS) NETLIST=$(ECO2)/final/kura_fcrx.v \
	    SDC=$(ECO2_SRC)/constraints/func.sdc VIEWS=$(ECO2)/views || status=1; \
	scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(ECO2)/final/kura_fcrx.def || status=1; \
	scripts/check_floorplan.py --def $(ECO2)/final/kura_fcrx.def --chains $(ECO2)/scan_chains.json \
	    --settings flow/settings --netlist $(ECO2)/synth/kura_fcrx.v --limits signoff/kura_fcrx_900ps.limits.toml \
	    --chain-spread 3 || status=1; \
	if [ $$status -eq 0 ]; then echo "eco2-checks: all passed"; else echo "eco2-checks: FAILED"; fi; \
	exit $$status

# release 2.2's layout netlist proved equal to the patched RTL
eco2-equivalence: $(ECO2)/final/kura_fcrx.gds $(ECO2)/synth/kura_fcrx.v
	$(EQUIVALENCE) $(ECO2)/final/kura_fcrx.odb $(ECO2)/synth/stages $(realpath build)/eco2/equivalence $(ECO2_RTL)

# the ECO's new paths on 2.2's sign-off parasitics (ECO2_PARASITICS=FOLDER for others)
ECO2_PARASITICS ?= $(ECO2_SIGNOFF)/parasitics
eco2-paths: $(ECO2)/final/kura_fcrx.gds
	@mkdir -p $(ECO2_LOGS) $(ECO2)/reports
	@status=0; for corner in ss ff; do \
	    CORNER=$$corner LAYOUT_DB=$(ECO2)/final/kura_fcrx.odb CONSTRAINTS=$(ECO2_SRC)/constraints \
	        SPEF=$(ECO2_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef REPORT=$(ECO2)/reports/paths_$$corner.rpt \
	        $(LAYOUT) eco/paths2.tcl > $(ECO2_LOGS)/paths_$$corner.log 2>&1 || status=1; \
	    grep "^eco2-paths:" $(ECO2_LOGS)/paths_$$corner.log || tail -n 20 $(ECO2_LOGS)/paths_$$corner.log; \
	done; exit $$status

# whole sign-off of release 2.2, then the project's own checks of it
eco2-signoff: $(ECO2)/views/kura_fcrx_ff.lib $(ECO2)/synth/kura_fcrx.v
	@status=0; \
	signoff run $(ECO2_CONFIG) --out $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	$(MAKE) --no-print-directory eco2-equivalence || status=1; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	$(MAKE) --no-print-directory eco2-views-readback || status=1; \
	if [ $$status -eq 0 ]; then echo "eco2-signoff: all passed"; else echo "eco2-signoff: FAILED"; fi; \
	exit $$status

# sign-off's function checks on release 2.2's patched sources, as CI runs them (ECO2_CHECKS=... to choose)
ECO2_CHECKS ?= lock,design,bench,coverage,mutants
eco2-function: $(ECO2_SRC)/design.json
	signoff run $(ECO2_CONFIG) --only $(ECO2_CHECKS) --out build/signoff/eco2_function

# the picture of release 2.2's layout for the README, drawn in the views' linked folder
eco2-picture: $(ECO2)/views/kura_fcrx_ff.lib
	@cd $(ECO2_VIEWS_RUN) && QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/$(ECO2)/final/layout_full.png \
	    openroad -no_init -exit flow/layout_picture.tcl > $(CURDIR)/$(ECO2_LOGS)/layout_picture.log 2>&1 \
	    || { tail -n 20 $(CURDIR)/$(ECO2_LOGS)/layout_picture.log; exit 1; }
	@mkdir -p doc/figures
	@convert $(ECO2)/final/layout_full.png -resize 800x -colors 32 +dither -strip doc/figures/layout.png
	@echo "picture: doc/figures/layout.png ($$(stat -c %s doc/figures/layout.png) bytes)"

.PHONY: eco2-picture
