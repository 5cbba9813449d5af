# Clock insertion delays of one level at one corner (make clock-table CLOCK_LEVEL=top CLOCK_CORNER=SS)

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
if {$level ni {top lane} || $corner ni {SS TT FF}} {
  error "CLOCK_LEVEL must be top or lane and CLOCK_CORNER SS, TT or FF, not '$level' and '$corner'"
}
set_thread_count $::env(CLOCK_THREADS)
source flow/common/procs.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}
puts "clock table: $level at $corner, $::env(CLOCK_ODB), $::env(CLOCK_SPEF)"

# One corner only, because with several corners loaded OpenSTA mixes their
# delays in the arrival properties.
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_ODB)

# A hard block without its view would drop out of the clock pins silently.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[sta::find_instance [$inst getName]] liberty_cell] eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no Liberty view at $corner"
  }
}

read_spef -corner $corner $::env(CLOCK_SPEF)

# every driver with a load annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> unannotated_count listed partial_count]} {
  error "parasitic annotation report not understood"
}
if {$partial_count > 0} {
  error "$partial_count drivers partly annotated by $::env(CLOCK_SPEF)"
}
set listed [split [string trim $listed] "\n"]
if {[llength $listed] != $unannotated_count} {
  error "parasitic annotation report lists [llength $listed] of $unannotated_count unannotated drivers"
}
set unloaded 0
foreach name $listed {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq "" && [get_ports -quiet $name] ne ""} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if {$driver eq ""} {
    error "unannotated driver '$name' not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    error "$name drives a load and has no parasitics in $::env(CLOCK_SPEF)"
  }
  incr unloaded
}
puts "parasitics: every loaded driver annotated, $unloaded drivers without a load"

# Functional mode with the derates set back to 1, so that the figures are
# plain insertion delays. The flag lets the SDC's port budgets count from the
# built tree, as in sign-off.
set ::clock_tree_built 1
read_checked_sdc $::env(CLOCK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# count, mean, earliest and latest of one property
proc arrivals {label pins property} {
  if {[llength $pins] == 0} {
    error "$label: no pins"
  }
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "$label: no $property at [get_full_name $pin]"
    }
    lappend values $value
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
}

proc report_arrivals {label pins} {
  lassign [arrivals $label $pins arrival_max_rise] count mean earliest latest
  puts [format "%s: %d pins, mean %.1f ps, range %.1f to %.1f ps" $label $count $mean $earliest $latest]
  return $mean
}

proc report_slew {label pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "$label: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock slew at %s: at most %.1f ps (%s)" $label $worst $worst_pin]
}

# Register clock pins, flops and memory macros apart. The lane's view makes
# each lane clock pin a register clock pin too, so the lanes are taken out.
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "oleron_lane"} {
    continue
  }
  if {[get_property $cell is_memory]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
set register_pins [concat $flop_pins $macro_pins]
puts [format "register clock pins: %d, %d of flops and %d of macros" [llength $register_pins] \
  [llength $flop_pins] [llength $macro_pins]]
set register_mean [report_arrivals "$level registers" $register_pins]
report_slew "flop clock pins" $flop_pins
if {[llength $macro_pins] > 0} {
  report_slew "macro clock pins" $macro_pins
}

if {$level eq "top"} {
  # lane clock pins and the lead of the top's registers over them
  set lane_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == oleron_lane" *] -filter "name == clk"]
  set lane_mean [report_arrivals "lane clock pins" $lane_pins]
  puts [format "lead over the lane clock pins: %.1f ps" [expr {$register_mean - $lane_mean}]]

  # The clock tree stage sets the lead on early arrivals.
  set early_registers [lindex [arrivals "top registers" $register_pins arrival_min_rise] 1]
  set early_lanes [lindex [arrivals "lane clock pins" $lane_pins arrival_min_rise] 1]
  puts [format "lead on early arrivals: %.1f ps (top registers %.1f ps, lane clock pins %.1f ps)" \
    [expr {$early_registers - $early_lanes}] $early_registers $early_lanes]

  # registers at the link and scan ports
  set port_cells {}
  foreach name [port_registers {clk scan_clk rst_n scan_en scan_mode}] {
    dict set port_cells $name 1
  }
  set port_pins {}
  foreach pin $register_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  report_arrivals "port registers" $port_pins
}
