# the corners are named before any Liberty is read, so common.tcl is given no libraries
define_corners slow fast
source flow/common.tcl
source $::env(ECO_SETTINGS)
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
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![string match {SDFH*} [$master getName]]
        && ![string match {ICG*} [$master getName]] && ![string match {DFF*} [$master getName]]}
}

# the database as the sign-off start, to tell touched nets and moved cells afterwards
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# patch
source $::env(PATCH)
foreach entry $eco_instances {
  lassign $entry name master
  if {[odb::dbInst_create $block [$db findMaster $master] $name] eq "NULL"} {
    error "cannot add $name of $master"
  }
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "patch names $inst_name or $net_name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
puts "patch: [llength $eco_instances] cells, [llength $eco_nets] nets, [llength $eco_connections] connections"

# sweep
# logic whose outputs no longer reach a load is removed, back to the registers, along with its nets
set swept 0
set work $eco_released
while {[llength $work]} {
  set work [lassign $work net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  if {![is_logic $driver]} continue
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {![$load isOutputSignal]} {
          set live 1
        }
      }
      if {[llength [$other getBTerms]]} {
        set live 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$live} continue
  set outputs [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
  odb::dbInst_destroy $driver
  incr swept
  foreach output $outputs {
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
puts "sweep: $swept cells removed"

# placement
# each new cell starts at the mean of its placed neighbours, taken over a few rounds so that cells between new
# cells find their place too. Cells of the quota read so land in the free rows beside the quota macros, and
# cells that feed the lane and counter registers beside those registers.
set new_insts [lmap entry $eco_instances {$block findInst [lindex $entry 0]}]
set core [$block getCoreArea]
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced] && [lsearch -exact $new_insts $neighbour] < 0} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  if {[dict exists $places [$inst getName]]} {
    lassign [dict get $places [$inst getName]] x y
  }
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - 2000))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - 300))}]
  dict set places [$inst getName] [list $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# fill within a window of each new cell gives way, and the rows are filled again after routing
set window [expr {round($eco_fill_window * [$block getDbUnitsPerMicron])}]
set bins [dict create]
dict for {name place} $places {
  lassign $place x y
  dict lappend bins [list [expr {$x / $window}] [expr {$y / $window}]] $place
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
  lassign [center $inst] x y
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin [list [expr {$x / $window + $dx}] [expr {$y / $window + $dy}]]
      if {[dict exists $bins $bin]} {
        foreach place [dict get $bins $bin] {
          if {[distance $place [list $x $y]] <= $window} {
            set near 1
          }
        }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "fill: $removed_fill cells removed near the new cells"

# every cell of the start stays where it is
proc hold_placement {locked} {
  global block new_insts
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [[$inst getMaster] isBlock]} continue
    if {$locked} {
      dict set ::held_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {[dict exists $::held_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::held_status [$inst getName]]
    }
  }
}
set held_status [dict create]
hold_placement 1
detailed_placement
hold_placement 0

# clocks
# a new register on the main clock takes the leaf net whose buffer stands nearest, among the leaves that the
# clock port reaches through buffers alone. A leaf below a clock gate would clock it with that gate's enable.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]] || ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [center [$iterm getInst]]]
    }
  }
}
puts "clock: [llength $leaves] leaves of the main clock"

# with eco_clock_leaf set to register, a new register takes the leaf of the nearest register of the start on
# such a leaf instead, so that it is clocked with its neighbours and not early at a buffer's output
if {[info exists eco_clock_leaf] && $eco_clock_leaf eq "register"} {
  set leaf_nets [lmap leaf $leaves {lindex $leaf 0}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || ![string match {SDFH*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [lsearch -exact $leaf_nets $net] >= 0} {
      lappend leaves [list $net [center $inst]]
    }
  }
  puts "clock: [llength $leaves] registers of the start on leaves of the main clock"
}
proc nearest_leaf {inst} {
  global leaves
  set best {}
  foreach leaf $leaves {
    set length [distance [lindex $leaf 1] [center $inst]]
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $length]
    }
  }
  lindex $best 0
}

