// Cross-bank arbiter with the rank-level counters, refresh, DFI encode and column report.
module sch_arbiter (
  input  logic                     clk,
  input  logic                     rst_n,
  input  sch_pkg::config_t         configuration,
  input  logic                     sched_enable,
  input  logic                     activate,
  input  logic                     sched_empty,

  // windows and bank machines
  input  sch_pkg::candidate_t [sch_pkg::BANKS-1:0] candidates,
  input  logic [sch_pkg::BANKS-1:0] preab_ok,

  // registered grant
  output logic                     grant_valid,
  output logic [3:0]               grant_bank,
  output sch_pkg::command_t        grant_command,
  output logic [2:0]               grant_slot,
  output logic                     grant_bl32,
  output logic                     grant_source,
  output logic [17:0]              grant_row,
  output logic                     act2_valid,
  output logic [3:0]               act2_bank,
  output logic                     preab_valid,
  output logic                     refab_valid,
  output logic                     sched_idle,

  // DFI command, before the reset gate of the top
  output logic                     dfi_cs_p0,
  output logic [13:0]              dfi_address_p0,

  // column report, before the reset gate of the top
  output logic                     col_valid,
  output logic                     col_write,
  output logic [3:0]               col_bank,
  output logic [1:0]               col_length,
  output logic [15:0]              col_id,
  output logic [7:0]               col_wbuf,
  output logic [3:0]               col_qos,
  output logic                     col_source,
  output logic                     col_error
);

  assign grant_valid = 1'b0;
  assign grant_bank = '0;
  assign grant_command = sch_pkg::CMD_NONE;
  assign grant_slot = '0;
  assign grant_bl32 = 1'b0;
  assign grant_source = 1'b0;
  assign grant_row = '0;
  assign act2_valid = 1'b0;
  assign act2_bank = '0;
  assign preab_valid = 1'b0;
  assign refab_valid = 1'b0;
  assign sched_idle = 1'b1;
  assign dfi_cs_p0 = 1'b0;
  assign dfi_address_p0 = '0;
  assign col_valid = 1'b0;
  assign col_write = 1'b0;
  assign col_bank = '0;
  assign col_length = '0;
  assign col_id = '0;
  assign col_wbuf = '0;
  assign col_qos = '0;
  assign col_source = 1'b0;
  assign col_error = 1'b0;

endmodule
