# One planned group, at (134.32, 14.21) um, taken out of the layout.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g05_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
write_def $::env(CASE_OUT)
