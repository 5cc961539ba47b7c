# release 1.5 on the ECO design: the release's granule manager settings, under which its ECO was laid
source flow/granule_manager.tcl
