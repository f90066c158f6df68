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

[[mode]]
name = "wide"
sdc = ["constraints/colfax_dpd_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/colfax_dpd_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colfax_dpd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first global placement, so scan_in drives nothing and scan_out is tied low in the RTL"
