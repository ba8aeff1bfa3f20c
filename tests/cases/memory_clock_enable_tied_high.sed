/u_write_gate/,/);/s/(write_enable)/(1'b1)/
