# the ECO stage judged on its global routes: its own script runs, with detailed_route replaced by a report of
# the timing after the stage's repair, and the session ends there without routing in detail
rename detailed_route {}

proc detailed_route {args} {
  global stage_dir block places_before fill_cells
  estimate_parasitics -global_routing

  # outputs of the cells that the start lacks, fill aside, to find the worst path through the new logic
  set outputs {}
  foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [$iterm getName]]
      }
    }
  }

  set summary [open $stage_dir/trial.txt w]
  foreach {corner side check} {slow max setup fast min hold slow min hold fast max setup} {
    set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1]
    set inputs [find_timing_paths -scenes $corner -path_delay $side -from [all_inputs -no_clocks] -group_path_count 1]
    set through [find_timing_paths -scenes $corner -path_delay $side -through $outputs -group_path_count 1]
    puts $summary [format "%s_%s_ps %.1f" $corner $check [get_property $worst slack]]
    puts $summary [format "%s_%s_inputs_ps %.1f" $corner $check [get_property $inputs slack]]
    puts $summary [format "%s_%s_new_logic_ps %.1f %s %s" $corner $check [get_property $through slack] \
      [get_full_name [get_property $through startpoint]] [get_full_name [get_property $through endpoint]]]
    report_checks -scenes $corner -path_delay $side -group_path_count 10 -digits 1 \
      > $stage_dir/${check}_global_$corner.rpt
    report_checks -scenes $corner -path_delay $side -through $outputs -group_path_count 10 -digits 1 \
      > $stage_dir/${check}_new_logic_$corner.rpt
  }
  close $summary
  puts [read [set file [open $stage_dir/trial.txt]]]
  close $file
  exit
}

source flow/eco/apply.tcl
