include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml"]
name = "jet_finder_eco-$variant"
design = "build/eco/source/design.json"

[vars]
variant = "reva"

[files]
synth = "build/eco/synth/jet_finder.v"
def = "build/eco/layout/$variant/final.def"
gds = "build/eco/layout/$variant/final.gds"
