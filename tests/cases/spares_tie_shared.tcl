# Every spare input of group 12 moved onto one tie net.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set shared [$block findNet spare_g12_tie_0]
foreach net [$block getNets] {
  if {![string match spare_g12_tie_* [$net getName]] || $net eq $shared} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $shared }
  }
}
write_def $::env(CASE_OUT)
