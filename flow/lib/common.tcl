# ============================================================================
# common.tcl : platform, stage settings and flow procedures
# ============================================================================

# This file is sourced by yosys as well as by openroad, so it runs no tool
# command of its own outside a procedure.

# ============================================================================
# Block and run
# ============================================================================

set block        $::env(BLOCK)
set build        $::env(BUILD)
set reports      $build/reports

file mkdir $reports

# ============================================================================
# Platform
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site         asap7sc7p5t

# Corner name, Liberty corner tag and the date stamps of the five families
array set corner_tag {ss SS tt TT ff FF}
set library_families {
  AO      211120 .lib.gz
  INVBUF  220122 .lib.gz
  OA      211120 .lib.gz
  SIMPLE  211120 .lib.gz
  SEQ     220123 .lib
}

# Cell LEF tag of each Vt flavour
array set vt_lef_tag {RVT R LVT L SLVT SL}

# ============================================================================
# Synthesis
# ============================================================================

set synth_vt         RVT
set synth_corner     ss
set abc_target       941
set adder_map        $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver       BUFx2_ASAP7_75t_R
set abc_load         3.898
set plain_flop_area  0.2916
set scan_flop_area   0.3645

# The Q flops have no scan twin, and the fractional drives congest the pins.
set dont_use_cells   {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# ============================================================================
# Implementation
# ============================================================================

set vt_list          {RVT LVT SLVT}
set tie_low          TIELOx1_ASAP7_75t_R
set tie_high         TIEHIx1_ASAP7_75t_R
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
array set scan_twin  {DFFHQNx1 SDFHx1 DFFLQNx1 SDFLx1}
set min_route_layer  M2
set min_clock_layer  M4
set clock_wire_layer M5
set place_density    0.70
set place_corner     ss

# ============================================================================
# Block settings
# ============================================================================

set blackboxes       {}
set synth_libs       {}
set macro_lefs       {}
array set macro_libs {ss {} tt {} ff {}}
set scan_exclude     {}
set held_ports       {}
set scan_chains      8
set scan_core_clock  clk
set scan_ring_clock  ""
set scan_ring_chain  ""
set scan_blocks      ""
set view_tables      0

source flow/$block/setup.tcl

if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set flow_sdc $::env(FLOW_SDC)
}

# ============================================================================
# Procedures
# ============================================================================

# Liberty files of one corner for the given Vt flavours
proc liberty_files {corner vts} {
  set files {}
  set tag $::corner_tag($corner)
  foreach vt $vts {
    foreach {family date extension} $::library_families {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}${extension}
    }
  }
  return $files
}

proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_$::vt_lef_tag($vt)_1x_220121a.lef
  }
  return $files
}

proc read_libraries {corner} {
  suppress_message STA 1212
  foreach file [liberty_files $corner $::vt_list] {
    read_liberty $file
  }
  foreach file $::macro_libs($corner) {
    read_liberty $file
  }
}

proc set_parasitic_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# write_spef puts the time of day into the header, so the *DATE line is
# written empty to keep the SPEF of two runs byte-identical.
proc write_parasitics {file} {
  write_spef $file.part
  set source [open $file.part]
  set target [open $file w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      puts $target {*DATE ""}
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  file delete $file.part
}

# Needs the tracks of the floorplan
proc set_layers {} {
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::min_clock_layer-$::max_route_layer
}

# Every STA warning raised while the SDC is read is an error, so that a
# constraint naming a missing object stops the flow instead of vanishing.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$file matches nothing or is ignored in [llength $warnings] place(s):\n[join $warnings \n]"
  }

}

proc load_stage {odb} {
  read_libraries $::place_corner
  read_db $odb
  read_constraints $::flow_sdc
  set_parasitic_rc
  set_layers
  set_dont_use $::dont_use_cells
}

proc write_stage {odb} {
  write_db $odb.part
  file rename -force $odb.part $odb
}

# Instances whose supply pins are not on a supply net
proc unconnected_supply_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Macros outside the core, off the manufacturing grid, unfixed or overlapping
proc illegal_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [macro_instances]
  set found {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend found "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend found "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend found "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend found "$name overlaps [$other getName]"
      }
    }
  }
  return $found
}

# Stops the stage on an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.
proc check_design {} {
  utl::teeStringBegin
  check_setup -verbose
  set setup [string trim [utl::teeStringEnd]]
  set supply [unconnected_supply_pins]
  set macros [illegal_macros]

  set failures {}
  if {$setup ne ""} {
    lappend failures "check_setup:\n$setup"
  }
  if {[llength $supply]} {
    lappend failures "[llength $supply] supply pins unconnected: [lrange $supply 0 9]"
  }
  if {[llength $macros]} {
    lappend failures "illegal macros:\n[join $macros \n]"
  }
  if {[llength $failures]} {
    error "design check failed\n[join $failures \n]"
  }
  puts "design check: constraints complete, supplies connected, [llength [macro_instances]] macros legal"
}

# Slack, cell count and utilization of a stage, to the log and a report
proc report_stage {stage} {
  set file $::reports/$stage.rpt
  set cells 0
  set taps 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match $::tap_cell [$master getName]]} {
      incr taps
    } else {
      incr cells
    }
  }

  utl::teeFileBegin $file
  puts "stage        $stage"
  puts "cells        $cells"
  puts "taps         $taps"
  puts "macros       [llength [macro_instances]]"
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  utl::teeFileEnd

  utl::redirectFileAppendBegin $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -from [all_inputs] -format end
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -format end
  report_checks -path_delay max -to [all_outputs] -format end
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -fields {fanout capacitance slew} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
}
