# settings of release 1.6's mend on release 1.4's derivative: the derivative's slice, laid out again on its frozen
# core, so that the outline and every pin stay where the derivative put them
source flow/deep/context_slice.tcl

# floorplan
# the core of the derivative's slice at 54%, held from then on
set core_size {113.130 76.680}
