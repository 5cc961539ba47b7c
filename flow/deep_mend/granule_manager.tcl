# settings of release 1.6's mend on release 1.4's derivative: the derivative's granule manager, laid out again on
# its frozen core, so that the outline and every pin stay where the derivative put them
source flow/deep/granule_manager.tcl

# floorplan
# the core of the derivative's granule manager at 54%, held from then on
set core_size {127.062 71.550}
