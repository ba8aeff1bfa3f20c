# Spares that the patch list does not take, connected: the AO22 of group 25 gets id_hit on A1, and the
# XOR2 of group 25 drives id_hit beside the patch's NOR2.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set iterm [[$block findInst spare_g25_ao22_0] findITerm A1]
$iterm disconnect
$iterm connect [$block findNet id_hit]
[[$block findInst spare_g25_xor2_0] findITerm Y] connect [$block findNet id_hit]
write_def $::env(CASE_OUT)
