# settings of release 1.2's base: the release's, with spare islands
source flow/context_slice.tcl
source flow/spare/common.tcl

# 2% of the release's 17,538 cells in islands of 12, more of them at the context pipeline and victim unit
set spare_islands 29
set spare_focus {
  u_pipeline.* 4
  u_victim.* 2
}
