# release 1.5 on the compact outline: the compact's granule manager as released
source flow/compact/granule_manager.tcl
