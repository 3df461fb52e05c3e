include = "signoff/brc_band.limits.toml"
design = "designs/brc_band.json"

[files]
synth = "build/brc_band/synth/brc_band.v"
def = "build/brc_band/final/brc_band.def"
gds = "build/brc_band/final/brc_band.gds"
