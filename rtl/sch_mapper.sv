// Address mapper that forms the queue entry of one port.
module sch_mapper #(
  parameter bit SOURCE = 1'b0  // 1 for the GPU port
) (
  input  logic                clk,
  input  logic                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sch_pkg::config_t    configuration,  // address map fields only
  /* verilator lint_on UNUSEDSIGNAL */

  // head entry of the ingress
  input  logic                head_valid,
  input  logic [70:0]         head_desc,
  input  logic                head_error,
  input  logic [2:0]          head_older,
  output logic                head_take,

  input  logic                other_enqueue,

  // mapper register, to the enqueue stage
  output logic                mapped_valid,
  output sch_pkg::entry_t     mapped_entry,
  output logic [3:0]          mapped_bank,
  output logic [2:0]          mapped_older,  // other-port entries older than this one
  input  logic                mapped_take
);

  import sch_pkg::*;

  logic [63:0]  address;
  logic [5:0]   column;
  logic [3:0]   bank_field;
  logic [17:0]  row;
  logic [3:0]   bank;
  entry_t       payload;
  entry_t       entry;

  // FIELD EXTRACTION
  // Address bits above 39 read as 0, so positions up to 63 shift in zeros.
  assign address = {24'd0, head_desc[39:0]};
  assign column = 6'(address >> configuration.col_pos);
  assign bank_field = 4'(address >> configuration.bank_pos);
  assign row = 18'(address >> configuration.row_pos);
  assign bank = bank_field ^ (configuration.bank_xor ? row[3:0] : 4'd0);

  // ENTRY
  always_comb begin
    payload = '0;
    payload.row = row;
    payload.col = column;
    payload.length = head_desc[DESC_LENGTH +: 2];
    payload.write = head_desc[DESC_WRITE];
    payload.source = SOURCE;
    payload.qos = head_desc[DESC_QOS +: 4];
    payload.id = head_desc[DESC_ID +: 16];
    payload.wbuf = head_desc[DESC_WBUF +: 8];
  end

  // Odd parity for each payload byte.
  always_comb begin
    entry = payload;
    entry.desc_error = head_error;
    for (int i = 0; i < 7; i++) begin
      entry.parity[i] = ~^payload[8*i +: 8];
    end
  end

  // MAPPER REGISTER
  assign head_take = head_valid & (~mapped_valid | mapped_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
    end else if (head_take) begin
      mapped_valid <= 1'b1;
    end else if (mapped_take) begin
      mapped_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      mapped_entry <= entry;
      mapped_bank <= bank;
      mapped_older <= head_older;
    end else if (other_enqueue && mapped_older != 3'd0) begin
      mapped_older <= mapped_older - 3'd1;
    end
  end

endmodule
