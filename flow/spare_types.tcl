# SPARE CELL TYPES
# LVT only, so that a fix is no slower than the logic beside it. Inputs are
# tied through the island's own tie cells, outputs are left open.
set spare_logic_types {
  NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L
  AOI211x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L
  OAI22x1_ASAP7_75t_L
  OAI211xp5_ASAP7_75t_L
  AO21x1_ASAP7_75t_L
  AO22x1_ASAP7_75t_L
  AO221x1_ASAP7_75t_L
  OA21x2_ASAP7_75t_L
  OA22x2_ASAP7_75t_L
  OA211x2_ASAP7_75t_L
  INVx2_ASAP7_75t_L
  BUFx4_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L
}
set spare_flop_type SDFHx1_ASAP7_75t_L
set spare_tie_high  TIEHIx1_ASAP7_75t_L
set spare_tie_low   TIELOx1_ASAP7_75t_L
