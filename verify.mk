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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(LEVEL)_bench -j $(SIGNOFF_JOBS)

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)_function \
	  -j $(SIGNOFF_JOBS)

bench-num-mul:
	DESIGN_FILE=$(DESIGN_FILE) bash scripts/bench_num_mul.sh

# CONTINUOUS INTEGRATION
# A0 and the grade are checked alike, side by side, with B1's lock, design and patched bench in a third
# lane; B1's coverage and mutants run in make signoff. A0's floorplan comes first, because the grade's
# floorplan check compares against it.
CI_LANES ?= 3
ci-level:
	$(MAKE) function-ci
	$(MAKE) bench-num-mul
	$(MAKE) ci-flow
	$(MAKE) xcheck
	$(MAKE) scan-check
	$(MAKE) cell-check

ci:
	$(MAKE) -j $(CI_LANES) --output-sync=target model-check floorplan unit
	$(MAKE) -j $(CI_LANES) --output-sync=target ci-level grade-ci b1-bench

grade-ci:
	$(call other_level,sce_slice_9600) ci-level

.PHONY: cases model-check bench function-ci bench-num-mul ci-level ci grade-ci

# UNIT TESTS
# Every unit testbench runs on the simulator for A0, and those that read SCE_GRADE_9600 run again
# with it. A run passes when it exits 0 and its log has the line TEST PASS.
UNIT_TESTS = field reset_sync mul_array challenge_bound stray_challenge
UNIT_GRADE_TESTS = mul_array challenge_bound stray_challenge
UNIT_RUNS = $(UNIT_TESTS) $(addsuffix _9600,$(UNIT_GRADE_TESTS))
UNIT_ARGS ?=

unit:
	@mkdir -p build/unit
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	  test=$${run%_9600}; defines=; \
	  [ $$run = $$test ] || defines=+define+SCE_GRADE_9600=1; \
	  if FLOW_HOME=$(FLOW_HOME) $(call four_state_sim,-f tests/unit/asap7_cells.f -f tests/unit/$$test.f $$defines $(UNIT_ARGS) \
	      --timescale 1ns/1ps,$${test}_tb,build/unit/$$run.log) && grep -q '^TEST PASS' build/unit/$$run.log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run (build/unit/$$run.log)"; \
	  fi; \
	done; \
	grep -H ' worst: ' build/unit/challenge_bound.log build/unit/challenge_bound_9600.log; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: unit
