# =============================================================================
# aberdovey.toml
# Sign-off configuration of the Aberdovey-TDC chip
# =============================================================================

include = ["signoff/aberdovey.limits.toml", "signoff/chip.toml"]
design  = "design.json"

[vars]
bench_dir = "tb"

[files]
synth = "build/synth/aberdovey.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
