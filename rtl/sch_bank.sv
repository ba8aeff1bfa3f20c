// Bank machine: state, open row and the bank's own timing counters.
module sch_bank
  import sch_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t           configuration,
  input  bl32_sums_t        bl32_sums,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              activate,

  // registered grant from the arbiter
  input  logic              grant_valid,
  input  logic [3:0]        grant_bank,
  input  command_t          grant_command,
  input  logic              grant_bl32,
  input  logic [17:0]       grant_row,
  input  logic              act2_valid,
  input  logic [3:0]        act2_bank,
  input  logic              preab_valid,

  // to the window, looked ahead to the grant edge of its candidate
  output bank_state_t       bank_state,
  output logic [17:0]       open_row,
  output logic              act_ready,
  output logic              pre_ready,
  output logic              column_ready,

  // to the arbiter, for the next grant edge
  output logic              preab_ok
);

  localparam logic [3:0] BANK_ID = 4'(BANK);

  // Every counter is loaded one edge after its command, from the registered
  // grant, with the rule's value less two. It then reads 0 when the command
  // it guards may be granted at the next edge, and at most 1 when it may be
  // granted one edge later, which is the edge at which the window's
  // registered candidate is granted.

  // GRANT DECODE
  logic granted;
  logic act2_here;
  logic grant_act;
  logic grant_pre;
  logic grant_read;
  logic grant_write;

  assign granted = grant_valid && grant_bank == BANK_ID && grant_command != CMD_RETIRE;
  assign act2_here = act2_valid && act2_bank == BANK_ID;
  assign grant_act = granted && grant_command == CMD_ACT;
  assign grant_pre = granted && grant_command == CMD_PRE;
  assign grant_read = granted && grant_command == CMD_READ;
  assign grant_write = granted && grant_command == CMD_WRITE;

  // LOAD VALUES
  function automatic logic [6:0] less_two(input logic [6:0] value);
    return (value > 7'd2) ? value - 7'd2 : 7'd0;
  endfunction

  function automatic logic [6:0] larger(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [6:0] ras_load;
  logic [6:0] rcd_load;
  logic [6:0] rc_load;
  logic [6:0] rp_load;
  logic [6:0] rpab_load;
  logic [6:0] wr_load;
  logic [6:0] rtp_load;

  assign ras_load = less_two({1'b0, configuration.t_ras});
  assign rcd_load = less_two({1'b0, configuration.t_rcd});
  assign rc_load = less_two(configuration.t_rc);
  assign rp_load = less_two({1'b0, configuration.t_rp});
  assign rpab_load = less_two({1'b0, configuration.t_rpab});
  assign wr_load = less_two(grant_bl32 ? bl32_sums.t_wr : {1'b0, configuration.t_wr});
  assign rtp_load = less_two(grant_bl32 ? bl32_sums.t_rtp : {1'b0, configuration.t_rtp});

  // STATE AND COUNTERS
  bank_state_t state;
  logic        act2_done;                // ACT-2 sent for the open row
  logic [17:0] row;
  logic [6:0]  pre_count;                // tRAS, tWR and tRTP
  logic [6:0]  act_count;                // tRC, tRP and tRPab
  logic [6:0]  rcd_count;

  logic [6:0] pre_next;
  logic [6:0] act_next;
  logic [6:0] rcd_next;

  assign pre_next = (pre_count == 7'd0) ? 7'd0 : pre_count - 7'd1;
  assign act_next = (act_count == 7'd0) ? 7'd0 : act_count - 7'd1;
  assign rcd_next = (rcd_count == 7'd0) ? 7'd0 : rcd_count - 7'd1;

  // A restart presets the PRE counter to the largest tRAS and tWR setting,
  // because a command sent before the restart is not known here.
  always_ff @(posedge clk) begin
    if (!rst_n || activate) begin
      state <= BANK_UNKNOWN;
      act2_done <= 1'b0;
      pre_count <= 7'd63;
      act_count <= 7'd0;
      rcd_count <= 7'd0;
    end else begin
      pre_count <= pre_next;
      act_count <= act_next;
      rcd_count <= rcd_next;

      if (preab_valid) begin
        state <= BANK_PRECHARGING;
        act2_done <= 1'b0;
        act_count <= larger(act_next, rpab_load);
      end else if (grant_act) begin
        state <= BANK_ACTIVATING;
        act2_done <= 1'b0;
      end else if (grant_pre) begin
        state <= BANK_PRECHARGING;
        act_count <= larger(act_next, rp_load);
      end else if (grant_read) begin
        pre_count <= larger(pre_next, rtp_load);
      end else if (grant_write) begin
        pre_count <= larger(pre_next, wr_load);
      end else if (act2_here) begin
        act2_done <= 1'b1;
        rcd_count <= rcd_load;
        pre_count <= larger(pre_next, ras_load);
        act_count <= larger(act_next, rc_load);
      end else if (state == BANK_ACTIVATING && act2_done && rcd_count == 7'd0) begin
        state <= BANK_ACTIVE;
      end else if (state == BANK_PRECHARGING && act_count == 7'd0) begin
        state <= BANK_IDLE;
      end
    end
  end

  // The open row loads only with an ACT of this bank, about once in 5,000
  // cycles of the workload, so it has a gated clock. It is read only while the
  // bank is activated.
  logic row_clk;

  sch_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (grant_act),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= grant_row;
  end

  // WINDOW VIEW
  // A precharging bank shows as idle and an activated one as active, so that
  // the window picks its ACT or column command while the counter runs out.
  logic opened;

  assign opened = state == BANK_ACTIVE || (state == BANK_ACTIVATING && act2_done);

  always_comb begin
    case (state)
      BANK_PRECHARGING: bank_state = BANK_IDLE;
      BANK_ACTIVATING:  bank_state = act2_done ? BANK_ACTIVE : BANK_ACTIVATING;
      default:          bank_state = state;
    endcase
  end

  assign open_row = row;
  assign act_ready = act_count[6:1] == 6'd0;
  assign pre_ready = opened && pre_count[6:1] == 6'd0;
  assign column_ready = opened && rcd_count[6:1] == 6'd0;

  // ARBITER VIEW
  // The counters are one edge behind a grant or ACT-2 of the last edge, so
  // PREab waits for them to be loaded.
  assign preab_ok = pre_count == 7'd0 && !granted && !act2_here
                    && !(state == BANK_ACTIVATING && !act2_done);

endmodule
