// Request port with its port register, two-entry skid buffer and parity check.
module sch_ingress #(
  parameter bit SOURCE = 1'b0  // 1 for the GPU port
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sched_enable,

  // request port
  input  logic        req_valid,
  output logic        req_ready,     // register, gated with the reset at the top
  input  logic [71:0] req_desc,

  // acceptance order against the other port
  input  logic [2:0]  other_pending, // entries of the other port not yet enqueued
  input  logic        other_accept,  // the other port transfers at this edge
  input  logic        other_enqueue, // the other port's oldest entry leaves its mapper
  output logic        accept,
  output logic [1:0]  pending,       // entries in the port register and skid buffer

  // head entry, to the mapper
  output logic        head_valid,
  output logic [70:0] head_desc,
  output logic        head_error,
  output logic [2:0]  head_older,
  input  logic        head_take,

  // events
  output logic        desc_error,
  output logic        id_valid,
  output logic [7:0]  id_fold
);

  // PORT REGISTER
  logic        port_valid;
  logic [71:0] port_desc;
  logic [2:0]  port_older;

  // SKID BUFFER
  logic [1:0]  skid_count;
  logic [70:0] skid_desc [2];
  logic [1:0]  skid_error;
  logic [2:0]  skid_older [2];

  logic        port_error;
  logic [2:0]  port_older_now;
  logic [2:0]  skid_older_now [2];
  logic [2:0]  older_start;
  logic        take_skid;
  logic        take_port;
  logic        move_port;
  logic [1:0]  skid_left;
  logic [1:0]  occupancy_next;

  assign accept = req_valid & req_ready;
  assign pending = {1'b0, port_valid} + skid_count;

  // Odd parity over all 72 bits.
  assign port_error = ~^port_desc;

  // Other-port entries older than a new one. At a shared edge the CPU
  // descriptor counts as the older, so only the GPU port counts the other
  // port's transfer.
  assign older_start = other_pending + {2'b00, SOURCE & other_accept} - {2'b00, other_enqueue};

  // Each enqueue of the other port retires one of the older entries.
  function automatic logic [2:0] count_down(input logic [2:0] older, input logic retire);
    return (retire && older != 3'd0) ? older - 3'd1 : older;
  endfunction

  assign port_older_now = count_down(port_older, other_enqueue);
  assign skid_older_now[0] = count_down(skid_older[0], other_enqueue);
  assign skid_older_now[1] = count_down(skid_older[1], other_enqueue);

  // HEAD
  always_comb begin
    if (skid_count != 2'd0) begin
      head_valid = 1'b1;
      head_desc = skid_desc[0];
      head_error = skid_error[0];
      head_older = skid_older_now[0];
    end else begin
      head_valid = port_valid;
      head_desc = port_desc[70:0];
      head_error = port_error;
      head_older = port_older_now;
    end
  end

  // The port register empties every cycle, into the mapper or the skid buffer.
  assign take_skid = head_take & (skid_count != 2'd0);
  assign take_port = head_take & (skid_count == 2'd0);
  assign move_port = port_valid & ~take_port;
  assign skid_left = skid_count - {1'b0, take_skid};
  assign occupancy_next = skid_left + {1'b0, move_port} + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_count <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      port_valid <= accept;
      skid_count <= skid_left + {1'b0, move_port};
      req_ready <= sched_enable & (occupancy_next <= 2'd1);
    end
  end

  // DATA
  // The port register loads at every edge with ready high, so that valid does not reach the 72 enables.
  // Its contents count only with port_valid, and every load from it waits for port_valid.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      port_desc <= req_desc;
      port_older <= older_start;
    end

    if (take_skid && skid_count == 2'd2) begin
      skid_desc[0] <= skid_desc[1];
      skid_error[0] <= skid_error[1];
      skid_older[0] <= skid_older_now[1];
    end else if ((take_skid || skid_count == 2'd0) && port_valid) begin
      skid_desc[0] <= port_desc[70:0];
      skid_error[0] <= port_error;
      skid_older[0] <= port_older_now;
    end else begin
      skid_older[0] <= skid_older_now[0];
    end

    if (skid_left == 2'd1 && port_valid) begin
      skid_desc[1] <= port_desc[70:0];
      skid_error[1] <= port_error;
      skid_older[1] <= port_older_now;
    end else begin
      skid_older[1] <= skid_older_now[1];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_error <= 1'b0;
      id_valid <= 1'b0;
    end else begin
      desc_error <= port_valid & port_error;
      id_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      id_fold <= port_desc[sch_pkg::DESC_ID+8 +: 8] ^ port_desc[sch_pkg::DESC_ID +: 8];
    end
  end

endmodule
