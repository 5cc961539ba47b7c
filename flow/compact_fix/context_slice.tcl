# release 1.5 on the compact outline: the slice is the compact's, unchanged
source flow/compact/context_slice.tcl
