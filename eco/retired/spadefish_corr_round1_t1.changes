# spadefish_corr revision B round 1: changes to revision A's final layout
#
# Written by eco/write_change_list.tcl (make revb-lists) from the round's
# database against the base it was made on. Do not edit: the round checks
# the old state in every line and the base's sum before it changes
# anything, and the sum of its layout after the list.
#
#   swap, size  NAME OLD_MASTER NEW_MASTER X Y ORIENT
#   move        NAME X Y ORIENT NEW_X NEW_Y NEW_ORIENT
#   remove      NAME MASTER X Y ORIENT {PIN NET ...}
#   add         NAME MASTER X Y ORIENT {PIN NET ...} STATUS SOURCE
#   connect     NAME PIN OLD_NET NEW_NET
#   net         add|remove NAME TYPE
#
# Places are the lower left corner in database units (nm). The sums are
# SHA-256 of the canonical dump of each layout (eco/change_list.tcl):
# instances with master, place, orientation, status and source, pin
# connections, ports and nets; the result leaves the fillers out.
level spadefish_corr
round 1
generator eco/write_change_list.tcl
run {make revb-lists on run t1's revision A (flow of 43d23c8)}
base base.odb 624671 sha256 d18cb3aca92ae51cbcc5a94681b6ecf1ec65ac7ca4ee6d0eb192ce5f8cbf5338
result 5_round1_edit.odb 43290 sha256 5b44c76b7755ff99ba21d917fa7177c753f13ae0463d93a229d4c3a0aaa76d7a
counts swapped 2 resized 0 moved 0 removed 13 added 2

# Flavour swaps, made before the layout is opened
swap _27768_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 703890 140130 MX
swap _31641_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 608526 146880 R0

# Removed cells, each with the loads that move to the net it joins
remove eco_window10015575 BUFx2_ASAP7_75t_SL 745416 146070 MX {A eco_window_net9915510 VDD VDD VSS VSS Y eco_window_net10015511}
connect {u_east.u_rx.flit_data\[62\]_reg} D eco_window_net10015511 eco_window_net9915510
net remove eco_window_net10015511 SIGNAL
remove eco_window1015485 BUFx2_ASAP7_75t_SL 696978 129870 MX {A eco_window_net915420 VDD VDD VSS VSS Y eco_window_net1015421}
connect u_east.u_tx.credit_in_reg D eco_window_net1015421 eco_window_net915420
net remove eco_window_net1015421 SIGNAL
remove eco_window1915494 BUFx2_ASAP7_75t_SL 737208 147420 R0 {A eco_window_net1815429 VDD VDD VSS VSS Y eco_window_net1915430}
connect {u_east.u_rx.flit_data\[46\]_reg} D eco_window_net1915430 eco_window_net1815429
net remove eco_window_net1915430 SIGNAL
remove eco_window2115496 BUFx2_ASAP7_75t_SL 747522 146610 MX {A eco_window_net2015431 VDD VDD VSS VSS Y eco_window_net2115432}
connect {u_east.u_rx.flit_data\[57\]_reg} D eco_window_net2115432 eco_window_net2015431
net remove eco_window_net2115432 SIGNAL
remove eco_window215477 BUFx2_ASAP7_75t_SL 704862 137160 R0 {A eco_window_net115412 VDD VDD VSS VSS Y eco_window_net215413}
connect u_east.u_rx.flit_valid_reg D eco_window_net215413 eco_window_net115412
net remove eco_window_net215413 SIGNAL
remove eco_window3915514 BUFx2_ASAP7_75t_SL 745578 132030 MX {A eco_window_net3815449 VDD VDD VSS VSS Y eco_window_net3915450}
connect {u_east.u_rx.flit_data\[31\]_reg} D eco_window_net3915450 eco_window_net3815449
net remove eco_window_net3915450 SIGNAL
remove eco_window6415539 BUFx2_ASAP7_75t_SL 745146 126360 R0 {A eco_window_net6315474 VDD VDD VSS VSS Y eco_window_net6415475}
connect {u_east.u_rx.flit_data\[28\]_reg} D eco_window_net6415475 eco_window_net6315474
net remove eco_window_net6415475 SIGNAL
remove eco_window6615541 BUFx2_ASAP7_75t_SL 748008 144990 MX {A eco_window_net6515476 VDD VDD VSS VSS Y eco_window_net6615477}
connect {u_east.u_rx.flit_data\[60\]_reg} D eco_window_net6615477 eco_window_net6515476
net remove eco_window_net6615477 SIGNAL
remove eco_window8015555 BUFx2_ASAP7_75t_SL 746280 130680 R0 {A eco_window_net7915490 VDD VDD VSS VSS Y eco_window_net8015491}
connect {u_east.u_rx.flit_data\[32\]_reg} D eco_window_net8015491 eco_window_net7915490
net remove eco_window_net8015491 SIGNAL
remove eco_window815483 BUFx2_ASAP7_75t_SL 704646 136890 MX {A eco_window_net715418 VDD VDD VSS VSS Y eco_window_net815419}
connect u_east.u_link.peer_up_reg D eco_window_net815419 eco_window_net715418
net remove eco_window_net815419 SIGNAL
remove eco_window8215557 BUFx2_ASAP7_75t_SL 745956 138780 R0 {A eco_window_net8115492 VDD VDD VSS VSS Y eco_window_net8215493}
connect {u_east.u_rx.flit_data\[54\]_reg} D eco_window_net8215493 eco_window_net8115492
net remove eco_window_net8215493 SIGNAL
remove eco_window9015565 BUFx2_ASAP7_75t_SL 745794 140670 MX {A eco_window_net8915500 VDD VDD VSS VSS Y eco_window_net9015501}
connect {u_east.u_rx.flit_data\[53\]_reg} D eco_window_net9015501 eco_window_net8915500
net remove eco_window_net9015501 SIGNAL
remove eco_window9815573 BUFx2_ASAP7_75t_SL 740610 145800 R0 {A eco_window_net9715508 VDD VDD VSS VSS Y eco_window_net9815509}
connect {u_east.u_rx.flit_data\[47\]_reg} D eco_window_net9815509 eco_window_net9715508
net remove eco_window_net9815509 SIGNAL

# Added cells, each with its new net and the loads it drives
net add net15526 SIGNAL
add hold15590 BUFx2_ASAP7_75t_R 356238 138240 R0 {A _02564_ Y net15526} PLACED TIMING
connect hold12818 A _02564_ net15526
net add net15527 SIGNAL
add hold15591 BUFx2_ASAP7_75t_R 283662 142020 R0 {A _00864_ Y net15527} PLACED TIMING
connect hold11404 A _00864_ net15527
