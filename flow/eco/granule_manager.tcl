# ECO of the granule manager: the per-source ceiling beside the quota read

# fill within this many um of a new cell's place is taken out for placement and put back after routing
set eco_fill_window 3.0

# a new clock gate drives its registers through the buffer that its nearest frozen gate uses, or this one
set eco_clock_buffer BUFx16f_ASAP7_75t_R
