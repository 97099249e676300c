# ============================================================================
# finish.tcl : final database, DEF, netlist, GDS and extracted timing
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block/clock.tcl
load_corners $build/5_3_eco.odb 1

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Extraction drops the router's patches, so everything is written first
global_connect
check_design
write_stage $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the DEF with the LEFs that the platform's .lyt names, and
# resolves relative paths from the DEF's folder, so the copy names them by
# absolute path. Cells stay instances of the kit's own GDS.
set lefs [concat [list $tech_lef] [cell_lefs $vt_list] $macro_lefs]
set entries {}
foreach file $lefs {
  append entries "<lef-files>[file normalize $file]</lef-files>"
}
set channel [open $platform_dir/KLayout/asap7.lyt]
set text [read $channel]
close $channel
regsub {<lef-files>.*?</lef-files>} $text $entries text
set channel [open $build/6_final.lyt w]
puts -nonewline $channel $text
close $channel

set cell_gds {}
foreach vt $vt_list {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_$vt_lef_tag($vt)_220121a.gds
}

# Hardened blocks come in as their own GDS. A macro that has no layout, such
# as the SRAM, stays an empty cell, and only the masters named in the block's
# setup may do so.
set allow_empty ""
if {[info exists macro_gds]} {
  lappend cell_gds {*}$macro_gds
  set allow_empty $gds_allow_empty
}

exec env GDS_ALLOW_EMPTY=$allow_empty klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/6_final.def \
  -rd in_files=$cell_gds \
  -rd seal_file= \
  -rd out_file=$build/6_final.part.gds \
  -rd tech_file=$build/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# KLayout stamps the time into the library and every structure header. The
# dates are cleared, because the top's finish stage hashes the tile's GDS
# and would otherwise run again after every rebuild of an unchanged tile.
set channel [open $build/6_final.part.gds r+]
fconfigure $channel -translation binary
set stream [read $channel]
set offset 0
set cleared 0
while {1} {
  if {[binary scan $stream @${offset}Sucu length type] != 2 || $length < 4} {
    error "6_final.part.gds: no record at byte $offset"
  }
  if {$type == 4} break
  if {$type in {1 5} && $length == 28} {
    seek $channel [expr {$offset + 4}]
    puts -nonewline $channel [binary format x24]
    incr cleared
  }
  incr offset $length
}
close $channel
puts "gds: dates cleared in $cleared headers"
file rename -force $build/6_final.part.gds $build/6_final.gds

# ============================================================================
# Extracted timing
# ============================================================================

# Each corner reads the SPEF on its own, so that both are annotated
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
budgets_on_parasitics

report_tree 6_final
report_corners 6_final
report_stage 6_final
