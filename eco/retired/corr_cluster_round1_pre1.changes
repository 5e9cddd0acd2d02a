# corr_cluster revision B round 1: changes to revision A's final layout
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
level corr_cluster
round 1
generator eco/write_change_list.tcl
run {make revb-lists at commit 386228c on run pre1's revision A layouts (built at commit 89f554d)}
base base.odb 343844 sha256 f5ee7d4fc121b0b60795ee61cf799d6cff7cd2c8687dc1c2ca802d9a5a97a74c
result 5_round1_edit.odb 40983 sha256 fd7e7fb69987199aee3f66a7c5a5170494a119c88ce4494fb95996ca42afb6e2
counts swapped 12 resized 4 moved 2 removed 0 added 2

# Flavour swaps, made before the layout is opened
swap _26499_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL 101034 32400 MX
swap _26500_ AND3x1_ASAP7_75t_L AND3x1_ASAP7_75t_SL 103302 32400 MX
swap _41598_ NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_SL 96228 22410 R0
swap _43720_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL 139104 13770 R0
swap _43721_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 138726 13770 R0
swap _43725_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 128952 11340 MX
swap _43747_ OA22x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL 140562 16740 MX
swap _43748_ AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_SL 138996 16470 R0
swap _43752_ AND4x1_ASAP7_75t_L AND4x1_ASAP7_75t_SL 131274 16740 MX
swap place1502 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL 80676 49950 R0
swap place1507 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL 80730 61830 R0
swap place1591 BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL 96390 22140 MX

# Resized cells
size _38637_ INVx1_ASAP7_75t_L INVx3_ASAP7_75t_R 93474 27810 R0
size _41752_ NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_R 94176 22140 MX
size place1589 BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L 124038 12960 MX
size place1595 BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L 97308 20520 MX

# Moved cells
move _38637_ 93474 27810 R0 93312 28080 MX
move place1589 124038 12960 MX 123876 12960 MX

# Added cells, each with its new net and the loads it drives
net add net9595 SIGNAL
add hold9659 BUFx2_ASAP7_75t_R 34290 40500 MX {A _03691_ Y net9595} PLACED TIMING
connect _36324_ A _03691_ net9595
net add net9596 SIGNAL
add hold9660 BUFx2_ASAP7_75t_R 31428 40230 R0 {A {store_data\[40\]} Y net9596} PLACED TIMING
connect place1714 A {store_data\[40\]} net9596
