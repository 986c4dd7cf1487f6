# B1 LAYOUT
# B1 is a metal-only revision of B0's layout. The logic part writes B1_PATCHED_DEF, B0's final DEF with
# the new connections and with no wiring on the changed nets, and B1_NETS, the changed nets one a line.
# These targets route those nets with every other wire held, and check the result against B0.
ifeq ($(LEVEL),sce_slice)
B1_DIR ?= build/b1
B1_FINAL = $(B1_DIR)/final
B1_HELD = $(B1_DIR)/held
B1_START_DEF ?= $(B0_DIR)/final/sce_slice_b0.def
B1_START_GDS ?= $(B0_DIR)/final/sce_slice_b0.gds
B1_PATCHED_DEF ?= $(B1_DIR)/sce_slice_b1_patched.def
B1_NETS ?= $(B1_DIR)/changed_nets.txt
B1_SIGNOFF_CONFIG ?= signoff/sce_slice_b1.toml

# STAND-IN CHANGE
# A trial of these targets without the logic part: the nets listed in B1_STANDIN_NETS lose their wiring
# in a copy of B0's DEF, which then stands in for the patched DEF.
ifdef B1_STANDIN_NETS
$(B1_PATCHED_DEF): $(B1_START_DEF) $(B1_STANDIN_NETS) scripts/held_route.py
	@mkdir -p $(B1_DIR)
	python3 scripts/held_route.py strip --start $(B1_START_DEF) --nets $(B1_STANDIN_NETS) --out $@

$(B1_NETS): $(B1_STANDIN_NETS)
	@mkdir -p $(B1_DIR)
	cp $< $@
endif

# SCRATCH LAYOUT
# Every net but the changed ones becomes special wiring. The router reads the patched DEF once on its
# own, so that its reading of the held wiring can be compared with its reading of the scratch DEF.
$(B1_HELD)/scratch.def: $(B1_PATCHED_DEF) $(B1_NETS) scripts/held_route.py
	@mkdir -p $(B1_HELD)
	python3 scripts/held_route.py scratch --patched $(B1_PATCHED_DEF) --nets $(B1_NETS) --lef $(TECH_LEF) --out $@

$(B1_HELD)/patched_shapes.txt: $(B1_PATCHED_DEF) eco/held_shapes.tcl eco/held_dump.tcl
	@mkdir -p $(B1_HELD) $(B1_DIR)/logs
	HELD_DEF=$(B1_PATCHED_DEF) HELD_SHAPES=$@ $(call held_session,held_shapes,$(B1_DIR)/logs/held_shapes.log)

# HELD ROUTE
# B1_TOP_LAYER, where given, keeps the changed nets at or under that layer; the flow's top is M7.
B1_TOP_LAYER ?=
$(B1_HELD)/routed.def: $(B1_HELD)/scratch.def $(B1_NETS) eco/held_route.tcl eco/held_dump.tcl
	@mkdir -p $(B1_DIR)/logs
	HELD_SCRATCH_DEF=$(B1_HELD)/scratch.def HELD_NETS=$(B1_NETS) HELD_ROUTED_DEF=$@ HELD_REPORTS_DIR=$(B1_HELD) \
	  HELD_TOP_LAYER=$(B1_TOP_LAYER) $(call held_session,held_route,$(B1_DIR)/logs/held_route.log)

# SPLICE AND CHECK
# The held wiring must have entered the router as the patched DEF holds it and left it unchanged. The
# final DEF is the patched one with the changed nets' new wiring, and only those nets may differ from B0.
$(B1_FINAL)/sce_slice_b1.def: $(B1_HELD)/routed.def $(B1_HELD)/patched_shapes.txt scripts/check_held_route.py
	@mkdir -p $(B1_FINAL)
	python3 scripts/held_route.py shapes --expected $(B1_HELD)/patched_shapes.txt --found $(B1_HELD)/held_before.txt \
	  --nets $(B1_NETS)
	python3 scripts/held_route.py shapes --expected $(B1_HELD)/held_before.txt --found $(B1_HELD)/held_after.txt \
	  --nets $(B1_NETS)
	python3 scripts/held_route.py splice --patched $(B1_PATCHED_DEF) --routed $(B1_HELD)/routed.def --nets $(B1_NETS) \
	  --out $@
	python3 scripts/check_held_route.py $(B1_START_DEF) $@ --nets $(B1_NETS) --patched $(B1_PATCHED_DEF) $(if $(wildcard $(B1_DIR)/renamed.txt),--renamed $(B1_DIR)/renamed.txt)

