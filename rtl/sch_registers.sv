// Register-clock block: register map, committed copy, commit and snapshot handshakes.
// The identification register reads the block code and the release from the parameters below; a
// release sets them here, and a metal-only revision of a release also sets ID_METAL.
module sch_registers #(
  parameter logic [7:0] ID_BLOCK = 8'h01,
  parameter logic [3:0] ID_MAJOR = 4'd3,
  parameter logic [3:0] ID_MINOR = 4'd2,
  parameter logic [3:0] ID_METAL = 4'd0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register port
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // commit and fetch, to and from the scheduler clock domain
  output logic              commit_req,
  output sch_pkg::config_t  commit_data,
  input  logic              commit_ack,
  input  logic              commit_accepted,
  input  logic              fetch_req,

  // status snapshot, from the scheduler clock domain
  input  logic              snapshot_req,
  input  sch_pkg::config_t  snapshot_config,
  input  logic [93:0]       snapshot_status,
  output logic              snapshot_ack,
  input  logic              sch_running,

  // restart of the scheduler clock domain
  input  logic              restart_req,
  output logic              restart_ack,
  output logic              cfg_running
);

  import sch_pkg::*;

  // REGISTER NUMBERS
  localparam logic [7:0] ADDR_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_COMMIT       = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_ADDR_MAP     = 8'h03;
  localparam logic [7:0] ADDR_TIMING_ACT   = 8'h04;
  localparam logic [7:0] ADDR_TIMING_PRE   = 8'h05;
  localparam logic [7:0] ADDR_TIMING_COL   = 8'h06;
  localparam logic [7:0] ADDR_TIMING_WR    = 8'h07;
  localparam logic [7:0] ADDR_REFRESH      = 8'h08;
  localparam logic [7:0] ADDR_AGE          = 8'h09;
  localparam logic [7:0] ADDR_QUANTUM      = 8'h0A;
  localparam logic [7:0] ADDR_DESC_ERRORS  = 8'h10;
  localparam logic [7:0] ADDR_ENTRY_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_PHASE        = 8'h12;
  localparam logic [7:0] ADDR_DISTINCT     = 8'h13;
  localparam logic [7:0] ADDR_ID           = 8'h14;

  localparam logic [15:0] QUANTUM_MIN = 16'd1024;

  // CONFIGURATION FIELDS
  function automatic logic is_config_register(logic [7:0] number);
    return number == ADDR_CTRL || (number >= ADDR_ADDR_MAP && number <= ADDR_QUANTUM);
  endfunction

  // No register has a field in bits 31:30.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic config_t write_config(config_t current, logic [7:0] number, logic [31:0] data);
    config_t next = current;
    case (number)
      ADDR_CTRL: begin
        next.enable = data[0];
      end
      ADDR_ADDR_MAP: begin
        next.col_pos = data[5:0];
        next.bank_pos = data[13:8];
        next.row_pos = data[21:16];
        next.bank_xor = data[24];
      end
      ADDR_TIMING_ACT: begin
        next.t_rcd = data[5:0];
        next.t_ras = data[13:8];
        next.t_rc = data[22:16];
        next.t_rrd = data[29:24];
      end
      ADDR_TIMING_PRE: begin
        next.t_rp = data[5:0];
        next.t_rpab = data[13:8];
        next.t_ppd = data[21:16];
        next.t_faw = data[29:24];
      end
      ADDR_TIMING_COL: begin
        next.t_ccd_s = data[5:0];
        next.t_ccd_l = data[13:8];
        next.t_rtw = data[21:16];
        next.bl32_extra = data[29:24];
      end
      ADDR_TIMING_WR: begin
        next.t_wr = data[5:0];
        next.t_rtp = data[13:8];
        next.t_wtr_s = data[21:16];
        next.t_wtr_l = data[29:24];
      end
      ADDR_REFRESH: begin
        next.t_refi = data[12:0];
        next.t_rfcab = data[24:16];
      end
      ADDR_AGE: begin
        next.age_cap = data[7:0];
        next.urgent_age_cap = data[15:8];
        next.urgent_qos = data[19:16];
      end
      ADDR_QUANTUM: begin
        next.quantum_length = data[15:0] < QUANTUM_MIN ? QUANTUM_MIN : data[15:0];
        next.weight = data[23:16];
      end
      default: begin
      end
    endcase
    return next;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] read_config(config_t current, logic [7:0] number);
    case (number)
      ADDR_CTRL:       return {31'd0, current.enable};
      ADDR_ADDR_MAP:   return {7'd0, current.bank_xor, 2'd0, current.row_pos, 2'd0, current.bank_pos, 2'd0, current.col_pos};
      ADDR_TIMING_ACT: return {2'd0, current.t_rrd, 1'd0, current.t_rc, 2'd0, current.t_ras, 2'd0, current.t_rcd};
      ADDR_TIMING_PRE: return {2'd0, current.t_faw, 2'd0, current.t_ppd, 2'd0, current.t_rpab, 2'd0, current.t_rp};
      ADDR_TIMING_COL: return {2'd0, current.bl32_extra, 2'd0, current.t_rtw, 2'd0, current.t_ccd_l, 2'd0, current.t_ccd_s};
      ADDR_TIMING_WR:  return {2'd0, current.t_wtr_l, 2'd0, current.t_wtr_s, 2'd0, current.t_rtp, 2'd0, current.t_wr};
      ADDR_REFRESH:    return {7'd0, current.t_rfcab, 3'd0, current.t_refi};
      ADDR_AGE:        return {12'd0, current.urgent_qos, current.urgent_age_cap, current.age_cap};
      ADDR_QUANTUM:    return {8'd0, current.weight, current.quantum_length};
      default:         return '0;
    endcase
  endfunction

  // CROSSING INPUTS
  logic       commit_ack_sync;
  logic       fetch_req_sync;
  logic       snapshot_req_sync;
  logic       sch_running_sync;
  logic       restart_req_sync;
  logic [1:0] settle;
  logic       settled;

  sch_synchronizer #(.WIDTH(5)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({commit_ack, fetch_req, snapshot_req, sch_running, restart_req}),
    .q     ({commit_ack_sync, fetch_req_sync, snapshot_req_sync, sch_running_sync, restart_req_sync})
  );

  // The synchronisers restart from zero, so the other side's levels are
  // followed only once they have passed both stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;

  // RESTART ANSWER
  // cfg_running rises at the first edge after release, one edge before the first synchroniser samples
  // that this side acts on. A scheduler side that sees it low after its own reset knows that those
  // samples follow its reset, and a restart request that it drops then is never answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_running <= 1'b0;
      restart_ack <= 1'b0;
    end else begin
      cfg_running <= 1'b1;
      restart_ack <= settled && restart_req_sync;
    end
  end

  // STATUS SNAPSHOT
  // A snapshot whose request was already high when this side left reset may
  // have been taken before a commit that the reset cut off. It is acknowledged
  // but not used, and the first request seen rising after a low level is.
  logic    snapshot_seen_low;
  logic    capture;
  logic    reloading;
  logic    reload;
  status_t snapshot;
  status_t status_copy;
  logic    status_enable;
  logic    status_clk;

  assign snapshot = snapshot_status;
  assign capture = settled && snapshot_req_sync && !snapshot_ack && snapshot_seen_low;
  assign reload = reloading && capture && snapshot.configured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_seen_low <= 1'b0;
      snapshot_ack <= 1'b0;
    end else if (settled) begin
      snapshot_seen_low <= snapshot_seen_low || !snapshot_req_sync;
      snapshot_ack <= snapshot_req_sync;
    end
  end

  // Accesses wait until the registers hold what the scheduler runs on, or
  // until it is seen in reset, in which case the defaults stay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloading <= 1'b1;
    end else if (settled && (capture || !sch_running_sync)) begin
      reloading <= 1'b0;
    end
  end

  assign status_enable = !rst_n || capture;

  sch_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= snapshot;
    end
  end

  // REGISTER PORT
  logic        request;
  logic        done;
  logic        ack;
  logic        access;
  logic        write_strobe;
  logic        config_write;
  logic        commit_write;
  logic        status_read;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [29:0] port_wdata;  // no field in bits 31:30

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      done <= 1'b0;
      ack <= 1'b0;
    end else begin
      request <= reg_req;
      done <= request && (done || !reloading);
      ack <= request && done;
    end
  end

  // The access fields are sampled at the same edge as reg_req, so that every
  // decode starts from a flop. In the netlist that the mutant check simulates,
  // logic fed by input pins alone was evaluated by Verilator only at time 0.
  always_ff @(posedge clk) begin
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata[29:0];
  end

  assign reg_ack = ack && rst_n;
  assign access = request && !done && !reloading;
  assign write_strobe = access && port_write;
  assign config_write = write_strobe && is_config_register(port_addr);
  assign commit_write = write_strobe && port_addr == ADDR_COMMIT && port_wdata[0];
  assign status_read = access && !port_write && port_addr == ADDR_STATUS;

  // SOFTWARE REGISTERS
  config_t software;
  logic    software_enable;
  logic    software_clk;

  assign software_enable = !rst_n || reload || config_write;

  sch_clock_gate u_software_gate (
    .clk         (clk),
    .enable      (software_enable),
    .test_enable (scan_en),
    .gated_clk   (software_clk)
  );

  always_ff @(posedge software_clk) begin
    if (!rst_n) begin
      software <= CONFIG_DEFAULT;
    end else if (reload) begin
      software <= snapshot_config;
    end else begin
      software <= write_config(software, port_addr, {2'b00, port_wdata});
    end
  end

  // COMMIT AND FETCH TRANSFERS
  // Each transfer raises commit_req with commit_data held, and ends when the
  // acknowledge has been seen high and then low again.
  config_t committed;
  logic    draining;
  logic    fetch_transfer;
  logic    refused;
  logic    busy;
  logic    start_commit;
  logic    start_fetch;
  logic    acknowledged;
  logic    transfer_clk;
  logic    committed_enable;
  logic    committed_clk;

  assign busy = commit_req || draining || commit_ack_sync;
  assign start_commit = commit_write && !busy;
  assign start_fetch = settled && !reloading && fetch_req_sync && !busy && !commit_write;
  assign acknowledged = commit_req && commit_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      draining <= 1'b0;
      fetch_transfer <= 1'b0;
      refused <= 1'b0;
    end else if (start_commit || start_fetch) begin
      commit_req <= 1'b1;
      fetch_transfer <= start_fetch;
    end else if (acknowledged) begin
      commit_req <= 1'b0;
      draining <= 1'b1;
      if (!fetch_transfer) begin
        refused <= !commit_accepted;
      end
    end else if (draining && !commit_ack_sync) begin
      draining <= 1'b0;
    end
  end

  sch_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (start_commit || start_fetch),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // The transfer register has no reset: the scheduler side can still be
  // sampling it for two of its cycles after a reset here drops commit_req.
  always_ff @(posedge transfer_clk) begin
    commit_data <= start_fetch ? committed : software;
  end

  assign committed_enable = !rst_n || reload || (acknowledged && commit_accepted);

  sch_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (committed_enable),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed <= CONFIG_DEFAULT;
    end else if (reload) begin
      committed <= snapshot_config;
    end else begin
      committed <= commit_data;
    end
  end

  // RESET FLAGS
  // A fetch request rises only after a scheduler reset, and stays high until
  // it is answered, so it marks even a reset too short to be seen here.
  logic fetch_seen;
  logic sch_reset_seen;
  logic cfg_reset_seen;
  logic sch_reset_event;

  assign sch_reset_event = settled && fetch_req_sync && !fetch_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_seen <= 1'b0;
      sch_reset_seen <= 1'b0;
      cfg_reset_seen <= 1'b1;
    end else begin
      if (settled) begin
        fetch_seen <= fetch_req_sync;
      end
      sch_reset_seen <= sch_reset_event || (sch_reset_seen && !status_read);
      cfg_reset_seen <= cfg_reset_seen && !status_read;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (port_addr)
      ADDR_COMMIT:       read_value = {30'd0, refused, busy};
      ADDR_STATUS:       read_value = {26'd0, status_copy.idle, status_copy.active, status_copy.configured,
                                       !sch_running_sync, cfg_reset_seen, sch_reset_seen};
      ADDR_DESC_ERRORS:  read_value = {status_copy.desc_errors_gpu, status_copy.desc_errors_cpu};
      ADDR_ENTRY_ERRORS: read_value = {16'd0, status_copy.entry_errors};
      ADDR_PHASE:        read_value = {status_copy.cpu_phase, 7'd0, status_copy.gpu_pro};
      ADDR_DISTINCT:     read_value = {7'd0, status_copy.distinct_four, 7'd0, status_copy.distinct_quantum};
      ADDR_ID:           read_value = {12'd0, ID_BLOCK, ID_MAJOR, ID_MINOR, ID_METAL};
      default:           read_value = read_config(software, port_addr);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access && !port_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
