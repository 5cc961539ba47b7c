# release 1.5 on the ECO design: the release's slice, unchanged
source flow/context_slice.tcl
