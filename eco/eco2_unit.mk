# ECO 2 (release 2.2): window table timing and RTL comparison on patched copies

ECO2_REFERENCE ?= ac855f7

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

.PHONY: eco2-rtl-compare eco2-rtl-compare-selftest eco2-window-timing
