s/s\.t_refi = 3033;/s.t_refi = 3120;/
