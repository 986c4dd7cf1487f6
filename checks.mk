include tools/checks.mk

CHECKS_DIR ?= build/checks
export FLOW_HOME

# CELL MIX
LAYOUT ?= $(RESULTS_DIR)/5_detail_place.def
HOLD_PREFIX ?= hold
cell-check:
	python3 scripts/check_cells.py $(LAYOUT) --lef $(SC_LEF) $(ADDITIONAL_LEFS) $(foreach prefix,$(HOLD_PREFIX),--hold-prefix $(prefix))

# SPARE CELLS
# The spare islands, the revision ties and their partners of a placed or routed layout, against the
# island list that the placement stage wrote. The picture draws A0's islands over its cells.
SPARE_LIST ?= $(REPORTS_DIR)/4_spares.rpt
SPARES_PICTURE ?= $(if $(filter sce_slice,$(LEVEL)),doc/images/sce_slice_spares.png,$(RESULTS_DIR)/sce_slice_spares.png)
spare-check:
	python3 scripts/check_spares.py $(LAYOUT) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --islands $(SPARE_LIST)

spares_picture:
	python3 scripts/check_spares.py $(LAYOUT) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --islands $(SPARE_LIST) \
	  --picture $(SPARES_PICTURE)

# RESET X CHECK
XCHECK_FILES = $(RTL_FILES) tb/fakeram_256x128.sv -f tests/unit/asap7_cells.f tests/reset_xcheck_tb.sv
xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(call four_state_sim,$(XCHECK_FILES),reset_xcheck_tb,$(CHECKS_DIR)/xcheck/sim.log); status=$$?; \
	  grep -E 'XCHECK|reset_xcheck:' $(CHECKS_DIR)/xcheck/sim.log; exit $$status

# SCAN SHIFT
# NETLIST is the synthesized netlist, which has no scan, unless it is given on the command line.
SCAN_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(RESULTS_DIR)/5_detail_place.v)
SCAN_DIR = $(CHECKS_DIR)/scan
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_FILES = $(CELL_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(SCAN_DIR)/vt_cells.v \
  tb/fakeram_256x128.sv $(SCAN_NETLIST) $(SCAN_DIR)/scan_shift_tb.sv
scan-check:
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(CELL_MODELS) tb/fakeram_256x128.sv --out $(SCAN_DIR)
	python3 scripts/gen_scan_tb.py $(SCAN_DIR)/chains.json --models $(CELL_MODELS) --out $(SCAN_DIR)
	$(call netlist_sim,$(SCAN_FILES),scan_shift_tb,$(SCAN_DIR)/sim.log); status=$$?; \
	  grep -E '^chain [0-9]+:|SCAN' $(SCAN_DIR)/sim.log; exit $$status

.PHONY: cell-check spare-check spares_picture xcheck scan-check
