// Register-clock block: register map, committed copy, commit and snapshot handshakes.
module sch_registers
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // commit and fetch, to and from the scheduler clock domain
  output logic        commit_req,
  output sch_pkg::config_t  commit_data,
  input  logic        commit_ack,
  input  logic        commit_accepted,
  input  logic        fetch_req,

  // status snapshot, from the scheduler clock domain
  input  logic        snapshot_req,
  input  sch_pkg::config_t  snapshot_config,
  input  logic [93:0] snapshot_status,
  output logic        snapshot_ack,
  input  logic        sch_running
);

  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign commit_req = 1'b0;
  assign commit_data = sch_pkg::CONFIG_DEFAULT;
  assign snapshot_ack = 1'b0;

endmodule
