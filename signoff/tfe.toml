include = ["signoff/tfe.limits.toml", "signoff/tfe-lanes$lanes.toml"]
name = "tfe-lanes$lanes"

# release 1.0 has six lanes; -D lanes=8 gives the derivative
# -D clock_period=904.2 times the layout at the 1105.92 MHz grade's clock
[vars]
lanes = "6"
clock_period = "813.8"

[files]
synth = "build/flow/lanes$lanes/synth/tfe.v"
def = "build/flow/lanes$lanes/final.def"
gds = "build/flow/lanes$lanes/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfe_func.sdc"]
vars = { CLOCK_PERIOD = "$clock_period" }

[[mode]]
name = "shift"
sdc = ["constraints/tfe_shift.sdc"]

# kit SRAMs; the 64x256 ships only an empty stub
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched by location after global placement"

# the update word's top byte is reserved and always zero
[[allow]]
what = "constant_output"
names = ["upd_data[56]", "upd_data[57]", "upd_data[58]", "upd_data[59]", "upd_data[60]", "upd_data[61]", "upd_data[62]", "upd_data[63]"]
reason = "bits 63 to 56 of an update are reserved and read 0, so the update FIFO and port register hold only bits 55 to 0"

# the 1,228.8 MHz grade, under the specification's ceiling
[[goal]]
figure = "period_ns"
max = 0.8138

# outline of flow/floorplan.tcl: 4,008 sites by 544 rows, 53% of the
# cells and macros at both lane counts, about 1.5:1
[[goal]]
figure = "core_width_um"
min = 216.3
max = 216.5

[[goal]]
figure = "core_height_um"
min = 146.8
max = 146.9
