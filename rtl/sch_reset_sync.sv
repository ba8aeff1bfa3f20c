// Reset synchroniser with asynchronous assert, synchronous release and scan bypass.
module sch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,   // to the synchronous resets
  output logic gate_n_out   // to the output gates alone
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

  // SCAN BYPASS
  // Kit cells, so that synthesis cannot fold the clear into the reset logic and leave the raw
  // reset on it with scan_mode at 0. Each gives stages[1] | (scan_mode & rst_n_in), which follows
  // rst_n_in in scan mode because the clear holds stages[1] low while rst_n_in is low.
  // The output gates have a cell of their own, so that they fall without waiting for the reset tree.
  AO21x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B  (stages[1]),
    .Y  (rst_n_out)
  );

  AO21x1_ASAP7_75t_L u_gate_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B  (stages[1]),
    .Y  (gate_n_out)
  );

endmodule
