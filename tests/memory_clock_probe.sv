// Port accesses and clock pulses of one queue memory, watched from inside sch_memory.
module memory_clock_probe (
  input logic clk,
  input logic rst_n,
  input logic write_enable,
  input logic read_enable,
  input logic write_clock,        // wclk pin of the memory
  input logic write_pin_enable,   // wen_in pin
  input logic read_clock,         // rclk pin
  input logic read_pin_enable     // ren_in pin
);

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int PRINTED_EDGES = 3;   // failing edges printed per pin

  string  name;
  string  pin_name [2] = '{"wclk", "rclk"};
  string  enable_name [2] = '{"wen_in", "ren_in"};

  // ACCESS COUNTS
  longint cycles = 0;                 // out of reset
  longint writes = 0;
  longint reads = 0;

  // PULSE COUNTS
  longint clock_edges = 0;            // every rising clk edge, reset included
  longint clock_time = -1;            // time of the last one
  longint enabled [2] = '{0, 0};      // cycles whose enable the pin samples high
  longint pin_edges [2] = '{0, 0};
  longint idle_edges [2] = '{0, 0};   // pin edges with the enable low

  // NAME
  // The memory is named by its generate index in the instance path.
  initial begin
    string path;
    int    start;
    path = $sformatf("%m");
    name = path;
    start = -1;
    for (int i = 0; i + 9 <= path.len(); i++)
      if (path.substr(i, i + 8) == "g_memory[")
        start = i;
    if (start >= 0)
      for (int i = start; i < path.len(); i++)
        if (path[i] == "]") begin
          name = path.substr(start, i);
          break;
        end
  end

  // CLOCK EDGES
  always @(posedge clk) begin
    clock_edges++;
    clock_time = longint'($time);
    if (write_pin_enable)
      enabled[WRITE]++;
    if (read_pin_enable)
      enabled[READ]++;
    if (rst_n) begin
      cycles++;
      if (write_enable)
        writes++;
      if (read_enable)
        reads++;
    end
  end

  // MEMORY PIN EDGES
  // The enable is read in a block on the pin's own edge, as the memory reads
  // it. Where that block runs ahead of the clk block at the same time step,
  // the edge is numbered as the one in progress.
  function automatic void pin_edge(int pin, logic pin_enable);
    longint edge_number;
    pin_edges[pin]++;
    if (pin_enable !== 1'b1) begin
      idle_edges[pin]++;
      edge_number = clock_time == longint'($time) ? clock_edges : clock_edges + 1;
      if (idle_edges[pin] <= PRINTED_EDGES)
        $display("MEMORY CLOCK FAIL %s %s: edge %0d with %s low", name, pin_name[pin], edge_number,
                 enable_name[pin]);
    end
  endfunction

  always @(posedge write_clock)
    pin_edge(WRITE, write_pin_enable);

  always @(posedge read_clock)
    pin_edge(READ, read_pin_enable);

  // REPORT
  final begin
    bit failed;
    failed = 0;
    $display("MEMORY %s cycles %0d writes %0d reads %0d", name, cycles, writes, reads);
    for (int pin = 0; pin < 2; pin++) begin
      if (idle_edges[pin] != 0) begin
        failed = 1;
        $display("MEMORY CLOCK FAIL %s %s: %0d edges with %s low", name, pin_name[pin], idle_edges[pin],
                 enable_name[pin]);
      end
      if (pin_edges[pin] != enabled[pin]) begin
        failed = 1;
        $display("MEMORY CLOCK FAIL %s %s: %0d edges for %0d cycles with %s high", name, pin_name[pin],
                 pin_edges[pin], enabled[pin], enable_name[pin]);
      end
    end
    if (!failed)
      $display("MEMORY CLOCK PASS %s wclk %0d edges rclk %0d edges in %0d cycles, one per enabled cycle",
               name, pin_edges[WRITE], pin_edges[READ], clock_edges);
  end

endmodule

// The wrapper has no reset, so the queue's reset is reached by an upward name.
bind sch_memory memory_clock_probe u_memory_clock_probe (
  .clk              (clk),
  .rst_n            (u_queue.rst_n),
  .write_enable     (write_enable),
  .read_enable      (read_enable),
  .write_clock      (u_regfile.wclk),
  .write_pin_enable (u_regfile.wen_in),
  .read_clock       (u_regfile.rclk),
  .read_pin_enable  (u_regfile.ren_in)
);
