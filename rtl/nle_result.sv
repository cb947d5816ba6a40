// Result buffer and result link

module nle_result
  import nle_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               record_request,
  output logic               record_taken,
  input  logic [SYM_W-1:0]   record_count,
  input  logic               record_est_sat,
  input  logic               record_acc_sat,
  input  logic [POWER_W-1:0] record_est_power,
  input  logic [POWER_W-1:0] record_res_power,
  input  logic               window_conflict,
  input  logic               result_overrun,
  output logic               overrun_set,

  output logic [SYM_W-1:0]   last_count,
  output logic [7:0]         last_sequence,
  output logic               last_est_sat,
  output logic               last_acc_sat,
  output logic [POWER_W-1:0] last_est_power,
  output logic [POWER_W-1:0] last_res_power,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,
  output logic               done
);

  // Take the record unless a record is partly sent
  logic [1:0] res_beat;
  logic       beat_taken;

  assign beat_taken = res_valid & res_ready;
  assign record_taken = record_request & (~res_valid | ((res_beat == 2'd0) & ~res_ready));
  assign overrun_set = record_taken & res_valid;

  // Hold the record, which also serves the last-burst registers
  logic [7:0] sequence_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
      last_count <= '0;
      last_sequence <= '0;
      last_est_sat <= 1'b0;
      last_acc_sat <= 1'b0;
      last_est_power <= '0;
      last_res_power <= '0;
    end else if (record_taken) begin
      sequence_count <= sequence_count + 8'd1;
      last_count <= record_count;
      last_sequence <= sequence_count;
      last_est_sat <= record_est_sat;
      last_acc_sat <= record_acc_sat;
      last_est_power <= record_est_power;
      last_res_power <= record_res_power;
    end
  end

  // Form the beats
  logic [53:0] first_payload;
  logic [53:0] next_payload;

  assign first_payload = {34'd0, result_overrun | overrun_set, window_conflict, record_acc_sat, record_est_sat,
                          5'd0, record_count};
  assign next_payload = (res_beat == 2'd0) ? {14'd0, last_est_power} : {14'd0, last_res_power};

  // Drive the link
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_beat <= '0;
      res_data <= '0;
      done <= 1'b0;
    end else begin
      done <= record_taken;
      if (record_taken) begin
        res_valid <= 1'b1;
        res_beat <= 2'd0;
        res_data <= {2'd0, sequence_count, first_payload};
      end else if (beat_taken) begin
        if (res_beat == 2'd2) begin
          res_valid <= 1'b0;
          res_beat <= 2'd0;
        end else begin
          res_valid <= 1'b1;
          res_beat <= res_beat + 2'd1;
          res_data <= {res_beat + 2'd1, last_sequence, next_payload};
        end
      end
    end
  end

endmodule
