// Clock-gate enables and register loads counted from reset release to the end of a run.
package activity_pkg;

  bit measuring = 0;  // both resets released after they were asserted

  // Path of the scope that holds a probe, some levels up from the probe's own path.
  function automatic string scope_of(string path, int levels);
    int cut;
    cut = path.len();
    for (int i = path.len() - 1; i >= 0 && levels > 0; i--) begin
      if (path[i] == ".") begin
        cut = i;
        levels--;
      end
    end
    return path.substr(0, cut - 1);
  endfunction

endpackage

// MEASURING WINDOW
// The flag changes at falling sch_clk edges, so that every rising edge of either clock reads a settled value.
module activity_window (
  input logic sch_clk,
  input logic cfg_clk,
  input logic sch_reset_n,
  input logic cfg_reset_n
);

  bit     reset_seen = 0;
  longint sch_edges = 0;
  longint cfg_edges = 0;

  always @(negedge sch_clk) begin
    if (!sch_reset_n && !cfg_reset_n) begin
      reset_seen = 1;
    end
    activity_pkg::measuring = reset_seen && sch_reset_n && cfg_reset_n;
  end

  always @(posedge sch_clk) begin
    if (activity_pkg::measuring) begin
      sch_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (activity_pkg::measuring) begin
      cfg_edges++;
    end
  end

  final begin
    $display("MEASURED sch_clk %0d cfg_clk %0d", sch_edges, cfg_edges);
  end

endmodule

// CLOCK GATES
module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint edges = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    if (activity_pkg::measuring) begin
      edges++;
      if (enable || test_enable) begin
        enabled++;
      end
    end
  end

  final begin
    $display("ACTIVITY gate %s %0d %0d", activity_pkg::scope_of($sformatf("%m"), 1), edges, enabled);
  end

endmodule

// REGISTER LOADS
// Counts the edges that change the value, and for a proposed clock gate the edges with its enable high
// and the changes that the gate would have missed. A value is read before the edge, so a change found
// at one edge belongs to the edge before it.
module load_activity #(
  parameter int    WIDTH = 1,
  parameter string NAME = "",
  parameter int    INDEX = -1,     // slot of a per-slot proposal
  parameter bit    PROPOSAL = 0,
  parameter int    LEVELS = 2      // scopes between this counter and the design module
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             enable
);

  longint           edges = 0;
  longint           changes = 0;
  longint           enabled = 0;
  longint           missed = 0;
  logic [WIDTH-1:0] last_value;
  logic             last_enable;
  bit               primed = 0;

  always @(posedge clk) begin
    if (activity_pkg::measuring) begin
      if (primed && value !== last_value) begin
        changes++;
        if (!last_enable) begin
          missed++;
        end
      end
      edges++;
      if (enable) begin
        enabled++;
      end
      last_value = value;
      last_enable = enable;
      primed = 1;
    end else begin
      primed = 0;
    end
  end

  // The path is declared here, because a block with declarations of its own would add a scope to %m.
  string path;

  final begin
    path = {activity_pkg::scope_of($sformatf("%m"), LEVELS), ".", NAME};
    if (INDEX >= 0) begin
      path = $sformatf("%s[%0d]", path, INDEX);
    end
    if (PROPOSAL) begin
      $display("PROPOSAL %s %0d %0d %0d %0d", path, edges, enabled, changes, missed);
    end else begin
      $display("ACTIVITY register %s %0d %0d", path, edges, changes);
    end
  end

endmodule

