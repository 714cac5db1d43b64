# ECO 2 (release 2.2): unit tests on patched copies

# the register test on the patched RTL, and each variant in eco/eco2_unit_variants failing it
eco2-unit:
	@eco/eco2_unit.sh build/eco2/unit

# the same, then every unit test of 'make unit' on the patched copy
eco2-unit-all:
	@SIMULATE="$(SIMULATE)" eco/eco2_unit.sh build/eco2/unit all

.PHONY: eco2-unit eco2-unit-all
