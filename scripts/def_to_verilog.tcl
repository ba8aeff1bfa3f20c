# Writes the netlist of a placed or routed DEF, without the physical-only cells.
foreach lef $::env(EQUIV_LEFS) { read_lef $lef }
read_def $::env(EQUIV_DEF)

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_VERILOG)
