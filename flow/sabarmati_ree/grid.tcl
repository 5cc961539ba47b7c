source flow/common.tcl
read_db $::env(INPUT_DB)

# taps and row ends, with rows kept clear of the partitions
# Row pieces too short for taps are dropped, so the channels between partitions stay free of cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $least_row

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps of the top's own rows, M7 stripes over everything, and the mesh on M8 and M9,
# whose straps are the supply pins at the bump sites
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
# a settings file may move the M8 straps, so that none ends too close to the notch's south side
if {![info exists m8_offset]} {
  set m8_offset [expr {$m8_pitch / 4}]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset $m8_offset
# a settings file may place the M9 straps so that each bump pad of one rail lands on more of them
if {![info exists m9_offset]} {
  set m9_offset [expr {$m9_pitch / 4}]
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitch breaks the deck's via spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each partition, M7 stripes at a finer pitch land on its M6 supply pins. Those pins run east to west,
# so every stripe meets them whichever way the partition is mirrored. The stripes keep off the partition's
# edges, where the top's wires reach its pins, and the channels keep the coarse pitch for the top's signals.
# A settings file may give the partitions a halo, which also stops the top's own M5 and M6 straps that far from
# their edges, so that no strap ends beside a partition pin.
set partition_grid [list -name partitions -macro -cells {context_slice granule_manager} -grid_over_boundary]
if {[info exists partition_grid_halo]} {
  lappend partition_grid -halo $partition_grid_halo
}
define_pdn_grid {*}$partition_grid
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $m7_partition_pitch -offset $m7_partition_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites and their feed points for the IR-drop analysis
# A site stands where its whole pad lies inside the outline. Its feed points tile the pad along every M9
# strap of its rail beneath it, one point for each square of strap width.
set block [ord::get_db_block]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {microns $value}}]
proc inside {polygon x y} {
  set crossings 0
  foreach a $polygon b [concat [lrange $polygon 1 end] [lrange $polygon 0 0]] {
    lassign $a ax ay
    lassign $b bx by
    if {($ay > $y) != ($by > $y) && $x < $ax + ($y - $ay) * ($bx - $ax) / double($by - $ay)} {
      incr crossings
    }
  }
  expr {$crossings % 2}
}
set sites [open $stage_dir/bump_sites.txt w]
set points [open $stage_dir/bump_points.txt w]
set half [expr {$bump_pad / 2}]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
foreach {net origin} $bump_origin {
  lassign $origin x0 y0
  set spans {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set key [list [microns [$wire xMin]] [microns [$wire xMax]]]
      set bottom [microns [$wire yMin]]
      set top [microns [$wire yMax]]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] low high
        set bottom [expr {min($bottom, $low)}]
        set top [expr {max($top, $high)}]
      }
      dict set spans $key [list $bottom $top]
    }
  }
  for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      set corners [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}] [expr {$x - $half}] [expr {$y + $half}]]
      set fits 1
      foreach {cx cy} $corners {
        if {![inside $outline $cx $cy]} { set fits 0 }
      }
      if {!$fits} continue
      puts $sites [format "%s %.3f %.3f" $net $x $y]
      dict for {key span} $spans {
        lassign $key left right
        lassign $span bottom top
        if {$left < $x - $half || $right > $x + $half || $bottom > $y - $half || $top < $y + $half} continue
        set step [expr {$right - $left}]
        set centre [expr {($left + $right) / 2}]
        for {set py [expr {$y - $half + $step / 2}]} {$py < $y + $half} {set py [expr {$py + $step}]} {
          puts $points [format "%s M9 %.3f %.3f" $net $centre $py]
        }
      }
    }
  }
}
close $sites
close $points

save_stage