b1-route: $(B1_FINAL)/sce_slice_b1.def

b1-held-check:
	python3 scripts/check_held_route.py $(B1_START_DEF) $(B1_FINAL)/sce_slice_b1.def --nets $(B1_NETS) --patched $(B1_PATCHED_DEF) $(if $(wildcard $(B1_DIR)/renamed.txt),--renamed $(B1_DIR)/renamed.txt)

# GDS
# The DEF is streamed from the final folder, beside B0's layout in its own.
$(B1_FINAL)/sce_slice_b1.gds: $(B1_FINAL)/sce_slice_b1.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(CELL_GDS) \
	  --def $< --out $@ > $(B1_DIR)/logs/gds.log 2>&1

b1-gds: $(B1_FINAL)/sce_slice_b1.gds

# MASKS
# B1_REGION (x0 y0 x1 y1 in um), where given, bounds every change.
b1-masks: $(B1_FINAL)/sce_slice_b1.gds
	@mkdir -p $(B1_DIR)/reports
	$(PYTHON_EXE) scripts/compare_masks.py $(B1_START_GDS) $< --out $(B1_DIR)/reports/masks.rpt \
	  $(if $(B1_REGION),--region $(B1_REGION))

# DRC WINDOWS
# Sign-off's drc checks a draw of the 10 um windows, which --seed changes. Draws are taken seed after seed
# until every window that the changed nets cross has been checked; a run kept from an earlier call counts
# if it is newer than the GDS. The table lists what each seed added.
B1_DRC_SEEDS ?= $(shell seq 0 19)
B1_DRC_OUT ?= build/signoff/b1_drc_seed_
B1_DRC_CORES ?= $(THREADS)
B1_DRC_REPORT = $(B1_DIR)/reports/drc_windows
b1-drc-windows: $(B1_FINAL)/sce_slice_b1.gds
	@mkdir -p $(B1_DIR)/reports $(B1_DIR)/logs
	@runs=""; \
	for seed in $(B1_DRC_SEEDS); do \
	  out=$(B1_DRC_OUT)$$seed; \
	  if [ ! $$out/report.json -nt $< ]; then \
	    echo "signoff run $(B1_SIGNOFF_CONFIG) --only drc --seed $$seed --out $$out"; \
	    env -u SCE_MODE signoff run $(B1_SIGNOFF_CONFIG) --only drc --seed $$seed --out $$out -j $(B1_DRC_CORES) \
	      > $(B1_DIR)/logs/drc_seed_$$seed.log 2>&1; \
	    status=$$?; tail -n 1 $(B1_DIR)/logs/drc_seed_$$seed.log; \
	    [ $$status -le 1 ] || exit $$status; \
	  fi; \
	  runs="$$runs --run $$seed=$$out"; \
	  $(PYTHON_EXE) scripts/drc_windows.py --def $(B1_FINAL)/sce_slice_b1.def --gds $< --nets $(B1_NETS) $$runs \
	    --table $(B1_DRC_REPORT).tsv --cache $(B1_DRC_REPORT).json > $(B1_DRC_REPORT).rpt; \
	  status=$$?; tail -n 2 $(B1_DRC_REPORT).rpt; \
	  [ $$status -eq 0 ] && { cat $(B1_DRC_REPORT).tsv; exit 0; }; \
	  [ $$status -eq 2 ] || exit $$status; \
	done; \
	echo "changed-net windows are still unchecked after seeds $(B1_DRC_SEEDS)" >&2; exit 1

.PHONY: b1-route b1-held-check b1-gds b1-masks b1-drc-windows
else
b1-route b1-held-check b1-gds b1-masks b1-drc-windows:
	@echo "B1 is a revision of B0: make $@ with LEVEL=sce_slice" >&2; exit 1

.PHONY: b1-route b1-held-check b1-gds b1-masks b1-drc-windows
endif
