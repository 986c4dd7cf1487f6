rtl/sce_sync.sv
rtl/sce_reset_sync.sv
tests/unit/reset_sync_tb.sv
