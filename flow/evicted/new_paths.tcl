set corner $::env(CORNER)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# cells that the ECO stage added, from its list of changes
set listing [open $::env(CHANGES)]
set added {}
foreach line [split [read $listing] \n] {
  lassign [split $line \t] kind name master
  if {$kind eq "added"} {
    lappend added [list $name $master]
  }
}
close $listing
if {![llength $added]} {
  error "$::env(CHANGES) lists no added cell"
}

# the worst setup and hold path through each output of every added cell, and into each register's data pin.
# Tie cells drive constants and have no path.
proc worst {side pin} {
  set path [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
  if {![llength $path]} {
    return [list - - -]
  }
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.1f [get_property $path slack]]
}

# buffers of the scan enable tree carry a constant in the functional mode, whose case analysis holds scan_en
proc on_scan_enable {net} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
      return [on_scan_enable [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return 0
}

set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]
puts $out "# written by flow/evicted/new_paths.tcl from [file tail $::env(INPUT_DB)] and its extraction at $corner"
puts $out "cell\tmaster\tpin\tsetup_start\tsetup_end\tsetup_ps\thold_start\thold_end\thold_ps"
set untimed 0
foreach entry $added {
  lassign $entry name master
  if {[string match TIE* $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is listed as added but is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {!([$iterm isOutputSignal] || ([string match SDFH* $master] && $pin_name eq "D"))} continue
    set pin [get_pins [$iterm getName]]
    lassign [worst max $pin] setup_start setup_end setup
    lassign [worst min $pin] hold_start hold_end hold
    if {($setup eq "-" || $hold eq "-") && [on_scan_enable [$iterm getNet]]} {
      lassign {scan_en "constant in this mode" -} setup_start setup_end setup
      lassign {scan_en "constant in this mode" -} hold_start hold_end hold
    } elseif {$setup eq "-" || $hold eq "-"} {
      incr untimed
    }
    puts $out [join [list [string map {\\ {}} $name] $master $pin_name $setup_start $setup_end $setup $hold_start $hold_end $hold] \t]
  }
}
close $out
if {$untimed} {
  error "$untimed pins of the added cells have no timed path"
}
