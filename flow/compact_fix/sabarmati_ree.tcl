# release 1.5 on the compact outline: the compact's top, finished again over the fixed granule manager
source flow/compact/sabarmati_ree.tcl
