`timescale 1ns / 1ps

// ROUND-ROBIN WITHIN EVERY BANK GROUP
// A second bench of the same top, run by sign-off's bench, coverage and mutant checks beside the bench in
// tb/ ([[extra_bench]] in signoff/lyrebird_sch.toml). The interface (Scheduling) ranks ties round-robin
// in two steps: to the first bank group with a request after the group of the last grant, and within
// that group to the first bank with a request after the group's own last grant.
//
// Every entry is aged (AGE_CAP 1, URGENT_AGE_CAP 0) and refresh is off, so that the round-robin alone
// ranks the banks. For each of the 16 banks in turn (the held bank), both ports stream row-hit reads to
// the bank before it in its group (bank 3 of the group before bank 0) and to the bank at the same place
// in the next group. Once the queues are full, four reads of the held bank to another row arrive, two on
// each port. At every grant of the streamed bank of the group, the held bank is the first after it. The k-th of the
// four (k = 0 to 3) must be reported within (k + 1) x 1,050 cycles of its transfer, the bound of the
// bench's rotation test, below the interface's wait of about 1,080 cycles for an aged request at reset
// values. Each streamed bank must get columns in the window, every command must keep the DRAM rules of
// tb/dram_checker.sv, every column must carry the report of an outstanding request, and all requests
// must be reported once the streams stop.
//
// The pointer within the group is so exercised in every group and from every bank: a pointer that skips
// the bank after the last grant passes the held bank over for as long as the streamed bank has a
// request.
module rotation_groups_tb;
  import sch_model_pkg::*;

  localparam int WARM_UP = 1000;        // cycles of streaming before the held reads arrive
  localparam int WINDOW = 4000;         // cycles of streaming after that
  localparam int AGED_WAIT = 1050;      // for the oldest aged request of a bank
  localparam int IDLE_LIMIT = 20000;    // cycles for every request to be reported after the streams stop

  // CLOCKS
  real    sch_period = 0.9375;
  real    cfg_period = 10.0;
  logic   sch_clk = 0;
  logic   cfg_clk = 0;
  longint sch_edge = 0;                 // rising sch_clk edges so far

  initial begin
    void'($value$plusargs("period_ns=%f", sch_period));
    forever begin
      #(sch_period / 2.0);
      if (!sch_clk)
        sch_edge++;
      sch_clk = ~sch_clk;
    end
  end

  initial begin
    #3.37;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT
  logic        sch_rst_n = 1;
  logic        cfg_rst_n = 1;
  logic        req_valid [2] = '{0, 0};   // CPU, GPU
  logic [71:0] req_desc [2] = '{72'd0, 72'd0};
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
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  lyrebird_sch dut (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cpu_req_valid  (req_valid[0]),
    .cpu_req_ready  (cpu_req_ready),
    .cpu_req_desc   (req_desc[0]),
    .gpu_req_valid  (req_valid[1]),
    .gpu_req_ready  (gpu_req_ready),
    .gpu_req_desc   (req_desc[1]),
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

  dram_checker u_checker (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .dfi_cs_p0      (dfi_cs_p0),
    .dfi_address_p0 (dfi_address_p0)
  );

  // RESULTS
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL edge %0d: %s", sch_edge, message);
  endfunction

  // Random numbers of the bench's own, so that every simulator draws the same traffic.
  bit [31:0] noise = 32'h2545_F491;

  function automatic int random_below(int limit);
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return int'(noise % 32'(limit));
  endfunction

  // REQUESTS
  typedef struct {
    int     port;
    int     bank;
    int     row;
    int     column;
    longint accepted;
    longint reported;
  } request_t;

  request_t requests [int];     // by ID
  int       offers [2][$];      // IDs waiting for each port
  int       offered [2];        // ID on each port while valid
  int       outstanding = 0;
  int       next_id = 1;
  settings_t active;

  function automatic int add_request(int port, int bank, int row, int column);
    request_t r;
    int       id;
    id = next_id;
    r.port = port;
    r.bank = bank;
    r.row = row;
    r.column = column;
    r.accepted = -1;
    r.reported = -1;
    requests[id] = r;
    offers[port].push_back(id);
    next_id = next_id == 65535 ? 1 : next_id + 1;
    return id;
  endfunction

  function automatic bit [71:0] descriptor_of(int id);
    request_t r;
    r = requests[id];
    return make_descriptor(place_address(active, r.bank, r.row, r.column, 40'd0), 1'b0, 2'd0, 4'd0,
                           16'(id), 8'(id), 0);
  endfunction

  // A transfer happens at the edge after a falling edge that sees valid and ready both high.
  task automatic drive_port(int port);
    forever begin
      @(negedge sch_clk);
      if (!req_valid[port] && offers[port].size() != 0) begin
        offered[port] = offers[port].pop_front();
        req_desc[port] = descriptor_of(offered[port]);
        req_valid[port] = 1;
      end
      if (req_valid[port] && (port == 0 ? cpu_req_ready : gpu_req_ready)) begin
        requests[offered[port]].accepted = sch_edge + 1;
        outstanding++;
        @(posedge sch_clk);
        #0.1;
        req_valid[port] = 0;
      end
    end
  endtask

  // STREAMS
  // While streaming is on, each port always has a read waiting to be offered, to a bank drawn from
  // stream_banks, in the bank's streamed row.
  bit streaming = 0;
  int stream_banks [$];

  task automatic feed_port(int port);
    forever begin
      @(negedge sch_clk);
      if (streaming && offers[port].size() == 0) begin
        int bank;
        bank = stream_banks[random_below(stream_banks.size())];
        void'(add_request(port, bank, 16 * bank + 3, 2 * random_below(32)));
      end
    end
  endtask

  initial
    fork
      drive_port(0);
      drive_port(1);
      feed_port(0);
      feed_port(1);
    join_none

  // OUTPUTS
  // Every output is read at the falling edge, so the values are those left by the last rising edge.
  bit started = 0;
  bit awaiting_activation = 0;
  longint activation = -1;
  int bank_columns [16];

  always @(negedge sch_clk) begin
    dram_command_t c;
    c = decode_command(dfi_cs_p0, dfi_address_p0);
    if (started && $isunknown({cpu_req_ready, gpu_req_ready, dfi_cs_p0, dfi_address_p0, col_valid}))
      fail("control output unknown");
    if (c.kind == DRAM_ILLEGAL)
      fail($sformatf("undefined command %014b", dfi_address_p0));
    if (awaiting_activation && cpu_req_ready && gpu_req_ready) begin
      activation = sch_edge;
      awaiting_activation = 0;
    end
    if ((c.kind == DRAM_RD || c.kind == DRAM_WR) && !col_valid)
      fail("column command without a column report");
    if (col_valid) begin
      if (col_error)
        fail("col_error for a request of good parity");
      if (!requests.exists(int'(col_id)) || requests[int'(col_id)].accepted < 0
          || requests[int'(col_id)].reported >= 0)
        fail($sformatf("ID %0d reported but not outstanding", col_id));
      else begin
        request_t r;
        r = requests[int'(col_id)];
        if (col_bank != 4'(r.bank) || col_write || col_length != 0 || col_source != 1'(r.port)
            || col_wbuf != 8'(col_id))
          fail($sformatf("report of ID %0d carries other fields", col_id));
        if (!(c.kind == DRAM_RD && c.bank == r.bank && !c.bl32))
          fail($sformatf("report of ID %0d does not match the command on dfi_*", col_id));
        requests[int'(col_id)].reported = sch_edge;
        bank_columns[r.bank]++;
        outstanding--;
      end
    end
  end

  // REGISTER PORT
  task automatic reg_access(bit write, bit [7:0] number, bit [31:0] data, output bit [31:0] value);
    int edges;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = number;
    reg_wdata = data;
    reg_req = 1;
    edges = 0;
    while (!reg_ack && edges < 40) begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end
    if (!reg_ack)
      fail($sformatf("no reg_ack for register %02h", number));
    value = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 0;
    edges = 0;
    while (reg_ack && edges < 8) begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end
    if (reg_ack)
      fail("reg_ack did not fall after reg_req fell");
  endtask

  // BRING-UP
  // Reset values with refresh off and every entry aged at once, then the enable, the activation and its
  // REFab.
  task automatic bring_up();
    bit [31:0] value;
    int        polls;
    longint    limit;
    active = default_settings();
    active.t_refi = 0;
    active.age_cap = 1;
    active.urgent_age_cap = 0;
    active.enable = 1;
    u_checker.set_timing(active);
    #0.1;
    sch_rst_n = 0;
    cfg_rst_n = 0;
    #60;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    @(negedge sch_clk);
    sch_rst_n = 1;
    started = 1;
    for (int number = REG_ADDR_MAP; number <= REG_QUANTUM; number++)
      reg_access(1, 8'(number), image_of(active, 8'(number)), value);
    reg_access(1, REG_CTRL, 1, value);
    awaiting_activation = 1;
    reg_access(1, REG_COMMIT, 1, value);
    polls = 0;
    do begin
      reg_access(0, REG_COMMIT, 0, value);
      polls++;
    end while (value[0] && polls < 40);
    if (value[0] || value[1])
      fail($sformatf("first commit not done or refused (COMMIT %08h)", value));
    limit = sch_edge + 3000;
    while ((activation < 0 || u_checker.count_refab == 0) && sch_edge < limit)
      @(negedge sch_clk);
    if (activation < 0 || u_checker.count_refab == 0)
      fail("no activation and REFab within 3000 edges of the commit");
    repeat (active.t_rfcab + 2)
      @(negedge sch_clk);
  endtask

  // POINTS
  longint longest_wait = 0;

  task automatic run_point(int held);
    int     group_base;
    int     other;
    int     ids [4];
    longint limit;
    longint longest;
    group_base = held & ~3;
    other = (held + 4) % 16;
    stream_banks = '{group_base + (held + 3) % 4, other};
    streaming = 1;
    repeat (WARM_UP)
      @(negedge sch_clk);
    bank_columns = '{default: 0};
    for (int k = 0; k < 4; k++)
      ids[k] = add_request(k % 2, held, 3, 2 * k);
    repeat (WINDOW)
      @(negedge sch_clk);
    streaming = 0;
    foreach (stream_banks[i])
      if (bank_columns[stream_banks[i]] == 0)
        fail($sformatf("bank %0d held: streamed bank %0d got no column in %0d cycles", held, stream_banks[i],
                       WINDOW));
    limit = sch_edge + IDLE_LIMIT;
    while ((outstanding != 0 || offers[0].size() != 0 || offers[1].size() != 0 || req_valid[0] || req_valid[1])
           && sch_edge < limit)
      @(negedge sch_clk);
    if (outstanding != 0 || offers[0].size() != 0 || offers[1].size() != 0)
      fail($sformatf("bank %0d held: %0d requests outstanding and %0d offers waiting %0d cycles after the streams",
                     held, outstanding, offers[0].size() + offers[1].size(), IDLE_LIMIT));
    longest = 0;
    foreach (ids[k]) begin
      request_t r;
      longint   waited;
      r = requests[ids[k]];
      waited = r.reported < 0 ? limit - r.accepted : r.reported - r.accepted;
      if (waited > longest)
        longest = waited;
      if (r.accepted < 0)
        fail($sformatf("bank %0d held: request %0d was never transferred", held, k));
      else if (r.reported < 0 || waited > (k + 1) * AGED_WAIT)
        fail($sformatf("bank %0d held: request %0d waited %0d cycles, above %0d", held, k, waited,
                       (k + 1) * AGED_WAIT));
    end
    $display("bank %0d held beside banks %0d and %0d: longest wait %0d cycles; columns of the streamed banks %0d, %0d",
             held, stream_banks[0], stream_banks[1], longest, bank_columns[stream_banks[0]],
             bank_columns[stream_banks[1]]);
    if (longest > longest_wait)
      longest_wait = longest;
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "rotation_groups";
    if (test != "rotation_groups") begin
      fail($sformatf("unknown test %s", test));
    end else begin
      bring_up();
      for (int held = 0; held < 16; held++)
        run_point(held);
      $display("FIGURE rotation_groups_longest_wait_cycles %0d", longest_wait);
    end
    if (u_checker.errors != 0)
      fail($sformatf("%0d DRAM rule violations", u_checker.errors));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("failures: %0d", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    fail("watchdog: the run did not end within 400 us");
    $finish;
  end

endmodule
