// Request window and picker of one bank.
module sch_window #(
  parameter int WINDOW_DEPTH = 4,
  parameter int BANK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  sch_pkg::config_t         configuration,
  input  logic                     phase_gpu,

  // insert from the bypass or the refill
  input  logic                     insert_valid,
  input  sch_pkg::entry_t          insert_entry,
  input  logic                     insert_error,

  // bank machine
  input  sch_pkg::bank_state_t     bank_state,
  input  logic [17:0]              open_row,
  input  logic                     act_ready,
  input  logic                     pre_ready,
  input  logic                     column_ready,

  // registered grant from the arbiter
  input  logic                     grant_valid,
  input  logic [3:0]               grant_bank,
  input  sch_pkg::command_t        grant_command,
  input  logic [2:0]               grant_slot,

  output sch_pkg::candidate_t      candidate,
  output logic [2:0]               free_slots,
  output logic                     window_empty
);

  assign candidate = '0;
  assign free_slots = 3'(WINDOW_DEPTH);
  assign window_empty = 1'b1;

endmodule
