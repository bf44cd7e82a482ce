module tce_sram_weights (
  input  logic         clk,
  input  logic         test_en,
  input  logic         we,
  input  logic [6:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         re,
  input  logic [6:0]   raddr,
  output logic [63:0]  rdata
);

  logic read;
  logic write;

  // no access in scan shift
  assign read = re & ~test_en;
  assign write = we & ~test_en;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .ren_in    (read),
    .wen_in    (write),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
