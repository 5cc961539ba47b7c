# the mended ECO design at the 1 GHz grade: the grade's settings, with the changes below
source flow/1ghz/sabarmati_ree.tcl
