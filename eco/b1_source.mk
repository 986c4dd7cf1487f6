# B1 SOURCE
# B1's RTL and testbench are the released ones with the patches in eco/ applied, in a copy that every B1
# check reads. The released RTL and the locked testbench stay as they are.
B1_SOURCE = build/b1/source
B1_SIGNOFF_CONFIG = signoff/sce_slice_b1.toml

b1-source: $(B1_SOURCE)/applied
$(B1_SOURCE)/applied: $(wildcard rtl/*.sv tb/*.sv) eco/b1_rtl.patch eco/b1_tb.patch
	rm -rf $(B1_SOURCE)
	mkdir -p $(B1_SOURCE)
	cp -r rtl tb $(B1_SOURCE)/
	patch -s -d $(B1_SOURCE) -p1 < eco/b1_rtl.patch
	patch -s -d $(B1_SOURCE) -p1 < eco/b1_tb.patch
	touch $@

# B1 REFERENCE NETLIST
# The copy is synthesized as A0 is, for the equivalence check of B1's layout.
B1_DIR ?= build/b1
B1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sce_slice_b1.json"))["files"]))')
B1_NETLIST = $(B1_DIR)/synth/sce_slice.v

b1-synth: $(B1_NETLIST)
$(B1_NETLIST): LOGS_DIR = $(B1_DIR)/logs
$(B1_NETLIST): $(B1_SOURCE)/applied constraints/sce_slice.sdc tools/synth.tcl
	@mkdir -p $(B1_DIR)/logs
	$(call synthesize,$(B1_DIR)/synth constraints/sce_slice.sdc $(B1_RTL_FILES),synth)

# B1 PATCH
# The difference is mapped onto B0's spares on a copy of B0's final database. The script writes the
# patched DEF, whose changed nets have no wiring, the list of those nets and the spares that it used.
ifeq ($(LEVEL),sce_slice)
ifndef B1_STANDIN_NETS
$(B1_DIR)/signals.tcl: $(B0_FINAL)/sce_slice_b0.odb eco/b1_signals.txt scripts/b1_signals.py
	@mkdir -p $(B1_DIR)/reports
	python3 scripts/b1_signals.py $(B0_FINAL)/sce_slice_b0.v eco/b1_signals.txt --out $@ \
	  --liberty '$(LIB_DIR)/asap7sc7p5t_*_SS_*' > $(B1_DIR)/reports/signals.rpt
	cat $(B1_DIR)/reports/signals.rpt

$(B1_DIR)/sce_slice_b1_patched.def $(B1_DIR)/changed_nets.txt $(B1_DIR)/renamed.txt &: $(B0_FINAL)/sce_slice_b0.odb $(B1_DIR)/signals.tcl eco/b1.tcl $(B1_NETLIST)
	@mkdir -p $(B1_DIR)/logs $(B1_DIR)/reports
	cp $(B0_FINAL)/sce_slice_b0.odb $(B1_DIR)/b0_final.odb
	B1_START=$(B1_DIR)/b0_final.odb B1_CHANGED_NETS=$(B1_DIR)/changed_nets.txt B1_RENAMED=$(B1_DIR)/renamed.txt B1_SIGNALS=$(B1_DIR)/signals.tcl \
	  B1_SPARES_USED=$(B1_DIR)/reports/spares_used.txt B1_PATCHED_DEF=$(B1_DIR)/sce_slice_b1_patched.def \
	  B1_PATCHED_NETLIST=$(B1_DIR)/sce_slice_b1_patched.v $(call b1_patch_stage,$(B1_DIR)/logs/patch)
endif
endif

# B1 FUNCTION
# The lock, the design and the patched bench, and separately coverage and mutants of the patched copy.
b1-bench: b1-source
	signoff run $(B1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/sce_slice_b1_bench -j $(SIGNOFF_JOBS)

b1-function: b1-source
	signoff run $(B1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/sce_slice_b1_function \
	  -j $(SIGNOFF_JOBS)

.PHONY: b1-source b1-synth b1-bench b1-function

# B1 LAYOUT, PICTURE AND SIGN-OFF
# The routed DEF comes from eco/b1.mk. The netlist is the patched one, since routing changes no
# connection.
ifeq ($(LEVEL),sce_slice)
$(B1_DIR)/final/sce_slice_b1.v: $(B1_DIR)/final/sce_slice_b1.def
	cp $(B1_DIR)/sce_slice_b1_patched.v $@

B1_PICTURE ?= doc/images/sce_slice_b1_nets.png
b1-picture: $(B1_DIR)/final/sce_slice_b1.def scripts/b1_picture.py
	python3 scripts/b1_picture.py $< --nets $(B1_DIR)/changed_nets.txt --spares $(B1_DIR)/reports/spares_used.txt \
	  --out $(B1_PICTURE)

b1: $(B1_NETLIST) $(B1_DIR)/final/sce_slice_b1.gds $(B1_DIR)/final/sce_slice_b1.v

# The project's checks on B1: the clock tree on sign-off's extraction, the four-state reset run and the
# scan shift on the patched copy and netlist, the cell mix and the masks against B0. The spare check is
# not run, since B1 uses spares by design. The DRC draws over the changed nets' windows are a target of
# their own (make b1-drc-windows), since each draw is a sign-off DRC run of its own and they may take
# hours; a draw kept from an earlier call counts.
signoff-b1: b1
	env -u SCE_MODE signoff run $(B1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	$(MAKE) clock-skew CLOCK_NAME="B1, sign-off extraction" CLOCK_LAYOUT=$(B1_DIR)/final/sce_slice_b1.def \
	  SDC_FILE=$(B0_SDC) CLOCK_REPORT=$(B1_DIR)/reports/clock_skew LOGS_DIR=$(B1_DIR)/logs \
	  CLOCK_SPEF_SS=build/signoff/sce_slice_b1/parasitics/SS.spef CLOCK_SPEF_FF=build/signoff/sce_slice_b1/parasitics/FF.spef
	$(MAKE) xcheck RTL_FILES="$(B1_RTL_FILES)" CHECKS_DIR=$(B1_DIR)/checks
	$(MAKE) scan-check NETLIST=$(B1_DIR)/final/sce_slice_b1.v CHECKS_DIR=$(B1_DIR)/checks
	$(MAKE) cell-check LAYOUT=$(B1_DIR)/final/sce_slice_b1.def
	$(MAKE) b1-nets
	$(MAKE) b1-masks

.PHONY: b1 b1-picture signoff-b1
endif

# B1 CHANGED NETS ON SIGN-OFF'S EXTRACTION
ifeq ($(LEVEL),sce_slice)
b1-nets:
	B1_DEF=$(B1_DIR)/final/sce_slice_b1.def SDC_FILE=$(B0_SDC) B1_NETS=$(B1_DIR)/changed_nets.txt \
	  B1_SPEF_SS=build/signoff/sce_slice_b1/parasitics/SS.spef B1_SPEF_FF=build/signoff/sce_slice_b1/parasitics/FF.spef \
	  B1_NETS_REPORT=$(B1_DIR)/reports/changed_nets.rpt $(call b1_nets_stage,$(B1_DIR)/logs/nets.log)
	cat $(B1_DIR)/reports/changed_nets.rpt

.PHONY: b1-nets
endif
