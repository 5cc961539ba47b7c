source flow/common.tcl
read_db $::env(INPUT_DB)

# taps
# row pieces under 14 um beside a macro would get no tap, so they are dropped, and narrow channels between
# macros stay free of cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# the M1 rails are doubled on M2 for the vias up to M5. The M6 straps are the supply pins for the top.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $supply_pin_width -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory grid
# The register files have a dozen M4 supply bars each, and the standard cell straps cross every bar once, so
# a register file dropped 25 mV on its few V4 cuts. Dense M5 straps over the memories give each bar a cut
# every 1.2 um. That grid ends at the memory's edge, since with a halo the rails between the granule
# manager's memories and the rows above them were left without straps.
define_pdn_grid -name memories -macro -default
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
