# ECO 2 (release 2.2): unit tests, window table timing and RTL comparison on patched copies

ECO2_REFERENCE ?= ac855f7

# the register test on the patched RTL, and each variant in eco/eco2_unit_variants failing it
eco2-unit:
	@eco/eco2_unit.sh build/eco2/unit

# the same, then every unit test of 'make unit' on the patched copy
eco2-unit-all:
	@SIMULATE="$(SIMULATE)" eco/eco2_unit.sh build/eco2/unit all

# release 2.1's RTL against the patched copy: the bench runs and the directed WINDOW write runs
eco2-rtl-compare: $(ECO2_SRC)/design.json
	@SIMULATE="$(SIMULATE)" scripts/rtl_compare.py --work build/eco2/rtl_compare --reference $(ECO2_REFERENCE) \
	    --candidate build/eco2/src/design.json --directed

# planted differences in the patched copy that the comparison must find
eco2-rtl-compare-selftest: $(ECO2_SRC)/design.json
	@SIMULATE="$(SIMULATE)" scripts/rtl_compare.py --work build/eco2/rtl_compare_selftest \
	    --reference $(ECO2_REFERENCE) --candidate build/eco2/src/design.json --directed --self-test

# block boundaries, weight loads and WINDOW writes in the patched copy, from the window probe
eco2-window-timing: $(ECO2_SRC)/design.json
	@SIMULATE="$(SIMULATE)" scripts/window_timing.py --work build/eco2/window_timing \
	    --design build/eco2/src/design.json --directed

.PHONY: eco2-unit eco2-unit-all eco2-rtl-compare eco2-rtl-compare-selftest eco2-window-timing
