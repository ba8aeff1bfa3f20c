`timescale 1ns / 1ps

module reset_order_xcheck_tb;

  import sch_model_pkg::*;

  localparam real CFG_PERIOD = 10.0;
  localparam int  REQUESTS = 32;        // each port
  localparam int  ACCESS_LIMIT = 200;   // cfg_clk cycles to an acknowledge
  localparam int  BUSY_POLLS = 40;
  localparam int  READY_LIMIT = 4000;   // sch_clk cycles from the commit to ready
  localparam int  OFFER_LIMIT = 64;     // sch_clk cycles that one descriptor is offered
  localparam int  REPORT_LIMIT = 8000;  // sch_clk cycles from the last offer to its column report
  localparam int  TAIL = 200;           // sch_clk cycles checked after the last report
  localparam real WATCHDOG = 100_000.0;

  // POINT
  real sch_period = 0.9375;
  real cfg_phase = 0.0;     // delay of cfg_clk and of both releases
  real cfg_release = 40.0;
  int  gap = 10;            // cfg_clk edges from the release of cfg_rst_n to that of sch_rst_n, or before it

  // CLOCKS AND RESETS
  // Edges are scheduled on absolute times, so that 0.9375 ns does not drift at 1 ps resolution.
  // Both resets assert at time 0, before any edge, and every register starts unknown.
  logic sch_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic sch_rst_n;
  logic cfg_rst_n;
  real  cfg_release_time;
  real  sch_release_time;

  initial begin
    void'($value$plusargs("period_ns=%f", sch_period));
    void'($value$plusargs("phase_ns=%f", cfg_phase));
    void'($value$plusargs("cfg_release_ns=%f", cfg_release));
    void'($value$plusargs("gap=%d", gap));
    cfg_release_time = cfg_phase + cfg_release;
    sch_release_time = cfg_release_time + gap * CFG_PERIOD;
    if ($value$plusargs("sch_release_ns=%f", sch_release_time))
      gap = 0;
    sch_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        automatic realtime next_edge = 0.0;
        forever begin
          next_edge += sch_period / 2.0;
          #(next_edge - $realtime);
          sch_clk = ~sch_clk;
        end
      end
      begin
        automatic realtime next_edge = cfg_phase;
        forever begin
          next_edge += CFG_PERIOD / 2.0;
          #(next_edge - $realtime);
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(cfg_release_time);
        cfg_rst_n = 1'b1;
      end
      begin
        #(sch_release_time);
        sch_rst_n = 1'b1;
      end
    join_none
  end

  // DUT
  logic        cpu_req_valid = 1'b0;
  logic [71:0] cpu_req_desc = '0;
  logic        gpu_req_valid = 1'b0;
  logic [71:0] gpu_req_desc = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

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
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  lyrebird_sch dut (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cpu_req_valid  (cpu_req_valid),
    .cpu_req_ready  (cpu_req_ready),
    .cpu_req_desc   (cpu_req_desc),
    .gpu_req_valid  (gpu_req_valid),
    .gpu_req_ready  (gpu_req_ready),
    .gpu_req_desc   (gpu_req_desc),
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
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // UNKNOWN VALUES
  int  unknown_samples;
  real first_unknown[string];

  function automatic void sample(string name, logic unknown);
    if (unknown) begin
      unknown_samples++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
        $display("%t: %s is unknown", $realtime, name);
      end
    end
  endfunction

  // CHECK WINDOWS
  // The scheduler side is sampled at every falling sch_clk edge from the first one after sch_rst_n rises,
  // and the register side at every falling cfg_clk edge from the first one after cfg_rst_n rises. No
  // settling cycle follows a release, because each reset has been held for four or more rising edges of
  // its clock, against the three that the interface asks for. Every register then holds its reset value,
  // and every output either falls with the reset or leaves such a register. The third edge after release
  // bounds only the first access or transfer. The levels between the register block and the shadow are
  // held to the same rule, restart_req included although it has no reset. A bus is sampled only while
  // its qualifier is 1.

  // Where sch_rst_n ends before cfg_clk's first rising edge or within two sch_clk cycles after it, the
  // restart request can keep its power-up value for up to six sch_clk cycles after the later of the two,
  // as the interface states (Resets).
  realtime first_cfg_edge = -1.0;
  realtime restart_known_from = 1.0e9;

  always @(posedge cfg_clk)
    if (first_cfg_edge < 0.0) begin
      first_cfg_edge = $realtime;
      if (sch_release_time < first_cfg_edge + 2.0 * sch_period)
        restart_known_from = (sch_release_time > first_cfg_edge ? sch_release_time : first_cfg_edge)
                             + 6.0 * sch_period;
      else
        restart_known_from = 0.0;
    end

  // SCHEDULER SIDE
  int commands;
  int column_commands;
  int beats;
  int retired;

  always @(negedge sch_clk) begin
    if (sch_rst_n === 1'b1) begin
      sample("cpu_req_ready", $isunknown(cpu_req_ready));
      sample("gpu_req_ready", $isunknown(gpu_req_ready));
      sample("dfi_cs_p0", $isunknown(dfi_cs_p0));
      sample("dfi_address_p0", $isunknown(dfi_address_p0));
      sample("col_valid", $isunknown(col_valid));
      if (col_valid === 1'b1) begin
        sample("col_write", $isunknown(col_write));
        sample("col_bank", $isunknown(col_bank));
        sample("col_length", $isunknown(col_length));
        sample("col_id", $isunknown(col_id));
        sample("col_wbuf", $isunknown(col_wbuf));
        sample("col_qos", $isunknown(col_qos));
        sample("col_source", $isunknown(col_source));
        sample("col_error", $isunknown(col_error));
      end

      sample("commit_ack", $isunknown(dut.commit_ack));
      if (dut.commit_ack === 1'b1) sample("commit_accepted", $isunknown(dut.commit_accepted));
      sample("fetch_req", $isunknown(dut.fetch_req));
      sample("snapshot_req", $isunknown(dut.snapshot_req));
      if (dut.snapshot_req === 1'b1) begin
        sample("snapshot_config", $isunknown(dut.snapshot_config));
        sample("snapshot_status", $isunknown(dut.snapshot_status));
      end
      sample("sch_running", $isunknown(dut.sch_running));
      if ($realtime > restart_known_from)
        sample("restart_req", $isunknown(dut.restart_req));
      sample("sched_enable", $isunknown(dut.sched_enable));
      sample("activate", $isunknown(dut.activate));

      if (dfi_cs_p0 === 1'b1 && !$isunknown(dfi_address_p0)) begin
        automatic dram_command_t command = decode_command(1'b1, dfi_address_p0);
        commands++;
        if (command.kind == DRAM_RD || command.kind == DRAM_WR) column_commands++;
      end
      if (col_valid === 1'b1 && col_error === 1'b0) beats++;
      if (col_valid === 1'b1 && col_error === 1'b1) retired++;
    end
  end

  // REGISTER SIDE
  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b1) begin
      sample("reg_ack", $isunknown(reg_ack));
      if (reg_ack === 1'b1) sample("reg_rdata", $isunknown(reg_rdata));

      sample("commit_req", $isunknown(dut.commit_req));
      if (dut.commit_req === 1'b1) sample("commit_data", $isunknown(dut.commit_data));
      sample("snapshot_ack", $isunknown(dut.snapshot_ack));
      sample("restart_ack", $isunknown(dut.restart_ack));
      sample("cfg_running", $isunknown(dut.cfg_running));
    end
  end

  // FAILURES
  int failures;

  function automatic void fail(string message);
    failures++;
    $display("%t: %s", $realtime, message);
  endfunction

  // REGISTER ACCESS
  int accesses;

  task automatic access(logic write, logic [7:0] number, logic [31:0] data, output logic [31:0] read_data,
                        output bit done);
    int cycles = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = number;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    read_data = reg_rdata;
    done = reg_ack === 1'b1;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && cycles < 2 * ACCESS_LIMIT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    done = done && reg_ack === 1'b0;
    accesses++;
    if (!done) fail($sformatf("%s of register %02h was not acknowledged", write ? "write" : "read", number));
  endtask

  // Polls COMMIT until BUSY reads 0 and returns the last value read.
  task automatic wait_idle(output logic [31:0] value, output bit done);
    for (int poll = 0; poll < BUSY_POLLS; poll++) begin
      access(1'b0, REG_COMMIT, '0, value, done);
      if (!done || value[0] === 1'b0) return;
    end
    done = 1'b0;
    fail($sformatf("COMMIT.BUSY did not read 0 in %0d reads", BUSY_POLLS));
  endtask

  // TRAFFIC
  // Reads and writes of both lengths, spread over every bank, with a few rows a port.
  function automatic bit [71:0] request(bit gpu, int n);
    settings_t settings = default_settings();
    int        bank = gpu ? (5 * n + 3) % 16 : n % 16;
    int        row = gpu ? 40 + n / 16 : 7 + (n / 8) % 2;
    int        column = (3 * n + (gpu ? 32 : 0)) % 64;
    bit        write = n % 3 == 1;
    bit [1:0]  length = n % 5 == 4 ? 2'd1 : 2'd0;
    bit [15:0] id = {gpu, 15'(n)};
    return make_descriptor(place_address(settings, bank, row, column, '0), write, length, 4'(n), id, 8'(n), 1'b0);
  endfunction

  int accepted;
  int withdrawn;

  // Ready is sampled half a cycle before the rising edge that transfers. A descriptor is withdrawn only
  // after ready has stayed low or unknown for OFFER_LIMIT cycles, which breaks the port's rule but
  // keeps a failing run short.
  task automatic offer(bit gpu);
    @(negedge sch_clk);
    for (int n = 0; n < REQUESTS; n++) begin
      bit taken = 1'b0;
      int cycles = 0;
      if (gpu) begin
        gpu_req_valid = 1'b1;
        gpu_req_desc = request(gpu, n);
      end else begin
        cpu_req_valid = 1'b1;
        cpu_req_desc = request(gpu, n);
      end
      while (!taken && cycles < OFFER_LIMIT) begin
        taken = (gpu ? gpu_req_ready : cpu_req_ready) === 1'b1;
        @(negedge sch_clk);
        cycles++;
      end
      if (taken) accepted++;
      else withdrawn++;
      if (n % 4 == 3 || !taken || n == REQUESTS - 1) begin
        if (gpu) gpu_req_valid = 1'b0;
        else cpu_req_valid = 1'b0;
        @(negedge sch_clk);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    bit          done;
    real         ready_time;
    real         first_time;
    string       first_name;

    $timeformat(-9, 3, " ns", 12);
    ready_time = -1.0;

    fork
      begin
        #(WATCHDOG);
        fail("the run did not finish");
        $error("reset order check did not finish");
        $display("XCHECK FAIL");
        $finish;
      end
    join_none

    wait (sch_rst_n === 1'b1);
    repeat (3) @(posedge cfg_clk);

    // ENABLE AND COMMIT
    access(1'b1, REG_CTRL, 32'h1, value, done);
    if (done) wait_idle(value, done);
    if (done) access(1'b1, REG_COMMIT, 32'h1, value, done);
    if (done) wait_idle(value, done);
    if (done && value[1] !== 1'b0) fail($sformatf("the commit read back REFUSED %b", value[1]));

    // READY
    for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
      @(negedge sch_clk);
      if (cpu_req_ready === 1'b1 && gpu_req_ready === 1'b1) begin
        ready_time = $realtime;
        break;
      end
    end
    if (ready_time < 0.0) fail($sformatf("ready did not rise within %0d cycles of the commit", READY_LIMIT));

    // REQUESTS AND REPORTS
    fork
      offer(1'b0);
      offer(1'b1);
    join
    for (int cycle = 0; cycle < REPORT_LIMIT && beats + retired < accepted; cycle++) @(negedge sch_clk);
    repeat (TAIL) @(negedge sch_clk);
    access(1'b0, REG_STATUS, '0, value, done);

    if (commands == 0) fail("no command on dfi_cs_p0");
    if (beats == 0) fail("no column beat on col_valid");

    // SUMMARY
    first_name = "";
    foreach (first_unknown[name]) begin
      if (first_name == "" || first_unknown[name] < first_time) begin
        first_name = name;
        first_time = first_unknown[name];
      end
    end
    $display("point sch_clk %.4f ns, cfg_clk phase %.2f ns, cfg_rst_n %.1f ns, sch_rst_n %.1f ns (gap %0d edges)",
             sch_period, cfg_phase, cfg_release_time, sch_release_time, gap);
    $display("point counts: %0d accesses, %s, %0d of %0d requests taken (%0d withdrawn), %0d commands (%0d column), %s",
             accesses, ready_time < 0.0 ? "no ready" : $sformatf("ready at %.1f ns", ready_time), accepted,
             2 * REQUESTS, withdrawn, commands, column_commands,
             $sformatf("%0d column beats, %0d retired", beats, retired));
    if (first_name == "")
      $display("point unknowns: 0 samples");
    else
      $display("point unknowns: %0d samples in %0d signals, first %s at %.3f ns", unknown_samples,
               first_unknown.num(), first_name, first_time);

    if (failures || unknown_samples) begin
      $error("reset order check failed");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
