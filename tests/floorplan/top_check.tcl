# oleron_vpu floorplan targets on a floorplanned or placed database

set odb $::env(CHECK_ODB)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um [expr {1.0 / $dbu}]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# aspect ratio, about 2:1
set die [$block getDieArea]
set width [expr {[$die dx] * $um}]
set height [expr {[$die dy] * $um}]
set aspect [expr {$width / $height}]
verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
  [format "outline %.3f x %.3f um, aspect %.2f:1 (1.8 to 2.2)" $width $height $aspect]

# lanes by column k mod 4 and row k div 4, unturned
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^u_lane([0-7])$} [$inst getName] -> k]} {
      dict set lanes $k $inst
    } else {
      verdict 0 "hardened block [$inst getName] is no lane"
    }
  }
}
verdict [expr {[dict size $lanes] == 8}] "[dict size $lanes] lanes u_lane0 to u_lane7"
for {set k 0} {$k < 8 && [dict size $lanes] == 8} {incr k} {
  set box [[dict get $lanes $k] getBBox]
  set column [expr {$k % 4}]
  set row [expr {$k / 4}]
  set west 0
  set south 0
  dict for {j other} $lanes {
    set them [$other getBBox]
    if {[$them xMax] <= [$box xMin] && abs([$them yMin] - [$box yMin]) < $dbu} { incr west }
    if {[$them yMax] <= [$box yMin] && abs([$them xMin] - [$box xMin]) < $dbu} { incr south }
  }
  set status [[dict get $lanes $k] getPlacementStatus]
  set orient [[dict get $lanes $k] getOrient]
  verdict [expr {$west == $column && $south == 1 - $row && $orient eq "R0" \
      && $status in {FIRM LOCKED}}] \
    "u_lane$k in column $column, row $row ($west lanes west, $south south, $orient, $status)"
}

# channels of at most 12 um between neighbours
if {[dict size $lanes] == 8} {
  foreach {a b} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set gap [expr {([[[dict get $lanes $b] getBBox] xMin] - [[[dict get $lanes $a] getBBox] xMax]) * $um}]
    verdict [expr {$gap > 0 && $gap <= 12.0}] [format "channel u_lane%d to u_lane%d: %.3f um" $a $b $gap]
  }
  foreach column {0 1 2 3} {
    set south [[dict get $lanes [expr {$column + 4}]] getBBox]
    set north [[dict get $lanes $column] getBBox]
    set gap [expr {([$north yMin] - [$south yMax]) * $um}]
    verdict [expr {$gap > 0 && $gap <= 12.0}] [format "row channel in column %d: %.3f um" $column $gap]
  }
}

# pin sides and order from the pin table
set table [open $::env(TOP_PINS)]
gets $table
set rows {}
while {[gets $table line] >= 0} {
  if {$line eq ""} continue
  lappend rows [split $line \t]
}
close $table
set wrong_side {}
set placed {}
foreach row $rows {
  lassign $row pin edge group order
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    lappend wrong_side "$pin (no such port)"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 * $um}]
  switch $edge {
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
    south {set ok [expr {[$box yMin] == [$die yMin]}]}
    default {set ok 0}
  }
  set layer [[$box getTechLayer] getName]
  if {!$ok || $layer ne "M5"} {
    lappend wrong_side "$pin ($layer)"
  }
  dict lappend placed $edge [list $order $x $pin $group]
}
verdict [expr {[llength $wrong_side] == 0}] \
  "[llength $rows] pins on their table edge on M5[expr {[llength $wrong_side] ? ": not [lrange $wrong_side 0 9]" : ""}]"
set signal_ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {[PG]*}]]
verdict [expr {[llength $rows] == $signal_ports}] \
  "the table lists every signal port ([llength $rows] of $signal_ports)"

dict for {edge entries} $placed {
  set by_order [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 2}]
  set by_place [lmap entry [lsort -real -index 1 $entries] {lindex $entry 2}]
  verdict [expr {$by_order eq $by_place}] "$edge pins run west to east in table order"
}

# data slots over their lanes' column, clock and scan at the south middle
if {[dict size $lanes] == 8} {
  set outside {}
  foreach entry [dict get $placed north] {
    lassign $entry order x pin group
    if {![regexp {^slot([0-7])$} $group -> k]} continue
    set box [[dict get $lanes [expr {$k % 4}]] getBBox]
    if {$x < [$box xMin] * $um || $x > [$box xMax] * $um} {
      lappend outside $pin
    }
  }
  verdict [expr {[llength $outside] == 0}] \
    "load and store slots over column k mod 4[expr {[llength $outside] ? ": not [lrange $outside 0 9]" : ""}]"
  set centre [expr {([[[dict get $lanes 1] getBBox] xMax] + [[[dict get $lanes 2] getBBox] xMin]) / 2.0 * $um}]
  foreach pin {clk scan_clk rst_n scan_mode scan_en} {
    foreach entry [dict get $placed south] {
      if {[lindex $entry 2] eq $pin} {
        set off [expr {abs([lindex $entry 1] - $centre)}]
        verdict [expr {$off <= 25.0}] [format "%s on the south edge %.1f um from the middle" $pin $off]
      }
    }
  }
}

# scan: chain k from scan_in[k] into the top's flops, through a lockup latch
# into lane k div 2's chain k mod 2, and out of it to scan_out[k]. Repair
# buffers on the way are walked through.
proc reached {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set onward [[$inst findITerm Y] getNet]
      if {$onward ne "NULL"} {
        lappend found {*}[reached $onward]
      }
    } else {
      lappend found "[[$inst getMaster] getName] [[$iterm getMTerm] getName]"
    }
  }
  return $found
}

if {[dict size $lanes] == 8} {
  set stitched 0
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set lane [dict get $lanes [expr {$chain / 2}]]
    set bit [expr {$chain % 2}]
    set into [reached [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {[lsearch -glob $into "SDFH* SI"] >= 0} {
      incr stitched
    }
    set lane_in [[$lane findITerm "scan_in\[$bit\]"] getNet]
    set latched 0
    foreach iterm [$lane_in getITerms] {
      if {[$iterm isOutputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        set latched 1
      }
    }
    set out [reached [[$lane findITerm "scan_out\[$bit\]"] getNet]]
    if {[lsearch -glob $into "SDFH* SI"] < 0 || !$latched || "port scan_out\[$chain\]" ni $out} {
      lappend broken $chain
    }
  }
  if {$stitched == 0} {
    puts "skip: scan chains are not stitched yet"
  } else {
    verdict [expr {[llength $broken] == 0}] \
      "16 chains through the top's flops, a lockup latch and their lane[expr {[llength $broken] ? ": not $broken" : ""}]"
  }
}

# routing layers: signals up to M7, M8 and M9 for the grid alone
set config [open flow/top/config.mk]
set settings [read $config]
close $config
set top_layer ""
regexp -line {^TOP_MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer
verdict [expr {$top_layer eq "M7"}] "flow routes signals up to $top_layer (M7)"
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {
      expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
    if {$layer in {M8 M9}} {
      lappend high [$net getName]
    }
  }
}
verdict [expr {[llength $high] == 0}] "no signal wire on M8 or M9"

if {$failures} {
  puts "top floorplan: $failures target(s) missed in $odb"
  exit 1
}
puts "top floorplan: every target met in $odb"
