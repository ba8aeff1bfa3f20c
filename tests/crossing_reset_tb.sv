`timescale 1ns/1ps

module crossing_reset_tb;

  import sch_pkg::*;

  localparam bit [7:0] REG_CTRL       = 8'h00;
  localparam bit [7:0] REG_COMMIT     = 8'h01;
  localparam bit [7:0] REG_ADDR_MAP   = 8'h03;
  localparam bit [7:0] REG_TIMING_ACT = 8'h04;
  localparam bit [7:0] REG_TIMING_PRE = 8'h05;
  localparam bit [7:0] REG_TIMING_COL = 8'h06;
  localparam bit [7:0] REG_TIMING_WR  = 8'h07;
  localparam bit [7:0] REG_REFRESH    = 8'h08;
  localparam bit [7:0] REG_AGE        = 8'h09;
  localparam bit [7:0] REG_QUANTUM    = 8'h0A;

  localparam bit [15:0] QUANTUM_LENGTH = 16'h1000;
  localparam bit [7:0]  WEIGHT_DEFAULT = 8'h10;
  localparam bit [7:0]  WEIGHT_OTHER   = 8'h33;

  // SWEEPS
  localparam real STEP                = 0.25;
  localparam int  COMMIT_STEPS        = 160;    // 0 to 40 ns after commit_ack rises
  localparam real COMMIT_RESET        = 5.0;
  localparam int  SNAPSHOT_STEPS      = 240;    // 0 to 60 ns after snapshot_req rises, a whole loop
  localparam real SNAPSHOT_RESET      = 3.0;
  localparam int  CHAIN_OFFSETS       = 48;     // reset A 0 to 11.75 ns after restart_req is up
  localparam int  CHAIN_DELAYS        = 15;     // reset B 0 to 14 ns after restarted rises
  localparam real CHAIN_DELAY_STEP    = 1.0;
  localparam real CHAIN_RESET_FIRST   = 4.7;
  localparam real CHAIN_RESET_A       = 13.5;
  localparam real CHAIN_RESET_B       = 3.7;
  localparam int  RELOAD_RELEASES     = 41;     // sch_rst_n released 20 to 30 ns after cfg_rst_n
  localparam int  RELOAD_GAPS         = 7;      // second reset 12 to 24 ns after that release
  localparam real RELOAD_GAP_STEP     = 2.0;
  localparam real RELOAD_CFG_RESET    = 83.3;
  localparam real RELOAD_SCH_LEAD     = 65.0;   // first sch_clk reset starts this long before cfg_rst_n ends
  localparam real RELOAD_RESET_B      = 3.8;
  localparam real ANCHOR_LIMIT        = 500.0;
  localparam real QUIET_WINDOW        = 2000.0; // about 34 captures in the normal loop
  localparam real WATCHDOG            = 10_000_000.0;
  localparam int  ACTIVE_LIMIT        = 4000;   // sch_clk cycles from release to activation
  localparam int  BUSY_POLLS          = 40;

  // CLOCKS
  // Edges are scheduled on absolute times, so that 0.9375 ns does not drift at 1 ps resolution.
  real  sch_period = 0.9375;
  real  cfg_period = 10.0;
  logic sch_clk = 0;
  logic cfg_clk = 0;

  initial begin
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", sch_period));
    next_edge = 0.0;
    forever begin
      next_edge += sch_period / 2.0;
      #(next_edge - $realtime);
      sch_clk = ~sch_clk;
    end
  end

  initial begin
    realtime next_edge;
    next_edge = 2.6;
    #(next_edge);
    forever begin
      next_edge += cfg_period / 2.0;
      #(next_edge - $realtime);
      cfg_clk = ~cfg_clk;
    end
  end

  // DUT
  logic        sch_rst_n = 1;
  logic        cfg_rst_n = 1;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  lyrebird_sch dut (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cpu_req_valid  (1'b0),
    .cpu_req_ready  (),
    .cpu_req_desc   ('0),
    .gpu_req_valid  (1'b0),
    .gpu_req_ready  (),
    .gpu_req_desc   ('0),
    .dfi_cs_p0      (),
    .dfi_address_p0 (),
    .col_valid      (),
    .col_write      (),
    .col_bank       (),
    .col_length     (),
    .col_id         (),
    .col_wbuf       (),
    .col_qos        (),
    .col_source     (),
    .col_error      (),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // RESULTS
  localparam int COMMIT_ACCEPTED = 0;
  localparam int SNAPSHOT_CONFIG = 1;
  localparam int SNAPSHOT_STATUS = 2;
  localparam int MONITORS = 3;

  string   bus_name [MONITORS] = '{"commit_accepted", "snapshot_config", "snapshot_status"};
  realtime last_change [MONITORS] = '{0.0, 0.0, 0.0};
  int      changes [MONITORS] = '{0, 0, 0};
  int      samples [MONITORS] = '{0, 0, 0};
  int      violations [MONITORS] = '{0, 0, 0};
  int      mismatches = 0;
  int      loop_faults = 0;
  string   point = "bring-up";

  function automatic void mismatch(string message);
    mismatches++;
    $display("CROSSING MISMATCH %s at %0.3f ns: %s", point, $realtime, message);
  endfunction

  function automatic void loop_fault(string message);
    loop_faults++;
    $display("CROSSING LOOP %s at %0.3f ns: %s", point, $realtime, message);
  endfunction

  function automatic int violation_total();
    int total;
    total = 0;
    for (int monitor = 0; monitor < MONITORS; monitor++)
      total += violations[monitor];
    return total;
  endfunction

  function automatic int sample_total();
    int total;
    total = 0;
    for (int monitor = 0; monitor < MONITORS; monitor++)
      total += samples[monitor];
    return total;
  endfunction

  // CROSSING MONITORS
  // A bus is sampled at a cfg_clk edge with the values from before that edge. It must have been
  // stable since before the edge at which the qualifier's first synchroniser stage took the level
  // that the current high stretch shows, which is one cfg_clk edge before the stretch began.
  realtime latest_edge = 0.0;
  realtime previous_edge = 0.0;
  realtime ack_high_since = 0.0;
  realtime ack_first_stage = 0.0;
  realtime snapshot_high_since = 0.0;
  realtime snapshot_first_stage = 0.0;

  always @(posedge cfg_clk) begin
    previous_edge = latest_edge;
    latest_edge = $realtime;
  end

  // Each qualifier leaves a flop clocked by cfg_clk, so it rises after the edge recorded above.
  always @(posedge dut.u_registers.commit_ack_sync) begin
    ack_high_since = $realtime;
    ack_first_stage = previous_edge;
  end

  always @(posedge dut.u_registers.snapshot_req_sync) begin
    snapshot_high_since = $realtime;
    snapshot_first_stage = previous_edge;
  end

  // Each bus is watched by a loop of its own. A level-sensitive always block that only stores the
  // time ran once, at time 0, in Verilator 5.046, and left the bus looking stable for ever.
  initial forever begin
    @(dut.u_shadow.commit_accepted);
    last_change[COMMIT_ACCEPTED] = $realtime;
    changes[COMMIT_ACCEPTED]++;
  end

  initial forever begin
    @(dut.u_shadow.snapshot_config);
    last_change[SNAPSHOT_CONFIG] = $realtime;
    changes[SNAPSHOT_CONFIG]++;
  end

  initial forever begin
    @(dut.u_shadow.snapshot_status);
    last_change[SNAPSHOT_STATUS] = $realtime;
    changes[SNAPSHOT_STATUS]++;
  end

  function automatic void check_sample(int monitor, logic qualifier, realtime high_since, realtime first_stage);
    samples[monitor]++;
    if (qualifier && last_change[monitor] < first_stage)
      return;
    violations[monitor]++;
    if (!qualifier)
      $display("CROSSING VIOLATION %s %s: sampled at %0.3f ns with its qualifier low", bus_name[monitor], point,
               $realtime);
    else
      $display("CROSSING VIOLATION %s %s: sampled at %0.3f ns, changed at %0.3f ns, qualifier high since %0.3f ns, first stage at %0.3f ns",
               bus_name[monitor], point, $realtime, last_change[monitor], high_since, first_stage);
  endfunction

  always @(posedge cfg_clk) begin
    if (dut.u_registers.acknowledged)
      check_sample(COMMIT_ACCEPTED, dut.u_registers.commit_ack_sync, ack_high_since, ack_first_stage);
    if (dut.u_registers.capture) begin
      check_sample(SNAPSHOT_CONFIG, dut.u_registers.snapshot_req_sync, snapshot_high_since, snapshot_first_stage);
      check_sample(SNAPSHOT_STATUS, dut.u_registers.snapshot_req_sync, snapshot_high_since, snapshot_first_stage);
    end
  end

  // REGISTER PORT
  task automatic reg_access(bit write, bit [7:0] number, bit [31:0] data, output bit [31:0] value);
    int edges;
    @(negedge cfg_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = number;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end while (!reg_ack && edges < 30);
    if (!reg_ack)
      mismatch($sformatf("no reg_ack for register %02h", number));
    value = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 0;
    reg_write = 0;
    edges = 0;
    while (reg_ack && edges < 30) begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end
    if (reg_ack)
      mismatch("reg_ack did not fall after reg_req fell");
  endtask

  task automatic reg_write_value(bit [7:0] number, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, number, data, ignored);
  endtask

  // Polls BUSY and returns REFUSED.
  task automatic wait_not_busy(output bit refused);
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_access(0, REG_COMMIT, 0, value);
      polls++;
    end while (value[0] && polls < BUSY_POLLS);
    if (value[0])
      mismatch($sformatf("COMMIT.BUSY still set after %0d polls", BUSY_POLLS));
    refused = value[1];
  endtask

  task automatic wait_active();
    int cycles;
    cycles = 0;
    while (!dut.u_shadow.sched_enable && cycles < ACTIVE_LIMIT) begin
      @(posedge sch_clk);
      cycles++;
    end
    if (!dut.u_shadow.sched_enable)
      mismatch($sformatf("scheduler not active %0d cycles after its reset", ACTIVE_LIMIT));
  endtask

  // CONSISTENCY
  // REFUSED = 0 exactly when the committed copy holds the WEIGHT just committed, and the shadow
  // copy that the scheduler runs equals the committed copy.
  bit [7:0] weight_committed = WEIGHT_DEFAULT;

  task automatic check_consistent(bit [7:0] weight_new, bit refused);
    config_t committed;
    config_t running;
    committed = dut.u_registers.committed;
    running = dut.u_shadow.configuration;
    if (!refused && committed.weight != weight_new)
      mismatch($sformatf("REFUSED = 0 but the committed WEIGHT is %02h, not the new %02h", committed.weight,
                         weight_new));
    if (refused && committed.weight != weight_committed)
      mismatch($sformatf("REFUSED = 1 but the committed WEIGHT is %02h, not the old %02h", committed.weight,
                         weight_committed));
    if (running != committed)
      mismatch($sformatf("the scheduler runs WEIGHT %02h ENABLE %0d, the committed copy holds WEIGHT %02h ENABLE %0d%s",
                         running.weight, running.enable, committed.weight, committed.enable,
                         running.weight == committed.weight && running.enable == committed.enable ?
                         " and other fields differ" : ""));
    if (!refused)
      weight_committed = weight_new;
  endtask

  // BRING-UP
  // Both resets, then the LPDDR5X-8533 settings, ENABLE and a commit.
  task automatic bring_up();
    bit refused;
    #0.1;
    sch_rst_n = 0;
    cfg_rst_n = 0;
    #60;
    @(negedge sch_clk);
    sch_rst_n = 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    reg_write_value(REG_ADDR_MAP,   32'h000F_0B05);
    reg_write_value(REG_TIMING_ACT, 32'h0640_2D14);
    reg_write_value(REG_TIMING_PRE, 32'h1602_1714);
    reg_write_value(REG_TIMING_COL, 32'h0410_0402);
    reg_write_value(REG_TIMING_WR,  32'h1A16_0A34);
    reg_write_value(REG_REFRESH,    32'h012B_0FE9);
    reg_write_value(REG_AGE,        32'h000C_2080);
    reg_write_value(REG_QUANTUM,    {8'h00, WEIGHT_DEFAULT, QUANTUM_LENGTH});
    reg_write_value(REG_CTRL,       32'h0000_0001);
    reg_write_value(REG_COMMIT,     32'h0000_0001);
    wait_not_busy(refused);
    if (refused)
      mismatch("first commit refused");
    wait_active();
    check_consistent(WEIGHT_DEFAULT, refused);
  endtask

  // SWEEP A: COMMIT CUT BY A RESET
  // Each point commits the other WEIGHT and resets sch_clk at an offset from the acknowledge. At a
  // cfg_clk period of exactly 10 ns the acknowledge meets only three phases of cfg_clk, so the sweep
  // is also run at 10.006 ns.
  task automatic sweep_commit(real period);
    bit       refused;
    bit [7:0] weight_new;
    real      offset;
    int       refused_points;
    int       violations_start;
    int       samples_start;
    cfg_period = period;
    refused_points = 0;
    violations_start = violation_total();
    samples_start = sample_total();
    for (int step = 0; step <= COMMIT_STEPS; step++) begin
      offset = step * STEP;
      weight_new = weight_committed == WEIGHT_OTHER ? WEIGHT_DEFAULT : WEIGHT_OTHER;
      point = $sformatf("commit sweep at cfg_clk %0.3f ns, reset %0.2f ns after commit_ack", period, offset);
      reg_write_value(REG_QUANTUM, {8'h00, weight_new, QUANTUM_LENGTH});
      fork
        reg_write_value(REG_COMMIT, 32'h0000_0001);
        begin
          @(posedge dut.u_shadow.commit_ack);
          #(offset);
          sch_rst_n = 0;
          #(COMMIT_RESET);
          sch_rst_n = 1;
        end
      join
      wait_active();
      wait_not_busy(refused);
      refused_points += refused;
      check_consistent(weight_new, refused);
    end
    $display("commit sweep at cfg_clk %0.3f ns: %0d points, %0d samples, %0d violations, %0d refused", period,
             COMMIT_STEPS + 1, sample_total() - samples_start, violation_total() - violations_start, refused_points);
  endtask

  // SWEEP B: SNAPSHOT CUT BY A RESET
  // The committed WEIGHT does not change here, so REFUSED keeps its value from the last commit.
  task automatic sweep_snapshot(real period);
    bit  refused;
    real offset;
    int  violations_start;
    int  samples_start;
    cfg_period = period;
    violations_start = violation_total();
    samples_start = sample_total();
    for (int step = 0; step <= SNAPSHOT_STEPS; step++) begin
      offset = step * STEP;
      point = $sformatf("snapshot sweep at cfg_clk %0.3f ns, reset %0.2f ns after snapshot_req", period, offset);
      @(posedge dut.u_shadow.snapshot_req);
      #(offset);
      sch_rst_n = 0;
      #(SNAPSHOT_RESET);
      sch_rst_n = 1;
      wait_active();
      wait_not_busy(refused);
      check_consistent(weight_committed, refused);
    end
    $display("snapshot sweep at cfg_clk %0.3f ns: %0d points, %0d samples, %0d violations", period, SNAPSHOT_STEPS + 1,
             sample_total() - samples_start, violation_total() - violations_start);
  endtask

  // SWEEP C: CHAINED RESETS
  // Reset 0 starts a restart exchange and reset A cuts it at an offset from the first time after reset 0
  // that restart_req is up, which can be during reset 0 or after it. A request
  // that a reset clears after the register side has sampled it is still answered later, and the
  // scheduler side can take that answer for its next request's. Reset B is timed from restarted, so
  // that it falls on the fetch that follows the exchange after A. It is kept short because the
  // scheduler side must settle again before a late answer arrives.

  // Release 3.0 has no restart exchange and resumes as soon as its synchronisers have settled, so the
  // sweep is timed from the settled flag when the bench is built on that RTL.
`ifdef NO_RESTART_EXCHANGE
  `define RESTART_REQUEST dut.u_shadow.settled
  `define RESTARTED dut.u_shadow.settled
