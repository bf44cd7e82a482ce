`timescale 1ns/1ps

module scan_shift_tb;

  logic          clk_core = 1'b0;
  logic          rst_n;
  logic          dm_valid;
  logic [127:0]  dm_data;
  logic          dm_cfg;
  logic          dm_last;
  logic          dm_credit;
  logic          dm_slot_credit;
  logic          dm_credit_clear;
  logic          eq_tvalid;
  logic          eq_tready;
  logic [127:0]  eq_tdata;
  logic          eq_tlast;
  logic [7:0]    eq_tuser;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  logic [7:0]    stimulus [1 << 17];
  string         stimulus_file;
  string         response_file;
  integer        cycles;
  integer        response;
  integer        credits;
  integer        changed_after_shift;
  integer        changed_after_reset;
  integer        changed_after_reload;
  bit            outside_reset;

  taberg_ce dut (.*);

  // two tables, so that sending the second one shows the writes working
  int            table_sent = 0;

  function automatic logic [63:0] kernel_word(int address);
    logic [31:0] low;
    low = 32'(address) * 32'h9e3779b9;
    return {~low ^ 32'h5a5a0f0f ^ 32'(table_sent), low ^ {24'd0, 8'(address)}};
  endfunction

  // words of the kernel SRAM that differ from the table sent last
  function automatic int kernel_changes();
    int count;
    count = 0;
    for (int address = 0; address < 256; address++) begin
      if (dut.\u_sram_kernel.u_ram .mem[address] !== kernel_word(address)) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk_core) begin
    if (dm_credit_clear) begin
      credits <= 0;
    end else begin
      credits <= credits + int'(dm_credit) - int'(dm_valid);
    end
  end

  task automatic reset_block();
    rst_n = 1'b0;
    repeat (5) @(negedge clk_core);
    rst_n = 1'b1;
    while (dm_credit_clear !== 1'b0) @(negedge clk_core);
    repeat (200) @(negedge clk_core);
  endtask

  // a kernel packet with the whole table, a beat for each credit held
  task automatic load_table();
    for (int beat = 0; beat <= 256; ) begin
      dm_valid = credits > 0;
      dm_cfg = 1'b1;
      dm_last = beat == 256;
      dm_data = (beat == 0) ? 128'h2 : {64'd0, kernel_word(beat - 1)};
      if (dm_valid) begin
        beat++;
      end
      @(negedge clk_core);
    end
    dm_valid = 1'b0;
    dm_cfg = 1'b0;
    dm_last = 1'b0;
    repeat (100) @(negedge clk_core);
  endtask

  task automatic shift_chains();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $fdisplay(response, "%h", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    scan_en = 1'b0;
  endtask

  // shift clock, 100 MHz
  always #5 clk_core = ~clk_core;

  // scan_out is sampled and scan_in changes at the falling edge, so bit t
  // of a chain of L flops is seen L cycles after it is applied
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +stimulus, +response and +cycles");
    end
    if (cycles > $size(stimulus)) begin
      $fatal(1, "%0d shift cycles exceed the stimulus memory", cycles);
    end
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");

    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    dm_valid = 1'b0;
    dm_data = '0;
    dm_cfg = 1'b0;
    dm_last = 1'b0;
    eq_tready = 1'b1;

    // kernel table loaded in the functional mode
    @(negedge clk_core);
    reset_block();
    load_table();
    if (kernel_changes() != 0) begin
      $fatal(1, "kernel table not loaded in the functional mode: %0d of 256 words differ", kernel_changes());
    end

    outside_reset = $test$plusargs("outside_reset");
    if (outside_reset) begin
      // shift with rst_n high, then one functional edge on the shifted state
      // before the reset: more than the interface promises, kept as a listed
      // miss (make scan-kernel-outside-reset)
      shift_chains();
      changed_after_shift = kernel_changes();
      @(negedge clk_core);
      reset_block();
      changed_after_reset = kernel_changes();
      $display("kernel table after shift: %0d of 256 words differ", changed_after_shift);
      $display("kernel table after reset: %0d of 256 words differ", changed_after_reset);
      $display("scan kernel outside reset: %s",
               (changed_after_shift == 0 && changed_after_reset == 0) ? "pass" : "FAIL");
    end else begin
      // the interface's scan test: rst_n low from 8 cycles before scan_en
      // rises until 16 cycles after it falls, then a second table sent, which
      // differs from the first in every word
      rst_n = 1'b0;
      repeat (8) @(negedge clk_core);
      shift_chains();
      changed_after_shift = kernel_changes();
      repeat (16) @(negedge clk_core);
      rst_n = 1'b1;
      while (dm_credit_clear !== 1'b0) @(negedge clk_core);
      repeat (200) @(negedge clk_core);
      changed_after_reset = kernel_changes();
      table_sent = 1;
      load_table();
      changed_after_reload = kernel_changes();
      $display("kernel table after shift: %0d of 256 words differ", changed_after_shift);
      $display("kernel table after the scan test and its reset: %0d of 256 words differ (allowed, table sent again)",
               changed_after_reset);
      $display("second kernel table after it is sent: %0d of 256 words differ", changed_after_reload);
      $display("scan kernel: %s", (changed_after_shift == 0 && changed_after_reload == 0) ? "pass" : "FAIL");
    end
    $finish;
  end

endmodule
