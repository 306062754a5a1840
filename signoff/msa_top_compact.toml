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
# Modelled bump sites on M9, a checkerboard of VDD and VSS bumps over the die, written by flow/grid_top.tcl
sources.VDD = [["M9", 17.862, 4.285], ["M9", 17.862, 8.285], ["M9", 17.862, 12.285], ["M9", 17.862, 16.285], ["M9", 17.862, 20.285], ["M9", 11.862, 4.285], ["M9", 11.862, 8.285], ["M9", 11.862, 12.285], ["M9", 11.862, 16.285], ["M9", 11.862, 20.285], ["M9", 5.862, 4.285], ["M9", 5.862, 8.285], ["M9", 5.862, 12.285], ["M9", 5.862, 16.285], ["M9", 5.862, 20.285], ["M9", 17.862, 53.425], ["M9", 17.862, 57.425], ["M9", 17.862, 61.425], ["M9", 17.862, 65.425], ["M9", 17.862, 69.425], ["M9", 11.862, 53.425], ["M9", 11.862, 57.425], ["M9", 11.862, 61.425], ["M9", 11.862, 65.425], ["M9", 11.862, 69.425], ["M9", 5.862, 53.425], ["M9", 5.862, 57.425], ["M9", 5.862, 61.425], ["M9", 5.862, 65.425], ["M9", 5.862, 69.425], ["M9", 17.862, 102.565], ["M9", 17.862, 106.565], ["M9", 17.862, 110.565], ["M9", 17.862, 114.565], ["M9", 17.862, 118.565], ["M9", 11.862, 102.565], ["M9", 11.862, 106.565], ["M9", 11.862, 110.565], ["M9", 11.862, 114.565], ["M9", 11.862, 118.565], ["M9", 5.862, 102.565], ["M9", 5.862, 106.565], ["M9", 5.862, 110.565], ["M9", 5.862, 114.565], ["M9", 5.862, 118.565], ["M9", 17.862, 151.705], ["M9", 17.862, 155.705], ["M9", 17.862, 159.705], ["M9", 17.862, 163.705], ["M9", 17.862, 167.705], ["M9", 11.862, 151.705], ["M9", 11.862, 155.705], ["M9", 11.862, 159.705], ["M9", 11.862, 163.705], ["M9", 11.862, 167.705], ["M9", 5.862, 151.705], ["M9", 5.862, 155.705], ["M9", 5.862, 159.705], ["M9", 5.862, 163.705], ["M9", 5.862, 167.705], ["M9", 41.862, 28.855], ["M9", 41.862, 32.855], ["M9", 41.862, 36.855], ["M9", 41.862, 40.855], ["M9", 41.862, 44.855], ["M9", 35.862, 28.855], ["M9", 35.862, 32.855], ["M9", 35.862, 36.855], ["M9", 35.862, 40.855], ["M9", 35.862, 44.855], ["M9", 29.862, 28.855], ["M9", 29.862, 32.855], ["M9", 29.862, 36.855], ["M9", 29.862, 40.855], ["M9", 29.862, 44.855], ["M9", 41.862, 77.995], ["M9", 41.862, 81.995], ["M9", 41.862, 85.995], ["M9", 41.862, 89.995], ["M9", 41.862, 93.995], ["M9", 35.862, 77.995], ["M9", 35.862, 81.995], ["M9", 35.862, 85.995], ["M9", 35.862, 89.995], ["M9", 35.862, 93.995], ["M9", 29.862, 77.995], ["M9", 29.862, 81.995], ["M9", 29.862, 85.995], ["M9", 29.862, 89.995], ["M9", 29.862, 93.995], ["M9", 41.862, 127.135], ["M9", 41.862, 131.135], ["M9", 41.862, 135.135], ["M9", 41.862, 139.135], ["M9", 41.862, 143.135], ["M9", 35.862, 127.135], ["M9", 35.862, 131.135], ["M9", 35.862, 135.135], ["M9", 35.862, 139.135], ["M9", 35.862, 143.135], ["M9", 29.862, 127.135], ["M9", 29.862, 131.135], ["M9", 29.862, 135.135], ["M9", 29.862, 139.135], ["M9", 29.862, 143.135], ["M9", 41.862, 176.275], ["M9", 41.862, 180.275], ["M9", 41.862, 184.275], ["M9", 41.862, 188.275], ["M9", 41.862, 192.275], ["M9", 35.862, 176.275], ["M9", 35.862, 180.275], ["M9", 35.862, 184.275], ["M9", 35.862, 188.275], ["M9", 35.862, 192.275], ["M9", 29.862, 176.275], ["M9", 29.862, 180.275], ["M9", 29.862, 184.275], ["M9", 29.862, 188.275], ["M9", 29.862, 192.275], ["M9", 65.862, 4.285], ["M9", 65.862, 8.285], ["M9", 65.862, 12.285], ["M9", 65.862, 16.285], ["M9", 65.862, 20.285], ["M9", 59.862, 4.285], ["M9", 59.862, 8.285], ["M9", 59.862, 12.285], ["M9", 59.862, 16.285], ["M9", 59.862, 20.285], ["M9", 53.862, 4.285], ["M9", 53.862, 8.285], ["M9", 53.862, 12.285], ["M9", 53.862, 16.285], ["M9", 53.862, 20.285], ["M9", 65.862, 53.425], ["M9", 65.862, 57.425], ["M9", 65.862, 61.425], ["M9", 65.862, 65.425], ["M9", 65.862, 69.425], ["M9", 59.862, 53.425], ["M9", 59.862, 57.425], ["M9", 59.862, 61.425], ["M9", 59.862, 65.425], ["M9", 59.862, 69.425], ["M9", 53.862, 53.425], ["M9", 53.862, 57.425], ["M9", 53.862, 61.425], ["M9", 53.862, 65.425], ["M9", 53.862, 69.425], ["M9", 65.862, 102.565], ["M9", 65.862, 106.565], ["M9", 65.862, 110.565], ["M9", 65.862, 114.565], ["M9", 65.862, 118.565], ["M9", 59.862, 102.565], ["M9", 59.862, 106.565], ["M9", 59.862, 110.565], ["M9", 59.862, 114.565], ["M9", 59.862, 118.565], ["M9", 53.862, 102.565], ["M9", 53.862, 106.565], ["M9", 53.862, 110.565], ["M9", 53.862, 114.565], ["M9", 53.862, 118.565], ["M9", 65.862, 151.705], ["M9", 65.862, 155.705], ["M9", 65.862, 159.705], ["M9", 65.862, 163.705], ["M9", 65.862, 167.705], ["M9", 59.862, 151.705], ["M9", 59.862, 155.705], ["M9", 59.862, 159.705], ["M9", 59.862, 163.705], ["M9", 59.862, 167.705], ["M9", 53.862, 151.705], ["M9", 53.862, 155.705], ["M9", 53.862, 159.705], ["M9", 53.862, 163.705], ["M9", 53.862, 167.705], ["M9", 89.862, 28.855], ["M9", 89.862, 32.855], ["M9", 89.862, 36.855], ["M9", 89.862, 40.855], ["M9", 89.862, 44.855], ["M9", 83.862, 28.855], ["M9", 83.862, 32.855], ["M9", 83.862, 36.855], ["M9", 83.862, 40.855], ["M9", 83.862, 44.855], ["M9", 77.862, 28.855], ["M9", 77.862, 32.855], ["M9", 77.862, 36.855], ["M9", 77.862, 40.855], ["M9", 77.862, 44.855], ["M9", 89.862, 77.995], ["M9", 89.862, 81.995], ["M9", 89.862, 85.995], ["M9", 89.862, 89.995], ["M9", 89.862, 93.995], ["M9", 83.862, 77.995], ["M9", 83.862, 81.995], ["M9", 83.862, 85.995], ["M9", 83.862, 89.995], ["M9", 83.862, 93.995], ["M9", 77.862, 77.995], ["M9", 77.862, 81.995], ["M9", 77.862, 85.995], ["M9", 77.862, 89.995], ["M9", 77.862, 93.995], ["M9", 89.862, 127.135], ["M9", 89.862, 131.135], ["M9", 89.862, 135.135], ["M9", 89.862, 139.135], ["M9", 89.862, 143.135], ["M9", 83.862, 127.135], ["M9", 83.862, 131.135], ["M9", 83.862, 135.135], ["M9", 83.862, 139.135], ["M9", 83.862, 143.135], ["M9", 77.862, 127.135], ["M9", 77.862, 131.135], ["M9", 77.862, 135.135], ["M9", 77.862, 139.135], ["M9", 77.862, 143.135], ["M9", 89.862, 176.275], ["M9", 89.862, 180.275], ["M9", 89.862, 184.275], ["M9", 89.862, 188.275], ["M9", 89.862, 192.275], ["M9", 83.862, 176.275], ["M9", 83.862, 180.275], ["M9", 83.862, 184.275], ["M9", 83.862, 188.275], ["M9", 83.862, 192.275], ["M9", 77.862, 176.275], ["M9", 77.862, 180.275], ["M9", 77.862, 184.275], ["M9", 77.862, 188.275], ["M9", 77.862, 192.275], ["M9", 113.862, 4.285], ["M9", 113.862, 8.285], ["M9", 113.862, 12.285], ["M9", 113.862, 16.285], ["M9", 113.862, 20.285], ["M9", 107.862, 4.285], ["M9", 107.862, 8.285], ["M9", 107.862, 12.285], ["M9", 107.862, 16.285], ["M9", 107.862, 20.285], ["M9", 101.862, 4.285], ["M9", 101.862, 8.285], ["M9", 101.862, 12.285], ["M9", 101.862, 16.285], ["M9", 101.862, 20.285], ["M9", 113.862, 53.425], ["M9", 113.862, 57.425], ["M9", 113.862, 61.425], ["M9", 113.862, 65.425], ["M9", 113.862, 69.425], ["M9", 107.862, 53.425], ["M9", 107.862, 57.425], ["M9", 107.862, 61.425], ["M9", 107.862, 65.425], ["M9", 107.862, 69.425], ["M9", 101.862, 53.425], ["M9", 101.862, 57.425], ["M9", 101.862, 61.425], ["M9", 101.862, 65.425], ["M9", 101.862, 69.425], ["M9", 113.862, 102.565], ["M9", 113.862, 106.565], ["M9", 113.862, 110.565], ["M9", 113.862, 114.565], ["M9", 113.862, 118.565], ["M9", 107.862, 102.565], ["M9", 107.862, 106.565], ["M9", 107.862, 110.565], ["M9", 107.862, 114.565], ["M9", 107.862, 118.565], ["M9", 101.862, 102.565], ["M9", 101.862, 106.565], ["M9", 101.862, 110.565], ["M9", 101.862, 114.565], ["M9", 101.862, 118.565], ["M9", 113.862, 151.705], ["M9", 113.862, 155.705], ["M9", 113.862, 159.705], ["M9", 113.862, 163.705], ["M9", 113.862, 167.705], ["M9", 107.862, 151.705], ["M9", 107.862, 155.705], ["M9", 107.862, 159.705], ["M9", 107.862, 163.705], ["M9", 107.862, 167.705], ["M9", 101.862, 151.705], ["M9", 101.862, 155.705], ["M9", 101.862, 159.705], ["M9", 101.862, 163.705], ["M9", 101.862, 167.705], ["M9", 137.862, 28.855], ["M9", 137.862, 32.855], ["M9", 137.862, 36.855], ["M9", 137.862, 40.855], ["M9", 137.862, 44.855], ["M9", 131.862, 28.855], ["M9", 131.862, 32.855], ["M9", 131.862, 36.855], ["M9", 131.862, 40.855], ["M9", 131.862, 44.855], ["M9", 125.862, 28.855], ["M9", 125.862, 32.855], ["M9", 125.862, 36.855], ["M9", 125.862, 40.855], ["M9", 125.862, 44.855], ["M9", 137.862, 77.995], ["M9", 137.862, 81.995], ["M9", 137.862, 85.995], ["M9", 137.862, 89.995], ["M9", 137.862, 93.995], ["M9", 131.862, 77.995], ["M9", 131.862, 81.995], ["M9", 131.862, 85.995], ["M9", 131.862, 89.995], ["M9", 131.862, 93.995], ["M9", 125.862, 77.995], ["M9", 125.862, 81.995], ["M9", 125.862, 85.995], ["M9", 125.862, 89.995], ["M9", 125.862, 93.995], ["M9", 137.862, 127.135], ["M9", 137.862, 131.135], ["M9", 137.862, 135.135], ["M9", 137.862, 139.135], ["M9", 137.862, 143.135], ["M9", 131.862, 127.135], ["M9", 131.862, 131.135], ["M9", 131.862, 135.135], ["M9", 131.862, 139.135], ["M9", 131.862, 143.135], ["M9", 125.862, 127.135], ["M9", 125.862, 131.135], ["M9", 125.862, 135.135], ["M9", 125.862, 139.135], ["M9", 125.862, 143.135], ["M9", 137.862, 176.275], ["M9", 137.862, 180.275], ["M9", 137.862, 184.275], ["M9", 137.862, 188.275], ["M9", 137.862, 192.275], ["M9", 131.862, 176.275], ["M9", 131.862, 180.275], ["M9", 131.862, 184.275], ["M9", 131.862, 188.275], ["M9", 131.862, 192.275], ["M9", 125.862, 176.275], ["M9", 125.862, 180.275], ["M9", 125.862, 184.275], ["M9", 125.862, 188.275], ["M9", 125.862, 192.275], ["M9", 161.862, 4.285], ["M9", 161.862, 8.285], ["M9", 161.862, 12.285], ["M9", 161.862, 16.285], ["M9", 161.862, 20.285], ["M9", 155.862, 4.285], ["M9", 155.862, 8.285], ["M9", 155.862, 12.285], ["M9", 155.862, 16.285], ["M9", 155.862, 20.285], ["M9", 149.862, 4.285], ["M9", 149.862, 8.285], ["M9", 149.862, 12.285], ["M9", 149.862, 16.285], ["M9", 149.862, 20.285], ["M9", 161.862, 53.425], ["M9", 161.862, 57.425], ["M9", 161.862, 61.425], ["M9", 161.862, 65.425], ["M9", 161.862, 69.425], ["M9", 155.862, 53.425], ["M9", 155.862, 57.425], ["M9", 155.862, 61.425], ["M9", 155.862, 65.425], ["M9", 155.862, 69.425], ["M9", 149.862, 53.425], ["M9", 149.862, 57.425], ["M9", 149.862, 61.425], ["M9", 149.862, 65.425], ["M9", 149.862, 69.425], ["M9", 161.862, 102.565], ["M9", 161.862, 106.565], ["M9", 161.862, 110.565], ["M9", 161.862, 114.565], ["M9", 161.862, 118.565], ["M9", 155.862, 102.565], ["M9", 155.862, 106.565], ["M9", 155.862, 110.565], ["M9", 155.862, 114.565], ["M9", 155.862, 118.565], ["M9", 149.862, 102.565], ["M9", 149.862, 106.565], ["M9", 149.862, 110.565], ["M9", 149.862, 114.565], ["M9", 149.862, 118.565], ["M9", 161.862, 151.705], ["M9", 161.862, 155.705], ["M9", 161.862, 159.705], ["M9", 161.862, 163.705], ["M9", 161.862, 167.705], ["M9", 155.862, 151.705], ["M9", 155.862, 155.705], ["M9", 155.862, 159.705], ["M9", 155.862, 163.705], ["M9", 155.862, 167.705], ["M9", 149.862, 151.705], ["M9", 149.862, 155.705], ["M9", 149.862, 159.705], ["M9", 149.862, 163.705], ["M9", 149.862, 167.705], ["M9", 179.862, 28.855], ["M9", 179.862, 32.855], ["M9", 179.862, 36.855], ["M9", 179.862, 40.855], ["M9", 179.862, 44.855], ["M9", 173.862, 28.855], ["M9", 173.862, 32.855], ["M9", 173.862, 36.855], ["M9", 173.862, 40.855], ["M9", 173.862, 44.855], ["M9", 179.862, 77.995], ["M9", 179.862, 81.995], ["M9", 179.862, 85.995], ["M9", 179.862, 89.995], ["M9", 179.862, 93.995], ["M9", 173.862, 77.995], ["M9", 173.862, 81.995], ["M9", 173.862, 85.995], ["M9", 173.862, 89.995], ["M9", 173.862, 93.995], ["M9", 179.862, 127.135], ["M9", 179.862, 131.135], ["M9", 179.862, 135.135], ["M9", 179.862, 139.135], ["M9", 179.862, 143.135], ["M9", 173.862, 127.135], ["M9", 173.862, 131.135], ["M9", 173.862, 135.135], ["M9", 173.862, 139.135], ["M9", 173.862, 143.135], ["M9", 179.862, 176.275], ["M9", 179.862, 180.275], ["M9", 179.862, 184.275], ["M9", 179.862, 188.275], ["M9", 179.862, 192.275], ["M9", 173.862, 176.275], ["M9", 173.862, 180.275], ["M9", 173.862, 184.275], ["M9", 173.862, 188.275], ["M9", 173.862, 192.275], ["M9", 203.862, 4.285], ["M9", 203.862, 8.285], ["M9", 203.862, 12.285], ["M9", 203.862, 16.285], ["M9", 203.862, 20.285], ["M9", 197.862, 4.285], ["M9", 197.862, 8.285], ["M9", 197.862, 12.285], ["M9", 197.862, 16.285], ["M9", 197.862, 20.285], ["M9", 203.862, 53.425], ["M9", 203.862, 57.425], ["M9", 203.862, 61.425], ["M9", 203.862, 65.425], ["M9", 203.862, 69.425], ["M9", 197.862, 53.425], ["M9", 197.862, 57.425], ["M9", 197.862, 61.425], ["M9", 197.862, 65.425], ["M9", 197.862, 69.425], ["M9", 203.862, 102.565], ["M9", 203.862, 106.565], ["M9", 203.862, 110.565], ["M9", 203.862, 114.565], ["M9", 203.862, 118.565], ["M9", 197.862, 102.565], ["M9", 197.862, 106.565], ["M9", 197.862, 110.565], ["M9", 197.862, 114.565], ["M9", 197.862, 118.565], ["M9", 203.862, 151.705], ["M9", 203.862, 155.705], ["M9", 203.862, 159.705], ["M9", 203.862, 163.705], ["M9", 203.862, 167.705], ["M9", 197.862, 151.705], ["M9", 197.862, 155.705], ["M9", 197.862, 159.705], ["M9", 197.862, 163.705], ["M9", 197.862, 167.705], ["M9", 227.862, 28.855], ["M9", 227.862, 32.855], ["M9", 227.862, 36.855], ["M9", 227.862, 40.855], ["M9", 227.862, 44.855], ["M9", 221.862, 28.855], ["M9", 221.862, 32.855], ["M9", 221.862, 36.855], ["M9", 221.862, 40.855], ["M9", 221.862, 44.855], ["M9", 227.862, 77.995], ["M9", 227.862, 81.995], ["M9", 227.862, 85.995], ["M9", 227.862, 89.995], ["M9", 227.862, 93.995], ["M9", 221.862, 77.995], ["M9", 221.862, 81.995], ["M9", 221.862, 85.995], ["M9", 221.862, 89.995], ["M9", 221.862, 93.995], ["M9", 227.862, 127.135], ["M9", 227.862, 131.135], ["M9", 227.862, 135.135], ["M9", 227.862, 139.135], ["M9", 227.862, 143.135], ["M9", 221.862, 127.135], ["M9", 221.862, 131.135], ["M9", 221.862, 135.135], ["M9", 221.862, 139.135], ["M9", 221.862, 143.135], ["M9", 227.862, 176.275], ["M9", 227.862, 180.275], ["M9", 227.862, 184.275], ["M9", 227.862, 188.275], ["M9", 227.862, 192.275], ["M9", 221.862, 176.275], ["M9", 221.862, 180.275], ["M9", 221.862, 184.275], ["M9", 221.862, 188.275], ["M9", 221.862, 192.275]]
sources.VSS = [["M9", 14.862, 28.855], ["M9", 14.862, 32.855], ["M9", 14.862, 36.855], ["M9", 14.862, 40.855], ["M9", 14.862, 44.855], ["M9", 8.862, 28.855], ["M9", 8.862, 32.855], ["M9", 8.862, 36.855], ["M9", 8.862, 40.855], ["M9", 8.862, 44.855], ["M9", 14.862, 77.995], ["M9", 14.862, 81.995], ["M9", 14.862, 85.995], ["M9", 14.862, 89.995], ["M9", 14.862, 93.995], ["M9", 8.862, 77.995], ["M9", 8.862, 81.995], ["M9", 8.862, 85.995], ["M9", 8.862, 89.995], ["M9", 8.862, 93.995], ["M9", 14.862, 127.135], ["M9", 14.862, 131.135], ["M9", 14.862, 135.135], ["M9", 14.862, 139.135], ["M9", 14.862, 143.135], ["M9", 8.862, 127.135], ["M9", 8.862, 131.135], ["M9", 8.862, 135.135], ["M9", 8.862, 139.135], ["M9", 8.862, 143.135], ["M9", 14.862, 176.275], ["M9", 14.862, 180.275], ["M9", 14.862, 184.275], ["M9", 14.862, 188.275], ["M9", 14.862, 192.275], ["M9", 8.862, 176.275], ["M9", 8.862, 180.275], ["M9", 8.862, 184.275], ["M9", 8.862, 188.275], ["M9", 8.862, 192.275], ["M9", 38.862, 4.285], ["M9", 38.862, 8.285], ["M9", 38.862, 12.285], ["M9", 38.862, 16.285], ["M9", 38.862, 20.285], ["M9", 32.862, 4.285], ["M9", 32.862, 8.285], ["M9", 32.862, 12.285], ["M9", 32.862, 16.285], ["M9", 32.862, 20.285], ["M9", 38.862, 53.425], ["M9", 38.862, 57.425], ["M9", 38.862, 61.425], ["M9", 38.862, 65.425], ["M9", 38.862, 69.425], ["M9", 32.862, 53.425], ["M9", 32.862, 57.425], ["M9", 32.862, 61.425], ["M9", 32.862, 65.425], ["M9", 32.862, 69.425], ["M9", 38.862, 102.565], ["M9", 38.862, 106.565], ["M9", 38.862, 110.565], ["M9", 38.862, 114.565], ["M9", 38.862, 118.565], ["M9", 32.862, 102.565], ["M9", 32.862, 106.565], ["M9", 32.862, 110.565], ["M9", 32.862, 114.565], ["M9", 32.862, 118.565], ["M9", 38.862, 151.705], ["M9", 38.862, 155.705], ["M9", 38.862, 159.705], ["M9", 38.862, 163.705], ["M9", 38.862, 167.705], ["M9", 32.862, 151.705], ["M9", 32.862, 155.705], ["M9", 32.862, 159.705], ["M9", 32.862, 163.705], ["M9", 32.862, 167.705], ["M9", 62.862, 28.855], ["M9", 62.862, 32.855], ["M9", 62.862, 36.855], ["M9", 62.862, 40.855], ["M9", 62.862, 44.855], ["M9", 56.862, 28.855], ["M9", 56.862, 32.855], ["M9", 56.862, 36.855], ["M9", 56.862, 40.855], ["M9", 56.862, 44.855], ["M9", 62.862, 77.995], ["M9", 62.862, 81.995], ["M9", 62.862, 85.995], ["M9", 62.862, 89.995], ["M9", 62.862, 93.995], ["M9", 56.862, 77.995], ["M9", 56.862, 81.995], ["M9", 56.862, 85.995], ["M9", 56.862, 89.995], ["M9", 56.862, 93.995], ["M9", 62.862, 127.135], ["M9", 62.862, 131.135], ["M9", 62.862, 135.135], ["M9", 62.862, 139.135], ["M9", 62.862, 143.135], ["M9", 56.862, 127.135], ["M9", 56.862, 131.135], ["M9", 56.862, 135.135], ["M9", 56.862, 139.135], ["M9", 56.862, 143.135], ["M9", 62.862, 176.275], ["M9", 62.862, 180.275], ["M9", 62.862, 184.275], ["M9", 62.862, 188.275], ["M9", 62.862, 192.275], ["M9", 56.862, 176.275], ["M9", 56.862, 180.275], ["M9", 56.862, 184.275], ["M9", 56.862, 188.275], ["M9", 56.862, 192.275], ["M9", 86.862, 4.285], ["M9", 86.862, 8.285], ["M9", 86.862, 12.285], ["M9", 86.862, 16.285], ["M9", 86.862, 20.285], ["M9", 80.862, 4.285], ["M9", 80.862, 8.285], ["M9", 80.862, 12.285], ["M9", 80.862, 16.285], ["M9", 80.862, 20.285], ["M9", 74.862, 4.285], ["M9", 74.862, 8.285], ["M9", 74.862, 12.285], ["M9", 74.862, 16.285], ["M9", 74.862, 20.285], ["M9", 86.862, 53.425], ["M9", 86.862, 57.425], ["M9", 86.862, 61.425], ["M9", 86.862, 65.425], ["M9", 86.862, 69.425], ["M9", 80.862, 53.425], ["M9", 80.862, 57.425], ["M9", 80.862, 61.425], ["M9", 80.862, 65.425], ["M9", 80.862, 69.425], ["M9", 74.862, 53.425], ["M9", 74.862, 57.425], ["M9", 74.862, 61.425], ["M9", 74.862, 65.425], ["M9", 74.862, 69.425], ["M9", 86.862, 102.565], ["M9", 86.862, 106.565], ["M9", 86.862, 110.565], ["M9", 86.862, 114.565], ["M9", 86.862, 118.565], ["M9", 80.862, 102.565], ["M9", 80.862, 106.565], ["M9", 80.862, 110.565], ["M9", 80.862, 114.565], ["M9", 80.862, 118.565], ["M9", 74.862, 102.565], ["M9", 74.862, 106.565], ["M9", 74.862, 110.565], ["M9", 74.862, 114.565], ["M9", 74.862, 118.565], ["M9", 86.862, 151.705], ["M9", 86.862, 155.705], ["M9", 86.862, 159.705], ["M9", 86.862, 163.705], ["M9", 86.862, 167.705], ["M9", 80.862, 151.705], ["M9", 80.862, 155.705], ["M9", 80.862, 159.705], ["M9", 80.862, 163.705], ["M9", 80.862, 167.705], ["M9", 74.862, 151.705], ["M9", 74.862, 155.705], ["M9", 74.862, 159.705], ["M9", 74.862, 163.705], ["M9", 74.862, 167.705], ["M9", 110.862, 28.855], ["M9", 110.862, 32.855], ["M9", 110.862, 36.855], ["M9", 110.862, 40.855], ["M9", 110.862, 44.855], ["M9", 104.862, 28.855], ["M9", 104.862, 32.855], ["M9", 104.862, 36.855], ["M9", 104.862, 40.855], ["M9", 104.862, 44.855], ["M9", 98.862, 28.855], ["M9", 98.862, 32.855], ["M9", 98.862, 36.855], ["M9", 98.862, 40.855], ["M9", 98.862, 44.855], ["M9", 110.862, 77.995], ["M9", 110.862, 81.995], ["M9", 110.862, 85.995], ["M9", 110.862, 89.995], ["M9", 110.862, 93.995], ["M9", 104.862, 77.995], ["M9", 104.862, 81.995], ["M9", 104.862, 85.995], ["M9", 104.862, 89.995], ["M9", 104.862, 93.995], ["M9", 98.862, 77.995], ["M9", 98.862, 81.995], ["M9", 98.862, 85.995], ["M9", 98.862, 89.995], ["M9", 98.862, 93.995], ["M9", 110.862, 127.135], ["M9", 110.862, 131.135], ["M9", 110.862, 135.135], ["M9", 110.862, 139.135], ["M9", 110.862, 143.135], ["M9", 104.862, 127.135], ["M9", 104.862, 131.135], ["M9", 104.862, 135.135], ["M9", 104.862, 139.135], ["M9", 104.862, 143.135], ["M9", 98.862, 127.135], ["M9", 98.862, 131.135], ["M9", 98.862, 135.135], ["M9", 98.862, 139.135], ["M9", 98.862, 143.135], ["M9", 110.862, 176.275], ["M9", 110.862, 180.275], ["M9", 110.862, 184.275], ["M9", 110.862, 188.275], ["M9", 110.862, 192.275], ["M9", 104.862, 176.275], ["M9", 104.862, 180.275], ["M9", 104.862, 184.275], ["M9", 104.862, 188.275], ["M9", 104.862, 192.275], ["M9", 98.862, 176.275], ["M9", 98.862, 180.275], ["M9", 98.862, 184.275], ["M9", 98.862, 188.275], ["M9", 98.862, 192.275], ["M9", 134.862, 4.285], ["M9", 134.862, 8.285], ["M9", 134.862, 12.285], ["M9", 134.862, 16.285], ["M9", 134.862, 20.285], ["M9", 128.862, 4.285], ["M9", 128.862, 8.285], ["M9", 128.862, 12.285], ["M9", 128.862, 16.285], ["M9", 128.862, 20.285], ["M9", 122.862, 4.285], ["M9", 122.862, 8.285], ["M9", 122.862, 12.285], ["M9", 122.862, 16.285], ["M9", 122.862, 20.285], ["M9", 134.862, 53.425], ["M9", 134.862, 57.425], ["M9", 134.862, 61.425], ["M9", 134.862, 65.425], ["M9", 134.862, 69.425], ["M9", 128.862, 53.425], ["M9", 128.862, 57.425], ["M9", 128.862, 61.425], ["M9", 128.862, 65.425], ["M9", 128.862, 69.425], ["M9", 122.862, 53.425], ["M9", 122.862, 57.425], ["M9", 122.862, 61.425], ["M9", 122.862, 65.425], ["M9", 122.862, 69.425], ["M9", 134.862, 102.565], ["M9", 134.862, 106.565], ["M9", 134.862, 110.565], ["M9", 134.862, 114.565], ["M9", 134.862, 118.565], ["M9", 128.862, 102.565], ["M9", 128.862, 106.565], ["M9", 128.862, 110.565], ["M9", 128.862, 114.565], ["M9", 128.862, 118.565], ["M9", 122.862, 102.565], ["M9", 122.862, 106.565], ["M9", 122.862, 110.565], ["M9", 122.862, 114.565], ["M9", 122.862, 118.565], ["M9", 134.862, 151.705], ["M9", 134.862, 155.705], ["M9", 134.862, 159.705], ["M9", 134.862, 163.705], ["M9", 134.862, 167.705], ["M9", 128.862, 151.705], ["M9", 128.862, 155.705], ["M9", 128.862, 159.705], ["M9", 128.862, 163.705], ["M9", 128.862, 167.705], ["M9", 122.862, 151.705], ["M9", 122.862, 155.705], ["M9", 122.862, 159.705], ["M9", 122.862, 163.705], ["M9", 122.862, 167.705], ["M9", 158.862, 28.855], ["M9", 158.862, 32.855], ["M9", 158.862, 36.855], ["M9", 158.862, 40.855], ["M9", 158.862, 44.855], ["M9", 152.862, 28.855], ["M9", 152.862, 32.855], ["M9", 152.862, 36.855], ["M9", 152.862, 40.855], ["M9", 152.862, 44.855], ["M9", 146.862, 28.855], ["M9", 146.862, 32.855], ["M9", 146.862, 36.855], ["M9", 146.862, 40.855], ["M9", 146.862, 44.855], ["M9", 158.862, 77.995], ["M9", 158.862, 81.995], ["M9", 158.862, 85.995], ["M9", 158.862, 89.995], ["M9", 158.862, 93.995], ["M9", 152.862, 77.995], ["M9", 152.862, 81.995], ["M9", 152.862, 85.995], ["M9", 152.862, 89.995], ["M9", 152.862, 93.995], ["M9", 146.862, 77.995], ["M9", 146.862, 81.995], ["M9", 146.862, 85.995], ["M9", 146.862, 89.995], ["M9", 146.862, 93.995], ["M9", 158.862, 127.135], ["M9", 158.862, 131.135], ["M9", 158.862, 135.135], ["M9", 158.862, 139.135], ["M9", 158.862, 143.135], ["M9", 152.862, 127.135], ["M9", 152.862, 131.135], ["M9", 152.862, 135.135], ["M9", 152.862, 139.135], ["M9", 152.862, 143.135], ["M9", 146.862, 127.135], ["M9", 146.862, 131.135], ["M9", 146.862, 135.135], ["M9", 146.862, 139.135], ["M9", 146.862, 143.135], ["M9", 158.862, 176.275], ["M9", 158.862, 180.275], ["M9", 158.862, 184.275], ["M9", 158.862, 188.275], ["M9", 158.862, 192.275], ["M9", 152.862, 176.275], ["M9", 152.862, 180.275], ["M9", 152.862, 184.275], ["M9", 152.862, 188.275], ["M9", 152.862, 192.275], ["M9", 146.862, 176.275], ["M9", 146.862, 180.275], ["M9", 146.862, 184.275], ["M9", 146.862, 188.275], ["M9", 146.862, 192.275], ["M9", 182.862, 4.285], ["M9", 182.862, 8.285], ["M9", 182.862, 12.285], ["M9", 182.862, 16.285], ["M9", 182.862, 20.285], ["M9", 176.862, 4.285], ["M9", 176.862, 8.285], ["M9", 176.862, 12.285], ["M9", 176.862, 16.285], ["M9", 176.862, 20.285], ["M9", 170.862, 4.285], ["M9", 170.862, 8.285], ["M9", 170.862, 12.285], ["M9", 170.862, 16.285], ["M9", 170.862, 20.285], ["M9", 182.862, 53.425], ["M9", 182.862, 57.425], ["M9", 182.862, 61.425], ["M9", 182.862, 65.425], ["M9", 182.862, 69.425], ["M9", 176.862, 53.425], ["M9", 176.862, 57.425], ["M9", 176.862, 61.425], ["M9", 176.862, 65.425], ["M9", 176.862, 69.425], ["M9", 170.862, 53.425], ["M9", 170.862, 57.425], ["M9", 170.862, 61.425], ["M9", 170.862, 65.425], ["M9", 170.862, 69.425], ["M9", 182.862, 102.565], ["M9", 182.862, 106.565], ["M9", 182.862, 110.565], ["M9", 182.862, 114.565], ["M9", 182.862, 118.565], ["M9", 176.862, 102.565], ["M9", 176.862, 106.565], ["M9", 176.862, 110.565], ["M9", 176.862, 114.565], ["M9", 176.862, 118.565], ["M9", 170.862, 102.565], ["M9", 170.862, 106.565], ["M9", 170.862, 110.565], ["M9", 170.862, 114.565], ["M9", 170.862, 118.565], ["M9", 182.862, 151.705], ["M9", 182.862, 155.705], ["M9", 182.862, 159.705], ["M9", 182.862, 163.705], ["M9", 182.862, 167.705], ["M9", 176.862, 151.705], ["M9", 176.862, 155.705], ["M9", 176.862, 159.705], ["M9", 176.862, 163.705], ["M9", 176.862, 167.705], ["M9", 170.862, 151.705], ["M9", 170.862, 155.705], ["M9", 170.862, 159.705], ["M9", 170.862, 163.705], ["M9", 170.862, 167.705], ["M9", 206.862, 28.855], ["M9", 206.862, 32.855], ["M9", 206.862, 36.855], ["M9", 206.862, 40.855], ["M9", 206.862, 44.855], ["M9", 200.862, 28.855], ["M9", 200.862, 32.855], ["M9", 200.862, 36.855], ["M9", 200.862, 40.855], ["M9", 200.862, 44.855], ["M9", 194.862, 28.855], ["M9", 194.862, 32.855], ["M9", 194.862, 36.855], ["M9", 194.862, 40.855], ["M9", 194.862, 44.855], ["M9", 206.862, 77.995], ["M9", 206.862, 81.995], ["M9", 206.862, 85.995], ["M9", 206.862, 89.995], ["M9", 206.862, 93.995], ["M9", 200.862, 77.995], ["M9", 200.862, 81.995], ["M9", 200.862, 85.995], ["M9", 200.862, 89.995], ["M9", 200.862, 93.995], ["M9", 194.862, 77.995], ["M9", 194.862, 81.995], ["M9", 194.862, 85.995], ["M9", 194.862, 89.995], ["M9", 194.862, 93.995], ["M9", 206.862, 127.135], ["M9", 206.862, 131.135], ["M9", 206.862, 135.135], ["M9", 206.862, 139.135], ["M9", 206.862, 143.135], ["M9", 200.862, 127.135], ["M9", 200.862, 131.135], ["M9", 200.862, 135.135], ["M9", 200.862, 139.135], ["M9", 200.862, 143.135], ["M9", 194.862, 127.135], ["M9", 194.862, 131.135], ["M9", 194.862, 135.135], ["M9", 194.862, 139.135], ["M9", 194.862, 143.135], ["M9", 206.862, 176.275], ["M9", 206.862, 180.275], ["M9", 206.862, 184.275], ["M9", 206.862, 188.275], ["M9", 206.862, 192.275], ["M9", 200.862, 176.275], ["M9", 200.862, 180.275], ["M9", 200.862, 184.275], ["M9", 200.862, 188.275], ["M9", 200.862, 192.275], ["M9", 194.862, 176.275], ["M9", 194.862, 180.275], ["M9", 194.862, 184.275], ["M9", 194.862, 188.275], ["M9", 194.862, 192.275], ["M9", 230.862, 4.285], ["M9", 230.862, 8.285], ["M9", 230.862, 12.285], ["M9", 230.862, 16.285], ["M9", 230.862, 20.285], ["M9", 224.862, 4.285], ["M9", 224.862, 8.285], ["M9", 224.862, 12.285], ["M9", 224.862, 16.285], ["M9", 224.862, 20.285], ["M9", 218.862, 4.285], ["M9", 218.862, 8.285], ["M9", 218.862, 12.285], ["M9", 218.862, 16.285], ["M9", 218.862, 20.285], ["M9", 230.862, 53.425], ["M9", 230.862, 57.425], ["M9", 230.862, 61.425], ["M9", 230.862, 65.425], ["M9", 230.862, 69.425], ["M9", 224.862, 53.425], ["M9", 224.862, 57.425], ["M9", 224.862, 61.425], ["M9", 224.862, 65.425], ["M9", 224.862, 69.425], ["M9", 218.862, 53.425], ["M9", 218.862, 57.425], ["M9", 218.862, 61.425], ["M9", 218.862, 65.425], ["M9", 218.862, 69.425], ["M9", 230.862, 102.565], ["M9", 230.862, 106.565], ["M9", 230.862, 110.565], ["M9", 230.862, 114.565], ["M9", 230.862, 118.565], ["M9", 224.862, 102.565], ["M9", 224.862, 106.565], ["M9", 224.862, 110.565], ["M9", 224.862, 114.565], ["M9", 224.862, 118.565], ["M9", 218.862, 102.565], ["M9", 218.862, 106.565], ["M9", 218.862, 110.565], ["M9", 218.862, 114.565], ["M9", 218.862, 118.565], ["M9", 230.862, 151.705], ["M9", 230.862, 155.705], ["M9", 230.862, 159.705], ["M9", 230.862, 163.705], ["M9", 230.862, 167.705], ["M9", 224.862, 151.705], ["M9", 224.862, 155.705], ["M9", 224.862, 159.705], ["M9", 224.862, 163.705], ["M9", 224.862, 167.705], ["M9", 218.862, 151.705], ["M9", 218.862, 155.705], ["M9", 218.862, 159.705], ["M9", 218.862, 163.705], ["M9", 218.862, 167.705]]
