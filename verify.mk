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
	$(MAKE) pass-time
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

# PASS TIME
# Two back-to-back passes of 1,024 records and 16 phases for every table, on the level's RTL at its
# clk period. The testbench reads tests/cases/workload below its working folder, so each table runs in
# a folder of its own and gets every source by its full path. The clock gate needs the kit's cell
# models, which the design file's bench section leaves out. A simulation that fails leaves its exit
# status for the report, so the other tables still run.
PASS_TIME_DIR = build/pass_time/$(LEVEL)
PASS_TIME_TABLES = AND OR XOR EQ LTU
PASS_TIME_JOBS ?= 2
PASS_TIME_PENDING ?= tb/pending
design_field = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_FILE)")); print($(1))')
PASS_TIME_PERIOD = $(call design_field,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))
PASS_TIME_BENCH = $(call design_field," ".join(design["bench"]["files"]))
PASS_TIME_SOURCES = $(abspath $(RTL_FILES)) -f $(abspath tests/unit/asap7_cells.f) $(abspath $(PASS_TIME_BENCH))

pass-time:
	rm -rf $(PASS_TIME_DIR)
	$(MAKE) --no-print-directory -j $(PASS_TIME_JOBS) $(foreach table,$(PASS_TIME_TABLES),$(PASS_TIME_DIR)/$(table)/status)
	python3 scripts/pass_time.py --level $(LEVEL) --period-ns $(PASS_TIME_PERIOD) --runs $(PASS_TIME_DIR) \
	  --pending $(PASS_TIME_PENDING) $(PASS_TIME_TABLES)

$(PASS_TIME_DIR)/%/status:
	@mkdir -p $(@D)
	python3 model/gen_cases.py --throughput $* $(@D)/tests/cases/workload > $(@D)/case.log 2>&1 \
	  || { cat $(@D)/case.log; exit 1; }
	@start=$$(date +%s%N); \
	$(call bench_sim,$(@D),$(call design_field,design["bench"]["timescale"]),$(PASS_TIME_SOURCES) \
	  +test=workload +period_ns=$(PASS_TIME_PERIOD),$(call design_field,design["bench"]["top"]),$(@D)/sim.log); \
	status=$$?; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(@D)/wall_ms; \
	echo $$status > $@; \
	echo "$* simulated, exit status $$status, $(@D)/sim.log"

.PHONY: pass-time
