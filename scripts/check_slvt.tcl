# SLVT share per level
#
# Run as: SLVT_INPUTS="build/corr_cluster/6_final.odb ..." openroad -no_init -no_splash -exit scripts/check_slvt.tcl
#     or: tclsh scripts/check_slvt.tcl build/lanes/3/1_synth.v ...   (netlists only)
# Each input is one level, an OpenDB database or a flat gate-level netlist.
#
# The share counts instances of ASAP7 standard cells. Tap, filler and decap
# cells (LEF class CORE WELLTAP or CORE SPACER) are left out of both counts,
# because they carry no logic and their number follows the core area, so
# counting them would dilute the share. Macros and cluster blocks belong to
# no standard-cell count. Physical cells are still listed, with their SLVT part.
#
# Seen to fail: a copy of build/lanes/3/1_synth.v with every _L master renamed
# _SL (build/checks/slvt_bad.v) fails with its share, and a missing input
# fails as "does not exist".

set limit_pct 28.0
set failures 0
set worst_pct -1.0
set worst_input ""

proc fail {text} {
  global failures
  incr failures
  puts "  error: $text"
}

# Sort one master into logic, physical or other, and its threshold voltage
proc classify {master type} {
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
    return [list other -]
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return [list physical $vt]
  }
  return [list logic $vt]
}

# Count masters in a flat netlist, one statement at a time
proc count_netlist {path masters_var} {
  upvar $masters_var masters
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel

  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\(\*.*?\*\)} $text " " text
  regsub -all {//[^\n]*} $text " " text

  set modules {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set statement [string trim $rest]
    }
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> name]} {
      lappend modules $name
      continue
    }
    if {[regexp {^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\M} $statement]} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\]\s*)?\(} \
           $statement -> master]} {
      dict incr masters $master
      continue
    }
    return [list error "unparsed statement: [string range $statement 0 120]"]
  }
  if {[llength $modules] != 1} {
    return [list error "expected one flat module, found [llength $modules]: $modules"]
  }
  return [list ok [lindex $modules 0]]
}

# Count masters in a database
proc count_database {path masters_var types_var} {
  upvar $masters_var masters
  upvar $types_var types
  if {[info commands odb::dbDatabase_create] eq ""} {
    return [list error "a database needs openroad, not plain tclsh"]
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    return [list error "read_db failed: $message"]
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    return [list error "the database holds no design"]
  }
  set block [$chip getBlock]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr masters $name
    dict set types $name [$master getType]
  }
  set name [$block getName]
  odb::dbDatabase_destroy $db
  return [list ok $name]
}

# Read the inputs
if {[llength $argv] > 0} {
  set inputs $argv
} elseif {[info exists ::env(SLVT_INPUTS)]} {
  set inputs $::env(SLVT_INPUTS)
} else {
  set inputs {}
}
if {[llength $inputs] == 0} {
  fail "no input given (arguments or SLVT_INPUTS)"
}

foreach input $inputs {
  puts "reading $input"
  if {![file exists $input]} {
    fail "$input does not exist"
    continue
  }
  set masters [dict create]
  set types [dict create]
  if {[string match *.odb $input]} {
    set result [count_database $input masters types]
  } elseif {[regexp {\.v(\.gz)?$} $input]} {
    set result [count_netlist $input masters]
  } else {
    set result [list error "not an .odb, .v or .v.gz file"]
  }
  if {[lindex $result 0] ne "ok"} {
    fail "$input: [lindex $result 1]"
    continue
  }
  set level [lindex $result 1]

  # Sum the instances by class and threshold voltage
  set count [dict create logic 0 logic_SL 0 physical 0 physical_SL 0 other 0]
  set others {}
  dict for {master instances} $masters {
    set type [expr {[dict exists $types $master] ? [dict get $types $master] : ""}]
    lassign [classify $master $type] class vt
    dict incr count $class $instances
    if {$vt eq "SL"} {
      dict incr count ${class}_SL $instances
    }
    if {$class eq "other"} {
      dict incr others $master $instances
    }
  }

  set logic [dict get $count logic]
  set slvt [dict get $count logic_SL]
  puts [format "  level %s: %d standard cells, %d SLVT" $level $logic $slvt]
  puts [format "  left out: %d tap, filler and decap cells (%d SLVT), %d other instances %s" \
          [dict get $count physical] [dict get $count physical_SL] [dict get $count other] $others]
  if {$logic == 0} {
    fail "$input: no standard cell found"
    continue
  }
  set share [expr {100.0 * $slvt / $logic}]
  puts [format "  SLVT share %.2f%% (limit %.0f%%)" $share $limit_pct]
  if {$share > $worst_pct} {
    set worst_pct $share
    set worst_input $input
  }
  if {$share > $limit_pct} {
    fail [format "%s: SLVT share %.2f%% of %d standard cells, over %.0f%%" $input $share $logic $limit_pct]
  }
}

if {$failures > 0} {
  set worst [expr {$worst_pct < 0.0 ? "none measured" : [format "%.2f%%" $worst_pct]}]
  puts [format "FAIL check-slvt: %d of %d inputs failed, worst SLVT share %s, limit %.0f%%" \
          $failures [llength $inputs] $worst $limit_pct]
  exit 1
}
puts [format "PASS check-slvt: worst SLVT share %.2f%% (%s), limit %.0f%%" $worst_pct $worst_input $limit_pct]
exit 0
