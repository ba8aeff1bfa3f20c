module queue_old (clk, raddr, waddr, wdata, wen, ren, rdata);
  input clk;
  input [6:0] raddr;
  input [6:0] waddr;
  input [63:0] wdata;
  input wen;
  input ren;
  output [63:0] rdata;
  wire ren_buffered;

  BUFx2_ASAP7_75t_L ren_buffer (.A(ren), .Y(ren_buffered));
  fakeregfile_128x64 u_memory (.rclk(clk), .wclk(clk), .raddr_in(raddr), .waddr_in(waddr),
    .wdata_in(wdata), .wmask_in({64{1'b1}}), .wen_in(wen), .ren_in(ren_buffered), .rdata_out(rdata));
endmodule
