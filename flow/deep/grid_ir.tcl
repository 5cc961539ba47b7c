# Static IR drop of the top's grid stage, before the top's own cells are placed: each partition draws its power
# through its M6 supply pins, and each rail is fed at the feed points of the bump pads that the grid stage wrote.
# The layout tool's solver read the compact top's grid 0.4 to 0.8 points under sign-off's IR check, so this runs
# in OpenROAD, whose solver gave sign-off's figures on that grid.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ohms a square and a cut: the platform's per-um figures times each layer's least width, M8 and M9 as M7
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

set power [dict create context_slice $::env(SLICE_MW) granule_manager $::env(GRANULE_MW)]
set total 0.0
set partitions {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $power $cell]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $power $cell] / 1000.0}]
    set total [expr {$total + [dict get $power $cell]}]
    lappend partitions [$inst getName]
  }
}

# one source a feed point, a square of the strap's width
set volts {VDD 0.7 VSS 0.0}
set lines [split [string trim [read [set points [open $::env(POINTS)]]]] \n]
close $points
set report [open $::env(OUTPUT) w]
puts $report [format "partitions draw %.1f mW (slice %s mW, granule manager %s mW)" $total $::env(SLICE_MW) $::env(GRANULE_MW)]
foreach net {VDD VSS} {
  set sources [open $::env(OUT_DIR)/$net.sources w]
  set count 0
  foreach line $lines {
    lassign $line name layer x y
    if {$name ne $net} continue
    puts $sources "$x, $y, 2.0, [dict get $volts $net]"
    incr count
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage [dict get $volts $net]
  analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/$net.sources -voltage_file $::env(OUT_DIR)/$net.voltage.csv

  # worst drop of each partition
  set worst [dict create]
  set csv [open $::env(OUT_DIR)/$net.voltage.csv]
  gets $csv
  while {[gets $csv row] >= 0} {
    set fields [split $row ,]
    set inst [lindex $fields 0]
    if {$inst ni $partitions} continue
    set value [lindex $fields end]
    set drop [expr {$net eq "VDD" ? 0.7 - $value : $value}]
    if {![dict exists $worst $inst] || $drop > [dict get $worst $inst]} {
      dict set worst $inst $drop
    }
  }
  close $csv
  set drops [lsort -real -decreasing -stride 2 -index 1 $worst]
  puts $report [format "%s: %d feed points, worst drop %.2f%% at %s" $net $count \
    [expr {100 * [lindex $drops 1] / 0.7}] [lindex $drops 0]]
  foreach {inst drop} $drops {
    puts $report [format "  %-10s %.2f%%" $inst [expr {100 * $drop / 0.7}]]
  }
}
close $report
