# release 1.6 on the ECO design: laid out again as release 1.2's base, spare islands included
source flow/spare/sabarmati_ree.tcl
