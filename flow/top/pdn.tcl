# oleron_vpu power grid: rails in the strip and channels, M7 onto the lanes, M8 and M9 to the bumps,
# with the straps of flow/top/straps.tcl

source flow/common/setup.tcl
read_db [stage_path floorplan.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, and the grid's own checks stop
# on that (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# rails and straps of the strip and channels; the M9 straps are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0

# Bumps: VDD at (12.5 + 50i, 12.5 + 50j) um and VSS at (37.5 + 50i, 37.5 + 50j)
# um, each rail on a 50 um pitch, with every 16 um pad inside the die. This
# offset gives both rails five rows (at 25 and 50 um VSS got four, and 3.75%
# of drop against VDD's 2.78%). Four M9 straps of a net run under each pad,
# and the pad feeds each of them at four points along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bump_pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
set strap_width 2.0
set strap_offsets {-6.0 -2.0 2.0 6.0}
set points {}
set table [open [stage_path bumps.tsv] w]
puts $table "net\tbump\tbump_x\tbump_y\tlayer\tx\ty"
foreach {net start} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
  set count 0
  for {set bump_y $start} {$bump_y + $pad / 2 <= $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
    for {set bump_x $start} {$bump_x + $pad / 2 <= $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
      foreach dx $strap_offsets {
        foreach dy $strap_offsets {
          set x [expr {$bump_x + $dx}]
          set y [expr {$bump_y + $dy}]
          lappend points [list $net M9 $x $y]
          puts $table [format "%s\t%s_%d\t%g\t%g\tM9\t%.2f\t%.2f" $net $net $count $bump_x $bump_y $x $y]
        }
      }
      incr count
    }
  }
  puts "bumps: $count $net"
}
close $table

# M9 straps run in fours under the bump columns of their net, 2 um wide (the
# deck's widest) on a 4 um pitch, so that every pad covers four straps of its
# own net. The offset places the first strap's centre.
foreach {net column} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
  set offset [expr {fmod($column + [lindex $strap_offsets 0] - $core_x + 10 * $bump_pitch, $bump_pitch)}]
  add_pdn_stripe -grid core -layer M9 -nets [list $net $net $net $net] -width $strap_width \
    -spacing [expr {4.0 - $strap_width}] -pitch $bump_pitch -offset $offset
}

# vias; the cut pitches keep V6 and V8 to the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins take the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(MACROS)
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
source flow/top/straps.tcl
check_supplies {VDD VSS}

# Every bump point must sit on an M9 strap of its own net.
set missing 0
foreach point $points {
  lassign $point net layer x y
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] \
            && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  if {!$found} {
    puts "bump point $net ($x, $y) is on no $layer strap of its net"
    incr missing
  }
}
if {$missing} {
  error "$missing bump points miss their straps"
}
puts "pdn: [llength $points] bump points on their M9 straps"

# The same points as signoff's power sources
set sources [open [stage_path power_sources.toml] w]
puts $sources "# Bump feed points of the top's grid, written by flow/top/pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point $points {
    lassign $point point_net layer x y
    if {$point_net eq $net} {
      lappend entries [format {["%s", %.2f, %.2f]} $layer $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $entries {, }]\]"
}
close $sources

save_stage pdn
