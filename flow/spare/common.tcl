# spare islands of release 1.2's base, the same at every level
# each island is one run of cells in one row: the mix below, its gates' inputs on the island's tie-low net
set spare_mix {
  TIELOx1_ASAP7_75t_R 1
  INVx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}

# the plan holds every register within 30 um of an island; placement aims at 24 so that the rows' free runs
# and the later cells leave margin
set spare_place_reach 24.0
set spare_macro_clearance 2.0
