# specification 1.2 in the granule manager: counter address 0x00 reads the free count
#
# A gate is {name kind {pin signal ...} {pins it drives}}. Q: and QN: name a register's value and its
# complement, D: the net on a pin of the start and ~D its complement, gate: the output of a gate above,
# and lo and hi the tie nets of the spare's own island.
#
# The select is high while a read of address 0 stands in the request registers, and is formed from the
# complements of the address bits and of the valid and write registers. Each low bit of the read register then
# takes its free count bit, and the high bits read zero there as before. Even bits use the mux form on the
# value, odd bits the OAI21 on the complements.
set metal_gates {
  {address_01 NAND2 {A {QN:u_registers.request_address\[0\]$_DFF_P_} B {QN:u_registers.request_address\[1\]$_DFF_P_}} {}}
  {address_23 NAND2 {A {QN:u_registers.request_address\[2\]$_DFF_P_} B {QN:u_registers.request_address\[3\]$_DFF_P_}} {}}
  {address_45 NAND2 {A {QN:u_registers.request_address\[4\]$_DFF_P_} B {QN:u_registers.request_address\[5\]$_DFF_P_}} {}}
  {address_67 NAND2 {A {QN:u_registers.request_address\[6\]$_DFF_P_} B {QN:u_registers.request_address\[7\]$_DFF_P_}} {}}
  {address_low_zero NOR2 {A gate:address_01 B gate:address_23} {}}
  {address_high_zero NOR2 {A gate:address_45 B gate:address_67} {}}
  {address_nonzero NAND2 {A gate:address_low_zero B gate:address_high_zero} {}}
  {read_zero NOR2 {A gate:address_nonzero B {QN:u_registers.request_valid$_SDFF_PP0_}} {}}
  {select_n NAND2 {A gate:read_zero B {QN:u_registers.request_write$_DFF_P_}} {}}
  {select INV {A gate:select_n} {}}
  {count_0 AO22 {A1 gate:select A2 {Q:u_free_list.free_count\[0\]$_SDFF_PP0_} B1 hi B2 {D:u_registers.cfg_read_data\[0\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[0\]$_DFFE_PP_/D}}}
  {count_1 OAI21 {A1 gate:select_n A2 {QN:u_free_list.free_count\[1\]$_SDFF_PP0_} B {~D:u_registers.cfg_read_data\[1\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[1\]$_DFFE_PP_/D}}}
  {count_2 AO22 {A1 gate:select A2 {Q:u_free_list.free_count\[2\]$_SDFF_PP0_} B1 hi B2 {D:u_registers.cfg_read_data\[2\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[2\]$_DFFE_PP_/D}}}
  {count_3 OAI21 {A1 gate:select_n A2 {QN:u_free_list.free_count\[3\]$_SDFF_PP0_} B {~D:u_registers.cfg_read_data\[3\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[3\]$_DFFE_PP_/D}}}
  {count_4 AO22 {A1 gate:select A2 {Q:u_free_list.free_count\[4\]$_SDFF_PP0_} B1 hi B2 {D:u_registers.cfg_read_data\[4\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[4\]$_DFFE_PP_/D}}}
  {count_5 OAI21 {A1 gate:select_n A2 {QN:u_free_list.free_count\[5\]$_SDFF_PP0_} B {~D:u_registers.cfg_read_data\[5\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[5\]$_DFFE_PP_/D}}}
  {count_6 AO22 {A1 gate:select A2 {Q:u_free_list.free_count\[6\]$_SDFF_PP0_} B1 hi B2 {D:u_registers.cfg_read_data\[6\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[6\]$_DFFE_PP_/D}}}
  {count_7 OAI21 {A1 gate:select_n A2 {QN:u_free_list.free_count\[7\]$_SDFF_PP0_} B {~D:u_registers.cfg_read_data\[7\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[7\]$_DFFE_PP_/D}}}
  {count_8 AO22 {A1 gate:select A2 {Q:u_free_list.free_count\[8\]$_SDFF_PP0_} B1 hi B2 {D:u_registers.cfg_read_data\[8\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[8\]$_DFFE_PP_/D}}}
  {count_9 OAI21 {A1 gate:select_n A2 {QN:u_free_list.free_count\[9\]$_SDFF_PP0_} B {~D:u_registers.cfg_read_data\[9\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[9\]$_DFFE_PP_/D}}}
  {count_10 AO22 {A1 gate:select A2 {Q:u_free_list.free_count\[10\]$_SDFF_PP0_} B1 hi B2 {D:u_registers.cfg_read_data\[10\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[10\]$_DFFE_PP_/D}}}
  {count_11 OAI21 {A1 gate:select_n A2 {QN:u_free_list.free_count\[11\]$_SDFF_PP0_} B {~D:u_registers.cfg_read_data\[11\]$_DFFE_PP_/D}} {{u_registers.cfg_read_data\[11\]$_DFFE_PP_/D}}}
}
