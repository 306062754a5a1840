# FLOORPLAN
# The 1.2 die, so that the grade drops into the same chip floorplan. The top's
# cells then fill the spine to 50.4% against the 50% that sizes it.
set die_width          247.104

# SPARE CELLS
# Inserted after global placement (flow/spares.tcl). Each bank has the mix
# that its 1.2 KEEP logic maps to on the spare types, half again, and a
# buffer for each bit of its read data, in four islands along its registers.
# The register core has twice what DROPS_PAIR maps to in the core, beside its
# control registers. Four more islands cover the spine.
set spare_tie_loads 24
set spare_free_clock 1
set spare_recipes {
  bank {
    AO22x1_ASAP7_75t_L 53 INVx2_ASAP7_75t_L 21 AOI22x1_ASAP7_75t_L 11 OA22x2_ASAP7_75t_L 11
    AO21x1_ASAP7_75t_L 9 OAI22x1_ASAP7_75t_L 6 NOR2x1_ASAP7_75t_L 5 AO221x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 OAI211xp5_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2
    BUFx4_ASAP7_75t_L 16 HB1xp67_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 1
    AOI211x1_ASAP7_75t_L 1 OA211x2_ASAP7_75t_L 1
  }
  core {
    INVx2_ASAP7_75t_L 52 OAI211xp5_ASAP7_75t_L 34 OA21x2_ASAP7_75t_L 32 OA22x2_ASAP7_75t_L 32
    BUFx4_ASAP7_75t_L 30 NOR2x1_ASAP7_75t_L 36 NAND2x1_ASAP7_75t_L 16 AO21x1_ASAP7_75t_L 10
    OA211x2_ASAP7_75t_L 4 HB1xp67_ASAP7_75t_L 4 SDFHx1_ASAP7_75t_L 2
  }
  cover {
    AO22x1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 AOI22x1_ASAP7_75t_L 3
    INVx2_ASAP7_75t_L 3 AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2
    AO21x1_ASAP7_75t_L 2 OA22x2_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 2 AOI211x1_ASAP7_75t_L 1
    OAI211xp5_ASAP7_75t_L 1 AO221x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 OA211x2_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
  }
}
set spare_groups {
  {bank0 {g_bank[0].u_bank.} 4 bank}
  {bank1 {g_bank[1].u_bank.} 4 bank}
  {bank2 {g_bank[2].u_bank.} 4 bank}
  {bank3 {g_bank[3].u_bank.} 4 bank}
  {bank4 {g_bank[4].u_bank.} 4 bank}
  {bank5 {g_bank[5].u_bank.} 4 bank}
  {bank6 {g_bank[6].u_bank.} 4 bank}
  {bank7 {g_bank[7].u_bank.} 4 bank}
  {core {u_reg_core.addr_q u_reg_core.write_q u_reg_core.state u_reg_core.op_valid u_reg_core.rdata u_reg_core.ack_level} 3 core}
  {cover0 {105 35} 1 cover}
  {cover1 {142 35} 1 cover}
  {cover2 {105 170} 1 cover}
  {cover3 {142 170} 1 cover}
}
