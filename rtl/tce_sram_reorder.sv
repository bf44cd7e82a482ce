module tce_sram_reorder (
  input  logic         clk,
  input  logic         test_en,
  input  logic         we,
  input  logic         wbank,
  input  logic [7:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         re,
  input  logic         rbank,
  input  logic [7:0]   raddr,
  output logic [63:0]  rdata
);

  logic [1:0]        write_bank;
  logic [1:0]        read_bank;
  logic [1:0]        access;
  logic [1:0][7:0]   addr;
  logic [1:0][63:0]  bank_rdata;
  logic              rbank_q;

  // bank ports, a write wins over a read of the same bank, and no access
  // in scan shift
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_bank[b] = we & ~test_en & (wbank == 1'(b));
    assign read_bank[b] = re & ~test_en & (rbank == 1'(b));
    assign access[b] = write_bank[b] | read_bank[b];
    assign addr[b] = write_bank[b] ? waddr : raddr;

    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (access[b]),
      .we_in   (write_bank[b]),
      .addr_in (addr[b]),
      .wd_in   (wdata),
      .rd_out  (bank_rdata[b])
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    if (re) begin
      rbank_q <= rbank;
    end
  end

  assign rdata = bank_rdata[rbank_q];

endmodule
