include = "signoff/tcal_top.limits.toml"
design = "designs/tcal_top.json"

[files]
synth = "build/top/synth/tcal_top.v"
def = "build/top/final/tcal_top.def"
gds = "build/top/final/tcal_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcal_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcal_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "tcal_part"
lef = "build/part/views/tcal_part.lef"
gds = "build/part/final/tcal_part.gds"
lib = { slow = "build/part/views/tcal_part_slow.lib", fast = "build/part/views/tcal_part_fast.lib", typical = "build/part/views/tcal_part_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
