# release 1.6 on the compact outline: laid out again as release 1.3's compact outline
source flow/compact/granule_manager.tcl
