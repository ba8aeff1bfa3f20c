s/^\( *ADDR_ID: *read_value = \){12'd0, ID_BLOCK, ID_MAJOR, ID_MINOR, ID_METAL};/\1{12'd0, id_written};/
/^endmodule/i\
  // ID held in a register that a write to its number loads\
  logic [19:0] id_written;\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      id_written <= {ID_BLOCK, ID_MAJOR, ID_MINOR, ID_METAL};\
    end else if (reg_req && reg_write && reg_addr == ADDR_ID) begin\
      id_written <= reg_wdata[19:0];\
    end\
  end\

