# =============================================================================
# aberdovey_150.toml
# Sign-off configuration of the 150 MHz speed grade
# =============================================================================

include = ["signoff/aberdovey_150.limits.toml", "signoff/chip.toml"]
design  = "design.json"

[vars]
bench_dir = "tb"

[files]
synth = "build/synth/aberdovey.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
