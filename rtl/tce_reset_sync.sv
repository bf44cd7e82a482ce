module tce_reset_sync (
  input  logic  clk,
  input  logic  rst_n,
  output logic  rst,
  output logic  credit_clear
);

  // the stretch ends 16 edges after rst_n is first sampled high, two of
  // which are spent in the synchronizer before the counter starts
  localparam int STRETCH = 16;
  localparam logic [3:0] COUNT_LAST = 4'(STRETCH - 2);

  logic [1:0] sync_q;
  logic [3:0] count_q;

  // synchronizer
  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_n};
  end

  // stretch
  always_ff @(posedge clk) begin
    if (!sync_q[1]) begin
      count_q <= '0;
    end else if (rst) begin
      count_q <= count_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_q[1]) begin
      rst <= 1'b1;
    end else if (count_q == COUNT_LAST) begin
      rst <= 1'b0;
    end
  end

  // dm_credit_clear rises with the internal reset, so that no beat is taken
  // while the logic behind the port is in reset, and falls an edge after it
  always_ff @(posedge clk) begin
    if (!sync_q[1]) begin
      credit_clear <= 1'b1;
    end else begin
      credit_clear <= rst;
    end
  end

endmodule
