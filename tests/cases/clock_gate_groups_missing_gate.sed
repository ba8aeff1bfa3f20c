/^ACTIVITY gate .*\.u_shadow\.u_shadow_gate /d
