// Enqueue stage that moves mapped entries into windows or queues in acceptance order.
module sch_enqueue (
  input  logic                          clk,
  input  logic                          rst_n,

  // mapper registers
  input  logic                          cpu_valid,
  input  sch_pkg::entry_t               cpu_entry,
  input  logic [3:0]                    cpu_bank,
  input  logic [2:0]                    cpu_older,
  output logic                          cpu_take,
  input  logic                          gpu_valid,
  input  sch_pkg::entry_t               gpu_entry,
  input  logic [3:0]                    gpu_bank,
  input  logic [2:0]                    gpu_older,
  output logic                          gpu_take,

  // bank state
  input  logic [15:0]                   queue_empty,
  input  logic [15:0]                   queue_full,
  input  logic [15:0]                   refill_busy,
  input  logic [15:0][2:0]              free_slots,

  // memory write ports
  output logic [7:0]                    write_valid,
  output logic [7:0]                    write_bank,    // bank within the memory
  output sch_pkg::entry_t [7:0]         write_entry,

  // window bypass
  output logic [15:0]                   bypass_valid,
  output sch_pkg::entry_t [15:0]        bypass_entry,

  // occupancy events, for the entries written at the previous edge
  output logic [1:0]                    enter_cpu,
  output logic [1:0]                    enter_gpu
);

  import sch_pkg::*;

  logic [7:0] write_turn;  // 1 when the GPU port wins the next write-port conflict

  logic cpu_clear;
  logic gpu_clear;
  logic cpu_bypass_ok;
  logic gpu_bypass_ok;
  logic cpu_can_write;
  logic gpu_can_write;
  logic conflict;
  logic cpu_wins;
  logic gpu_wins;
  logic cpu_bypass;
  logic gpu_bypass;
  logic cpu_write;
  logic gpu_write;
  logic cpu_first;

  // ACCEPTANCE ORDER
  // An entry waits for every older entry of the other port, except for the
  // other mapper's own entry when that one is for another bank. Older entries
  // behind it have no bank yet, so they always hold this one back.
  assign cpu_clear = cpu_older == 3'd0 || (cpu_older == 3'd1 && gpu_valid && gpu_bank != cpu_bank);
  assign gpu_clear = gpu_older == 3'd0 || (gpu_older == 3'd1 && cpu_valid && cpu_bank != gpu_bank);

  // BYPASS OR WRITE
  assign cpu_bypass_ok = queue_empty[cpu_bank] & ~refill_busy[cpu_bank] & (free_slots[cpu_bank] != 3'd0);
  assign gpu_bypass_ok = queue_empty[gpu_bank] & ~refill_busy[gpu_bank] & (free_slots[gpu_bank] != 3'd0);
  assign cpu_can_write = cpu_valid & cpu_clear & ~cpu_bypass_ok & ~queue_full[cpu_bank];
  assign gpu_can_write = gpu_valid & gpu_clear & ~gpu_bypass_ok & ~queue_full[gpu_bank];

  // WRITE-PORT CONFLICT
  assign conflict = cpu_can_write & gpu_can_write & (cpu_bank[3:1] == gpu_bank[3:1]);
  assign cpu_wins = ~conflict | ~write_turn[cpu_bank[3:1]];
  assign gpu_wins = ~conflict | write_turn[gpu_bank[3:1]];

  assign cpu_bypass = cpu_valid & cpu_clear & cpu_bypass_ok;
  assign gpu_bypass = gpu_valid & gpu_clear & gpu_bypass_ok;
  assign cpu_write = cpu_can_write & cpu_wins;
  assign gpu_write = gpu_can_write & gpu_wins;

  assign cpu_take = cpu_bypass | cpu_write;
  assign gpu_take = gpu_bypass | gpu_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= '0;
    end else if (conflict) begin
      write_turn[cpu_bank[3:1]] <= ~write_turn[cpu_bank[3:1]];
    end
  end

  // MEMORY WRITE PORTS
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_valid[m] = (cpu_write && cpu_bank[3:1] == 3'(m)) || (gpu_write && gpu_bank[3:1] == 3'(m));
      if (cpu_write && cpu_bank[3:1] == 3'(m)) begin
        write_bank[m] = cpu_bank[0];
        write_entry[m] = cpu_entry;
      end else begin
        write_bank[m] = gpu_bank[0];
        write_entry[m] = gpu_entry;
      end
    end
  end

  // WINDOW BYPASS
  // The entry is selected from registered state alone, which keeps the late
  // decision off the data path. When both mappers hold an entry for the bank,
  // only the older one can go.
  assign cpu_first = cpu_older == 3'd0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bypass_valid[b] = (cpu_bypass && cpu_bank == 4'(b)) || (gpu_bypass && gpu_bank == 4'(b));
      if (cpu_valid && cpu_bank == 4'(b) && (cpu_first || !gpu_valid || gpu_bank != 4'(b))) begin
        bypass_entry[b] = cpu_entry;
      end else begin
        bypass_entry[b] = gpu_entry;
      end
    end
  end

  // OCCUPANCY EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enter_cpu <= 2'd0;
      enter_gpu <= 2'd0;
    end else begin
      enter_cpu <= {1'b0, cpu_take};
      enter_gpu <= {1'b0, gpu_take};
    end
  end

endmodule
