# connectivity of a routed database or of a synthesized netlist, one line an object, for the patch script

if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}

set block [ord::get_db_block]
set dump [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [join [list B [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType]] \t]
}
foreach net [$block getNets] {
  puts $dump [join [list N [$net getName] [$net getSigType]] \t]
}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  puts $dump [join [list I [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [lindex $location 0] [lindex $location 1] [$inst getOrient]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    puts $dump [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]] \t]
  }
}
close $dump
