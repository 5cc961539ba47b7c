set corner $::env(CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the worst path through the output of each spare that the change took, setup at the slow corner and hold at
# the fast one
set listing [open $::env(USED)]
set used {}
foreach line [split [read $listing] \n] {
  if {[string match #* $line] || $line eq "" || [string match gate\t* $line]} continue
  lappend used [split $line \t]
}
close $listing
if {![llength $used]} {
  error "$::env(USED) lists no spare"
}

set out [open $::env(OUTPUT) w]
puts $out "# written by flow/metal/paths.tcl from [file tail $::env(INPUT_DB)] and its extraction, $corner, $side"
puts $out "gate\tspare\tstartpoint\tendpoint\tslack_ps"
foreach entry $used {
  lassign $entry gate kind spare
  set pin [get_pins $spare/Y]
  set path [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
  if {![llength $path]} {
    error "no timed path through $spare/Y"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%s\t%s\t%s\t%.1f" $gate $spare $start $end [get_property $path slack]]
}
close $out
