set level $::env(LEVEL)
set top [expr {$level eq "sabarmati_ree"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

interp create settings
settings eval [list source $::env(SETTINGS)]

# the specification's floorplan and scan targets
set planned_utilization 0.54
set largest_channel 12.0
set chains_per_level 4
set chain_spread 0.10
set signal_layers [expr {$top ? 7 : 6}]
set notch_width 0.35
set notch_height 0.50
set partition_orientations {u_slice0 MX u_slice1 MX u_slice2 R0 u_slice3 R0 u_granule R0}
set pin_sides [dict create \
  context_slice {* north} \
  granule_manager {alloc_* west grant_* west link_* west bm_* north * any} \
  sabarmati_ree {clk west rst_n west desc_* west scan_* west bm_tx_* {notch south} bm_rx_* {notch west} stat_* south} \
]

# row pieces narrower than this beside a macro get no taps
set least_row 14.0

proc setting {name} {
  if {![settings eval [list info exists $name]]} {
    error "$::env(SETTINGS) sets no $name"
  }
  settings eval [list set $name]
}

proc microns {value} {
  expr {$value / double([$::block getDbUnitsPerMicron])}
}

proc rectangle {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

proc bounds {object} {
  rectangle [$object getBBox]
}

proc die_outline {} {
  set points [[$::block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [microns [$point getX]] [microns [$point getY]]]
  }
  return $outline
}

proc range_text {values unit} {
  set values [lsort -real $values]
  if {[lindex $values 0] == [lindex $values end]} {
    return [format "%.2f %s" [lindex $values 0] $unit]
  }
  format "%.2f to %.2f %s" [lindex $values 0] [lindex $values end] $unit
}

# an item that stops with an error could not be measured, and fails
set failures 0
proc item {name body} {
  global level failures
  if {[catch {uplevel #0 $body} result]} {
    set result [list "not measured, [lindex [split $result \n] 0]" 0]
  }
  lassign $result text pass
  puts "$level $name: $text [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr failures
  }
}

# instances by kind
set blocks {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical $inst
  } else {
    lappend cells $inst
  }
}
# the block's own core area is the box of its rows, which the taps cut back around the macros
set margin [setting core_margin]
lassign [rectangle [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $margin}]
set core_y0 [expr {$die_y0 + $margin}]
set core_x1 [expr {$die_x1 - $margin}]
set core_y1 [expr {$die_y1 - $margin}]

# utilization
if {!$top} {
  item utilization {
    set setting [setting utilization]
    set halo [setting macro_halo]
    settings eval [list source $::env(FLOORPLAN_SIZE)]
    set synthesized [setting standard_cell_area]
    set footprint 0.0
    foreach inst $blocks {
      lassign [bounds $inst] x0 y0 x1 y1
      set footprint [expr {$footprint + ($x1 - $x0 + 2 * $halo) * ($y1 - $y0 + 2 * $halo)}]
    }
    set placed 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $footprint}]
    list [format "setting %.1f%%, %.1f%% at the floorplan and %.1f%% placed, outside the macros and their halos" \
      [expr {100 * $setting}] [expr {100 * $synthesized / $free}] [expr {100 * $placed / $free}]] \
      [expr {abs($setting - $planned_utilization) < 1e-6}]
  }
}

# keep-outs
# a gap between two blocks must be closed, a plain channel of at most 12 um, or room for rows of cells
item keep-outs {
  set halo [setting [expr {$top ? "partition_halo" : "macro_halo"}]]
  set boxes [lmap inst $blocks {bounds $inst}]
  set nearest Inf
  foreach inst [concat $cells $physical] {
    lassign [bounds $inst] x0 y0 x1 y1
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      set nearest [expr {min($nearest, max($a0 - $x1, $x0 - $a1, $b0 - $y1, $y0 - $b1))}]
    }
  }
  set rows [lmap row [$block getRows] {bounds $row}]
  set channels {}
  set abutted 0
  set open 0
  set faults {}
  foreach first $blocks box $boxes {
    foreach second $blocks other $boxes {
      if {[$first getName] >= [$second getName]} continue
      lassign $box x0 y0 x1 y1
      lassign $other a0 b0 a1 b1
      set across_x [expr {min($x1, $a1) - max($x0, $a0)}]
      set across_y [expr {min($y1, $b1) - max($y0, $b0)}]
      if {$across_x > 0 && $across_y > 0} {
        lappend faults "[$first getName] overlaps [$second getName]"
        continue
      } elseif {$across_y > 0} {
        set gap [expr {-$across_x}]
        set between [list [expr {min($x1, $a1)}] [expr {max($y0, $b0)}] [expr {max($x0, $a0)}] [expr {min($y1, $b1)}]]
      } elseif {$across_x > 0} {
        set gap [expr {-$across_y}]
        set between [list [expr {max($x0, $a0)}] [expr {min($y1, $b1)}] [expr {min($x1, $a1)}] [expr {max($y0, $b0)}]]
      } else {
        continue
      }

      # a third block in the gap means these two are not neighbours
      lassign $between g0 h0 g1 h1
      set hidden 0
      foreach third $boxes {
        lassign $third c0 d0 c1 d1
        if {min($g1, $c1) > max($g0, $c0) && min($h1, $d1) > max($h0, $d0)} {
          set hidden 1
        }
      }
      if {$hidden} continue

      if {$gap < 0.1} {
        incr abutted
      } elseif {$gap <= $largest_channel + 1e-3} {
        lappend channels $gap
      } else {
        set holds_rows 0
        foreach row $rows {
          lassign $row c0 d0 c1 d1
          if {min($g1, $c1) > max($g0, $c0) && min($h1, $d1) > max($h0, $d0)} {
            set holds_rows 1
          }
        }
        if {$holds_rows} {
          incr open
        } else {
          lappend faults [format "%s to %s is a plain channel of %.2f um" [$first getName] [$second getName] $gap]
        }
      }
    }
  }
  if {$nearest < $halo - 1e-3} {
    lappend faults [format "a cell stands %.2f um from a block" $nearest]
  }
  set text [format "halo %.2f um, nearest cell %.2f um" $halo $nearest]
  if {[llength $channels]} {
    append text ", [llength $channels] [expr {[llength $channels] == 1 ? "channel" : "channels"}] of [range_text $channels um]"
  }
  append text ", $abutted abutted, $open gaps with rows"
  if {[llength $faults]} {
    append text ", [join $faults {, }]"
  }
  list $text [expr {![llength $faults]}]
}

