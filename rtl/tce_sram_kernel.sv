module tce_sram_kernel (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic clk_ram;
  logic access;
  logic write;

  // no access in scan shift, where the pins come from scan flops and the
  // gate is open, so shifting cannot write the table
  assign access = ce & ~test_en;
  assign write = we & ~test_en;

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .test_en   (test_en),
    .clk_gated (clk_ram)
  );

  fakeram_256x64 u_ram (
    .clk     (clk_ram),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
