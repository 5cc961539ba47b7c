# specification 1.2 at the top: the low threshold resets to 96 and the high threshold to 192
#
# A gate is {name kind {pin signal ...} {pins it drives}}, as in the granule manager's change. Bit 5 of the
# low threshold and bit 6 of the high threshold become ones in reset: each flop's D takes the OR of its
# present D and the clear, which is the complement of the top's registered reset, in the mux form with both
# other inputs tied high.
set metal_gates {
  {low_threshold_5 AO22 {A1 {QN:u_top_logic.u_reset.rst_n_out$_DFF_P_} A2 hi B1 hi B2 {D:u_top_logic.u_config.u_low_threshold.q\[5\]$_SDFF_PP0_/D}} {{u_top_logic.u_config.u_low_threshold.q\[5\]$_SDFF_PP0_/D}}}
  {high_threshold_6 AO22 {A1 {QN:u_top_logic.u_reset.rst_n_out$_DFF_P_} A2 hi B1 hi B2 {D:u_top_logic.u_config.u_high_threshold.q\[6\]$_SDFF_PP0_/D}} {{u_top_logic.u_config.u_high_threshold.q\[6\]$_SDFF_PP0_/D}}}
}