# pin sides
# an edge is named by the side it faces, and an edge inside the bounding box by the side of the notch.
# A notch pin stands back from its edge by its layer's spacing to wide metal, since the router counts the
# notch as an obstruction.
item "pin sides" {
  set outline [concat {*}[die_outline]]
  if {[lrange $outline 0 1] ne [lrange $outline end-1 end]} {
    lappend outline {*}[lrange $outline 0 1]
  }
  set area 0.0
  foreach {x0 y0} [lrange $outline 0 end-2] {x1 y1} [lrange $outline 2 end] {
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  set edges {}
  set turn [expr {$area > 0 ? 1 : -1}]
  foreach {x0 y0} [lrange $outline 0 end-2] {x1 y1} [lrange $outline 2 end] {
    if {$x0 == $x1 && $y0 == $y1} continue
    if {$x0 == $x1} {
      set facing [expr {($y1 - $y0) * $turn > 0 ? "east" : "west"}]
      set outer [expr {$x0 == ($facing eq "east" ? $die_x1 : $die_x0)}]
    } else {
      set facing [expr {($x1 - $x0) * $turn > 0 ? "south" : "north"}]
      set outer [expr {$y0 == ($facing eq "north" ? $die_y1 : $die_y0)}]
    }
    set name [expr {$outer ? $facing : "notch [dict get {east west west east north south south north} $facing]"}]
    lappend edges [list $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }

  set rules [dict get $pin_sides $level]
  set counts {}
  set faults {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    lassign [bounds $term] x0 y0 x1 y1
    set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
    set side "no edge"
    foreach edge $edges {
      lassign $edge edge_name e0 f0 e1 f1
      set gap [expr {[string match notch* $edge_name] ? [microns [$layer getSpacing 1000000]] + 1e-3 : 1e-3}]
      if {$x0 <= $e1 + $gap && $x1 >= $e0 - $gap && $y0 <= $f1 + $gap && $y1 >= $f0 - $gap} {
        set side $edge_name
        break
      }
    }
    dict incr counts $side
    set wanted {}
    foreach {pattern rule_side} $rules {
      if {[string match $pattern $name]} {
        set wanted $rule_side
        break
      }
    }
    if {$wanted eq ""} {
      lappend faults "$name has no rule"
    } elseif {$side ne $wanted && !($wanted eq "any" && $side ne "no edge")} {
      lappend faults "$name on $side"
    }
  }
  set text [join [lmap {side count} $counts {format "%d %s" $count $side}] {, }]
  if {[llength $faults]} {
    append text ", [llength $faults] misplaced: [join [lrange $faults 0 4] {, }]"
  }
  list $text [expr {![llength $faults]}]
}

# notch pins in the buffer manager's order, from the inner corner outwards
if {$top} {
  item "notch pin order" {
    set order {south {} west {}}
    set channel [open [setting notch_pin_order]]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2 && ![string match #* $line]} {
        dict lappend order {*}$line
      }
    }
    close $channel
    set faults {}
    foreach {side axis} {south 0 west 1} {
      set placed [lmap name [dict get $order $side] {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
          error "no pin $name"
        }
        list $name [lindex [bounds $term] $axis]
      }]
      set placed [lmap entry [lsort -real -index 1 $placed] {lindex $entry 0}]
      if {$placed ne [dict get $order $side]} {
        lappend faults "$side side out of order"
      }
    }
    set text "[llength [dict get $order south]] on the south side and [llength [dict get $order west]] on the west side"
    if {[llength $faults]} {
      append text ", [join $faults {, }]"
    }
    list $text [expr {![llength $faults]}]
  }
}

