# Laatzen-SPF sign-off configuration (implementation side)
include = "signoff/spf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/spf.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
