# settings of release 1.4's deep-context derivative: the compact outline's granule manager, sized again from
# this netlist at 54%, with the slice lanes widened for the 9-bit context index
source flow/compact/granule_manager.tcl

# pins
# each alloc_ lane carries one more index bit than at the release; the lanes keep their edge, order and span
dict set lane_ports alloc_data 43
set lanes {}
foreach lane {0 1 2 3} {
  foreach {port width} $lane_ports {
    set low [expr {$lane * $width}]
    lappend lanes "$port\[[expr {$low + $width - 1}]:$low\]"
  }
}
lset pin_groups 0 3 $lanes
