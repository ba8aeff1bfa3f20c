0,/- \(scan_out_buffer[0-9]*\) BUFx4_ASAP7_75t_L /s//- \1 INVx4_ASAP7_75t_L /
