# gdr_engine: implementation settings of the top level
include = "signoff/gdr_engine.limits.toml"
design = "designs/gdr_engine.json"

# -----------------------------------------------------------------------------
# Top flow: files, modes and the slice's views follow the top's own flow
# -----------------------------------------------------------------------------
[files]
synth = "build/top/synth/gdr_engine.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdr_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdr_engine_shift.sdc"]

[[macro]]
name = "gdr_slice"
lef = "build/slice/gdr_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/gdr_slice_slow.lib", typical = "build/slice/gdr_slice_typ.lib", fast = "build/slice/gdr_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]           # the kit ships an empty stub

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
