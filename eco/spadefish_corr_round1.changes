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
run {make revb-lists at commit 386228c with the bank's round edit of this record, on run pre1's revision A layouts (built at commit 89f554d)}
base base.odb 624687 sha256 25279e766a9fbaa3faab2c66b5655adc457188b0e67a8e6e18587ac5d8d78dac
result 5_round1_edit.odb 43264 sha256 da06f955b8a630630ef98d8ef3c819573acd01d444f381412b73a6a4871e2df9
counts swapped 6 resized 0 moved 0 removed 25 added 1

# Flavour swaps, made before the layout is opened
swap _27768_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 703890 140130 MX
swap _31641_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 608526 146880 R0
swap _40427_ OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_SL 704808 141480 R0
swap hold12610 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL 750384 137160 R0
swap hold12614 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L 750168 140940 R0
swap hold12658 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL 750168 139590 MX

# Removed cells, each with the loads that move to the net it joins
remove eco_window1715489 BUFx2_ASAP7_75t_SL 745092 127440 R0 {A eco_window_net1615424 VDD VDD VSS VSS Y eco_window_net1715425}
connect {u_east.u_rx.flit_data\[27\]_reg} D eco_window_net1715425 eco_window_net1615424
net remove eco_window_net1715425 SIGNAL
remove eco_window2115493 BUFx2_ASAP7_75t_SL 746550 125820 R0 {A eco_window_net2015428 VDD VDD VSS VSS Y eco_window_net2115429}
connect {u_east.u_rx.flit_data\[14\]_reg} D eco_window_net2115429 eco_window_net2015428
net remove eco_window_net2115429 SIGNAL
remove eco_window2915501 BUFx2_ASAP7_75t_SL 745578 126090 MX {A eco_window_net2815436 VDD VDD VSS VSS Y eco_window_net2915437}
connect {u_east.u_rx.flit_data\[29\]_reg} D eco_window_net2915437 eco_window_net2815436
net remove eco_window_net2915437 SIGNAL
remove eco_window315475 BUFx2_ASAP7_75t_SL 737208 147420 R0 {A eco_window_net215410 VDD VDD VSS VSS Y eco_window_net315411}
connect {u_east.u_rx.flit_data\[46\]_reg} D eco_window_net315411 eco_window_net215410
net remove eco_window_net315411 SIGNAL
remove eco_window3315505 BUFx2_ASAP7_75t_SL 704646 136890 MX {A eco_window_net3215440 VDD VDD VSS VSS Y eco_window_net3315441}
connect u_east.u_link.peer_up_reg D eco_window_net3315441 eco_window_net3215440
net remove eco_window_net3315441 SIGNAL
remove eco_window3515507 BUFx2_ASAP7_75t_SL 743688 141210 MX {A eco_window_net3415442 VDD VDD VSS VSS Y eco_window_net3515443}
connect {u_east.u_rx.flit_data\[0\]_reg} D eco_window_net3515443 eco_window_net3415442
net remove eco_window_net3515443 SIGNAL
remove eco_window3815510 BUFx2_ASAP7_75t_SL 742338 124470 MX {A eco_window_net3715445 VDD VDD VSS VSS Y eco_window_net3815446}
connect {u_east.u_rx.flit_data\[16\]_reg} D eco_window_net3815446 eco_window_net3715445
net remove eco_window_net3815446 SIGNAL
remove eco_window4015512 BUFx2_ASAP7_75t_SL 740610 145800 R0 {A eco_window_net3915447 VDD VDD VSS VSS Y eco_window_net4015448}
connect {u_east.u_rx.flit_data\[47\]_reg} D eco_window_net4015448 eco_window_net3915447
net remove eco_window_net4015448 SIGNAL
remove eco_window4215514 BUFx2_ASAP7_75t_SL 744498 124740 R0 {A eco_window_net4115449 VDD VDD VSS VSS Y eco_window_net4215450}
connect {u_east.u_rx.flit_data\[19\]_reg} D eco_window_net4215450 eco_window_net4115449
net remove eco_window_net4215450 SIGNAL
remove eco_window4615518 BUFx2_ASAP7_75t_SL 746226 127710 MX {A eco_window_net4515453 VDD VDD VSS VSS Y eco_window_net4615454}
connect {u_east.u_rx.flit_data\[12\]_reg} D eco_window_net4615454 eco_window_net4515453
net remove eco_window_net4615454 SIGNAL
remove eco_window5415526 BUFx2_ASAP7_75t_SL 749304 133920 R0 {A eco_window_net5315461 VDD VDD VSS VSS Y eco_window_net5415462}
connect {u_east.u_rx.flit_data\[7\]_reg} D eco_window_net5415462 eco_window_net5315461
net remove eco_window_net5415462 SIGNAL
remove eco_window5615528 BUFx2_ASAP7_75t_SL 745362 145530 MX {A eco_window_net5515463 VDD VDD VSS VSS Y eco_window_net5615464}
connect {u_east.u_rx.flit_data\[62\]_reg} D eco_window_net5615464 eco_window_net5515463
net remove eco_window_net5615464 SIGNAL
remove eco_window5815530 BUFx2_ASAP7_75t_SL 747522 146610 MX {A eco_window_net5715465 VDD VDD VSS VSS Y eco_window_net5815466}
connect {u_east.u_rx.flit_data\[57\]_reg} D eco_window_net5815466 eco_window_net5715465
net remove eco_window_net5815466 SIGNAL
remove eco_window6015532 BUFx2_ASAP7_75t_SL 745362 151200 R0 {A eco_window_net5915467 VDD VDD VSS VSS Y eco_window_net6015468}
connect {u_east.u_rx.flit_data\[49\]_reg} D eco_window_net6015468 eco_window_net5915467
net remove eco_window_net6015468 SIGNAL
remove eco_window6215534 BUFx2_ASAP7_75t_SL 739044 147420 R0 {A eco_window_net6115469 VDD VDD VSS VSS Y eco_window_net6215470}
connect {u_east.u_rx.flit_data\[43\]_reg} D eco_window_net6215470 eco_window_net6115469
net remove eco_window_net6215470 SIGNAL
remove eco_window6615538 BUFx2_ASAP7_75t_SL 742716 124470 MX {A eco_window_net6515473 VDD VDD VSS VSS Y eco_window_net6615474}
connect {u_east.u_rx.flit_data\[17\]_reg} D eco_window_net6615474 eco_window_net6515473
net remove eco_window_net6615474 SIGNAL
remove eco_window6815540 BUFx2_ASAP7_75t_SL 748008 144990 MX {A eco_window_net6715475 VDD VDD VSS VSS Y eco_window_net6815476}
connect {u_east.u_rx.flit_data\[60\]_reg} D eco_window_net6815476 eco_window_net6715475
net remove eco_window_net6815476 SIGNAL
remove eco_window7015542 BUFx2_ASAP7_75t_SL 745254 124740 R0 {A eco_window_net6915477 VDD VDD VSS VSS Y eco_window_net7015478}
connect {u_east.u_rx.flit_data\[24\]_reg} D eco_window_net7015478 eco_window_net6915477
net remove eco_window_net7015478 SIGNAL
remove eco_window7215544 BUFx2_ASAP7_75t_SL 746604 126630 MX {A eco_window_net7115479 VDD VDD VSS VSS Y eco_window_net7215480}
connect {u_east.u_rx.flit_data\[13\]_reg} D eco_window_net7215480 eco_window_net7115479
net remove eco_window_net7215480 SIGNAL
remove eco_window7415546 BUFx2_ASAP7_75t_SL 745146 126360 R0 {A eco_window_net7315481 VDD VDD VSS VSS Y eco_window_net7415482}
connect {u_east.u_rx.flit_data\[28\]_reg} D eco_window_net7415482 eco_window_net7315481
net remove eco_window_net7415482 SIGNAL
remove eco_window8015552 BUFx2_ASAP7_75t_SL 744498 127980 R0 {A eco_window_net7915487 VDD VDD VSS VSS Y eco_window_net8015488}
connect {u_east.u_rx.flit_data\[35\]_reg} D eco_window_net8015488 eco_window_net7915487
net remove eco_window_net8015488 SIGNAL
remove eco_window8215554 BUFx2_ASAP7_75t_SL 745578 132030 MX {A eco_window_net8115489 VDD VDD VSS VSS Y eco_window_net8215490}
connect {u_east.u_rx.flit_data\[31\]_reg} D eco_window_net8215490 eco_window_net8115489
net remove eco_window_net8215490 SIGNAL
remove eco_window8515557 BUFx2_ASAP7_75t_SL 745038 129060 R0 {A eco_window_net8415492 VDD VDD VSS VSS Y eco_window_net8515493}
connect {u_east.u_rx.flit_data\[34\]_reg} D eco_window_net8515493 eco_window_net8415492
net remove eco_window_net8515493 SIGNAL
remove eco_window9015562 BUFx2_ASAP7_75t_SL 743742 125010 MX {A eco_window_net8915497 VDD VDD VSS VSS Y eco_window_net9015498}
connect {u_east.u_rx.flit_data\[26\]_reg} D eco_window_net9015498 eco_window_net8915497
net remove eco_window_net9015498 SIGNAL
remove eco_window9215564 BUFx2_ASAP7_75t_SL 744444 126090 MX {A eco_window_net9115499 VDD VDD VSS VSS Y eco_window_net9215500}
connect {u_east.u_rx.flit_data\[25\]_reg} D eco_window_net9215500 eco_window_net9115499
net remove eco_window_net9215500 SIGNAL

# Added cells, each with its new net and the loads it drives
net add net15513 SIGNAL
add hold15577 BUFx2_ASAP7_75t_R 356238 138240 R0 {A _02564_ Y net15513} PLACED TIMING
connect hold12818 A _02564_ net15513
