# AFTER GLOBAL PLACEMENT
# Chains first, so that the scan port buffers exist when the port buffers are moved, and spares last.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir port_buffers.tcl]
source [file join $flow_dir spares.tcl]
