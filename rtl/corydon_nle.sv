// Corydon-NLE top level

module corydon_nle
  import nle_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         ing_valid,
  input  logic         ing_last,
  input  logic [159:0] ing_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         done,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PORTS = PORTS_PER_LANE * LANES;

  // Core reset synchronizer
  logic core_rst_n;
  logic core_rst;

  nle_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  assign core_rst = ~core_rst_n;

  // Register port crossing
  logic        cmd_valid;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        core_active;

  nle_regport u_regport (
    .clk         (clk),
    .core_rst    (core_rst),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cmd_valid   (cmd_valid),
    .cmd_we      (cmd_we),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .core_active (core_active)
  );

  // Ingress capture and burst buffers
  logic         arm;
  logic         capture_open;
  logic         burst_end;
  logic [8:0]   burst_beats;
  logic [15:0]  dropped;
  logic         drop_clear;
  logic         dec_rd_en;
  logic [7:0]   dec_rd_addr;
  logic [31:0]  dec_rd_data;
  logic         err_rd_en;
  logic [7:0]   err_rd_addr;
  logic [127:0] err_rd_data;

  nle_ingress u_ingress (
    .clk          (clk),
    .rst          (core_rst),
    .core_active  (core_active),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid),
    .ing_last     (ing_last),
    .ing_data     (ing_data),
    .arm          (arm),
    .capture_open (capture_open),
    .burst_end    (burst_end),
    .burst_beats  (burst_beats),
    .dropped      (dropped),
    .drop_clear   (drop_clear),
    .dec_rd_en    (dec_rd_en),
    .dec_rd_addr  (dec_rd_addr),
    .dec_rd_data  (dec_rd_data),
    .err_rd_en    (err_rd_en),
    .err_rd_addr  (err_rd_addr),
    .err_rd_data  (err_rd_data)
  );

  // Engine control bundle, common to every lane
  logic                  run;
  logic                  ctl_valid;
  logic                  ctl_pol;
  logic [ENTRY_W-1:0]    ctl_entry;
  logic [PERIOD_W-1:0]   ctl_period;
  logic                  ctl_est_on;
  logic                  ctl_corr_on;
  logic                  ctl_first;
  logic [SYM_W-1:0]      n_sym;
  logic [LANES-1:0][PAIR_W-1:0] lane_pair;

  // History write port
  logic                  hist_we;
  logic [SLOT_W-1:0]     hist_waddr;
  logic [DEC_W-1:0]      hist_wdata;

  // Memory windows into the lanes
  logic [LANES-1:0]                 win_valid;
  logic                             win_we;
  logic [ACC_ADDR_W-1:0]            win_addr;
  logic [ACC_WORD_W-1:0]            win_wdata;
  logic [ACC_WORD_W-1:0]            win_wmask;
  logic [LANES-1:0][ACC_WORD_W-1:0] win_rdata;

  // Lane results
  logic [LANES-1:0]                 lane_est_valid;
  logic [LANES-1:0]                 lane_est_pol;
  logic [LANES-1:0][LANE_EST_W-1:0] lane_est_re;
  logic [LANES-1:0][LANE_EST_W-1:0] lane_est_im;
  logic [LANES-1:0]                 lane_acc_sat;

  // Sum unit
  logic                  err_load;
  logic [31:0]           err_word;
  logic                  burst_start;
  logic [RES_W-1:0]      res_x_re;
  logic [RES_W-1:0]      res_x_im;
  logic [RES_W-1:0]      res_y_re;
  logic [RES_W-1:0]      res_y_im;
  logic [POWER_W-1:0]    est_power;
  logic [POWER_W-1:0]    res_power;
  logic                  est_sat;

  nle_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_we       (cmd_we),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .arm          (arm),
    .capture_open (capture_open),
    .burst_end    (burst_end),
    .burst_beats  (burst_beats),
    .dropped      (dropped),
    .drop_clear   (drop_clear),
    .dec_rd_en    (dec_rd_en),
    .dec_rd_addr  (dec_rd_addr),
    .dec_rd_data  (dec_rd_data),
    .err_rd_en    (err_rd_en),
    .err_rd_addr  (err_rd_addr),
    .err_rd_data  (err_rd_data),
    .hist_we      (hist_we),
    .hist_waddr   (hist_waddr),
    .hist_wdata   (hist_wdata),
    .run          (run),
    .ctl_valid    (ctl_valid),
    .ctl_pol      (ctl_pol),
    .ctl_entry    (ctl_entry),
    .ctl_period   (ctl_period),
    .ctl_est_on   (ctl_est_on),
    .ctl_corr_on  (ctl_corr_on),
    .ctl_first    (ctl_first),
    .n_sym        (n_sym),
    .lane_pair    (lane_pair),
    .win_valid    (win_valid),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_wmask    (win_wmask),
    .win_rdata    (win_rdata),
    .lane_acc_sat (lane_acc_sat),
    .err_load     (err_load),
    .err_word     (err_word),
    .burst_start  (burst_start),
    .est_power    (est_power),
    .res_power    (res_power),
    .est_sat      (est_sat),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .done         (done)
  );

  // History file
  logic [PORTS-1:0][SLOT_W-1:0] hist_raddr;
  logic [PORTS-1:0][DEC_W-1:0]  hist_rdata;

  nle_history #(
    .LANES (LANES)
  ) u_history (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .run      (run),
    .wr_en    (hist_we),
    .wr_addr  (hist_waddr),
    .wr_data  (hist_wdata),
    .rd_addr  (hist_raddr),
    .rd_data  (hist_rdata)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nle_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .run         (run),
      .ctl_valid   (ctl_valid),
      .ctl_pol     (ctl_pol),
      .ctl_entry   (ctl_entry),
      .ctl_period  (ctl_period),
      .ctl_est_on  (ctl_est_on),
      .ctl_corr_on (ctl_corr_on),
      .ctl_first   (ctl_first),
      .n_sym       (n_sym),
      .pair        (lane_pair[lane]),
      .hist_raddr  (hist_raddr[lane*PORTS_PER_LANE +: PORTS_PER_LANE]),
      .hist_rdata  (hist_rdata[lane*PORTS_PER_LANE +: PORTS_PER_LANE]),
      .res_x_re    (res_x_re),
      .res_x_im    (res_x_im),
      .res_y_re    (res_y_re),
      .res_y_im    (res_y_im),
      .est_valid   (lane_est_valid[lane]),
      .est_pol     (lane_est_pol[lane]),
      .est_re      (lane_est_re[lane]),
      .est_im      (lane_est_im[lane]),
      .acc_sat     (lane_acc_sat[lane]),
      .win_valid   (win_valid[lane]),
      .win_we      (win_we),
      .win_addr    (win_addr),
      .win_wdata   (win_wdata),
      .win_wmask   (win_wmask),
      .win_rdata   (win_rdata[lane])
    );
  end

  // Lane sum, residual and powers
  nle_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .burst_start (burst_start),
    .est_valid   (lane_est_valid[0]),
    .est_pol     (lane_est_pol[0]),
    .lane_est_re (lane_est_re),
    .lane_est_im (lane_est_im),
    .err_load    (err_load),
    .err_word    (err_word),
    .res_x_re    (res_x_re),
    .res_x_im    (res_x_im),
    .res_y_re    (res_y_re),
    .res_y_im    (res_y_im),
    .est_power   (est_power),
    .res_power   (res_power),
    .est_sat     (est_sat)
  );

  // Scan outputs until the flow stitches the chains
  assign scan_out = '0;

endmodule