# macro orientation
# a macro's pin side is the side nearest most of its signal pins, in the LEF and as placed. It must face
# rows at least a tapped row wide before the core edge, or a routing channel to another macro.
proc nearest_side {box pin} {
  lassign $box x0 y0 x1 y1
  lassign $pin p0 q0 p1 q1
  set x [expr {($p0 + $p1) / 2}]
  set y [expr {($q0 + $q1) / 2}]
  set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

proc pin_side {inst} {
  set master [$inst getMaster]
  set box [list 0 0 [microns [$master getWidth]] [microns [$master getHeight]]]
  set placed {}
  set drawn {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict incr drawn [nearest_side $box [bounds $mterm]]
    dict incr placed [nearest_side [bounds $inst] [bounds $iterm]]
  }
  list [lindex [lsort -integer -stride 2 -index 1 -decreasing $drawn] 0] \
    [lindex [lsort -integer -stride 2 -index 1 -decreasing $placed] 0]
}

if {!$top} {
  item "macro orientation" {
    set faults {}
    set faces {}
    set rows {}
    set channels {}
    foreach inst $blocks {
      lassign [pin_side $inst] drawn side
      dict lappend faces "pins $drawn in the LEF and [$inst getOrient] facing $side" [$inst getName]
      lassign [bounds $inst] x0 y0 x1 y1
      set room [dict get [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
        south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $side]
      set facing ""
      foreach other $blocks {
        if {$other eq $inst} continue
        lassign [bounds $other] a0 b0 a1 b1
        switch $side {
          west {set gap [expr {$x0 - $a1}]; set beside [expr {min($y1, $b1) > max($y0, $b0)}]}
          east {set gap [expr {$a0 - $x1}]; set beside [expr {min($y1, $b1) > max($y0, $b0)}]}
          south {set gap [expr {$y0 - $b1}]; set beside [expr {min($x1, $a1) > max($x0, $a0)}]}
          north {set gap [expr {$b0 - $y1}]; set beside [expr {min($x1, $a1) > max($x0, $a0)}]}
        }
        if {$beside && $gap > -1e-3 && $gap < $room} {
          set room $gap
          set facing [$other getName]
        }
      }
      if {$facing eq ""} {
        lappend rows $room
        if {$room < $least_row} {
          lappend faults [format "%s faces the %s core edge at %.2f um" [$inst getName] $side $room]
        }
      } else {
        lappend channels $room
        if {$room < 0.1} {
          lappend faults [format "%s faces %s at %.2f um" [$inst getName] $facing $room]
        }
      }
    }
    set text [join [lmap {key names} $faces {format "%d with %s" [llength $names] $key}] {, }]
    if {[llength $rows]} {
      append text ", [llength $rows] facing rows at [range_text $rows um]"
    }
    if {[llength $channels]} {
      append text ", [llength $channels] facing a channel of [range_text $channels um]"
    }
    if {[llength $faults]} {
      append text ", [join $faults {, }]"
    }
    list $text [expr {![llength $faults]}]
  }
}

# partitions at the top
# the slices are one layout, and the north row is mirrored so that all four face the spine
if {$top} {
  item "partition copies" {
    set faults {}
    foreach {name orientation} $partition_orientations {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      if {[$inst getOrient] ne $orientation} {
        lappend faults "$name is [$inst getOrient], not $orientation"
      }
      set setting [lsearch -inline -index 0 [setting partitions] $name]
      if {[lindex $setting 2] ne $orientation} {
        lappend faults "the settings place $name [lindex $setting 2]"
      }
    }
    foreach {name side} {u_slice0 south u_slice1 south u_slice2 north u_slice3 north} {
      if {[lindex [pin_side [$block findInst $name]] 1] ne $side} {
        lappend faults "$name does not face the spine"
      }
    }
    if {[llength [lsort -unique [lmap {name orientation} [lrange $partition_orientations 0 7] {[$block findInst $name] getMaster}]]] != 1} {
      lappend faults "the slices are not one layout"
    }
    set text [join [lmap {name orientation} $partition_orientations {
      set inst [$block findInst $name]
      format "%s %s pins %s" $name [$inst getOrient] [lindex [pin_side $inst] 1]
    }] {, }]
    if {[llength $faults]} {
      append text ", [join $faults {, }]"
    }
    list $text [expr {![llength $faults]}]
  }

  item outline {
    set corners [lsort -unique [die_outline]]
    lassign [rectangle [$block getDieArea]] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]

    # the notch is the bounding box's northeast corner, cut back to the one corner inside the box
    set inner {}
    set northeast 0
    foreach corner $corners {
      lassign $corner x y
      if {$x != $x0 && $x != $x1 && $y != $y0 && $y != $y1} {
        lappend inner $corner
      }
      if {$x == $x1 && $y == $y1} {
        set northeast 1
      }
    }
    if {[llength $corners] != 6 || [llength $inner] != 1 || $northeast} {
      error "the outline is not an L with its notch at the northeast corner"
    }
    lassign [lindex $inner 0] notch_x notch_y
    set notch_w [expr {($x1 - $notch_x) / $width}]
    set notch_h [expr {($y1 - $notch_y) / $height}]
    set faults {}
    if {abs($width / $height - 2.0) > 0.005} {
      lappend faults "the box is not 2:1"
    }
    if {abs($notch_w - $notch_width) > 0.005 || abs($notch_h - $notch_height) > 0.005} {
      lappend faults "the notch is not 35% by 50%"
    }
    if {[setting notch_width] != $notch_width || [setting notch_height] != $notch_height} {
      lappend faults "the settings give a notch of [setting notch_width] by [setting notch_height]"
    }
    set text [format "%.2f x %.2f um (%.3f:1), notch %.2f x %.2f um at the northeast corner (%.3f W, %.3f H)" \
      $width $height [expr {$width / $height}] [expr {$x1 - $notch_x}] [expr {$y1 - $notch_y}] $notch_w $notch_h]
    if {[llength $faults]} {
      append text ", [join $faults {, }]"
    }
    list $text [expr {![llength $faults]}]
  }
}

# scan chains
# a chain is followed from its scan_in port through buffers, inverters, scan flops from SI to QN and, at
# the top, through a partition from a scan_in pin to the scan_out pin of the same bit
proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL"}
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_scan_flop $inst]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_links {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition $inst $pin]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [output_net $inst ""]
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
  }
  return $found
}

