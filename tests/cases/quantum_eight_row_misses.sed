s/localparam int QUANTUM_ROW_MISSES = 6;/localparam int QUANTUM_ROW_MISSES = 8;/
