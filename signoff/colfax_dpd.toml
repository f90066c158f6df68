include = "signoff/colfax_dpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/colfax_dpd/synth/colfax_dpd.v"
def = "build/colfax_dpd/final/colfax_dpd.def"
gds = "build/colfax_dpd/final/colfax_dpd.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
