# A used spare with one input left on its tie net: the AO22 of bit 0 keeps B1 tied low.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set iterm [[$block findInst spare_g22_ao22_0] findITerm B1]
$iterm disconnect
$iterm connect [$block findNet spare_g22_tie_complex]
write_def $::env(CASE_OUT)
