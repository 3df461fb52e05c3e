include = "signoff/brc_top.limits.toml"
design = "designs/brc_top.json"

[files]
synth = "build/brc_top/synth/brc_top.v"
def = "build/brc_top/final/brc_top.def"
gds = "build/brc_top/final/brc_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
