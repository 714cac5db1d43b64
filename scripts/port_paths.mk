# Paths from input ports to output ports through no register
#
# Included by the Makefile after LOGS and tools/tools.mk. The check reads its inputs as they
# stand and rebuilds nothing. For another netlist, from the project root:
#   make port-paths NETLIST=DIR/kura_fcrx.v SDC=DIR/func.sdc VIEWS=DIR/views

NETLIST ?= $(BUILD)/final/$(PRODUCT).v
SDC ?= constraints/func.sdc
VIEWS ?= $(BUILD)/views
PYTHON_EXE ?= python3

.PHONY: port-paths

port-paths:
	@mkdir -p $(LOGS)
	@NETLIST=$(NETLIST) SDC=$(SDC) VIEWS=$(VIEWS) PYTHON_EXE=$(PYTHON_EXE) $(LAYOUT) scripts/port_paths.tcl \
	    > $(LOGS)/port_paths.log 2>&1; status=$$?; \
	    grep "^port-paths:" $(LOGS)/port_paths.log; \
	    [ $$status -eq 0 ] || { grep -q "^port-paths: FAIL [0-9]" $(LOGS)/port_paths.log || tail -n 20 $(LOGS)/port_paths.log; exit 1; }
