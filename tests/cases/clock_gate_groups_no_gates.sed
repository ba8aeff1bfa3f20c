/^  ICGx1_ASAP7_75t_L /,/);/d
