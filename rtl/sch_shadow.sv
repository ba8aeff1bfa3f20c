// Scheduler-clock side of the register crossings: shadow configuration, activation and status snapshot.
module sch_shadow (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // commit and fetch, from and to the register clock domain
  input  logic                  commit_req,
  input  sch_pkg::config_t      commit_data,
  output logic                  commit_ack,
  output logic                  commit_accepted,
  output logic                  fetch_req,

  // restart after a reset of this side
  output logic                  restart_req,
  input  logic                  restart_ack,
  input  logic                  cfg_running,

  // status snapshot, to the register clock domain
  output logic                  snapshot_req,
  output sch_pkg::config_t      snapshot_config,
  output logic [93:0]           snapshot_status,
  input  logic                  snapshot_ack,
  output logic                  sch_running,

  // scheduler state and events
  input  logic                  sched_idle,
  input  logic                  sched_empty,
  input  logic [1:0]            desc_error,   // [0] CPU port, [1] GPU port
  input  logic [7:0]            entry_error,  // one per memory
  input  logic [8:0]            gpu_pro,
  input  logic [15:0]           cpu_phase,
  input  logic [8:0]            distinct_quantum,
  input  logic [8:0]            distinct_four,

  output sch_pkg::config_t      configuration,
  output sch_pkg::bl32_sums_t   bl32_sums,
  output logic                  sched_enable,
  output logic                  activate
);

  import sch_pkg::*;

  // CROSSING INPUTS
  logic       commit_req_sync;
  logic       snapshot_ack_sync;
  logic       restart_ack_sync;
  logic       cfg_running_sync;
  logic [1:0] settle;
  logic       settled;

  sch_synchronizer #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({commit_req, snapshot_ack, cfg_running}),
    .q     ({commit_req_sync, snapshot_ack_sync, cfg_running_sync})
  );

  // Followed through this side's reset as well
  sch_synchronizer #(.WIDTH(1)) u_restart_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (restart_ack),
    .q     (restart_ack_sync)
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_running <= 1'b0;
    end else begin
      sch_running <= 1'b1;
    end
  end

  // RESTART
  // The register side can still hold levels from before this side's reset in its synchronisers and
  // act on them, so commit_accepted and the snapshot register keep their values until it has
  // answered a request raised after the reset. Its answer is not needed when it is seen in reset or
  // not yet settled, because its synchronisers then start from this side's levels after the reset.
  logic restarted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarted <= 1'b0;
    end else if (settled) begin
      restarted <= restarted || !cfg_running_sync || (restart_req && restart_ack_sync);
    end
  end

  // No reset: a request that a reset cut short could still be answered later, and that answer would
  // be taken for the next request's. From the second edge of a reset the request rises once the
  // answer is seen low, which keeps the four phases in order and gives it a known value after
  // power-up. It never rises at the reset's first edge, where the levels that the register side
  // samples fall.
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (in_reset && !restart_ack_sync) begin
        restart_req <= 1'b1;
      end
    end else if (settled) begin
      if (restarted || !cfg_running_sync || (restart_req && restart_ack_sync)) begin
        restart_req <= 1'b0;
      end else if (!restart_ack_sync) begin
        restart_req <= 1'b1;
      end
    end
  end

  // COMMIT ACCEPTANCE
  // A request that was already high when this side left reset may belong to a
  // transfer acknowledged before the reset. It is acknowledged as refused, and
  // only a request seen rising after a low level can load the shadow copy.
  logic request_seen_low;
  logic map_differs;
  logic accept;
  logic answer;
  logic load;
  logic configured;
  logic shadow_enable;
  logic shadow_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (settled && !commit_req_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign map_differs = commit_data.col_pos != configuration.col_pos
                    || commit_data.bank_pos != configuration.bank_pos
                    || commit_data.row_pos != configuration.row_pos
                    || commit_data.bank_xor != configuration.bank_xor;
  // Before the first transfer there is no active map to protect.
  assign accept = request_seen_low
               && (!configured || !map_differs || (!sched_enable && sched_idle && sched_empty));
  assign answer = settled && restarted && commit_req_sync && !commit_ack;
  assign load = answer && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      configured <= 1'b0;
    end else if (answer) begin
      commit_ack <= 1'b1;
      configured <= configured || accept;
    end else if (settled && !commit_req_sync && commit_ack) begin
      commit_ack <= 1'b0;
    end
  end

  // No reset: the register side may sample the flag under an acknowledge from before the reset.
  always_ff @(posedge clk) begin
    if (rst_n && answer) begin
      commit_accepted <= accept;
    end
  end

  // SHADOW CONFIGURATION
  // The BL32 sums load with the rules that they hold, so that the issue loop selects a sum and does
  // not add.
  assign shadow_enable = !rst_n || load;

  sch_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      configuration <= CONFIG_DEFAULT;
      bl32_sums <= BL32_SUMS_DEFAULT;
    end else begin
      configuration <= commit_data;
      bl32_sums <= bl32_sums_of(commit_data);
    end
  end

  // FETCH AFTER RESET
  // Held until the transfer that configured this side has finished, so the
  // register side sees it even after a reset shorter than its own clock period.
  logic fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      fetch_req <= 1'b0;
    end else begin
      fetched <= fetched || (configured && !commit_ack);
      fetch_req <= !(fetched || (configured && !commit_ack));
    end
  end

  // ACTIVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_enable <= 1'b0;
      activate <= 1'b0;
    end else begin
      sched_enable <= configured && configuration.enable;
      activate <= configured && configuration.enable && !sched_enable;
    end
  end

  // ERROR COUNTERS
  logic [15:0] desc_errors_cpu;
  logic [15:0] desc_errors_gpu;
  logic [15:0] entry_errors;
  logic [3:0]  entry_error_count;
  logic [16:0] entry_errors_sum;

  always_comb begin
    entry_error_count = '0;
    for (int i = 0; i < 8; i++) begin
      entry_error_count = entry_error_count + 4'(entry_error[i]);
    end
  end

  assign entry_errors_sum = 17'(entry_errors) + 17'(entry_error_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_errors_cpu <= '0;
      desc_errors_gpu <= '0;
      entry_errors <= '0;
    end else begin
      if (desc_error[0] && desc_errors_cpu != '1) begin
        desc_errors_cpu <= desc_errors_cpu + 16'd1;
      end
      if (desc_error[1] && desc_errors_gpu != '1) begin
        desc_errors_gpu <= desc_errors_gpu + 16'd1;
      end
      entry_errors <= entry_errors_sum[16] ? '1 : entry_errors_sum[15:0];
    end
  end

  // STATUS SNAPSHOT
  status_t status;
  logic    snapshot_load;
  logic    snapshot_clk;

  assign status = '{
    distinct_four:    distinct_four,
    distinct_quantum: distinct_quantum,
    cpu_phase:        cpu_phase,
    gpu_pro:          gpu_pro,
    entry_errors:     entry_errors,
    desc_errors_gpu:  desc_errors_gpu,
    desc_errors_cpu:  desc_errors_cpu,
    idle:             sched_idle,
    active:           sched_enable,
    configured:       configured
  };

  assign snapshot_load = settled && restarted && !snapshot_req && !snapshot_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
    end
  end

  sch_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The snapshot register has no reset: it is read only while snapshot_req,
  // which follows a load, is high.
  always_ff @(posedge snapshot_clk) begin
    snapshot_config <= configuration;
    snapshot_status <= status;
  end

endmodule
