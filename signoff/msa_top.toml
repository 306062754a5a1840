include = "signoff/msa_top.limits.toml"
design = "designs/msa_top.json"

[files]
synth = "build/msa_top/synth/synth.v"
def = "build/msa_top/layout/6_final.def"
gds = "build/msa_top/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msa_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "msa_slice"
lef = "build/msa_slice/views/msa_slice.lef"
gds = "build/msa_slice/layout/6_final.gds"
lib = { slow = "build/msa_slice/views/msa_slice_SS.lib", typical = "build/msa_slice/views/msa_slice_TT.lib", fast = "build/msa_slice/views/msa_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "board resets, each through a two-flop reset synchronizer in its own domain"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
