`timescale 1ns / 1ps

module scan_flush_tb;

  import scan_chains_pkg::*;

  localparam int EXTRA = 64;       // bits shifted beyond the longest chain
  localparam int PERIOD_NS = 10;   // shift clock of both domains

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SHIFTS = longest() + EXTRA;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lyrebird_sch dut (
    .sch_clk        (clock),
    .sch_rst_n      (1'b1),
    .cfg_clk        (clock),
    .cfg_rst_n      (1'b1),
    .cpu_req_valid  (1'b0),
    .cpu_req_ready  (),
    .cpu_req_desc   ('0),
    .gpu_req_valid  (1'b0),
    .gpu_req_ready  (),
    .gpu_req_desc   ('0),
    .dfi_cs_p0      (),
    .dfi_address_p0 (),
    .col_valid      (),
    .col_write      (),
    .col_bank       (),
    .col_length     (),
    .col_id         (),
    .col_wbuf       (),
    .col_qos        (),
    .col_source     (),
    .col_error      (),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // First, middle and last flop of each chain, by name
  `include "scan_probes.svh"

  always #(PERIOD_NS / 2.0) clock = ~clock;

  bit pattern  [CHAINS][SHIFTS];
  bit observed [CHAINS][SHIFTS];
  bit probed   [PROBES][SHIFTS];

  // Mismatches of a chain against a given length and inversion, over the bits that length lets out.
  function automatic int mismatches(int chain, int length, bit inversion);
    int count = 0;
    for (int shift = length - 1; shift < SHIFTS; shift++)
      if (observed[chain][shift] !== (pattern[chain][shift - length + 1] ^ inversion)) count++;
    return count;
  endfunction

  initial begin
    int failed;

    if (CHAINS != $bits(scan_in)) begin
      $display("SCAN FLUSH FAIL: %0d chains traced for %0d scan inputs", CHAINS, $bits(scan_in));
      $fatal(1);
    end
    void'($urandom(7));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < SHIFTS; shift++) pattern[chain][shift] = 1'($urandom());

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from either rising edge.
    @(negedge clock);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][shift] = scan_out[chain];
      for (int number = 0; number < PROBES; number++) probed[number][shift] = probe[number];
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, LENGTH[chain], INVERTED[chain]);
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d bits flushed", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true", SHIFTS - LENGTH[chain] + 1);
        continue;
      end
      failed++;
      $display("chain %0d: FAIL, %0d of %0d bits differ from %0d flops %0s", chain, errors,
               SHIFTS - LENGTH[chain] + 1, LENGTH[chain], INVERTED[chain] ? "inverted" : "true");
      for (int length = 1; length <= SHIFTS - EXTRA / 2; length++)
        for (int inversion = 0; inversion < 2; inversion++)
          if (mismatches(chain, length, 1'(inversion)) == 0)
            $display("chain %0d: the output matches %0d flops %0s", chain, length, inversion ? "inverted" : "true");
    end

    // ORDER
    // A flop at position p holds the bit shifted in p - 1 edges before.
    for (int number = 0; number < PROBES; number++) begin
      automatic int chain = PROBE_CHAIN[number];
      automatic int position = PROBE_POSITION[number];
      automatic int errors = 0;
      for (int shift = position - 1; shift < SHIFTS; shift++)
        if (probed[number][shift] !== (pattern[chain][shift - position + 1] ^ PROBE_INVERTED[number])) errors++;
      if (errors != 0) begin
        failed++;
        $display("chain %0d: FAIL, flop %0d of the layout's order differs in %0d of %0d bits", chain, position,
                 errors, SHIFTS - position + 1);
      end
    end

    if (failed) begin
      $display("SCAN FLUSH FAIL: %0d chains or flops", failed);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
