# ECO 1 and release 1.1: the port handshakes fall at clock edges
#
# Included by the Makefile after flow/backend.mk. Release 1.0 is built and signed as before;
# this part applies the ECO to 1.0's routed database (build/flow/final) and builds 1.1 in
# build/eco1. The RTL, testbench and constraint changes are patches that are applied to a
# copy in build/eco1/src; rtl/, tb/, constraints/ and flow/ stay as release 1.0 has them.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_KEYS := $(ECO1)/keys
ECO1_LOGS := $(ECO1)/logs
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_VIEWS_LISTED := kura_fcrx.gds=eco1 kura_fcrx.lef=views_func+lef_outline kura_fcrx.v=views_func \
                     kura_fcrx_func.sdc=views_func kura_fcrx_shift.sdc=views_shift \
                     kura_fcrx_ss.lib=views_ss kura_fcrx_ss.spef=views_ss kura_fcrx_ff.lib=views_ff \
                     kura_fcrx_ff.spef=views_ff kura_fcrx_slices.tsv=slice_report

.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-views-readback eco1-function eco1-ci eco1-checks eco1-equivalence eco1-signoff eco1-paths eco1-integration-figures

$(ECO1_KEYS)/%.key: FORCE
	@scripts/content_key.sh $@ $(filter-out FORCE,$^)

