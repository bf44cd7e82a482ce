module tce_sram_staging (
  input  logic          clk,
  input  logic          test_en,
  input  logic          wr_en,
  input  logic [7:0]    wr_addr,
  input  logic [127:0]  wr_data,
  input  logic          rd_req,
  input  logic [7:0]    rd_addr,
  output logic          rd_gnt,
  output logic [127:0]  rd_data
);

  logic       access;
  logic       enable;
  logic       write;
  logic       clk_ram;
  logic [7:0] addr;

  assign access = wr_en | rd_req;
  assign rd_gnt = rd_req & ~wr_en;
  assign addr = wr_en ? wr_addr : rd_addr;

  // no access in scan shift
  assign enable = access & ~test_en;
  assign write = wr_en & ~test_en;

  tce_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .test_en   (test_en),
    .clk_gated (clk_ram)
  );

  // low half of the beat
  fakeram_256x64 u_ram_low (
    .clk     (clk_ram),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wr_data[63:0]),
    .rd_out  (rd_data[63:0])
  );

  // high half of the beat
  fakeram_256x64 u_ram_high (
    .clk     (clk_ram),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wr_data[127:64]),
    .rd_out  (rd_data[127:64])
  );

endmodule
