module taberg_ce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 15;
  localparam int GOLDEN_DEPTH = 1 << 16;
  localparam int TRACE_DEPTH = 1 << 20;
  localparam int BEAT_CREDITS = 192;
  localparam int SLOT_CREDITS = 2;
  localparam int WINDOW_CYCLES = 40000;
  localparam int MAX_STRETCHES = 64;
  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_GROUPS = 80;
  localparam int MAX_REPORTS = 8;
  localparam int STALL_CYCLES = 200000;
  // a scan test inside a reset: rst_n low this long before scan_en rises and after it falls
  localparam int SCAN_BEFORE = 8;
  localparam int SCAN_AFTER = 16;
  // cycles after scan_en falls in which the shifted state may still show at the ports
  localparam int SCAN_SETTLE = 12;

  // stimulus line: release, flags, credits needed, data
  localparam int F_CFG = 0;
  localparam int F_LAST = 1;
  localparam int F_SLOT = 2;
  localparam int F_NO_SLOT_CREDIT = 3;
  localparam int F_COMMAND = 4;
  localparam int F_JITTER = 5;

  localparam logic [7:0] CMD_HEADER = 8'd0;
  localparam logic [7:0] CMD_RESET = 8'd1;
  localparam logic [7:0] CMD_RESUME = 8'd2;
  localparam logic [7:0] CMD_READY = 8'd3;
  localparam logic [7:0] CMD_DRAIN = 8'd4;
  localparam logic [7:0] CMD_MARK = 8'd5;
  localparam logic [7:0] CMD_WINDOW = 8'd6;
  localparam logic [7:0] CMD_END = 8'd7;

  // expected line: control, tag, tuser, tdata
  localparam int E_LAST = 0;
  localparam int E_END = 6;
  localparam int E_MARKER = 7;

  typedef enum int {RP_LOW, RP_TAIL, RP_BURST, RP_RUN} reset_phase_t;
  typedef enum int {DM_START, DM_HOLD, DM_RUN, DM_RESUME_WAIT, DM_DRAIN, DM_END} demapper_mode_t;

  logic          clk_core;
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

  taberg_ce dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .dm_valid        (dm_valid),
    .dm_data         (dm_data),
    .dm_cfg          (dm_cfg),
    .dm_last         (dm_last),
    .dm_credit       (dm_credit),
    .dm_slot_credit  (dm_slot_credit),
    .dm_credit_clear (dm_credit_clear),
    .eq_tvalid       (eq_tvalid),
    .eq_tready       (eq_tready),
    .eq_tdata        (eq_tdata),
    .eq_tlast        (eq_tlast),
    .eq_tuser        (eq_tuser),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // case files
  logic [191:0] stimulus [0:STIM_DEPTH-1];
  logic [159:0] golden [0:GOLDEN_DEPTH-1];
  string test_name;
  string cases_dir;
  int unsigned seed;
  real period_ns;

  // run state
  int cycle;
  int failures;
  int reports;
  int watchdog_cycles;
  int last_progress;
  bit finished;

  // samples of the cycle that ends at the current edge
  logic seen_rst_n;
  logic seen_clear;
  logic seen_credit;
  logic seen_slot_credit;
  logic seen_beat;
  logic seen_valid;
  logic seen_ready;
  logic seen_last;
  logic [7:0] seen_user;
  logic [127:0] seen_data;

  // reset watch
  reset_phase_t reset_phase;
  int low_edge;
  int high_edge;
  int fall_edge;
  bit powered;
  bit switch_pending;
  int resets_done;

  // axi hold check
  bit hold_check;
  logic hold_last;
  logic [7:0] hold_user;
  logic [127:0] hold_data;

  // scoreboard
  int golden_index;
  int segment_start;
  int segment;
  int owed;
  int beats_checked;

  // demapper
  demapper_mode_t demapper_mode;
  int stim_index;
  int time_base;
  int credits;
  int slot_credits;
  int beats_sent;
  int drain_extra;
  int drain_count;
  bit drain_met;
  int end_slot_credits;
  int end_tail;
  int end_count;
  bit end_met;
  logic [31:0] traffic_state;

  // beat credits as seen at the ports, apart from the demapper's own count
  int link_credits;

  // inputs for the next cycle, applied at the falling edge
  logic next_rst_n;
  logic next_valid;
  logic [127:0] next_data;
  logic next_cfg;
  logic next_last;
  logic next_ready;
  logic next_scan_en;

  // reset driver
  bit reset_armed;
  bit reset_fired;
  int reset_mode;
  int reset_length;
  int reset_credits;
  int reset_at;
  bit reset_garbage;
  int reset_left;
  int reset_scan;

  // a scan test: shifted state may show at the ports while this is set
  bit scan_window;

  // equalizer
  int ready_default;
  int ready_override;
  int ready_left;
  logic [31:0] ready_state;

  // busy trace and windows
  int window_kind;
  int window_mark;
  int slot_cycles;
  bit busy_now;
  bit busy_before;
  int busy_total;
  int busy_last;
  int stretch_count;
  int stretch_start [0:MAX_STRETCHES-1];
  int stretch_end [0:MAX_STRETCHES-1];
  int busy_cum [0:TRACE_DEPTH-1];

  // interval measurement
  bit measure;
  int symbol_count;
  int symbol_key;
  int symbol_beats;
  int group_count [0:MAX_SYMBOLS-1];
  int group_time [0:MAX_SYMBOLS-1][0:MAX_GROUPS-1];
  int group_prbs [0:MAX_SYMBOLS-1][0:MAX_GROUPS-1];

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw_traffic(int unsigned range);
    traffic_state = next_random(traffic_state);
    return traffic_state % range;
  endfunction

  function automatic int unsigned draw_ready(int unsigned range);
    ready_state = next_random(ready_state);
    return ready_state % range;
  endfunction

  function automatic void stop_run(string reason);
    $display("BENCH FAIL %s: %s at cycle %0d", test_name, reason, cycle);
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string reason);
    failures++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("error: %s at cycle %0d", reason, cycle);
    end
  endfunction

  // clock
  initial begin
    real half_period;
    clk_core = 1'b0;
    half_period = 0.588;
    if ($value$plusargs("period_ns=%f", half_period)) begin
      half_period = half_period / 2.0;
    end
    forever #(half_period) clk_core = ~clk_core;
  end

  // setup
  initial begin
    logic [191:0] header;
    int ready_plusarg;

    rst_n = 1'b0;
    dm_valid = 1'b0;
    dm_data = '0;
    dm_cfg = 1'b0;
    dm_last = 1'b0;
    eq_tready = 1'b0;
    next_rst_n = 1'b0;
    next_valid = 1'b0;
    next_data = '0;
    next_cfg = 1'b0;
    next_last = 1'b0;
    next_ready = 1'b0;
    next_scan_en = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    failures = 0;
    reports = 0;
    last_progress = 0;
    finished = 1'b0;

    reset_phase = RP_LOW;
    low_edge = 1;
    high_edge = 0;
    fall_edge = 0;
    powered = 1'b0;
    switch_pending = 1'b0;
    resets_done = 0;
    hold_check = 1'b0;
    hold_last = 1'b0;
    hold_user = '0;
    hold_data = '0;

    golden_index = 0;
    segment_start = 0;
    segment = 0;
    owed = 0;
    beats_checked = 0;

    demapper_mode = DM_START;
    stim_index = 1;
    time_base = 0;
    credits = 0;
    slot_credits = 0;
    beats_sent = 0;
    drain_extra = 0;
    drain_count = 0;
    drain_met = 1'b0;
    end_slot_credits = SLOT_CREDITS;
    end_tail = 0;
    end_count = 0;
    end_met = 1'b0;
    link_credits = 0;

    reset_armed = 1'b0;
    reset_fired = 1'b0;
    reset_mode = 0;
    reset_length = 0;
    reset_credits = 0;
    reset_at = 0;
    reset_garbage = 1'b0;
    reset_left = 8;
    reset_scan = 0;
    scan_window = 1'b0;

    ready_override = 0;
    ready_left = 0;

    window_kind = 0;
    window_mark = 0;
    slot_cycles = 425000;
    busy_now = 1'b0;
    busy_before = 1'b0;
    busy_total = 0;
    busy_last = 0;
    stretch_count = 0;
    symbol_count = 0;
    symbol_key = -1;
    symbol_beats = 0;
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      group_count[i] = 0;
    end

    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    cases_dir = "tests/cases";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    traffic_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    ready_state = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    if (traffic_state == 0) traffic_state = 1;
    if (ready_state == 0) ready_state = 1;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stimulus[i] = '1;
    end
    for (int i = 0; i < GOLDEN_DEPTH; i++) begin
      golden[i] = '1;
    end
    $readmemh({cases_dir, "/", test_name, "_in.hex"}, stimulus);
    $readmemh({cases_dir, "/", test_name, "_out.hex"}, golden);

    header = stimulus[0];
    if (header[144 + F_COMMAND] !== 1'b1 || header[7:0] !== CMD_HEADER) begin
      stop_run({"no case header in ", cases_dir, "/", test_name, "_in.hex"});
    end
    watchdog_cycles = int'(header[39:8]);
    ready_default = int'(header[47:40]);
    measure = header[48];
    ready_plusarg = 0;
    if ($value$plusargs("ready_pct=%d", ready_plusarg)) begin
      ready_default = ready_plusarg;
    end
    $display("bench: test %s, seed %0d, clk_core period %0.3f ns, ready %0d%%", test_name, seed, period_ns, ready_default);
  end

  always @(posedge clk_core) begin
    if (!finished) begin
      step();
    end
  end

  // inputs change half a cycle from the sampling edge, clear of gated clocks in a netlist
  always @(negedge clk_core) begin
    rst_n <= next_rst_n;
    dm_valid <= next_valid;
    dm_data <= next_data;
    dm_cfg <= next_cfg;
    dm_last <= next_last;
    eq_tready <= next_ready;
    scan_en <= next_scan_en;
  end

  task automatic step();
    cycle++;
    seen_rst_n = rst_n;
    seen_clear = dm_credit_clear;
    seen_credit = dm_credit;
    seen_slot_credit = dm_slot_credit;
    seen_beat = dm_valid;
    seen_valid = eq_tvalid;
    seen_ready = eq_tready;
    seen_last = eq_tlast;
    seen_user = eq_tuser;
    seen_data = eq_tdata;

    watch_reset();
    watch_stream();
    watch_link();
    keep_credits();
    account_busy();
    run_demapper();
    drive_ready();
    drive_reset();

    if (cycle > watchdog_cycles) begin
      stop_run($sformatf("watchdog after %0d cycles, stimulus line %0d, %0d of the segment's beats received, %0d owed",
                         watchdog_cycles, stim_index, golden_index - segment_start, owed));
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      stop_run($sformatf("no beat in or out for %0d cycles, stimulus line %0d, %0d credits held",
                         STALL_CYCLES, stim_index, credits));
    end
  endtask

  // reset and credit-clear timing
  task automatic watch_reset();
    if (reset_phase != RP_LOW && !seen_rst_n) begin
      reset_phase = RP_LOW;
      low_edge = cycle;
    end

    case (reset_phase)
      RP_LOW: begin
        if (cycle >= low_edge + 5) begin
          check_in_reset();
        end
        if (seen_rst_n) begin
          reset_phase = RP_TAIL;
          high_edge = cycle;
          powered = 1'b1;
        end
      end
      RP_TAIL: begin
        if (cycle >= low_edge + 5 && cycle <= high_edge + 16) begin
          check_in_reset();
        end
        if (cycle > high_edge + 16) begin
          if (!seen_clear) begin
            reset_phase = RP_BURST;
            fall_edge = cycle;
            resets_done++;
            $display("bench: reset %0d, rst_n low %0d cycles, dm_credit_clear fell %0d cycles after rst_n rose",
                     resets_done, high_edge - low_edge, fall_edge - high_edge);
          end else if (cycle > high_edge + 22) begin
            stop_run("dm_credit_clear still high 22 cycles after rst_n rose");
          end
        end
      end
      RP_BURST: begin
        int burst_cycle;
        burst_cycle = cycle - fall_edge;
        if (seen_clear) begin
          stop_run("dm_credit_clear rose again without a reset");
        end
        if (burst_cycle < 2) begin
          if (seen_credit || seen_slot_credit) begin
            fail($sformatf("credit returned %0d cycles after dm_credit_clear fell, 2 expected", burst_cycle));
          end
        end else begin
          if (!seen_credit) begin
            fail($sformatf("dm_credit low in cycle %0d of the 192 after dm_credit_clear fell", burst_cycle - 2));
          end
          // later in the burst a slot credit may come back from a discarded slot packet
          if (burst_cycle < 4 && !seen_slot_credit) begin
            fail($sformatf("dm_slot_credit low in cycle %0d after dm_credit_clear fell", burst_cycle - 2));
          end
        end
        if (burst_cycle == 193) begin
          reset_phase = RP_RUN;
        end
      end
      RP_RUN: begin
        if (seen_clear) begin
          stop_run("dm_credit_clear rose without a reset");
        end
      end
      default: ;
    endcase

    if (switch_pending && cycle >= low_edge + 5) begin
      switch_segment();
    end
  endtask

  task automatic check_in_reset();
    if (scan_window) begin
      return;
    end
    if (!seen_clear) begin
      fail($sformatf("dm_credit_clear low %0d cycles after rst_n fell", cycle - low_edge));
    end
    if (seen_valid) begin
      fail($sformatf("eq_tvalid high %0d cycles after rst_n fell", cycle - low_edge));
    end
  endtask

  task automatic switch_segment();
    int received;
    received = golden_index - segment_start;
    while (golden_index < GOLDEN_DEPTH - 1 && !golden[golden_index][152 + E_MARKER] && !golden[golden_index][152 + E_END]) begin
      golden_index++;
    end
    if (!golden[golden_index][152 + E_MARKER]) begin
      stop_run("expected stream has fewer segments than the stimulus has resets");
    end
    $display("bench: segment %0d cut by reset after %0d of %0d beats", segment, received, golden_index - segment_start);
    golden_index++;
    segment_start = golden_index;
    segment++;
    owed = 0;
    switch_pending = 1'b0;
  endtask

  // equalizer stream: handshake rules and scoreboard
  task automatic watch_stream();
    bit checked;
    checked = powered && seen_rst_n && (reset_phase == RP_RUN || reset_phase == RP_BURST);
    if (hold_check && checked) begin
      if (!seen_valid) begin
        fail("eq_tvalid fell before eq_tready took the beat");
      end else if (seen_data !== hold_data || seen_user !== hold_user || seen_last !== hold_last) begin
        fail("eq_tdata, eq_tuser or eq_tlast changed while eq_tready was low");
      end
    end
    hold_check = checked && seen_valid && !seen_ready;
    hold_data = seen_data;
    hold_user = seen_user;
    hold_last = seen_last;

    if (powered && seen_valid && seen_ready && !(reset_phase == RP_LOW && cycle >= low_edge + 5)) begin
      take_beat();
    end
  endtask

  task automatic take_beat();
    logic [159:0] line;
    logic [7:0] control;
    logic [15:0] tag;
    logic [7:0] user;
    logic [127:0] data;

    line = golden[golden_index];
    control = line[159:152];
    tag = line[151:136];
    user = line[135:128];
    data = line[127:0];
    last_progress = cycle;

    if (control[E_MARKER] || control[E_END]) begin
      fail($sformatf("beat beyond the expected stream of segment %0d: tuser %02h tlast %0b tdata %032h",
                     segment, seen_user, seen_last, seen_data));
      return;
    end

    if (seen_data !== data || seen_user !== user || seen_last !== control[E_LAST]) begin
      report_mismatch(tag, user, control[E_LAST], data);
    end
    beats_checked++;
    golden_index++;
    if (measure) begin
      note_interval(user, control[E_LAST], tag);
    end
  endtask

  task automatic report_mismatch(logic [15:0] tag, logic [7:0] user, logic last, logic [127:0] data);
    string place;
    string fields;
    if (tag[15]) begin
      place = $sformatf("slot %0d header beat %0d", tag[14:12], tag[7:0]);
    end else begin
      place = $sformatf("slot %0d symbol %0d PRB %0d layer %0d subcarrier %0d",
                        tag[14:12], user[3:2], tag[8:0], user[1], user[7:4]);
    end
    fields = "";
    if (seen_user !== user) fields = {fields, $sformatf(" tuser %02h/%02h", user, seen_user)};
    if (seen_last !== last) fields = {fields, $sformatf(" tlast %0b/%0b", last, seen_last)};
    for (int a = 0; a < 4; a++) begin
      if (seen_data[32*a +: 32] !== data[32*a +: 32]) begin
        fields = {fields, $sformatf(" antenna %0d I %0d/%0d Q %0d/%0d", a,
                                    $signed(data[32*a +: 16]), $signed(seen_data[32*a +: 16]),
                                    $signed(data[32*a+16 +: 16]), $signed(seen_data[32*a+16 +: 16]))};
      end
    end
    fail($sformatf("mismatch at beat %0d of segment %0d (%s), expected/got:%s",
                   golden_index - segment_start, segment, place, fields));
  endtask

  // group end times for the sustained interval
  task automatic note_interval(logic [7:0] user, logic last, logic [15:0] tag);
    int key;
    if (user[0]) begin
      symbol_key = -1;
      return;
    end
    key = segment * 1024 + int'(tag[14:12]) * 8 + int'(user[3:2]);
    if (key != symbol_key) begin
      symbol_key = key;
      symbol_beats = 0;
      if (symbol_count < MAX_SYMBOLS) begin
        symbol_count++;
      end
    end
    symbol_beats++;
    if (last && symbol_count > 0 && group_count[symbol_count-1] < MAX_GROUPS) begin
      group_time[symbol_count-1][group_count[symbol_count-1]] = cycle;
      group_prbs[symbol_count-1][group_count[symbol_count-1]] = symbol_beats / 24;
      group_count[symbol_count-1]++;
    end
  endtask

  // a beat only while a beat credit is held; a pause may fall between any two beats
  task automatic watch_link();
    if (!powered || seen_clear || scan_window) begin
      link_credits = 0;
      return;
    end
    if (seen_beat) begin
      if (link_credits <= 0) begin
        fail("dm_valid while the demapper holds no beat credit");
      end
      link_credits--;
    end
    if (link_credits < 0) begin
      fail("demapper beat credit count below zero");
      link_credits = 0;
    end
    if (seen_credit) begin
      link_credits++;
    end
  endtask

  // demapper credits
  task automatic keep_credits();
    if (!powered || seen_clear || scan_window) begin
      credits = 0;
      slot_credits = 0;
      return;
    end
    if (seen_credit) begin
      credits++;
      last_progress = cycle;
    end
    if (seen_slot_credit) begin
      slot_credits++;
    end
    if (credits > BEAT_CREDITS) begin
      fail($sformatf("block returned a beat credit beyond the %0d it had", BEAT_CREDITS));
      credits = BEAT_CREDITS;
    end
    if (slot_credits > SLOT_CREDITS) begin
      fail($sformatf("block returned a slot credit beyond the %0d it had", SLOT_CREDITS));
      slot_credits = SLOT_CREDITS;
    end
  endtask

  // busy while the demapper waits for credits or estimates are owed
  task automatic account_busy();
    if (window_kind == 0) begin
      return;
    end
    busy_now = (credits < BEAT_CREDITS) || (golden_index - segment_start < owed) || seen_valid;
    if (busy_now) begin
      busy_total++;
      busy_last = cycle;
    end
    if (busy_now && !busy_before && stretch_count < MAX_STRETCHES) begin
      stretch_start[stretch_count] = cycle;
      stretch_end[stretch_count] = cycle;
      stretch_count++;
    end
    if (busy_now && stretch_count > 0) begin
      stretch_end[stretch_count-1] = cycle;
    end
    busy_before = busy_now;
    if (cycle < TRACE_DEPTH) begin
      busy_cum[cycle] = busy_total;
    end
  endtask

  // demapper: sends each stimulus line once its release cycle and credits allow
  task automatic run_demapper();
    next_valid = 1'b0;

    if (!powered || scan_window) begin
      return;
    end

    if (seen_clear) begin
      if (demapper_mode != DM_START && demapper_mode != DM_HOLD) begin
        abandon();
      end
      if (reset_garbage && reset_phase == RP_TAIL && cycle >= high_edge && cycle <= high_edge + 13) begin
        next_valid = 1'b1;
        next_cfg = draw_traffic(2) == 1;
        next_last = draw_traffic(4) == 0;
        next_data = {draw_traffic(32'hffffffff), draw_traffic(32'hffffffff), draw_traffic(32'hffffffff), 28'd0,
                    4'(draw_traffic(3))};
      end
      return;
    end

    if (demapper_mode == DM_START || demapper_mode == DM_HOLD) begin
      if (reset_phase != RP_BURST) begin
        return;
      end
      demapper_mode = DM_RUN;
      time_base = cycle;
      reset_fired = 1'b0;
    end

    if (demapper_mode == DM_DRAIN) begin
      if (!drain_met) begin
        drain_met = (golden_index - segment_start >= owed) && credits == BEAT_CREDITS && !seen_valid;
        drain_count = 0;
      end
      if (drain_met) begin
        if (drain_count < drain_extra) begin
          drain_count++;
          last_progress = cycle;
          return;
        end
        demapper_mode = DM_RUN;
        time_base = cycle;
        stim_index++;
      end
    end

    if (demapper_mode == DM_END) begin
      if (!end_met) begin
        end_met = golden[golden_index][152 + E_END] && credits == BEAT_CREDITS;
      end
      if (end_met) begin
        last_progress = cycle;
        if (end_count < end_tail) begin
          end_count++;
        end else begin
          finish_run();
        end
      end
      return;
    end

    if (demapper_mode == DM_RUN) begin
      for (int guard = 0; guard < 64; guard++) begin
        if (!next_line()) begin
          break;
        end
      end
    end
  endtask

  // skip the abandoned traffic up to the line after the next resume
  task automatic abandon();
    logic [191:0] line;
    line = stimulus[stim_index];
    while (stim_index < STIM_DEPTH - 1 && !(line[144 + F_COMMAND] && line[7:0] == CMD_RESUME)) begin
      stim_index++;
      line = stimulus[stim_index];
    end
    if (!reset_fired) begin
      stop_run("dm_credit_clear rose without a reset");
    end
    stim_index++;
    demapper_mode = DM_HOLD;
  endtask

  // returns 1 when the next line may be looked at in the same cycle
  function automatic bit next_line();
    logic [191:0] line;
    int release_cycle;
    logic [15:0] flags;
    int need;
    logic [127:0] data;

    line = stimulus[stim_index];
    release_cycle = int'(line[191:160]);
    flags = line[159:144];
    need = int'(line[143:128]);
    data = line[127:0];

    if (line === '1) begin
      stop_run("stimulus ended without an end command");
      return 1'b0;
    end
    if (cycle < time_base + release_cycle) begin
      return 1'b0;
    end

    if (flags[F_COMMAND]) begin
      case (data[7:0])
        CMD_RESET: begin
          reset_armed = 1'b1;
          reset_length = int'(data[23:8]);
          reset_mode = int'(data[25:24]);
          reset_garbage = data[26];
          reset_credits = int'(data[111:96]);
          reset_scan = int'(data[127:112]);
          reset_at = cycle + int'(data[63:32]) + int'(draw_traffic(data[95:64] - data[63:32] + 1));
          stim_index++;
          return 1'b1;
        end
        CMD_RESUME: begin
          if (!reset_armed && !reset_fired) begin
            stop_run("resume line without a reset");
          end
          demapper_mode = DM_RESUME_WAIT;
          return 1'b0;
        end
        CMD_READY: begin
          if (data[47:16] == 0) begin
            ready_default = int'(data[15:8]);
            ready_left = 0;
          end else begin
            ready_override = int'(data[15:8]);
            ready_left = int'(data[47:16]);
          end
          stim_index++;
          return 1'b1;
        end
        CMD_DRAIN: begin
          demapper_mode = DM_DRAIN;
          drain_extra = int'(data[39:8]);
          drain_met = 1'b0;
          drain_count = 0;
          return 1'b0;
        end
        CMD_MARK: begin
          owed = int'(data[39:8]);
          stim_index++;
          return 1'b1;
        end
        CMD_WINDOW: begin
          window_kind = int'(data[15:8]);
          slot_cycles = int'(data[47:16]);
          window_mark = cycle;
          stim_index++;
          return 1'b1;
        end
        CMD_END: begin
          demapper_mode = DM_END;
          end_slot_credits = int'(data[15:8]);
          end_tail = int'(data[47:16]);
          end_met = 1'b0;
          end_count = 0;
          return 1'b0;
        end
        default: begin
          stop_run($sformatf("unknown command %0d on stimulus line %0d", data[7:0], stim_index));
          return 1'b0;
        end
      endcase
    end

    if (flags[F_JITTER] && draw_traffic(4) == 0) begin
      return 1'b0;
    end
    if (flags[F_SLOT] && !flags[F_NO_SLOT_CREDIT] && slot_credits == 0) begin
      return 1'b0;
    end
    if (credits < need || credits == 0) begin
      return 1'b0;
    end
    if (flags[F_NO_SLOT_CREDIT] && slot_credits != 0) begin
      stop_run($sformatf("slot packet meant to go without a slot credit, but %0d are held", slot_credits));
      return 1'b0;
    end
    if (flags[F_SLOT] && !flags[F_NO_SLOT_CREDIT]) begin
      slot_credits--;
    end
    credits--;
    beats_sent++;
    last_progress = cycle;
    next_valid = 1'b1;
    next_data = data;
    next_cfg = flags[F_CFG];
    next_last = flags[F_LAST];
    stim_index++;
    return 1'b0;
  endfunction

  // equalizer ready
  task automatic drive_ready();
    int percent;
    percent = ready_default;
    if (ready_left > 0) begin
      percent = ready_override;
      ready_left--;
    end
    next_ready = int'(draw_ready(100)) < percent;
  endtask

  // reset driver
  task automatic drive_reset();
    bit fire;
    if (reset_left > 0) begin
      reset_left--;
      // a scan test: scan_en high while rst_n is held low, as the interface asks
      if (reset_scan > 0) begin
        if (reset_left == reset_scan + SCAN_AFTER) begin
          next_scan_en = 1'b1;
          scan_window = 1'b1;
          $display("bench: scan_en high for %0d cycles inside the reset, from cycle %0d", reset_scan, cycle + 1);
        end
        if (reset_left == SCAN_AFTER) begin
          next_scan_en = 1'b0;
        end
        if (reset_left == SCAN_AFTER - SCAN_SETTLE) begin
          scan_window = 1'b0;
          reset_scan = 0;
        end
      end
      if (reset_left == 0) begin
        next_rst_n = 1'b1;
      end
      return;
    end
    if (!reset_armed || demapper_mode == DM_HOLD || demapper_mode == DM_START) begin
      return;
    end
    case (reset_mode)
      0: fire = 1'b1;
      1: fire = reset_phase == RP_RUN && credits == reset_credits;
      default: fire = cycle >= reset_at;
    endcase
    if (fire) begin
      next_rst_n = 1'b0;
      reset_left = reset_length;
      if (reset_scan > 0) begin
        reset_left = SCAN_BEFORE + reset_scan + SCAN_AFTER;
      end
      reset_armed = 1'b0;
      reset_fired = 1'b1;
      switch_pending = 1'b1;
      $display("bench: reset fired at cycle %0d with %0d beat credits held", cycle, credits);
    end
  endtask

  // figures and verdict
  task automatic finish_run();
    if (slot_credits != end_slot_credits) begin
      fail($sformatf("demapper holds %0d slot credits at the end, %0d expected", slot_credits, end_slot_credits));
    end
    if (credits != BEAT_CREDITS) begin
      fail($sformatf("demapper holds %0d beat credits at the end, %0d expected", credits, BEAT_CREDITS));
    end
    if (window_kind != 0) begin
      report_window();
    end
    if (measure) begin
      report_interval();
    end
    $display("bench: %0d beats sent, %0d estimate and header beats checked, %0d resets, %0d cycles",
             beats_sent, beats_checked, resets_done, cycle);
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    end
    $finish;
  endtask

  // window across a busy-to-idle boundary, or a fixed window for idle
  task automatic report_window();
    int start;
    int stop;
    int busy_window;
    int chosen;
    real slot_fraction;
    real window_fraction;

    slot_fraction = real'(busy_total) / real'(slot_cycles);
    if (window_kind == 1) begin
      chosen = -1;
      for (int i = 0; i < stretch_count; i++) begin
        if (chosen < 0 && stretch_end[i] - stretch_start[i] + 1 >= int'(slot_fraction * WINDOW_CYCLES) + 1) begin
          chosen = i;
        end
      end
      if (chosen < 0) begin
        fail("no busy stretch is long enough to place the window");
        return;
      end
      start = stretch_end[chosen] - int'(slot_fraction * WINDOW_CYCLES);
    end else begin
      start = window_mark;
    end
    stop = start + WINDOW_CYCLES;
    if (stop > cycle || stop >= TRACE_DEPTH) begin
      fail($sformatf("window end at cycle %0d lies beyond the run", stop));
      return;
    end
    busy_window = busy_cum[stop] - busy_cum[start];
    window_fraction = real'(busy_window) / real'(WINDOW_CYCLES);

    $display("FIGURE window_start_ns %0.3f", (real'(start) - 0.5) * period_ns);
    $display("FIGURE window_end_ns %0.3f", (real'(stop) - 0.5) * period_ns);
    $display("FIGURE window_busy_pct %0.2f", 100.0 * window_fraction);
    if (window_kind == 1) begin
      $display("FIGURE slot_busy_pct %0.2f", 100.0 * slot_fraction);
      if (window_fraction - slot_fraction > 0.01 || slot_fraction - window_fraction > 0.01) begin
        fail($sformatf("window busy %0.2f%% differs from the slot's %0.2f%% by over one point",
                       100.0 * window_fraction, 100.0 * slot_fraction));
      end
    end
  endtask

  // sustained interval over the steady groups of each symbol
  task automatic report_interval();
    real worst;
    real interval;
    int low;
    int high;
    worst = 0.0;
    for (int s = 0; s < symbol_count; s++) begin
      if (group_count[s] >= 8) begin
        low = 2;
        high = group_count[s] - 2;
        interval = real'(group_time[s][high] - group_time[s][low]) / real'(group_prbs[s][high] - group_prbs[s][low]);
        $display("bench: symbol %0d, %0d PRBs, %0.1f cycles per PRB", s, group_prbs[s][group_count[s]-1], interval);
        if (interval > worst) begin
          worst = interval;
        end
      end
    end
    if (worst == 0.0) begin
      fail("no symbol long enough to measure the interval");
      return;
    end
    $display("FIGURE cycles_per_prb_symbol %0d", int'($ceil(worst)));
  endtask

endmodule
