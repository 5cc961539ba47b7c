# the mended ECO design at the 1 GHz grade: the grade's settings, with the changes below
source flow/1ghz/sabarmati_ree.tcl

# clock tree
# With the grade's buffers the tree left one spine net 207 um long under a BUFx16f, and the leaf buffer at its
# east end read 72 ps at TT against the 60 ps limit. Without BUFx4 the longest net of the tree is 146 um and the
# worst clock pin reads 43 ps.
set cts_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