# the patched copy of the sources, with its constraints sourcing each other in the copy
# and a design description whose files are the copy's
$(ECO1_KEYS)/src.key: $(ECO1_PATCHES) eco/copy_sources.sh design.json $(RTL) $(wildcard tb/*.sv) $(CONSTRAINTS)
$(ECO1_SRC)/design.json: $(ECO1_KEYS)/src.key
	@eco/copy_sources.sh $(ECO1_SRC) $(ECO1_PATCHES)
eco1-src: $(ECO1_SRC)/design.json

# synthesis of the patched RTL: the netlist that the ECO's equivalence check compares
$(ECO1_KEYS)/synth.key: $(ECO1_KEYS)/src.key tools/synth.tcl
$(ECO1)/synth/kura_fcrx.v: $(ECO1_KEYS)/synth.key | $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1)/synth $(ECO1_LOGS)
	@echo "synthesis: release 1.1, $(words $(ECO1_RTL)) RTL files"
	@$(SYNTHESIZE) $(ECO1)/synth $(ECO1_SRC)/constraints/func.sdc $(ECO1_RTL) > $(ECO1_LOGS)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_LOGS)/synth.log; exit 1; }
eco1-synth: $(ECO1)/synth/kura_fcrx.v

# the ECO on 1.0's routed database, then the GDS
$(ECO1_KEYS)/eco1.key: $(ECO1_KEYS)/src.key $(KEYS)/eco.key $(BACKEND_COMMON) eco/eco1.tcl eco/settings.tcl flow/settings/eco.tcl
$(ECO1)/final/kura_fcrx.gds: $(ECO1_KEYS)/eco1.key | $(ECO1_SRC)/design.json $(BUILD)/eco/kura_fcrx.gds
	@mkdir -p $(ECO1_LOGS) $(ECO1)/final
	@echo "layout: eco/eco1.tcl"
	@ECO1_SRC=$(ECO1_SRC) ECO1_OUT=$(ECO1)/final $(LAYOUT) eco/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 \
	    || { tail -n 30 $(ECO1_LOGS)/eco1.log; exit 1; }
	@grep -h "^eco1:" $(ECO1_LOGS)/eco1.log
	@echo "gds: $@"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO1)/final/kura_fcrx.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram.*|fakeregfile.*' \
	    --out $@ > $(ECO1_LOGS)/eco1_gds.log 2>&1 || { tail -n 20 $(ECO1_LOGS)/eco1_gds.log; exit 1; }
eco1: $(ECO1)/final/kura_fcrx.gds

# hand-off views of release 1.1, written by release 1.0's view script in a folder whose links
# point it at 1.1's layout and constraints
ECO1_VIEWS_RUN := $(ECO1)/views_run
$(ECO1_KEYS)/views.key: $(ECO1_KEYS)/eco1.key $(BACKEND_COMMON) flow/views.tcl flow/settings/finish.tcl flow/lef_outline.py \
                        flow/views_manifest.py scripts/slice_report.py
$(ECO1)/views/kura_fcrx_ff.lib: $(ECO1_KEYS)/views.key | $(ECO1)/final/kura_fcrx.gds
	@rm -rf $(ECO1_VIEWS_RUN) $(ECO1)/views
	@mkdir -p $(ECO1_VIEWS_RUN)/build/flow $(ECO1)/views $(ECO1_LOGS)
	@ln -s $(CURDIR)/flow $(ECO1_VIEWS_RUN)/flow
	@ln -s $(CURDIR)/$(ECO1_SRC)/constraints $(ECO1_VIEWS_RUN)/constraints
	@ln -s $(CURDIR)/$(ECO1) $(ECO1_VIEWS_RUN)/build/eco1
	@ln -s $(CURDIR)/$(ECO1)/final $(ECO1_VIEWS_RUN)/build/flow/final
	@ln -s $(CURDIR)/$(ECO1)/views $(ECO1_VIEWS_RUN)/build/flow/views
	@for view in func shift ss ff; do \
	    echo "views: release 1.1, $$view"; \
	    (cd $(ECO1_VIEWS_RUN) && VIEW=$$view $(LAYOUT) flow/views.tcl) > $(ECO1_LOGS)/views_$$view.log 2>&1 \
	        || { tail -n 30 $(ECO1_LOGS)/views_$$view.log; exit 1; }; \
	done
	@$(PYTHON_EXE) flow/lef_outline.py --lef $(ECO1)/views/kura_fcrx_box.lef --def $(ECO1)/final/kura_fcrx.def \
	    --out $(ECO1)/views/kura_fcrx.lef
	@rm -f $(ECO1)/views/kura_fcrx_box.lef
	@cp -f $(ECO1)/final/kura_fcrx.gds $(ECO1)/views/
	@scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(ECO1)/final/kura_fcrx.def \
	    --table $(ECO1)/views/kura_fcrx_slices.tsv
	@$(PYTHON_EXE) flow/views_manifest.py --dir $(ECO1)/views --out $(ECO1)/views/manifest.tsv $(ECO1_VIEWS_LISTED)
eco1-views: $(ECO1)/views/kura_fcrx_ff.lib

# the views of release 1.1 read back, against 1.1's sign-off run
ECO1_SIGNOFF := build/signoff/kura_fcrx_eco1
eco1-views-readback: $(ECO1)/views/kura_fcrx_ff.lib
	@LAYOUT="$(LAYOUT)" BUILD=$(ECO1) SIGNOFF_REPORT=$(ECO1_SIGNOFF)/report.json \
	    SIGNOFF_PARASITICS=$(ECO1_SIGNOFF)/parasitics scripts/views_readback.sh $(ECO1)/views

# the reset-to-output delays in func mode of each release, on its sign-off parasitics
reset-to-ports:
	@mkdir -p $(ECO1_LOGS)
	@for release in 1.0 1.1; do for corner in ss ff; do \
	    if [ $$release = 1.0 ]; then db=$(BUILD)/final/kura_fcrx.odb; sdc=constraints/func.sdc; run=build/signoff/kura_fcrx; \
	    else db=$(ECO1)/final/kura_fcrx.odb; sdc=$(ECO1_SRC)/constraints/func.sdc; run=$(ECO1_SIGNOFF); fi; \
	    echo "reset-to-ports: release $$release"; \
	    CORNER=$$corner LAYOUT_DB=$$db SDC=$$sdc SPEF=$$run/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	        $(LAYOUT) scripts/reset_to_ports.tcl > $(ECO1_LOGS)/reset_to_ports_$${release}_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO1_LOGS)/reset_to_ports_$${release}_$$corner.log; exit 1; }; \
	    grep "^reset-to-ports:" $(ECO1_LOGS)/reset_to_ports_$${release}_$$corner.log | grep -v "max *none ps  min *none ps"; \
	done; done

.PHONY: reset-to-ports

# the project's own checks of release 1.1's layout
eco1-checks: $(ECO1)/views/kura_fcrx_ff.lib
	@status=0; \
	$(MAKE) --no-print-directory port-paths LOGS=$(ECO1_LOGS) NETLIST=$(ECO1)/final/kura_fcrx.v \
	    SDC=$(ECO1_SRC)/constraints/func.sdc VIEWS=$(ECO1)/views || status=1; \
	for mode in func shift; do \
	    MODE=$$mode LAYOUT_DB=$(ECO1)/final/kura_fcrx.odb CONSTRAINTS=$(ECO1_SRC)/constraints REPORT_DIR=$(ECO1)/clock_report \
	        $(LAYOUT) scripts/clock_report.tcl > $(ECO1_LOGS)/clock_report_$$mode.log 2>&1 || status=1; \
	    grep "^clock-report:" $(ECO1_LOGS)/clock_report_$$mode.log; \
	done; \
	LAYOUT_DB=$(ECO1)/final/kura_fcrx.odb $(LAYOUT) scripts/vt_share.tcl > $(ECO1_LOGS)/vt_share.log 2>&1 || status=1; \
	grep "^vt-share:" $(ECO1_LOGS)/vt_share.log; \
	scripts/scan_shift --netlist $(ECO1)/final/kura_fcrx.v --chains $(BUILD)/cts/scan_chains.json \
	    --work $(ECO1)/scan_shift || status=1; \
	FOUR_STATE_SIMULATE="$(FOUR_STATE_SIMULATE)" FOUR_STATE_TOP="$(FOUR_STATE_TOP)" \
	    scripts/reset_x --netlist $(ECO1)/final/kura_fcrx.v --work $(ECO1)/reset_x || status=1; \
	scripts/slice_report.py --sites $(BUILD)/slice_sites.tsv --def $(ECO1)/final/kura_fcrx.def || status=1; \
	scripts/check_floorplan.py --def $(ECO1)/final/kura_fcrx.def --chains $(BUILD)/cts/scan_chains.json \
	    --settings flow/settings || status=1; \
	exit $$status

# release 1.1's layout netlist proved equal to the patched RTL
# The ready flops' clear pins now come from delay_second, a register of their own clock, so
# the end of a clear meets a clock edge. The proof takes the edge as unaffected, which the
# removal checks of those pins hold in sign-off.
eco1-equivalence: $(ECO1)/final/kura_fcrx.gds $(ECO1)/synth/kura_fcrx.v
	$(EQUIVALENCE_SETTLED_CLEARS) $(ECO1)/final/kura_fcrx.odb $(ECO1)/synth/stages $(realpath build)/eco1/equivalence $(ECO1_RTL)

# whole sign-off of release 1.1, then the project's own checks of it
eco1-signoff: $(ECO1)/views/kura_fcrx_ff.lib $(ECO1)/synth/kura_fcrx.v
	@status=0; \
	signoff run signoff/kura_fcrx_eco1.toml || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence || status=1; \
	$(MAKE) --no-print-directory eco1-paths || status=1; \
	$(MAKE) --no-print-directory eco1-views-readback || status=1; \
	$(MAKE) --no-print-directory reset-to-ports || status=1; \
	if [ $$status -eq 0 ]; then echo "eco1-signoff: all passed"; else echo "eco1-signoff: FAILED"; fi; \
	exit $$status

# sign-off's function checks on release 1.1's patched sources (ECO1_CHECKS=... to choose)
ECO1_CHECKS ?= lock,design,bench,coverage,mutants
eco1-function: $(ECO1_SRC)/design.json
	signoff run signoff/kura_fcrx_eco1.toml --only $(ECO1_CHECKS) --out build/signoff/eco1_function

# the testbench of release 1.1 on its patched sources, as CI runs it
eco1-ci: $(ECO1_SRC)/design.json
	signoff run signoff/kura_fcrx_eco1.toml --only design,bench --out build/signoff/eco1_ci

# the ECO's new paths on 1.1's sign-off parasitics (E2): setup and hold, recovery and removal
eco1-paths: $(ECO1)/final/kura_fcrx.gds
	@mkdir -p $(ECO1_LOGS)
	@status=0; for corner in ss ff; do \
	    CORNER=$$corner LAYOUT_DB=$(ECO1)/final/kura_fcrx.odb SDC=$(ECO1_SRC)/constraints/func.sdc \
	        SPEF=$(ECO1_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	        $(LAYOUT) eco/paths.tcl > $(ECO1_LOGS)/paths_$$corner.log 2>&1 || status=1; \
	    grep "^eco1-paths:" $(ECO1_LOGS)/paths_$$corner.log || tail -n 20 $(ECO1_LOGS)/paths_$$corner.log; \
	done; exit $$status

# the integration notes' figures for release 1.1, by the same script in the linked folder
eco1-integration-figures: $(ECO1)/views/kura_fcrx_ff.lib
	@mkdir -p $(ECO1_VIEWS_RUN)/build/flow/reports $(ECO1_VIEWS_RUN)/build/flow/logs
	@ln -sfn $(CURDIR)/scripts $(ECO1_VIEWS_RUN)/scripts
	@ln -sfn $(CURDIR)/signoff $(ECO1_VIEWS_RUN)/signoff
	@ln -sfn $(CURDIR)/build/signoff $(ECO1_VIEWS_RUN)/build/signoff
	@cd $(ECO1_VIEWS_RUN) && RUN=$(INTEGRATION_RUN) SIGNOFF_RUN=$(ECO1_SIGNOFF) $(LAYOUT) scripts/integration_figures.tcl \
	    > $(CURDIR)/$(ECO1_LOGS)/integration_figures.log 2>&1; status=$$?; \
	    grep -h "^integration:" $(CURDIR)/$(ECO1_LOGS)/integration_figures.log; \
	    [ $$status -eq 0 ] || { tail -n 20 $(CURDIR)/$(ECO1_LOGS)/integration_figures.log; exit 1; }
	@echo "integration: tables in $(ECO1_VIEWS_RUN)/build/flow/reports"
