# ECO 2: testbench runs of the patched copy and the WINDOW reset sweep

ECO2_V21 := build/eco2/v21

# every testbench run of the copy with both patches, in the simulator
eco2-bench-runs: $(ECO2_SRC)/design.json
	@SIMULATE="$(SIMULATE)" scripts/bench_runs.py --design $(ECO2_SRC)/design.json --work build/eco2/bench_runs

# the sweep on release 2.1's RTL, which it must reject, with the extractor state at every point
eco2-sweep-21:
	@eco/copy_sources.sh $(ECO2_V21) eco/eco2_tb.patch
	@SIMULATE="$(SIMULATE)" tests/window_sweep/run.py --copy $(ECO2_V21) --work build/eco2/sweep_21 --expect-fail

# the sweep on the patched copy, with the extractor state at every point
eco2-sweep-coverage: $(ECO2_SRC)/design.json
	@SIMULATE="$(SIMULATE)" tests/window_sweep/run.py --copy $(ECO2_SRC) --work build/eco2/sweep_22

# hand-made faults in 2.2's window buffer, each of which the sweep must reject
ECO2_VARIANTS := $(sort $(wildcard tests/window_sweep/variants/*.patch))
eco2-sweep-variants:
	@test -n "$(ECO2_VARIANTS)" || { echo "eco2-sweep-variants: no variant in tests/window_sweep/variants"; exit 1; }
	@status=0; for variant in $(ECO2_VARIANTS); do \
	    name=$$(basename $$variant .patch); \
	    echo "variant $$name"; \
	    eco/copy_sources.sh build/eco2/variant_$$name eco/eco2_rtl.patch $$variant eco/eco2_tb.patch || { status=1; continue; }; \
	    SIMULATE="$(SIMULATE)" tests/window_sweep/run.py --copy build/eco2/variant_$$name \
	        --work build/eco2/sweep_$$name --expect-fail --coverage report || status=1; \
	done; exit $$status

.PHONY: eco2-bench-runs eco2-sweep-21 eco2-sweep-coverage eco2-sweep-variants
