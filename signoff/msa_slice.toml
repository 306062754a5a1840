include = "signoff/msa_slice.limits.toml"
design = "designs/msa_slice.json"

[files]
synth = "build/msa_slice/synth/synth.v"
def = "build/msa_slice/layout/6_final.def"
gds = "build/msa_slice/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msa_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
