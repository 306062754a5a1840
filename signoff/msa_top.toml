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
sources.VDD = [["M9", 15.966, 3.400], ["M9", 15.966, 7.400], ["M9", 15.966, 11.400], ["M9", 15.966, 15.400], ["M9", 15.966, 19.400], ["M9", 9.966, 3.400], ["M9", 9.966, 7.400], ["M9", 9.966, 11.400], ["M9", 9.966, 15.400], ["M9", 9.966, 19.400], ["M9", 15.966, 49.000], ["M9", 15.966, 53.000], ["M9", 15.966, 57.000], ["M9", 15.966, 61.000], ["M9", 15.966, 65.000], ["M9", 9.966, 49.000], ["M9", 9.966, 53.000], ["M9", 9.966, 57.000], ["M9", 9.966, 61.000], ["M9", 9.966, 65.000], ["M9", 15.966, 94.600], ["M9", 15.966, 98.600], ["M9", 15.966, 102.600], ["M9", 15.966, 106.600], ["M9", 15.966, 110.600], ["M9", 9.966, 94.600], ["M9", 9.966, 98.600], ["M9", 9.966, 102.600], ["M9", 9.966, 106.600], ["M9", 9.966, 110.600], ["M9", 15.966, 140.200], ["M9", 15.966, 144.200], ["M9", 15.966, 148.200], ["M9", 15.966, 152.200], ["M9", 15.966, 156.200], ["M9", 9.966, 140.200], ["M9", 9.966, 144.200], ["M9", 9.966, 148.200], ["M9", 9.966, 152.200], ["M9", 9.966, 156.200], ["M9", 15.966, 185.800], ["M9", 15.966, 189.800], ["M9", 15.966, 193.800], ["M9", 15.966, 197.800], ["M9", 15.966, 201.800], ["M9", 9.966, 185.800], ["M9", 9.966, 189.800], ["M9", 9.966, 193.800], ["M9", 9.966, 197.800], ["M9", 9.966, 201.800], ["M9", 39.966, 26.200], ["M9", 39.966, 30.200], ["M9", 39.966, 34.200], ["M9", 39.966, 38.200], ["M9", 39.966, 42.200], ["M9", 33.966, 26.200], ["M9", 33.966, 30.200], ["M9", 33.966, 34.200], ["M9", 33.966, 38.200], ["M9", 33.966, 42.200], ["M9", 39.966, 71.800], ["M9", 39.966, 75.800], ["M9", 39.966, 79.800], ["M9", 39.966, 83.800], ["M9", 39.966, 87.800], ["M9", 33.966, 71.800], ["M9", 33.966, 75.800], ["M9", 33.966, 79.800], ["M9", 33.966, 83.800], ["M9", 33.966, 87.800], ["M9", 39.966, 117.400], ["M9", 39.966, 121.400], ["M9", 39.966, 125.400], ["M9", 39.966, 129.400], ["M9", 39.966, 133.400], ["M9", 33.966, 117.400], ["M9", 33.966, 121.400], ["M9", 33.966, 125.400], ["M9", 33.966, 129.400], ["M9", 33.966, 133.400], ["M9", 39.966, 163.000], ["M9", 39.966, 167.000], ["M9", 39.966, 171.000], ["M9", 39.966, 175.000], ["M9", 39.966, 179.000], ["M9", 33.966, 163.000], ["M9", 33.966, 167.000], ["M9", 33.966, 171.000], ["M9", 33.966, 175.000], ["M9", 33.966, 179.000], ["M9", 63.966, 3.400], ["M9", 63.966, 7.400], ["M9", 63.966, 11.400], ["M9", 63.966, 15.400], ["M9", 63.966, 19.400], ["M9", 57.966, 3.400], ["M9", 57.966, 7.400], ["M9", 57.966, 11.400], ["M9", 57.966, 15.400], ["M9", 57.966, 19.400], ["M9", 63.966, 49.000], ["M9", 63.966, 53.000], ["M9", 63.966, 57.000], ["M9", 63.966, 61.000], ["M9", 63.966, 65.000], ["M9", 57.966, 49.000], ["M9", 57.966, 53.000], ["M9", 57.966, 57.000], ["M9", 57.966, 61.000], ["M9", 57.966, 65.000], ["M9", 63.966, 94.600], ["M9", 63.966, 98.600], ["M9", 63.966, 102.600], ["M9", 63.966, 106.600], ["M9", 63.966, 110.600], ["M9", 57.966, 94.600], ["M9", 57.966, 98.600], ["M9", 57.966, 102.600], ["M9", 57.966, 106.600], ["M9", 57.966, 110.600], ["M9", 63.966, 140.200], ["M9", 63.966, 144.200], ["M9", 63.966, 148.200], ["M9", 63.966, 152.200], ["M9", 63.966, 156.200], ["M9", 57.966, 140.200], ["M9", 57.966, 144.200], ["M9", 57.966, 148.200], ["M9", 57.966, 152.200], ["M9", 57.966, 156.200], ["M9", 63.966, 185.800], ["M9", 63.966, 189.800], ["M9", 63.966, 193.800], ["M9", 63.966, 197.800], ["M9", 63.966, 201.800], ["M9", 57.966, 185.800], ["M9", 57.966, 189.800], ["M9", 57.966, 193.800], ["M9", 57.966, 197.800], ["M9", 57.966, 201.800], ["M9", 93.966, 26.200], ["M9", 93.966, 30.200], ["M9", 93.966, 34.200], ["M9", 93.966, 38.200], ["M9", 93.966, 42.200], ["M9", 87.966, 26.200], ["M9", 87.966, 30.200], ["M9", 87.966, 34.200], ["M9", 87.966, 38.200], ["M9", 87.966, 42.200], ["M9", 81.966, 26.200], ["M9", 81.966, 30.200], ["M9", 81.966, 34.200], ["M9", 81.966, 38.200], ["M9", 81.966, 42.200], ["M9", 93.966, 71.800], ["M9", 93.966, 75.800], ["M9", 93.966, 79.800], ["M9", 93.966, 83.800], ["M9", 93.966, 87.800], ["M9", 87.966, 71.800], ["M9", 87.966, 75.800], ["M9", 87.966, 79.800], ["M9", 87.966, 83.800], ["M9", 87.966, 87.800], ["M9", 81.966, 71.800], ["M9", 81.966, 75.800], ["M9", 81.966, 79.800], ["M9", 81.966, 83.800], ["M9", 81.966, 87.800], ["M9", 93.966, 117.400], ["M9", 93.966, 121.400], ["M9", 93.966, 125.400], ["M9", 93.966, 129.400], ["M9", 93.966, 133.400], ["M9", 87.966, 117.400], ["M9", 87.966, 121.400], ["M9", 87.966, 125.400], ["M9", 87.966, 129.400], ["M9", 87.966, 133.400], ["M9", 81.966, 117.400], ["M9", 81.966, 121.400], ["M9", 81.966, 125.400], ["M9", 81.966, 129.400], ["M9", 81.966, 133.400], ["M9", 93.966, 163.000], ["M9", 93.966, 167.000], ["M9", 93.966, 171.000], ["M9", 93.966, 175.000], ["M9", 93.966, 179.000], ["M9", 87.966, 163.000], ["M9", 87.966, 167.000], ["M9", 87.966, 171.000], ["M9", 87.966, 175.000], ["M9", 87.966, 179.000], ["M9", 81.966, 163.000], ["M9", 81.966, 167.000], ["M9", 81.966, 171.000], ["M9", 81.966, 175.000], ["M9", 81.966, 179.000], ["M9", 117.966, 3.400], ["M9", 117.966, 7.400], ["M9", 117.966, 11.400], ["M9", 117.966, 15.400], ["M9", 117.966, 19.400], ["M9", 111.966, 3.400], ["M9", 111.966, 7.400], ["M9", 111.966, 11.400], ["M9", 111.966, 15.400], ["M9", 111.966, 19.400], ["M9", 105.966, 3.400], ["M9", 105.966, 7.400], ["M9", 105.966, 11.400], ["M9", 105.966, 15.400], ["M9", 105.966, 19.400], ["M9", 117.966, 49.000], ["M9", 117.966, 53.000], ["M9", 117.966, 57.000], ["M9", 117.966, 61.000], ["M9", 117.966, 65.000], ["M9", 111.966, 49.000], ["M9", 111.966, 53.000], ["M9", 111.966, 57.000], ["M9", 111.966, 61.000], ["M9", 111.966, 65.000], ["M9", 105.966, 49.000], ["M9", 105.966, 53.000], ["M9", 105.966, 57.000], ["M9", 105.966, 61.000], ["M9", 105.966, 65.000], ["M9", 117.966, 94.600], ["M9", 117.966, 98.600], ["M9", 117.966, 102.600], ["M9", 117.966, 106.600], ["M9", 117.966, 110.600], ["M9", 111.966, 94.600], ["M9", 111.966, 98.600], ["M9", 111.966, 102.600], ["M9", 111.966, 106.600], ["M9", 111.966, 110.600], ["M9", 105.966, 94.600], ["M9", 105.966, 98.600], ["M9", 105.966, 102.600], ["M9", 105.966, 106.600], ["M9", 105.966, 110.600], ["M9", 117.966, 140.200], ["M9", 117.966, 144.200], ["M9", 117.966, 148.200], ["M9", 117.966, 152.200], ["M9", 117.966, 156.200], ["M9", 111.966, 140.200], ["M9", 111.966, 144.200], ["M9", 111.966, 148.200], ["M9", 111.966, 152.200], ["M9", 111.966, 156.200], ["M9", 105.966, 140.200], ["M9", 105.966, 144.200], ["M9", 105.966, 148.200], ["M9", 105.966, 152.200], ["M9", 105.966, 156.200], ["M9", 117.966, 185.800], ["M9", 117.966, 189.800], ["M9", 117.966, 193.800], ["M9", 117.966, 197.800], ["M9", 117.966, 201.800], ["M9", 111.966, 185.800], ["M9", 111.966, 189.800], ["M9", 111.966, 193.800], ["M9", 111.966, 197.800], ["M9", 111.966, 201.800], ["M9", 105.966, 185.800], ["M9", 105.966, 189.800], ["M9", 105.966, 193.800], ["M9", 105.966, 197.800], ["M9", 105.966, 201.800], ["M9", 141.966, 26.200], ["M9", 141.966, 30.200], ["M9", 141.966, 34.200], ["M9", 141.966, 38.200], ["M9", 141.966, 42.200], ["M9", 135.966, 26.200], ["M9", 135.966, 30.200], ["M9", 135.966, 34.200], ["M9", 135.966, 38.200], ["M9", 135.966, 42.200], ["M9", 129.966, 26.200], ["M9", 129.966, 30.200], ["M9", 129.966, 34.200], ["M9", 129.966, 38.200], ["M9", 129.966, 42.200], ["M9", 141.966, 71.800], ["M9", 141.966, 75.800], ["M9", 141.966, 79.800], ["M9", 141.966, 83.800], ["M9", 141.966, 87.800], ["M9", 135.966, 71.800], ["M9", 135.966, 75.800], ["M9", 135.966, 79.800], ["M9", 135.966, 83.800], ["M9", 135.966, 87.800], ["M9", 129.966, 71.800], ["M9", 129.966, 75.800], ["M9", 129.966, 79.800], ["M9", 129.966, 83.800], ["M9", 129.966, 87.800], ["M9", 141.966, 117.400], ["M9", 141.966, 121.400], ["M9", 141.966, 125.400], ["M9", 141.966, 129.400], ["M9", 141.966, 133.400], ["M9", 135.966, 117.400], ["M9", 135.966, 121.400], ["M9", 135.966, 125.400], ["M9", 135.966, 129.400], ["M9", 135.966, 133.400], ["M9", 129.966, 117.400], ["M9", 129.966, 121.400], ["M9", 129.966, 125.400], ["M9", 129.966, 129.400], ["M9", 129.966, 133.400], ["M9", 141.966, 163.000], ["M9", 141.966, 167.000], ["M9", 141.966, 171.000], ["M9", 141.966, 175.000], ["M9", 141.966, 179.000], ["M9", 135.966, 163.000], ["M9", 135.966, 167.000], ["M9", 135.966, 171.000], ["M9", 135.966, 175.000], ["M9", 135.966, 179.000], ["M9", 129.966, 163.000], ["M9", 129.966, 167.000], ["M9", 129.966, 171.000], ["M9", 129.966, 175.000], ["M9", 129.966, 179.000], ["M9", 165.966, 3.400], ["M9", 165.966, 7.400], ["M9", 165.966, 11.400], ["M9", 165.966, 15.400], ["M9", 165.966, 19.400], ["M9", 159.966, 3.400], ["M9", 159.966, 7.400], ["M9", 159.966, 11.400], ["M9", 159.966, 15.400], ["M9", 159.966, 19.400], ["M9", 153.966, 3.400], ["M9", 153.966, 7.400], ["M9", 153.966, 11.400], ["M9", 153.966, 15.400], ["M9", 153.966, 19.400], ["M9", 165.966, 49.000], ["M9", 165.966, 53.000], ["M9", 165.966, 57.000], ["M9", 165.966, 61.000], ["M9", 165.966, 65.000], ["M9", 159.966, 49.000], ["M9", 159.966, 53.000], ["M9", 159.966, 57.000], ["M9", 159.966, 61.000], ["M9", 159.966, 65.000], ["M9", 153.966, 49.000], ["M9", 153.966, 53.000], ["M9", 153.966, 57.000], ["M9", 153.966, 61.000], ["M9", 153.966, 65.000], ["M9", 165.966, 94.600], ["M9", 165.966, 98.600], ["M9", 165.966, 102.600], ["M9", 165.966, 106.600], ["M9", 165.966, 110.600], ["M9", 159.966, 94.600], ["M9", 159.966, 98.600], ["M9", 159.966, 102.600], ["M9", 159.966, 106.600], ["M9", 159.966, 110.600], ["M9", 153.966, 94.600], ["M9", 153.966, 98.600], ["M9", 153.966, 102.600], ["M9", 153.966, 106.600], ["M9", 153.966, 110.600], ["M9", 165.966, 140.200], ["M9", 165.966, 144.200], ["M9", 165.966, 148.200], ["M9", 165.966, 152.200], ["M9", 165.966, 156.200], ["M9", 159.966, 140.200], ["M9", 159.966, 144.200], ["M9", 159.966, 148.200], ["M9", 159.966, 152.200], ["M9", 159.966, 156.200], ["M9", 153.966, 140.200], ["M9", 153.966, 144.200], ["M9", 153.966, 148.200], ["M9", 153.966, 152.200], ["M9", 153.966, 156.200], ["M9", 165.966, 185.800], ["M9", 165.966, 189.800], ["M9", 165.966, 193.800], ["M9", 165.966, 197.800], ["M9", 165.966, 201.800], ["M9", 159.966, 185.800], ["M9", 159.966, 189.800], ["M9", 159.966, 193.800], ["M9", 159.966, 197.800], ["M9", 159.966, 201.800], ["M9", 153.966, 185.800], ["M9", 153.966, 189.800], ["M9", 153.966, 193.800], ["M9", 153.966, 197.800], ["M9", 153.966, 201.800], ["M9", 189.966, 26.200], ["M9", 189.966, 30.200], ["M9", 189.966, 34.200], ["M9", 189.966, 38.200], ["M9", 189.966, 42.200], ["M9", 183.966, 26.200], ["M9", 183.966, 30.200], ["M9", 183.966, 34.200], ["M9", 183.966, 38.200], ["M9", 183.966, 42.200], ["M9", 177.966, 26.200], ["M9", 177.966, 30.200], ["M9", 177.966, 34.200], ["M9", 177.966, 38.200], ["M9", 177.966, 42.200], ["M9", 189.966, 71.800], ["M9", 189.966, 75.800], ["M9", 189.966, 79.800], ["M9", 189.966, 83.800], ["M9", 189.966, 87.800], ["M9", 183.966, 71.800], ["M9", 183.966, 75.800], ["M9", 183.966, 79.800], ["M9", 183.966, 83.800], ["M9", 183.966, 87.800], ["M9", 177.966, 71.800], ["M9", 177.966, 75.800], ["M9", 177.966, 79.800], ["M9", 177.966, 83.800], ["M9", 177.966, 87.800], ["M9", 189.966, 117.400], ["M9", 189.966, 121.400], ["M9", 189.966, 125.400], ["M9", 189.966, 129.400], ["M9", 189.966, 133.400], ["M9", 183.966, 117.400], ["M9", 183.966, 121.400], ["M9", 183.966, 125.400], ["M9", 183.966, 129.400], ["M9", 183.966, 133.400], ["M9", 177.966, 117.400], ["M9", 177.966, 121.400], ["M9", 177.966, 125.400], ["M9", 177.966, 129.400], ["M9", 177.966, 133.400], ["M9", 189.966, 163.000], ["M9", 189.966, 167.000], ["M9", 189.966, 171.000], ["M9", 189.966, 175.000], ["M9", 189.966, 179.000], ["M9", 183.966, 163.000], ["M9", 183.966, 167.000], ["M9", 183.966, 171.000], ["M9", 183.966, 175.000], ["M9", 183.966, 179.000], ["M9", 177.966, 163.000], ["M9", 177.966, 167.000], ["M9", 177.966, 171.000], ["M9", 177.966, 175.000], ["M9", 177.966, 179.000], ["M9", 213.966, 3.400], ["M9", 213.966, 7.400], ["M9", 213.966, 11.400], ["M9", 213.966, 15.400], ["M9", 213.966, 19.400], ["M9", 207.966, 3.400], ["M9", 207.966, 7.400], ["M9", 207.966, 11.400], ["M9", 207.966, 15.400], ["M9", 207.966, 19.400], ["M9", 213.966, 49.000], ["M9", 213.966, 53.000], ["M9", 213.966, 57.000], ["M9", 213.966, 61.000], ["M9", 213.966, 65.000], ["M9", 207.966, 49.000], ["M9", 207.966, 53.000], ["M9", 207.966, 57.000], ["M9", 207.966, 61.000], ["M9", 207.966, 65.000], ["M9", 213.966, 94.600], ["M9", 213.966, 98.600], ["M9", 213.966, 102.600], ["M9", 213.966, 106.600], ["M9", 213.966, 110.600], ["M9", 207.966, 94.600], ["M9", 207.966, 98.600], ["M9", 207.966, 102.600], ["M9", 207.966, 106.600], ["M9", 207.966, 110.600], ["M9", 213.966, 140.200], ["M9", 213.966, 144.200], ["M9", 213.966, 148.200], ["M9", 213.966, 152.200], ["M9", 213.966, 156.200], ["M9", 207.966, 140.200], ["M9", 207.966, 144.200], ["M9", 207.966, 148.200], ["M9", 207.966, 152.200], ["M9", 207.966, 156.200], ["M9", 213.966, 185.800], ["M9", 213.966, 189.800], ["M9", 213.966, 193.800], ["M9", 213.966, 197.800], ["M9", 213.966, 201.800], ["M9", 207.966, 185.800], ["M9", 207.966, 189.800], ["M9", 207.966, 193.800], ["M9", 207.966, 197.800], ["M9", 207.966, 201.800], ["M9", 237.966, 26.200], ["M9", 237.966, 30.200], ["M9", 237.966, 34.200], ["M9", 237.966, 38.200], ["M9", 237.966, 42.200], ["M9", 231.966, 26.200], ["M9", 231.966, 30.200], ["M9", 231.966, 34.200], ["M9", 231.966, 38.200], ["M9", 231.966, 42.200], ["M9", 237.966, 71.800], ["M9", 237.966, 75.800], ["M9", 237.966, 79.800], ["M9", 237.966, 83.800], ["M9", 237.966, 87.800], ["M9", 231.966, 71.800], ["M9", 231.966, 75.800], ["M9", 231.966, 79.800], ["M9", 231.966, 83.800], ["M9", 231.966, 87.800], ["M9", 237.966, 117.400], ["M9", 237.966, 121.400], ["M9", 237.966, 125.400], ["M9", 237.966, 129.400], ["M9", 237.966, 133.400], ["M9", 231.966, 117.400], ["M9", 231.966, 121.400], ["M9", 231.966, 125.400], ["M9", 231.966, 129.400], ["M9", 231.966, 133.400], ["M9", 237.966, 163.000], ["M9", 237.966, 167.000], ["M9", 237.966, 171.000], ["M9", 237.966, 175.000], ["M9", 237.966, 179.000], ["M9", 231.966, 163.000], ["M9", 231.966, 167.000], ["M9", 231.966, 171.000], ["M9", 231.966, 175.000], ["M9", 231.966, 179.000]]
sources.VSS = [["M9", 18.966, 26.200], ["M9", 18.966, 30.200], ["M9", 18.966, 34.200], ["M9", 18.966, 38.200], ["M9", 18.966, 42.200], ["M9", 12.966, 26.200], ["M9", 12.966, 30.200], ["M9", 12.966, 34.200], ["M9", 12.966, 38.200], ["M9", 12.966, 42.200], ["M9", 6.966, 26.200], ["M9", 6.966, 30.200], ["M9", 6.966, 34.200], ["M9", 6.966, 38.200], ["M9", 6.966, 42.200], ["M9", 18.966, 71.800], ["M9", 18.966, 75.800], ["M9", 18.966, 79.800], ["M9", 18.966, 83.800], ["M9", 18.966, 87.800], ["M9", 12.966, 71.800], ["M9", 12.966, 75.800], ["M9", 12.966, 79.800], ["M9", 12.966, 83.800], ["M9", 12.966, 87.800], ["M9", 6.966, 71.800], ["M9", 6.966, 75.800], ["M9", 6.966, 79.800], ["M9", 6.966, 83.800], ["M9", 6.966, 87.800], ["M9", 18.966, 117.400], ["M9", 18.966, 121.400], ["M9", 18.966, 125.400], ["M9", 18.966, 129.400], ["M9", 18.966, 133.400], ["M9", 12.966, 117.400], ["M9", 12.966, 121.400], ["M9", 12.966, 125.400], ["M9", 12.966, 129.400], ["M9", 12.966, 133.400], ["M9", 6.966, 117.400], ["M9", 6.966, 121.400], ["M9", 6.966, 125.400], ["M9", 6.966, 129.400], ["M9", 6.966, 133.400], ["M9", 18.966, 163.000], ["M9", 18.966, 167.000], ["M9", 18.966, 171.000], ["M9", 18.966, 175.000], ["M9", 18.966, 179.000], ["M9", 12.966, 163.000], ["M9", 12.966, 167.000], ["M9", 12.966, 171.000], ["M9", 12.966, 175.000], ["M9", 12.966, 179.000], ["M9", 6.966, 163.000], ["M9", 6.966, 167.000], ["M9", 6.966, 171.000], ["M9", 6.966, 175.000], ["M9", 6.966, 179.000], ["M9", 42.966, 3.400], ["M9", 42.966, 7.400], ["M9", 42.966, 11.400], ["M9", 42.966, 15.400], ["M9", 42.966, 19.400], ["M9", 36.966, 3.400], ["M9", 36.966, 7.400], ["M9", 36.966, 11.400], ["M9", 36.966, 15.400], ["M9", 36.966, 19.400], ["M9", 30.966, 3.400], ["M9", 30.966, 7.400], ["M9", 30.966, 11.400], ["M9", 30.966, 15.400], ["M9", 30.966, 19.400], ["M9", 42.966, 49.000], ["M9", 42.966, 53.000], ["M9", 42.966, 57.000], ["M9", 42.966, 61.000], ["M9", 42.966, 65.000], ["M9", 36.966, 49.000], ["M9", 36.966, 53.000], ["M9", 36.966, 57.000], ["M9", 36.966, 61.000], ["M9", 36.966, 65.000], ["M9", 30.966, 49.000], ["M9", 30.966, 53.000], ["M9", 30.966, 57.000], ["M9", 30.966, 61.000], ["M9", 30.966, 65.000], ["M9", 42.966, 94.600], ["M9", 42.966, 98.600], ["M9", 42.966, 102.600], ["M9", 42.966, 106.600], ["M9", 42.966, 110.600], ["M9", 36.966, 94.600], ["M9", 36.966, 98.600], ["M9", 36.966, 102.600], ["M9", 36.966, 106.600], ["M9", 36.966, 110.600], ["M9", 30.966, 94.600], ["M9", 30.966, 98.600], ["M9", 30.966, 102.600], ["M9", 30.966, 106.600], ["M9", 30.966, 110.600], ["M9", 42.966, 140.200], ["M9", 42.966, 144.200], ["M9", 42.966, 148.200], ["M9", 42.966, 152.200], ["M9", 42.966, 156.200], ["M9", 36.966, 140.200], ["M9", 36.966, 144.200], ["M9", 36.966, 148.200], ["M9", 36.966, 152.200], ["M9", 36.966, 156.200], ["M9", 30.966, 140.200], ["M9", 30.966, 144.200], ["M9", 30.966, 148.200], ["M9", 30.966, 152.200], ["M9", 30.966, 156.200], ["M9", 42.966, 185.800], ["M9", 42.966, 189.800], ["M9", 42.966, 193.800], ["M9", 42.966, 197.800], ["M9", 42.966, 201.800], ["M9", 36.966, 185.800], ["M9", 36.966, 189.800], ["M9", 36.966, 193.800], ["M9", 36.966, 197.800], ["M9", 36.966, 201.800], ["M9", 30.966, 185.800], ["M9", 30.966, 189.800], ["M9", 30.966, 193.800], ["M9", 30.966, 197.800], ["M9", 30.966, 201.800], ["M9", 66.966, 26.200], ["M9", 66.966, 30.200], ["M9", 66.966, 34.200], ["M9", 66.966, 38.200], ["M9", 66.966, 42.200], ["M9", 60.966, 26.200], ["M9", 60.966, 30.200], ["M9", 60.966, 34.200], ["M9", 60.966, 38.200], ["M9", 60.966, 42.200], ["M9", 54.966, 26.200], ["M9", 54.966, 30.200], ["M9", 54.966, 34.200], ["M9", 54.966, 38.200], ["M9", 54.966, 42.200], ["M9", 66.966, 71.800], ["M9", 66.966, 75.800], ["M9", 66.966, 79.800], ["M9", 66.966, 83.800], ["M9", 66.966, 87.800], ["M9", 60.966, 71.800], ["M9", 60.966, 75.800], ["M9", 60.966, 79.800], ["M9", 60.966, 83.800], ["M9", 60.966, 87.800], ["M9", 54.966, 71.800], ["M9", 54.966, 75.800], ["M9", 54.966, 79.800], ["M9", 54.966, 83.800], ["M9", 54.966, 87.800], ["M9", 66.966, 117.400], ["M9", 66.966, 121.400], ["M9", 66.966, 125.400], ["M9", 66.966, 129.400], ["M9", 66.966, 133.400], ["M9", 60.966, 117.400], ["M9", 60.966, 121.400], ["M9", 60.966, 125.400], ["M9", 60.966, 129.400], ["M9", 60.966, 133.400], ["M9", 54.966, 117.400], ["M9", 54.966, 121.400], ["M9", 54.966, 125.400], ["M9", 54.966, 129.400], ["M9", 54.966, 133.400], ["M9", 66.966, 163.000], ["M9", 66.966, 167.000], ["M9", 66.966, 171.000], ["M9", 66.966, 175.000], ["M9", 66.966, 179.000], ["M9", 60.966, 163.000], ["M9", 60.966, 167.000], ["M9", 60.966, 171.000], ["M9", 60.966, 175.000], ["M9", 60.966, 179.000], ["M9", 54.966, 163.000], ["M9", 54.966, 167.000], ["M9", 54.966, 171.000], ["M9", 54.966, 175.000], ["M9", 54.966, 179.000], ["M9", 90.966, 3.400], ["M9", 90.966, 7.400], ["M9", 90.966, 11.400], ["M9", 90.966, 15.400], ["M9", 90.966, 19.400], ["M9", 84.966, 3.400], ["M9", 84.966, 7.400], ["M9", 84.966, 11.400], ["M9", 84.966, 15.400], ["M9", 84.966, 19.400], ["M9", 78.966, 3.400], ["M9", 78.966, 7.400], ["M9", 78.966, 11.400], ["M9", 78.966, 15.400], ["M9", 78.966, 19.400], ["M9", 90.966, 49.000], ["M9", 90.966, 53.000], ["M9", 90.966, 57.000], ["M9", 90.966, 61.000], ["M9", 90.966, 65.000], ["M9", 84.966, 49.000], ["M9", 84.966, 53.000], ["M9", 84.966, 57.000], ["M9", 84.966, 61.000], ["M9", 84.966, 65.000], ["M9", 78.966, 49.000], ["M9", 78.966, 53.000], ["M9", 78.966, 57.000], ["M9", 78.966, 61.000], ["M9", 78.966, 65.000], ["M9", 90.966, 94.600], ["M9", 90.966, 98.600], ["M9", 90.966, 102.600], ["M9", 90.966, 106.600], ["M9", 90.966, 110.600], ["M9", 84.966, 94.600], ["M9", 84.966, 98.600], ["M9", 84.966, 102.600], ["M9", 84.966, 106.600], ["M9", 84.966, 110.600], ["M9", 78.966, 94.600], ["M9", 78.966, 98.600], ["M9", 78.966, 102.600], ["M9", 78.966, 106.600], ["M9", 78.966, 110.600], ["M9", 90.966, 140.200], ["M9", 90.966, 144.200], ["M9", 90.966, 148.200], ["M9", 90.966, 152.200], ["M9", 90.966, 156.200], ["M9", 84.966, 140.200], ["M9", 84.966, 144.200], ["M9", 84.966, 148.200], ["M9", 84.966, 152.200], ["M9", 84.966, 156.200], ["M9", 78.966, 140.200], ["M9", 78.966, 144.200], ["M9", 78.966, 148.200], ["M9", 78.966, 152.200], ["M9", 78.966, 156.200], ["M9", 90.966, 185.800], ["M9", 90.966, 189.800], ["M9", 90.966, 193.800], ["M9", 90.966, 197.800], ["M9", 90.966, 201.800], ["M9", 84.966, 185.800], ["M9", 84.966, 189.800], ["M9", 84.966, 193.800], ["M9", 84.966, 197.800], ["M9", 84.966, 201.800], ["M9", 78.966, 185.800], ["M9", 78.966, 189.800], ["M9", 78.966, 193.800], ["M9", 78.966, 197.800], ["M9", 78.966, 201.800], ["M9", 114.966, 26.200], ["M9", 114.966, 30.200], ["M9", 114.966, 34.200], ["M9", 114.966, 38.200], ["M9", 114.966, 42.200], ["M9", 108.966, 26.200], ["M9", 108.966, 30.200], ["M9", 108.966, 34.200], ["M9", 108.966, 38.200], ["M9", 108.966, 42.200], ["M9", 114.966, 71.800], ["M9", 114.966, 75.800], ["M9", 114.966, 79.800], ["M9", 114.966, 83.800], ["M9", 114.966, 87.800], ["M9", 108.966, 71.800], ["M9", 108.966, 75.800], ["M9", 108.966, 79.800], ["M9", 108.966, 83.800], ["M9", 108.966, 87.800], ["M9", 114.966, 117.400], ["M9", 114.966, 121.400], ["M9", 114.966, 125.400], ["M9", 114.966, 129.400], ["M9", 114.966, 133.400], ["M9", 108.966, 117.400], ["M9", 108.966, 121.400], ["M9", 108.966, 125.400], ["M9", 108.966, 129.400], ["M9", 108.966, 133.400], ["M9", 114.966, 163.000], ["M9", 114.966, 167.000], ["M9", 114.966, 171.000], ["M9", 114.966, 175.000], ["M9", 114.966, 179.000], ["M9", 108.966, 163.000], ["M9", 108.966, 167.000], ["M9", 108.966, 171.000], ["M9", 108.966, 175.000], ["M9", 108.966, 179.000], ["M9", 138.966, 3.400], ["M9", 138.966, 7.400], ["M9", 138.966, 11.400], ["M9", 138.966, 15.400], ["M9", 138.966, 19.400], ["M9", 132.966, 3.400], ["M9", 132.966, 7.400], ["M9", 132.966, 11.400], ["M9", 132.966, 15.400], ["M9", 132.966, 19.400], ["M9", 138.966, 49.000], ["M9", 138.966, 53.000], ["M9", 138.966, 57.000], ["M9", 138.966, 61.000], ["M9", 138.966, 65.000], ["M9", 132.966, 49.000], ["M9", 132.966, 53.000], ["M9", 132.966, 57.000], ["M9", 132.966, 61.000], ["M9", 132.966, 65.000], ["M9", 138.966, 94.600], ["M9", 138.966, 98.600], ["M9", 138.966, 102.600], ["M9", 138.966, 106.600], ["M9", 138.966, 110.600], ["M9", 132.966, 94.600], ["M9", 132.966, 98.600], ["M9", 132.966, 102.600], ["M9", 132.966, 106.600], ["M9", 132.966, 110.600], ["M9", 138.966, 140.200], ["M9", 138.966, 144.200], ["M9", 138.966, 148.200], ["M9", 138.966, 152.200], ["M9", 138.966, 156.200], ["M9", 132.966, 140.200], ["M9", 132.966, 144.200], ["M9", 132.966, 148.200], ["M9", 132.966, 152.200], ["M9", 132.966, 156.200], ["M9", 138.966, 185.800], ["M9", 138.966, 189.800], ["M9", 138.966, 193.800], ["M9", 138.966, 197.800], ["M9", 138.966, 201.800], ["M9", 132.966, 185.800], ["M9", 132.966, 189.800], ["M9", 132.966, 193.800], ["M9", 132.966, 197.800], ["M9", 132.966, 201.800], ["M9", 162.966, 26.200], ["M9", 162.966, 30.200], ["M9", 162.966, 34.200], ["M9", 162.966, 38.200], ["M9", 162.966, 42.200], ["M9", 156.966, 26.200], ["M9", 156.966, 30.200], ["M9", 156.966, 34.200], ["M9", 156.966, 38.200], ["M9", 156.966, 42.200], ["M9", 162.966, 71.800], ["M9", 162.966, 75.800], ["M9", 162.966, 79.800], ["M9", 162.966, 83.800], ["M9", 162.966, 87.800], ["M9", 156.966, 71.800], ["M9", 156.966, 75.800], ["M9", 156.966, 79.800], ["M9", 156.966, 83.800], ["M9", 156.966, 87.800], ["M9", 162.966, 117.400], ["M9", 162.966, 121.400], ["M9", 162.966, 125.400], ["M9", 162.966, 129.400], ["M9", 162.966, 133.400], ["M9", 156.966, 117.400], ["M9", 156.966, 121.400], ["M9", 156.966, 125.400], ["M9", 156.966, 129.400], ["M9", 156.966, 133.400], ["M9", 162.966, 163.000], ["M9", 162.966, 167.000], ["M9", 162.966, 171.000], ["M9", 162.966, 175.000], ["M9", 162.966, 179.000], ["M9", 156.966, 163.000], ["M9", 156.966, 167.000], ["M9", 156.966, 171.000], ["M9", 156.966, 175.000], ["M9", 156.966, 179.000], ["M9", 192.966, 3.400], ["M9", 192.966, 7.400], ["M9", 192.966, 11.400], ["M9", 192.966, 15.400], ["M9", 192.966, 19.400], ["M9", 186.966, 3.400], ["M9", 186.966, 7.400], ["M9", 186.966, 11.400], ["M9", 186.966, 15.400], ["M9", 186.966, 19.400], ["M9", 180.966, 3.400], ["M9", 180.966, 7.400], ["M9", 180.966, 11.400], ["M9", 180.966, 15.400], ["M9", 180.966, 19.400], ["M9", 192.966, 49.000], ["M9", 192.966, 53.000], ["M9", 192.966, 57.000], ["M9", 192.966, 61.000], ["M9", 192.966, 65.000], ["M9", 186.966, 49.000], ["M9", 186.966, 53.000], ["M9", 186.966, 57.000], ["M9", 186.966, 61.000], ["M9", 186.966, 65.000], ["M9", 180.966, 49.000], ["M9", 180.966, 53.000], ["M9", 180.966, 57.000], ["M9", 180.966, 61.000], ["M9", 180.966, 65.000], ["M9", 192.966, 94.600], ["M9", 192.966, 98.600], ["M9", 192.966, 102.600], ["M9", 192.966, 106.600], ["M9", 192.966, 110.600], ["M9", 186.966, 94.600], ["M9", 186.966, 98.600], ["M9", 186.966, 102.600], ["M9", 186.966, 106.600], ["M9", 186.966, 110.600], ["M9", 180.966, 94.600], ["M9", 180.966, 98.600], ["M9", 180.966, 102.600], ["M9", 180.966, 106.600], ["M9", 180.966, 110.600], ["M9", 192.966, 140.200], ["M9", 192.966, 144.200], ["M9", 192.966, 148.200], ["M9", 192.966, 152.200], ["M9", 192.966, 156.200], ["M9", 186.966, 140.200], ["M9", 186.966, 144.200], ["M9", 186.966, 148.200], ["M9", 186.966, 152.200], ["M9", 186.966, 156.200], ["M9", 180.966, 140.200], ["M9", 180.966, 144.200], ["M9", 180.966, 148.200], ["M9", 180.966, 152.200], ["M9", 180.966, 156.200], ["M9", 192.966, 185.800], ["M9", 192.966, 189.800], ["M9", 192.966, 193.800], ["M9", 192.966, 197.800], ["M9", 192.966, 201.800], ["M9", 186.966, 185.800], ["M9", 186.966, 189.800], ["M9", 186.966, 193.800], ["M9", 186.966, 197.800], ["M9", 186.966, 201.800], ["M9", 180.966, 185.800], ["M9", 180.966, 189.800], ["M9", 180.966, 193.800], ["M9", 180.966, 197.800], ["M9", 180.966, 201.800], ["M9", 216.966, 26.200], ["M9", 216.966, 30.200], ["M9", 216.966, 34.200], ["M9", 216.966, 38.200], ["M9", 216.966, 42.200], ["M9", 210.966, 26.200], ["M9", 210.966, 30.200], ["M9", 210.966, 34.200], ["M9", 210.966, 38.200], ["M9", 210.966, 42.200], ["M9", 204.966, 26.200], ["M9", 204.966, 30.200], ["M9", 204.966, 34.200], ["M9", 204.966, 38.200], ["M9", 204.966, 42.200], ["M9", 216.966, 71.800], ["M9", 216.966, 75.800], ["M9", 216.966, 79.800], ["M9", 216.966, 83.800], ["M9", 216.966, 87.800], ["M9", 210.966, 71.800], ["M9", 210.966, 75.800], ["M9", 210.966, 79.800], ["M9", 210.966, 83.800], ["M9", 210.966, 87.800], ["M9", 204.966, 71.800], ["M9", 204.966, 75.800], ["M9", 204.966, 79.800], ["M9", 204.966, 83.800], ["M9", 204.966, 87.800], ["M9", 216.966, 117.400], ["M9", 216.966, 121.400], ["M9", 216.966, 125.400], ["M9", 216.966, 129.400], ["M9", 216.966, 133.400], ["M9", 210.966, 117.400], ["M9", 210.966, 121.400], ["M9", 210.966, 125.400], ["M9", 210.966, 129.400], ["M9", 210.966, 133.400], ["M9", 204.966, 117.400], ["M9", 204.966, 121.400], ["M9", 204.966, 125.400], ["M9", 204.966, 129.400], ["M9", 204.966, 133.400], ["M9", 216.966, 163.000], ["M9", 216.966, 167.000], ["M9", 216.966, 171.000], ["M9", 216.966, 175.000], ["M9", 216.966, 179.000], ["M9", 210.966, 163.000], ["M9", 210.966, 167.000], ["M9", 210.966, 171.000], ["M9", 210.966, 175.000], ["M9", 210.966, 179.000], ["M9", 204.966, 163.000], ["M9", 204.966, 167.000], ["M9", 204.966, 171.000], ["M9", 204.966, 175.000], ["M9", 204.966, 179.000], ["M9", 240.966, 3.400], ["M9", 240.966, 7.400], ["M9", 240.966, 11.400], ["M9", 240.966, 15.400], ["M9", 240.966, 19.400], ["M9", 234.966, 3.400], ["M9", 234.966, 7.400], ["M9", 234.966, 11.400], ["M9", 234.966, 15.400], ["M9", 234.966, 19.400], ["M9", 228.966, 3.400], ["M9", 228.966, 7.400], ["M9", 228.966, 11.400], ["M9", 228.966, 15.400], ["M9", 228.966, 19.400], ["M9", 240.966, 49.000], ["M9", 240.966, 53.000], ["M9", 240.966, 57.000], ["M9", 240.966, 61.000], ["M9", 240.966, 65.000], ["M9", 234.966, 49.000], ["M9", 234.966, 53.000], ["M9", 234.966, 57.000], ["M9", 234.966, 61.000], ["M9", 234.966, 65.000], ["M9", 228.966, 49.000], ["M9", 228.966, 53.000], ["M9", 228.966, 57.000], ["M9", 228.966, 61.000], ["M9", 228.966, 65.000], ["M9", 240.966, 94.600], ["M9", 240.966, 98.600], ["M9", 240.966, 102.600], ["M9", 240.966, 106.600], ["M9", 240.966, 110.600], ["M9", 234.966, 94.600], ["M9", 234.966, 98.600], ["M9", 234.966, 102.600], ["M9", 234.966, 106.600], ["M9", 234.966, 110.600], ["M9", 228.966, 94.600], ["M9", 228.966, 98.600], ["M9", 228.966, 102.600], ["M9", 228.966, 106.600], ["M9", 228.966, 110.600], ["M9", 240.966, 140.200], ["M9", 240.966, 144.200], ["M9", 240.966, 148.200], ["M9", 240.966, 152.200], ["M9", 240.966, 156.200], ["M9", 234.966, 140.200], ["M9", 234.966, 144.200], ["M9", 234.966, 148.200], ["M9", 234.966, 152.200], ["M9", 234.966, 156.200], ["M9", 228.966, 140.200], ["M9", 228.966, 144.200], ["M9", 228.966, 148.200], ["M9", 228.966, 152.200], ["M9", 228.966, 156.200], ["M9", 240.966, 185.800], ["M9", 240.966, 189.800], ["M9", 240.966, 193.800], ["M9", 240.966, 197.800], ["M9", 240.966, 201.800], ["M9", 234.966, 185.800], ["M9", 234.966, 189.800], ["M9", 234.966, 193.800], ["M9", 234.966, 197.800], ["M9", 234.966, 201.800], ["M9", 228.966, 185.800], ["M9", 228.966, 189.800], ["M9", 228.966, 193.800], ["M9", 228.966, 197.800], ["M9", 228.966, 201.800]]
