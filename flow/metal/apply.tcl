# the corners are named before any Liberty is read, so common.tcl is given no libraries
define_corners slow fast
source flow/common.tcl
source $::env(CHANGE)
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the change names $name, which the database lacks"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the start, to tell touched nets and any placement change afterwards
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# signals of the change
# a register's value or its complement may be taken from any net of the tree that its QN drives through
# buffers and inverters, so the nearest net of the right polarity serves. D names the net on a pin as it
# stands, and ~D the input of the inverter that drives it.
proc polarity_nets {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} continue
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![$output isSpecial]} {
        lappend found {*}[polarity_nets $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return $found
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  center [$driver getInst]
}

proc signal_choices {reference} {
  global metal_outputs
  if {[regexp {^(Q|QN):(.+)$} $reference -> kind name]} {
    set qn [[[find_inst $name] findITerm QN] getNet]
    set wanted [expr {$kind eq "Q"}]
    set nets {}
    foreach entry [polarity_nets $qn 0] {
      if {[lindex $entry 1] == $wanted} {
        lappend nets [lindex $entry 0]
      }
    }
    if {![llength $nets]} {
      error "no net of $reference: its register's tree holds no net of that polarity"
    }
    return $nets
  }
  if {[regexp {^(~?)D:(.+)/(.+)$} $reference -> complement name pin]} {
    set net [dict get $::pin_nets $name/$pin]
    if {$complement eq ""} {
      return [list $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
      error "$reference: the net on $name/$pin has no inverter driving it"
    }
    return [list [[[$driver getInst] findITerm A] getNet]]
  }
  if {[regexp {^gate:(.+)$} $reference -> gate]} {
    return [list [dict get $metal_outputs $gate]]
  }
  if {$reference in {hi lo}} {
    return $reference
  }
  error "the change names the signal $reference, which is of no known form"
}

# spares
# a spare is free while its inputs stay on its island's tie nets and its output drives nothing
set spare_kinds {
  INV INVx1_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R AOI21 AOI21x1_ASAP7_75t_R
  OAI21 OAI21x1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R XOR2 XOR2x2_ASAP7_75t_R
}
set kind_of [dict create]
dict for {kind master} $spare_kinds {
  dict set kind_of $master $kind
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_i* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $kind_of $master]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set used 1
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_i*_lo [$net getName]])} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [dict get $kind_of $master] $inst
  }
}

# mapping
# each gate of the change takes the free spare of its kind nearest to the mean place of the nets and pins it
# joins, the nets of a gate already mapped counting at that gate's spare
set pin_nets [dict create]
foreach gate $metal_gates {
  foreach target [lindex $gate 3] {
    lassign [split $target /] name pin
    dict set pin_nets $target [[[find_inst $name] findITerm $pin] getNet]
  }
}
set metal_outputs [dict create]
set gate_places [dict create]
set used_report {}
foreach gate $metal_gates {
  lassign $gate name kind inputs targets
  set anchors {}
  foreach target $targets {
    lassign [split $target /] inst_name pin
    lappend anchors [center [find_inst $inst_name]]
  }
  foreach {pin reference} $inputs {
    if {[regexp {^(Q|QN|~?D):([^/]+)} $reference -> form inst_name]} {
      lappend anchors [center [find_inst $inst_name]]
    } elseif {[regexp {^gate:(.+)$} $reference -> source]} {
      lappend anchors [dict get $gate_places $source]
    }
  }
  set xs [lmap point $anchors {lindex $point 0}]
  set ys [lmap point $anchors {lindex $point 1}]
  set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "no free spare of kind $kind is left for $name"
  }
  set spare [lindex [lsort -real -index 1 [lmap inst [dict get $free $kind] {list $inst [distance [center $inst] $anchor]}]] 0 0]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
  regexp {^spare_(i[0-9]+)_} [$spare getName] -> island
  set place [center $spare]

  # inputs
  # a spare and its tie nets keep dont_touch, which is lifted only while they are reconnected
  $spare setDoNotTouch 0
  foreach tie {lo hi} {
    [$block findNet spare_${island}_$tie] setDoNotTouch 0
  }
  foreach {pin reference} $inputs {
    set iterm [$spare findITerm $pin]
    if {$reference in {hi lo}} {
      set net [$block findNet spare_${island}_$reference]
    } else {
      set net [lindex [lsort -real -index 1 [lmap choice [signal_choices $reference] {list $choice [distance [net_place $choice] $place]}]] 0 0]
    }
    $iterm disconnect
    $iterm connect $net
  }

  # output
  set output [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [odb::dbNet_create $block metal_$name]
  $output connect $net
  dict set metal_outputs $name $net
  dict set gate_places $name $place
  foreach target $targets {
    lassign [split $target /] inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $spare setDoNotTouch 1
  foreach tie {lo hi} {
    [$block findNet spare_${island}_$tie] setDoNotTouch 1
  }
  lappend used_report [list $name $kind [$spare getName] $island [format %.2f [microns [distance $place $anchor]]] $targets]
  puts "metal: $name on [$spare getName] ($kind, island $island), [format %.2f [microns [distance $place $anchor]]] um from its logic"
}

set report [open $stage_dir/spares_used.tsv w]
puts $report "# written by flow/metal/apply.tcl\ngate\tkind\tspare\tisland\tdistance_um\ttargets"
foreach entry $used_report {
  puts $report [join [lreplace $entry 5 5 [join [lindex $entry 5] " "]] \t]
}
close $report

# routing
# every net whose pins changed loses its wires and is routed again; all other wires stay
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "routing: [llength $touched] nets touched"
set touched_file [open $stage_dir/nets_touched.txt w]
foreach net $touched {
  puts $touched_file [$net getName]
}
close $touched_file

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# the cells of the start stay as they were: none added, removed, resized, moved or turned
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    puts "added: $name"
    incr changes
    continue
  }
  if {[dict get $places_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    puts "changed: $name [dict get $places_before $name]"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $places_before]} {
  incr changes
}
if {$changes} {
  error "the metal-only change added, removed or changed $changes cells"
}

# timing of the new paths, on the routed wires, at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set paths [open $stage_dir/paths.tsv w]
puts $paths "# written by flow/metal/apply.tcl\npin\tsetup_slow_ps\thold_fast_ps"
foreach entry $used_report {
  foreach target [lindex $entry 5] {
    set pin [get_pins $target]
    set setup [get_property [find_timing_paths -scenes slow -path_delay max -through $pin -group_path_count 1] slack]
    set hold [get_property [find_timing_paths -scenes fast -path_delay min -through $pin -group_path_count 1] slack]
    puts $paths [format "%s\t%.1f\t%.1f" $target $setup $hold]
    puts [format "metal: %s setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $target $setup $hold]
  }
}
close $paths

save_stage
