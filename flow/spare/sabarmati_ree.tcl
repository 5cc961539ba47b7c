# settings of release 1.2's base: the release's, with spare islands
source flow/sabarmati_ree/settings.tcl
source flow/spare/common.tcl

# 2% of the release's 8,082 cells in islands of 12, most of them in the ingress column, at the configuration
# registers and the status stream, and along the spine
set spare_islands 14
set spare_focus {
  u_top_logic.u_ingress.* 2
  u_top_logic.u_config.* 2
  u_top_logic.u_status.* 2
  u_top_logic.u_dispatcher.* 1
  u_top_logic.u_victim.* 1
}
