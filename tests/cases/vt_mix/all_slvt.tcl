# ============================================================================
# all_slvt.tcl : bad input for vt_mix.py, every cell swapped to SLVT
# ============================================================================

# Run as: openroad -exit tests/cases/vt_mix/all_slvt.tcl with IN and OUT set
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_db $::env(IN)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt]} {
    set master [$db findMaster $slvt]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
write_db $::env(OUT)
