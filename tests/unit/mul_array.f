rtl/sce_pkg.sv
rtl/sce_mul31.sv
rtl/sce_clock_gate.sv
rtl/sce_mul_array.sv
tests/unit/mul_array_tb.sv
