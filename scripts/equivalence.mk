# Negative controls of the equivalence check
#
# Included by the Makefile after BUILD, RTL and tools/tools.mk. The controls read their inputs
# as they stand and rebuild nothing. For another layout, from the project root:
#   make equivalence-negative EQUIVALENCE_DATABASE=DIR/kura_fcrx.odb EQUIVALENCE_STAGES=DIR/stages
# NEGATIVE_KIND=none and NEGATIVE_PATCH=none plant no fault, and the controls must then fail.

EQUIVALENCE_DATABASE ?= $(BUILD)/final/$(PRODUCT).odb
EQUIVALENCE_STAGES ?= $(BUILD)/synth/stages
EQUIVALENCE_RTL ?= $(RTL)
NEGATIVE_DIR ?= $(realpath build)/$(notdir $(BUILD))/equivalence_negative

# the netlist control: one register stage from its output port
NEGATIVE_KIND ?= d_inverted
NEGATIVE_AT ?= $(CORE_PATH)u_axil.arready_q*
NEGATIVE_POINT ?= s_axil_arready

# the RTL control
NEGATIVE_PATCH ?= tests/equivalence/awready_fault.patch
NEGATIVE_RTL_POINT ?= s_axil_awready
NEGATIVE_RTL := $(addprefix $(NEGATIVE_DIR)/rtl_fault/rtl/,$(notdir $(EQUIVALENCE_RTL)))

.PHONY: equivalence-negative equivalence-negative-netlist equivalence-negative-rtl equivalence-negative-inputs

equivalence-negative: equivalence-negative-netlist equivalence-negative-rtl
	@echo "equivalence-negative: both planted faults refuted"

equivalence-negative-inputs:
	@test -n "$(realpath build)" || { echo "equivalence-negative: FAIL build/ is missing"; exit 1; }
	@for input in $(EQUIVALENCE_DATABASE) $(EQUIVALENCE_STAGES) $(EQUIVALENCE_RTL) $(filter-out none,$(NEGATIVE_PATCH)); do \
	    test -e $$input || { echo "equivalence-negative: FAIL missing $$input"; exit 1; }; \
	done

# plant the fault in a copy of the database, then prove it against the RTL
equivalence-negative-netlist: equivalence-negative-inputs
	@mkdir -p $(NEGATIVE_DIR)
	@echo "equivalence-negative: $(NEGATIVE_KIND) at $(NEGATIVE_AT) in a copy of $(EQUIVALENCE_DATABASE)"
	@DB_FILE=$(EQUIVALENCE_DATABASE) FAULT_DB=$(NEGATIVE_DIR)/faulted.odb FAULT_KIND=$(NEGATIVE_KIND) \
	    FAULT_AT='$(NEGATIVE_AT)' $(LAYOUT) tests/equivalence/plant_fault.tcl > $(NEGATIVE_DIR)/plant_fault.log 2>&1 \
	    || { tail -n 20 $(NEGATIVE_DIR)/plant_fault.log; exit 1; }
	@grep "^plant-fault:" $(NEGATIVE_DIR)/plant_fault.log
	@$(EQUIVALENCE_REFUTE) $(NEGATIVE_POINT) $(NEGATIVE_DIR)/faulted.odb $(EQUIVALENCE_STAGES) \
	    $(NEGATIVE_DIR)/netlist $(EQUIVALENCE_RTL)

# patch a copy of the RTL, then prove the unchanged database against it
equivalence-negative-rtl: equivalence-negative-inputs
	@rm -rf $(NEGATIVE_DIR)/rtl_fault
	@mkdir -p $(NEGATIVE_DIR)/rtl_fault/rtl
	@cp $(EQUIVALENCE_RTL) $(NEGATIVE_DIR)/rtl_fault/rtl/
	@echo "equivalence-negative: $(NEGATIVE_PATCH) on a copy of the RTL"
	@[ "$(NEGATIVE_PATCH)" = none ] || { \
	    patch -p1 --forward --no-backup-if-mismatch -d $(NEGATIVE_DIR)/rtl_fault < $(NEGATIVE_PATCH) \
	        > $(NEGATIVE_DIR)/rtl_fault/patch.log 2>&1 && ! grep -q 'offset\|fuzz' $(NEGATIVE_DIR)/rtl_fault/patch.log; } \
	    || { cat $(NEGATIVE_DIR)/rtl_fault/patch.log; echo "equivalence-negative: FAIL the patch does not apply cleanly"; exit 1; }
	@$(EQUIVALENCE_REFUTE) $(NEGATIVE_RTL_POINT) $(EQUIVALENCE_DATABASE) $(EQUIVALENCE_STAGES) \
	    $(NEGATIVE_DIR)/rtl $(NEGATIVE_RTL)

# the final layout's netlist against the RTL
.PHONY: final-equivalence
final-equivalence: $(BUILD)/eco/$(PRODUCT).gds
	$(EQUIVALENCE) $(BUILD)/final/$(PRODUCT).odb $(BUILD)/synth/stages $(realpath build)/$(notdir $(BUILD))/final_equivalence $(RTL)
