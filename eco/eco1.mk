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
ECO1_PATCHES := eco/eco1_rtl.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_VIEWS_LISTED := kura_fcrx.gds=eco1 kura_fcrx.lef=views_func+lef_outline kura_fcrx.v=views_func \
                     kura_fcrx_func.sdc=views_func kura_fcrx_shift.sdc=views_shift \
                     kura_fcrx_ss.lib=views_ss kura_fcrx_ss.spef=views_ss kura_fcrx_ff.lib=views_ff \
                     kura_fcrx_ff.spef=views_ff kura_fcrx_slices.tsv=slice_report

.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-views-readback eco1-bench eco1-function eco1-checks eco1-signoff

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
