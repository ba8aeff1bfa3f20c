# The group at (68.04, 95.60) um moved 152 sites east, onto the other register port site.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set shift [expr {152 * [ord::microns_to_dbu 0.054]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g28_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}
write_def $::env(CASE_OUT)
