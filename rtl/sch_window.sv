// Request window and picker of one bank.
module sch_window
  import sch_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4,
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t           configuration,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              phase_gpu,

  // insert from the bypass or the refill
  input  logic              insert_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  entry_t            insert_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              insert_error,

  // bank machine
  input  bank_state_t       bank_state,
  input  logic [17:0]       open_row,
  input  logic              act_ready,
  input  logic              pre_ready,
  input  logic              column_ready,

  // registered grant from the arbiter
  input  logic              grant_valid,
  input  logic [3:0]        grant_bank,
  input  command_t          grant_command,
  input  logic [2:0]        grant_slot,

  output candidate_t        candidate,
  output logic              candidate_write,
  output logic [2:0]        free_slots,
  output logic              window_empty
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam logic [3:0] BANK_ID = 4'(BANK);

  typedef struct packed {
    logic [7:0]  wbuf;
    logic [15:0] id;
    logic [3:0]  qos;
    logic        source;
    logic        write;
    logic [1:0]  length;
    logic [5:0]  col;
    logic [17:0] row;
  } request_t;

  // GRANT DECODE
  // The grant of the last edge is applied here one edge late. Its slot counts
  // as free at once, and a bank command of the last edge suppresses the next
  // candidate, which would be formed from the bank state before that command.
  logic             granted;
  logic             releasing;
  logic [DEPTH-1:0] freeing;

  assign granted = grant_valid && grant_bank == BANK_ID;
  assign releasing = granted && (grant_command == CMD_READ || grant_command == CMD_WRITE
                                 || grant_command == CMD_RETIRE);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      freeing[i] = releasing && grant_slot == 3'(i);
    end
  end

  // ENTRY STATE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] aged;
  logic [7:0]       age_left [DEPTH];     // cycles until the age cap
  logic [DEPTH-1:0] older [DEPTH];       // older[i][j]: entry i arrived before entry j
  logic [DEPTH-1:0] blocked [DEPTH];     // blocked[i][j]: older entry j overlaps entry i
  request_t         request [DEPTH];
  logic [DEPTH-1:0] error;

  logic [DEPTH-1:0] live;

  assign live = valid & ~freeing;

  // INSERT SLOT
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] insert_here;

  assign free = ~valid | freeing;

  always_comb begin
    insert_here = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free[i]) begin
        insert_here = '0;
        insert_here[i] = insert_valid;
      end
    end
  end

  // NEW ENTRY
  request_t   arriving;
  logic       arriving_error;
  logic [7:0] arriving_cap;

  assign arriving = insert_entry[55:0];
  assign arriving_error = insert_entry.desc_error || insert_error;
  assign arriving_cap = (insert_entry.qos >= configuration.urgent_qos) ? configuration.urgent_age_cap
                                                                       : configuration.age_cap;

  // Two requests overlap on the same row when their column ranges share a
  // column. A BL32 request covers the aligned pair of columns.
  function automatic logic overlaps(input logic [17:0] row_a, input logic [5:0] col_a,
                                    input logic [1:0] length_a, input logic [17:0] row_b,
                                    input logic [5:0] col_b, input logic [1:0] length_b);
    logic wide;
    wide = length_a != 2'd0 || length_b != 2'd0;
    return row_a == row_b && col_a[5:1] == col_b[5:1] && (wide || col_a[0] == col_b[0]);
  endfunction

  // ENTRY PAYLOAD
  // The payload is written only on insert, so each slot has its own gated clock.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic     slot_clk;
    request_t stored;
    logic     stored_error;

    sch_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_here[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= arriving;
      stored_error <= arriving_error;
    end

    assign request[i] = stored;
    assign error[i] = stored_error;
  end

  // ENTRY CONTROL
  // Only the valid bits are reset. The age, order and overlap bits of a slot
  // are written when it is filled and are read only while it is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= insert_here | live;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_here[i]) begin
        age_left[i] <= arriving_cap;
        aged[i] <= arriving_cap == 8'd0;
      end else begin
        age_left[i] <= (age_left[i] == 8'd0) ? 8'd0 : age_left[i] - 8'd1;
        aged[i] <= age_left[i] <= 8'd1;
      end
    end
  end

  // ORDER AND OVERLAP
  // Both tables change only when an entry arrives, so they have a gated clock.
  logic order_clk;

  sch_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (insert_valid),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_here[i]) begin
        for (int j = 0; j < DEPTH; j++) begin
          older[i][j] <= 1'b0;
          older[j][i] <= j != i;
          blocked[j][i] <= 1'b0;
          blocked[i][j] <= !arriving_error && live[j] && !error[j]
                           && overlaps(arriving.row, arriving.col, arriving.length,
                                       request[j].row, request[j].col, request[j].length);
        end
      end
    end
  end

  // NEXT COMMAND PER ENTRY
  logic             bank_open;
  logic             bank_idle;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] wants_column;
  logic [DEPTH-1:0] wants_pre;
  logic [DEPTH-1:0] wants_act;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] eligible;

  assign bank_open = bank_state == BANK_ACTIVE;
  assign bank_idle = bank_state == BANK_IDLE;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = request[i].row == open_row;
      wants_column[i] = !error[i] && bank_open && hit[i];
      wants_pre[i] = !error[i] && bank_open && !hit[i];
      wants_act[i] = !error[i] && bank_idle;
      ready[i] = error[i] || (wants_column[i] && column_ready) || (wants_pre[i] && pre_ready)
                 || (wants_act[i] && act_ready);
      eligible[i] = error[i] || (blocked[i] & valid) == '0;
    end
  end

  // OLDEST AGED REQUEST
  // While an aged request is eligible, the oldest of them is the only one that
  // the bank serves, apart from retires. A PRE or ACT for another request
  // could close or open a row that the oldest then undoes, and would livelock.
  logic [DEPTH-1:0] aged_live;
  logic [DEPTH-1:0] oldest_aged;
  logic             focused;

  assign aged_live = live & aged & eligible & ~error;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest_aged[i] = aged_live[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && aged_live[j] && older[j][i]) begin
          oldest_aged[i] = 1'b0;
        end
      end
    end
  end

  assign focused = aged_live != '0;

  // RANKING
  // Retire, then aged, then the phase's source, then a row hit, then the oldest.
  logic [DEPTH-1:0] choosable;
  logic [3:0]       rank [DEPTH];
  logic [DEPTH-1:0] winner;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      choosable[i] = live[i] && ready[i] && eligible[i]
                     && (error[i] || !focused || oldest_aged[i]);
      rank[i] = {error[i], aged[i], request[i].source == phase_gpu, wants_column[i]};
    end

    for (int i = 0; i < DEPTH; i++) begin
      winner[i] = choosable[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && choosable[j]
            && (rank[j] > rank[i] || (rank[j] == rank[i] && older[j][i]))) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  // CANDIDATE
  candidate_t offer [DEPTH];
  candidate_t candidate_next;
  logic       write_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offer[i].valid = 1'b1;
      if (error[i]) begin
        offer[i].command = CMD_RETIRE;
      end else if (wants_column[i]) begin
        offer[i].command = request[i].write ? CMD_WRITE : CMD_READ;
      end else if (wants_pre[i]) begin
        offer[i].command = CMD_PRE;
      end else begin
        offer[i].command = CMD_ACT;
      end
      offer[i].slot = 3'(i);
      offer[i].aged = aged[i];
      offer[i].phase = rank[i][1];
      offer[i].bl32 = request[i].length != 2'd0;
      offer[i].row = request[i].row;
      offer[i].col = request[i].col;
      offer[i].length = request[i].length;
      offer[i].source = request[i].source;
      offer[i].id = request[i].id;
      offer[i].wbuf = request[i].wbuf;
      offer[i].qos = request[i].qos;
    end

    // The winner is one-hot, so the fields are ORed.
    candidate_next = '0;
    write_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      candidate_next = candidate_next | (winner[i] ? offer[i] : '0);
      write_next = write_next | (request[i].write & winner[i]);
    end

    if (granted && grant_command != CMD_RETIRE) begin
      candidate_next.valid = 1'b0;
    end
  end

  candidate_t candidate_fields;
  logic       candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_fields <= candidate_next;
    candidate_write <= write_next;
  end

  always_comb begin
    candidate = candidate_fields;
    candidate.valid = candidate_valid;
  end

  // OCCUPANCY
  always_comb begin
    free_slots = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_slots = free_slots + 3'(free[i]);
    end
  end

  assign window_empty = valid == '0;

endmodule
