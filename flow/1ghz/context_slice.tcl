# settings of the 1 GHz grade: the release's, with the changes below
source flow/context_slice.tcl
