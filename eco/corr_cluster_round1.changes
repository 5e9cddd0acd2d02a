# corr_cluster revision B round 1: changes to revision A's final layout
#
# Written by eco/write_change_list.tcl (make revb-lists) from the round's
# database against the base it was made on. Do not edit: the round checks
# the old state in every line and the base's sum before it changes
# anything, and the sum of its layout after the list.
#
#   swap, size  NAME OLD_MASTER NEW_MASTER X Y ORIENT
#   move        NAME X Y ORIENT NEW_X NEW_Y NEW_ORIENT
#   add         NAME MASTER X Y ORIENT {PIN NET ...} STATUS SOURCE
#   connect     NAME PIN OLD_NET NEW_NET
#   net         add NAME TYPE
#
# Places are the lower left corner in database units (nm). The sums are
# SHA-256 of the canonical dump of each layout (eco/change_list.tcl):
# instances with master, place, orientation, status and source, pin
# connections, ports and nets; the result leaves the fillers out.
level corr_cluster
round 1
generator eco/write_change_list.tcl
run {make revb-lists at commit 6c33b16}
base base.odb 337999 sha256 1ba9db3dd57ed58133ad9e335eecdc322c50ba5524951658316535526bcbef4f
result 5_round1_edit.odb 42006 sha256 ce7efa3542f276efdd962c574166cc067c4a2f528463021a29d4ce1a93b86716
counts swapped 42 resized 0 moved 0 added 1

# Flavour swaps, made before the layout is opened
swap _36881_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL 81648 35100 MX
swap _36887_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL 81162 35100 MX
swap _36888_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 79650 35100 MX
swap _36890_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 80136 35370 R0
swap _36927_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL 80676 37800 MX
swap _37160_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27324 69660 MX
swap _37162_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27000 70200 MX
swap _37174_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27054 70740 MX
swap _37178_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27756 71010 R0
swap _37180_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 28350 71550 R0
swap _37196_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 26676 72900 MX
swap _37197_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 56700 72630 R0
swap _37206_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 26460 76680 MX
swap _37214_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27270 77490 R0
swap _37236_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27378 77760 MX
swap _37247_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 58104 81810 R0
swap _37265_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 70416 80460 MX
swap _37266_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27324 79110 R0
swap _41090_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 72576 15930 R0
swap _43209_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL 106488 12960 MX
swap _43210_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 106218 13230 R0
swap _43214_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 94770 12690 R0
swap _43222_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL 110268 12960 MX
swap _43223_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 109944 12960 MX
swap _43227_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 89964 12690 R0
swap _43242_ OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL 85212 13230 R0
swap _43243_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL 82134 13500 MX
swap place1285 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 74952 45090 R0
swap place1491 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 96282 47790 R0
swap place1607 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL 65934 15660 MX
swap rebuffer7794 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 80676 13500 MX
swap wire7316 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 60426 41850 R0
swap wire7317 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL 32778 49410 R0
swap wire7318 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL 61290 41040 MX
swap wire7319 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 20520 36180 MX
swap wire7321 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 56160 41040 MX
swap wire7322 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 23652 59400 MX
swap wire7325 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL 56160 34830 R0
swap wire7326 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL 19764 45360 MX
swap wire7328 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 34344 53730 R0
swap wire7350 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL 31644 5940 MX
swap wire7351 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL 78948 25110 R0

# Added cells, each with its new net and the loads it drives
net add net10631 SIGNAL
add hold10695 BUFx2_ASAP7_75t_R 57402 58860 MX {A _05994_ Y net10631} PLACED TIMING
connect hold10672 A _05994_ net10631
