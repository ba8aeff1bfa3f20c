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

  task automatic reload_point(int step);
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
      $display("sch_rst_n pulsed %6.2f ns after cfg_rst_n: first acknowledge at edge %0d", delay, edges);
      if (edges < reload_first_allowed || edges > reload_last_allowed) begin
        $display("FAIL edge %0d outside %0d to %0d", edges, reload_first_allowed, reload_last_allowed);
        failures++;
      end
      reload_earliest = edges < reload_earliest ? edges : reload_earliest;
      reload_latest = edges > reload_latest ? edges : reload_latest;
    end
    @(negedge cfg_clk);
    reg_req = 0;
    repeat (20) @(posedge cfg_clk);
  endtask

  // A reset of sch_clk alone, 2 to 121.5 ns wide, with the register block running: the time from release
  // until the scheduler side may answer a transfer again, at the restart exchange's end.
  real restart_last_allowed = 30.0;      // three cfg_clk cycles
  int  restart_steps = 240;
  real restart_earliest = 1000.0;
  real restart_latest = 0.0;

  task automatic restart_point(int step);
    real width;
    real released;
    width = 2.0 + step * 0.5;
    @(negedge cfg_clk);
    #(step * 0.3);
    sch_rst_n = 0;
    #(width);
    sch_rst_n = 1;
    released = $realtime;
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
    if (dut.u_shadow.restarted !== 1'b1) begin
      $display("FAIL sch_rst_n alone %.1f ns wide: restart exchange not done in 500 ns", width);
      failures++;
    end else begin
      $display("sch_rst_n alone %6.1f ns wide: exchange done %6.2f ns after release", width, $realtime - released);
      if ($realtime - released > restart_last_allowed) begin
        $display("FAIL exchange done later than %.1f ns after release", restart_last_allowed);
        failures++;
      end
      restart_earliest = $realtime - released < restart_earliest ? $realtime - released : restart_earliest;
      restart_latest = $realtime - released > restart_latest ? $realtime - released : restart_latest;
    end
    repeat (10) @(posedge cfg_clk);
  endtask

  initial begin
    void'($value$plusargs("reload_last=%d", reload_last_allowed));
    void'($value$plusargs("restart_last_ns=%f", restart_last_allowed));
    void'($value$plusargs("restart_steps=%d", restart_steps));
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
    for (int step = 0; step < restart_steps; step++)
      restart_point(step);
    $display("restart exchange after sch_rst_n alone: done %.2f to %.2f ns after release over %0d resets",
             restart_earliest, restart_latest, restart_steps);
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
