module taberg_ce
  import tce_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic          clk_core,
  input  logic          rst_n,

  input  logic          dm_valid,
  input  logic [127:0]  dm_data,
  input  logic          dm_cfg,
  input  logic          dm_last,
  output logic          dm_credit,
  output logic          dm_slot_credit,
  output logic          dm_credit_clear,

  output logic          eq_tvalid,
  input  logic          eq_tready,
  output logic [127:0]  eq_tdata,
  output logic          eq_tlast,
  output logic [7:0]    eq_tuser,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  logic                    rst;
  logic                    clk_gated;

  logic                    in_valid_q;
  logic                    ingress_busy;
  logic                    covsynth_busy;
  logic                    solver_busy;
  logic                    filter_busy;
  logic                    egress_busy;

  logic                    stg_wr_en;
  logic [7:0]              stg_wr_addr;
  logic [127:0]            stg_wr_data;
  logic                    stg_rd_req;
  logic [7:0]              stg_rd_addr;
  logic                    stg_rd_gnt;
  logic [127:0]            stg_rd_data;
  logic                    kernel_wr_en;
  logic [7:0]              kernel_wr_addr;
  logic [63:0]             kernel_wr_data;
  logic                    lag_wr_req;
  logic [7:0]              lag_wr_addr;
  logic [107:0]            lag_wr_data;
  logic                    lag_wr_gnt;
  logic                    lag_rd_req;
  logic [7:0]              lag_rd_addr;
  logic                    lag_rd_gnt;
  logic                    kernel_rd_req;
  logic [7:0]              kernel_rd_addr;
  logic                    kernel_rd_gnt;

  logic                    krn_ce;
  logic                    krn_we;
  logic [7:0]              krn_addr;
  logic [63:0]             krn_wdata;
  logic [63:0]             krn_rdata;

  slot_params_t [1:0]      slot_params;
  logic [1:0]              slot_loaded;
  logic [1:0]              bank_free;
  logic [1:0]              lags_ready;

  logic                    sol_desc_valid;
  prb_desc_t               sol_desc;
  logic                    sol_desc_take;
  logic                    flt_desc_valid;
  prb_desc_t               flt_desc;
  logic                    flt_desc_release;

  logic                    wgt_we;
  logic [6:0]              wgt_waddr;
  logic [63:0]             wgt_wdata;
  logic                    wgt_re;
  logic [6:0]              wgt_raddr;
  logic [63:0]             wgt_rdata;
  logic                    wgt_set_ready;
  logic                    wgt_set_release;
  logic                    time_wgt_release;

  logic                    flt_ready;
  logic                    flt_begin;
  logic                    flt_sel_valid;
  logic [3:0]              flt_sel_row;
  logic [2:0]              flt_sel_tap;
  logic [LANES-1:0]        flt_sel_lanes;
  logic [LANES-1:0][2:0]   flt_sel_stream;
  logic                    flt_sel_row_end;
  cplx18_t [LANES-1:0]     flt_operand;
  cplx18_t                 flt_weight;
  logic                    flt_weight_conj;

  logic [LANES-1:0]        sol_issue;
  logic [LANES-1:0]        sol_first;
  logic [LANES-1:0]        sol_last;
  logic [LANES-1:0]        sol_negate;
  logic [LANES-1:0]        sol_conj;
  logic [LANES-1:0][4:0]   sol_round;
  logic [LANES-1:0][11:0]  sol_tag;
  cplx18_t [LANES-1:0]     sol_operand;
  cplx18_t [LANES-1:0]     sol_factor;
  logic [LANES-1:0][37:0]  sol_base;

  logic [LANES-1:0]        lane_pre_valid;
  logic [LANES-1:0]        lane_pre_solver;
  logic [LANES-1:0][11:0]  lane_pre_tag;
  logic [LANES-1:0]        lane_res_valid;
  logic [LANES-1:0]        lane_res_solver;
  logic [LANES-1:0][11:0]  lane_res_tag;
  logic [LANES-1:0][41:0]  lane_res_real;
  logic [LANES-1:0][41:0]  lane_res_imag;

  logic                    rob_we;
  logic                    rob_wbank;
  logic [7:0]              rob_waddr;
  logic [63:0]             rob_wdata;
  logic                    rob_re;
  logic                    rob_rbank;
  logic [7:0]              rob_raddr;
  logic [63:0]             rob_rdata;
  logic                    rob_commit;
  logic                    rob_commit_bank;
  rob_info_t               rob_commit_info;
  logic [1:0]              rob_busy;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // reset and root clock
  tce_reset_sync u_reset_sync (
    .clk   (clk_core),
    .rst_n        (rst_n),
    .rst          (rst),
    .credit_clear (dm_credit_clear)
  );

  tce_clock_ctrl u_clock_ctrl (
    .clk          (clk_core),
    .rst          (rst),
    .test_en      (scan_en),
    .in_valid_q   (in_valid_q),
    .ingress_busy (ingress_busy),
    .solver_busy  (solver_busy | covsynth_busy),
    .filter_busy  (filter_busy),
    .egress_busy  (egress_busy),
    .clk_gated    (clk_gated)
  );

  // always-on branch
  tce_ingress u_ingress (
    .clk              (clk_core),
    .rst              (rst),
    .credit_clear     (dm_credit_clear),
    .dm_valid         (dm_valid),
    .dm_data          (dm_data),
    .dm_cfg           (dm_cfg),
    .dm_last          (dm_last),
    .dm_credit        (dm_credit),
    .dm_slot_credit   (dm_slot_credit),
    .stg_wr_en        (stg_wr_en),
    .stg_wr_addr      (stg_wr_addr),
    .stg_wr_data      (stg_wr_data),
    .kernel_wr_en     (kernel_wr_en),
    .kernel_wr_addr   (kernel_wr_addr),
    .kernel_wr_data   (kernel_wr_data),
    .krn_ce           (krn_ce),
    .krn_we           (krn_we),
    .krn_addr         (krn_addr),
    .krn_wdata        (krn_wdata),
    .krn_rdata        (krn_rdata),
    .slot_params      (slot_params),
    .slot_loaded      (slot_loaded),
    .bank_free        (bank_free),
    .lags_ready       (lags_ready),
    .sol_desc_valid   (sol_desc_valid),
    .sol_desc         (sol_desc),
    .sol_desc_take    (sol_desc_take),
    .flt_desc_valid   (flt_desc_valid),
    .flt_desc         (flt_desc),
    .flt_desc_release (flt_desc_release),
    .in_valid_q       (in_valid_q),
    .busy             (ingress_busy)
  );

  tce_sram_staging u_sram_staging (
    .clk            (clk_core),
    .test_en        (scan_en),
    .wr_en          (stg_wr_en),
    .wr_addr        (stg_wr_addr),
    .wr_data        (stg_wr_data),
    .kernel_wr_en   (kernel_wr_en),
    .kernel_wr_addr (kernel_wr_addr),
    .kernel_wr_data (kernel_wr_data),
    .lag_wr_req     (lag_wr_req),
    .lag_wr_addr    (lag_wr_addr),
    .lag_wr_data    (lag_wr_data),
    .lag_wr_gnt     (lag_wr_gnt),
    .lag_rd_req     (lag_rd_req),
    .lag_rd_addr    (lag_rd_addr),
    .lag_rd_gnt     (lag_rd_gnt),
    .kernel_rd_req  (kernel_rd_req),
    .kernel_rd_addr (kernel_rd_addr),
    .kernel_rd_gnt  (kernel_rd_gnt),
    .rd_req         (stg_rd_req),
    .rd_addr        (stg_rd_addr),
    .rd_gnt         (stg_rd_gnt),
    .rd_data        (stg_rd_data)
  );

  tce_sram_kernel u_sram_kernel (
    .clk     (clk_core),
    .test_en (scan_en),
    .ce      (krn_ce),
    .we      (krn_we),
    .addr    (krn_addr),
    .wdata   (krn_wdata),
    .rdata   (krn_rdata)
  );

  // gated branch
  tce_covsynth u_covsynth (
    .clk            (clk_gated),
    .rst            (rst),
    .slot_params    (slot_params),
    .slot_loaded    (slot_loaded),
    .bank_free      (bank_free),
    .kernel_rd_req  (kernel_rd_req),
    .kernel_rd_addr (kernel_rd_addr),
    .kernel_rd_gnt  (kernel_rd_gnt),
    .stg_rd_data    (stg_rd_data),
    .lag_wr_req     (lag_wr_req),
    .lag_wr_addr    (lag_wr_addr),
    .lag_wr_data    (lag_wr_data),
    .lag_wr_gnt     (lag_wr_gnt),
    .lags_ready     (lags_ready),
    .busy           (covsynth_busy)
  );

  tce_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk              (clk_gated),
    .rst              (rst),
    .sol_desc_valid   (sol_desc_valid),
    .sol_desc         (sol_desc),
    .sol_desc_take    (sol_desc_take),
    .slot_params      (slot_params),
    .lags_ready       (lags_ready),
    .lag_rd_req       (lag_rd_req),
    .lag_rd_addr      (lag_rd_addr),
    .lag_rd_gnt       (lag_rd_gnt),
    .stg_rd_data      (stg_rd_data),
    .wgt_we           (wgt_we),
    .wgt_waddr        (wgt_waddr),
    .wgt_wdata        (wgt_wdata),
    .wgt_set_ready    (wgt_set_ready),
    .wgt_set_release  (wgt_set_release),
    .time_wgt_release (time_wgt_release),
    .flt_sel_lanes    (flt_sel_lanes),
    .sol_issue        (sol_issue),
    .sol_first        (sol_first),
    .sol_last         (sol_last),
    .sol_negate       (sol_negate),
    .sol_conj         (sol_conj),
    .sol_round        (sol_round),
    .sol_tag          (sol_tag),
    .sol_operand      (sol_operand),
    .sol_factor       (sol_factor),
    .sol_base         (sol_base),
    .lane_pre_valid   (lane_pre_valid),
    .lane_pre_solver  (lane_pre_solver),
    .lane_pre_tag     (lane_pre_tag),
    .lane_res_valid   (lane_res_valid),
    .lane_res_solver  (lane_res_solver),
    .lane_res_tag     (lane_res_tag),
    .lane_res_real    (lane_res_real),
    .lane_res_imag    (lane_res_imag),
    .busy             (solver_busy)
  );

  tce_sram_weights u_sram_weights (
    .clk     (clk_gated),
    .test_en (scan_en),
    .we      (wgt_we),
    .waddr   (wgt_waddr),
    .wdata   (wgt_wdata),
    .re      (wgt_re),
    .raddr   (wgt_raddr),
    .rdata   (wgt_rdata)
  );

  tce_lane_sched #(
    .LANES (LANES)
  ) u_lane_sched (
    .clk             (clk_gated),
    .rst             (rst),
    .test_en         (scan_en),
    .flt_ready       (flt_ready),
    .flt_begin       (flt_begin),
    .flt_sel_valid   (flt_sel_valid),
    .flt_sel_row     (flt_sel_row),
    .flt_sel_tap     (flt_sel_tap),
    .flt_sel_lanes   (flt_sel_lanes),
    .flt_sel_stream  (flt_sel_stream),
    .flt_sel_row_end (flt_sel_row_end),
    .flt_operand     (flt_operand),
    .flt_weight      (flt_weight),
    .flt_weight_conj (flt_weight_conj),
    .sol_issue       (sol_issue),
    .sol_first       (sol_first),
    .sol_last        (sol_last),
    .sol_negate      (sol_negate),
    .sol_conj        (sol_conj),
    .sol_round       (sol_round),
    .sol_tag         (sol_tag),
    .sol_operand     (sol_operand),
    .sol_factor      (sol_factor),
    .sol_base        (sol_base),
    .lane_pre_valid  (lane_pre_valid),
    .lane_pre_solver (lane_pre_solver),
    .lane_pre_tag    (lane_pre_tag),
    .lane_res_valid  (lane_res_valid),
    .lane_res_solver (lane_res_solver),
    .lane_res_tag    (lane_res_tag),
    .lane_res_real   (lane_res_real),
    .lane_res_imag   (lane_res_imag)
  );

  tce_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk              (clk_gated),
    .rst              (rst),
    .flt_desc_valid   (flt_desc_valid),
    .flt_desc         (flt_desc),
    .flt_desc_release (flt_desc_release),
    .stg_rd_req       (stg_rd_req),
    .stg_rd_addr      (stg_rd_addr),
    .stg_rd_gnt       (stg_rd_gnt),
    .stg_rd_data      (stg_rd_data),
    .wgt_re           (wgt_re),
    .wgt_raddr        (wgt_raddr),
    .wgt_rdata        (wgt_rdata),
    .slot_params      (slot_params),
    .wgt_set_ready    (wgt_set_ready),
    .wgt_set_release  (wgt_set_release),
    .time_wgt_release (time_wgt_release),
    .flt_ready        (flt_ready),
    .flt_begin        (flt_begin),
    .flt_sel_valid    (flt_sel_valid),
    .flt_sel_row      (flt_sel_row),
    .flt_sel_tap      (flt_sel_tap),
    .flt_sel_lanes    (flt_sel_lanes),
    .flt_sel_stream   (flt_sel_stream),
    .flt_sel_row_end  (flt_sel_row_end),
    .flt_operand      (flt_operand),
    .flt_weight       (flt_weight),
    .flt_weight_conj  (flt_weight_conj),
    .lane_res_valid   (lane_res_valid),
    .lane_res_solver  (lane_res_solver),
    .lane_res_tag     (lane_res_tag),
    .lane_res_real    (lane_res_real),
    .lane_res_imag    (lane_res_imag),
    .rob_we           (rob_we),
    .rob_wbank        (rob_wbank),
    .rob_waddr        (rob_waddr),
    .rob_wdata        (rob_wdata),
    .rob_busy         (rob_busy),
    .rob_commit       (rob_commit),
    .rob_commit_bank  (rob_commit_bank),
    .rob_commit_info  (rob_commit_info),
    .bank_free        (bank_free),
    .busy             (filter_busy)
  );

  tce_egress u_egress (
    .clk             (clk_gated),
    .rst             (rst),
    .rob_commit      (rob_commit),
    .rob_commit_bank (rob_commit_bank),
    .rob_commit_info (rob_commit_info),
    .rob_busy        (rob_busy),
    .rob_re          (rob_re),
    .rob_rbank       (rob_rbank),
    .rob_raddr       (rob_raddr),
    .rob_rdata       (rob_rdata),
    .eq_tvalid       (eq_tvalid),
    .eq_tready       (eq_tready),
    .eq_tdata        (eq_tdata),
    .eq_tlast        (eq_tlast),
    .eq_tuser        (eq_tuser),
    .busy            (egress_busy)
  );

  tce_sram_reorder u_sram_reorder (
    .clk     (clk_gated),
    .test_en (scan_en),
    .we      (rob_we),
    .wbank   (rob_wbank),
    .waddr   (rob_waddr),
    .wdata   (rob_wdata),
    .re      (rob_re),
    .rbank   (rob_rbank),
    .raddr   (rob_raddr),
    .rdata   (rob_rdata)
  );

endmodule
