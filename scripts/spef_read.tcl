# ============================================================================
# spef_read.tcl : read a SPEF and stop on any warning
# ============================================================================

# OpenSTA skips a SPEF line whose pin or net the netlist does not hold,
# with a warning, and that wire then drops out of every arrival and slew.
# Build B of run R29 gave its lockup nets the names of their flops, and its
# clock report read the top's SPEF with 2,030 such warnings and still
# printed its tables. The project's reports that read a routed SPEF call
# this procedure instead of read_spef.
proc read_spef_strict {args} {
  set file [lindex $args end]
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $file: $message"
  }
  set warnings [regexp -all -inline -line {^(?:\[WARNING STA-\d+\]|Warning \d+:).*$} $log]
  if {[llength $warnings]} {
    error "reading $file: [llength $warnings] warning(s); [join [lrange $warnings 0 2] {; }]"
  }
}
