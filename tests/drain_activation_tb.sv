`timescale 1ns / 1ps

// Enable committed during a drain, at swept delays after the disable.
module drain_activation_tb;
  import sch_model_pkg::*;

  // CLOCKS
  real    sch_period = 0.9375;
  real    cfg_period = 10.006;     // drifts against sch_clk, so the crossings meet every phase
  logic   sch_clk = 0;
  logic   cfg_clk = 0;
  longint sch_edge = 0;            // rising sch_clk edges so far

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

  // The device sees one bus owner throughout, so the checker follows the bank states across every
  // drain and activation without being told of either.
  dram_checker u_checker (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .dfi_cs_p0      (dfi_cs_p0),
    .dfi_address_p0 (dfi_address_p0)
  );

  // RESULTS
  int    failures = 0;
  int    point_index = -1;
  int    tail_last = 1000000;   // latest edge after activation allowed for a drain command, none by default

  function automatic void fail(string message);
    failures++;
    $display("FAIL point %0d: %s", point_index, message);
  endfunction

  // REQUESTS
  typedef struct {
    int     id;
    int     port;
    int     bank;
    int     row;
    int     column;
    bit     write;
    bit [1:0] length;
    longint accepted;
    longint reported;
  } request_t;

  request_t requests [int];     // by ID
  int       offers [2][$];      // IDs waiting for each port
  int       offered [2];        // ID on each port while valid
  int       outstanding = 0;
  int       next_id = 1;
  settings_t active;

  function automatic int add_request(int port, int bank, int row, int column, bit write, bit [1:0] length);
    request_t r;
    r.id = next_id;
    r.port = port;
    r.bank = bank;
    r.row = row;
    r.column = column;
    r.write = write;
    r.length = length;
    r.accepted = -1;
    r.reported = -1;
    requests[r.id] = r;
    offers[port].push_back(r.id);
    next_id = next_id == 65535 ? 1 : next_id + 1;
    return r.id;
  endfunction

  function automatic bit [71:0] descriptor_of(int id);
    request_t r;
    r = requests[id];
    return make_descriptor(place_address(active, r.bank, r.row, r.column, 40'd0), r.write, r.length, 4'd0,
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

  initial
    fork
      drive_port(0);
      drive_port(1);
    join_none

  // EDGE RECORD
  // Every output is read at the falling edge, so the values are those left by the last rising edge. A command
  // at edge N is the one on dfi_* after rising edge N, and a ready output rises at edge N when it is high
  // after edge N and was low after edge N - 1.
  typedef struct {
    longint        at;
    dram_command_t command;
    int            id;       // request reported with a column command
  } issued_t;

  issued_t commands [$];
  bit      started = 0;
  bit      ready_must_be_low = 0;
  bit      awaiting_activation = 0;
  longint  activation = -1;
  longint  ready_fall = -1;        // last edge at which both ready outputs fell
  bit [1:0] ready_before = 2'b00;

  function automatic string command_label(dram_command_t c);
    case (c.kind)
      DRAM_RD:    return c.bl32 ? "RD32" : "RD16";
      DRAM_WR:    return c.bl32 ? "WR32" : "WR16";
      DRAM_NONE:  return "DES";
      default:    return command_name(c.kind);
    endcase
  endfunction

  always @(negedge sch_clk) begin
    dram_command_t c;
    bit [1:0]      ready;
    c = decode_command(dfi_cs_p0, dfi_address_p0);
    ready = {gpu_req_ready, cpu_req_ready};

    if (started && $isunknown({cpu_req_ready, gpu_req_ready, dfi_cs_p0, dfi_address_p0, col_valid}))
      fail($sformatf("control output unknown after edge %0d", sch_edge));
    if (c.kind == DRAM_ILLEGAL)
      fail($sformatf("undefined command %014b at edge %0d", dfi_address_p0, sch_edge));
    if (c.kind != DRAM_NONE)
      commands.push_back('{sch_edge, c, col_valid ? int'(col_id) : 0});

    // Ready
    if (ready == 2'b00 && ready_before != 2'b00)
      ready_fall = sch_edge;
    ready_before = ready;
    if (ready_must_be_low && ready != 2'b00)
      fail($sformatf("ready %b after edge %0d while the scheduler is disabled", ready, sch_edge));
    if (awaiting_activation && ready != 2'b00) begin
      if (ready != 2'b11)
        fail($sformatf("only one ready output rose at edge %0d (%b)", sch_edge, ready));
      activation = sch_edge;
      awaiting_activation = 0;
    end

    // Column report
    if ((c.kind == DRAM_RD || c.kind == DRAM_WR) && !col_valid)
      fail($sformatf("%s at edge %0d without a column report", command_label(c), sch_edge));
    if (col_valid) begin
      if (col_error)
        fail($sformatf("col_error at edge %0d for a request of good parity", sch_edge));
      if (!requests.exists(int'(col_id)) || requests[int'(col_id)].accepted < 0
          || requests[int'(col_id)].reported >= 0)
        fail($sformatf("ID %0d reported at edge %0d was not outstanding (accepted %0d, reported %0d)", col_id, sch_edge,
                       requests.exists(int'(col_id)) ? requests[int'(col_id)].accepted : -2,
                       requests.exists(int'(col_id)) ? requests[int'(col_id)].reported : -2));
      else begin
        request_t r;
        r = requests[int'(col_id)];
        if (col_bank != 4'(r.bank) || col_write != r.write || col_length != r.length || col_source != 1'(r.port)
            || col_wbuf != 8'(r.id))
          fail($sformatf("report of ID %0d at edge %0d carries other fields", col_id, sch_edge));
        if (!(c.kind == (r.write ? DRAM_WR : DRAM_RD) && c.bank == r.bank && c.bl32 == (r.length != 0)))
          fail($sformatf("report of ID %0d at edge %0d does not match the command %s", col_id, sch_edge,
                         command_label(c)));
        requests[int'(col_id)].reported = sch_edge;
        outstanding--;
      end
    end
  end

  // REGISTER PORT
  // Waits for the acknowledge, ends the handshake and returns the read data and the sch_clk edge at which
  // the host saw reg_ack fall.
  task automatic reg_finish(output bit [31:0] value, output longint finished);
    int edges;
    edges = 0;
    while (!reg_ack && edges < 40) begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end
    if (!reg_ack)
      fail($sformatf("no reg_ack for register %02h", reg_addr));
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
    finished = sch_edge;
  endtask

  task automatic reg_access(bit write, bit [7:0] number, bit [31:0] data, output bit [31:0] value,
                            output longint finished);
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = number;
    reg_wdata = data;
    reg_req = 1;
    reg_finish(value, finished);
  endtask

  task automatic reg_write_value(bit [7:0] number, bit [31:0] data);
    bit [31:0] ignored;
    longint    finished;
    reg_access(1, number, data, ignored, finished);
  endtask

  // Polls BUSY and returns the edge at which the read that found it clear ended.
  task automatic wait_commit(output longint done);
    bit [31:0] value;
    int        polls;
    polls = 0;
    do begin
      reg_access(0, REG_COMMIT, 0, value, done);
      polls++;
    end while (value[0] && polls < 40);
    if (value[0])
      fail("COMMIT.BUSY still set after 40 polls");
    if (value[1])
      fail("commit refused");
  endtask

  // WAITS
  function automatic int find_refab(longint from);
    for (int i = 0; i < commands.size(); i++)
      if (commands[i].at >= from && commands[i].command.kind == DRAM_REFAB)
        return i;
    return -1;
  endfunction

  task automatic wait_activation_refab(longint limit);
    while ((activation < 0 || find_refab(activation) < 0) && sch_edge < limit)
      @(negedge sch_clk);
    if (activation < 0 || find_refab(activation) < 0)
      fail($sformatf("no activation and REFab by edge %0d", limit));
    repeat (active.t_rfcab + 2)
      @(negedge sch_clk);
  endtask

  task automatic wait_reported(longint limit);
    while (outstanding != 0 && sch_edge < limit)
      @(negedge sch_clk);
    if (outstanding != 0)
      fail($sformatf("%0d requests not reported by edge %0d", outstanding, limit));
  endtask

  // BRING-UP
  task automatic bring_up();
    longint acknowledged;
    active = lpddr5x_8533_settings();
    active.t_refi = 0;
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
      reg_write_value(8'(number), image_of(active, 8'(number)));
    reg_write_value(REG_CTRL, 1);
    awaiting_activation = 1;
    activation = -1;
    reg_write_value(REG_COMMIT, 1);
    wait_commit(acknowledged);
    wait_activation_refab(sch_edge + 3000);
  endtask

  // TRAFFIC
  // Reads and writes over all 16 banks, two requests to a row and then a new row, so that the drain issues
  // every kind of command.
  task automatic send_traffic(int point, ref int ids [$]);
    ids = {};
    for (int i = 0; i < 96; i++)
      ids.push_back(add_request((i / 2) % 2, i % 16, 16 * point + (i / 32) + 1, (i * 5) % 64, (i / 3) % 2,
                                i % 11 == 0 ? 2'd1 : 2'd0));
  endtask

  // POINTS
  int     tail_count [int][string];   // drain commands at or after activation, by offset and kind
  int     points_with_tail = 0;
  int     points_closed = 0;
  longint latest_tail = -1000000;
  longint preab_earliest = 1000000;
  longint refab_earliest = 1000000;
  int     probe_offsets [longint];

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string offset_text(longint at);
    return signed_text(at - activation);
  endfunction

  // Runs one point. With wait_for_close the enable waits for the PREab that ends the drain, and the edge of
  // that PREab after the end of the read that found the disable's commit done is returned.
  task automatic run_point(int delay, bit wait_for_close, output longint closed_after);
    int        ids [$];
    bit        drain_request [int];
    int        probe;
    longint    done;
    longint    finished;
    longint    enable_edge;
    longint    closing;
    bit [31:0] value;
    int        refab;
    int        preab;
    int        first;
    string     window;
    string     tail;
    int        left;

    point_index++;
    commands = {};
    closed_after = -1;
    reg_write_value(REG_CTRL, 0);

    // Traffic, then the disable
    send_traffic(point_index, ids);
    foreach (ids[j])
      drain_request[ids[j]] = 1;
    finished = sch_edge + 2000;
    while ((offers[0].size() != 0 || offers[1].size() != 0 || req_valid[0] || req_valid[1]) && sch_edge < finished)
      @(negedge sch_clk);
    if (req_valid[0] || req_valid[1])
      fail("traffic not accepted within 2000 edges");
    finished = sch_edge;
    reg_write_value(REG_COMMIT, 1);
    reg_write_value(REG_CTRL, 1);
    wait_commit(done);
    reg_write = 1;
    reg_addr = REG_COMMIT;
    reg_wdata = 1;
    if (ready_fall < finished)
      fail("ready did not fall after the disable");
    ready_must_be_low = 1;

    if (wait_for_close) begin
      closing = -1;
      while (closing < 0 && sch_edge < done + 4000) begin
        @(negedge sch_clk);
        if (commands.size() != 0 && commands[$].command.kind == DRAM_PREAB)
          closing = commands[$].at;
      end
      if (closing < 0)
        fail("the drain did not end in a PREab within 4000 edges");
      closed_after = closing - done;
    end

    // Enable after the delay, with a request offered on the CPU port from then on. The write's fields were
    // set while the port was idle, so reg_req alone changes at this sch_clk edge.
    repeat (delay)
      @(posedge sch_clk);
    @(negedge sch_clk);
    enable_edge = sch_edge;
    ready_must_be_low = 0;
    awaiting_activation = 1;
    activation = -1;
    probe = add_request(0, 5, 999, 3, 0, 2'd0);
    reg_req = 1;
    reg_finish(value, finished);
    wait_commit(finished);
    wait_activation_refab(enable_edge + 3000);
    wait_reported(sch_edge + 8000);
    refab = find_refab(activation);
    if (activation < 0 || refab < 0)
      return;

    // Window around activation
    window = "";
    for (longint at = activation - 3; at <= activation + 3; at++) begin
      string label;
      label = "DES";
      foreach (commands[i])
        if (commands[i].at == at) begin
          label = command_label(commands[i].command);
          if (commands[i].command.kind inside {DRAM_ACT1, DRAM_PRE, DRAM_RD, DRAM_WR})
            label = $sformatf("%s/b%0d", label, commands[i].command.bank);
        end
      window = {window, $sformatf(" %s:%s", offset_text(at), label)};
    end

    // A PREab before the first REFab after activation closes the drain when every request of the drain has
    // been reported before it, and nothing but the activation PREab may follow it.
    closing = -1;
    for (int i = 0; i < refab; i++)
      if (commands[i].command.kind == DRAM_PREAB && i + 1 != refab) begin
        closing = commands[i].at;
        foreach (ids[j])
          if (requests[ids[j]].reported < 0 || requests[ids[j]].reported >= closing)
            fail($sformatf("PREab at activation %s with request %0d of the drain not reported",
                           offset_text(closing), ids[j]));
        if (commands[i + 1].command.kind != DRAM_PREAB || i + 2 != refab)
          fail($sformatf("%s at activation %s after the PREab that closed the drain",
                         command_label(commands[i + 1].command), offset_text(commands[i + 1].at)));
      end
    if (closing >= 0)
      points_closed++;

    // Drain commands at or after activation: bank commands, column commands of the drain's requests, and the
    // PREab that closed the drain. The ports do not tell which request a bank command serves, so every bank
    // command ahead of the first other command counts as the drain's. That command must be PREab, and REFab
    // must follow it.
    tail = "";
    first = -1;
    for (int i = 0; i < commands.size() && first < 0; i++)
      if (commands[i].at >= activation) begin
        dram_command_t c;
        bit            drain;
        c = commands[i].command;
        drain = c.kind inside {DRAM_ACT1, DRAM_ACT2, DRAM_PRE}
                || (c.kind inside {DRAM_RD, DRAM_WR} && drain_request.exists(commands[i].id))
                || (c.kind == DRAM_PREAB && commands[i].at == closing);
        if (!drain)
          first = i;
        else begin
          string  kind;
          longint offset;
          kind = command_label(c);
          offset = commands[i].at - activation;
          tail = {tail, $sformatf(" %s:%s", signed_text(offset), kind)};
          if (!tail_count.exists(int'(offset)) || !tail_count[int'(offset)].exists(kind))
            tail_count[int'(offset)][kind] = 0;
          tail_count[int'(offset)][kind]++;
          latest_tail = offset > latest_tail ? offset : latest_tail;
          if (offset > tail_last)
            fail($sformatf("%s of the drain at activation %s", kind, signed_text(offset)));
        end
      end
    if (tail != "")
      points_with_tail++;
    preab = first;
    if (preab < 0 || commands[preab].command.kind != DRAM_PREAB || preab + 1 != refab) begin
      fail($sformatf("first command after the drain is %s, and REFab is not next to it",
                     preab < 0 ? "none" : command_label(commands[preab].command)));
      return;
    end

    // Activation PREab and REFab
    if (commands[preab].at < activation + 511)
      fail($sformatf("activation PREab at activation %s", offset_text(commands[preab].at)));
    if (commands[refab].at < activation + 512)
      fail($sformatf("activation REFab at activation %s", offset_text(commands[refab].at)));
    if (commands[preab].at - activation < preab_earliest)
      preab_earliest = commands[preab].at - activation;
    if (commands[refab].at - activation < refab_earliest)
      refab_earliest = commands[refab].at - activation;

    left = 0;
    foreach (ids[j])
      if (requests[ids[j]].reported > activation)
        left++;
    if (!probe_offsets.exists(requests[probe].accepted - activation))
      probe_offsets[requests[probe].accepted - activation] = 0;
    probe_offsets[requests[probe].accepted - activation]++;

    $display("point %0d delay %0d: activation at edge %0d, ready fell %s, disable done %s, enable presented %s",
             point_index, delay, activation, offset_text(ready_fall), offset_text(done), offset_text(enable_edge));
    $display("  window%s", window);
    $display("  drain at or after activation:%s", tail == "" ? " none" : tail);
    $display("  first command after the drain is PREab: yes, at %s, REFab at %s", offset_text(commands[preab].at),
             offset_text(commands[refab].at));
    $display("  closing PREab %s, %0d requests of the drain served after activation, request offered before activation transferred at %s",
             closing < 0 ? "none" : $sformatf("at %s", offset_text(closing)), left,
             offset_text(requests[probe].accepted));
  endtask

  // SWEEP
  initial begin
    longint closed_after;
    longint ignored;
    int     delay;
    void'($value$plusargs("tail_last=%d", tail_last));
    $display("edges: a command at edge N is on dfi_* after rising edge N; ready rises at edge N when high after it");
    bring_up();

    for (delay = 0; delay <= 60; delay++)
      run_point(delay, 0, ignored);

    // A drain left to end before the enable, for its length
    run_point(0, 1, closed_after);
    $display("reference drain closed %0d edges after the disable's commit was done", closed_after);

    // Around the end of the drain, which moves by some tens of edges from point to point
    for (int step = 0; step < 31; step++) begin
      delay = int'(closed_after) - 130 + 5 * step;
      run_point(delay < 0 ? 0 : delay, 0, ignored);
    end

    $display("summary: %0d points, %0d with a drain command at or after activation, %0d with the drain closed by PREab",
             point_index + 1, points_with_tail, points_closed);
    foreach (tail_count[offset]) begin
      string kinds;
      kinds = "";
      foreach (tail_count[offset][kind])
        kinds = {kinds, $sformatf(" %s %0d", kind, tail_count[offset][kind])};
      $display("summary: drain commands at activation %s:%s", signed_text(offset), kinds);
    end
    $display("summary: latest drain command at activation %s", signed_text(latest_tail));
    foreach (probe_offsets[offset])
      $display("summary: request offered before activation transferred at activation %s in %0d points",
               signed_text(offset), probe_offsets[offset]);
    $display("summary: activation PREab at activation %s or later, REFab at %s or later",
             signed_text(preab_earliest), signed_text(refab_earliest));
    $display("summary: %0d DRAM rule violations", u_checker.errors);
    if (u_checker.errors != 0)
      failures++;
    if (failures == 0)
      $display("DRAIN PASS");
    else
      $display("DRAIN FAIL (%0d)", failures);
    $finish;
  end

  initial begin
    #300000;
    $display("DRAIN FAIL (watchdog)");
    $finish;
  end

endmodule