// WINDOW
module window_activity
  import sch_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic             insert_valid,
  input logic [DEPTH-1:0] insert_here,
  input logic [DEPTH-1:0] winner,
  input logic [DEPTH-1:0] valid,
  input logic [DEPTH-1:0] aged,
  input logic [7:0]       age_left [DEPTH],
  input logic [DEPTH-1:0] older [DEPTH],
  input logic [DEPTH-1:0] blocked [DEPTH],
  input candidate_t       candidate_fields,
  input logic             candidate_write,
  input logic             candidate_valid
);

  logic [8*DEPTH-1:0]     age_bits;
  logic [DEPTH*DEPTH-1:0] older_bits;
  logic [DEPTH*DEPTH-1:0] blocked_bits;
  logic [DEPTH-1:0]       counting;
  logic [DEPTH-1:0]       last_winner;  // decoded from candidate_fields.slot and command in the proposal

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      age_bits[8*i +: 8] = age_left[i];
      older_bits[DEPTH*i +: DEPTH] = older[i];
      blocked_bits[DEPTH*i +: DEPTH] = blocked[i];
      counting[i] = insert_here[i] || age_left[i] != 8'd0;
    end
  end

  always @(posedge clk) begin
    last_winner <= winner;
  end

  // GROUPS
  // The valid bit of candidate_fields is never read, so synthesis drops it.
  load_activity #(.WIDTH(64), .NAME("candidate_fields")) u_candidate_fields (
    .clk (clk), .value (candidate_fields[63:0]), .enable (1'b1));
  load_activity #(.WIDTH(1), .NAME("candidate_write")) u_candidate_write (
    .clk (clk), .value (candidate_write), .enable (1'b1));
  load_activity #(.WIDTH(1), .NAME("candidate_valid")) u_candidate_valid (
    .clk (clk), .value (candidate_valid), .enable (1'b1));
  load_activity #(.WIDTH(8 * DEPTH), .NAME("age_left")) u_age_left (
    .clk (clk), .value (age_bits), .enable (1'b1));
  load_activity #(.WIDTH(DEPTH), .NAME("aged")) u_aged (
    .clk (clk), .value (aged), .enable (1'b1));
  load_activity #(.WIDTH(DEPTH), .NAME("valid")) u_valid (
    .clk (clk), .value (valid), .enable (1'b1));

  // PROPOSALS
  // The request fields of the candidate (bits 55:0) and candidate_write depend on the winning slot
  // alone, and a slot is never written while it wins.
  load_activity #(.WIDTH(57), .NAME("candidate"), .PROPOSAL(1)) u_candidate_proposal (
    .clk (clk), .value ({candidate_fields[55:0], candidate_write}), .enable (!rst_n || winner != last_winner));
  load_activity #(.WIDTH(8 * DEPTH), .NAME("age_left"), .PROPOSAL(1)) u_age_proposal (
    .clk (clk), .value (age_bits), .enable (counting != '0));
  load_activity #(.WIDTH(2 * DEPTH * DEPTH), .NAME("order"), .PROPOSAL(1)) u_order_proposal (
    .clk (clk), .value ({older_bits, blocked_bits}), .enable (insert_valid));

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    load_activity #(.WIDTH(8), .NAME("age_left"), .INDEX(i), .PROPOSAL(1), .LEVELS(3)) u_age_slot_proposal (
      .clk (clk), .value (age_left[i]), .enable (counting[i]));
  end

endmodule

// BANK MACHINE
module bank_activity
  import sch_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        activate,
  input logic        preab_valid,
  input logic        granted,
  input logic        act2_here,
  input logic        grant_act,
  input bank_state_t state,
  input logic        act2_done,
  input logic [17:0] row,
  input logic [6:0]  pre_count,
  input logic [6:0]  act_count,
  input logic [6:0]  rcd_count
);

  logic counters_enable;

  assign counters_enable = !rst_n || activate || preab_valid || granted || act2_here
                           || pre_count != 7'd0 || act_count != 7'd0 || rcd_count != 7'd0;

  // GROUPS
  load_activity #(.WIDTH(7), .NAME("pre_count")) u_pre_count (.clk (clk), .value (pre_count), .enable (1'b1));
  load_activity #(.WIDTH(7), .NAME("act_count")) u_act_count (.clk (clk), .value (act_count), .enable (1'b1));
  load_activity #(.WIDTH(7), .NAME("rcd_count")) u_rcd_count (.clk (clk), .value (rcd_count), .enable (1'b1));
  load_activity #(.WIDTH(3), .NAME("state")) u_state (.clk (clk), .value (state), .enable (1'b1));
  load_activity #(.WIDTH(1), .NAME("act2_done")) u_act2_done (.clk (clk), .value (act2_done), .enable (1'b1));

  // PROPOSALS
  load_activity #(.WIDTH(18), .NAME("row"), .PROPOSAL(1)) u_row_proposal (
    .clk (clk), .value (row), .enable (grant_act));
  load_activity #(.WIDTH(21), .NAME("counters"), .PROPOSAL(1)) u_counters_proposal (
    .clk (clk), .value ({pre_count, act_count, rcd_count}), .enable (counters_enable));

endmodule

// QUEUE
module queue_activity (
  input logic            clk,
  input logic            rst_n,
  input logic            write_valid,
  input logic [1:0]      grant,
  input logic [1:0]      waiting,
  input logic [1:0][5:0] count,
  input logic [1:0][4:0] write_pointer,
  input logic [1:0][4:0] read_pointer
);

  // GROUPS
  load_activity #(.WIDTH(12), .NAME("count")) u_count (.clk (clk), .value (count), .enable (1'b1));
  load_activity #(.WIDTH(10), .NAME("write_pointer")) u_write_pointer (
    .clk (clk), .value (write_pointer), .enable (1'b1));
  load_activity #(.WIDTH(10), .NAME("read_pointer")) u_read_pointer (
    .clk (clk), .value (read_pointer), .enable (1'b1));
  load_activity #(.WIDTH(2), .NAME("waiting")) u_waiting (.clk (clk), .value (waiting), .enable (1'b1));

  // PROPOSALS
  load_activity #(.WIDTH(32), .NAME("pointers"), .PROPOSAL(1)) u_pointers_proposal (
    .clk (clk), .value ({count, write_pointer, read_pointer}), .enable (!rst_n || write_valid || grant != 2'b00));

endmodule

// INGRESS
module ingress_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        accept,
  input logic        port_valid,
  input logic [71:0] port_desc,
  input logic [2:0]  port_older,
  input logic [1:0]  skid_count,
  input logic [1:0]  skid_left,
  input logic        take_skid,
  input logic [70:0] skid_desc [2],
  input logic [1:0]  skid_error
);

  // GROUPS
  load_activity #(.WIDTH(72), .NAME("port_desc")) u_port_desc (.clk (clk), .value (port_desc), .enable (1'b1));
  load_activity #(.WIDTH(142), .NAME("skid_desc")) u_skid_desc (
    .clk (clk), .value ({skid_desc[1], skid_desc[0]}), .enable (1'b1));

  // PROPOSALS
  // The head slot copies the port register whenever the buffer is empty. The copy is new only after a
  // transfer, which sets port_valid, so the empty buffer needs no load without it.
  load_activity #(.WIDTH(75), .NAME("port_desc"), .PROPOSAL(1)) u_port_proposal (
    .clk (clk), .value ({port_desc, port_older}), .enable (accept));
  load_activity #(.WIDTH(72), .NAME("skid_desc"), .INDEX(0), .PROPOSAL(1)) u_head_proposal (
    .clk (clk), .value ({skid_desc[0], skid_error[0]}),
    .enable (!rst_n || take_skid || (skid_count == 2'd0 && port_valid)));
  load_activity #(.WIDTH(72), .NAME("skid_desc"), .INDEX(1), .PROPOSAL(1)) u_second_proposal (
    .clk (clk), .value ({skid_desc[1], skid_error[1]}), .enable (skid_left == 2'd1));

endmodule

// MAPPER
module mapper_activity
  import sch_pkg::*;
(
  input logic       clk,
  input logic       head_take,
  input entry_t     mapped_entry,
  input logic [3:0] mapped_bank
);

  load_activity #(.WIDTH(64), .NAME("mapped_entry")) u_mapped_entry (
    .clk (clk), .value (mapped_entry), .enable (1'b1));

  load_activity #(.WIDTH(68), .NAME("mapped_entry"), .PROPOSAL(1)) u_entry_proposal (
    .clk (clk), .value ({mapped_entry, mapped_bank}), .enable (head_take));

endmodule

// QUANTUM CONTROLLER
module quantum_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        activate,
  input logic        close,
  input logic        busy,
  input logic [26:0] cpu_sum,
  input logic [26:0] gpu_sum,
  input logic [26:0] cpu_total,
  input logic [26:0] gpu_total,
  input logic [8:0]  quantum_count,
  input logic [8:0]  four_count,
  input logic [28:0] remainder,
  input logic [27:0] divisor,
  input logic [10:0] quotient,
  input logic [29:0] multiplicand,
  input logic [11:0] multiplier,
  input logic [29:0] product,
  input logic [8:0]  gpu_pro_next,
  input logic [15:0] cpu_phase_next,
  input logic [8:0]  distinct_quantum,
  input logic [8:0]  distinct_four,
  input logic [15:0] cpu_phase,
  input logic [15:0] length,
  input logic [15:0] length_next,
  input logic [15:0] position
);

  // GROUPS
  load_activity #(.WIDTH(30), .NAME("multiplicand")) u_multiplicand (.clk (clk), .value (multiplicand), .enable (1'b1));
  load_activity #(.WIDTH(30), .NAME("product")) u_product (.clk (clk), .value (product), .enable (1'b1));
  load_activity #(.WIDTH(12), .NAME("multiplier")) u_multiplier (.clk (clk), .value (multiplier), .enable (1'b1));
  load_activity #(.WIDTH(29), .NAME("remainder")) u_remainder (.clk (clk), .value (remainder), .enable (1'b1));
  load_activity #(.WIDTH(28), .NAME("divisor")) u_divisor (.clk (clk), .value (divisor), .enable (1'b1));
  load_activity #(.WIDTH(11), .NAME("quotient")) u_quotient (.clk (clk), .value (quotient), .enable (1'b1));
  load_activity #(.WIDTH(27), .NAME("cpu_sum")) u_cpu_sum (.clk (clk), .value (cpu_sum), .enable (1'b1));
  load_activity #(.WIDTH(27), .NAME("gpu_sum")) u_gpu_sum (.clk (clk), .value (gpu_sum), .enable (1'b1));
  load_activity #(.WIDTH(27), .NAME("cpu_total")) u_cpu_total (.clk (clk), .value (cpu_total), .enable (1'b1));
  load_activity #(.WIDTH(27), .NAME("gpu_total")) u_gpu_total (.clk (clk), .value (gpu_total), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("cpu_phase")) u_cpu_phase (.clk (clk), .value (cpu_phase), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("cpu_phase_next")) u_cpu_phase_next (
    .clk (clk), .value (cpu_phase_next), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("length")) u_length (.clk (clk), .value (length), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("length_next")) u_length_next (.clk (clk), .value (length_next), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("position")) u_position (.clk (clk), .value (position), .enable (1'b1));

  // PROPOSALS
  load_activity #(.WIDTH(255), .NAME("arithmetic"), .PROPOSAL(1)) u_arithmetic_proposal (
    .clk    (clk),
    .value  ({remainder, divisor, quotient, multiplicand, multiplier, product, cpu_total, gpu_total,
              quantum_count, four_count, distinct_quantum, distinct_four, gpu_pro_next, cpu_phase_next}),
    .enable (!rst_n || activate || close || busy || multiplier != '0));

endmodule

// ARBITER
module arbiter_activity #(
  parameter int BANKS = 16
) (
  input logic             clk,
  input logic [6:0]       read_count [4],
  input logic [6:0]       write_count [4],
  input logic [6:0]       faw_count [4],
  input logic [17:0]      grant_row,
  input logic [15:0]      grant_id,
  input logic [15:0]      col_id,
  input logic [BANKS-1:0] stale
);

  load_activity #(.WIDTH(28), .NAME("read_count")) u_read_count (
    .clk (clk), .value ({read_count[3], read_count[2], read_count[1], read_count[0]}), .enable (1'b1));
  load_activity #(.WIDTH(28), .NAME("write_count")) u_write_count (
    .clk (clk), .value ({write_count[3], write_count[2], write_count[1], write_count[0]}), .enable (1'b1));
  load_activity #(.WIDTH(28), .NAME("faw_count")) u_faw_count (
    .clk (clk), .value ({faw_count[3], faw_count[2], faw_count[1], faw_count[0]}), .enable (1'b1));
  load_activity #(.WIDTH(18), .NAME("grant_row")) u_grant_row (.clk (clk), .value (grant_row), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("grant_id")) u_grant_id (.clk (clk), .value (grant_id), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("col_id")) u_col_id (.clk (clk), .value (col_id), .enable (1'b1));
  load_activity #(.WIDTH(BANKS), .NAME("stale")) u_stale (.clk (clk), .value (stale), .enable (1'b1));

endmodule

// STATUS COUNTERS AND REGISTER PORT
module shadow_activity (
  input logic        clk,
  input logic [15:0] desc_errors_cpu,
  input logic [15:0] desc_errors_gpu,
  input logic [15:0] entry_errors
);

  load_activity #(.WIDTH(16), .NAME("desc_errors_cpu")) u_desc_errors_cpu (
    .clk (clk), .value (desc_errors_cpu), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("desc_errors_gpu")) u_desc_errors_gpu (
    .clk (clk), .value (desc_errors_gpu), .enable (1'b1));
  load_activity #(.WIDTH(16), .NAME("entry_errors")) u_entry_errors (
    .clk (clk), .value (entry_errors), .enable (1'b1));

endmodule

module registers_activity (
  input logic        clk,
  input logic [31:0] reg_rdata,
  input logic [29:0] port_wdata
);

  load_activity #(.WIDTH(32), .NAME("reg_rdata")) u_reg_rdata (.clk (clk), .value (reg_rdata), .enable (1'b1));
  load_activity #(.WIDTH(30), .NAME("port_wdata")) u_port_wdata (.clk (clk), .value (port_wdata), .enable (1'b1));

endmodule

// BINDINGS
bind lyrebird_sch activity_window u_activity_window (.*);
bind sch_clock_gate gate_activity u_gate_activity (.*);
bind sch_window window_activity #(.DEPTH(DEPTH)) u_window_activity (.*);
bind sch_bank bank_activity u_bank_activity (.*);
bind sch_queue queue_activity u_queue_activity (.*);
bind sch_ingress ingress_activity u_ingress_activity (.*);
bind sch_mapper mapper_activity u_mapper_activity (.*);
bind sch_quantum quantum_activity u_quantum_activity (.*);
bind sch_arbiter arbiter_activity u_arbiter_activity (.*);
bind sch_shadow shadow_activity u_shadow_activity (.*);
bind sch_registers registers_activity u_registers_activity (.*);
