# VERIFICATION AND SIGN-OFF TARGETS

SIGNOFF_JOBS ?= 8

# MODEL AND CASES
cases:
	python3 model/gen_cases.py --out tests/cases

model-check:
	python3 model/qm31.py
	python3 model/sumcheck.py tests/cases/*/
	python3 model/sumcheck.py --challenges challenges_raw.hex tests/cases/noncanonical
	python3 model/sumcheck.py --engine python tests/cases/tables
	rm -rf build/model/cases
	python3 model/gen_cases.py --out build/model/cases
	diff -r --exclude=README.rst tests/cases build/model/cases

# BENCH
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

bench-num-mul:
	DESIGN_FILE=$(DESIGN_FILE) bash scripts/bench_num_mul.sh

# CONTINUOUS INTEGRATION
ci: model-check function-ci bench-num-mul ci-flow xcheck scan-check cell-check

.PHONY: cases model-check bench function-ci bench-num-mul ci
