# Top pins from the pin table, placed over the lane columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set um [expr {1.0 / $dbu}]

# read the table
set table [open $::env(TOP_PINS)]
gets $table
set groups {}
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line \t] pin edge group order
  dict lappend groups $group [list $order $pin $edge]
}
close $table

# column spans from the placed lanes
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-3])$} [$inst getName] -> k]} {
    set box [$inst getBBox]
    set column_low($k) [expr {[$box xMin] * $um}]
    set column_high($k) [expr {[$box xMax] * $um}]
  }
}

# Link and test pins are centred over the centre channel, where the clock trunk
# and the sequencer's ports meet the edge.
set centre [expr {($column_high(1) + $column_low(2)) / 2}]
set link_pitch 0.24
set test_pitch 0.96
set link_count [llength [dict get $groups link]]
set link_low [expr {$centre - $link_pitch * ($link_count - 1) / 2}]
set link_high [expr {$centre + $link_pitch * ($link_count - 1) / 2}]

# Data slots of lane k and k+4 share column k, clear of the link group by 1 um.
for {set k 0} {$k < 4} {incr k} {
  set span_low($k) [expr {max($column_low($k) + 1.0, $k == 2 ? $link_high + 1.0 : 0)}]
  set span_high($k) [expr {min($column_high($k) - 1.0, $k == 1 ? $link_low - 1.0 : 1e9)}]
}

proc on_track {x} {
  # M5 tracks start at 0.012 um with a 0.048 um pitch
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc place_row {entries low pitch edges} {
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry order pin edge
    set x [on_track $low]
    set y [dict get $edges $edge]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.5} \
      -force_to_die_boundary
    set low [expr {$low + $pitch}]
  }
}

set edges [dict create north [expr {[$die yMax] * $um}] south [expr {[$die yMin] * $um}]]

for {set k 0} {$k < 4} {incr k} {
  set entries [concat [dict get $groups slot$k] [dict get $groups slot[expr {$k + 4}]]]
  set pitch [expr {($span_high($k) - $span_low($k)) / ([llength $entries] - 1)}]
  place_row $entries $span_low($k) $pitch $edges
  puts [format "column %d: slots %d and %d, %d pins from %.3f to %.3f um" $k $k \
    [expr {$k + 4}] [llength $entries] $span_low($k) $span_high($k)]
}

place_row [dict get $groups link] $link_low $link_pitch $edges
puts [format "link group: %d pins from %.3f to %.3f um" $link_count $link_low $link_high]

set test [dict get $groups test]
set test_low [expr {$centre - $test_pitch * ([llength $test] - 1) / 2}]
place_row $test $test_low $test_pitch $edges
puts [format "test group: %d pins from %.3f um on the south edge" [llength $test] $test_low]
