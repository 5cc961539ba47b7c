# settings of release 1.6's mend on release 1.4's derivative: the derivative's top on its frozen outline
source flow/deep/sabarmati_ree.tcl

# floorplan
# the derivative's height, held from then on; the outline script still checks that every row fits in it
set die_height 197.10
