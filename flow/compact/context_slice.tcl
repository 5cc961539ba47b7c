# settings of release 1.3's compact outline: release 1.2's base, with the core sized again from this netlist at
# the planned 54% instead of the release's frozen core
source flow/spare/context_slice.tcl
unset core_size

# another shape of the floorplan, tried beside this one (make VARIANT=compact COMPACT_SHAPE=NAME)
if {[info exists ::env(COMPACT_SHAPE)] && $::env(COMPACT_SHAPE) ne ""} {
  set shape_level context_slice
  source flow/compact/shape_$::env(COMPACT_SHAPE).tcl
}