proc follow_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set flops {}
  set partitions {}
  while 1 {
    set links [next_links $net]
    if {[llength $links] != 1} {
      error "$port [expr {[llength $links] ? "branches" : "breaks"}] after [llength $flops] flops"
    }
    lassign [lindex $links 0] kind object pin
    switch $kind {
      flop {
        if {$object in $flops} {
          error "$port loops"
        }
        lappend flops $object
        set net [output_net $object QN]
      }
      partition {
        lappend partitions "[$object getName]/$pin"
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      port {
        return [list $flops $partitions $object]
      }
    }
  }
}

# synchronizers stand behind a wrapper, so their flops are found by "sync" in the instance path. The first
# stage is the one whose D does not come from another synchronizer flop.
proc is_synchronizer {flop} {
  string match -nocase *sync* [$flop getName]
}

proc d_driver {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return NULL
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

proc first_stage {flop} {
  if {![is_synchronizer $flop]} {
    return 0
  }
  set driver [d_driver $flop]
  expr {$driver eq "NULL" || ![is_scan_flop $driver] || ![is_synchronizer $driver]}
}

item "scan chains" {
  set ports [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} continue
    $term getName
  }]]
  set own [expr {$top ? [lmap bit [setting scan_chain_ports] {format "scan_in\[%d\]" $bit}] : $ports}]
  set faults {}
  set lengths {}
  set links {}
  set on_chains {}
  set ends {}
  foreach port $ports {
    if {[catch {follow_chain $port} chain]} {
      lappend faults $chain
      continue
    }
    lassign $chain flops partitions end
    if {$end ne [string map {scan_in scan_out} $port]} {
      lappend faults "$port ends at $end"
    }
    if {$port in $own} {
      if {[llength $partitions]} {
        lappend faults "$port passes through a partition"
      }
      lappend lengths [llength $flops]
      if {[llength $flops] && [first_stage [lindex $flops end]]} {
        lappend ends "$port ends on the first stage of [[lindex $flops end] getName]"
      }
    } elseif {[llength $partitions] != 1 || [llength $flops]} {
      lappend faults "$port passes [llength $partitions] partitions and [llength $flops] flops of the top"
    }
    lappend links {*}$partitions
    lappend on_chains {*}$flops
  }
  set faults [concat $faults $ends]

  if {[llength $own] != $chains_per_level} {
    lappend faults "[llength $own] chains"
  }
  set flops [lsearch -all -inline -not [lmap inst $cells {expr {[is_scan_flop $inst] ? $inst : ""}}] {}]
  set unique [lsort -unique $on_chains]
  if {[llength $unique] != [llength $on_chains]} {
    lappend faults "[expr {[llength $on_chains] - [llength $unique]}] flops on two chains"
  }
  set missing [expr {[llength $flops] - [llength $unique]}]
  if {$missing} {
    lappend faults "$missing scan flops on no chain"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
  if {$spread > $chain_spread} {
    lappend faults [format "lengths %.1f%% apart" [expr {100 * $spread}]]
  }
  set first_stages [llength [lsearch -all [lmap flop $flops {first_stage $flop}] 1]]

  set text [format "%d chains of %d to %d flops (%.1f%% apart), %d of %d scan flops on one chain each" \
    [llength $own] $shortest $longest [expr {100 * $spread}] [llength $unique] [llength $flops]]
  if {$first_stages} {
    append text ", $first_stages synchronizer first stages"
    if {![llength $ends]} {
      append text " and no chain ending on a first stage"
    }
  } else {
    append text ", no synchronizers"
  }
  if {$top} {
    set partitions [lsort -unique [lmap link $links {lindex [split $link /] 0}]]
    append text ", [llength $links] ports through [llength $partitions] partitions"
    if {[llength [lsort -unique $links]] != [llength $links] || [llength $links] != $chains_per_level * [llength $blocks]} {
      lappend faults "the partitions' chains are not each on their own port"
    }
  }
  if {[llength $faults]} {
    append text ", [join [lrange $faults 0 5] {, }]"
  }
  list $text [expr {![llength $faults]}]
}

