// Cross-bank arbiter with the rank-level counters, refresh, DFI encode and column report.
module sch_arbiter
  import sch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t               configuration,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  sched_enable,
  input  logic                  activate,
  input  logic                  sched_empty,

  // windows and bank machines
  input  candidate_t [BANKS-1:0] candidates,
  input  logic [BANKS-1:0]      candidate_write,
  input  logic [BANKS-1:0]      preab_ok,

  // registered grant
  output logic                  grant_valid,
  output logic [3:0]            grant_bank,
  output command_t              grant_command,
  output logic [2:0]            grant_slot,
  output logic                  grant_bl32,
  output logic                  grant_source,
  output logic [17:0]           grant_row,
  output logic                  act2_valid,
  output logic [3:0]            act2_bank,
  output logic                  preab_valid,
  output logic                  refab_valid,
  output logic                  sched_idle,

  // DFI command, before the reset gate of the top
  output logic                  dfi_cs_p0,
  output logic [13:0]           dfi_address_p0,

  // column report, before the reset gate of the top
  output logic                  col_valid,
  output logic                  col_write,
  output logic [3:0]            col_bank,
  output logic [1:0]            col_length,
  output logic [15:0]           col_id,
  output logic [7:0]            col_wbuf,
  output logic [3:0]            col_qos,
  output logic                  col_source,
  output logic                  col_error
);

  // Rank counters, like the bank counters, are loaded one edge after the
  // command from the registered grant, with the rule's value less two, and
  // allow the command at the next edge when they read 0. A command of the
  // last edge blocks the rules that start at it for one more edge, which is
  // exact for every rule of two cycles or more.

  typedef enum logic [1:0] {
    SEQ_IDLE = 2'd0,  // not active and nothing more to send
    SEQ_PREAB = 2'd1, // PREab due, after activation or for refresh
    SEQ_REFAB = 2'd2, // REFab due after tRPab
    SEQ_RUN = 2'd3
  } sequence_t;

  // REGISTERED STATE
  sequence_t        sequence_state;
  logic [BANKS-1:0] last_granted;          // bank of the last bank grant, for round-robin
  logic [BANKS-1:0] stale;                 // candidates formed before the last edge's grant
  logic             act2_waiting;
  logic [3:0]       act2_pending_bank;
  logic [10:0]      act2_pending_row;      // ACT-2 carries R10 to R0
  logic             last_write;
  logic [6:0]       read_count [4];        // per bank group
  logic [6:0]       write_count [4];       // per bank group
  logic [6:0]       rrd_count;
  logic [6:0]       faw_count [4];
  logic [1:0]       faw_pointer;
  logic [6:0]       ppd_count;
  logic [6:0]       rpab_count;
  logic [8:0]       rfc_count;
  logic [11:0]      refi_count;
  logic [8:0]       activation_count;

  logic [5:0]       grant_col;
  logic [1:0]       grant_length;
  logic [15:0]      grant_id;
  logic [7:0]       grant_wbuf;
  logic [3:0]       grant_qos;
  logic             grant_write;

  // LAST EDGE
  logic column_last;
  logic pre_last;
  logic any_pre_last;

  assign column_last = grant_valid && (grant_command == CMD_READ || grant_command == CMD_WRITE);
  assign pre_last = grant_valid && grant_command == CMD_PRE;
  assign any_pre_last = pre_last || preab_valid;

  // RANK RULES
  logic [3:0] read_open;
  logic [3:0] write_open;
  logic       rrd_open;
  logic       faw_open;
  logic       ppd_open;
  logic       rpab_open;
  logic       rfc_open;
  logic       refresh_due;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_open[g] = read_count[g] == 7'd0 && !column_last;
      write_open[g] = write_count[g] == 7'd0 && !column_last;
    end
  end

  assign rrd_open = rrd_count == 7'd0 && !act2_valid;
  assign faw_open = faw_count[faw_pointer] == 7'd0;
  assign ppd_open = ppd_count == 7'd0 && !any_pre_last;
  assign rpab_open = rpab_count == 7'd0 && !preab_valid;
  assign rfc_open = rfc_count == 9'd0 && !refab_valid;
  assign refresh_due = configuration.t_refi != 12'd0 && refi_count == 12'd0 && !refab_valid;

  // COMMAND WINDOWS
  logic running;
  logic columns_allowed;
  logic act_allowed;
  logic pre_allowed;
  logic retire_allowed;

  assign running = sequence_state == SEQ_RUN && !refresh_due && rfc_open;
  assign columns_allowed = running;
  assign act_allowed = running && !act2_waiting && rrd_open && faw_open;
  assign pre_allowed = running && !act2_waiting && ppd_open;
  assign retire_allowed = sequence_state != SEQ_IDLE;

  // CANDIDATE CLASSES
  logic [BANKS-1:0] present;
  logic [BANKS-1:0] is_column;
  logic [BANKS-1:0] is_write;
  logic [BANKS-1:0] aged;
  logic [BANKS-1:0] phase;
  logic             turn_round;
  logic [BANKS-1:0] column_pass;
  logic [BANKS-1:0] retire_pass;
  logic [BANKS-1:0] other_pass;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      present[b] = candidates[b].valid && !stale[b];
      is_column[b] = candidates[b].command == CMD_READ || candidates[b].command == CMD_WRITE;
      is_write[b] = candidates[b].command == CMD_WRITE;
      aged[b] = candidates[b].aged;
      phase[b] = candidates[b].phase;
    end
  end

  // AGED BATCHES
  // Outside a batch, an aged column command of the other direction stops
  // columns of the last direction, so that the bus turns round for it. The
  // first column after that opens a batch, which holds the other direction
  // back while a column of its own direction is offered. A batch column of
  // the last two edges counts as offered, because its bank shows its next
  // candidate three cycles after the grant.
  logic             batch_open;
  logic             batch_write;           // direction of the open batch
  logic [4:0]       batch_count;           // columns in the batch, less one
  logic [1:0]       batch_recent;          // batch columns of the last two edges
  logic             batch_offered;
  logic             batch_holding;

  assign batch_offered = (present & is_column & ~(is_write ^ {BANKS{batch_write}})) != '0
                         || batch_recent != '0;
  assign batch_holding = batch_open && batch_offered;
  assign turn_round = !batch_holding
                      && (present & is_column & aged & (is_write ^ {BANKS{last_write}})) != '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      column_pass[b] = present[b] && is_column[b] && columns_allowed
                       && (is_write[b] ? write_open[b / 4] : read_open[b / 4])
                       && !(turn_round && is_write[b] == last_write)
                       && !(batch_holding && is_write[b] != batch_write);
      retire_pass[b] = present[b] && candidates[b].command == CMD_RETIRE && retire_allowed;
      other_pass[b] = present[b]
                      && ((candidates[b].command == CMD_ACT && act_allowed)
                          || (candidates[b].command == CMD_PRE && pre_allowed));
    end
  end

  // RANKING
  // Aged first, then, among requests that are not aged, the phase's source,
  // then round-robin from the bank after the last one granted. The scan
  // interleaves the bank groups (banks 0, 4, 8, 12, 1, 5 and so on), so that
  // the next bank is in another group and a bank held back by tCCD_L is not
  // passed over every time its turn comes.
  function automatic logic [BANKS-1:0] interleave(input logic [BANKS-1:0] banks);
    logic [BANKS-1:0] positions;
    logic [3:0]       bank;
    for (int b = 0; b < BANKS; b++) begin
      bank = 4'(b);
      positions[{bank[1:0], bank[3:2]}] = banks[b];
    end
    return positions;
  endfunction

  logic [BANKS-1:0] last_position;
  logic [BANKS-1:0] after_last;

  assign last_position = interleave(last_granted);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < BANKS; p++) begin
      after_last[p] = seen;
      seen = seen || last_position[p];
    end
  end

  function automatic logic [BANKS-1:0] first_of(input logic [BANKS-1:0] request);
    logic [BANKS-1:0] selected;
    logic             seen;
    selected = '0;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      selected[b] = request[b] && !seen;
      seen = seen || request[b];
    end
    return selected;
  endfunction

  function automatic logic [BANKS-1:0] best_of(input logic [BANKS-1:0] request,
                                               input logic [BANKS-1:0] aged_bits,
                                               input logic [BANKS-1:0] phase_bits,
                                               input logic [BANKS-1:0] rotation);
    logic [BANKS-1:0] level;
    logic [BANKS-1:0] upper;
    if ((request & aged_bits) != '0) begin
      level = request & aged_bits;
    end else if ((request & phase_bits) != '0) begin
      level = request & phase_bits;
    end else begin
      level = request;
    end
    upper = level & rotation;
    return first_of((upper != '0) ? upper : level);
  endfunction

  logic [BANKS-1:0] column_best;
  logic [BANKS-1:0] retire_best;
  logic [BANKS-1:0] other_best;
  logic             any_column;
  logic             any_retire;
  logic             any_other;

  // Ranked in scan positions, and mapped back to banks by the same swap.
  assign column_best = interleave(best_of(interleave(column_pass), interleave(aged), interleave(phase),
                                          after_last));
  assign retire_best = interleave(best_of(interleave(retire_pass), interleave(aged), interleave(phase),
                                          after_last));
  assign other_best = interleave(best_of(interleave(other_pass), interleave(aged), interleave(phase),
                                         after_last));
  assign any_column = column_pass != '0;
  assign any_retire = retire_pass != '0;
  assign any_other = other_pass != '0;

  // REFRESH AND ACTIVATION SEQUENCE
  // PREab waits for the largest tRFCab and REFab 512 cycles after activation,
  // for commands that another bus owner sent before.
  logic preab_legal;
  logic closing;
  logic preab_go;
  logic refab_go;

  assign preab_legal = preab_ok == '1 && ppd_open && rfc_open && !act2_waiting;
  assign closing = sequence_state == SEQ_RUN && !sched_enable && sched_empty && !refresh_due;
  assign preab_go = preab_legal
                    && ((sequence_state == SEQ_PREAB && activation_count >= 9'd63) || closing);
  assign refab_go = sequence_state == SEQ_REFAB && rpab_open && rfc_open
                    && activation_count == 9'h1ff;

  // COMMAND CHOICE
  // A waiting ACT-2 yields only to a column command. No column is granted at
  // the edge after another, so ACT-2 follows its ACT-1 within two cycles.
  logic             act2_go;
  logic             bank_go;
  logic [BANKS-1:0] chosen;

  assign act2_go = act2_waiting && !any_column;
  assign bank_go = !act2_go && !preab_go && !refab_go
                   && (any_column || any_retire || any_other);
  assign chosen = any_column ? column_best : any_retire ? retire_best : other_best;

  // GRANT FIELDS
  candidate_t taken;
  logic       taken_write;
  logic [3:0] taken_bank;

  always_comb begin
    taken = '0;
    taken_write = 1'b0;
    taken_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken = taken | (chosen[b] ? candidates[b] : '0);
      taken_write = taken_write | (chosen[b] & candidate_write[b]);
      taken_bank = taken_bank | (chosen[b] ? 4'(b) : 4'd0);
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_command <= CMD_NONE;
      act2_valid <= 1'b0;
      preab_valid <= 1'b0;
      refab_valid <= 1'b0;
      stale <= '0;
      last_granted <= '0;
    end else begin
      grant_valid <= bank_go;
      grant_command <= bank_go ? taken.command : CMD_NONE;
      act2_valid <= act2_go;
      preab_valid <= preab_go;
      refab_valid <= refab_go;
      stale <= bank_go ? chosen : '0;
      if (bank_go) begin
        last_granted <= chosen;
      end
    end
  end

  // Every user qualifies these fields with grant_valid or act2_valid, so
  // they have no reset.
  always_ff @(posedge clk) begin
    grant_bank <= taken_bank;
    grant_slot <= taken.slot;
    grant_bl32 <= taken.bl32;
    grant_source <= taken.source;
    grant_row <= taken.row;
    grant_col <= taken.col;
    grant_length <= taken.length;
    grant_id <= taken.id;
    grant_wbuf <= taken.wbuf;
    grant_qos <= taken.qos;
    grant_write <= taken_write;
    act2_bank <= act2_pending_bank;
  end

  // BATCH STATE
  logic column_go;

  assign column_go = bank_go && any_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      batch_write <= 1'b0;
      batch_count <= '0;
      batch_recent <= '0;
    end else begin
      batch_recent <= {batch_recent[0], column_go && (batch_holding || turn_round)};
      if (column_go && turn_round) begin
        batch_open <= 1'b1;
        batch_write <= taken_write;
        batch_count <= '0;
      end else if (column_go && batch_holding) begin
        batch_open <= batch_count != 5'd31;
        batch_count <= batch_count + 5'd1;
      end else if (!batch_offered) begin
        batch_open <= 1'b0;
      end
    end
  end

  // PENDING ACT-2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act2_waiting <= 1'b0;
    end else if (bank_go && taken.command == CMD_ACT) begin
      act2_waiting <= 1'b1;
    end else if (act2_go) begin
      act2_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_go && taken.command == CMD_ACT) begin
      act2_pending_bank <= taken_bank;
    end

    if (grant_valid && grant_command == CMD_ACT) begin
      act2_pending_row <= grant_row[10:0];
    end
  end

  // SEQUENCE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= SEQ_IDLE;
      activation_count <= '0;
    end else if (activate) begin
      sequence_state <= SEQ_PREAB;
      activation_count <= '0;
    end else begin
      if (activation_count != 9'h1ff) begin
        activation_count <= activation_count + 9'd1;
      end

      case (sequence_state)
        SEQ_PREAB: begin
          if (preab_go) begin
            sequence_state <= SEQ_REFAB;
          end
        end
        SEQ_REFAB: begin
          if (refab_go) begin
            sequence_state <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (refresh_due) begin
            sequence_state <= SEQ_PREAB;
          end else if (preab_go) begin
            sequence_state <= SEQ_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign sched_idle = sequence_state == SEQ_IDLE && !preab_valid;

  // RANK COUNTERS
  function automatic logic [6:0] less_two(input logic [6:0] value);
    return (value > 7'd2) ? value - 7'd2 : 7'd0;
  endfunction

  function automatic logic [6:0] larger(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [6:0] count_down(input logic [6:0] value);
    return (value == 7'd0) ? 7'd0 : value - 7'd1;
  endfunction

  logic [6:0] extra;
  logic [6:0] ccd_same;
  logic [6:0] ccd_other;
  logic [6:0] rtw;
  logic [6:0] wtr_same;
  logic [6:0] wtr_other;

  assign extra = grant_bl32 ? {1'b0, configuration.bl32_extra} : 7'd0;
  assign ccd_same = {1'b0, configuration.t_ccd_l} + extra;
  assign ccd_other = {1'b0, configuration.t_ccd_s} + extra;
  assign rtw = {1'b0, configuration.t_rtw} + extra;
  assign wtr_same = {1'b0, configuration.t_wtr_l} + extra;
  assign wtr_other = {1'b0, configuration.t_wtr_s} + extra;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      for (int g = 0; g < 4; g++) begin
        read_count[g] <= '0;
        write_count[g] <= '0;
        faw_count[g] <= '0;
      end
      faw_pointer <= '0;
      rrd_count <= '0;
      ppd_count <= '0;
      rpab_count <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        logic [6:0] ccd;
        logic [6:0] wtr;
        ccd = (grant_bank[3:2] == 2'(g)) ? ccd_same : ccd_other;
        wtr = (grant_bank[3:2] == 2'(g)) ? wtr_same : wtr_other;
        if (column_last && grant_command == CMD_WRITE) begin
          read_count[g] <= larger(count_down(read_count[g]), less_two(larger(ccd, wtr)));
          write_count[g] <= larger(count_down(write_count[g]), less_two(ccd));
        end else if (column_last) begin
          read_count[g] <= larger(count_down(read_count[g]), less_two(ccd));
          write_count[g] <= larger(count_down(write_count[g]), less_two(larger(ccd, rtw)));
        end else begin
          read_count[g] <= count_down(read_count[g]);
          write_count[g] <= count_down(write_count[g]);
        end
      end

      if (column_last) begin
        last_write <= grant_command == CMD_WRITE;
      end

      for (int k = 0; k < 4; k++) begin
        faw_count[k] <= count_down(faw_count[k]);
      end

      if (act2_valid) begin
        rrd_count <= larger(count_down(rrd_count), less_two({1'b0, configuration.t_rrd}));
        faw_count[faw_pointer] <= less_two({1'b0, configuration.t_faw});
        faw_pointer <= faw_pointer + 2'd1;
      end else begin
        rrd_count <= count_down(rrd_count);
      end

      if (any_pre_last) begin
        ppd_count <= larger(count_down(ppd_count), less_two({1'b0, configuration.t_ppd}));
      end else begin
        ppd_count <= count_down(ppd_count);
      end

      if (preab_valid) begin
        rpab_count <= less_two({1'b0, configuration.t_rpab});
      end else begin
        rpab_count <= count_down(rpab_count);
      end
    end
  end

  // REFRESH COUNTERS
  // tRFCab starts at its largest setting after a reset or an activation, for a
  // REFab that another bus owner sent before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfc_count <= '1;
      refi_count <= '0;
    end else if (activate) begin
      rfc_count <= '1;
    end else begin
      if (refab_valid) begin
        rfc_count <= (configuration.t_rfcab > 9'd2) ? configuration.t_rfcab - 9'd2 : 9'd0;
        refi_count <= (configuration.t_refi > 12'd2) ? configuration.t_refi - 12'd2 : 12'd0;
      end else begin
        rfc_count <= (rfc_count == 9'd0) ? 9'd0 : rfc_count - 9'd1;
        refi_count <= (refi_count == 12'd0) ? 12'd0 : refi_count - 12'd1;
      end
    end
  end

  // DFI ENCODE
  // The address carries CA[6:0] of the rising half in [6:0] and of the
  // falling half in [13:7].
  logic [6:0] rising;
  logic [6:0] falling;
  logic       command_valid;

  always_comb begin
    rising = '0;
    falling = '0;
    command_valid = 1'b1;
    if (act2_valid) begin
      rising = {act2_pending_row[10:7], 3'b011};
      falling = act2_pending_row[6:0];
    end else if (preab_valid) begin
      rising = 7'b1111000;
    end else if (refab_valid) begin
      rising = 7'b1011000;
    end else if (grant_valid) begin
      case (grant_command)
        CMD_ACT: begin
          rising = {grant_row[17:14], 3'b111};
          falling = {grant_row[13:11], grant_bank};
        end
        CMD_PRE: begin
          rising = 7'b0111000;
          falling = {3'b000, grant_bank};
        end
        CMD_READ: begin
          rising = {grant_col[5:2], grant_bl32, 2'b01};
          falling = {1'b0, grant_col[1:0], grant_bank};
        end
        CMD_WRITE: begin
          rising = {grant_col[5:2], !grant_bl32, 2'b10};
          falling = {1'b0, grant_col[1:0], grant_bank};
        end
        default: begin
          command_valid = 1'b0;
        end
      endcase
    end else begin
      command_valid = 1'b0;
    end
  end

  // OUTPUT REGISTERS
  logic reported;

  assign reported = grant_valid
                    && (grant_command == CMD_READ || grant_command == CMD_WRITE
                        || grant_command == CMD_RETIRE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_cs_p0 <= 1'b0;
      dfi_address_p0 <= '0;
      col_valid <= 1'b0;
      col_write <= 1'b0;
      col_bank <= '0;
      col_length <= '0;
      col_id <= '0;
      col_wbuf <= '0;
      col_qos <= '0;
      col_source <= 1'b0;
      col_error <= 1'b0;
    end else begin
      dfi_cs_p0 <= command_valid;
      dfi_address_p0 <= {falling, rising};
      col_valid <= reported;
      col_write <= reported && grant_write;
      col_bank <= reported ? grant_bank : 4'd0;
      col_length <= reported ? grant_length : 2'd0;
      col_id <= reported ? grant_id : 16'd0;
      col_wbuf <= reported ? grant_wbuf : 8'd0;
      col_qos <= reported ? grant_qos : 4'd0;
      col_source <= reported && grant_source;
      col_error <= reported && grant_command == CMD_RETIRE;
    end
  end

endmodule
