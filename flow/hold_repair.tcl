# HOLD REPAIR
# Hold is padded with the kit's two slowest delay cells alone, which layout otherwise never uses. Buffers
# gave one cell for about every 10 ps, and on the smaller outline the hold cells outnumbered release
# 2.0.1's by a third.
set hold_cells [get_lib_cells {HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set buffer_cells [get_lib_cells BUF*]
unset_dont_use $hold_cells
set_dont_use $buffer_cells
