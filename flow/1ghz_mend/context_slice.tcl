# the mended ECO design at the 1 GHz grade: the grade's settings, with the changes below
source flow/1ghz/context_slice.tcl
