// Reset synchroniser with asynchronous assert, synchronous release and scan bypass.
module sch_reset_sync #(
  parameter int GATES = 1,            // output gate groups
  parameter bit OUTPUT_STAGES = 1'b0  // a stage of its own for each group
) (
  input  logic             clk,
  input  logic             rst_n_in,
  input  logic             scan_mode,
  output logic             rst_n_out,   // to the synchronous resets
  output logic [GATES-1:0] gate_n_out   // to the output gates alone
);

  logic [1:0]       stages;
  logic [GATES-1:0] gate_stages;

  // These two flops keep their asynchronous clear and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // OUTPUT STAGES
  // One flop for each output group, placed by its pins, so that the release does not cross the block
  // within a cycle. It releases one cycle after the last stage, while the registers that it gates still
  // hold their reset values. Like the stages above it has the asynchronous clear and no scan.
  if (OUTPUT_STAGES) begin : g_staged
    logic [GATES-1:0] output_stages;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        output_stages <= '0;
      end else begin
        output_stages <= {GATES{stages[1]}};
      end
    end

    assign gate_stages = output_stages;
  end else begin : g_unstaged
    assign gate_stages = {GATES{stages[1]}};
  end

  // SCAN BYPASS
  // Kit cells, so that synthesis cannot fold the clear into the reset logic and leave the raw
  // reset on it with scan_mode at 0. Each gives its stage | (scan_mode & rst_n_in), which follows
  // rst_n_in in scan mode because the clear holds the stage low while rst_n_in is low.
  // The output gates have cells of their own, so that they fall without waiting for the reset tree.
  AO21x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B  (stages[1]),
    .Y  (rst_n_out)
  );

  for (genvar i = 0; i < GATES; i++) begin : g_gate
    AO21x1_ASAP7_75t_L u_gate_bypass (
      .A1 (scan_mode),
      .A2 (rst_n_in),
      .B  (gate_stages[i]),
      .Y  (gate_n_out[i])
    );
  end

endmodule