# routing layers
# the flow's limits are the widest set_routing_layers lines of the level's stage scripts
proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "$name is not a metal layer"
  }
  return $number
}

proc layer_range {numbers} {
  if {[lindex $numbers 0] == [lindex $numbers end]} {
    return "M[lindex $numbers 0]"
  }
  return "M[lindex $numbers 0] to M[lindex $numbers end]"
}

item "routing layers" {
  set limits {}
  foreach path [concat $::env(SETTINGS) $::env(STAGE_SCRIPTS)] {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {![regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} continue
      foreach {option range} [settings eval [list subst $arguments]] {
        if {$option in {-signal -clock}} {
          set kind [string range $option 1 end]
          set numbers [lmap name [split $range -] {layer_number $name}]
          if {[dict exists $limits $kind]} {
            set numbers [list [expr {min([lindex $numbers 0], [lindex [dict get $limits $kind] 0])}] \
              [expr {max([lindex $numbers 1], [lindex [dict get $limits $kind] 1])}]]
          }
          dict set limits $kind $numbers
        }
      }
    }
    close $channel
  }

  set pin_layers {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [layer_number [[$box getTechLayer] getName]]
      }
    }
  }
  set grid_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend grid_layers [layer_number [[$wire getTechLayer] getName]]
        }
      }
    }
  }
  set pin_layers [lsort -integer -unique $pin_layers]
  set grid_layers [lsort -integer -unique $grid_layers]

  # without -clock the clock nets take the signal layers
  set faults {}
  set missing 0
  if {[dict exists $limits signal]} {
    if {![dict exists $limits clock]} {
      dict set limits clock [dict get $limits signal]
    }
    set text "signals [layer_range [dict get $limits signal]], clocks [layer_range [dict get $limits clock]]"
    foreach {kind range} $limits {
      if {[lindex $range end] > $signal_layers} {
        lappend faults "$kind routing reaches M[lindex $range end]"
      }
    }
  } else {
    set text "no layer limit in the flow"
    set missing 1
  }
  append text ", pins [layer_range $pin_layers], grid [layer_range $grid_layers]"
  if {[lindex $pin_layers end] > $signal_layers} {
    lappend faults "pins on M[lindex $pin_layers end]"
  }
  if {$top} {
    if {8 ni $grid_layers || 9 ni $grid_layers} {
      lappend faults "no mesh on M8 and M9"
    }
  } elseif {[lindex $grid_layers end] > $signal_layers} {
    lappend faults "grid on M[lindex $grid_layers end]"
  }
  if {[llength $faults]} {
    append text ", [join $faults {, }]"
  }
  list $text [expr {!$missing && ![llength $faults]}]
}

exit [expr {$failures ? 1 : 0}]