# a new clock gate stands among its registers, takes the clock net of the nearest gate of the start and
# drives its registers through a buffer like that gate's, so that its branch has that gate's latency and the
# gate drives no long wire
proc nearest_of {inst pattern} {
  global block new_insts
  set best {}
  foreach other [$block getInsts] {
    if {[lsearch -exact $new_insts $other] >= 0 || ![string match $pattern [[$other getMaster] getName]]} continue
    set length [distance [center $other] [center $inst]]
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list $other $length]
    }
  }
  lindex $best 0
}

set gated {}
foreach entry $eco_flops {
  lassign $entry name source
  set flop [$block findInst $name]
  if {$source eq "clk"} {
    [$flop findITerm CLK] connect [nearest_leaf $flop]
  } else {
    [$flop findITerm CLK] connect [[[$block findInst $source] findITerm GCLK] getNet]
    dict lappend gated $source $flop
  }
}
foreach entry $eco_clock_gates {
  lassign $entry name source
  set gate [$block findInst $name]
  if {[dict exists $gated $name]} {
    set flops [dict get $gated $name]
    set xs [lmap flop $flops {lindex [center $flop] 0}]
    set ys [lmap flop $flops {lindex [center $flop] 1}]
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set model [nearest_of $gate ICG*]
  [$gate findITerm CLK] connect [[$model findITerm CLK] getNet]
  set buffer_cell $eco_clock_buffer
  foreach iterm [[[$model findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set buffer_cell [[[$iterm getInst] getMaster] getName]
    }
  }
  puts "clock: $name on [[[$model findITerm CLK] getNet] getName] beside [$model getName], buffer $buffer_cell"
  if {![dict exists $gated $name]} continue
  set gate_net [[$gate findITerm GCLK] getNet]
  $gate_net setSigType CLOCK
  lassign [center $gate] x y
  set buffer [insert_buffer -net [get_nets [$gate_net getName]] -buffer_cell $buffer_cell \
    -location [list [microns $x] [microns $y]] -buffer_name eco_clkbuf -net_name eco_clknet]
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend new_insts $buffer
}

# scan enable of each new flop and clock gate, from the nearest cell of its kind
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {![string match {SDFH*} $master] && ![string match {ICG*} $master]} continue
  set pattern [expr {[string match {SDFH*} $master] ? {SDFH*} : {ICG*}}]
  [$inst findITerm SE] connect [[[nearest_of $inst $pattern] findITerm SE] getNet]
}

# scan chains
# the new flops are threaded, nearest first, between the two neighbouring flops of a chain that lie closest to
# them, and every chain is walked again from its input to its output
set chain_count [llength [get_ports scan_in*]]
# buffers and inverter pairs that repair put on the scan path are passed through, counting the inversions
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inversions]
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + [string match {INV*} $master]}]]
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] && ([string match {BUF*} $master] || [string match {INV*} $master])
        && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

# each entry is a flop with the inversions in front of its scan input, counted from the chain's input
proc chain_order {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set inversions 0
  while {![reaches_port $net "scan_out\[$chain\]"]} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "chain $chain breaks after [llength $order] flops"
    }
    lassign [lindex $next 0] flop extra
    set inversions [expr {$inversions + $extra}]
    lappend order [list $flop $inversions]
    incr inversions
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

