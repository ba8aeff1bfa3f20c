// Bank machine: state, open row and the bank's own timing counters.
module sch_bank #(
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  sch_pkg::config_t         configuration,
  input  logic                     activate,

  // registered grant from the arbiter
  input  logic                     grant_valid,
  input  logic [3:0]               grant_bank,
  input  sch_pkg::command_t        grant_command,
  input  logic                     grant_bl32,
  input  logic [17:0]              grant_row,
  input  logic                     act2_valid,
  input  logic [3:0]               act2_bank,
  input  logic                     preab_valid,

  // to the window, looked ahead to the grant edge of its candidate
  output sch_pkg::bank_state_t     bank_state,
  output logic [17:0]              open_row,
  output logic                     act_ready,
  output logic                     pre_ready,
  output logic                     column_ready,

  // to the arbiter, for the next grant edge
  output logic                     preab_ok
);

  assign bank_state = sch_pkg::BANK_UNKNOWN;
  assign open_row = '0;
  assign act_ready = 1'b0;
  assign pre_ready = 1'b0;
  assign column_ready = 1'b0;
  assign preab_ok = 1'b0;

endmodule
