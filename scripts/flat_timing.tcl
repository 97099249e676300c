# ============================================================================
# flat_timing.tcl : flat timing of one mode at one corner
# ============================================================================

# Run by scripts/flat_timing.sh in sta, from the top of the repository, with
# LEVEL, MODE and CORNER set, and BLOCK and BUILD for the flow library.
set check flat_timing
source scripts/flat_design.tcl

# ============================================================================
# Timing
# ============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set reference {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend reference [format "%s mean %.1f ps, nearest %s" $clock [mean_clock_arrival $clock] $pin]
  }
}

# ============================================================================
# Reports
# ============================================================================

set report $reports/$session.rpt
sta::redirect_file_begin $report
puts "level        $level"
puts "mode         $mode"
puts "corner       $corner"
puts "netlists     [join $netlists { }]"
puts "constraints  $sdc"
puts "leaf cells   $cells"
puts "tiles        [llength $tiles]"
puts "unannotated  $unannotated_count"
puts "reference    [join $reference {; }]"
puts [format "setup wns    %.1f" $setup_wns]
puts [format "setup tns    %.1f" $setup_tns]
puts [format "hold wns     %.1f" $hold_wns]
puts [format "hold tns     %.1f" $hold_tns]
puts ""
puts "Unannotated nets, by driver"
foreach name [lrange $unannotated 0 199] {
  puts "  $name"
}
puts "Nets without loads and without parasitics, by driver"
foreach name [lrange $unloaded 0 199] {
  puts "  $name"
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# Paths across the tile boundary, which only the flat timing sees whole
if {[llength $tiles]} {
  set boundary [get_pins -of_objects [get_cells $tiles]]
  puts "Paths through the tile boundary"
  report_checks -path_delay max -through $boundary -group_path_count 5 -format end
  report_checks -path_delay min -through $boundary -group_path_count 5 -format end
  report_checks -path_delay max -through $boundary -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -through $boundary -fields {fanout capacitance slew} -digits 1
}
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# ============================================================================
# Result
# ============================================================================

set failures {}
if {$unannotated_count} {
  lappend failures "$unannotated_count unannotated net(s), first [join [lrange $unannotated 0 4] {, }]"
}
if {$setup_wns < 0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
# Hold inside a tile reads 4 to 6 ps worse flat than in the tile's own
# timing, so a tile hold margin below 6 ps can fail here alone.
if {$hold_wns < 0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}
set status [expr {[llength $failures] ? "FAIL" : "pass"}]

# The wrapper reads this file for its table, and a session that stops
# early leaves none behind.
set channel [open $reports/$session.result w]
puts $channel [format "%s %s %.1f %.1f %.1f %.1f %d %d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated_count [expr {[clock seconds] - $started}] $status]
close $channel

puts [format "flat_timing: %s setup %.1f / %.1f, hold %.1f / %.1f, %d unannotated, %d s" $session \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated_count [expr {[clock seconds] - $started}]]
puts "flat_timing: $session reference [join $reference {; }]"
if {[llength $failures]} {
  fail [join $failures {, }]
}
puts "flat_timing: $session pass"
