# the fix of the evicted-contexts count, laid by the ECO stage on the compact's final granule manager
source flow/eco/granule_manager.tcl

# each new register takes the clock leaf of its nearest register of the start, so that it is clocked with its
# neighbours and the level's skew stays where it was
set eco_clock_leaf register
