// Source-aware LPDDR5 request scheduler of one 16-bit channel.
module lyrebird_sch #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic        sch_clk,
  input  logic        sch_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // CPU requests
  input  logic        cpu_req_valid,
  output logic        cpu_req_ready,
  input  logic [71:0] cpu_req_desc,

  // GPU requests
  input  logic        gpu_req_valid,
  output logic        gpu_req_ready,
  input  logic [71:0] gpu_req_desc,

  // DFI command
  output logic        dfi_cs_p0,
  output logic [13:0] dfi_address_p0,

  // column report
  output logic        col_valid,
  output logic        col_write,
  output logic [3:0]  col_bank,
  output logic [1:0]  col_length,
  output logic [15:0] col_id,
  output logic [7:0]  col_wbuf,
  output logic [3:0]  col_qos,
  output logic        col_source,
  output logic        col_error,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,   // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import sch_pkg::*;

  // RESETS
  logic sch_reset_n;
  logic west_gate_n;   // request ready outputs
  logic east_gate_n;   // DFI command and column report outputs
  logic cfg_reset_n;
  logic cfg_gate_n;

  sch_reset_sync #(
    .GATES         (2),
    .OUTPUT_STAGES (1'b1)
  ) u_sch_reset (
    .clk        (sch_clk),
    .rst_n_in   (sch_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (sch_reset_n),
    .gate_n_out ({east_gate_n, west_gate_n})
  );

  sch_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_in   (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (cfg_reset_n),
    .gate_n_out (cfg_gate_n)
  );

  // REGISTER BLOCK AND SHADOW
  logic        reg_ack_register;
  logic        commit_req;
  config_t     commit_data;
  logic        commit_ack;
  logic        commit_accepted;
  logic        fetch_req;
  logic        snapshot_req;
  config_t     snapshot_config;
  logic [93:0] snapshot_status;
  logic        snapshot_ack;
  logic        sch_running;
  logic        restart_req;
  logic        restart_ack;
  logic        cfg_running;
  config_t     configuration;
  bl32_sums_t  bl32_sums;
  logic        sched_enable;
  logic        activate;
  logic        sched_idle;
  logic        sched_empty;
  logic [1:0]  desc_error;
  logic [7:0]  entry_error;
  logic        phase_gpu;
  logic [8:0]  gpu_pro;
  logic [15:0] cpu_phase;
  logic [8:0]  distinct_quantum;
  logic [8:0]  distinct_four;

  sch_registers u_registers (
    .clk             (cfg_clk),
    .rst_n           (cfg_reset_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack_register),
    .reg_rdata       (reg_rdata),
    .commit_req      (commit_req),
    .commit_data     (commit_data),
    .commit_ack      (commit_ack),
    .commit_accepted (commit_accepted),
    .fetch_req       (fetch_req),
    .snapshot_req    (snapshot_req),
    .snapshot_config (snapshot_config),
    .snapshot_status (snapshot_status),
    .snapshot_ack    (snapshot_ack),
    .sch_running     (sch_running),
    .restart_req     (restart_req),
    .restart_ack     (restart_ack),
    .cfg_running     (cfg_running)
  );

  sch_shadow u_shadow (
    .clk              (sch_clk),
    .rst_n            (sch_reset_n),
    .scan_en          (scan_en),
    .commit_req       (commit_req),
    .commit_data      (commit_data),
    .commit_ack       (commit_ack),
    .commit_accepted  (commit_accepted),
    .fetch_req        (fetch_req),
    .restart_req      (restart_req),
    .restart_ack      (restart_ack),
    .cfg_running      (cfg_running),
    .snapshot_req     (snapshot_req),
    .snapshot_config  (snapshot_config),
    .snapshot_status  (snapshot_status),
    .snapshot_ack     (snapshot_ack),
    .sch_running      (sch_running),
    .sched_idle       (sched_idle),
    .sched_empty      (sched_empty),
    .desc_error       (desc_error),
    .entry_error      (entry_error),
    .gpu_pro          (gpu_pro),
    .cpu_phase        (cpu_phase),
    .distinct_quantum (distinct_quantum),
    .distinct_four    (distinct_four),
    .configuration    (configuration),
    .bl32_sums        (bl32_sums),
    .sched_enable     (sched_enable),
    .activate         (activate)
  );

  // INGRESS
  logic        cpu_ready_register;
  logic        gpu_ready_register;
  logic        cpu_accept;
  logic        gpu_accept;
  logic [1:0]  cpu_ingress_pending;
  logic [1:0]  gpu_ingress_pending;
  logic [2:0]  cpu_pending;
  logic [2:0]  gpu_pending;
  logic        cpu_head_valid;
  logic        gpu_head_valid;
  logic [70:0] cpu_head_desc;
  logic [70:0] gpu_head_desc;
  logic        cpu_head_error;
  logic        gpu_head_error;
  logic [2:0]  cpu_head_older;
  logic [2:0]  gpu_head_older;
  logic        cpu_head_take;
  logic        gpu_head_take;
  logic        cpu_take;
  logic        gpu_take;
  logic        gpu_id_valid;
  logic [7:0]  gpu_id_fold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        cpu_id_valid;  // only GPU IDs are counted
  logic [7:0]  cpu_id_fold;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cpu_mapped_valid;
  logic        gpu_mapped_valid;
  entry_t      cpu_mapped_entry;
  entry_t      gpu_mapped_entry;
  logic [3:0]  cpu_mapped_bank;
  logic [3:0]  gpu_mapped_bank;
  logic [2:0]  cpu_mapped_older;
  logic [2:0]  gpu_mapped_older;

  // Entries of each port not yet enqueued, for the acceptance order.
  assign cpu_pending = {1'b0, cpu_ingress_pending} + {2'b00, cpu_mapped_valid};
  assign gpu_pending = {1'b0, gpu_ingress_pending} + {2'b00, gpu_mapped_valid};

  sch_ingress #(
    .SOURCE (1'b0)
  ) u_cpu_ingress (
    .clk           (sch_clk),
    .rst_n         (sch_reset_n),
    .sched_enable  (sched_enable),
    .req_valid     (cpu_req_valid),
    .req_ready     (cpu_ready_register),
    .req_desc      (cpu_req_desc),
    .other_pending (gpu_pending),
    .other_accept  (gpu_accept),
    .other_enqueue (gpu_take),
    .accept        (cpu_accept),
    .pending       (cpu_ingress_pending),
    .head_valid    (cpu_head_valid),
    .head_desc     (cpu_head_desc),
    .head_error    (cpu_head_error),
    .head_older    (cpu_head_older),
    .head_take     (cpu_head_take),
    .desc_error    (desc_error[0]),
    .id_valid      (cpu_id_valid),
    .id_fold       (cpu_id_fold)
  );

  sch_ingress #(
    .SOURCE (1'b1)
  ) u_gpu_ingress (
    .clk           (sch_clk),
    .rst_n         (sch_reset_n),
    .sched_enable  (sched_enable),
    .req_valid     (gpu_req_valid),
    .req_ready     (gpu_ready_register),
    .req_desc      (gpu_req_desc),
    .other_pending (cpu_pending),
    .other_accept  (cpu_accept),
    .other_enqueue (cpu_take),
    .accept        (gpu_accept),
    .pending       (gpu_ingress_pending),
    .head_valid    (gpu_head_valid),
    .head_desc     (gpu_head_desc),
    .head_error    (gpu_head_error),
    .head_older    (gpu_head_older),
    .head_take     (gpu_head_take),
    .desc_error    (desc_error[1]),
    .id_valid      (gpu_id_valid),
    .id_fold       (gpu_id_fold)
  );

  // Ready falls with the reset even while the clock is stopped.
  assign cpu_req_ready = cpu_ready_register & west_gate_n;
  assign gpu_req_ready = gpu_ready_register & west_gate_n;

  // MAPPERS
  sch_mapper #(
    .SOURCE (1'b0)
  ) u_cpu_mapper (
    .clk           (sch_clk),
    .rst_n         (sch_reset_n),
    .configuration (configuration),
    .head_valid    (cpu_head_valid),
    .head_desc     (cpu_head_desc),
    .head_error    (cpu_head_error),
    .head_older    (cpu_head_older),
    .head_take     (cpu_head_take),
    .other_enqueue (gpu_take),
    .mapped_valid  (cpu_mapped_valid),
    .mapped_entry  (cpu_mapped_entry),
    .mapped_bank   (cpu_mapped_bank),
    .mapped_older  (cpu_mapped_older),
    .mapped_take   (cpu_take)
  );

  sch_mapper #(
    .SOURCE (1'b1)
  ) u_gpu_mapper (
    .clk           (sch_clk),
    .rst_n         (sch_reset_n),
    .configuration (configuration),
    .head_valid    (gpu_head_valid),
    .head_desc     (gpu_head_desc),
    .head_error    (gpu_head_error),
    .head_older    (gpu_head_older),
    .head_take     (gpu_head_take),
    .other_enqueue (cpu_take),
    .mapped_valid  (gpu_mapped_valid),
    .mapped_entry  (gpu_mapped_entry),
    .mapped_bank   (gpu_mapped_bank),
    .mapped_older  (gpu_mapped_older),
    .mapped_take   (gpu_take)
  );

  // ENQUEUE
  logic [BANKS-1:0]        queue_empty;
  logic [BANKS-1:0]        queue_full;
  logic [BANKS-1:0]        refill_busy;
  logic [BANKS-1:0][2:0]   free_slots;
  logic [BANKS-1:0]        window_empty;
  logic [MACROS-1:0]       write_valid;
  logic [MACROS-1:0]       write_bank;
  entry_t [MACROS-1:0]     write_entry;
  logic [BANKS-1:0]        bypass_valid;
  entry_t [BANKS-1:0]      bypass_entry;
  logic [1:0]              enter_cpu;
  logic [1:0]              enter_gpu;

  sch_enqueue u_enqueue (
    .clk          (sch_clk),
    .rst_n        (sch_reset_n),
    .cpu_valid    (cpu_mapped_valid),
    .cpu_entry    (cpu_mapped_entry),
    .cpu_bank     (cpu_mapped_bank),
    .cpu_older    (cpu_mapped_older),
    .cpu_take     (cpu_take),
    .gpu_valid    (gpu_mapped_valid),
    .gpu_entry    (gpu_mapped_entry),
    .gpu_bank     (gpu_mapped_bank),
    .gpu_older    (gpu_mapped_older),
    .gpu_take     (gpu_take),
    .queue_empty  (queue_empty),
    .queue_full   (queue_full),
    .refill_busy  (refill_busy),
    .free_slots   (free_slots),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_entry  (write_entry),
    .bypass_valid (bypass_valid),
    .bypass_entry (bypass_entry),
    .enter_cpu    (enter_cpu),
    .enter_gpu    (enter_gpu)
  );

  // QUEUES
  logic [BANKS-1:0]        refill_valid;
  entry_t [BANKS-1:0]      refill_entry;
  logic [BANKS-1:0]        refill_error;

  for (genvar m = 0; m < MACROS; m++) begin : g_memory
    sch_queue u_queue (
      .clk          (sch_clk),
      .rst_n        (sch_reset_n),
      .scan_en      (scan_en),
      .write_valid  (write_valid[m]),
      .write_bank   (write_bank[m]),
      .write_entry  (write_entry[m]),
      .free_slots   (free_slots[2*m +: 2]),
      .queue_empty  (queue_empty[2*m +: 2]),
      .queue_full   (queue_full[2*m +: 2]),
      .refill_busy  (refill_busy[2*m +: 2]),
      .insert_valid (refill_valid[2*m +: 2]),
      .insert_entry (refill_entry[2*m +: 2]),
      .insert_error (refill_error[2*m +: 2]),
      .entry_error  (entry_error[m])
    );
  end

  // ARBITER
  candidate_t [BANKS-1:0]  candidates;
  logic [BANKS-1:0]        candidate_write;
  logic [BANKS-1:0]        preab_ok;
  logic                    grant_valid;
  logic [3:0]              grant_bank;
  command_t                grant_command;
  logic [2:0]              grant_slot;
  logic                    grant_bl32;
  logic                    grant_source;
  logic [17:0]             grant_row;
  logic                    act2_valid;
  logic [3:0]              act2_bank;
  logic                    preab_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    refab_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    dfi_cs_register;
  logic [13:0]             dfi_address_register;
  logic                    col_valid_register;

  sch_arbiter u_arbiter (
    .clk             (sch_clk),
    .rst_n           (sch_reset_n),
    .configuration   (configuration),
    .bl32_sums       (bl32_sums),
    .sched_enable    (sched_enable),
    .activate        (activate),
    .sched_empty     (sched_empty),
    .candidates      (candidates),
    .candidate_write (candidate_write),
    .preab_ok        (preab_ok),
    .grant_valid     (grant_valid),
    .grant_bank      (grant_bank),
    .grant_command   (grant_command),
    .grant_slot      (grant_slot),
    .grant_bl32      (grant_bl32),
    .grant_source    (grant_source),
    .grant_row       (grant_row),
    .act2_valid      (act2_valid),
    .act2_bank       (act2_bank),
    .preab_valid     (preab_valid),
    .refab_valid     (refab_valid),
    .sched_idle      (sched_idle),
    .dfi_cs_p0       (dfi_cs_register),
    .dfi_address_p0  (dfi_address_register),
    .col_valid       (col_valid_register),
    .col_write       (col_write),
    .col_bank        (col_bank),
    .col_length      (col_length),
    .col_id          (col_id),
    .col_wbuf        (col_wbuf),
    .col_qos         (col_qos),
    .col_source      (col_source),
    .col_error       (col_error)
  );

  // The address falls with the command valid, so that it reads 0 while
  // dfi_cs_p0 is 0 even with the clock stopped in reset.
  assign dfi_cs_p0 = dfi_cs_register & east_gate_n;
  assign dfi_address_p0 = dfi_address_register & {14{east_gate_n}};
  assign col_valid = col_valid_register & east_gate_n;

  // WINDOWS AND BANK MACHINES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_state_t bank_state;
    logic [17:0] open_row;
    logic        act_ready;
    logic        pre_ready;
    logic        column_ready;

    sch_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (sch_clk),
      .rst_n         (sch_reset_n),
      .scan_en       (scan_en),
      .configuration (configuration),
      .bl32_sums     (bl32_sums),
      .activate      (activate),
      .grant_valid   (grant_valid),
      .grant_bank    (grant_bank),
      .grant_command (grant_command),
      .grant_bl32    (grant_bl32),
      .grant_row     (grant_row),
      .act2_valid    (act2_valid),
      .act2_bank     (act2_bank),
      .preab_valid   (preab_valid),
      .bank_state    (bank_state),
      .open_row      (open_row),
      .act_ready     (act_ready),
      .pre_ready     (pre_ready),
      .column_ready  (column_ready),
      .preab_ok      (preab_ok[b])
    );

    // The refill and the bypass of one bank never coincide, since a bypass
    // waits for the refills of its bank.
    sch_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH),
      .BANK         (b)
    ) u_window (
      .clk             (sch_clk),
      .rst_n           (sch_reset_n),
      .scan_en         (scan_en),
      .configuration   (configuration),
      .phase_gpu       (phase_gpu),
      .insert_valid    (bypass_valid[b] | refill_valid[b]),
      .insert_entry    (refill_valid[b] ? refill_entry[b] : bypass_entry[b]),
      .insert_error    (refill_error[b]),
      .bank_state      (bank_state),
      .open_row        (open_row),
      .act_ready       (act_ready),
      .pre_ready       (pre_ready),
      .column_ready    (column_ready),
      .grant_valid     (grant_valid),
      .grant_bank      (grant_bank),
      .grant_command   (grant_command),
      .grant_slot      (grant_slot),
      .candidate       (candidates[b]),
      .candidate_write (candidate_write[b]),
      .free_slots      (free_slots[b]),
      .window_empty    (window_empty[b])
    );
  end

  // No request left in a port, mapper, queue, refill or window.
  assign sched_empty = cpu_pending == 3'd0
                     && gpu_pending == 3'd0
                     && &queue_empty
                     && refill_busy == '0
                     && &window_empty;

  // QUANTUM CONTROLLER
  sch_quantum u_quantum (
    .clk              (sch_clk),
    .rst_n            (sch_reset_n),
    .scan_en          (scan_en),
    .configuration    (configuration),
    .sched_enable     (sched_enable),
    .activate         (activate),
    .gpu_id_valid     (gpu_id_valid),
    .gpu_id_fold      (gpu_id_fold),
    .enter_cpu        (enter_cpu),
    .enter_gpu        (enter_gpu),
    .grant_valid      (grant_valid),
    .grant_command    (grant_command),
    .grant_source     (grant_source),
    .phase_gpu        (phase_gpu),
    .gpu_pro          (gpu_pro),
    .cpu_phase        (cpu_phase),
    .distinct_quantum (distinct_quantum),
    .distinct_four    (distinct_four)
  );

  // Gated after its register like the sch_clk outputs.
  assign reg_ack = reg_ack_register & cfg_gate_n;

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

endmodule
