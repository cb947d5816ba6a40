// Ingress capture and burst buffers

module nle_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_active,
  input  logic         scan_en,

  input  logic         ing_valid,
  input  logic         ing_last,
  input  logic [159:0] ing_data,

  input  logic         arm,
  output logic         capture_open,
  output logic         burst_end,
  output logic [8:0]   burst_beats,
  output logic [15:0]  dropped,
  input  logic         drop_clear,

  input  logic         dec_rd_en,
  input  logic [7:0]   dec_rd_addr,
  output logic [31:0]  dec_rd_data,
  input  logic         err_rd_en,
  input  logic [7:0]   err_rd_addr,
  output logic [127:0] err_rd_data
);

  // Capture clock gate
  logic capture_clk;

  nle_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_open | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Capture registers at the pins
  logic         pin_valid;
  logic         beat_valid;
  logic         beat_last;
  logic [159:0] beat_data;

  // Keep the pin register free of reset logic, so nothing stands between
  // ing_valid and its flip-flop. A beat taken in the last reset cycle is
  // masked by the core active flag of the register port instead.
  always_ff @(posedge clk) begin
    pin_valid <= ing_valid;
  end

  assign beat_valid = pin_valid & core_active;

  always_ff @(posedge capture_clk) begin
    beat_last <= ing_last;
    beat_data <= ing_data;
  end

  // Capture state
  logic       beat_open;
  logic       wait_rearm;
  logic [7:0] beat_count;
  logic       beat_accept;
  logic       beat_drop;
  logic       burst_done;

  assign beat_accept = beat_valid & beat_open;
  assign beat_drop = beat_valid & ~beat_open;
  assign burst_done = beat_accept & (beat_last | (beat_count == 8'd255));

  // The beat behind the one that ends a burst is already in the capture
  // registers, so beat_open drops with the end and that beat is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_open <= 1'b0;
      beat_open <= 1'b0;
      wait_rearm <= 1'b0;
    end else begin
      capture_open <= arm & ~wait_rearm & ~burst_done;
      beat_open <= capture_open & ~burst_done;
      if (burst_done)
        wait_rearm <= 1'b1;
      else if (!arm)
        wait_rearm <= 1'b0;
    end
  end

  // Count beats and end the burst
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      burst_end <= 1'b0;
      burst_beats <= '0;
    end else begin
      burst_end <= burst_done;
      if (burst_done)
        burst_beats <= {1'b0, beat_count} + 9'd1;
      if (!beat_open || burst_done)
        beat_count <= '0;
      else if (beat_accept)
        beat_count <= beat_count + 8'd1;
    end
  end

  // Count dropped beats
  always_ff @(posedge clk) begin
    if (rst || drop_clear)
      dropped <= '0;
    else if (beat_drop && dropped != 16'hffff)
      dropped <= dropped + 16'd1;
  end

  // Decision and error buffers
  nle_sram_dec u_dec_buffer (
    .clk        (clk),
    .enable     (beat_accept | dec_rd_en),
    .write_en   (beat_accept),
    .addr       (beat_accept ? beat_count : dec_rd_addr),
    .write_data (beat_data[31:0]),
    .read_data  (dec_rd_data)
  );

  nle_sram_err u_err_buffer (
    .clk        (clk),
    .enable     (beat_accept | err_rd_en),
    .write_en   (beat_accept),
    .addr       (beat_accept ? beat_count : err_rd_addr),
    .write_data (beat_data[159:32]),
    .read_data  (err_rd_data)
  );

endmodule
