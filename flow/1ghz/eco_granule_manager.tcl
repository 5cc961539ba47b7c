# the ceiling ECO on the 1 GHz grade: the release's settings, with each new register on the leaf of its nearest
# register of the start
source flow/eco/granule_manager.tcl
set eco_clock_leaf register
