s/^\(    - PHY_EDGE_ROW_0_2_[A-Za-z]*_[0-9]* \)TAPCELL_ASAP7_75t_L /\1FILLERxp5_ASAP7_75t_L /
