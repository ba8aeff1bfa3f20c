// Quantum controller: occupancy and distinct GPU IDs per quantum, GPU_PRO and the phase split.
module sch_quantum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sch_pkg::config_t  configuration,  // only the quantum fields are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              sched_enable,
  input  logic              activate,
  input  logic              gpu_id_valid,
  input  logic [7:0]        gpu_id_fold,
  input  logic [1:0]        enter_cpu,
  input  logic [1:0]        enter_gpu,
  input  logic              grant_valid,
  input  sch_pkg::command_t grant_command,
  input  logic              grant_source,
  output logic              phase_gpu,
  output logic [8:0]        gpu_pro,
  output logic [15:0]       cpu_phase,
  output logic [8:0]        distinct_quantum,
  output logic [8:0]        distinct_four
);

  import sch_pkg::*;

  localparam int unsigned CLOSE_LEAD = 64;  // cycles between window close and quantum end

  // ARITHMETIC STEPS AFTER THE CLOSE
  localparam logic [5:0] STEP_COUNT_LAST   = 6'd15;
  localparam logic [5:0] STEP_FRAC_LOAD    = 6'd0;
  localparam logic [5:0] STEP_FRAC_LAST    = 6'd11;
  localparam logic [5:0] STEP_WEIGHT_LOAD  = 6'd12;
  localparam logic [5:0] STEP_RATIO_LOAD   = 6'd16;
  localparam logic [5:0] STEP_RATIO_LAST   = 6'd27;
  localparam logic [5:0] STEP_SCALE_LOAD   = 6'd28;
  localparam logic [5:0] STEP_CLAMP        = 6'd41;
  localparam logic [5:0] STEP_PHASE_LOAD   = 6'd42;
  localparam logic [5:0] STEP_DONE         = 6'd52;

  // HELD REQUESTS
  logic [9:0] cpu_held;  // at most 16 banks x 36 entries
  logic [9:0] gpu_held;
  logic       leave;
  logic       leave_cpu;
  logic       leave_gpu;

  assign leave = grant_valid
              && (grant_command == CMD_READ || grant_command == CMD_WRITE || grant_command == CMD_RETIRE);
  assign leave_cpu = leave && !grant_source;
  assign leave_gpu = leave && grant_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_held <= '0;
      gpu_held <= '0;
    end else begin
      cpu_held <= cpu_held + 10'(enter_cpu) - 10'(leave_cpu);
      gpu_held <= gpu_held + 10'(enter_gpu) - 10'(leave_gpu);
    end
  end

  // QUANTUM TIMER
  logic        running;
  logic [15:0] length;
  logic [15:0] length_next;
  logic [15:0] position;
  logic [15:0] position_next;
  logic        boundary;
  logic        close;

  assign boundary = running && position == length - 16'd1;
  assign close = running && position == length - 16'(CLOSE_LEAD + 1);
  assign position_next = boundary ? 16'd0 : position + 16'd1;

  // WINDOW SUMS
  logic [26:0] cpu_sum;
  logic [26:0] gpu_sum;
  logic [26:0] cpu_total;
  logic [26:0] gpu_total;

  always_ff @(posedge clk) begin
    if (!rst_n || activate) begin
      cpu_sum <= '0;
      gpu_sum <= '0;
    end else if (close) begin
      cpu_sum <= '0;
      gpu_sum <= '0;
    end else if (running) begin
      cpu_sum <= cpu_sum + 27'(cpu_held);
      gpu_sum <= gpu_sum + 27'(gpu_held);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_total <= '0;
      gpu_total <= '0;
    end else if (close) begin
      cpu_total <= cpu_sum + 27'(cpu_held);
      gpu_total <= gpu_sum + 27'(gpu_held);
    end
  end

  // GPU ID BITMAPS
  logic [255:0]     bitmap;
  logic [255:0]     bitmap_marked;
  logic [3:0][255:0] history;  // [0] is the window just closed
  logic             bitmap_enable;
  logic             history_enable;
  logic             bitmap_clk;
  logic             history_clk;
  logic             busy;
  logic [5:0]       step;
  logic             counting;

  always_comb begin
    bitmap_marked = bitmap;
    if (gpu_id_valid) begin
      bitmap_marked[gpu_id_fold] = 1'b1;
    end
  end

  assign counting = busy && step <= STEP_COUNT_LAST;
  assign bitmap_enable = !rst_n || activate || close || gpu_id_valid;
  assign history_enable = !rst_n || activate || close || counting;

  sch_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_enable),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  sch_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n || activate || close) begin
      bitmap <= '0;
    end else begin
      bitmap <= bitmap_marked;
    end
  end

  // Counting rotates every history bitmap by 16 bits a cycle, so after 16
  // cycles each is back in place and only the low slice needs a counter.
  always_ff @(posedge history_clk) begin
    if (!rst_n || activate) begin
      history <= '0;
    end else if (close) begin
      history <= {history[2:0], bitmap_marked};
    end else begin
      for (int i = 0; i < 4; i++) begin
        history[i] <= {history[i][15:0], history[i][255:16]};
      end
    end
  end

  // DISTINCT COUNTS
  logic [15:0] union_slice;
  logic [4:0]  quantum_ones;
  logic [4:0]  union_ones;
  logic [8:0]  quantum_count;
  logic [8:0]  four_count;

  assign union_slice = history[0][15:0] | history[1][15:0] | history[2][15:0] | history[3][15:0];

  always_comb begin
    quantum_ones = '0;
    union_ones = '0;
    for (int i = 0; i < 16; i++) begin
      quantum_ones = quantum_ones + 5'(history[0][i]);
      union_ones = union_ones + 5'(union_slice[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || activate || close) begin
      quantum_count <= '0;
      four_count <= '0;
    end else if (counting) begin
      quantum_count <= quantum_count + 9'(quantum_ones);
      four_count <= four_count + 9'(union_ones);
    end
  end

  // ARITHMETIC SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || activate) begin
      busy <= 1'b0;
      step <= '0;
    end else if (close) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != STEP_DONE;
      step <= step + 6'd1;
    end
  end

  // RESTORING DIVIDER
  // Both divisions have a quotient below 2^11 and a dividend that does not
  // exceed the divisor, so each step doubles the remainder after the compare.
  logic [28:0] remainder;
  logic [27:0] divisor;
  logic [10:0] quotient;
  logic [27:0] difference;
  logic        fits;
  logic        dividing;
  logic [10:0] ratio;

  assign difference = remainder[27:0] - divisor;
  assign fits = remainder >= 29'(divisor);
  assign dividing = busy && ((step > STEP_FRAC_LOAD && step <= STEP_FRAC_LAST)
                          || (step > STEP_RATIO_LOAD && step <= STEP_RATIO_LAST));
  assign ratio = four_count == '0 ? 11'd0 : quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else if (busy && step == STEP_FRAC_LOAD) begin
      remainder <= 29'(gpu_total);
      divisor <= 28'(cpu_total) + 28'(gpu_total);
      quotient <= '0;
    end else if (busy && step == STEP_RATIO_LOAD) begin
      remainder <= 29'(quantum_count);
      divisor <= 28'(four_count);
      quotient <= '0;
    end else if (dividing) begin
      remainder <= {(fits ? difference : remainder[27:0]), 1'b0};
      quotient <= {quotient[9:0], fits};
    end
  end

  // SHIFT-AND-ADD MULTIPLIER
  logic [29:0] multiplicand;
  logic [11:0] multiplier;
  logic [29:0] product;
  logic [8:0]  gpu_pro_next;
  logic [15:0] cpu_phase_next;
  logic [13:0] scaled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
    end else if (busy && step == STEP_WEIGHT_LOAD) begin
      multiplicand <= 30'(quotient[9:0]);
      multiplier <= 12'(configuration.weight);
      product <= '0;
    end else if (busy && step == STEP_SCALE_LOAD) begin
      multiplicand <= product;
      multiplier <= 12'd1024 + 12'(ratio);
      product <= '0;
    end else if (busy && step == STEP_PHASE_LOAD) begin
      multiplicand <= 30'(length_next);
      multiplier <= 12'd256 - 12'(gpu_pro_next);
      product <= '0;
    end else if (multiplier != '0) begin
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
      product <= multiplier[0] ? product + multiplicand : product;
    end
  end

  // GPU_PRO AND CPU PHASE
  assign scaled = product[29:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gpu_pro_next <= 9'd128;
      cpu_phase_next <= '0;
    end else if (busy && step == STEP_CLAMP) begin
      if (cpu_total == '0) begin
        gpu_pro_next <= 9'd256;
      end else if (gpu_total == '0) begin
        gpu_pro_next <= 9'd0;
      end else if (scaled >= 14'd256) begin
        gpu_pro_next <= 9'd256;
      end else begin
        gpu_pro_next <= 9'(scaled);
      end
    end else if (busy && step == STEP_DONE) begin
      cpu_phase_next <= product[23:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distinct_quantum <= '0;
      distinct_four <= '0;
    end else if (busy && step == STEP_RATIO_LOAD) begin
      distinct_quantum <= quantum_count;
      distinct_four <= four_count;
    end
  end

  // QUANTUM BOUNDARY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      length <= 16'd1024;
      length_next <= 16'd1024;
      position <= '0;
      gpu_pro <= 9'd128;
      cpu_phase <= '0;
      phase_gpu <= 1'b0;
    end else if (activate) begin
      running <= 1'b1;
      length <= configuration.quantum_length;
      length_next <= configuration.quantum_length;
      position <= '0;
      gpu_pro <= 9'd128;
      cpu_phase <= configuration.quantum_length >> 1;
      phase_gpu <= 1'b0;
    end else if (!sched_enable) begin
      running <= 1'b0;
    end else if (running) begin
      if (close) begin
        length_next <= configuration.quantum_length;
      end
      if (boundary) begin
        length <= length_next;
        gpu_pro <= gpu_pro_next;
        cpu_phase <= cpu_phase_next;
      end
      position <= position_next;
      phase_gpu <= position_next >= (boundary ? cpu_phase_next : cpu_phase);
    end
  end

endmodule
