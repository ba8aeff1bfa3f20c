// Behavioural model of the fakeregfile_64x64 two-port memory.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] words [64];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The memory's result for a word read and written at one edge is not
  // stated, and the two clocks come from separate gates, so such a read
  // returns the word inverted, which fails the parity of every byte. The
  // write port is enabled at exactly the edges where wen_in is 1. The hook is
  // cleared with a blocking assignment so that only one of several reads at
  // one edge takes the fault.
  /* verilator lint_off BLKSEQ */
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~words[raddr_in];
      end else if (fakeregfile_fault_pkg::armed) begin
        rdata_out <= words[raddr_in] ^ fakeregfile_fault_pkg::mask;
        fakeregfile_fault_pkg::armed = 1'b0;
      end else begin
        rdata_out <= words[raddr_in];
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
