include = "signoff/msa_top_compact.limits.toml"
design = "designs/msa_top_compact.json"

# The grade's build folder, and the layout stage that is read. The routed
# layout before its last repair is extracted by the same command, with stage
# set to 5_2_route.
[vars]
grade_build = "build/compact"
stage = "6_final"

[files]
synth = "$grade_build/msa_top/synth/synth.v"
def = "$grade_build/msa_top/layout/$stage.def"
gds = "$grade_build/msa_top/layout/6_final.gds"

# RELEASE 1.2 INTERFACE
# The derivative keeps the ports of the routed 1.2 top, which make builds, and
# the edge and order of every pin along its edges, so that the chip's routing
# to the block keeps its topology. The outline is new, so the pins are placed
# afresh by the 1.2 pin placement at the new edge lengths.
[frozen]
start = "build/msa_top_eco/layout/6_final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative keeps the 1.2 interface in a smaller outline; cells and macros are placed afresh"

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
lef = "$grade_build/msa_slice/views/msa_slice.lef"
gds = "$grade_build/msa_slice/layout/6_final.gds"
lib = { slow = "$grade_build/msa_slice/views/msa_slice_SS.lib", typical = "$grade_build/msa_slice/views/msa_slice_TT.lib", fast = "$grade_build/msa_slice/views/msa_slice_FF.lib" }
report = "build/signoff/msa_slice_compact/report.json"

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
from = ["u_reg_front.cmd_write", "u_reg_front.cmd_addr", "u_reg_front.cmd_wdata", "u_reg_front.cmd_headroom"]
reason = "command words without reset, held unchanged from launch to the next launch, which waits for the synchronized idle level, and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.staging"]
reason = "staging word loaded only when a DESC_LO write is acknowledged, and cleared by reset only once the synchronized idle level, sampled again after reset, shows the core idle, so it holds from the launch of a DESC_HI write until the core has taken or dropped that request, and is taken with the command after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata"]
reason = "read data held while the acknowledge level crosses, taken on the synchronized acknowledge"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Modelled bump sites on M9, a checkerboard of VDD and VSS bumps over the die, written by flow/grid_top.tcl
sources.VDD = [["M9", 15.966, 4.285], ["M9", 15.966, 8.285], ["M9", 15.966, 12.285], ["M9", 15.966, 16.285], ["M9", 15.966, 20.285], ["M9", 9.966, 4.285], ["M9", 9.966, 8.285], ["M9", 9.966, 12.285], ["M9", 9.966, 16.285], ["M9", 9.966, 20.285], ["M9", 15.966, 53.425], ["M9", 15.966, 57.425], ["M9", 15.966, 61.425], ["M9", 15.966, 65.425], ["M9", 15.966, 69.425], ["M9", 9.966, 53.425], ["M9", 9.966, 57.425], ["M9", 9.966, 61.425], ["M9", 9.966, 65.425], ["M9", 9.966, 69.425], ["M9", 15.966, 102.565], ["M9", 15.966, 106.565], ["M9", 15.966, 110.565], ["M9", 15.966, 114.565], ["M9", 15.966, 118.565], ["M9", 9.966, 102.565], ["M9", 9.966, 106.565], ["M9", 9.966, 110.565], ["M9", 9.966, 114.565], ["M9", 9.966, 118.565], ["M9", 15.966, 151.705], ["M9", 15.966, 155.705], ["M9", 15.966, 159.705], ["M9", 15.966, 163.705], ["M9", 15.966, 167.705], ["M9", 9.966, 151.705], ["M9", 9.966, 155.705], ["M9", 9.966, 159.705], ["M9", 9.966, 163.705], ["M9", 9.966, 167.705], ["M9", 39.966, 28.855], ["M9", 39.966, 32.855], ["M9", 39.966, 36.855], ["M9", 39.966, 40.855], ["M9", 39.966, 44.855], ["M9", 33.966, 28.855], ["M9", 33.966, 32.855], ["M9", 33.966, 36.855], ["M9", 33.966, 40.855], ["M9", 33.966, 44.855], ["M9", 27.966, 28.855], ["M9", 27.966, 32.855], ["M9", 27.966, 36.855], ["M9", 27.966, 40.855], ["M9", 27.966, 44.855], ["M9", 39.966, 77.995], ["M9", 39.966, 81.995], ["M9", 39.966, 85.995], ["M9", 39.966, 89.995], ["M9", 39.966, 93.995], ["M9", 33.966, 77.995], ["M9", 33.966, 81.995], ["M9", 33.966, 85.995], ["M9", 33.966, 89.995], ["M9", 33.966, 93.995], ["M9", 27.966, 77.995], ["M9", 27.966, 81.995], ["M9", 27.966, 85.995], ["M9", 27.966, 89.995], ["M9", 27.966, 93.995], ["M9", 39.966, 127.135], ["M9", 39.966, 131.135], ["M9", 39.966, 135.135], ["M9", 39.966, 139.135], ["M9", 39.966, 143.135], ["M9", 33.966, 127.135], ["M9", 33.966, 131.135], ["M9", 33.966, 135.135], ["M9", 33.966, 139.135], ["M9", 33.966, 143.135], ["M9", 27.966, 127.135], ["M9", 27.966, 131.135], ["M9", 27.966, 135.135], ["M9", 27.966, 139.135], ["M9", 27.966, 143.135], ["M9", 39.966, 176.275], ["M9", 39.966, 180.275], ["M9", 39.966, 184.275], ["M9", 39.966, 188.275], ["M9", 39.966, 192.275], ["M9", 33.966, 176.275], ["M9", 33.966, 180.275], ["M9", 33.966, 184.275], ["M9", 33.966, 188.275], ["M9", 33.966, 192.275], ["M9", 27.966, 176.275], ["M9", 27.966, 180.275], ["M9", 27.966, 184.275], ["M9", 27.966, 188.275], ["M9", 27.966, 192.275], ["M9", 63.966, 4.285], ["M9", 63.966, 8.285], ["M9", 63.966, 12.285], ["M9", 63.966, 16.285], ["M9", 63.966, 20.285], ["M9", 57.966, 4.285], ["M9", 57.966, 8.285], ["M9", 57.966, 12.285], ["M9", 57.966, 16.285], ["M9", 57.966, 20.285], ["M9", 51.966, 4.285], ["M9", 51.966, 8.285], ["M9", 51.966, 12.285], ["M9", 51.966, 16.285], ["M9", 51.966, 20.285], ["M9", 63.966, 53.425], ["M9", 63.966, 57.425], ["M9", 63.966, 61.425], ["M9", 63.966, 65.425], ["M9", 63.966, 69.425], ["M9", 57.966, 53.425], ["M9", 57.966, 57.425], ["M9", 57.966, 61.425], ["M9", 57.966, 65.425], ["M9", 57.966, 69.425], ["M9", 51.966, 53.425], ["M9", 51.966, 57.425], ["M9", 51.966, 61.425], ["M9", 51.966, 65.425], ["M9", 51.966, 69.425], ["M9", 63.966, 102.565], ["M9", 63.966, 106.565], ["M9", 63.966, 110.565], ["M9", 63.966, 114.565], ["M9", 63.966, 118.565], ["M9", 57.966, 102.565], ["M9", 57.966, 106.565], ["M9", 57.966, 110.565], ["M9", 57.966, 114.565], ["M9", 57.966, 118.565], ["M9", 51.966, 102.565], ["M9", 51.966, 106.565], ["M9", 51.966, 110.565], ["M9", 51.966, 114.565], ["M9", 51.966, 118.565], ["M9", 63.966, 151.705], ["M9", 63.966, 155.705], ["M9", 63.966, 159.705], ["M9", 63.966, 163.705], ["M9", 63.966, 167.705], ["M9", 57.966, 151.705], ["M9", 57.966, 155.705], ["M9", 57.966, 159.705], ["M9", 57.966, 163.705], ["M9", 57.966, 167.705], ["M9", 51.966, 151.705], ["M9", 51.966, 155.705], ["M9", 51.966, 159.705], ["M9", 51.966, 163.705], ["M9", 51.966, 167.705], ["M9", 87.966, 28.855], ["M9", 87.966, 32.855], ["M9", 87.966, 36.855], ["M9", 87.966, 40.855], ["M9", 87.966, 44.855], ["M9", 81.966, 28.855], ["M9", 81.966, 32.855], ["M9", 81.966, 36.855], ["M9", 81.966, 40.855], ["M9", 81.966, 44.855], ["M9", 75.966, 28.855], ["M9", 75.966, 32.855], ["M9", 75.966, 36.855], ["M9", 75.966, 40.855], ["M9", 75.966, 44.855], ["M9", 87.966, 77.995], ["M9", 87.966, 81.995], ["M9", 87.966, 85.995], ["M9", 87.966, 89.995], ["M9", 87.966, 93.995], ["M9", 81.966, 77.995], ["M9", 81.966, 81.995], ["M9", 81.966, 85.995], ["M9", 81.966, 89.995], ["M9", 81.966, 93.995], ["M9", 75.966, 77.995], ["M9", 75.966, 81.995], ["M9", 75.966, 85.995], ["M9", 75.966, 89.995], ["M9", 75.966, 93.995], ["M9", 87.966, 127.135], ["M9", 87.966, 131.135], ["M9", 87.966, 135.135], ["M9", 87.966, 139.135], ["M9", 87.966, 143.135], ["M9", 81.966, 127.135], ["M9", 81.966, 131.135], ["M9", 81.966, 135.135], ["M9", 81.966, 139.135], ["M9", 81.966, 143.135], ["M9", 75.966, 127.135], ["M9", 75.966, 131.135], ["M9", 75.966, 135.135], ["M9", 75.966, 139.135], ["M9", 75.966, 143.135], ["M9", 87.966, 176.275], ["M9", 87.966, 180.275], ["M9", 87.966, 184.275], ["M9", 87.966, 188.275], ["M9", 87.966, 192.275], ["M9", 81.966, 176.275], ["M9", 81.966, 180.275], ["M9", 81.966, 184.275], ["M9", 81.966, 188.275], ["M9", 81.966, 192.275], ["M9", 75.966, 176.275], ["M9", 75.966, 180.275], ["M9", 75.966, 184.275], ["M9", 75.966, 188.275], ["M9", 75.966, 192.275], ["M9", 111.966, 4.285], ["M9", 111.966, 8.285], ["M9", 111.966, 12.285], ["M9", 111.966, 16.285], ["M9", 111.966, 20.285], ["M9", 105.966, 4.285], ["M9", 105.966, 8.285], ["M9", 105.966, 12.285], ["M9", 105.966, 16.285], ["M9", 105.966, 20.285], ["M9", 99.966, 4.285], ["M9", 99.966, 8.285], ["M9", 99.966, 12.285], ["M9", 99.966, 16.285], ["M9", 99.966, 20.285], ["M9", 111.966, 53.425], ["M9", 111.966, 57.425], ["M9", 111.966, 61.425], ["M9", 111.966, 65.425], ["M9", 111.966, 69.425], ["M9", 105.966, 53.425], ["M9", 105.966, 57.425], ["M9", 105.966, 61.425], ["M9", 105.966, 65.425], ["M9", 105.966, 69.425], ["M9", 99.966, 53.425], ["M9", 99.966, 57.425], ["M9", 99.966, 61.425], ["M9", 99.966, 65.425], ["M9", 99.966, 69.425], ["M9", 111.966, 102.565], ["M9", 111.966, 106.565], ["M9", 111.966, 110.565], ["M9", 111.966, 114.565], ["M9", 111.966, 118.565], ["M9", 105.966, 102.565], ["M9", 105.966, 106.565], ["M9", 105.966, 110.565], ["M9", 105.966, 114.565], ["M9", 105.966, 118.565], ["M9", 99.966, 102.565], ["M9", 99.966, 106.565], ["M9", 99.966, 110.565], ["M9", 99.966, 114.565], ["M9", 99.966, 118.565], ["M9", 111.966, 151.705], ["M9", 111.966, 155.705], ["M9", 111.966, 159.705], ["M9", 111.966, 163.705], ["M9", 111.966, 167.705], ["M9", 105.966, 151.705], ["M9", 105.966, 155.705], ["M9", 105.966, 159.705], ["M9", 105.966, 163.705], ["M9", 105.966, 167.705], ["M9", 99.966, 151.705], ["M9", 99.966, 155.705], ["M9", 99.966, 159.705], ["M9", 99.966, 163.705], ["M9", 99.966, 167.705], ["M9", 135.966, 28.855], ["M9", 135.966, 32.855], ["M9", 135.966, 36.855], ["M9", 135.966, 40.855], ["M9", 135.966, 44.855], ["M9", 129.966, 28.855], ["M9", 129.966, 32.855], ["M9", 129.966, 36.855], ["M9", 129.966, 40.855], ["M9", 129.966, 44.855], ["M9", 123.966, 28.855], ["M9", 123.966, 32.855], ["M9", 123.966, 36.855], ["M9", 123.966, 40.855], ["M9", 123.966, 44.855], ["M9", 135.966, 77.995], ["M9", 135.966, 81.995], ["M9", 135.966, 85.995], ["M9", 135.966, 89.995], ["M9", 135.966, 93.995], ["M9", 129.966, 77.995], ["M9", 129.966, 81.995], ["M9", 129.966, 85.995], ["M9", 129.966, 89.995], ["M9", 129.966, 93.995], ["M9", 123.966, 77.995], ["M9", 123.966, 81.995], ["M9", 123.966, 85.995], ["M9", 123.966, 89.995], ["M9", 123.966, 93.995], ["M9", 135.966, 127.135], ["M9", 135.966, 131.135], ["M9", 135.966, 135.135], ["M9", 135.966, 139.135], ["M9", 135.966, 143.135], ["M9", 129.966, 127.135], ["M9", 129.966, 131.135], ["M9", 129.966, 135.135], ["M9", 129.966, 139.135], ["M9", 129.966, 143.135], ["M9", 123.966, 127.135], ["M9", 123.966, 131.135], ["M9", 123.966, 135.135], ["M9", 123.966, 139.135], ["M9", 123.966, 143.135], ["M9", 135.966, 176.275], ["M9", 135.966, 180.275], ["M9", 135.966, 184.275], ["M9", 135.966, 188.275], ["M9", 135.966, 192.275], ["M9", 129.966, 176.275], ["M9", 129.966, 180.275], ["M9", 129.966, 184.275], ["M9", 129.966, 188.275], ["M9", 129.966, 192.275], ["M9", 123.966, 176.275], ["M9", 123.966, 180.275], ["M9", 123.966, 184.275], ["M9", 123.966, 188.275], ["M9", 123.966, 192.275], ["M9", 159.966, 4.285], ["M9", 159.966, 8.285], ["M9", 159.966, 12.285], ["M9", 159.966, 16.285], ["M9", 159.966, 20.285], ["M9", 153.966, 4.285], ["M9", 153.966, 8.285], ["M9", 153.966, 12.285], ["M9", 153.966, 16.285], ["M9", 153.966, 20.285], ["M9", 147.966, 4.285], ["M9", 147.966, 8.285], ["M9", 147.966, 12.285], ["M9", 147.966, 16.285], ["M9", 147.966, 20.285], ["M9", 159.966, 53.425], ["M9", 159.966, 57.425], ["M9", 159.966, 61.425], ["M9", 159.966, 65.425], ["M9", 159.966, 69.425], ["M9", 153.966, 53.425], ["M9", 153.966, 57.425], ["M9", 153.966, 61.425], ["M9", 153.966, 65.425], ["M9", 153.966, 69.425], ["M9", 147.966, 53.425], ["M9", 147.966, 57.425], ["M9", 147.966, 61.425], ["M9", 147.966, 65.425], ["M9", 147.966, 69.425], ["M9", 159.966, 102.565], ["M9", 159.966, 106.565], ["M9", 159.966, 110.565], ["M9", 159.966, 114.565], ["M9", 159.966, 118.565], ["M9", 153.966, 102.565], ["M9", 153.966, 106.565], ["M9", 153.966, 110.565], ["M9", 153.966, 114.565], ["M9", 153.966, 118.565], ["M9", 147.966, 102.565], ["M9", 147.966, 106.565], ["M9", 147.966, 110.565], ["M9", 147.966, 114.565], ["M9", 147.966, 118.565], ["M9", 159.966, 151.705], ["M9", 159.966, 155.705], ["M9", 159.966, 159.705], ["M9", 159.966, 163.705], ["M9", 159.966, 167.705], ["M9", 153.966, 151.705], ["M9", 153.966, 155.705], ["M9", 153.966, 159.705], ["M9", 153.966, 163.705], ["M9", 153.966, 167.705], ["M9", 147.966, 151.705], ["M9", 147.966, 155.705], ["M9", 147.966, 159.705], ["M9", 147.966, 163.705], ["M9", 147.966, 167.705], ["M9", 183.966, 28.855], ["M9", 183.966, 32.855], ["M9", 183.966, 36.855], ["M9", 183.966, 40.855], ["M9", 183.966, 44.855], ["M9", 177.966, 28.855], ["M9", 177.966, 32.855], ["M9", 177.966, 36.855], ["M9", 177.966, 40.855], ["M9", 177.966, 44.855], ["M9", 171.966, 28.855], ["M9", 171.966, 32.855], ["M9", 171.966, 36.855], ["M9", 171.966, 40.855], ["M9", 171.966, 44.855], ["M9", 183.966, 77.995], ["M9", 183.966, 81.995], ["M9", 183.966, 85.995], ["M9", 183.966, 89.995], ["M9", 183.966, 93.995], ["M9", 177.966, 77.995], ["M9", 177.966, 81.995], ["M9", 177.966, 85.995], ["M9", 177.966, 89.995], ["M9", 177.966, 93.995], ["M9", 171.966, 77.995], ["M9", 171.966, 81.995], ["M9", 171.966, 85.995], ["M9", 171.966, 89.995], ["M9", 171.966, 93.995], ["M9", 183.966, 127.135], ["M9", 183.966, 131.135], ["M9", 183.966, 135.135], ["M9", 183.966, 139.135], ["M9", 183.966, 143.135], ["M9", 177.966, 127.135], ["M9", 177.966, 131.135], ["M9", 177.966, 135.135], ["M9", 177.966, 139.135], ["M9", 177.966, 143.135], ["M9", 171.966, 127.135], ["M9", 171.966, 131.135], ["M9", 171.966, 135.135], ["M9", 171.966, 139.135], ["M9", 171.966, 143.135], ["M9", 183.966, 176.275], ["M9", 183.966, 180.275], ["M9", 183.966, 184.275], ["M9", 183.966, 188.275], ["M9", 183.966, 192.275], ["M9", 177.966, 176.275], ["M9", 177.966, 180.275], ["M9", 177.966, 184.275], ["M9", 177.966, 188.275], ["M9", 177.966, 192.275], ["M9", 171.966, 176.275], ["M9", 171.966, 180.275], ["M9", 171.966, 184.275], ["M9", 171.966, 188.275], ["M9", 171.966, 192.275], ["M9", 207.966, 4.285], ["M9", 207.966, 8.285], ["M9", 207.966, 12.285], ["M9", 207.966, 16.285], ["M9", 207.966, 20.285], ["M9", 201.966, 4.285], ["M9", 201.966, 8.285], ["M9", 201.966, 12.285], ["M9", 201.966, 16.285], ["M9", 201.966, 20.285], ["M9", 195.966, 4.285], ["M9", 195.966, 8.285], ["M9", 195.966, 12.285], ["M9", 195.966, 16.285], ["M9", 195.966, 20.285], ["M9", 207.966, 53.425], ["M9", 207.966, 57.425], ["M9", 207.966, 61.425], ["M9", 207.966, 65.425], ["M9", 207.966, 69.425], ["M9", 201.966, 53.425], ["M9", 201.966, 57.425], ["M9", 201.966, 61.425], ["M9", 201.966, 65.425], ["M9", 201.966, 69.425], ["M9", 195.966, 53.425], ["M9", 195.966, 57.425], ["M9", 195.966, 61.425], ["M9", 195.966, 65.425], ["M9", 195.966, 69.425], ["M9", 207.966, 102.565], ["M9", 207.966, 106.565], ["M9", 207.966, 110.565], ["M9", 207.966, 114.565], ["M9", 207.966, 118.565], ["M9", 201.966, 102.565], ["M9", 201.966, 106.565], ["M9", 201.966, 110.565], ["M9", 201.966, 114.565], ["M9", 201.966, 118.565], ["M9", 195.966, 102.565], ["M9", 195.966, 106.565], ["M9", 195.966, 110.565], ["M9", 195.966, 114.565], ["M9", 195.966, 118.565], ["M9", 207.966, 151.705], ["M9", 207.966, 155.705], ["M9", 207.966, 159.705], ["M9", 207.966, 163.705], ["M9", 207.966, 167.705], ["M9", 201.966, 151.705], ["M9", 201.966, 155.705], ["M9", 201.966, 159.705], ["M9", 201.966, 163.705], ["M9", 201.966, 167.705], ["M9", 195.966, 151.705], ["M9", 195.966, 155.705], ["M9", 195.966, 159.705], ["M9", 195.966, 163.705], ["M9", 195.966, 167.705], ["M9", 231.966, 28.855], ["M9", 231.966, 32.855], ["M9", 231.966, 36.855], ["M9", 231.966, 40.855], ["M9", 231.966, 44.855], ["M9", 225.966, 28.855], ["M9", 225.966, 32.855], ["M9", 225.966, 36.855], ["M9", 225.966, 40.855], ["M9", 225.966, 44.855], ["M9", 219.966, 28.855], ["M9", 219.966, 32.855], ["M9", 219.966, 36.855], ["M9", 219.966, 40.855], ["M9", 219.966, 44.855], ["M9", 231.966, 77.995], ["M9", 231.966, 81.995], ["M9", 231.966, 85.995], ["M9", 231.966, 89.995], ["M9", 231.966, 93.995], ["M9", 225.966, 77.995], ["M9", 225.966, 81.995], ["M9", 225.966, 85.995], ["M9", 225.966, 89.995], ["M9", 225.966, 93.995], ["M9", 219.966, 77.995], ["M9", 219.966, 81.995], ["M9", 219.966, 85.995], ["M9", 219.966, 89.995], ["M9", 219.966, 93.995], ["M9", 231.966, 127.135], ["M9", 231.966, 131.135], ["M9", 231.966, 135.135], ["M9", 231.966, 139.135], ["M9", 231.966, 143.135], ["M9", 225.966, 127.135], ["M9", 225.966, 131.135], ["M9", 225.966, 135.135], ["M9", 225.966, 139.135], ["M9", 225.966, 143.135], ["M9", 219.966, 127.135], ["M9", 219.966, 131.135], ["M9", 219.966, 135.135], ["M9", 219.966, 139.135], ["M9", 219.966, 143.135], ["M9", 231.966, 176.275], ["M9", 231.966, 180.275], ["M9", 231.966, 184.275], ["M9", 231.966, 188.275], ["M9", 231.966, 192.275], ["M9", 225.966, 176.275], ["M9", 225.966, 180.275], ["M9", 225.966, 184.275], ["M9", 225.966, 188.275], ["M9", 225.966, 192.275], ["M9", 219.966, 176.275], ["M9", 219.966, 180.275], ["M9", 219.966, 184.275], ["M9", 219.966, 188.275], ["M9", 219.966, 192.275]]
sources.VSS = [["M9", 18.966, 28.855], ["M9", 18.966, 32.855], ["M9", 18.966, 36.855], ["M9", 18.966, 40.855], ["M9", 18.966, 44.855], ["M9", 12.966, 28.855], ["M9", 12.966, 32.855], ["M9", 12.966, 36.855], ["M9", 12.966, 40.855], ["M9", 12.966, 44.855], ["M9", 6.966, 28.855], ["M9", 6.966, 32.855], ["M9", 6.966, 36.855], ["M9", 6.966, 40.855], ["M9", 6.966, 44.855], ["M9", 18.966, 77.995], ["M9", 18.966, 81.995], ["M9", 18.966, 85.995], ["M9", 18.966, 89.995], ["M9", 18.966, 93.995], ["M9", 12.966, 77.995], ["M9", 12.966, 81.995], ["M9", 12.966, 85.995], ["M9", 12.966, 89.995], ["M9", 12.966, 93.995], ["M9", 6.966, 77.995], ["M9", 6.966, 81.995], ["M9", 6.966, 85.995], ["M9", 6.966, 89.995], ["M9", 6.966, 93.995], ["M9", 18.966, 127.135], ["M9", 18.966, 131.135], ["M9", 18.966, 135.135], ["M9", 18.966, 139.135], ["M9", 18.966, 143.135], ["M9", 12.966, 127.135], ["M9", 12.966, 131.135], ["M9", 12.966, 135.135], ["M9", 12.966, 139.135], ["M9", 12.966, 143.135], ["M9", 6.966, 127.135], ["M9", 6.966, 131.135], ["M9", 6.966, 135.135], ["M9", 6.966, 139.135], ["M9", 6.966, 143.135], ["M9", 18.966, 176.275], ["M9", 18.966, 180.275], ["M9", 18.966, 184.275], ["M9", 18.966, 188.275], ["M9", 18.966, 192.275], ["M9", 12.966, 176.275], ["M9", 12.966, 180.275], ["M9", 12.966, 184.275], ["M9", 12.966, 188.275], ["M9", 12.966, 192.275], ["M9", 6.966, 176.275], ["M9", 6.966, 180.275], ["M9", 6.966, 184.275], ["M9", 6.966, 188.275], ["M9", 6.966, 192.275], ["M9", 42.966, 4.285], ["M9", 42.966, 8.285], ["M9", 42.966, 12.285], ["M9", 42.966, 16.285], ["M9", 42.966, 20.285], ["M9", 36.966, 4.285], ["M9", 36.966, 8.285], ["M9", 36.966, 12.285], ["M9", 36.966, 16.285], ["M9", 36.966, 20.285], ["M9", 30.966, 4.285], ["M9", 30.966, 8.285], ["M9", 30.966, 12.285], ["M9", 30.966, 16.285], ["M9", 30.966, 20.285], ["M9", 42.966, 53.425], ["M9", 42.966, 57.425], ["M9", 42.966, 61.425], ["M9", 42.966, 65.425], ["M9", 42.966, 69.425], ["M9", 36.966, 53.425], ["M9", 36.966, 57.425], ["M9", 36.966, 61.425], ["M9", 36.966, 65.425], ["M9", 36.966, 69.425], ["M9", 30.966, 53.425], ["M9", 30.966, 57.425], ["M9", 30.966, 61.425], ["M9", 30.966, 65.425], ["M9", 30.966, 69.425], ["M9", 42.966, 102.565], ["M9", 42.966, 106.565], ["M9", 42.966, 110.565], ["M9", 42.966, 114.565], ["M9", 42.966, 118.565], ["M9", 36.966, 102.565], ["M9", 36.966, 106.565], ["M9", 36.966, 110.565], ["M9", 36.966, 114.565], ["M9", 36.966, 118.565], ["M9", 30.966, 102.565], ["M9", 30.966, 106.565], ["M9", 30.966, 110.565], ["M9", 30.966, 114.565], ["M9", 30.966, 118.565], ["M9", 42.966, 151.705], ["M9", 42.966, 155.705], ["M9", 42.966, 159.705], ["M9", 42.966, 163.705], ["M9", 42.966, 167.705], ["M9", 36.966, 151.705], ["M9", 36.966, 155.705], ["M9", 36.966, 159.705], ["M9", 36.966, 163.705], ["M9", 36.966, 167.705], ["M9", 30.966, 151.705], ["M9", 30.966, 155.705], ["M9", 30.966, 159.705], ["M9", 30.966, 163.705], ["M9", 30.966, 167.705], ["M9", 66.966, 28.855], ["M9", 66.966, 32.855], ["M9", 66.966, 36.855], ["M9", 66.966, 40.855], ["M9", 66.966, 44.855], ["M9", 60.966, 28.855], ["M9", 60.966, 32.855], ["M9", 60.966, 36.855], ["M9", 60.966, 40.855], ["M9", 60.966, 44.855], ["M9", 54.966, 28.855], ["M9", 54.966, 32.855], ["M9", 54.966, 36.855], ["M9", 54.966, 40.855], ["M9", 54.966, 44.855], ["M9", 66.966, 77.995], ["M9", 66.966, 81.995], ["M9", 66.966, 85.995], ["M9", 66.966, 89.995], ["M9", 66.966, 93.995], ["M9", 60.966, 77.995], ["M9", 60.966, 81.995], ["M9", 60.966, 85.995], ["M9", 60.966, 89.995], ["M9", 60.966, 93.995], ["M9", 54.966, 77.995], ["M9", 54.966, 81.995], ["M9", 54.966, 85.995], ["M9", 54.966, 89.995], ["M9", 54.966, 93.995], ["M9", 66.966, 127.135], ["M9", 66.966, 131.135], ["M9", 66.966, 135.135], ["M9", 66.966, 139.135], ["M9", 66.966, 143.135], ["M9", 60.966, 127.135], ["M9", 60.966, 131.135], ["M9", 60.966, 135.135], ["M9", 60.966, 139.135], ["M9", 60.966, 143.135], ["M9", 54.966, 127.135], ["M9", 54.966, 131.135], ["M9", 54.966, 135.135], ["M9", 54.966, 139.135], ["M9", 54.966, 143.135], ["M9", 66.966, 176.275], ["M9", 66.966, 180.275], ["M9", 66.966, 184.275], ["M9", 66.966, 188.275], ["M9", 66.966, 192.275], ["M9", 60.966, 176.275], ["M9", 60.966, 180.275], ["M9", 60.966, 184.275], ["M9", 60.966, 188.275], ["M9", 60.966, 192.275], ["M9", 54.966, 176.275], ["M9", 54.966, 180.275], ["M9", 54.966, 184.275], ["M9", 54.966, 188.275], ["M9", 54.966, 192.275], ["M9", 84.966, 4.285], ["M9", 84.966, 8.285], ["M9", 84.966, 12.285], ["M9", 84.966, 16.285], ["M9", 84.966, 20.285], ["M9", 78.966, 4.285], ["M9", 78.966, 8.285], ["M9", 78.966, 12.285], ["M9", 78.966, 16.285], ["M9", 78.966, 20.285], ["M9", 84.966, 53.425], ["M9", 84.966, 57.425], ["M9", 84.966, 61.425], ["M9", 84.966, 65.425], ["M9", 84.966, 69.425], ["M9", 78.966, 53.425], ["M9", 78.966, 57.425], ["M9", 78.966, 61.425], ["M9", 78.966, 65.425], ["M9", 78.966, 69.425], ["M9", 84.966, 102.565], ["M9", 84.966, 106.565], ["M9", 84.966, 110.565], ["M9", 84.966, 114.565], ["M9", 84.966, 118.565], ["M9", 78.966, 102.565], ["M9", 78.966, 106.565], ["M9", 78.966, 110.565], ["M9", 78.966, 114.565], ["M9", 78.966, 118.565], ["M9", 84.966, 151.705], ["M9", 84.966, 155.705], ["M9", 84.966, 159.705], ["M9", 84.966, 163.705], ["M9", 84.966, 167.705], ["M9", 78.966, 151.705], ["M9", 78.966, 155.705], ["M9", 78.966, 159.705], ["M9", 78.966, 163.705], ["M9", 78.966, 167.705], ["M9", 108.966, 28.855], ["M9", 108.966, 32.855], ["M9", 108.966, 36.855], ["M9", 108.966, 40.855], ["M9", 108.966, 44.855], ["M9", 102.966, 28.855], ["M9", 102.966, 32.855], ["M9", 102.966, 36.855], ["M9", 102.966, 40.855], ["M9", 102.966, 44.855], ["M9", 108.966, 77.995], ["M9", 108.966, 81.995], ["M9", 108.966, 85.995], ["M9", 108.966, 89.995], ["M9", 108.966, 93.995], ["M9", 102.966, 77.995], ["M9", 102.966, 81.995], ["M9", 102.966, 85.995], ["M9", 102.966, 89.995], ["M9", 102.966, 93.995], ["M9", 108.966, 127.135], ["M9", 108.966, 131.135], ["M9", 108.966, 135.135], ["M9", 108.966, 139.135], ["M9", 108.966, 143.135], ["M9", 102.966, 127.135], ["M9", 102.966, 131.135], ["M9", 102.966, 135.135], ["M9", 102.966, 139.135], ["M9", 102.966, 143.135], ["M9", 108.966, 176.275], ["M9", 108.966, 180.275], ["M9", 108.966, 184.275], ["M9", 108.966, 188.275], ["M9", 108.966, 192.275], ["M9", 102.966, 176.275], ["M9", 102.966, 180.275], ["M9", 102.966, 184.275], ["M9", 102.966, 188.275], ["M9", 102.966, 192.275], ["M9", 132.966, 4.285], ["M9", 132.966, 8.285], ["M9", 132.966, 12.285], ["M9", 132.966, 16.285], ["M9", 132.966, 20.285], ["M9", 126.966, 4.285], ["M9", 126.966, 8.285], ["M9", 126.966, 12.285], ["M9", 126.966, 16.285], ["M9", 126.966, 20.285], ["M9", 132.966, 53.425], ["M9", 132.966, 57.425], ["M9", 132.966, 61.425], ["M9", 132.966, 65.425], ["M9", 132.966, 69.425], ["M9", 126.966, 53.425], ["M9", 126.966, 57.425], ["M9", 126.966, 61.425], ["M9", 126.966, 65.425], ["M9", 126.966, 69.425], ["M9", 132.966, 102.565], ["M9", 132.966, 106.565], ["M9", 132.966, 110.565], ["M9", 132.966, 114.565], ["M9", 132.966, 118.565], ["M9", 126.966, 102.565], ["M9", 126.966, 106.565], ["M9", 126.966, 110.565], ["M9", 126.966, 114.565], ["M9", 126.966, 118.565], ["M9", 132.966, 151.705], ["M9", 132.966, 155.705], ["M9", 132.966, 159.705], ["M9", 132.966, 163.705], ["M9", 132.966, 167.705], ["M9", 126.966, 151.705], ["M9", 126.966, 155.705], ["M9", 126.966, 159.705], ["M9", 126.966, 163.705], ["M9", 126.966, 167.705], ["M9", 156.966, 28.855], ["M9", 156.966, 32.855], ["M9", 156.966, 36.855], ["M9", 156.966, 40.855], ["M9", 156.966, 44.855], ["M9", 150.966, 28.855], ["M9", 150.966, 32.855], ["M9", 150.966, 36.855], ["M9", 150.966, 40.855], ["M9", 150.966, 44.855], ["M9", 156.966, 77.995], ["M9", 156.966, 81.995], ["M9", 156.966, 85.995], ["M9", 156.966, 89.995], ["M9", 156.966, 93.995], ["M9", 150.966, 77.995], ["M9", 150.966, 81.995], ["M9", 150.966, 85.995], ["M9", 150.966, 89.995], ["M9", 150.966, 93.995], ["M9", 156.966, 127.135], ["M9", 156.966, 131.135], ["M9", 156.966, 135.135], ["M9", 156.966, 139.135], ["M9", 156.966, 143.135], ["M9", 150.966, 127.135], ["M9", 150.966, 131.135], ["M9", 150.966, 135.135], ["M9", 150.966, 139.135], ["M9", 150.966, 143.135], ["M9", 156.966, 176.275], ["M9", 156.966, 180.275], ["M9", 156.966, 184.275], ["M9", 156.966, 188.275], ["M9", 156.966, 192.275], ["M9", 150.966, 176.275], ["M9", 150.966, 180.275], ["M9", 150.966, 184.275], ["M9", 150.966, 188.275], ["M9", 150.966, 192.275], ["M9", 180.966, 4.285], ["M9", 180.966, 8.285], ["M9", 180.966, 12.285], ["M9", 180.966, 16.285], ["M9", 180.966, 20.285], ["M9", 174.966, 4.285], ["M9", 174.966, 8.285], ["M9", 174.966, 12.285], ["M9", 174.966, 16.285], ["M9", 174.966, 20.285], ["M9", 180.966, 53.425], ["M9", 180.966, 57.425], ["M9", 180.966, 61.425], ["M9", 180.966, 65.425], ["M9", 180.966, 69.425], ["M9", 174.966, 53.425], ["M9", 174.966, 57.425], ["M9", 174.966, 61.425], ["M9", 174.966, 65.425], ["M9", 174.966, 69.425], ["M9", 180.966, 102.565], ["M9", 180.966, 106.565], ["M9", 180.966, 110.565], ["M9", 180.966, 114.565], ["M9", 180.966, 118.565], ["M9", 174.966, 102.565], ["M9", 174.966, 106.565], ["M9", 174.966, 110.565], ["M9", 174.966, 114.565], ["M9", 174.966, 118.565], ["M9", 180.966, 151.705], ["M9", 180.966, 155.705], ["M9", 180.966, 159.705], ["M9", 180.966, 163.705], ["M9", 180.966, 167.705], ["M9", 174.966, 151.705], ["M9", 174.966, 155.705], ["M9", 174.966, 159.705], ["M9", 174.966, 163.705], ["M9", 174.966, 167.705], ["M9", 204.966, 28.855], ["M9", 204.966, 32.855], ["M9", 204.966, 36.855], ["M9", 204.966, 40.855], ["M9", 204.966, 44.855], ["M9", 198.966, 28.855], ["M9", 198.966, 32.855], ["M9", 198.966, 36.855], ["M9", 198.966, 40.855], ["M9", 198.966, 44.855], ["M9", 204.966, 77.995], ["M9", 204.966, 81.995], ["M9", 204.966, 85.995], ["M9", 204.966, 89.995], ["M9", 204.966, 93.995], ["M9", 198.966, 77.995], ["M9", 198.966, 81.995], ["M9", 198.966, 85.995], ["M9", 198.966, 89.995], ["M9", 198.966, 93.995], ["M9", 204.966, 127.135], ["M9", 204.966, 131.135], ["M9", 204.966, 135.135], ["M9", 204.966, 139.135], ["M9", 204.966, 143.135], ["M9", 198.966, 127.135], ["M9", 198.966, 131.135], ["M9", 198.966, 135.135], ["M9", 198.966, 139.135], ["M9", 198.966, 143.135], ["M9", 204.966, 176.275], ["M9", 204.966, 180.275], ["M9", 204.966, 184.275], ["M9", 204.966, 188.275], ["M9", 204.966, 192.275], ["M9", 198.966, 176.275], ["M9", 198.966, 180.275], ["M9", 198.966, 184.275], ["M9", 198.966, 188.275], ["M9", 198.966, 192.275], ["M9", 228.966, 4.285], ["M9", 228.966, 8.285], ["M9", 228.966, 12.285], ["M9", 228.966, 16.285], ["M9", 228.966, 20.285], ["M9", 222.966, 4.285], ["M9", 222.966, 8.285], ["M9", 222.966, 12.285], ["M9", 222.966, 16.285], ["M9", 222.966, 20.285], ["M9", 216.966, 4.285], ["M9", 216.966, 8.285], ["M9", 216.966, 12.285], ["M9", 216.966, 16.285], ["M9", 216.966, 20.285], ["M9", 228.966, 53.425], ["M9", 228.966, 57.425], ["M9", 228.966, 61.425], ["M9", 228.966, 65.425], ["M9", 228.966, 69.425], ["M9", 222.966, 53.425], ["M9", 222.966, 57.425], ["M9", 222.966, 61.425], ["M9", 222.966, 65.425], ["M9", 222.966, 69.425], ["M9", 216.966, 53.425], ["M9", 216.966, 57.425], ["M9", 216.966, 61.425], ["M9", 216.966, 65.425], ["M9", 216.966, 69.425], ["M9", 228.966, 102.565], ["M9", 228.966, 106.565], ["M9", 228.966, 110.565], ["M9", 228.966, 114.565], ["M9", 228.966, 118.565], ["M9", 222.966, 102.565], ["M9", 222.966, 106.565], ["M9", 222.966, 110.565], ["M9", 222.966, 114.565], ["M9", 222.966, 118.565], ["M9", 216.966, 102.565], ["M9", 216.966, 106.565], ["M9", 216.966, 110.565], ["M9", 216.966, 114.565], ["M9", 216.966, 118.565], ["M9", 228.966, 151.705], ["M9", 228.966, 155.705], ["M9", 228.966, 159.705], ["M9", 228.966, 163.705], ["M9", 228.966, 167.705], ["M9", 222.966, 151.705], ["M9", 222.966, 155.705], ["M9", 222.966, 159.705], ["M9", 222.966, 163.705], ["M9", 222.966, 167.705], ["M9", 216.966, 151.705], ["M9", 216.966, 155.705], ["M9", 216.966, 159.705], ["M9", 216.966, 163.705], ["M9", 216.966, 167.705]]
