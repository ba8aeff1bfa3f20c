// Reset synchroniser with asynchronous assert, synchronous release and scan bypass.
module sch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // These two flops keep their asynchronous clear and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : stages[1];

endmodule
