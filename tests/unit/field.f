rtl/sce_pkg.sv
tests/unit/field_tb.sv
