# ============================================================================
# dangling_hold.tcl : bad input for hold_causes.tcl, a hold buffer with no load
# ============================================================================

# Run as: openroad -exit tests/cases/hold_causes/dangling_hold.tcl with IN and OUT set
read_db $::env(IN)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master hold999999]

# Its input hangs on the net of the first hold buffer, its output on nothing
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || $inst eq $buffer} continue
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  break
}
write_db $::env(OUT)
