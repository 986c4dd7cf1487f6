include = "signoff/sce_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sce_slice.v"
def = "build/flow/final/sce_slice.def"
gds = "build/flow/final/sce_slice.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sce_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_slice.sdc"]

# Scan ports have no budget in the specification; these are the shift mode's own.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
