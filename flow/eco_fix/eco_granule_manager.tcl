# the fix of the evicted-contexts count, laid by the ECO stage on the released ECO database of the granule manager
source flow/eco/granule_manager.tcl

# each new register takes the clock leaf of its nearest register of the start, so that the skew of 85.6 ps
# that the ceiling left does not grow
set eco_clock_leaf register
