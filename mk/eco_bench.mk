# ==============================================================================
# eco_bench.mk    release 1.1 vectors and function checks
# ==============================================================================

.PHONY: eco-cases eco-bench eco-verify

# Vectors of the 1.1 visit schedule into eco/cases
eco-cases:
	python3 model/make_cases.py --schedule 1.1

# The testbench on the patched RTL, reading eco/cases
eco-bench: eco-rtl
	signoff run signoff/scd_eco.toml --only lock,design,bench --out build/signoff/eco-bench \
	    -j $(NUM_CORES)

# Bench, coverage and mutants of release 1.1
eco-verify: eco-rtl
	signoff run signoff/scd_eco.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco-function -j $(NUM_CORES)
