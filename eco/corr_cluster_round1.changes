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
run {make revb-lists at commit 984733c with local changes}
base base.odb 337526 sha256 1df44451721c91b6cf6f49f577501da19cbb34f318fca9bc7ced55ad5f545e97
result 5_round1_edit.odb 42344 sha256 72788b2d915a0ff61fbf7103ec095d287873495b3d70dd143305329e03cdeb5e
counts swapped 39 resized 3 moved 2 added 0

# Flavour swaps, made before the layout is opened
swap _36881_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL 81648 35100 MX
swap _36887_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL 81162 35100 MX
swap _36888_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 79650 35100 MX
swap _36890_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 80136 35370 R0
swap _37143_ OA21x2_ASAP7_75t_L OA21x2_ASAP7_75t_SL 78192 39420 MX
swap _37175_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 71172 70200 MX
swap _37184_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 28566 72360 MX
swap _37187_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 27594 73440 MX
swap _37190_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 28026 73170 R0
swap _37204_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 26190 75870 R0
swap _37205_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 56700 76140 MX
swap _37235_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 69390 76680 MX
swap _37244_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 28944 80460 MX
swap _37245_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 59022 80460 MX
swap _37265_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 70416 80460 MX
swap _37270_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 26892 77220 MX
swap _37274_ NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_SL 28512 78030 R0
swap _41090_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 72576 15930 R0
swap _43209_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL 106488 12960 MX
swap _43210_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 106218 13230 R0
swap _43214_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 94770 12690 R0
swap _43229_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL 105570 17280 MX
swap _43230_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 101952 15660 MX
swap _43240_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 101952 13230 R0
swap _43242_ OA222x2_ASAP7_75t_L OA222x2_ASAP7_75t_SL 85212 13230 R0
swap _43243_ OA211x2_ASAP7_75t_L OA211x2_ASAP7_75t_SL 82134 13500 MX
swap place1285 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 74952 45090 R0
swap place1300 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 28782 65880 MX
swap place1491 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 96282 47790 R0
swap place2340 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 72414 27000 MX
swap wire7276 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL 24786 61290 R0
swap wire7277 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 56160 55620 MX
swap wire7279 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 56160 36720 MX
swap wire7280 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 24786 58320 MX
swap wire7284 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 28242 65880 MX
swap wire7285 BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL 60696 30510 R0
swap wire7286 BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL 19440 30510 R0
swap wire7293 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL 27000 8910 R0
swap wire7294 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_SL 74952 28350 R0

# Resized cells
size _38228_ INVx1_ASAP7_75t_SL INVx4_ASAP7_75t_R 75114 30240 MX
size _41169_ OR2x2_ASAP7_75t_L OR2x4_ASAP7_75t_L 72414 16200 MX
size place1607 BUFx5_ASAP7_75t_SL BUFx10_ASAP7_75t_L 65934 15660 MX

# Moved cells
move _38228_ 75114 30240 MX 74898 30240 MX
move _41169_ 72414 16200 MX 72252 16200 MX
