# ============================================================================
# synth.tcl : hierarchical synthesis to ASAP7 cells
# ============================================================================

yosys -import
source flow/lib/common.tcl

# ============================================================================
# Read
# ============================================================================

set libraries [liberty_files $synth_corner $synth_vt]
foreach file [concat $libraries $synth_libs] {
  read_liberty -lib $file
}

set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions -f $rtl_list]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args
hierarchy -check -top $design

# ============================================================================
# Generic synthesis
# ============================================================================

# ABC maps once, at the end, against the core period. The platform's
# full-adder map is not used because its FAx1 chains are slow at SS.
synth -top $design -noabc -extra-map $adder_map
opt -purge
yosys rename -wire

# ============================================================================
# Mapping
# ============================================================================

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $libraries {
  lappend liberty_args -liberty $file
}

dfflibmap -liberty [lsearch -inline $libraries *SEQ*] {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
abc -D $abc_target {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $abc_driver A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# ============================================================================
# Report
# ============================================================================

tee -q -o $reports/synth_stat.txt stat -top $design {*}$liberty_args
tee -q -o $build/synth_stat.json stat -json -top $design {*}$liberty_args

package require json
# The Liberty reader's notes come ahead of the JSON in the captured text
set channel [open $build/synth_stat.json]
set text [read $channel]
close $channel
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set total [dict get $stat design]

set flops 0
set gates 0
dict for {type count} [dict get $total num_cells_by_type] {
  if {[regexp {^(DFF|SDF)} $type]} { incr flops $count }
  if {[regexp {^ICG} $type]} { incr gates $count }
}
set cells [dict get $total num_cells]
set area [dict get $total area]
set scan_area [expr {$area + $flops * ($scan_flop_area - $plain_flop_area)}]

set channel [open $reports/synth_summary.txt w]
puts $channel [format "%-26s %s" design $design]
puts $channel [format "%-26s %d" cells $cells]
puts $channel [format "%-26s %d" flops $flops]
puts $channel [format "%-26s %d" "clock gates" $gates]
puts $channel [format "%-26s %.1f" "cell area um2" $area]
puts $channel [format "%-26s %.1f" "area with scan flops um2" $scan_area]
close $channel
log [exec cat $reports/synth_summary.txt]
