# settings of release 1.2's base: the release's, with spare islands
source flow/granule_manager.tcl
source flow/spare/common.tcl

# 2% of the release's 10,753 cells in islands of 12, a third of them at the configuration decode and statistics
# bank and at the grant pipeline
set spare_islands 18
set spare_focus {
  u_registers.* 6
  u_grant.* 3
}
