# Synthesis at the slow corner, flat, for any level of the design
yosys -import

set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
set slow_libs $::env(SLOW_LIB_FILES)
set macro_libs $::env(MACRO_LIBS)

set lib_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

# sources
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach macro $::env(MACROS) {
  lappend slang_args --blackboxed-module $macro
}
foreach param [split [string trim [expr {[info exists ::env(TOP_PARAMS)] ? $::env(TOP_PARAMS) : ""}]]] {
  if {$param ne ""} {
    lappend slang_args -G $param
  }
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design

# Only the top sets KEEP_REGISTERS, so the lane netlist is unchanged. Arrays
# are mapped one word to a row before synth can widen them, and the flops are
# kept so that opt_merge cannot fold duplicates. Every flop then keeps the
# name of its RTL register for the comparison against the RTL.
if {[info exists ::env(KEEP_REGISTERS)]} {
  yosys proc
  memory_collect
  memory_map
  setattr -set keep 1 {t:$dff}
}

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $kogge_stone
chformal -remove
renames -wire
opt -purge

# The kit's adder map is left out on purpose: ABC maps the adders
# faster from the Kogge-Stone carry network above.
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(BUFFER_CELL)"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD_PS) \
  -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
insbuf -buf $::env(BUFFER_CELL) A Y

# reports and netlist
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
