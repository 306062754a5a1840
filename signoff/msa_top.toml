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

# SHIFT-MODE AND SCAN PORT BUDGETS
# The locked budgets cover func; shift keeps the same budgets on the same ports.
[[timing.port]]
name = ["pipe*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["enq*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch ahead of the reg_clk segment at the end of scan chain 7, which the scan plan places between the two clock domains"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.req_level", "u_reg_core.ack_level", "u_reg_core.idle_level"]
reason = "four-phase request, acknowledge and idle levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.cmd_write", "u_reg_front.cmd_addr", "u_reg_front.cmd_wdata", "u_reg_front.cmd_headroom", "u_reg_front.staging"]
reason = "command words held unchanged from launch to the next launch, taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata"]
reason = "read data held while the acknowledge level crosses, taken on the synchronized acknowledge"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Modelled bump sites on M9, 50 um apart for each rail, written by flow/grid_top.tcl
sources.VDD = [["M9", 17.364, 6.651], ["M9", 17.364, 10.651], ["M9", 17.364, 14.651], ["M9", 17.364, 18.651], ["M9", 17.364, 22.651], ["M9", 17.364, 56.651], ["M9", 17.364, 60.651], ["M9", 17.364, 64.651], ["M9", 17.364, 68.651], ["M9", 17.364, 72.651], ["M9", 17.364, 106.651], ["M9", 17.364, 110.651], ["M9", 17.364, 114.651], ["M9", 17.364, 118.651], ["M9", 17.364, 122.651], ["M9", 17.364, 156.651], ["M9", 17.364, 160.651], ["M9", 17.364, 164.651], ["M9", 17.364, 168.651], ["M9", 17.364, 172.651], ["M9", 67.364, 6.651], ["M9", 67.364, 10.651], ["M9", 67.364, 14.651], ["M9", 67.364, 18.651], ["M9", 67.364, 22.651], ["M9", 67.364, 56.651], ["M9", 67.364, 60.651], ["M9", 67.364, 64.651], ["M9", 67.364, 68.651], ["M9", 67.364, 72.651], ["M9", 67.364, 106.651], ["M9", 67.364, 110.651], ["M9", 67.364, 114.651], ["M9", 67.364, 118.651], ["M9", 67.364, 122.651], ["M9", 67.364, 156.651], ["M9", 67.364, 160.651], ["M9", 67.364, 164.651], ["M9", 67.364, 168.651], ["M9", 67.364, 172.651], ["M9", 117.364, 6.651], ["M9", 117.364, 10.651], ["M9", 117.364, 14.651], ["M9", 117.364, 18.651], ["M9", 117.364, 22.651], ["M9", 117.364, 56.651], ["M9", 117.364, 60.651], ["M9", 117.364, 64.651], ["M9", 117.364, 68.651], ["M9", 117.364, 72.651], ["M9", 117.364, 106.651], ["M9", 117.364, 110.651], ["M9", 117.364, 114.651], ["M9", 117.364, 118.651], ["M9", 117.364, 122.651], ["M9", 117.364, 156.651], ["M9", 117.364, 160.651], ["M9", 117.364, 164.651], ["M9", 117.364, 168.651], ["M9", 117.364, 172.651], ["M9", 167.364, 6.651], ["M9", 167.364, 10.651], ["M9", 167.364, 14.651], ["M9", 167.364, 18.651], ["M9", 167.364, 22.651], ["M9", 167.364, 56.651], ["M9", 167.364, 60.651], ["M9", 167.364, 64.651], ["M9", 167.364, 68.651], ["M9", 167.364, 72.651], ["M9", 167.364, 106.651], ["M9", 167.364, 110.651], ["M9", 167.364, 114.651], ["M9", 167.364, 118.651], ["M9", 167.364, 122.651], ["M9", 167.364, 156.651], ["M9", 167.364, 160.651], ["M9", 167.364, 164.651], ["M9", 167.364, 168.651], ["M9", 167.364, 172.651], ["M9", 217.364, 6.651], ["M9", 217.364, 10.651], ["M9", 217.364, 14.651], ["M9", 217.364, 18.651], ["M9", 217.364, 22.651], ["M9", 217.364, 56.651], ["M9", 217.364, 60.651], ["M9", 217.364, 64.651], ["M9", 217.364, 68.651], ["M9", 217.364, 72.651], ["M9", 217.364, 106.651], ["M9", 217.364, 110.651], ["M9", 217.364, 114.651], ["M9", 217.364, 118.651], ["M9", 217.364, 122.651], ["M9", 217.364, 156.651], ["M9", 217.364, 160.651], ["M9", 217.364, 164.651], ["M9", 217.364, 168.651], ["M9", 217.364, 172.651]]
sources.VSS = [["M9", 4.864, 6.651], ["M9", 4.864, 10.651], ["M9", 4.864, 14.651], ["M9", 4.864, 18.651], ["M9", 4.864, 22.651], ["M9", 4.864, 56.651], ["M9", 4.864, 60.651], ["M9", 4.864, 64.651], ["M9", 4.864, 68.651], ["M9", 4.864, 72.651], ["M9", 4.864, 106.651], ["M9", 4.864, 110.651], ["M9", 4.864, 114.651], ["M9", 4.864, 118.651], ["M9", 4.864, 122.651], ["M9", 4.864, 156.651], ["M9", 4.864, 160.651], ["M9", 4.864, 164.651], ["M9", 4.864, 168.651], ["M9", 4.864, 172.651], ["M9", 54.864, 6.651], ["M9", 54.864, 10.651], ["M9", 54.864, 14.651], ["M9", 54.864, 18.651], ["M9", 54.864, 22.651], ["M9", 54.864, 56.651], ["M9", 54.864, 60.651], ["M9", 54.864, 64.651], ["M9", 54.864, 68.651], ["M9", 54.864, 72.651], ["M9", 54.864, 106.651], ["M9", 54.864, 110.651], ["M9", 54.864, 114.651], ["M9", 54.864, 118.651], ["M9", 54.864, 122.651], ["M9", 54.864, 156.651], ["M9", 54.864, 160.651], ["M9", 54.864, 164.651], ["M9", 54.864, 168.651], ["M9", 54.864, 172.651], ["M9", 104.864, 6.651], ["M9", 104.864, 10.651], ["M9", 104.864, 14.651], ["M9", 104.864, 18.651], ["M9", 104.864, 22.651], ["M9", 104.864, 56.651], ["M9", 104.864, 60.651], ["M9", 104.864, 64.651], ["M9", 104.864, 68.651], ["M9", 104.864, 72.651], ["M9", 104.864, 106.651], ["M9", 104.864, 110.651], ["M9", 104.864, 114.651], ["M9", 104.864, 118.651], ["M9", 104.864, 122.651], ["M9", 104.864, 156.651], ["M9", 104.864, 160.651], ["M9", 104.864, 164.651], ["M9", 104.864, 168.651], ["M9", 104.864, 172.651], ["M9", 154.864, 6.651], ["M9", 154.864, 10.651], ["M9", 154.864, 14.651], ["M9", 154.864, 18.651], ["M9", 154.864, 22.651], ["M9", 154.864, 56.651], ["M9", 154.864, 60.651], ["M9", 154.864, 64.651], ["M9", 154.864, 68.651], ["M9", 154.864, 72.651], ["M9", 154.864, 106.651], ["M9", 154.864, 110.651], ["M9", 154.864, 114.651], ["M9", 154.864, 118.651], ["M9", 154.864, 122.651], ["M9", 154.864, 156.651], ["M9", 154.864, 160.651], ["M9", 154.864, 164.651], ["M9", 154.864, 168.651], ["M9", 154.864, 172.651], ["M9", 204.864, 6.651], ["M9", 204.864, 10.651], ["M9", 204.864, 14.651], ["M9", 204.864, 18.651], ["M9", 204.864, 22.651], ["M9", 204.864, 56.651], ["M9", 204.864, 60.651], ["M9", 204.864, 64.651], ["M9", 204.864, 68.651], ["M9", 204.864, 72.651], ["M9", 204.864, 106.651], ["M9", 204.864, 110.651], ["M9", 204.864, 114.651], ["M9", 204.864, 118.651], ["M9", 204.864, 122.651], ["M9", 204.864, 156.651], ["M9", 204.864, 160.651], ["M9", 204.864, 164.651], ["M9", 204.864, 168.651], ["M9", 204.864, 172.651]]