set new_flops [lmap inst $new_insts {expr {[string match {SDFH*} [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {[llength $new_flops]} {
  set xs [lmap flop $new_flops {lindex [center $flop] 0}]
  set ys [lmap flop $new_flops {lindex [center $flop] 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lmap entry [chain_order $chain] {lindex $entry 0}]
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
      set length [distance [center [lindex $order $position]] $middle]
      if {$best eq {} || $length < [lindex $best 2]} {
        set best [list [lindex $order $position] [lindex $order [expr {$position + 1}]] $length $chain]
      }
    }
  }
  lassign $best before after length chain
  set threaded {}
  set here [center $before]
  set left $new_flops
  while {[llength $left]} {
    set pick [lindex [lsort -integer -index 1 [lmap flop $left {list $flop [distance [center $flop] $here]}]] 0 0]
    lappend threaded $pick
    set here [center $pick]
    set left [lsearch -all -inline -not -exact $left $pick]
  }
  set source [[$after findITerm SI] getNet]
  foreach flop $threaded {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }
  set after_si [$after findITerm SI]
  $after_si disconnect
  $after_si connect $source
  puts "scan: [llength $threaded] flops threaded into chain $chain after [$before getName]"
}
set record [open $stage_dir/scan_chains.txt w]
puts $record "chain\tposition\tflop\tinverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach entry [chain_order $chain] {
    lassign $entry flop inversions
    puts $record "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t[expr {$inversions % 2}]"
    incr position
  }
  puts "chain $chain: $position flops"
}
close $record

# new and resized cells are legal, and nothing of the start has moved
hold_placement 1
detailed_placement
hold_placement 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  if {[lindex [dict get $places_before $name] 0] ne [$inst getLocation]} {
    error "$name moved from [lindex [dict get $places_before $name] 0] to [$inst getLocation]"
  }
}

# routing
# every net whose pins changed is routed afresh; the router keeps the wires of all others
proc touched_nets {} {
  global block pins_before
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}
set touched [touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "routing: [llength $touched] nets touched"
global_route -end_incremental

# timing repair on the global routes, for the new logic and what it loads
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_placed_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $stage_dir/hold_placed_$corner.rpt
}
set setup_worst [get_property [find_timing_paths -scenes slow -path_delay max -group_path_count 1] slack]
set hold_worst [get_property [find_timing_paths -scenes fast -path_delay min -group_path_count 1] slack]
puts "placed: setup [format %.1f $setup_worst] ps, hold [format %.1f $hold_worst] ps"

# repair
# slew, capacitance and timing are repaired with the frozen level's margins. Only the new cells are sized, and
# buffers go in only on the nets that the patch touched, so the start keeps its cells, sizes and places, and
# paths that the patch does not reach keep their buffers.
set patch_nets [concat {*}[lmap net $touched {get_nets -quiet [$net getName]}]]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental
set_dont_touch [get_cells *]
unset_dont_touch [lmap inst $new_insts {get_cells [$inst getName]}]
set_dont_touch [get_nets *]
unset_dont_touch $patch_nets
hold_placement 1
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves
detailed_placement
hold_placement 0
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach net [touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# cells added, removed, resized and moved against the start, fill apart
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
set changes [open $stage_dir/changes.txt w]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set fill [expr {[lsearch -exact $fill_cells $master] >= 0}]
  dict set present $name 1
  if {![dict exists $places_before $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    if {!$fill} {
      puts $changes "added\t$name\t$master"
    }
    continue
  }
  lassign [dict get $places_before $name] location before
  if {$fill || [lsearch -exact $fill_cells $before] >= 0} continue
  if {$before ne $master} {
    dict incr counts resized
    puts $changes "resized\t$name\t$before\t$master"
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    puts $changes "moved\t$name\t$location\t[$inst getLocation]"
  }
}
dict for {name place} $places_before {
  if {[dict exists $present $name]} continue
  set fill [expr {[lsearch -exact $fill_cells [lindex $place 1]] >= 0}]
  dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
  if {!$fill} {
    puts $changes "removed\t$name\t[lindex $place 1]"
  }
}
close $changes

# the sign-off's frozen check is told of the swept cells and of the new registers, clock gates and clock
# buffers, which join the clock tree
set excepted {}
set changes [open $stage_dir/changes.txt]
foreach line [split [read $changes] \n] {
  lassign [split $line \t] kind name master
  if {$kind eq "removed" || ($kind eq "added" && ([string match {SDFH*} $master] || [string match {ICG*} $master]
                                                  || [string match eco_clkbuf* $name]))} {
    lappend excepted "\"[string map {\\ {}} $name]\""
  }
}
close $changes
set frozen [open $stage_dir/frozen.toml w]
puts $frozen "# written by flow/eco/apply.tcl"
puts $frozen "\[frozen\]"
puts $frozen "except = \[[join $excepted {, }]\]"
puts $frozen "reason = \"the ECO sweeps the frozen logic that its patch leaves without a load, and its new registers, clock\
  gate and clock buffer join the clock tree\""
close $frozen

set summary [open $stage_dir/summary.txt w]
dict for {key value} $counts {
  puts $summary "cells_$key $value"
}
puts $summary "nets_touched [llength $touched]"
puts $summary "router_violations [detailed_route_num_drvs]"
close $summary

check_supplies
save_stage
