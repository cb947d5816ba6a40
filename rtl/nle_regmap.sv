// Register map and memory windows

module nle_regmap
  import nle_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             cmd_valid,
  input  logic                             cmd_we,
  input  logic [15:0]                      cmd_addr,
  input  logic [31:0]                      cmd_wdata,
  output logic                             cmd_done,
  output logic [31:0]                      cmd_rdata,

  input  logic                             busy,
  input  logic                             armed,
  input  logic [15:0]                      dropped,
  output logic                             drop_clear,
  input  logic [SYM_W-1:0]                 last_count,
  input  logic [7:0]                       last_sequence,
  input  logic                             last_est_sat,
  input  logic                             last_acc_sat,
  input  logic [POWER_W-1:0]               last_est_power,
  input  logic [POWER_W-1:0]               last_res_power,
  input  logic                             overrun_set,

  output logic                             ctrl_enable,
  output logic                             ctrl_accumulate,
  output logic                             window_conflict,
  output logic                             result_overrun,
  output logic                             window_active,

  output logic [LANES-1:0]                 win_valid,
  output logic                             win_we,
  output logic [ACC_ADDR_W-1:0]            win_addr,
  output logic [ACC_WORD_W-1:0]            win_wdata,
  output logic [ACC_WORD_W-1:0]            win_wmask,
  input  logic [LANES-1:0][ACC_WORD_W-1:0] win_rdata,

  output logic [(LANES+1)/2-1:0]           sched_win_en,
  output logic                             sched_win_we,
  output logic [ENTRY_W-1:0]               sched_win_addr,
  output logic [2*PAIR_W-1:0]              sched_win_wdata,
  input  logic [(LANES+1)/2-1:0][2*PAIR_W-1:0] sched_rdata
);

  localparam int ENTRIES = (TERMS + LANES - 1) / LANES;
  localparam int MACROS = (LANES + 1) / 2;
  localparam int LANE_W = $clog2(LANES);
  localparam logic [31:0] ID_VALUE = {16'h4e4c, 8'h01, 8'(LANES)};

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_REG,
    KIND_COEF,
    KIND_ACC,
    KIND_SCHED
  } kind_t;

  // Decode the request
  kind_t       decode_kind;
  logic [7:0]  decode_term;
  logic        decode_pol;
  logic [LANE_W-1:0]  decode_lane;
  logic [ENTRY_W-1:0] decode_entry;

  always_comb begin
    decode_kind = KIND_NONE;
    decode_term = cmd_addr[7:0];
    decode_pol = cmd_addr[1];
    if (cmd_addr[15:4] == 12'h000 && cmd_addr[3:0] <= 4'd8)
      decode_kind = KIND_REG;
    if (cmd_addr[15:9] == 7'h08) begin
      decode_kind = KIND_COEF;
      decode_term = cmd_addr[8:1];
      decode_pol = cmd_addr[0];
    end
    if (cmd_addr[15:10] == 6'h08) begin
      decode_kind = KIND_ACC;
      decode_term = cmd_addr[9:2];
    end
    if (cmd_addr[15:8] == 8'h30)
      decode_kind = KIND_SCHED;
  end

  // Split the term into lane and entry
  always_comb begin
    decode_lane = '0;
    decode_entry = ENTRY_W'(decode_term);
    for (int lane = 1; lane < LANES; lane++) begin
      if (decode_term >= 8'(lane * ENTRIES)) begin
        decode_lane = LANE_W'(lane);
        decode_entry = ENTRY_W'(decode_term - 8'(lane * ENTRIES));
      end
    end
  end

  // Access sequence
  logic [2:0]         step;
  kind_t              access_kind;
  logic               access_we;
  logic               access_conflict;
  logic [3:0]         access_reg;
  logic [LANE_W-1:0]  access_lane;
  logic [ENTRY_W-1:0] access_entry;
  logic               access_pol;
  logic               access_comp;
  logic               access_window;
  logic               access_sched_high;
  logic [ACC_WORD_W-1:0] window_data;

  assign access_window = (access_kind == KIND_COEF) | (access_kind == KIND_ACC) | (access_kind == KIND_SCHED);
  assign access_sched_high = access_lane[0];

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      access_kind <= decode_kind;
      access_we <= cmd_we;
      access_conflict <= busy;
      access_reg <= cmd_addr[3:0];
      access_lane <= decode_lane;
      access_entry <= decode_entry;
      access_pol <= decode_pol;
      access_comp <= cmd_addr[0];
    end
  end

  // Step 1 performs register accesses and starts window accesses, step 3
  // registers the macro output and step 4 completes the window access.
  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else if (cmd_valid)
      step <= 3'd1;
    else if (step == 3'd1 && (!access_window || access_conflict || (access_kind != KIND_SCHED && access_we)))
      step <= '0;
    else if (step == 3'd4)
      step <= '0;
    else if (step != 3'd0)
      step <= step + 3'd1;
  end

  assign window_active = (step != 3'd0) | (|win_valid) | (|sched_win_en);

  // Register the window read data
  always_ff @(posedge clk) begin
    if (step == 3'd3) begin
      if (access_kind == KIND_SCHED)
        window_data <= ACC_WORD_W'(sched_rdata[access_lane / 2]);
      else
        window_data <= win_rdata[access_lane];
    end
  end

  // Lane window requests
  logic window_start;

  assign window_start = (step == 3'd1) & access_window & ~access_conflict;

  always_ff @(posedge clk) begin
    if (rst)
      win_valid <= '0;
    else if (window_start && access_kind != KIND_SCHED)
      win_valid <= LANES'(1) << access_lane;
    else
      win_valid <= '0;
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      win_we <= access_we;
      win_addr <= {access_pol, access_entry};
      win_wdata <= '0;
      win_wmask <= '0;
      if (access_kind == KIND_COEF) begin
        win_wdata[C_IM_LSB +: COEF_W] <= cmd_wdata[16 +: COEF_W];
        win_wdata[C_RE_LSB +: COEF_W] <= cmd_wdata[0 +: COEF_W];
        win_wmask[C_RE_LSB +: 2 * COEF_W] <= '1;
      end else if (access_comp) begin
        win_wdata[A_IM_LSB +: ACC_W] <= cmd_wdata[0 +: ACC_W];
        win_wmask[A_IM_LSB +: ACC_W] <= '1;
      end else begin
        win_wdata[A_RE_LSB +: ACC_W] <= cmd_wdata[0 +: ACC_W];
        win_wmask[A_RE_LSB +: ACC_W] <= '1;
      end
    end
  end

  // Schedule window requests
  logic [PAIR_W-1:0] sched_pair;

  assign sched_pair = {cmd_wdata[8 +: OFFSET_W], cmd_wdata[0 +: OFFSET_W]};

  // A schedule write reads the word first because the macro has no mask.
  always_ff @(posedge clk) begin
    if (rst)
      sched_win_en <= '0;
    else if ((window_start && access_kind == KIND_SCHED) || (step == 3'd4 && access_kind == KIND_SCHED && access_we))
      sched_win_en <= MACROS'(1) << (access_lane / 2);
    else
      sched_win_en <= '0;
  end

  always_ff @(posedge clk) begin
    sched_win_we <= (step == 3'd4) & access_we;
    sched_win_addr <= access_entry;
    if (access_sched_high)
      sched_win_wdata <= {sched_pair, window_data[0 +: PAIR_W]};
    else
      sched_win_wdata <= {window_data[PAIR_W +: PAIR_W], sched_pair};
  end

  // Control and status registers
  logic reg_write;
  logic conflict_set;
  logic conflict_clear;
  logic overrun_clear;

  assign reg_write = (step == 3'd1) & (access_kind == KIND_REG) & access_we;
  assign conflict_set = (step == 3'd1) & access_window & access_conflict;
  assign conflict_clear = reg_write & (access_reg == 4'd2) & cmd_wdata[2];
  assign overrun_clear = reg_write & (access_reg == 4'd2) & cmd_wdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_accumulate <= 1'b0;
      window_conflict <= 1'b0;
      result_overrun <= 1'b0;
      drop_clear <= 1'b0;
    end else begin
      if (reg_write && access_reg == 4'd1) begin
        ctrl_enable <= cmd_wdata[0];
        ctrl_accumulate <= cmd_wdata[1];
      end
      window_conflict <= (window_conflict & ~conflict_clear) | conflict_set;
      result_overrun <= (result_overrun & ~overrun_clear) | overrun_set;
      drop_clear <= reg_write & (access_reg == 4'd3);
    end
  end

  // Select the register read value
  logic [31:0] reg_value;

  always_comb begin
    case (access_reg)
      4'd0: reg_value = ID_VALUE;
      4'd1: reg_value = {30'd0, ctrl_accumulate, ctrl_enable};
      4'd2: reg_value = {26'd0, last_acc_sat, last_est_sat, result_overrun, window_conflict, busy, armed};
      4'd3: reg_value = {16'd0, dropped};
      4'd4: reg_value = {8'd0, last_sequence, 5'd0, last_count};
      4'd5: reg_value = last_est_power[31:0];
      4'd6: reg_value = {24'd0, last_est_power[39:32]};
      4'd7: reg_value = last_res_power[31:0];
      4'd8: reg_value = {24'd0, last_res_power[39:32]};
      default: reg_value = '0;
    endcase
  end

  // Format the window read value
  logic [PAIR_W-1:0]  read_pair;
  logic [31:0]        window_value;

  assign read_pair = access_sched_high ? window_data[PAIR_W +: PAIR_W] : window_data[0 +: PAIR_W];

  always_comb begin
    case (access_kind)
      KIND_COEF: window_value = {{6{window_data[C_IM_LSB + COEF_W - 1]}}, window_data[C_IM_LSB +: COEF_W],
                                 {6{window_data[C_RE_LSB + COEF_W - 1]}}, window_data[C_RE_LSB +: COEF_W]};
      KIND_ACC: begin
        if (access_comp)
          window_value = {{10{window_data[A_IM_LSB + ACC_W - 1]}}, window_data[A_IM_LSB +: ACC_W]};
        else
          window_value = {{10{window_data[A_RE_LSB + ACC_W - 1]}}, window_data[A_RE_LSB +: ACC_W]};
      end
      KIND_SCHED: window_value = {17'd0, read_pair[OFFSET_W +: OFFSET_W], 1'b0, read_pair[0 +: OFFSET_W]};
      default: window_value = '0;
    endcase
  end

  // Complete the access
  logic finish_now;

  assign finish_now = (step == 3'd4) | ((step == 3'd1) & (!access_window || access_conflict || (access_kind != KIND_SCHED && access_we)));

  always_ff @(posedge clk) begin
    if (rst)
      cmd_done <= 1'b0;
    else
      cmd_done <= finish_now;
  end

  always_ff @(posedge clk) begin
    if (finish_now) begin
      if (step == 3'd4)
        cmd_rdata <= access_we ? 32'd0 : window_value;
      else if (access_kind == KIND_REG && !access_we)
        cmd_rdata <= reg_value;
      else
        cmd_rdata <= '0;
    end
  end

endmodule
