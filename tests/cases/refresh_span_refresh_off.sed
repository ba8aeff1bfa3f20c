s/s\.t_refi = 4073;/s.t_refi = 0;/
