// Queues of banks 2m and 2m+1 in one memory, with the refill of their windows.
module sch_queue (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // write port, from the enqueue stage
  input  logic                     write_valid,
  input  logic                     write_bank,     // 0 for bank 2m, 1 for bank 2m+1
  input  sch_pkg::entry_t          write_entry,

  // per bank
  input  logic [1:0][2:0]          free_slots,
  output logic [1:0]               queue_empty,
  output logic [1:0]               queue_full,
  output logic [1:0]               refill_busy,

  // refill inserts into the windows
  output logic [1:0]               insert_valid,
  output sch_pkg::entry_t [1:0]    insert_entry,
  output logic [1:0]               insert_error,

  output logic                     entry_error
);

  localparam int DEPTH = sch_pkg::QUEUE_DEPTH;

  logic [1:0][4:0] write_pointer;
  logic [1:0][4:0] read_pointer;
  logic [1:0][5:0] count;

  // REFILL STAGES
  logic            read_valid;      // read address registered beside the memory
  logic [5:0]      read_address;
  logic            data_valid;      // memory read data on its way to the window
  logic            data_bank;

  logic [1:0]      waiting;         // lost the read port in the last cycle
  logic            tie_turn;        // bank that wins the next tie

  logic [1:0][1:0] in_flight;
  logic [1:0]      request;
  logic [1:0]      grant;
  logic            grant_bank;
  logic            gated_clk;
  logic [63:0]     read_data;
  logic [6:0]      byte_ok;
  logic            parity_error;

  // QUEUE STATE
  // The count falls at the read-port grant, but the head word is read one edge later. Until then a queue
  // of DEPTH - 1 entries still holds it, and a write there would hit the word under read at one edge.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queue_empty[b] = count[b] == 6'd0;
      queue_full[b] = count[b] == 6'(DEPTH)
                   || (count[b] == 6'(DEPTH - 1) && read_valid && read_address[5] == 1'(b));
    end
  end

  // REFILL REQUESTS
  // A bank asks for the read port while its window has a free slot that no
  // refill in flight will fill.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_flight[b] = {1'b0, read_valid && read_address[5] == 1'(b)} + {1'b0, data_valid && data_bank == 1'(b)};
      refill_busy[b] = in_flight[b] != 2'd0;
      request[b] = !queue_empty[b] && free_slots[b] > {1'b0, in_flight[b]};
    end
  end

  // READ-PORT ARBITRATION
  // A bank that lost in the last cycle goes first, and ties alternate.
  always_comb begin
    if (request == 2'b11) begin
      if (waiting[0]) begin
        grant_bank = 1'b0;
      end else if (waiting[1]) begin
        grant_bank = 1'b1;
      end else begin
        grant_bank = tie_turn;
      end
    end else begin
      grant_bank = request[1];
    end
    grant[0] = request[0] && !grant_bank;
    grant[1] = request[1] && grant_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 2'b00;
      tie_turn <= 1'b0;
    end else begin
      waiting <= request & ~grant;
      if (request == 2'b11 && waiting == 2'b00) begin
        tie_turn <= ~tie_turn;
      end
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_valid && write_bank == 1'(b)) begin
          write_pointer[b] <= write_pointer[b] + 5'd1;
        end
        if (grant[b]) begin
          read_pointer[b] <= read_pointer[b] + 5'd1;
        end
        count[b] <= count[b] + 6'(write_valid && write_bank == 1'(b)) - 6'(grant[b]);
      end
    end
  end

  // READ STAGING
  sch_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    read_address <= {grant_bank, read_pointer[grant_bank]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= request != 2'b00;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_address[5];
  end

  // MEMORY
  sch_memory u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address ({write_bank, write_pointer[write_bank]}),
    .write_data    (write_entry),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // PARITY CHECK
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      byte_ok[i] = ^{read_data[56 + i], read_data[8*i +: 8]};
    end
  end

  assign parity_error = byte_ok != 7'h7f;

  // WINDOW INSERTS
  // The entry is left ungated, because the top selects it with insert_valid.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      insert_valid[b] = data_valid && data_bank == 1'(b);
      insert_entry[b] = read_data;
      insert_error[b] = insert_valid[b] && parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_error <= 1'b0;
    end else begin
      entry_error <= data_valid & parity_error;
    end
  end

endmodule
