/^  DFF[A-Z]*x[0-9]*_ASAP7_75t_L /,/);/d
