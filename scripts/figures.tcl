# SLVT share of the cells of each level and of the whole design

set slvt_limit 32.0
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "figures: $failures failed"
    exit 1
  }
  puts "figures: all passed"
  exit 0
}

proc read_block {path} {
  if {![file readable $path]} {
    result 0 "database $path cannot be read"
    finish
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    result 0 "database $path cannot be read: $message"
    finish
  }
  return [[$db getChip] getBlock]
}

# For the check's own test: every LVT cell that has an SLVT twin of the
# same footprint takes it, in memory only.
proc make_slvt_heavy {block} {
  set db [[$block getChip] getDb]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  puts "bad input: $swapped LVT cells of [$block getName] swapped to SLVT"
}

# Logic cells by threshold voltage. Fill, decaps, taps, end caps and
# antenna diodes are physical only and do not count, and blocks (the
# register files, and the lanes at the top) are counted at their own level.
proc count_cells {block} {
  set counts [dict create cells 0 SL 0 L 0 R 0 blocks {} unknown {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      dict lappend counts blocks [$master getName]
      continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict lappend counts unknown [$master getName]
    }
  }
  return $counts
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

proc report_level {name counts} {
  global slvt_limit
  set unknown [lsort -unique [dict get $counts unknown]]
  result [expr {[llength $unknown] == 0 && [dict get $counts cells] > 0}] \
    "$name: [dict get $counts cells] cells, Vt read from every master name[expr {[llength $unknown] ? " except [lrange $unknown 0 4]" : ""}]"
  set percent [share [dict get $counts SL] [dict get $counts cells]]
  result [expr {$percent <= $slvt_limit}] [format "%s: SLVT %d of %d cells, %.1f%% (at most %.0f%%), LVT %d, RVT %d" \
    $name [dict get $counts SL] [dict get $counts cells] $percent $slvt_limit [dict get $counts L] [dict get $counts R]]
}

set bad [expr {[info exists ::env(FIGURES_BAD)] && $::env(FIGURES_BAD) eq "slvt"}]

# lane
set lane_block [read_block $::env(FIGURES_LANE_ODB)]
if {$bad} {
  make_slvt_heavy $lane_block
}
set lane [count_cells $lane_block]
report_level "lane ($::env(FIGURES_LANE_ODB))" $lane
if {![info exists ::env(FIGURES_TOP_ODB)] || $::env(FIGURES_TOP_ODB) eq ""} {
  finish
}

# top and the whole design, each lane instance counted with the lane's cells
set top_block [read_block $::env(FIGURES_TOP_ODB)]
set top [count_cells $top_block]
report_level "top's own ($::env(FIGURES_TOP_ODB))" $top
set lanes [llength [lsearch -all [dict get $top blocks] oleron_lane]]
set others [lsearch -all -inline -not [dict get $top blocks] oleron_lane]
result [expr {$lanes == 8 && [llength $others] == 0}] \
  "top holds $lanes lanes[expr {[llength $others] ? " and the blocks [lsort -unique $others]" : ""}] (8 lanes)"
set cells [expr {$lanes * [dict get $lane cells] + [dict get $top cells]}]
set slvt [expr {$lanes * [dict get $lane SL] + [dict get $top SL]}]
set percent [share $slvt $cells]
result [expr {$percent <= $slvt_limit}] [format "whole design: SLVT %d of %d cells, %.1f%% (at most %.0f%%)" \
  $slvt $cells $percent $slvt_limit]
finish
