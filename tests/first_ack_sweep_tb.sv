`timescale 1ns / 1ps

// First register acknowledge after both resets, with sch_rst_n released at a swept delay after cfg_rst_n.
module first_ack_sweep_tb;

  localparam real CFG_PERIOD = 10.0;
  localparam logic [7:0] REG_CTRL = 8'h00;

  real sch_period = 0.9375;
  real step_ns = 2.5;                   // 0 to 7 cfg_clk cycles in quarter cycles by default
  int  steps = 29;
  int  first_allowed = 8;               // documented range of the first edge
  int  last_allowed = 14;

  logic sch_clk = 0;
  logic cfg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", sch_period));
    void'($value$plusargs("first=%d", first_allowed));
    void'($value$plusargs("last=%d", last_allowed));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("steps=%d", steps));
    forever #(sch_period / 2.0) sch_clk = ~sch_clk;
  end

  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT
  logic        sch_rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cpu_req_ready;
  logic        gpu_req_ready;
  logic        dfi_cs_p0;
  logic [13:0] dfi_address_p0;
  logic        col_valid;
  logic        col_write;
  logic [3:0]  col_bank;
  logic [1:0]  col_length;
  logic [15:0] col_id;
  logic [7:0]  col_wbuf;
  logic [3:0]  col_qos;
  logic        col_source;
  logic        col_error;
  logic [15:0] scan_out;

  lyrebird_sch dut (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cpu_req_valid  (1'b0),
    .cpu_req_ready  (cpu_req_ready),
    .cpu_req_desc   (72'd0),
    .gpu_req_valid  (1'b0),
    .gpu_req_ready  (gpu_req_ready),
    .gpu_req_desc   (72'd0),
    .dfi_cs_p0      (dfi_cs_p0),
    .dfi_address_p0 (dfi_address_p0),
    .col_valid      (col_valid),
    .col_write      (col_write),
    .col_bank       (col_bank),
    .col_length     (col_length),
    .col_id         (col_id),
    .col_wbuf       (col_wbuf),
    .col_qos        (col_qos),
    .col_source     (col_source),
    .col_error      (col_error),
    .reg_req        (reg_req),
    .reg_write      (1'b0),
    .reg_addr       (REG_CTRL),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // SWEEP
  int failures = 0;
  int earliest = 1000;
  int latest = 0;

  task automatic point(int step);
    int  edges;
    real delay;
    delay = step * step_ns;
    sch_rst_n = 0;
    cfg_rst_n = 0;
    reg_req = 0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    reg_req = 1;
    fork
      begin
        #(delay);
        sch_rst_n = 1;
      end
    join_none
    edges = 0;
    while (!reg_ack && edges < 100) begin
      @(posedge cfg_clk);
      #0.1;
      edges++;
    end
    wait fork;
    if (!reg_ack) begin
      $display("FAIL sch_rst_n released %.2f ns after cfg_rst_n: no acknowledge in 100 edges", delay);
      failures++;
    end else begin
      $display("sch_rst_n %6.2f ns after cfg_rst_n: first acknowledge at edge %0d, CTRL reads %08h", delay, edges,
               reg_rdata);
      if (edges < first_allowed || edges > last_allowed || reg_rdata != 32'd0) begin
        $display("FAIL edge %0d outside %0d to %0d, or CTRL not at its default", edges, first_allowed, last_allowed);
        failures++;
      end
      earliest = edges < earliest ? edges : earliest;
      latest = edges > latest ? edges : latest;
    end
    @(negedge cfg_clk);
    reg_req = 0;
    repeat (3) @(posedge cfg_clk);
  endtask

  // A reset of cfg_clk alone with the scheduler running, and a 3 ns reset of sch_clk at a swept time in
  // the reload that follows.
  int reload_first_allowed = 8;
  int reload_last_allowed = 18;
  int reload_steps = 121;
  int reload_earliest = 1000;
  int reload_latest = 0;
  // Two such pulses, the first 0 to 120 ns into the reload, the second 20 to 35 ns after it
  int twice_last_allowed = 23;
  int twice_earliest = 1000;
  int twice_latest = 0;

  task automatic reload_point(int step, real second = 0.0);
    int  edges;
    real delay;
    delay = step * 1.0;
    cfg_rst_n = 0;
    reg_req = 0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    reg_req = 1;
    fork
      begin
        #(delay);
        sch_rst_n = 0;
        #3;
        sch_rst_n = 1;
        if (second > 0.0) begin
          #(second - 3.0);
          sch_rst_n = 0;
          #3;
          sch_rst_n = 1;
        end
      end
    join_none
    edges = 0;
    while (!reg_ack && edges < 100) begin
      @(posedge cfg_clk);
      #0.1;
      edges++;
    end
    wait fork;
    if (!reg_ack) begin
      $display("FAIL sch_rst_n pulsed %.2f ns after cfg_rst_n: no acknowledge in 100 edges", delay);
      failures++;
    end else begin
      if (second == 0.0) begin
        $display("sch_rst_n pulsed %6.2f ns after cfg_rst_n: first acknowledge at edge %0d", delay, edges);
        if (edges < reload_first_allowed || edges > reload_last_allowed) begin
          $display("FAIL edge %0d outside %0d to %0d", edges, reload_first_allowed, reload_last_allowed);
          failures++;
        end
        reload_earliest = edges < reload_earliest ? edges : reload_earliest;
        reload_latest = edges > reload_latest ? edges : reload_latest;
      end else begin
        $display("sch_rst_n pulsed %6.2f and %6.2f ns after cfg_rst_n: first acknowledge at edge %0d", delay,
                 delay + second, edges);
        if (edges < reload_first_allowed || edges > twice_last_allowed) begin
          $display("FAIL edge %0d outside %0d to %0d", edges, reload_first_allowed, twice_last_allowed);
          failures++;
        end
        twice_earliest = edges < twice_earliest ? edges : twice_earliest;
        twice_latest = edges > twice_latest ? edges : twice_latest;
      end
    end
    @(negedge cfg_clk);
    reg_req = 0;
    repeat (20) @(posedge cfg_clk);
  endtask

  // Resets of sch_clk alone with the register block running, each started 0 to 100 ns after the exchange
  // of the reset before it ended, and 2 to 100 ns wide: the time from release until the exchange ends and
  // the scheduler side may answer a transfer again. A reset that starts while the last answer is still
  // high leaves the next request to wait for its fall.
  real restart_last_allowed = 60.0;
  real restart_widths [13] = '{2.0, 3.0, 4.0, 6.0, 8.0, 12.0, 16.0, 20.0, 25.0, 30.5, 40.0, 60.0, 100.0};
  real restart_delays [29];               // 0 to 36 ns in 1.5 ns steps, then 45, 60, 80 and 100 ns
  real restart_late_latest = 0.0;         // resets started 45 ns or more after the last exchange
  int  restart_steps = 0;
  real restart_earliest = 1000.0;
  real restart_latest = 0.0;
  real restart_long_latest = 0.0;         // resets of 30.5 ns or more

  task automatic restart_point(real width, real delay);
    real released;
    real took;
    #(delay);
    sch_rst_n = 0;
    #(width);
    sch_rst_n = 1;
    released = $realtime;
    restart_steps++;
    fork
      wait (dut.u_shadow.restarted === 1'b0);
      #20;
    join_any
    disable fork;
    fork
      wait (dut.u_shadow.restarted === 1'b1);
      #500;
    join_any
    disable fork;
    took = $realtime - released;
    if (dut.u_shadow.restarted !== 1'b1) begin
      $display("FAIL sch_rst_n alone %.1f ns wide, %.1f ns after the last exchange: not done in 500 ns", width,
               delay);
      failures++;
    end else begin
      $display("sch_rst_n alone %6.1f ns wide, %4.1f ns after the last exchange: exchange done %6.2f ns after release",
               width, delay, took);
      if (took > restart_last_allowed) begin
        $display("FAIL exchange done later than %.1f ns after release", restart_last_allowed);
        failures++;
      end
      restart_earliest = took < restart_earliest ? took : restart_earliest;
      restart_latest = took > restart_latest ? took : restart_latest;
      if (width >= 30.5)
        restart_long_latest = took > restart_long_latest ? took : restart_long_latest;
      if (delay >= 45.0)
        restart_late_latest = took > restart_late_latest ? took : restart_late_latest;
    end
  endtask

  initial begin
    void'($value$plusargs("reload_last=%d", reload_last_allowed));
    void'($value$plusargs("twice_last=%d", twice_last_allowed));
    void'($value$plusargs("restart_last_ns=%f", restart_last_allowed));
    void'($value$plusargs("reload_steps=%d", reload_steps));
    #200;
    for (int step = 0; step < steps; step++)
      point(step);
    $display("first acknowledge after both resets: edges %0d to %0d over %0d releases of sch_rst_n", earliest, latest,
             steps);
    for (int step = 0; step < reload_steps; step++)
      reload_point(step);
    $display("first acknowledge after cfg_rst_n with sch_rst_n pulsed in the reload: edges %0d to %0d over %0d pulses",
             reload_earliest, reload_latest, reload_steps);
    for (int step = 0; step <= 120; step += 4)
      for (int second = 20; second <= 35; second++)
        reload_point(step, second);
    $display("first acknowledge after cfg_rst_n with sch_rst_n pulsed twice in the reload: edges %0d to %0d over 496 pairs",
             twice_earliest, twice_latest);
    for (int d = 0; d < 25; d++)
      restart_delays[d] = d * 1.5;
    restart_delays[25:28] = '{45.0, 60.0, 80.0, 100.0};
    wait (dut.u_shadow.restarted === 1'b1);
    foreach (restart_widths[w])
      foreach (restart_delays[d])
        restart_point(restart_widths[w], restart_delays[d]);
    $display("restart exchange after sch_rst_n alone: done %.2f to %.2f ns after release over %0d resets, at most %.2f ns after one of 30.5 ns or more, at most %.2f ns after one started 45 ns or more after the last exchange",
             restart_earliest, restart_latest, restart_steps, restart_long_latest, restart_late_latest);
    if (failures == 0)
      $display("SWEEP PASS");
    else
      $display("SWEEP FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #400000;
    $display("SWEEP FAIL (watchdog)");
    $finish;
  end

endmodule
