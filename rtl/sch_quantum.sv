// Quantum controller: occupancy and distinct GPU IDs per quantum, GPU_PRO and the phase split.
module sch_quantum
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  sch_pkg::config_t  configuration,
  input  logic        sched_enable,
  input  logic        activate,
  input  logic        gpu_id_valid,
  input  logic [7:0]  gpu_id_fold,
  input  logic [1:0]  enter_cpu,
  input  logic [1:0]  enter_gpu,
  input  logic        grant_valid,
  input  sch_pkg::command_t grant_command,
  input  logic        grant_source,
  output logic        phase_gpu,
  output logic [8:0]  gpu_pro,
  output logic [15:0] cpu_phase,
  output logic [8:0]  distinct_quantum,
  output logic [8:0]  distinct_four
);

  assign phase_gpu = 1'b0;
  assign gpu_pro = 9'd128;
  assign cpu_phase = '0;
  assign distinct_quantum = '0;
  assign distinct_four = '0;

endmodule
