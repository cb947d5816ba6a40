// Register port clock crossing

module nle_regport (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,

  output logic        core_active
);

  // Configuration reset synchronizer
  logic cfg_rst_sync_n;
  logic cfg_rst;

  nle_sync u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_sync_n)
  );

  assign cfg_rst = ~cfg_rst_sync_n;

  // Active flags of both sides
  logic cfg_active;
  logic cfg_active_at_core;
  logic core_active_at_cfg;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      cfg_active <= 1'b0;
    else
      cfg_active <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      core_active <= 1'b0;
    else
      core_active <= 1'b1;
  end

  nle_sync u_cfg_active_sync (
    .clk (clk),
    .d   (cfg_active),
    .q   (cfg_active_at_core)
  );

  nle_sync u_core_active_sync (
    .clk (cfg_clk),
    .d   (core_active),
    .q   (core_active_at_cfg)
  );

  // Request and acknowledge crossings
  logic cfg_request;
  logic core_acknowledge;
  logic request_at_core;
  logic acknowledge_at_cfg;

  nle_sync u_request_sync (
    .clk (clk),
    .d   (cfg_request),
    .q   (request_at_core)
  );

  nle_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_at_cfg)
  );

  // Configuration side handshake
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        cfg_accept;
  logic        cfg_complete;

  // A request is taken only after the previous acknowledge has cleared. The
  // cycle of reg_ack is excluded because reg_req is still held for the access
  // just completed.
  assign cfg_accept = ~cfg_request & reg_req & ~reg_ack & ~acknowledge_at_cfg & core_active_at_cfg;
  assign cfg_complete = cfg_request & acknowledge_at_cfg;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= cfg_complete;
      if (cfg_accept)
        cfg_request <= 1'b1;
      else if (cfg_complete || !core_active_at_cfg)
        cfg_request <= 1'b0;
    end
  end

  // Load the held request with the handshake
  always_ff @(posedge cfg_clk) begin
    if (cfg_accept) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Load the read data with the acknowledge. A completion in a reset cycle
  // gives no acknowledge, so it must not change the read data either.
  always_ff @(posedge cfg_clk) begin
    if (cfg_complete && !cfg_rst)
      reg_rdata <= held_rdata;
  end

  assign cmd_we = held_we;
  assign cmd_addr = held_addr;
  assign cmd_wdata = held_wdata;

  // Core side handshake
  logic core_serving;
  logic request_seen_low;
  logic core_start;

  // After a core reset the request must be seen low once before it is served,
  // so a request left over from before the reset is never taken.
  assign core_start = request_at_core & request_seen_low & cfg_active_at_core & core_active
                    & ~core_serving & ~core_acknowledge;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_valid <= 1'b0;
      core_serving <= 1'b0;
      core_acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      cmd_valid <= core_start;
      if (!request_at_core)
        request_seen_low <= 1'b1;
      if (core_start)
        core_serving <= 1'b1;
      else if (cmd_done)
        core_serving <= 1'b0;
      if (core_serving && cmd_done)
        core_acknowledge <= 1'b1;
      else if (!request_at_core)
        core_acknowledge <= 1'b0;
    end
  end

  // Hold the read data for the configuration side
  always_ff @(posedge clk) begin
    if (core_serving && cmd_done)
      held_rdata <= cmd_rdata;
  end

endmodule
