// Scheduler-clock side of the register crossings: shadow configuration, activation and status snapshot.
module sch_shadow
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // commit and fetch, from and to the register clock domain
  input  logic        commit_req,
  input  sch_pkg::config_t  commit_data,
  output logic        commit_ack,
  output logic        commit_accepted,
  output logic        fetch_req,

  // status snapshot, to the register clock domain
  output logic        snapshot_req,
  output sch_pkg::config_t  snapshot_config,
  output logic [93:0] snapshot_status,
  input  logic        snapshot_ack,
  output logic        sch_running,

  // scheduler state and events
  input  logic        sched_idle,
  input  logic        sched_empty,
  input  logic [1:0]  desc_error,   // [0] CPU port, [1] GPU port
  input  logic [7:0]  entry_error,  // one per memory
  input  logic [8:0]  gpu_pro,
  input  logic [15:0] cpu_phase,
  input  logic [8:0]  distinct_quantum,
  input  logic [8:0]  distinct_four,

  output sch_pkg::config_t  configuration,
  output logic        sched_enable,
  output logic        activate
);

  assign commit_ack = 1'b0;
  assign commit_accepted = 1'b0;
  assign fetch_req = 1'b0;
  assign snapshot_req = 1'b0;
  assign snapshot_config = sch_pkg::CONFIG_DEFAULT;
  assign snapshot_status = '0;
  assign sch_running = 1'b0;
  assign configuration = sch_pkg::CONFIG_DEFAULT;
  assign sched_enable = 1'b0;
  assign activate = 1'b0;

endmodule