`else
  `define RESTART_REQUEST dut.u_shadow.restart_req
  `define RESTARTED dut.u_shadow.restarted
`endif

  int captures = 0;
  int normal_captures = 0;

  always @(posedge cfg_clk)
    if (dut.u_registers.capture)
      captures++;

  task automatic reset_scheduler(real width);
    sch_rst_n = 0;
    #(width);
    sch_rst_n = 1;
  endtask

  task automatic count_captures(output int count);
    int start;
    start = captures;
    #(QUIET_WINDOW);
    count = captures - start;
  endtask

  task automatic sweep_chain(real period);
    bit  refused;
    real offset;
    real delay;
    int  count;
    int  fewest;
    int  most;
    int  faults_before;
    int  violations_start;
    int  samples_start;
    int  failing_points;

    sch_period = period;
    cfg_period = 10.0;
    fewest = normal_captures;
    most = normal_captures;
    violations_start = violation_total();
    samples_start = sample_total();
    failing_points = 0;

    for (int step_a = 0; step_a < CHAIN_OFFSETS; step_a++)
      for (int step_b = 0; step_b < CHAIN_DELAYS; step_b++) begin
        offset = step_a * STEP;
        delay = step_b * CHAIN_DELAY_STEP;
        point = $sformatf("chain sweep at sch_clk %0.4f ns, reset A %0.2f ns after restart_req, reset B %0.2f ns after restarted",
                          period, offset, delay);
        faults_before = violation_total() + mismatches + loop_faults;

        @(negedge cfg_clk);
        reset_scheduler(CHAIN_RESET_FIRST);
        fork
          wait (`RESTART_REQUEST);
          #(ANCHOR_LIMIT);
        join_any
        disable fork;
        if (!`RESTART_REQUEST)
          mismatch($sformatf("restart_req was not up within %0.0f ns of reset 0", ANCHOR_LIMIT));

        #(offset);
        reset_scheduler(CHAIN_RESET_A);
        fork
          @(posedge `RESTARTED);
          #(ANCHOR_LIMIT);
        join_any
        disable fork;
        if (!`RESTARTED)
          mismatch($sformatf("restarted did not rise within %0.0f ns of reset A", ANCHOR_LIMIT));

        #(delay);
        reset_scheduler(CHAIN_RESET_B);
        wait_active();
        wait_not_busy(refused);
        check_consistent(weight_committed, refused);

        // A chain could leave the snapshot loop capturing on every other cfg_clk edge, each time from
        // a register loaded a few ns before, with no sample changing under its qualifier.
        count_captures(count);
        fewest = count < fewest ? count : fewest;
        most = count > most ? count : most;
        if (count > normal_captures + normal_captures / 2 || count < normal_captures / 2)
          loop_fault($sformatf("%0d snapshot captures in %0.0f ns, %0d after bring-up", count, QUIET_WINDOW,
                               normal_captures));
        if (violation_total() + mismatches + loop_faults != faults_before)
          failing_points++;
      end

    $display("chain sweep at sch_clk %0.4f ns: %0d points, %0d samples, %0d violations, %0d failing points, %0d to %0d captures in %0.0f ns against %0d after bring-up",
             period, CHAIN_OFFSETS * CHAIN_DELAYS, sample_total() - samples_start, violation_total() - violations_start,
             failing_points, fewest, most, QUIET_WINDOW, normal_captures);
  endtask

  // SWEEP D: BOTH RESETS, THEN A SHORT SCHEDULER RESET
  // cfg_clk is reset, sch_clk is reset within it and released 20 to 30 ns after cfg_rst_n, and a second
  // short reset of sch_clk follows. Released near the cfg_clk edge at which cfg_running rises, the
  // scheduler side can still see it low and skip the exchange while the register side already samples
  // the restart request that was raised within the reset. Its answer must never be taken after the
  // second reset. The defaults then hold ENABLE = 0, so each point commits the settings again.
  task automatic restore_settings(bit [7:0] weight_new, output bit refused);
    reg_write_value(REG_ADDR_MAP,   32'h000F_0B05);
    reg_write_value(REG_TIMING_ACT, 32'h0640_2D14);
    reg_write_value(REG_TIMING_PRE, 32'h1602_1714);
    reg_write_value(REG_TIMING_COL, 32'h0410_0402);
    reg_write_value(REG_TIMING_WR,  32'h1A16_0A34);
    reg_write_value(REG_REFRESH,    32'h012B_0FE9);
    reg_write_value(REG_AGE,        32'h000C_2080);
    reg_write_value(REG_QUANTUM,    {8'h00, weight_new, QUANTUM_LENGTH});
    reg_write_value(REG_CTRL,       32'h0000_0001);
    reg_write_value(REG_COMMIT,     32'h0000_0001);
    wait_not_busy(refused);
  endtask

  task automatic sweep_reload(real period);
    bit       refused;
    bit [7:0] weight_new;
    real release_delay;
    real gap;
    int  count;
    int  fewest;
    int  most;
    int  faults_before;
    int  violations_start;
    int  samples_start;
    int  failing_points;

    sch_period = period;
    cfg_period = 10.0;
    fewest = normal_captures;
    most = normal_captures;
    violations_start = violation_total();
    samples_start = sample_total();
    failing_points = 0;

    for (int step_r = 0; step_r < RELOAD_RELEASES; step_r++)
      for (int step_g = 0; step_g < RELOAD_GAPS; step_g++) begin
        release_delay = 20.0 + step_r * STEP;
        gap = 12.0 + step_g * RELOAD_GAP_STEP;
        point = $sformatf("reload sweep at sch_clk %0.4f ns, sch_rst_n %0.2f ns after cfg_rst_n, reset B %0.2f ns later",
                          period, release_delay, gap);
        faults_before = violation_total() + mismatches + loop_faults;

        @(negedge cfg_clk);
        #0.3;
        cfg_rst_n = 0;
        #(RELOAD_CFG_RESET - RELOAD_SCH_LEAD);
        sch_rst_n = 0;
        #(RELOAD_SCH_LEAD);
        cfg_rst_n = 1;
        #(release_delay);
        sch_rst_n = 1;
        #(gap);
        reset_scheduler(RELOAD_RESET_B);

        #(QUIET_WINDOW);
        weight_new = weight_committed == WEIGHT_OTHER ? WEIGHT_DEFAULT : WEIGHT_OTHER;
        restore_settings(weight_new, refused);
        if (refused)
          mismatch("commit after the resets refused");
        wait_active();
        check_consistent(weight_new, refused);

        count_captures(count);
        fewest = count < fewest ? count : fewest;
        most = count > most ? count : most;
        if (count > normal_captures + normal_captures / 2 || count < normal_captures / 2)
          loop_fault($sformatf("%0d snapshot captures in %0.0f ns, %0d after bring-up", count, QUIET_WINDOW,
                               normal_captures));
        if (violation_total() + mismatches + loop_faults != faults_before)
          failing_points++;
      end

    $display("reload sweep at sch_clk %0.4f ns: %0d points, %0d samples, %0d violations, %0d failing points, %0d to %0d captures in %0.0f ns against %0d after bring-up",
             period, RELOAD_RELEASES * RELOAD_GAPS, sample_total() - samples_start, violation_total() - violations_start,
             failing_points, fewest, most, QUIET_WINDOW, normal_captures);
  endtask

  // VERDICT
  function automatic void report(string ending);
    int total;
    total = mismatches + loop_faults;
    for (int monitor = 0; monitor < MONITORS; monitor++) begin
      total += violations[monitor];
      $display("CROSSING MONITOR %s samples %0d changes %0d violations %0d", bus_name[monitor], samples[monitor],
               changes[monitor], violations[monitor]);
    end
    $display("CROSSING CONSISTENCY mismatches %0d", mismatches);
    $display("CROSSING SNAPSHOT LOOP faults %0d", loop_faults);
    for (int monitor = 0; monitor < MONITORS; monitor++)
      if (samples[monitor] == 0 || changes[monitor] == 0) begin
        total++;
        $display("CROSSING MONITOR %s saw no %s", bus_name[monitor], samples[monitor] == 0 ? "sample" : "change");
      end
    if (ending != "") begin
      total++;
      $display("CROSSING %s", ending);
    end
    if (total == 0)
      $display("CROSSING PASS");
    else
      $display("CROSSING FAIL (%0d violations)", total);
  endfunction

  initial begin
    #(WATCHDOG);
    report($sformatf("WATCHDOG at %0.1f ns during %s", $realtime, point));
    $finish;
  end

  initial begin
    bring_up();
    point = "bring-up, normal snapshot loop";
    count_captures(normal_captures);
    if (normal_captures == 0)
      loop_fault("no snapshot captured");
    sweep_commit(10.0);
    sweep_commit(10.006);
    sweep_snapshot(10.006);
    sweep_chain(0.9375);
    sweep_chain(1.25);
    sweep_reload(0.9375);
    sweep_reload(1.25);
    report("");
    $finish;
  end

endmodule
