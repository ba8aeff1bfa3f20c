`timescale 1ns / 1ps

// Four-state power-up of the final netlist, with sch_rst_n released at a chosen time around cfg_clk's
// first rising edge. Both resets assert at time 0, before any edge, so every register starts
// unknown. Three register reads and writes follow the later release (STATUS, ENABLE = 1, commit), and
// the run goes on for 1,200 sch_clk cycles. The point reports unknown outputs, whether each access was
// acknowledged, whether ready rose and how many DFI commands came (PREab and REFab are due).
//
// The module power_up_levels is written for each run by scripts/power_up_netlist.sh. In its forced
// form it gives the register block's four crossing levels to the scheduler (cfg_running,
// restart_ack, commit_req, snapshot_ack) a known power-up value, as each flip-flop has in silicon,
// until just after cfg_clk's first rising edge, the first sample of that block's reset; in its free
// form it leaves them unknown.
module power_up_netlist_tb;

  // REGISTER NUMBERS
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COMMIT = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;

  localparam int REPORT_LIMIT = 6;  // unknown outputs printed before the rest are only counted

  logic        sch_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        sch_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic        cpu_req_ready;
  logic        gpu_req_ready;
  logic        dfi_cs_p0;
  logic [13:0] dfi_address_p0;
  logic        col_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  lyrebird_sch dut (
    .sch_clk        (sch_clk),
    .sch_rst_n      (sch_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cpu_req_valid  (1'b0),
    .cpu_req_ready  (cpu_req_ready),
    .cpu_req_desc   ('0),
    .gpu_req_valid  (1'b0),
    .gpu_req_ready  (gpu_req_ready),
    .gpu_req_desc   ('0),
    .dfi_cs_p0      (dfi_cs_p0),
    .dfi_address_p0 (dfi_address_p0),
    .col_valid      (col_valid),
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

  // POINT
  // sch_clk period, cfg_clk's first rising edge (then every 10 ns), and the two releases.
  real period_ns = 0.9375;
  real first_cfg_ns = 9.0;
  real sch_release_ns = 3.0;
  real cfg_release_ns = 44.0;
  int  levels = 0;

  // Every process starts once the point has been read, at time 0.
  event point_read;
  bit   point_complete;

  initial begin
    point_complete = $value$plusargs("period_ns=%f", period_ns)
                     && $value$plusargs("first_cfg_ns=%f", first_cfg_ns)
                     && $value$plusargs("sch_release_ns=%f", sch_release_ns)
                     && $value$plusargs("cfg_release_ns=%f", cfg_release_ns);
    void'($value$plusargs("levels=%d", levels));
    if (!point_complete) begin
      $display("POINT INCOMPLETE: +period_ns, +first_cfg_ns, +sch_release_ns and +cfg_release_ns are needed");
      $finish;
    end
    #0;
    -> point_read;
  end

  initial begin
    @point_read;
    #(period_ns / 2);
    forever #(period_ns / 2) sch_clk = ~sch_clk;
  end

  initial begin
    @point_read;
    #(first_cfg_ns);
    forever begin
      cfg_clk = 1'b1;
      #5;
      cfg_clk = 1'b0;
      #5;
    end
  end

  initial begin
    @point_read;
    #(sch_release_ns);
    sch_rst_n = 1'b1;
  end

  initial begin
    @point_read;
    #(cfg_release_ns);
    cfg_rst_n = 1'b1;
  end

  // Bit 0 cfg_running, 1 restart_ack, 2 commit_req, 3 snapshot_ack, when forced.
  power_up_levels u_levels ();

  // OUTPUT CHECKS
  // Armed three cfg_clk edges after the later release, and sampled half a period after each edge.
  bit  armed;
  int  unknown_count;
  int  ready_unknown;
  int  commands;
  real last_unknown = -1.0;

  task automatic unknown(string name);
    unknown_count++;
    last_unknown = $realtime;
    if (unknown_count <= REPORT_LIMIT) $display("%t: %s is unknown", $realtime, name);
  endtask

  always @(negedge sch_clk) begin
    if (armed) begin
      if ($isunknown(cpu_req_ready)) begin
        unknown("cpu_req_ready");
        ready_unknown++;
      end
      if ($isunknown(gpu_req_ready)) unknown("gpu_req_ready");
      if ($isunknown(dfi_cs_p0)) unknown("dfi_cs_p0");
      if ($isunknown(dfi_address_p0)) unknown("dfi_address_p0");
      if ($isunknown(col_valid)) unknown("col_valid");
      if (dfi_cs_p0 === 1'b1) commands++;
    end
  end

  always @(negedge cfg_clk) begin
    if (armed) begin
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // Four-phase access on cfg_clk. Gives up after 200 cycles without an acknowledge.
  task automatic access(logic write, logic [7:0] address, logic [31:0] data, output bit done);
    int cycles = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    reg_req = 1'b0;
    done = reg_ack === 1'b1;
    while (reg_ack !== 1'b0 && cycles < 400) begin
      @(negedge cfg_clk);
      cycles++;
    end
    done = done && reg_ack === 1'b0;
  endtask

  initial begin
    bit read_done;
    bit enable_done;
    bit ready_seen;

    $timeformat(-9, 3, " ns", 12);
    @point_read;
    wait (sch_rst_n === 1'b1 && cfg_rst_n === 1'b1);
    repeat (3) @(posedge cfg_clk);
    armed = 1'b1;

    access(1'b0, STATUS, '0, read_done);
    access(1'b1, CTRL, 32'h1, enable_done);
    if (enable_done) access(1'b1, COMMIT, 32'h1, enable_done);

    repeat (1200) begin
      @(posedge sch_clk);
      if (cpu_req_ready === 1'b1 && gpu_req_ready === 1'b1) ready_seen = 1'b1;
    end

    $display("point sch_clk %.4f ns, cfg_clk first edge %.2f ns, sch_rst_n %.2f ns, cfg_rst_n %.2f ns, levels %s: read %0d, enable and commit %0d, ready %0d, %0d commands, %0d unknown samples (%0d of ready), last at %.3f ns",
             period_ns, first_cfg_ns, sch_release_ns, cfg_release_ns,
             u_levels.FORCED ? $sformatf("%0d", levels) : "free", read_done, enable_done,
             ready_seen, commands, unknown_count, ready_unknown, last_unknown);
    if (read_done && enable_done && ready_seen && commands >= 2 && unknown_count == 0) $display("POINT KNOWN");
    else $display("POINT UNKNOWN");
    $finish;
  end

endmodule
