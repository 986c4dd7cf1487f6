rtl/sce_pkg.sv
rtl/sce_mul31.sv
rtl/sce_clock_gate.sv
rtl/sce_mul_array.sv
rtl/sce_prefix.sv
tests/unit/stray_challenge_tb.sv
