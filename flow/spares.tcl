# spare islands, after the first placement and ahead of the chain order, so that each island's flop joins a
# chain. Islands are fixed in place, and their gates and tie cells keep their size for a later metal-only change.
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc spare_distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# registers and their groups
set registers {}
set group_points [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set point [spare_center $inst]
  lappend registers $point
  foreach {pattern count} $spare_focus {
    if {[string match $pattern [$inst getName]]} {
      dict lappend group_points $pattern $point
    }
  }
}

# farthest-point picks, then a few rounds of moving each centre to the mean of its points. The rounds are
# kept only while the farthest point stays within reach of its centre.
proc nearest {point centers} {
  set best -1
  set best_length 0
  set index 0
  foreach center $centers {
    set length [spare_distance $point $center]
    if {$best < 0 || $length < $best_length} {
      set best $index
      set best_length $length
    }
    incr index
  }
  list $best $best_length
}

proc farthest {points centers} {
  set far {}
  set far_length -1
  foreach point $points {
    set length [lindex [nearest $point $centers] 1]
    if {$length > $far_length} {
      set far $point
      set far_length $length
    }
  }
  list $far $far_length
}

proc islands_for {points count fixed reach} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set centers [list [lindex [lsort -real -index 1 [lmap point $points {list $point [spare_distance $point $middle]}]] 0 0]]
  while {[llength $centers] < $count} {
    lappend centers [lindex [farthest $points [concat $fixed $centers]] 0]
  }
  for {set round 0} {$round < 6} {incr round} {
    set sums [lrepeat [llength $centers] {0.0 0.0 0}]
    foreach point $points {
      set index [lindex [nearest $point $centers] 0]
      lassign [lindex $sums $index] x y n
      lset sums $index [list [expr {$x + [lindex $point 0]}] [expr {$y + [lindex $point 1]}] [incr n]]
    }
    set moved {}
    foreach center $centers sum $sums {
      lassign $sum x y n
      lappend moved [expr {$n ? [list [expr {$x / $n}] [expr {$y / $n}]] : $center}]
    }
    if {[lindex [farthest $points [concat $fixed $moved]] 1] > $reach} break
    set centers $moved
  }
  return $centers
}

# focus islands first, then islands over every register until each lies within the planned distance
set reach [expr {$spare_place_reach * $unit}]
set centers {}
foreach {pattern count} $spare_focus {
  if {![dict exists $group_points $pattern]} {
    error "spare focus $pattern matches no register"
  }
  lappend centers {*}[islands_for [dict get $group_points $pattern] $count {} [expr {1e12}]]
}
set cover [expr {max(1, $spare_islands - [llength $centers])}]
set spread [islands_for $registers $cover $centers $reach]
while {[lindex [farthest $registers [concat $centers $spread]] 1] > $reach} {
  incr cover
  set spread [islands_for $registers $cover $centers $reach]
}
set centers [concat $centers $spread]
puts "spares: [llength $centers] islands for [llength $registers] registers, [expr {[llength $centers] - $spare_islands}] over the plan"

# free intervals
# an island takes a run of sites in one row, clear of fixed cells, macros with their halo, blockages and other
# islands
set masters {}
set width 0
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare mix names $name, which no library holds"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend masters $master
    incr width [$master getWidth]
  }
}

set halo [expr {round($spare_macro_clearance * $unit)}]
set taken {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {$status in {FIXED FIRM LOCKED COVER}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# where the settings give a pin clearance, islands keep out of the rows beside the pins, where the port buffers
# are placed later
if {[info exists spare_pin_clearance]} {
  set clearance [expr {round($spare_pin_clearance * $unit)}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}

proc clear {x0 y0 x1 y1} {
  global taken
  foreach box $taken {
    lassign $box a b c d
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
      return 0
    }
  }
  return 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site]
}

proc island_place {center} {
  global rows width
  lassign $center cx cy
  set best {}
  foreach entry [lsort -real -index 1 [lmap entry $rows {list $entry [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2.0 - $cy)}]}]] {
    lassign $entry row dy
    if {$best ne {} && $dy > [lindex $best 2]} break
    lassign $row handle x0 y0 x1 y1 site
    set start [expr {$x0 + round(($cx - $width / 2.0 - $x0) / $site) * $site}]
    for {set step 0} {$step < ($x1 - $x0) / $site} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $x0 || $x + $width > $x1 || ![clear $x $y0 [expr {$x + $width}] $y1]} continue
        set length [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
        if {$best eq {} || $length < [lindex $best 2]} {
          set best [list $handle $x $length]
        }
        break
      }
      if {$best ne {} && $step * $site > [lindex $best 2]} break
    }
  }
  if {$best eq {}} {
    error "no row has room for a spare island near [lmap v $center {microns $v}]"
  }
  return $best
}

# islands
set low_pin L
set high_pin H
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set island 0
foreach center $centers {
  lassign [island_place $center] row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set prefix [format spare_i%03d $island]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master [format %s_%02d $prefix $index]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    incr index
    set kind [$master getName]
    if {[string match TIELO* $kind]} {
      [$inst findITerm $low_pin] connect $low
    } elseif {[string match TIEHI* $kind]} {
      [$inst findITerm $high_pin] connect $high
    } elseif {[string match SDFH* $kind]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
      continue
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend taken [list [expr {$x - $width}] $y $x [[$row getBBox] yMax]]
  incr island
}

set far [farthest $registers $centers]
puts [format "spares: %d cells in %d islands, farthest register %.1f um from an island centre" \
  [expr {$island * [llength $masters]}] $island [microns [lindex $far 1]]]
check_supplies
