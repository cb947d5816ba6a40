// Burst sequencer

module nle_sequencer
  import nle_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             cmd_valid,
  input  logic                             cmd_we,
  input  logic [15:0]                      cmd_addr,
  input  logic [31:0]                      cmd_wdata,
  output logic                             cmd_done,
  output logic [31:0]                      cmd_rdata,

  output logic                             arm,
  input  logic                             capture_open,
  input  logic                             burst_end,
  input  logic [8:0]                       burst_beats,
  input  logic [15:0]                      dropped,
  output logic                             drop_clear,
  output logic                             dec_rd_en,
  output logic [7:0]                       dec_rd_addr,
  input  logic [31:0]                      dec_rd_data,
  output logic                             err_rd_en,
  output logic [7:0]                       err_rd_addr,
  input  logic [127:0]                     err_rd_data,

  output logic                             hist_we,
  output logic [SLOT_W-1:0]                hist_waddr,
  output logic [DEC_W-1:0]                 hist_wdata,

  output logic                             run,
  output logic                             ctl_valid,
  output logic                             ctl_pol,
  output logic [ENTRY_W-1:0]               ctl_entry,
  output logic [PERIOD_W-1:0]              ctl_period,
  output logic                             ctl_est_on,
  output logic                             ctl_corr_on,
  output logic                             ctl_first,
  output logic [SYM_W-1:0]                 n_sym,
  output logic [LANES-1:0][PAIR_W-1:0]     lane_pair,

  output logic [LANES-1:0]                 win_valid,
  output logic                             win_we,
  output logic [ACC_ADDR_W-1:0]            win_addr,
  output logic [ACC_WORD_W-1:0]            win_wdata,
  output logic [ACC_WORD_W-1:0]            win_wmask,
  input  logic [LANES-1:0][ACC_WORD_W-1:0] win_rdata,
  input  logic [LANES-1:0]                 lane_acc_sat,

  output logic                             err_load,
  output logic [31:0]                      err_word,
  output logic                             burst_start,
  input  logic [POWER_W-1:0]               est_power,
  input  logic [POWER_W-1:0]               res_power,
  input  logic                             est_sat,

  output logic                             res_valid,
  input  logic                             res_ready,
  output logic [63:0]                      res_data,
  output logic                             done
);

  localparam int ENTRIES = (TERMS + LANES - 1) / LANES;
  localparam int MACROS = (LANES + 1) / 2;
  localparam int FILL_DECISIONS = HIST_DEPTH / 2;
  localparam int FILL_LAST = FILL_DECISIONS + 3;
  localparam int DEC_READ_CYCLE = 7;
  localparam int DEC_SELECT_CYCLE = 11;
  localparam int ERR_READ_CYCLE = ERR_LOAD_CYCLE - 4;
  localparam logic [ENTRY_W-1:0] LAST_ENTRY = ENTRY_W'(ENTRIES - 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_FILL,
    STATE_RUN,
    STATE_DRAIN,
    STATE_RECORD
  } state_t;

  state_t state;
  logic   busy;

  // Register map and windows
  logic                                ctrl_enable;
  logic                                ctrl_accumulate;
  logic                                window_conflict;
  logic                                result_overrun;
  logic                                window_active;
  logic                                overrun_set;
  logic [MACROS-1:0]                   sched_win_en;
  logic                                sched_win_we;
  logic [ENTRY_W-1:0]                  sched_win_addr;
  logic [2*PAIR_W-1:0]                 sched_win_wdata;
  logic [MACROS-1:0][2*PAIR_W-1:0]     sched_rdata;
  logic [SYM_W-1:0]                    last_count;
  logic [7:0]                          last_sequence;
  logic                                last_est_sat;
  logic                                last_acc_sat;
  logic [POWER_W-1:0]                  last_est_power;
  logic [POWER_W-1:0]                  last_res_power;

  nle_regmap #(
    .LANES (LANES)
  ) u_regmap (
    .clk             (clk),
    .rst             (rst),
    .cmd_valid       (cmd_valid),
    .cmd_we          (cmd_we),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .busy            (busy),
    .armed           (capture_open),
    .dropped         (dropped),
    .drop_clear      (drop_clear),
    .last_count      (last_count),
    .last_sequence   (last_sequence),
    .last_est_sat    (last_est_sat),
    .last_acc_sat    (last_acc_sat),
    .last_est_power  (last_est_power),
    .last_res_power  (last_res_power),
    .overrun_set     (overrun_set),
    .ctrl_enable     (ctrl_enable),
    .ctrl_accumulate (ctrl_accumulate),
    .window_conflict (window_conflict),
    .result_overrun  (result_overrun),
    .window_active   (window_active),
    .win_valid       (win_valid),
    .win_we          (win_we),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_wmask       (win_wmask),
    .win_rdata       (win_rdata),
    .sched_win_en    (sched_win_en),
    .sched_win_we    (sched_win_we),
    .sched_win_addr  (sched_win_addr),
    .sched_win_wdata (sched_win_wdata),
    .sched_rdata     (sched_rdata)
  );

  // Burst state
  logic       accumulate_latched;
  logic [5:0] step_count;
  logic       period_last;
  logic       burst_last;
  logic       record_taken;

  assign busy = (state != STATE_IDLE);
  assign arm = ctrl_enable & ~busy;
  assign period_last = (state == STATE_RUN) & ctl_valid & ctl_pol & (ctl_entry == LAST_ENTRY);
  assign burst_last = period_last & (ctl_period == n_sym);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      step_count <= '0;
      accumulate_latched <= 1'b0;
      n_sym <= '0;
    end else begin
      step_count <= step_count + 6'd1;
      case (state)
        STATE_IDLE: begin
          if (burst_end) begin
            state <= STATE_WAIT;
            n_sym <= {burst_beats, 2'b00};
          end
        end
        STATE_WAIT: begin
          step_count <= '0;
          if (!window_active) begin
            state <= STATE_FILL;
            accumulate_latched <= ctrl_accumulate;
          end
        end
        STATE_FILL: begin
          if (step_count == 6'(FILL_LAST))
            state <= STATE_RUN;
        end
        STATE_RUN: begin
          step_count <= '0;
          if (burst_last)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (step_count == 6'(DRAIN_CYCLES - 1))
            state <= STATE_RECORD;
        end
        default: begin
          if (record_taken)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Run window around the periods
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      burst_start <= 1'b0;
    end else begin
      burst_start <= (state == STATE_FILL) & (step_count == 6'(FILL_LAST - 1));
      if (state == STATE_FILL && step_count == 6'(FILL_LAST - 1))
        run <= 1'b1;
      else if (state == STATE_DRAIN && step_count == 6'(DRAIN_CYCLES - 1))
        run <= 1'b0;
    end
  end

  // Step the control bundle
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid <= 1'b0;
      ctl_pol <= 1'b0;
      ctl_entry <= '0;
      ctl_period <= '0;
      ctl_est_on <= 1'b0;
      ctl_corr_on <= 1'b0;
      ctl_first <= 1'b0;
    end else if (state == STATE_FILL && step_count == 6'(FILL_LAST)) begin
      ctl_valid <= 1'b1;
      ctl_pol <= 1'b0;
      ctl_entry <= '0;
      ctl_period <= '0;
      ctl_est_on <= 1'b1;
      ctl_corr_on <= 1'b0;
      ctl_first <= 1'b0;
    end else if (burst_last) begin
      ctl_valid <= 1'b0;
      ctl_est_on <= 1'b0;
      ctl_corr_on <= 1'b0;
      ctl_first <= 1'b0;
    end else if (state == STATE_RUN) begin
      if (ctl_entry == LAST_ENTRY) begin
        ctl_entry <= '0;
        ctl_pol <= ~ctl_pol;
        if (ctl_pol) begin
          ctl_period <= ctl_period + PERIOD_W'(1);
          ctl_est_on <= (ctl_period + PERIOD_W'(1) < PERIOD_W'(n_sym));
          ctl_corr_on <= 1'b1;
          ctl_first <= (ctl_period == '0) & ~accumulate_latched;
        end
      end else begin
        ctl_entry <= ctl_entry + ENTRY_W'(1);
      end
    end
  end

  // Mark fixed cycles of the first half period
  logic first_half;
  logic at_dec_read;
  logic at_dec_select;
  logic at_err_read;
  logic at_err_select;

  assign first_half = (state == STATE_RUN) & ctl_valid & ~ctl_pol;
  assign at_dec_read = first_half & (ctl_entry == ENTRY_W'(DEC_READ_CYCLE));
  assign at_dec_select = first_half & (ctl_entry == ENTRY_W'(DEC_SELECT_CYCLE));
  assign at_err_read = first_half & (ctl_entry == ENTRY_W'(ERR_READ_CYCLE));
  assign at_err_select = first_half & (ctl_entry == ENTRY_W'(ERR_LOAD_CYCLE - 1));

  // Read the decision buffer
  logic        fill_read;
  logic        dec_pending;
  logic [31:0] dec_word;
  logic [7:0]  next_decision;

  assign fill_read = (state == STATE_FILL) & (step_count < 6'(FILL_DECISIONS)) & (step_count[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_rd_en <= 1'b0;
      dec_pending <= 1'b0;
    end else begin
      dec_rd_en <= fill_read | (at_dec_read & (ctl_period[1:0] == 2'd0));
      dec_pending <= dec_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read)
      dec_rd_addr <= {5'd0, step_count[4:2]};
    else
      dec_rd_addr <= ctl_period[9:2] + 8'(FILL_DECISIONS / 4);
    if (dec_pending)
      dec_word <= dec_rd_data;
    if (at_dec_select)
      next_decision <= dec_word[8 * ctl_period[1:0] +: 8];
  end

  // Write the history, decisions 0 to 31 in the fill and then one a period
  logic       fill_write;
  logic [1:0] fill_byte;
  logic [2:0] write_delay;

  assign fill_write = (state == STATE_FILL) & (step_count >= 6'd3) & (step_count < 6'(FILL_DECISIONS + 3));
  assign fill_byte = step_count[1:0] + 2'd1;

  // The period write lands in cycle c4 of the last entry, together with its
  // history read, which still sees the old decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay <= '0;
      hist_we <= 1'b0;
    end else begin
      write_delay <= {write_delay[1:0], period_last};
      hist_we <= fill_write | write_delay[2];
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      hist_waddr <= SLOT_W'(step_count - 6'd3);
      hist_wdata <= dec_word[8 * fill_byte +: 8];
    end else if (period_last) begin
      hist_waddr <= ctl_period[SLOT_W-1:0] + SLOT_W'(FILL_DECISIONS);
      hist_wdata <= next_decision;
    end
  end

  // Read the error of symbol j and load it in cycle 32
  logic         err_pending;
  logic [127:0] err_buffer_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_rd_en <= 1'b0;
      err_pending <= 1'b0;
      err_load <= 1'b0;
    end else begin
      err_rd_en <= at_err_read & ctl_est_on & (ctl_period[1:0] == 2'd0);
      err_pending <= err_rd_en;
      err_load <= at_err_select & ctl_est_on;
    end
  end

  // Gate the error word register, loaded once every four periods
  logic err_word_clk;

  nle_clock_gate u_err_word_gate (
    .clk         (clk),
    .enable      (err_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (err_word_clk)
  );

  always_ff @(posedge err_word_clk) begin
    err_buffer_word <= err_rd_data;
  end

  always_ff @(posedge clk) begin
    err_rd_addr <= ctl_period[9:2];
    if (at_err_select)
      err_word <= err_buffer_word[32 * ctl_period[1:0] +: 32];
  end

  // Schedule memories
  logic engine_read;
  logic sched_pending;

  assign engine_read = (state == STATE_RUN) & ctl_valid;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_sched
    nle_sram_sched u_sched (
      .clk        (clk),
      .enable     (engine_read | sched_win_en[macro]),
      .write_en   (~engine_read & sched_win_we),
      .addr       (engine_read ? ctl_entry : sched_win_addr),
      .write_data (sched_win_wdata),
      .read_data  (sched_rdata[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (rst)
      sched_pending <= 1'b0;
    else
      sched_pending <= engine_read;
  end

  always_ff @(posedge clk) begin
    if (sched_pending) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_pair[lane] <= sched_rdata[lane / 2][PAIR_W * (lane % 2) +: PAIR_W];
    end
  end

  // Collect the saturation flags of the burst
  logic est_sat_burst;
  logic acc_sat_burst;

  always_ff @(posedge clk) begin
    if (rst || burst_start) begin
      est_sat_burst <= 1'b0;
      acc_sat_burst <= 1'b0;
    end else begin
      est_sat_burst <= est_sat_burst | est_sat;
      acc_sat_burst <= acc_sat_burst | (|lane_acc_sat);
    end
  end

  // Result buffer and link
  nle_result u_result (
    .clk              (clk),
    .rst              (rst),
    .record_request   (state == STATE_RECORD),
    .record_taken     (record_taken),
    .record_count     (n_sym),
    .record_est_sat   (est_sat_burst),
    .record_acc_sat   (acc_sat_burst),
    .record_est_power (est_power),
    .record_res_power (res_power),
    .window_conflict  (window_conflict),
    .result_overrun   (result_overrun),
    .overrun_set      (overrun_set),
    .last_count       (last_count),
    .last_sequence    (last_sequence),
    .last_est_sat     (last_est_sat),
    .last_acc_sat     (last_acc_sat),
    .last_est_power   (last_est_power),
    .last_res_power   (last_res_power),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .done             (done)
  );

endmodule
