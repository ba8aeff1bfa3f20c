// Cross-bank arbiter with the rank-level counters, refresh, DFI encode and column report.
module sch_arbiter
  import sch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t               configuration,
  input  bl32_sums_t            bl32_sums,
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
  // exact for every rule of two cycles or more. Beside each counter a flag is
  // loaded at the same edge with the zero test of the counter's next value,
  // so that the ranking starts from a flop.

  typedef enum logic [1:0] {
    SEQ_IDLE = 2'd0,  // not active and nothing more to send
    SEQ_PREAB = 2'd1, // PREab due, after activation or for refresh
    SEQ_REFAB = 2'd2, // REFab due after tRPab
    SEQ_RUN = 2'd3
  } sequence_t;

  // REGISTERED STATE
  sequence_t        sequence_state;
  logic [BANKS-1:0] last_granted;          // last bank granted in each group, for round-robin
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
  logic [12:0]      refi_count;
  logic [8:0]       activation_count;

  logic [3:0]       read_zero;             // zero tests of the rank counters
  logic [3:0]       write_zero;
  logic             rrd_zero;
  logic             faw_zero;              // of the slot at the pointer
  logic             ppd_zero;
  logic             rpab_zero;
  logic             rfc_zero;
  logic             refi_zero;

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
      read_open[g] = read_zero[g] && !column_last;
      write_open[g] = write_zero[g] && !column_last;
    end
  end

  assign rrd_open = rrd_zero && !act2_valid;
  assign faw_open = faw_zero;
  assign ppd_open = ppd_zero && !any_pre_last;
  assign rpab_open = rpab_zero && !preab_valid;
  assign rfc_open = rfc_zero && !refab_valid;
  assign refresh_due = configuration.t_refi != 13'd0 && refi_zero && !refab_valid;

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
  // Aged first, then, among requests that are not aged, the phase's source.
  // Ties go round-robin in two steps: over the bank groups from the group
  // after the last one granted, then within that group from the bank after
  // its own last grant. Banks of one group pass or fail the rank rules
  // together, so no bank is passed over for tCCD_L while another bank of its
  // group is taken in its place.
  function automatic logic [3:0] first_after(input logic [3:0] request, input logic [3:0] last);
    logic [3:0] after;
    logic [3:0] upper;
    logic [3:0] pick;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      after[i] = seen;
      seen = seen || last[i];
    end
    upper = request & after;
    if (upper == '0) begin
      upper = request;
    end
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      pick[i] = upper[i] && !seen;
      seen = seen || upper[i];
    end
    return pick;
  endfunction

  function automatic logic [BANKS-1:0] best_of(input logic [BANKS-1:0] request,
                                               input logic [BANKS-1:0] aged_bits,
                                               input logic [BANKS-1:0] phase_bits,
                                               input logic [3:0]       group_last,
                                               input logic [BANKS-1:0] bank_last);
    logic [BANKS-1:0] level;
    logic [3:0]       group_request;
    logic [3:0]       group;
    logic [BANKS-1:0] pick;
    if ((request & aged_bits) != '0) begin
      level = request & aged_bits;
    end else if ((request & phase_bits) != '0) begin
      level = request & phase_bits;
    end else begin
      level = request;
    end
    for (int g = 0; g < 4; g++) begin
      group_request[g] = level[4 * g +: 4] != '0;
    end
    group = first_after(group_request, group_last);
    for (int g = 0; g < 4; g++) begin
      pick[4 * g +: 4] = group[g] ? first_after(level[4 * g +: 4], bank_last[4 * g +: 4]) : 4'd0;
    end
    return pick;
  endfunction

  logic [3:0]       last_group;
  logic [BANKS-1:0] column_best;
  logic [BANKS-1:0] retire_best;
  logic [BANKS-1:0] other_best;
  logic             any_column;
  logic             any_retire;
  logic             any_other;

  assign column_best = best_of(column_pass, aged, phase, last_group, last_granted);
  assign retire_best = best_of(retire_pass, aged, phase, last_group, last_granted);
  assign other_best = best_of(other_pass, aged, phase, last_group, last_granted);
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
      last_group <= '0;
    end else begin
      grant_valid <= bank_go;
      grant_command <= bank_go ? taken.command : CMD_NONE;
      act2_valid <= act2_go;
      preab_valid <= preab_go;
      refab_valid <= refab_go;
      stale <= bank_go ? chosen : '0;
      if (bank_go) begin
        for (int g = 0; g < 4; g++) begin
          last_group[g] <= chosen[4 * g +: 4] != '0;
          if (chosen[4 * g +: 4] != '0) begin
            last_granted[4 * g +: 4] <= chosen[4 * g +: 4];
          end
        end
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

  logic [6:0] ccd_same;
  logic [6:0] ccd_other;
  logic [6:0] rtw;
  logic [6:0] wtr_same;
  logic [6:0] wtr_other;

  assign ccd_same = grant_bl32 ? bl32_sums.t_ccd_l : {1'b0, configuration.t_ccd_l};
  assign ccd_other = grant_bl32 ? bl32_sums.t_ccd_s : {1'b0, configuration.t_ccd_s};
  assign rtw = grant_bl32 ? bl32_sums.t_rtw : {1'b0, configuration.t_rtw};
  assign wtr_same = grant_bl32 ? bl32_sums.t_wtr_l : {1'b0, configuration.t_wtr_l};
  assign wtr_other = grant_bl32 ? bl32_sums.t_wtr_s : {1'b0, configuration.t_wtr_s};

  logic [6:0] read_next [4];
  logic [6:0] write_next [4];
  logic [6:0] faw_next [4];
  logic [1:0] faw_pointer_next;
  logic [6:0] rrd_next;
  logic [6:0] ppd_next;
  logic [6:0] rpab_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [6:0] ccd;
      logic [6:0] wtr;
      ccd = (grant_bank[3:2] == 2'(g)) ? ccd_same : ccd_other;
      wtr = (grant_bank[3:2] == 2'(g)) ? wtr_same : wtr_other;
      if (column_last && grant_command == CMD_WRITE) begin
        read_next[g] = larger(count_down(read_count[g]), less_two(larger(ccd, wtr)));
        write_next[g] = larger(count_down(write_count[g]), less_two(ccd));
      end else if (column_last) begin
        read_next[g] = larger(count_down(read_count[g]), less_two(ccd));
        write_next[g] = larger(count_down(write_count[g]), less_two(larger(ccd, rtw)));
      end else begin
        read_next[g] = count_down(read_count[g]);
        write_next[g] = count_down(write_count[g]);
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (act2_valid && faw_pointer == 2'(k)) begin
        faw_next[k] = less_two({1'b0, configuration.t_faw});
      end else begin
        faw_next[k] = count_down(faw_count[k]);
      end
    end
  end

  assign faw_pointer_next = act2_valid ? faw_pointer + 2'd1 : faw_pointer;
  assign rrd_next = act2_valid ? larger(count_down(rrd_count), less_two({1'b0, configuration.t_rrd}))
                               : count_down(rrd_count);
  assign ppd_next = any_pre_last ? larger(count_down(ppd_count), less_two({1'b0, configuration.t_ppd}))
                                 : count_down(ppd_count);
  assign rpab_next = preab_valid ? less_two({1'b0, configuration.t_rpab}) : count_down(rpab_count);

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
      read_zero <= '1;
      write_zero <= '1;
      faw_zero <= 1'b1;
      rrd_zero <= 1'b1;
      ppd_zero <= 1'b1;
      rpab_zero <= 1'b1;
    end else begin
      for (int g = 0; g < 4; g++) begin
        read_count[g] <= read_next[g];
        write_count[g] <= write_next[g];
        faw_count[g] <= faw_next[g];
        read_zero[g] <= read_next[g] == 7'd0;
        write_zero[g] <= write_next[g] == 7'd0;
      end

      if (column_last) begin
        last_write <= grant_command == CMD_WRITE;
      end

      faw_pointer <= faw_pointer_next;
      rrd_count <= rrd_next;
      ppd_count <= ppd_next;
      rpab_count <= rpab_next;
      faw_zero <= faw_next[faw_pointer_next] == 7'd0;
      rrd_zero <= rrd_next == 7'd0;
      ppd_zero <= ppd_next == 7'd0;
      rpab_zero <= rpab_next == 7'd0;
    end
  end

  // REFRESH COUNTERS
  // tRFCab starts at its largest setting after a reset or an activation, for a
  // REFab that another bus owner sent before.
  logic [8:0]  rfc_next;
  logic [12:0] refi_next;

  always_comb begin
    if (activate) begin
      rfc_next = '1;
      refi_next = refi_count;
    end else if (refab_valid) begin
      rfc_next = (configuration.t_rfcab > 9'd2) ? configuration.t_rfcab - 9'd2 : 9'd0;
      refi_next = (configuration.t_refi > 13'd2) ? configuration.t_refi - 13'd2 : 13'd0;
    end else begin
      rfc_next = (rfc_count == 9'd0) ? 9'd0 : rfc_count - 9'd1;
      refi_next = (refi_count == 13'd0) ? 13'd0 : refi_count - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfc_count <= '1;
      refi_count <= '0;
      rfc_zero <= 1'b0;
      refi_zero <= 1'b1;
    end else begin
      rfc_count <= rfc_next;
      refi_count <= refi_next;
      rfc_zero <= rfc_next == 9'd0;
      refi_zero <= refi_next == 13'd0;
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

  // FLAG CHECKS
  // The ranking reads each zero flag in place of its counter, so the two must agree at every edge. Before
  // the first reset the flags are unknown in a four-state simulation, and the check waits for them.
  zero_flags: assert property (@(posedge clk) disable iff (!rst_n || $isunknown({read_zero, write_zero,
    faw_zero, rrd_zero, ppd_zero, rpab_zero, rfc_zero, refi_zero}))
    read_zero == {read_count[3] == 7'd0, read_count[2] == 7'd0, read_count[1] == 7'd0, read_count[0] == 7'd0} &&
    write_zero == {write_count[3] == 7'd0, write_count[2] == 7'd0, write_count[1] == 7'd0,
                   write_count[0] == 7'd0} &&
    faw_zero == (faw_count[faw_pointer] == 7'd0) && rrd_zero == (rrd_count == 7'd0) &&
    ppd_zero == (ppd_count == 7'd0) && rpab_zero == (rpab_count == 7'd0) &&
    rfc_zero == (rfc_count == 9'd0) && refi_zero == (refi_count == 13'd0));

endmodule
