# The buffer of col_wbuf[0] moved 20 um into the core.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set net [[[ord::get_db_block] findBTerm {col_wbuf[0]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x - [ord::microns_to_dbu 20.0]}] $y
write_def $::env(CASE_OUT)
