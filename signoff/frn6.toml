# Sign-off configuration of frn6, the six-lane derivative, following the implementation
include = ["signoff/frn6.limits.toml", "signoff/frn.common.toml", "signoff/frn6.power.toml"]
design = "design_frn6.json"

# The sources are step2's with six lanes as the top's default, made by 'make frn6-source'.
[files]
synth = "build/frn6/flow/synth.v"
def = "build/frn6/flow/final.def"
gds = "build/frn6/flow/final.gds"
