// Shared types and constants of the request scheduler.
package sch_pkg;

  // SIZES
  localparam int BANKS = 16;
  localparam int MACROS = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int ROW_BITS = 18;
  localparam int COL_BITS = 6;

  // DESCRIPTOR FIELDS
  localparam int DESC_BITS = 72;
  localparam int DESC_WRITE = 40;
  localparam int DESC_LENGTH = 41;
  localparam int DESC_QOS = 43;
  localparam int DESC_ID = 47;
  localparam int DESC_WBUF = 63;
  localparam int DESC_PARITY = 71;

  // QUEUE ENTRY
  // Bits 55:0 are the payload, 62:56 odd parity over its bytes, 63 the flag of
  // a descriptor that failed its own parity check at the port.
  typedef struct packed {
    logic        desc_error;  // 63
    logic [6:0]  parity;      // 62:56
    logic [7:0]  wbuf;        // 55:48
    logic [15:0] id;          // 47:32
    logic [3:0]  qos;         // 31:28
    logic        source;      // 27, 1 for the GPU port
    logic        write;       // 26
    logic [1:0]  length;      // 25:24, 0 is BL16
    logic [5:0]  col;         // 23:18
    logic [17:0] row;         // 17:0
  } entry_t;

  // CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic [5:0]  col_pos;
    logic [5:0]  bank_pos;
    logic [5:0]  row_pos;
    logic        bank_xor;
    logic [5:0]  t_rcd;
    logic [5:0]  t_ras;
    logic [6:0]  t_rc;
    logic [5:0]  t_rrd;
    logic [5:0]  t_rp;
    logic [5:0]  t_rpab;
    logic [5:0]  t_ppd;
    logic [5:0]  t_faw;
    logic [5:0]  t_ccd_s;
    logic [5:0]  t_ccd_l;
    logic [5:0]  t_rtw;
    logic [5:0]  bl32_extra;
    logic [5:0]  t_wr;
    logic [5:0]  t_rtp;
    logic [5:0]  t_wtr_s;
    logic [5:0]  t_wtr_l;
    logic [12:0] t_refi;
    logic [8:0]  t_rfcab;
    logic [7:0]  age_cap;
    logic [7:0]  urgent_age_cap;
    logic [3:0]  urgent_qos;
    logic [15:0] quantum_length;
    logic [7:0]  weight;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    enable:         1'b0,
    col_pos:        6'd5,
    bank_pos:       6'd11,
    row_pos:        6'd15,
    bank_xor:       1'b0,
    t_rcd:          6'd20,
    t_ras:          6'd45,
    t_rc:           7'd64,
    t_rrd:          6'd6,
    t_rp:           6'd20,
    t_rpab:         6'd23,
    t_ppd:          6'd2,
    t_faw:          6'd22,
    t_ccd_s:        6'd2,
    t_ccd_l:        6'd4,
    t_rtw:          6'd16,
    bl32_extra:     6'd4,
    t_wr:           6'd52,
    t_rtp:          6'd10,
    t_wtr_s:        6'd22,
    t_wtr_l:        6'd26,
    t_refi:         13'd3033,
    t_rfcab:        9'd299,
    age_cap:        8'd128,
    urgent_age_cap: 8'd32,
    urgent_qos:     4'd12,
    quantum_length: 16'd4096,
    weight:         8'h10
  };

  // BL32 SUMS
  // The rules that a BL32 command lengthens, each with BL32_EXTRA added. A rule and BL32_EXTRA of 63 give
  // 126, so each sum has 7 bits.
  typedef struct packed {
    logic [6:0] t_ccd_s;
    logic [6:0] t_ccd_l;
    logic [6:0] t_rtw;
    logic [6:0] t_wtr_s;
    logic [6:0] t_wtr_l;
    logic [6:0] t_wr;
    logic [6:0] t_rtp;
  } bl32_sums_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bl32_sums_t bl32_sums_of(config_t rules);
    bl32_sums_t sums;
    sums.t_ccd_s = 7'(rules.t_ccd_s) + 7'(rules.bl32_extra);
    sums.t_ccd_l = 7'(rules.t_ccd_l) + 7'(rules.bl32_extra);
    sums.t_rtw = 7'(rules.t_rtw) + 7'(rules.bl32_extra);
    sums.t_wtr_s = 7'(rules.t_wtr_s) + 7'(rules.bl32_extra);
    sums.t_wtr_l = 7'(rules.t_wtr_l) + 7'(rules.bl32_extra);
    sums.t_wr = 7'(rules.t_wr) + 7'(rules.bl32_extra);
    sums.t_rtp = 7'(rules.t_rtp) + 7'(rules.bl32_extra);
    return sums;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  localparam bl32_sums_t BL32_SUMS_DEFAULT = bl32_sums_of(CONFIG_DEFAULT);

  // DRAM COMMANDS
  typedef enum logic [2:0] {
    CMD_NONE   = 3'd0,
    CMD_ACT    = 3'd1,  // ACT-1; the arbiter sends ACT-2 itself
    CMD_PRE    = 3'd2,
    CMD_READ   = 3'd3,
    CMD_WRITE  = 3'd4,
    CMD_RETIRE = 3'd5   // report only, no DRAM command
  } command_t;

  // Bank machine state as seen by the window and the arbiter.
  typedef enum logic [2:0] {
    BANK_UNKNOWN      = 3'd0,
    BANK_IDLE         = 3'd1,
    BANK_ACTIVATING   = 3'd2,
    BANK_ACTIVE       = 3'd3,
    BANK_PRECHARGING  = 3'd4
  } bank_state_t;

  // Candidate that each window registers for the arbiter.
  typedef struct packed {
    logic        valid;
    command_t    command;
    logic [2:0]  slot;        // window slot, for a column or retire grant
    logic        aged;
    logic        phase;       // of the running phase's source
    logic        bl32;
    logic [17:0] row;
    logic [5:0]  col;
    logic [1:0]  length;
    logic        source;
    logic [15:0] id;
    logic [7:0]  wbuf;
    logic [3:0]  qos;
  } candidate_t;

  // Status snapshot from the sch_clk domain, 94 bits.
  typedef struct packed {
    logic [8:0]  distinct_four;
    logic [8:0]  distinct_quantum;
    logic [15:0] cpu_phase;
    logic [8:0]  gpu_pro;
    logic [15:0] entry_errors;
    logic [15:0] desc_errors_gpu;
    logic [15:0] desc_errors_cpu;
    logic        idle;
    logic        active;
    logic        configured;
  } status_t;

endpackage
