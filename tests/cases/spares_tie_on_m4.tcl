# One spare tie net routed again on M4.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set net [$block findNet spare_g12_tie_0]
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }

set box [[$block findInst spare_g12_tie_low_0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint [expr {[$box xMin] - 1000}] $y
$encoder addPoint [expr {[$box xMax] + 1000}] $y
$encoder end
write_def $::env(CASE_OUT)
