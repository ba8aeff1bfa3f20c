# One spare input taken off its tie net.
foreach lef $::env(CASE_LEFS) { read_lef $lef }
read_def $::env(CASE_DEF)
set inst [[ord::get_db_block] findInst spare_g12_nand2_0]
[$inst findITerm B] disconnect
write_def $::env(CASE_OUT)
