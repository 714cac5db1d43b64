# Routing congestion map
#
# Included by flow/backend.mk after BUILD and LOGS. The map reads the route stage's guides,
# its globally routed DEF and its log as they stand and rebuilds nothing. For another run:
#   make congestion-map ROUTE_DIR=DIR ROUTE_LOG=DIR/route.log

ROUTE_DIR ?= $(BUILD)/route
ROUTE_LOG ?= $(LOGS)/route.log
CONGESTION_DIR ?= $(ROUTE_DIR)/congestion
PYTHON_EXE ?= python3

.PHONY: congestion-map

congestion-map:
	@mkdir -p $(CONGESTION_DIR) $(LOGS)
	@$(PYTHON_EXE) scripts/congestion_map.py $(ROUTE_DIR)/route.guide $(ROUTE_DIR)/$(PRODUCT)_global.def \
	    --route-log $(ROUTE_LOG) --out $(CONGESTION_DIR)/congestion > $(LOGS)/congestion_map.log 2>&1; status=$$?; \
	    [ $$status -eq 0 ] || { tail -n 5 $(LOGS)/congestion_map.log; exit 1; }
	@cat $(CONGESTION_DIR)/congestion.txt
	@echo "congestion-map: $(CONGESTION_DIR)/congestion.png, .tsv and .txt"
