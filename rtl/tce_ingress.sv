module tce_ingress
  import tce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    credit_clear,

  input  logic                    dm_valid,
  input  logic [127:0]            dm_data,
  input  logic                    dm_cfg,
  input  logic                    dm_last,
  output logic                    dm_credit,
  output logic                    dm_slot_credit,

  output logic                    stg_wr_en,
  output logic [7:0]              stg_wr_addr,
  output logic [127:0]            stg_wr_data,
  output logic                    kernel_wr_en,
  output logic [7:0]              kernel_wr_addr,
  output logic [63:0]             kernel_wr_data,

  output logic                    krn_ce,
  output logic                    krn_we,
  output logic [7:0]              krn_addr,
  output logic [63:0]             krn_wdata,
  input  logic [63:0]             krn_rdata,

  output slot_params_t [1:0]      slot_params,
  output logic [1:0]              slot_loaded,
  input  logic [1:0]              bank_free,
  input  logic [1:0]              lags_ready,

  output logic                    sol_desc_valid,
  output prb_desc_t               sol_desc,
  input  logic                    sol_desc_take,
  output logic                    flt_desc_valid,
  output prb_desc_t               flt_desc,
  input  logic                    flt_desc_release,

  output logic                    in_valid_q,
  output logic                    busy
);

  // gold windows hold x(n + k) in bit k. A jump map holds 31 rows of 31
  // bits, and bit k of the new window is the parity of the old window under
  // row k, so the step loops below fold into constant rows.
  typedef logic [31 * 31 - 1:0] gold_matrix_t;

  function automatic gold_matrix_t x1_jump(input int steps);
    gold_matrix_t rows;
    for (int k = 0; k < 31; k++)
      rows[31 * k +: 31] = 31'(1) << k;
    for (int i = 0; i < steps; i++)
      rows = {rows[31 * 3 +: 31] ^ rows[0 +: 31], rows[31 * 31 - 1:31]};
    return rows;
  endfunction

  // x2(n) is the parity of the seed under the row r(n), where r(0) = 1 and
  // r(n + 1) = r(n) A2, so one row serves every seed of a slot
  function automatic logic [30:0] x2_row_step(input logic [30:0] row);
    return {row[29:0], 1'b0} ^ {27'd0, {4{row[30]}}};
  endfunction

  function automatic gold_matrix_t x2_row_jump(input int steps);
    gold_matrix_t rows;
    for (int k = 0; k < 31; k++)
      rows[31 * k +: 31] = 31'(1) << k;
    for (int i = 0; i < steps; i++)
      rows = {rows[31 * 30 - 1:31 * 3], rows[31 * 3 - 1:0] ^ {3{rows[31 * 30 +: 31]}}, rows[31 * 30 +: 31]};
    return rows;
  endfunction

  function automatic logic [30:0] gold_apply(input gold_matrix_t rows, input logic [30:0] window);
    logic [30:0] result;
    for (int k = 0; k < 31; k++)
      result[k] = ^(rows[31 * k +: 31] & window);
    return result;
  endfunction

  function automatic logic [30:0] x1_pair(input logic [30:0] x);
    return {x[4] ^ x[1], x[3] ^ x[0], x[30:2]};
  endfunction

  function automatic logic [30:0] x2_pair(input logic [30:0] x);
    return {x[4] ^ x[3] ^ x[2] ^ x[1], x[3] ^ x[2] ^ x[1] ^ x[0], x[30:2]};
  endfunction

  function automatic logic [30:0] x1_window(input int steps);
    logic [30:0] window;
    window = 31'd1;
    for (int i = 0; i < steps; i++)
      window = {window[3] ^ window[0], window[30:1]};
    return window;
  endfunction

  function automatic logic [30:0] x2_row(input int steps);
    logic [30:0] row;
    row = 31'd1;
    for (int i = 0; i < steps; i++)
      row = x2_row_step(row);
    return row;
  endfunction

  // each negation of the pilot folds into an inverted operand and the
  // constant, and the result saturates because y = (-32768, -32768) can
  // reach +32768
  function automatic logic [15:0] descramble_part(input logic [15:0] first, input logic negate_first,
                                                  input logic [15:0] second, input logic negate_second);
    logic [17:0] sum;
    sum = 18'(signed'(first ^ {16{negate_first}})) + 18'(signed'(second ^ {16{negate_second}})) + 18'(negate_first) + 18'(negate_second) + 18'd1;
    if (sum[17:16] == 2'b01)
      return 16'h7fff;
    return sum[16:1];
  endfunction

  localparam logic [3:0] LAST_SLOT_BEAT = 4'(SLOT_PACKET_BEATS - 1);

  // input register
  logic         in_cfg_q;
  logic         in_last_q;
  logic [127:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= dm_valid & ~credit_clear;
  end

  always_ff @(posedge clk) begin
    if (dm_valid) begin
      in_data_q <= dm_data;
      in_cfg_q <= dm_cfg;
      in_last_q <= dm_last;
    end
  end

  // bank state
  logic                  write_bank;
  logic                  pilot_bank;
  logic [1:0]            awaiting;
  logic [1:0][3:0][30:0] bank_seed;
  logic [1:0][1:0][4:0]  bank_class;
  logic [1:0][5:0]       bank_shift;
  logic [1:0][8:0]       bank_last_prb;
  logic [7:0]            slot_count;
  logic [7:0]            error_count;

  // kernel reads in flight
  logic       read_pending;
  logic       read_done;
  logic       read_bank;
  logic       read_done_bank;
  logic [3:0] read_index;
  logic [3:0] read_done_index;
  logic       read_load;
  logic       read_done_load;

  // packet decode
  logic        packet_active;
  logic        packet_slot;
  logic        packet_kernel;
  logic        packet_drop;
  logic [3:0]  packet_beat;
  logic [7:0]  kernel_pointer;
  logic        fields_invalid;

  logic        config_beat;
  logic        packet_first;
  logic        packet_next;
  logic [3:0]  packet_type;
  logic        slot_first;
  logic        slot_credit_ok;
  logic [1:0]  slot_held;
  logic        slot_returned;
  logic        slot_fields_bad;
  logic        slot_beat;
  logic        slot_accept;
  logic        slot_length_bad;
  logic        slot_discard;
  logic        kernel_first;
  logic        kernel_write;
  logic        kernel_read;
  logic [3:0]  kernel_index;
  logic        kernel_store;
  logic        unknown_first;
  logic        packet_error;

  assign config_beat = in_valid_q & in_cfg_q;
  assign packet_first = config_beat & ~packet_active;
  assign packet_next = config_beat & packet_active;
  assign packet_type = in_data_q[3:0];

  assign slot_first = packet_first & (packet_type == PKT_SLOT);
  assign slot_credit_ok = slot_held != 2'd0;
  assign kernel_first = packet_first & (packet_type == PKT_KERNEL);
  assign unknown_first = packet_first & (packet_type != PKT_SLOT) & (packet_type != PKT_KERNEL);

  // fields out of range lose the packet like a wrong length
  always_comb begin
    logic [9:0] prb_end;
    prb_end = 10'(in_data_q[12:4]) + 10'(in_data_q[21:13]);
    slot_fields_bad = (in_data_q[24:22] == 3'd0) | (in_data_q[24:22] > 3'd4) | (in_data_q[21:13] == 9'd0) | (prb_end > 10'd273);
  end

  assign slot_beat = packet_next & packet_slot & ~packet_drop;
  assign slot_accept = slot_beat & in_last_q & (packet_beat == LAST_SLOT_BEAT) & ~fields_invalid;
  assign slot_length_bad = slot_beat & (in_last_q ^ (packet_beat == LAST_SLOT_BEAT));
  // a credited slot packet that is discarded hands its credit back
  assign slot_discard = (slot_first & slot_credit_ok & in_last_q) | slot_length_bad | (slot_beat & in_last_q & (packet_beat == LAST_SLOT_BEAT) & fields_invalid);
  assign kernel_write = packet_next & packet_kernel;
  // Kernel word w is read at beat w + 2 and stored in staging in the write
  // cycle of beat w + 4, which is a configuration beat, so it never meets a
  // pilot row. Two words wait between the read and the store.
  assign kernel_read = slot_beat & (packet_beat >= 4'd2) & (packet_beat <= 4'd13);
  assign kernel_index = packet_beat - 4'd2;
  assign kernel_store = slot_beat & (packet_beat >= 4'd4);

  always_comb begin
    packet_error = 1'b0;
    if (slot_first & ~slot_credit_ok)
      packet_error = 1'b1;
    if (slot_discard)
      packet_error = 1'b1;
    if (kernel_first & in_last_q)
      packet_error = 1'b1;
    if (unknown_first)
      packet_error = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      packet_slot <= 1'b0;
      packet_kernel <= 1'b0;
      packet_drop <= 1'b0;
      packet_beat <= 4'd0;
      fields_invalid <= 1'b0;
    end else if (packet_first) begin
      packet_active <= ~in_last_q;
      packet_slot <= slot_first;
      packet_kernel <= kernel_first;
      packet_drop <= unknown_first | (slot_first & ~slot_credit_ok);
      packet_beat <= 4'd1;
      fields_invalid <= slot_fields_bad;
    end else if (packet_next) begin
      packet_active <= ~in_last_q;
      if (slot_length_bad)
        packet_drop <= 1'b1;
      if (packet_beat != LAST_SLOT_BEAT)
        packet_beat <= packet_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (kernel_first)
      kernel_pointer <= in_data_q[11:4];
    else if (kernel_write)
      kernel_pointer <= kernel_pointer + 8'd1;
  end

  // slot parameters, written only into a free bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    assign bank_write = write_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (slot_first & slot_credit_ok & bank_write) begin
        slot_params[b].first_prb <= in_data_q[12:4];
        slot_params[b].prb_count <= in_data_q[21:13];
        slot_params[b].symbols <= in_data_q[24:22];
        slot_params[b].symbol_index <= in_data_q[50:35];
        slot_params[b].slot_sequence <= slot_count;
        slot_params[b].error_count <= error_count;
        bank_class[b][0] <= in_data_q[29:25];
        bank_class[b][1] <= in_data_q[34:30];
        bank_shift[b] <= in_data_q[56:51];
        bank_last_prb[b] <= in_data_q[12:4] + in_data_q[21:13] - 9'd1;
        bank_seed[b][0] <= in_data_q[94:64];
        bank_seed[b][1] <= in_data_q[126:96];
      end
      if (slot_beat & (packet_beat == 4'd1) & bank_write) begin
        bank_seed[b][2] <= in_data_q[30:0];
        bank_seed[b][3] <= in_data_q[62:32];
        slot_params[b].power[0] <= in_data_q[78:64];
        slot_params[b].power[1] <= in_data_q[94:80];
      end
      if (slot_beat & (packet_beat == 4'd2) & bank_write) begin
        slot_params[b].delay_phasor[0] <= in_data_q[31:0];
        slot_params[b].delay_phasor[1] <= in_data_q[63:32];
        slot_params[b].doppler_phasor[0] <= in_data_q[95:64];
        slot_params[b].doppler_phasor[1] <= in_data_q[127:96];
      end
    end
  end

  // kernel memory port
  // no reset, so that the write of a beat taken just before the reset
  // still reaches the table, which a reset keeps
  always_ff @(posedge clk) begin
    krn_ce <= kernel_write | kernel_read;
    krn_we <= kernel_write;
  end

  logic [1:0][4:0] write_class;

  assign write_class = bank_class[write_bank];

  always_ff @(posedge clk) begin
    if (kernel_write) begin
      krn_addr <= kernel_pointer;
      krn_wdata <= in_data_q[63:0];
    end else if (kernel_read) begin
      krn_addr <= (kernel_index < 4'd6) ? {write_class[0], kernel_index[2:0]} : {write_class[1], 3'(kernel_index - 4'd6)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
      read_load <= 1'b0;
      read_done_load <= 1'b0;
    end else begin
      read_pending <= kernel_read;
      read_done <= read_pending;
      read_load <= slot_accept;
      read_done_load <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (kernel_read) begin
      read_bank <= write_bank;
      read_index <= kernel_index;
    end
    if (read_pending) begin
      read_done_bank <= read_bank;
      read_done_index <= read_index;
    end
  end

  // kernel words to the bank's staging rows
  logic [1:0][63:0] kernel_word;
  logic             kernel_select;
  logic [4:0]       kernel_wr_row;

  always_ff @(posedge clk) begin
    if (read_done)
      kernel_word[read_done_index[0]] <= krn_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      kernel_wr_en <= 1'b0;
    else
      kernel_wr_en <= kernel_store;
  end

  always_ff @(posedge clk) begin
    if (kernel_store) begin
      kernel_wr_row <= {write_bank, packet_beat - 4'd4};
      kernel_select <= packet_beat[0];
    end
  end

  // kernel words go to rows 0 to 11 of the bank, since packet beats 4 to
  // 15 carry them
  assign kernel_wr_addr = {SLOT_ROWS, kernel_wr_row[4], 1'b0, kernel_wr_row[3:0]};
  assign kernel_wr_data = kernel_word[kernel_select];

  // slot bookkeeping
  logic pilot_beat;
  logic pilot_ok;
  logic pilot_drop;
  logic last_of_prb;
  logic last_of_symbol;
  logic last_of_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
      slot_count <= 8'd0;
    end else if (slot_accept) begin
      write_bank <= ~write_bank;
      slot_count <= slot_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_loaded <= 2'b00;
    else
      for (int b = 0; b < 2; b++)
        if (bank_free[b])
          slot_loaded[b] <= 1'b0;
        else if (read_done_load & (read_done_bank == 1'(b)))
          slot_loaded[b] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      awaiting <= 2'b00;
      pilot_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        if (slot_accept & (write_bank == 1'(b)))
          awaiting[b] <= 1'b1;
        else if (pilot_ok & last_of_slot & (pilot_bank == 1'(b)))
          awaiting[b] <= 1'b0;
      if (pilot_ok & last_of_slot)
        pilot_bank <= ~pilot_bank;
    end
  end

  // pilot position
  logic       symbol_start;
  logic       slot_start;
  logic [3:0] beat_index;
  logic [8:0] prb_next;
  logic [8:0] prb_index;
  logic [1:0] symbol_count;
  logic [2:0] symbols_in_slot;

  assign pilot_beat = in_valid_q & ~in_cfg_q;
  assign pilot_ok = pilot_beat & awaiting[pilot_bank];
  assign pilot_drop = pilot_beat & ~awaiting[pilot_bank];
  assign symbols_in_slot = slot_params[pilot_bank].symbols;
  assign prb_index = symbol_start ? slot_params[pilot_bank].first_prb : prb_next;
  assign last_of_prb = beat_index == 4'd11;
  assign last_of_symbol = last_of_prb & (prb_index == bank_last_prb[pilot_bank]);
  assign last_of_slot = last_of_symbol & (3'(symbol_count) == symbols_in_slot - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_start <= 1'b1;
      slot_start <= 1'b1;
      beat_index <= 4'd0;
      symbol_count <= 2'd0;
    end else if (pilot_ok) begin
      symbol_start <= last_of_symbol;
      slot_start <= last_of_slot;
      beat_index <= last_of_prb ? 4'd0 : beat_index + 4'd1;
      if (last_of_slot)
        symbol_count <= 2'd0;
      else if (last_of_symbol)
        symbol_count <= symbol_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_ok & last_of_prb)
      prb_next <= prb_index + 9'd1;
    else if (pilot_ok & symbol_start)
      prb_next <= prb_index;
  end

  // protocol error count
  logic       pilot_error;
  logic [1:0] error_increment;
  logic [8:0] error_sum;

  assign pilot_error = pilot_drop | (pilot_ok & (in_last_q ^ last_of_symbol));
  assign error_increment = 2'(packet_error) + 2'(pilot_error);
  assign error_sum = 9'(error_count) + 9'(error_increment);

  always_ff @(posedge clk) begin
    if (rst)
      error_count <= 8'd0;
    else if (error_sum[8])
      error_count <= 8'hff;
    else
      error_count <= error_sum[7:0];
  end

  // gold start state, a table entry for first PRB bits 8 to 3 and jumps
  // of 12, 24 and 48 steps for bits 2 to 0
  localparam int GOLD_TABLE_SIZE = 36;

  logic [GOLD_TABLE_SIZE - 1:0][30:0] x1_table;
  logic [GOLD_TABLE_SIZE - 1:0][30:0] row_table;
  logic [8:0]                         start_prb;
  logic [5:0]                         table_index;
  logic [3:0][30:0]                   start_x1;
  logic [3:0][30:0]                   start_row;

  // x1 windows at n = 1600 + 96 i and x2 rows at n - 1, for first PRB 8 i
  for (genvar i = 0; i < GOLD_TABLE_SIZE; i++) begin : g_table
    localparam logic [30:0] X1_WINDOW = x1_window(1600 + 96 * i);
    localparam logic [30:0] X2_ROW = x2_row(1599 + 96 * i);
    assign x1_table[i] = X1_WINDOW;
    assign row_table[i] = X2_ROW;
  end

  // a first PRB from 256 up has bits 7 to 5 clear, so a PRB that the slot
  // packet check rejects still selects an entry
  assign table_index = {start_prb[8], start_prb[7:5] & {3{~start_prb[8]}}, start_prb[4:3]};
  assign start_x1[0] = x1_table[table_index];
  assign start_row[0] = row_table[table_index];

  for (genvar k = 0; k < 3; k++) begin : g_jump
    localparam gold_matrix_t X1_ROWS = x1_jump(12 << k);
    localparam gold_matrix_t X2_ROWS = x2_row_jump(12 << k);
    assign start_x1[k + 1] = start_prb[k] ? gold_apply(X1_ROWS, start_x1[k]) : start_x1[k];
    assign start_row[k + 1] = start_prb[k] ? gold_apply(X2_ROWS, start_row[k]) : start_row[k];
  end

  // x2 expansion, four window bits a cycle from bit -1, so eight cycles
  // leave bits 0 to 30 in the shifted destination
  logic [30:0] expand_seed;
  logic [30:0] expand_row;
  logic [3:0]  expand_bits;
  logic [30:0] expand_next;
  logic [2:0]  expand_step;
  logic        expand_active;
  logic        expand_done;
  logic        expand_slot;
  logic        expand_bank;
  logic [30:0] run_x1;
  logic [30:0] run_x2;

  always_comb begin
    logic [30:0] row;
    row = expand_row;
    for (int i = 0; i < 4; i++) begin
      expand_bits[i] = ^(expand_seed & row);
      row = x2_row_step(row);
    end
    expand_next = row;
  end

  assign expand_done = expand_active & (expand_step == 3'd7);

  // Symbol 0 of a slot is expanded for its bank after the slot packet's
  // first beat, whatever the pilots of the older slot are doing. A later
  // symbol is expanded at the first beat of the one before and takes the
  // engine from a bank job, which then starts again, because only the later
  // symbol has a deadline that close. The slot's x1 window is kept in the
  // bank and serves every symbol.
  logic [1:0]       slot_pending;
  logic [1:0][30:0] bank_x1;
  logic [1:0][30:0] bank_x2;
  logic [30:0]      symbol_x2;
  logic             slot_load;
  logic             start_symbol;
  logic             start_bank;
  logic             queued_bank;
  logic             bank_restart;
  logic [3:0][30:0] pilot_seeds;
  logic [3:0][30:0] queued_seeds;
  logic [30:0]      start_seed;

  assign slot_load = slot_first & slot_credit_ok;
  assign start_symbol = pilot_ok & symbol_start & (3'(symbol_count) + 3'd1 < symbols_in_slot);
  assign queued_bank = slot_pending[pilot_bank] ? pilot_bank : ~pilot_bank;
  // a bank job waits while its bank takes new seeds, so it never starts from the old ones
  assign start_bank = ~expand_active & ~start_symbol & (slot_pending != 2'b00) & ~(slot_load & (queued_bank == write_bank));
  assign bank_restart = slot_load & expand_active & expand_slot & (expand_bank == write_bank);

  assign pilot_seeds = bank_seed[pilot_bank];
  assign queued_seeds = bank_seed[queued_bank];

  always_comb begin
    if (start_symbol) begin
      start_seed = pilot_seeds[symbol_count + 2'd1];
      start_prb = slot_params[pilot_bank].first_prb;
    end else begin
      start_seed = queued_seeds[0];
      start_prb = slot_params[queued_bank].first_prb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (expand_done & expand_slot & (expand_bank == 1'(b)))
          slot_pending[b] <= 1'b0;
        if (slot_load & (write_bank == 1'(b)))
          slot_pending[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expand_active <= 1'b0;
      expand_step <= 3'd0;
    end else if (start_symbol | start_bank) begin
      expand_active <= 1'b1;
      expand_step <= 3'd0;
    end else if (bank_restart) begin
      expand_active <= 1'b0;
    end else if (expand_active) begin
      expand_active <= ~expand_done;
      expand_step <= expand_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_symbol | start_bank) begin
      expand_seed <= start_seed;
      expand_row <= start_row[3];
      expand_slot <= ~start_symbol;
      expand_bank <= start_symbol ? pilot_bank : queued_bank;
    end else if (expand_active) begin
      expand_row <= expand_next;
    end
  end

  always_ff @(posedge clk) begin
    if (expand_active & ~expand_slot)
      symbol_x2 <= {expand_bits, symbol_x2[30:4]};
  end

  for (genvar b = 0; b < 2; b++) begin : g_start
    always_ff @(posedge clk) begin
      if (start_bank & (queued_bank == 1'(b)))
        bank_x1[b] <= start_x1[3];
      if (expand_active & expand_slot & (expand_bank == 1'(b)))
        bank_x2[b] <= {expand_bits, bank_x2[b][30:4]};
    end
  end

  // the generator takes up the start state at the first beat of a symbol
  // and advances one pilot after each odd beat
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic        gold_even;
  logic        gold_odd;

  always_comb begin
    if (slot_start) begin
      gold_x1 = bank_x1[pilot_bank];
      gold_x2 = bank_x2[pilot_bank];
    end else if (symbol_start) begin
      gold_x1 = bank_x1[pilot_bank];
      gold_x2 = symbol_x2;
    end else begin
      gold_x1 = run_x1;
      gold_x2 = run_x2;
    end
  end

  assign gold_even = gold_x1[0] ^ gold_x2[0];
  assign gold_odd = gold_x1[1] ^ gold_x2[1];

  always_ff @(posedge clk) begin
    if (pilot_ok) begin
      run_x1 <= beat_index[0] ? x1_pair(gold_x1) : gold_x1;
      run_x2 <= beat_index[0] ? x2_pair(gold_x2) : gold_x2;
    end
  end

  // descramble register and staging write
  logic [127:0] ls;
  logic [7:0]   stage_row;
  logic [3:0]   stage_beat;

  for (genvar a = 0; a < 4; a++) begin : g_descramble
    assign ls[32 * a +: 16] = descramble_part(in_data_q[32 * a +: 16], gold_even, in_data_q[32 * a + 16 +: 16], gold_odd);
    assign ls[32 * a + 16 +: 16] = descramble_part(in_data_q[32 * a + 16 +: 16], gold_even, in_data_q[32 * a +: 16], ~gold_odd);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_wr_en <= 1'b0;
      stage_row <= 8'd0;
    end else begin
      stg_wr_en <= pilot_ok;
      if (pilot_ok)
        stage_row <= (stage_row == 8'(STAGING_ROWS - 1)) ? 8'd0 : stage_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_ok) begin
      stg_wr_addr <= stage_row;
      stg_wr_data <= ls;
      stage_beat <= beat_index;
    end
  end

  // descriptor fields of the PRB whose last beat is being decoded
  logic       pending_bank;
  logic [1:0] pending_symbol;
  logic [8:0] pending_prb;
  logic       pending_slot_first;
  logic       pending_symbol_last;
  logic       pending_slot_last;
  logic [5:0] pending_shift;

  always_ff @(posedge clk) begin
    if (pilot_ok & last_of_prb) begin
      pending_bank <= pilot_bank;
      pending_symbol <= symbol_count;
      pending_prb <= prb_index;
      pending_slot_first <= (symbol_count == 2'd0) & (prb_index == slot_params[pilot_bank].first_prb);
      pending_symbol_last <= last_of_symbol;
      pending_slot_last <= last_of_slot;
      pending_shift <= bank_shift[pilot_bank];
    end
  end

  // noise differences of beats b and b - 2
  logic [127:0]     ls_back1;
  logic [127:0]     ls_back2;
  logic             diff_valid;
  logic             diff_first;
  logic             diff_last;
  logic [7:0][15:0] diff_abs;

  always_ff @(posedge clk) begin
    if (stg_wr_en) begin
      ls_back1 <= stg_wr_data;
      ls_back2 <= ls_back1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      diff_valid <= 1'b0;
    else
      diff_valid <= stg_wr_en & (stage_beat >= 4'd2);
  end

  always_ff @(posedge clk) begin
    if (stg_wr_en & (stage_beat >= 4'd2)) begin
      diff_first <= stage_beat == 4'd2;
      diff_last <= stage_beat == 4'd11;
      for (int j = 0; j < 8; j++) begin
        logic signed [16:0] forward;
        logic signed [16:0] backward;
        forward = 17'(signed'(stg_wr_data[16 * j +: 16])) - 17'(signed'(ls_back2[16 * j +: 16]));
        backward = 17'(signed'(ls_back2[16 * j +: 16])) - 17'(signed'(stg_wr_data[16 * j +: 16]));
        diff_abs[j] <= forward[16] ? backward[15:0] : forward[15:0];
      end
    end
  end

  // squares as h^2 2^16 + 2 h l 2^8 + l^2, split at bit 8
  logic             square_valid;
  logic             square_first;
  logic             square_last;
  logic [7:0][31:0] square_outer;
  logic [7:0][15:0] square_cross;

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= diff_valid;
  end

  // 8 x 8 products as radix-4 booth rows and a carry-save tree
  // The register match cannot prove a booth-mapped multiplier against a
  // plain one, so the rows are written out. Product 0 is l^2, 1 is h^2 and
  // 2 is h l, all unsigned with a zero sign bit. A row is a digit times the
  // multiplicand with its sign bit inverted, SIGNS takes back the weight
  // that this adds, and the +1 of a negated row goes into the free bits of
  // the next row (of the SIGNS row for the top digit).
  localparam int DIGITS = 5;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 3;
  localparam int WIDTH = 9 + 2 * DIGITS;
  localparam logic [WIDTH-1:0] SIGNS = WIDTH'(0) - (WIDTH'({DIGITS{2'b01}}) << 9);

  function automatic int rows_at(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [7:0][31:0] outer_product;
  logic [7:0][15:0] cross_product;

  for (genvar j = 0; j < 8; j++) begin : g_square
    for (genvar index = 0; index < 3; index++) begin : g_product
      logic [8:0]           multiplicand;
      logic [2*DIGITS:0]    multiplier;
      logic [DIGITS-1:0]    one;
      logic [DIGITS-1:0]    two;
      logic [DIGITS-1:0]    negate;
      logic [9:0]           selected [DIGITS];
      logic [WIDTH-1:0]     tree [LEVELS+1][ROWS] /* verilator split_var */;
      logic [WIDTH-1:0]     sum;

      assign multiplicand = {1'b0, (index == 0) ? diff_abs[j][7:0] : diff_abs[j][15:8]};
      assign multiplier = {2'b00, (index == 1) ? diff_abs[j][15:8] : diff_abs[j][7:0], 1'b0};

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        assign one[digit] = multiplier[2*digit+1] ^ multiplier[2*digit];
        assign two[digit] = (multiplier[2*digit+2] ^ multiplier[2*digit+1]) & ~one[digit];
        assign negate[digit] = multiplier[2*digit+2];
        assign selected[digit] = (({10{one[digit]}} & {multiplicand[8], multiplicand}) | ({10{two[digit]}} & {multiplicand, 1'b0})) ^ {10{negate[digit]}};

        if (digit == 0) begin : g_first
          assign tree[0][0] = WIDTH'({~selected[0][9], selected[0][8:0]});
        end else begin : g_next
          assign tree[0][digit] = WIDTH'({~selected[digit][9], selected[digit][8:0], 1'b0, negate[digit-1]}) << (2 * digit - 2);
        end
      end

      assign tree[0][DIGITS] = SIGNS | (WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2));

      for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_at(ROWS, level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [WIDTH-1:0] first;
          logic [WIDTH-1:0] second;
          logic [WIDTH-1:0] third;
          logic [WIDTH-1:0] majority;

          assign first = tree[level][3*group];
          assign second = tree[level][3*group+1];
          assign third = tree[level][3*group+2];
          assign majority = (first & second) | (first & third) | (second & third);
          assign tree[level+1][2*group] = first ^ second ^ third;
          assign tree[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
        end

        for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : g_rest
          assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
        end
      end

      assign sum = tree[LEVELS][0] + tree[LEVELS][1];

      // Bit 1 of a square is always zero. It is written as a constant,
      // since a register bit that only synthesis finds constant is left
      // out of the register match's proof.
      if (index == 2) begin : g_cross
        assign cross_product[j] = sum[15:0];
      end else begin : g_outer
        assign outer_product[j][16*index +: 16] = {sum[15:2], 1'b0, sum[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      square_first <= diff_first;
      square_last <= diff_last;
      square_outer <= outer_product;
      square_cross <= cross_product;
    end
  end

  // lane sums
  logic        lanes_valid;
  logic        lanes_first;
  logic        lanes_last;
  logic [34:0] lanes_outer;
  logic [18:0] lanes_cross;

  always_ff @(posedge clk) begin
    if (rst)
      lanes_valid <= 1'b0;
    else
      lanes_valid <= square_valid;
  end

  // carry-save trees over the eight lanes
  // Written out like the products, because the register match does not
  // prove an eight-way sum that synthesis orders its own way.
  localparam int LANE_LEVELS = 4;

  logic [34:0] outer_sum;
  logic [18:0] cross_sum;

  for (genvar part = 0; part < 2; part++) begin : g_lane_sum
    localparam int SUM_WIDTH = (part == 0) ? 35 : 19;

    logic [SUM_WIDTH-1:0] tree [LANE_LEVELS+1][8] /* verilator split_var */;

    for (genvar j = 0; j < 8; j++) begin : g_input
      if (part == 0) begin : g_outer
        assign tree[0][j] = SUM_WIDTH'(square_outer[j]);
      end else begin : g_cross
        assign tree[0][j] = SUM_WIDTH'(square_cross[j]);
      end
    end

    for (genvar level = 0; level < LANE_LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(8, level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [SUM_WIDTH-1:0] first;
        logic [SUM_WIDTH-1:0] second;
        logic [SUM_WIDTH-1:0] third;
        logic [SUM_WIDTH-1:0] majority;

        assign first = tree[level][3*group];
        assign second = tree[level][3*group+1];
        assign third = tree[level][3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign tree[level+1][2*group] = first ^ second ^ third;
        assign tree[level+1][2*group+1] = {majority[SUM_WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : g_rest
        assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
      end
    end

    if (part == 0) begin : g_outer_sum
      assign outer_sum = tree[LANE_LEVELS][0] + tree[LANE_LEVELS][1];
    end else begin : g_cross_sum
      assign cross_sum = tree[LANE_LEVELS][0] + tree[LANE_LEVELS][1];
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      lanes_first <= square_first;
      lanes_last <= square_last;
      lanes_outer <= outer_sum;
      lanes_cross <= cross_sum;
    end
  end

  // sum over the PRB, then sigma2 = min(65535, rnd(13 S, 10 + s))
  logic [38:0] noise_sum;
  logic        sum_done;
  logic        scaled_valid;
  logic [33:0] scaled;
  logic        shifted_valid;
  logic [33:0] shifted;
  logic [34:0] rounded;
  logic [15:0] sigma2;

  always_ff @(posedge clk) begin
    if (rst)
      sum_done <= 1'b0;
    else
      sum_done <= lanes_valid & lanes_last;
  end

  always_ff @(posedge clk) begin
    if (lanes_valid)
      noise_sum <= (lanes_first ? 39'd0 : noise_sum) + 39'(lanes_outer) + (39'(lanes_cross) << 9);
  end

  always_ff @(posedge clk) begin
    if (rst)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= sum_done;
  end

  // scaled holds 13 S >> 9, since the shift by 9 + s never reads bits 8:0
  always_ff @(posedge clk) begin
    if (sum_done)
      scaled <= 34'(((43'(noise_sum) << 3) + (43'(noise_sum) << 2) + 43'(noise_sum)) >> 9);
  end

  always_ff @(posedge clk) begin
    if (rst)
      shifted_valid <= 1'b0;
    else
      shifted_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    if (scaled_valid)
      shifted <= scaled >> pending_shift;
  end

  assign rounded = (35'(shifted) + 35'd1) >> 1;
  assign sigma2 = (rounded > 35'd65535) ? 16'hffff : rounded[15:0];

  // descriptor queue, one entry per staging PRB slot
  // Entry i always holds PRB slot i, so the slot field is not stored and
  // the read pointer supplies it.
  logic [15:0][$bits(prb_desc_t)-5:0] desc_queue;
  logic [4:0]       desc_write;
  logic [4:0]       desc_solver;
  logic [4:0]       desc_filter;
  logic             desc_take;
  logic             desc_release;
  prb_desc_t        appended;

  assign desc_take = sol_desc_take & sol_desc_valid;
  assign desc_release = flt_desc_release & flt_desc_valid;

  always_comb begin
    appended.bank = pending_bank;
    appended.symbol = pending_symbol;
    appended.prb = pending_prb;
    appended.slot_first = pending_slot_first;
    appended.symbol_last = pending_symbol_last;
    appended.slot_last = pending_slot_last;
    appended.sigma2 = sigma2;
    appended.prb_slot = desc_write[3:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      if (shifted_valid & (desc_write[3:0] == 4'(i)))
        desc_queue[i] <= appended[$bits(prb_desc_t)-1:4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write <= 5'd0;
      desc_solver <= 5'd0;
      desc_filter <= 5'd0;
    end else begin
      if (shifted_valid)
        desc_write <= desc_write + 5'd1;
      if (desc_take)
        desc_solver <= desc_solver + 5'd1;
      if (desc_release)
        desc_filter <= desc_filter + 5'd1;
    end
  end

  assign sol_desc_valid = desc_solver != desc_write;
  assign sol_desc = {desc_queue[desc_solver[3:0]], desc_solver[3:0]};
  assign flt_desc_valid = desc_filter != desc_solver;
  assign flt_desc = {desc_queue[desc_filter[3:0]], desc_filter[3:0]};

  // beat and slot credits
  logic       clear_delay;
  logic       credit_permit;
  logic [7:0] credit_owed;
  logic       credit_next;
  logic       beat_return;
  logic [1:0] slot_owed;
  logic       slot_next;

  always_ff @(posedge clk) begin
    if (rst)
      clear_delay <= 1'b1;
    else
      clear_delay <= credit_clear;
  end

  assign credit_permit = ~clear_delay;
  assign credit_next = credit_permit & (credit_owed != 8'd0);
  assign slot_next = credit_permit & (slot_owed != 2'd0);
  assign beat_return = in_valid_q & ~pilot_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed <= 8'(STAGING_ROWS);
      slot_owed <= 2'd2;
      dm_credit <= 1'b0;
      dm_slot_credit <= 1'b0;
    end else begin
      credit_owed <= credit_owed + 8'(beat_return) + (desc_release ? 8'(BEATS_PER_PRB) : 8'd0) - 8'(credit_next);
      slot_owed <= slot_owed + 2'(bank_free[0]) + 2'(bank_free[1]) + 2'(slot_discard) - 2'(slot_next);
      dm_credit <= credit_next;
      dm_slot_credit <= slot_next;
    end
  end

  // slot credits that the demapper holds, each from the cycle after its
  // pulse, as the demapper counts them
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_returned <= 1'b0;
      slot_held <= 2'd0;
    end else begin
      slot_returned <= dm_slot_credit;
      slot_held <= slot_held + 2'(slot_returned) - 2'(slot_load);
    end
  end

  // wake flag
  assign busy = in_valid_q | stg_wr_en | diff_valid | square_valid | lanes_valid | sum_done | scaled_valid | shifted_valid | read_pending | read_done | (desc_write != desc_filter) | |(slot_loaded & ~lags_ready);

endmodule
