include = "signoff/msa_slice_compact.limits.toml"
design = "designs/msa_slice_compact.json"

# The grade's build folder, and the layout stage that is read. The routed
# layout before its last repair is extracted by the same command, with stage
# set to 5_2_route.
[vars]
grade_build = "build/compact"
stage = "6_final"

[files]
synth = "$grade_build/msa_slice/synth/synth.v"
def = "$grade_build/msa_slice/layout/$stage.def"
gds = "$grade_build/msa_slice/layout/6_final.gds"

# RELEASE 1.2 INTERFACE
# The derivative's slice keeps the ports of the routed 1.2 slice, which make
# builds, and the edge and order of every pin along its edges; the outline is
# new, so the pins are placed afresh by the 1.2 pin placement.
[frozen]
start = "build/msa_slice/layout/6_final.def"
keep = ["ports", "pin_order"]
reason = "the compact slice is a new outline of the 1.2 slice; the chip's routing keeps its topology"

[[mode]]
name = "func"
sdc = ["constraints/msa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msa_slice_shift.sdc"]

# SLICE PORT BUDGETS
# Those of the 1.2 slice, derived from the top floorplan in the plan's slice
# budget section; the derivative's arms are a few um shorter.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lane*"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["copy_*", "cfg_*", "init_done", "core_rst_n"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["lane0_data", "lane1_data"]
reason = "the MSA reads request bits [95:48] (session, length, buffer handle); source port, class and timestamp in [47:0] go no further"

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
