// Corydon-NLE top-level testbench

`timescale 1ns/1ps

module corydon_nle_tb;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_DROPPED = 16'h0003;
  localparam logic [15:0] ADDR_LAST_BURST = 16'h0004;
  localparam logic [15:0] ADDR_EST_POWER_LO = 16'h0005;
  localparam logic [15:0] ADDR_EST_POWER_HI = 16'h0006;
  localparam logic [15:0] ADDR_RES_POWER_LO = 16'h0007;
  localparam logic [15:0] ADDR_RES_POWER_HI = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4E4C0104;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_ACCUMULATE = 32'h2;

  localparam int STATUS_ARMED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_CONFLICT = 2;
  localparam int STATUS_OVERRUN = 3;
  localparam int STATUS_EST_SAT = 4;
  localparam int STATUS_ACC_SAT = 5;

  localparam int TERMS = nle_ref_pkg::TERMS;
  localparam int PERIOD_CYCLES = 128;
  localparam int DISABLED_OFFSET = -64;
  localparam int LATENCY_TOLERANCE = 16;
  localparam int REG_TIMEOUT_CYCLES = 200;
  localparam int MAX_ERRORS = 30;
  localparam int ACC_LIMIT = 2097151;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam real RESET_MIN_NS = 20.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_last = 1'b0;
  logic [159:0] ing_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic done;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  corydon_nle dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .ing_valid (ing_valid),
    .ing_last  (ing_last),
    .ing_data  (ing_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .done      (done),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run control
  string test_name = "random";
  int seed = 1;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  int error_count = 0;
  real watchdog_ns = 2.0e6;
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  real clk_skew_ns = 0.1;
  real cfg_skew_ns = 0.5;
  bit monitors_on = 1'b0;
  bit quiet_idle = 1'b0;

  // Cycle counters
  longint clk_cycle = 0;
  int core_reset_age = 0;
  int cfg_reset_age = 0;
  int cfg_reset_since = 1000;

  // Expected core state
  logic [31:0] ctrl_value = '0;
  int sequence_number = 0;
  int dropped_count = 0;
  bit conflict_flag = 1'b0;
  bit overrun_flag = 1'b0;
  bit last_est_sat = 1'b0;
  bit last_acc_sat = 1'b0;
  longint last_est_power = 0;
  longint last_res_power = 0;
  int last_symbols = 0;
  int last_sequence = 0;
  bit acc_known = 1'b0;

  // Expected result records, by sequence number
  bit record_pending [256];
  logic [53:0] record_payload [256][3];
  logic [53:0] record_care [256];
  int records_received = 0;

  // Result link monitor state
  int link_next_index = 0;
  int link_sequence = 0;
  logic [53:0] link_payload [3];
  bit link_held = 1'b0;
  logic [63:0] link_held_data = '0;
  int replace_window = 0;
  int done_count = 0;
  longint done_cycle = 0;
  bit done_previous = 1'b0;

  // Register port monitor state
  bit rdata_seen = 1'b0;
  logic [31:0] rdata_held = '0;
  int reg_ack_count = 0;

  // Result link stall control: 0 always ready, 1 random, 2 held low, 3 driven by the test
  int ready_mode = 0;
  int ready_percent = 100;

  // Reporting
  function automatic void fail(string message);
    error_count++;
    $display("FAIL [%0s seed %0d] cycle %0d (%0.3f ns): %0s", test_name, seed, clk_cycle, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("Too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    error_count++;
    $display("FAIL [%0s seed %0d] cycle %0d (%0.3f ns): %0s", test_name, seed, clk_cycle, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void progress(string message);
    $display("[%0s] %0.1f ns: %0s", test_name, $realtime, message);
  endfunction

  // Random numbers, xorshift with the seed mixed in
  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic logic [31:0] random32();
    longint unsigned value;
    value = next_random();
    return value[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [159:0] random_beat();
    return {random32(), random32(), random32(), random32(), random32()};
  endfunction

  // Core clock from +period_ns
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk_skew_ns = (period_ps / 8) / 1000.0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Start cfg_clk at a phase that follows the seed
  initial begin
    int phase_seed;
    int phase_ps;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    phase_ps = 100 + (phase_seed * 1237) % 4800;
    #(phase_ps / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    clk_cycle = clk_cycle + 1;

  // Stop a run that hangs
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        fatal($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    end
  end

  // Drive just after a rising edge, sample at the falling edge
  task automatic clk_step();
    @(posedge clk);
    #(clk_skew_ns);
  endtask

  task automatic clk_steps(int count);
    repeat (count) clk_step();
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    #(cfg_skew_ns);
  endtask

  task automatic cfg_steps(int count);
    repeat (count) cfg_step();
  endtask

  // Result record payloads
  function automatic logic [53:0] header_payload(int symbols, bit est_sat, bit acc_sat, bit conflict, bit overrun);
    logic [53:0] payload;
    payload = '0;
    payload[10:0] = symbols[10:0];
    payload[16] = est_sat;
    payload[17] = acc_sat;
    payload[18] = conflict;
    payload[19] = overrun;
    return payload;
  endfunction

  function automatic void check_record(int record_number);
    if (!record_pending[record_number]) begin
      fail($sformatf("result record with sequence %0d was not expected", record_number));
      return;
    end
    record_pending[record_number] = 1'b0;
    records_received++;
    if ((link_payload[0] & record_care[record_number]) !==
        (record_payload[record_number][0] & record_care[record_number]))
      fail($sformatf("record %0d beat 0 payload %h, expected %h (mask %h)", record_number,
                     link_payload[0], record_payload[record_number][0], record_care[record_number]));
    if (link_payload[1] !== record_payload[record_number][1])
      fail($sformatf("record %0d estimate power %0d, expected %0d", record_number,
                     link_payload[1], record_payload[record_number][1]));
    if (link_payload[2] !== record_payload[record_number][2])
      fail($sformatf("record %0d residual power %0d, expected %0d", record_number,
                     link_payload[2], record_payload[record_number][2]));
  endfunction

  // Result link and done monitor
  always @(negedge clk) begin : link_monitor
    int index;
    int record_number;

    if (!rst_n)
      core_reset_age = core_reset_age + 1;
    else
      core_reset_age = 0;

    // rst_n reaches the outputs through its synchronizer within 3 cycles
    if (core_reset_age > 0) begin
      link_next_index = 0;
      link_held = 1'b0;
      replace_window = 0;
      if (core_reset_age >= 4 && monitors_on) begin
        if (res_valid !== 1'b0)
          fail("res_valid is not low 3 cycles into rst_n");
        if (done !== 1'b0)
          fail("done is not low 3 cycles into rst_n");
      end
      done_previous = 1'b0;
    end else if (monitors_on) begin
      if ($isunknown(res_valid) || $isunknown(done))
        fail("res_valid or done is unknown");

      // Check the held beat
      if (replace_window > 0)
        replace_window--;
      if (done)
        replace_window = 3;
      if (link_held) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while the beat was not accepted");
        else if (res_data !== link_held_data) begin
          if (!(replace_window > 0 && link_held_data[63:62] == 2'd0 && res_data[63:62] == 2'd0))
            fail($sformatf("res_data changed from %h to %h while the beat was not accepted",
                           link_held_data, res_data));
        end
      end

      // Count done pulses
      if (done === 1'b1) begin
        if (done_previous)
          fail("done is high for more than one cycle");
        done_count++;
        done_cycle = clk_cycle;
      end
      done_previous = done;

      // Take a beat
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        index = int'(res_data[63:62]);
        record_number = int'(res_data[61:54]);
        if (index != link_next_index) begin
          fail($sformatf("result beat index %0d, expected %0d (data %h)", index, link_next_index, res_data));
          link_next_index = 0;
        end else begin
          if (index == 0)
            link_sequence = record_number;
          else if (record_number != link_sequence)
            fail($sformatf("result beat %0d has sequence %0d inside record %0d", index, record_number,
                           link_sequence));
          link_payload[index] = res_data[53:0];
          if (index == 2) begin
            check_record(link_sequence);
            link_next_index = 0;
          end else
            link_next_index = index + 1;
        end
        link_held = 1'b0;
      end else begin
        link_held = res_valid === 1'b1;
        link_held_data = res_data;
      end
    end
  end

  // Drive res_ready by mode
  always @(posedge clk) begin
    #(clk_skew_ns);
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = random_percent(ready_percent);
      2: res_ready = 1'b0;
      default: ;
    endcase
  end

  // Register port monitor
  always @(negedge cfg_clk) begin : port_monitor
    if (!cfg_rst_n) begin
      cfg_reset_age = cfg_reset_age + 1;
      cfg_reset_since = 0;
    end else begin
      cfg_reset_age = 0;
      cfg_reset_since = cfg_reset_since + 1;
    end

    if (monitors_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1) begin
        reg_ack_count++;
        if (cfg_reset_age > 4)
          fail("reg_ack is high during cfg_rst_n");
        else if (reg_req !== 1'b1 && cfg_reset_since > 4 && cfg_reset_age == 0)
          fail("reg_ack without a request");
        rdata_held = reg_rdata;
        rdata_seen = 1'b1;
      end else if (rdata_seen && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed from %h to %h without an acknowledge", rdata_held, reg_rdata));
        rdata_held = reg_rdata;
      end
    end
  end

  // Register requester, the only driver of the register port. A test posts a
  // transfer and waits for it. The request is held until reg_ack. Only
  // cfg_rst_n abandons it, because the requester keeps its request across rst_n.
  bit reg_posted = 1'b0;
  bit reg_post_write = 1'b0;
  logic [15:0] reg_post_address = '0;
  logic [31:0] reg_post_data = '0;
  logic [31:0] reg_post_result = '0;
  bit reg_post_acknowledged = 1'b0;
  int reg_raised_count = 0;
  longint reg_raised_cycle = 0;
  longint reg_ack_cycle = 0;

  task automatic reg_idle();
    reg_req = 1'b0;
    if (quiet_idle) begin
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end else begin
      reg_we = random32() & 1;
      reg_addr = random32();
      reg_wdata = random32();
    end
  endtask

  initial begin : register_requester
    bit raised;
    int waited;
    raised = 1'b0;
    reg_idle();
    forever begin
      wait (reg_posted);
      if (!raised)
        cfg_step();
      reg_req = 1'b1;
      reg_we = reg_post_write;
      reg_addr = reg_post_address;
      reg_wdata = reg_post_write || quiet_idle ? reg_post_data : random32();
      reg_raised_count++;
      reg_raised_cycle = clk_cycle;
      reg_post_acknowledged = 1'b0;
      reg_post_result = '0;
      waited = 0;
      forever begin
        @(negedge cfg_clk);
        if (cfg_rst_n !== 1'b1)
          break;
        if (reg_ack === 1'b1) begin
          reg_post_result = reg_rdata;
          reg_post_acknowledged = 1'b1;
          reg_ack_cycle = clk_cycle;
          break;
        end
        waited++;
        if (waited > REG_TIMEOUT_CYCLES)
          fatal($sformatf("no reg_ack for %0s of address %h", reg_post_write ? "write" : "read", reg_post_address));
      end
      reg_posted = 1'b0;

      // The next request may follow in the cycle after reg_ack
      cfg_step();
      raised = reg_post_acknowledged && reg_posted && random_percent(60);
      if (!raised)
        reg_idle();
    end
  end

  task automatic reg_post(input bit write, input logic [15:0] address, input logic [31:0] data);
    wait (!reg_posted);
    reg_post_write = write;
    reg_post_address = address;
    reg_post_data = data;
    reg_posted = 1'b1;
  endtask

  task automatic reg_collect(output logic [31:0] read_data, output bit acknowledged);
    wait (!reg_posted);
    read_data = reg_post_result;
    acknowledged = reg_post_acknowledged;
  endtask

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acknowledged);
    reg_post(write, address, data);
    reg_collect(read_data, acknowledged);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    reg_transfer(1'b1, address, data, unused, acknowledged);
    if (!acknowledged)
      fail($sformatf("write of %h abandoned", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_transfer(1'b0, address, '0, data, acknowledged);
    if (!acknowledged)
      fail($sformatf("read of %h abandoned", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%0s (address %h) reads %h, expected %h", name, address, value, expected));
  endtask

  // Ingress sender, the only driver of the ingress. Beats come from the
  // model's beat array, or are random noise for beats that must be dropped.
  bit ingress_posted = 1'b0;
  int ingress_post_first = 0;
  int ingress_post_count = 0;
  bit ingress_post_last = 1'b0;
  bit ingress_post_noise = 1'b0;
  int ingress_post_min_gap = 0;
  int ingress_post_max_gap = 0;
  bit ingress_abort = 1'b0;
  int beats_driven = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;

  task automatic ingress_idle();
    ing_valid = 1'b0;
    if (quiet_idle) begin
      ing_last = 1'b0;
      ing_data = '0;
    end else begin
      ing_last = random32() & 1;
      ing_data = random_beat();
    end
  endtask

  initial begin : ingress_sender
    int gap;
    int index;
    ingress_idle();
    forever begin
      wait (ingress_posted);
      for (int i = 0; i < ingress_post_count && !ingress_abort; i++) begin
        if (i > 0) begin
          gap = random_range(ingress_post_min_gap, ingress_post_max_gap);
          for (int g = 0; g < gap && !ingress_abort; g++) begin
            clk_step();
            ingress_idle();
          end
        end
        if (!ingress_abort) begin
          clk_step();
          ing_valid = 1'b1;
          index = ingress_post_first + i;
          if (ingress_post_noise || index >= nle_ref_pkg::MAX_BEATS) begin
            ing_data = random_beat();
            ing_last = ingress_post_noise ? random32() & 1 : ingress_post_last && i == ingress_post_count - 1;
          end else begin
            ing_data = nle_ref_pkg::beats[index];
            ing_last = ingress_post_last && i == ingress_post_count - 1;
          end
          beats_driven++;
          if (i == 0)
            first_beat_cycle = clk_cycle;
          last_beat_cycle = clk_cycle;
        end
      end
      clk_step();
      ingress_idle();
      ingress_posted = 1'b0;
    end
  end

  task automatic ingress_post(int first, int count, bit last_on_final, bit noise, int min_gap, int max_gap);
    wait (!ingress_posted);
    ingress_post_first = first;
    ingress_post_count = count;
    ingress_post_last = last_on_final;
    ingress_post_noise = noise;
    ingress_post_min_gap = min_gap;
    ingress_post_max_gap = max_gap;
    ingress_posted = 1'b1;
  endtask

  task automatic ingress_wait();
    wait (!ingress_posted);
  endtask

  task automatic ingress_stop();
    ingress_abort = 1'b1;
    wait (!ingress_posted);
    ingress_abort = 1'b0;
  endtask

  // Send beats that the core must drop and count
  task automatic send_dropped_beats(int count);
    ingress_post(0, count, 1'b0, 1'b1, 0, 0);
    ingress_wait();
    dropped_count = dropped_count + count > 65535 ? 65535 : dropped_count + count;
  endtask

  // Reference model, run in one place
  bit model_posted = 1'b0;
  bit model_accumulate = 1'b0;

  initial begin : reference_model
    forever begin
      wait (model_posted);
      nle_ref_pkg::run_burst(model_accumulate);
      model_posted = 1'b0;
    end
  end

  task automatic model_run(int beats, bit accumulate);
    nle_ref_pkg::beat_count = beats;
    model_accumulate = accumulate;
    model_posted = 1'b1;
    wait (!model_posted);
  endtask

  // Window words
  function automatic logic [15:0] coef_address(int t, int p);
    return 16'h1000 + 16'(2 * t + p);
  endfunction

  function automatic logic [15:0] acc_address(int t, int p, int c);
    return 16'h2000 + 16'(4 * t + 2 * p + c);
  endfunction

  function automatic logic [15:0] sched_address(int t);
    return 16'h3000 + 16'(t);
  endfunction

  function automatic logic [31:0] coef_readback(int re, int im);
    logic [9:0] re_bits;
    logic [9:0] im_bits;
    re_bits = re[9:0];
    im_bits = im[9:0];
    return {{6{im_bits[9]}}, im_bits, {6{re_bits[9]}}, re_bits};
  endfunction

  function automatic logic [31:0] sched_readback(int m, int n);
    logic [6:0] m_bits;
    logic [6:0] n_bits;
    m_bits = m[6:0];
    n_bits = n[6:0];
    return {17'b0, n_bits, 1'b0, m_bits};
  endfunction

  // Fill the unused bits of a write with noise
  function automatic logic [31:0] with_noise(logic [31:0] word, logic [31:0] used);
    if (quiet_idle)
      return word & used;
    return (word & used) | (random32() & ~used);
  endfunction

  task automatic write_coef(int t, int p, int re, int im);
    reg_write(coef_address(t, p), with_noise({6'b0, im[9:0], 6'b0, re[9:0]}, 32'h03FF03FF));
    nle_ref_pkg::coef_re[t][p] = re;
    nle_ref_pkg::coef_im[t][p] = im;
  endtask

  task automatic write_acc(int t, int p, int re, int im);
    reg_write(acc_address(t, p, 0), with_noise(re, 32'h003FFFFF));
    reg_write(acc_address(t, p, 1), with_noise(im, 32'h003FFFFF));
    nle_ref_pkg::acc_re[t][p] = re;
    nle_ref_pkg::acc_im[t][p] = im;
  endtask

  task automatic write_sched(int t, int m, int n);
    reg_write(sched_address(t), with_noise({17'b0, n[6:0], 1'b0, m[6:0]}, 32'h00007F7F));
    nle_ref_pkg::sched_m[t] = m;
    nle_ref_pkg::sched_n[t] = n;
  endtask

  task automatic check_coef(int t, int p);
    reg_expect(coef_address(t, p), coef_readback(nle_ref_pkg::coef_re[t][p], nle_ref_pkg::coef_im[t][p]),
               $sformatf("COEF term %0d pol %0d", t, p));
  endtask

  task automatic check_acc(int t, int p);
    reg_expect(acc_address(t, p, 0), nle_ref_pkg::acc_re[t][p], $sformatf("ACC term %0d pol %0d re", t, p));
    reg_expect(acc_address(t, p, 1), nle_ref_pkg::acc_im[t][p], $sformatf("ACC term %0d pol %0d im", t, p));
  endtask

  task automatic check_sched(int t);
    reg_expect(sched_address(t), sched_readback(nle_ref_pkg::sched_m[t], nle_ref_pkg::sched_n[t]),
               $sformatf("SCHED term %0d", t));
  endtask

  task automatic check_all_acc();
    int errors_before;
    errors_before = error_count;
    for (int t = 0; t < TERMS; t++)
      for (int p = 0; p < 2; p++)
        check_acc(t, p);
    progress($sformatf("compared all 1024 ACC words with the model, %0d mismatches", error_count - errors_before));
  endtask

  task automatic check_acc_sample(int count);
    for (int i = 0; i < count; i++)
      check_acc(random_range(0, TERMS - 1), random_range(0, 1));
  endtask

  // Pick an index pair: in range, near the window edge, wide or disabled
  task automatic random_pair(output int m, output int n);
    int kind;
    kind = random_range(0, 99);
    if (kind < 45) begin
      m = random_range(-31, 31);
      n = random_range(-31, 31);
    end else if (kind < 60) begin
      m = random_range(-8, 8);
      n = random_range(-8, 8);
    end else if (kind < 80) begin
      m = random_percent(50) ? random_range(24, 31) : random_range(-31, -24);
      n = random_percent(50) ? random_range(24, 31) : random_range(-31, -24);
    end else if (kind < 92) begin
      m = random_range(-64, 63);
      n = random_range(-64, 63);
    end else begin
      m = DISABLED_OFFSET;
      n = random_range(-64, 63);
    end
  endtask

  // Coefficient profiles: 0 small, 1 sparse full range, 2 full range
  task automatic random_coefficient(int profile, output int re, output int im);
    case (profile)
      0: begin
        re = random_range(-3, 3);
        im = random_range(-3, 3);
      end
      1: begin
        if (random_percent(90)) begin
          re = 0;
          im = 0;
        end else begin
          re = random_range(-512, 511);
          im = random_range(-512, 511);
        end
      end
      default: begin
        re = random_range(-512, 511);
        im = random_range(-512, 511);
      end
    endcase
  endtask

  task automatic program_terms(int profile);
    int m;
    int n;
    int re;
    int im;
    for (int t = 0; t < TERMS; t++) begin
      random_pair(m, n);
      write_sched(t, m, n);
      for (int p = 0; p < 2; p++) begin
        random_coefficient(profile, re, im);
        write_coef(t, p, re, im);
      end
    end
    progress($sformatf("programmed SCHED and COEF for all %0d terms, coefficient profile %0d", TERMS, profile));
  endtask

  task automatic reprogram_some_terms(int count, int profile);
    int t;
    int m;
    int n;
    int re;
    int im;
    for (int i = 0; i < count; i++) begin
      t = random_range(0, TERMS - 1);
      random_pair(m, n);
      write_sched(t, m, n);
      random_coefficient(profile, re, im);
      write_coef(t, random_range(0, 1), re, im);
    end
  endtask

  // Forget what rst_n clears in the core
  function automatic void core_state_reset();
    ctrl_value = '0;
    sequence_number = 0;
    dropped_count = 0;
    conflict_flag = 1'b0;
    overrun_flag = 1'b0;
    last_est_sat = 1'b0;
    last_acc_sat = 1'b0;
    last_est_power = 0;
    last_res_power = 0;
    last_symbols = 0;
    last_sequence = 0;
    for (int s = 0; s < 256; s++)
      record_pending[s] = 1'b0;
  endfunction

  // Assert rst_n alone, forgetting ACC if a burst was in flight
  task automatic pulse_core_reset(real length_ns, bit burst_in_flight);
    rst_n = 1'b0;
    core_state_reset();
    if (burst_in_flight)
      acc_known = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_state_reset();
  endtask

  task automatic pulse_cfg_reset(real length_ns);
    cfg_rst_n = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(real length_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_state_reset();
    #(length_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_state_reset();
  endtask

  // Power-up reset of both domains
  task automatic start_up(real length_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_state_reset();
    monitors_on = 1'b1;
    progress($sformatf("both resets released after %0.1f ns", length_ns));
  endtask

  // Burst data
  task automatic random_burst_data(int beats, int error_profile);
    for (int b = 0; b < beats; b++) begin
      nle_ref_pkg::beats[b] = random_beat();
      if (error_profile == 1)
        for (int c = 0; c < 16; c++)
          nle_ref_pkg::beats[b][32 + 8 * c +: 8] = 8'(random_range(-20, 20));
    end
  endtask

  task automatic wait_done(int done_before, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (done_count == done_before) begin
      clk_step();
      waited++;
      if (waited > timeout_cycles)
        fatal($sformatf("no done for %0s within %0d cycles", what, timeout_cycles));
    end
  endtask

  // Arming follows done by two cycles
  task automatic wait_armed();
    while (done_count > 0 && clk_cycle < done_cycle + 4)
      clk_step();
  endtask

  function automatic int expected_latency(int span, int symbols);
    return span + 3 + 40 + (symbols + 1) * PERIOD_CYCLES + 32;
  endfunction

  // Run the model on the beats in place, note what the core must report
  task automatic expect_burst(int beats, logic [53:0] flag_care);
    int s;
    model_run(beats, ctrl_value[1]);
    s = sequence_number % 256;
    record_pending[s] = 1'b1;
    record_payload[s][0] = header_payload(nle_ref_pkg::symbol_count, nle_ref_pkg::estimate_saturated,
                                          nle_ref_pkg::accumulator_saturated, conflict_flag, overrun_flag);
    record_payload[s][1] = 54'(nle_ref_pkg::estimate_power);
    record_payload[s][2] = 54'(nle_ref_pkg::residual_power);
    record_care[s] = flag_care;
  endtask

  // Take the model's results as the register values after done
  function automatic void retire_burst();
    last_est_sat = nle_ref_pkg::estimate_saturated;
    last_acc_sat = nle_ref_pkg::accumulator_saturated;
    last_est_power = nle_ref_pkg::estimate_power;
    last_res_power = nle_ref_pkg::residual_power;
    last_symbols = nle_ref_pkg::symbol_count;
    last_sequence = sequence_number % 256;
    sequence_number++;
    acc_known = 1'b1;
  endfunction

  // Send one burst from the model's beat array and wait for done
  task automatic run_burst(int beats, int max_gap, bit last_on_final);
    int done_before;
    int latency;
    int expected;
    if (!acc_known && ctrl_value[1])
      fatal("bench error: burst with ACCUMULATE while ACC is unknown");
    expect_burst(beats, '1);
    wait_armed();
    done_before = done_count;
    ingress_post(0, beats, last_on_final, 1'b0, 0, max_gap);
    ingress_wait();
    wait_done(done_before, expected_latency(beats * (max_gap + 1), 4 * beats) + 500, "a burst");
    latency = int'(done_cycle - first_beat_cycle);
    expected = expected_latency(int'(last_beat_cycle - first_beat_cycle) + 1, 4 * beats);
    if (latency > expected + LATENCY_TOLERANCE || latency < expected - LATENCY_TOLERANCE)
      fail($sformatf("burst of %0d beats took %0d cycles from first beat to done, the specification gives %0d",
                     beats, latency, expected));
    retire_burst();
    progress($sformatf("burst %0d: %0d beats, accumulate %0d, %0d cycles to done, powers %0d and %0d, saturation %0d/%0d",
                       sequence_number - 1, beats, ctrl_value[1], latency, last_est_power, last_res_power,
                       last_est_sat, last_acc_sat));
  endtask

  function automatic logic [31:0] expected_status();
    logic [31:0] status;
    status = '0;
    status[STATUS_ARMED] = ctrl_value[0];
    status[STATUS_CONFLICT] = conflict_flag;
    status[STATUS_OVERRUN] = overrun_flag;
    status[STATUS_EST_SAT] = last_est_sat;
    status[STATUS_ACC_SAT] = last_acc_sat;
    return status;
  endfunction

  task automatic check_result_registers();
    reg_expect(ADDR_LAST_BURST, {8'b0, 8'(last_sequence), 5'b0, 11'(last_symbols)}, "LAST_BURST");
    reg_expect(ADDR_EST_POWER_LO, last_est_power[31:0], "EST_POWER_LO");
    reg_expect(ADDR_EST_POWER_HI, {24'b0, last_est_power[39:32]}, "EST_POWER_HI");
    reg_expect(ADDR_RES_POWER_LO, last_res_power[31:0], "RES_POWER_LO");
    reg_expect(ADDR_RES_POWER_HI, {24'b0, last_res_power[39:32]}, "RES_POWER_HI");
    reg_expect(ADDR_STATUS, expected_status(), "STATUS");
  endtask

  task automatic write_ctrl(logic [31:0] value);
    reg_write(ADDR_CTRL, with_noise(value, 32'h3));
    ctrl_value = value & 32'h3;
  endtask

  task automatic wait_records(int timeout_cycles);
    int waited;
    bit pending;
    waited = 0;
    forever begin
      pending = 1'b0;
      for (int s = 0; s < 256; s++)
        pending |= record_pending[s];
      if (!pending)
        break;
      clk_step();
      waited++;
      if (waited > timeout_cycles) begin
        for (int s = 0; s < 256; s++)
          if (record_pending[s])
            fail($sformatf("record with sequence %0d never arrived", s));
        for (int s = 0; s < 256; s++)
          record_pending[s] = 1'b0;
        break;
      end
    end
  endtask

  task automatic clear_status_flags();
    reg_write(ADDR_STATUS, 32'h0000000C);
    conflict_flag = 1'b0;
    overrun_flag = 1'b0;
  endtask

  task automatic standard_start(int profile);
    start_up(50.0);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    program_terms(profile);
    write_ctrl(CTRL_ENABLE);
  endtask

  // Test: hand-worked cases from tests/cases
  logic [31:0] case_words [0:511];

  task automatic test_cases();
    string names [4];
    bit used [TERMS];
    names[0] = "identity";
    names[1] = "ties";
    names[2] = "window";
    names[3] = "saturation";

    start_up(50.0);
    progress("disabling every term");
    for (int t = 0; t < TERMS; t++) begin
      used[t] = 1'b0;
      write_sched(t, DISABLED_OFFSET, 0);
      write_coef(t, 0, 0, 0);
      write_coef(t, 1, 0, 0);
      for (int p = 0; p < 2; p++) begin
        nle_ref_pkg::acc_re[t][p] = 0;
        nle_ref_pkg::acc_im[t][p] = 0;
      end
    end
    write_ctrl(CTRL_ENABLE);
    acc_known = 1'b0;

    foreach (names[c]) begin
      int beats;
      int accumulate;
      int term_entries;
      int symbol_entries;
      int acc_entries;
      int errors_before;
      longint hand_est_power;
      longint hand_res_power;

      errors_before = error_count;
      for (int i = 0; i < 512; i++)
        case_words[i] = '0;
      $readmemh({"tests/cases/", names[c], ".hex"}, case_words);
      beats = case_words[0];
      accumulate = case_words[1];
      term_entries = case_words[2];
      symbol_entries = case_words[3];
      acc_entries = case_words[4];
      if (beats < 1 || beats > 9)
        fatal($sformatf("case file tests/cases/%0s.hex is missing or unreadable", names[c]));
      progress($sformatf("case %0s: %0d beats, %0d terms, accumulate %0d", names[c], beats, term_entries, accumulate));

      // Return the terms of earlier cases to zero
      for (int t = 0; t < TERMS; t++)
        if (used[t]) begin
          write_sched(t, DISABLED_OFFSET, 0);
          write_coef(t, 0, 0, 0);
          write_coef(t, 1, 0, 0);
          if (accumulate != 0) begin
            write_acc(t, 0, 0, 0);
            write_acc(t, 1, 0, 0);
          end
          used[t] = 1'b0;
        end
      if (accumulate != 0 && !acc_known)
        fatal("a case with accumulate needs a case without it first");

      // Program the case's terms
      for (int e = 0; e < term_entries; e++) begin
        int t;
        logic [31:0] sched;
        logic [31:0] coef_x;
        logic [31:0] coef_y;
        t = case_words[64 + 8 * e];
        sched = case_words[65 + 8 * e];
        coef_x = case_words[66 + 8 * e];
        coef_y = case_words[67 + 8 * e];
        used[t] = 1'b1;
        write_sched(t, int'(signed'(sched[6:0])), int'(signed'(sched[14:8])));
        write_coef(t, 0, int'(signed'(coef_x[9:0])), int'(signed'(coef_x[25:16])));
        write_coef(t, 1, int'(signed'(coef_y[9:0])), int'(signed'(coef_y[25:16])));
        write_acc(t, 0, case_words[68 + 8 * e], case_words[69 + 8 * e]);
        write_acc(t, 1, case_words[70 + 8 * e], case_words[71 + 8 * e]);
      end
      write_ctrl(accumulate != 0 ? CTRL_ENABLE | CTRL_ACCUMULATE : CTRL_ENABLE);

      for (int b = 0; b < beats; b++)
        nle_ref_pkg::beats[b] = {case_words[16 + 5 * b + 4], case_words[16 + 5 * b + 3], case_words[16 + 5 * b + 2],
                                 case_words[16 + 5 * b + 1], case_words[16 + 5 * b]};

      run_burst(beats, 0, 1'b1);

      // Compare the model with the hand values
      hand_est_power = {case_words[6][7:0], case_words[5]};
      hand_res_power = {case_words[8][7:0], case_words[7]};
      if (nle_ref_pkg::estimate_power != hand_est_power || nle_ref_pkg::residual_power != hand_res_power)
        fail($sformatf("model powers %0d and %0d, hand values %0d and %0d", nle_ref_pkg::estimate_power,
                       nle_ref_pkg::residual_power, hand_est_power, hand_res_power));
      if ({nle_ref_pkg::accumulator_saturated, nle_ref_pkg::estimate_saturated} != case_words[9][1:0])
        fail("model saturation flags differ from the hand values");
      for (int e = 0; e < symbol_entries; e++) begin
        int k;
        int p;
        k = case_words[128 + 6 * e];
        p = case_words[129 + 6 * e];
        if (nle_ref_pkg::estimate_re[k][p] != int'(case_words[130 + 6 * e]) ||
            nle_ref_pkg::estimate_im[k][p] != int'(case_words[131 + 6 * e]) ||
            nle_ref_pkg::residual_re[k][p] != int'(case_words[132 + 6 * e]) ||
            nle_ref_pkg::residual_im[k][p] != int'(case_words[133 + 6 * e]))
          fail($sformatf("model symbol %0d pol %0d differs from the hand values", k, p));
      end

      // Compare the model and the core with the hand accumulators
      for (int e = 0; e < acc_entries; e++) begin
        int t;
        int values [4];
        t = case_words[224 + 5 * e];
        for (int i = 0; i < 4; i++)
          values[i] = case_words[225 + 5 * e + i];
        if (nle_ref_pkg::acc_re[t][0] != values[0] || nle_ref_pkg::acc_im[t][0] != values[1] ||
            nle_ref_pkg::acc_re[t][1] != values[2] || nle_ref_pkg::acc_im[t][1] != values[3])
          fail($sformatf("model ACC of term %0d differs from the hand values", t));
        for (int i = 0; i < 4; i++)
          reg_expect(acc_address(t, i / 2, i % 2), values[i], $sformatf("ACC word %0d of term %0d (hand value)", i, t));
      end
      check_result_registers();
      wait_records(2000);
      progress($sformatf("case %0s: %0s", names[c], error_count == errors_before ? "matches" : "MISMATCH"));
    end
    check_all_acc();
  endtask

  // Test: random bursts of 1 to 256 beats
  task automatic test_random();
    int bursts;
    int profile;
    int beats;
    int budget;

    ready_mode = 1;
    ready_percent = 70;
    profile = seed % 3;
    standard_start(profile);
    bursts = 8;
    budget = 600;
    for (int i = 0; i < bursts; i++) begin
      int kind;
      bit accumulate;
      kind = random_range(0, 99);
      if (i == 3)
        beats = random_range(129, 256);
      else if (kind < 55)
        beats = random_range(1, 8);
      else
        beats = random_range(9, 48);
      if (beats > budget)
        beats = budget > 0 ? budget : 1;
      budget -= beats;
      accumulate = acc_known && random_percent(50);
      if (i > 0 && random_percent(50))
        reprogram_some_terms(8, random_range(0, 2));
      if (accumulate && random_percent(50)) begin
        for (int j = 0; j < 4; j++)
          write_acc(random_range(0, TERMS - 1), random_range(0, 1), random_range(-ACC_LIMIT - 1, ACC_LIMIT),
                    random_range(-ACC_LIMIT - 1, ACC_LIMIT));
      end
      write_ctrl(accumulate ? CTRL_ENABLE | CTRL_ACCUMULATE : CTRL_ENABLE);
      random_burst_data(beats, random_range(0, 1));
      run_burst(beats, random_percent(30) ? 3 : 0, beats == 256 ? random_percent(50) : 1'b1);
      check_result_registers();
      if (i % 2 == 1 || i == bursts - 1)
        check_all_acc();
      else
        check_acc_sample(48);
      wait_records(5000);
    end
  endtask

  // Test: every window word of every lane while idle (DR-1)
  task automatic write_all_windows();
    for (int t = 0; t < TERMS; t++) begin
      write_sched(t, random_range(-64, 63), random_range(-64, 63));
      for (int p = 0; p < 2; p++) begin
        write_coef(t, p, random_range(-512, 511), random_range(-512, 511));
        write_acc(t, p, random_range(-ACC_LIMIT - 1, ACC_LIMIT), random_range(-ACC_LIMIT - 1, ACC_LIMIT));
      end
    end
  endtask

  task automatic check_all_windows(string when);
    int errors_before;
    errors_before = error_count;
    for (int t = 0; t < TERMS; t++) begin
      check_sched(t);
      for (int p = 0; p < 2; p++) begin
        check_coef(t, p);
        check_acc(t, p);
      end
    end
    progress($sformatf("DR-1: read back 1792 window words %0s, %0d mismatches", when, error_count - errors_before));
  endtask

  // One word of each window in each lane
  task automatic touch_each_lane(string when);
    for (int lane = 0; lane < 4; lane++) begin
      int t;
      t = 64 * lane + random_range(0, 63);
      write_coef(t, 1, random_range(-512, 511), random_range(-512, 511));
      write_acc(t, 0, random_range(-ACC_LIMIT - 1, ACC_LIMIT), random_range(-ACC_LIMIT - 1, ACC_LIMIT));
      write_sched(t, random_range(-31, 31), random_range(-31, 31));
      check_coef(t, 1);
      check_acc(t, 0);
      check_sched(t);
    end
    progress($sformatf("DR-1: wrote and read back one word of each window in each lane %0s", when));
  endtask

  task automatic test_windows();
    start_up(50.0);
    progress("DR-1: writing every window word right after reset");
    write_all_windows();
    check_all_windows("after reset");

    // Accumulate onto the random contents
    write_ctrl(CTRL_ENABLE | CTRL_ACCUMULATE);
    acc_known = 1'b1;
    random_burst_data(2, 0);
    run_burst(2, 0, 1'b1);
    check_result_registers();
    wait_records(2000);

    progress("DR-1: writing every window word between bursts");
    check_all_windows("after a burst");
    write_all_windows();
    check_all_windows("between bursts");
    random_burst_data(1, 0);
    run_burst(1, 0, 1'b1);
    check_result_registers();
    check_acc_sample(64);
    wait_records(2000);

    // Reset the core alone and go straight to the windows
    clk_steps(random_range(1, 20));
    pulse_core_reset(RESET_MIN_NS, 1'b0);
    touch_each_lane("right after rst_n");
    write_ctrl(CTRL_ENABLE);
    random_burst_data(1, 0);
    run_burst(1, 0, 1'b1);
    check_result_registers();
    touch_each_lane("between bursts");
    wait_records(2000);
  endtask

  // Test: result link stalls and rst_n within a record (DR-2)

  // Accept the beats before the given one, then hold it for a while
  task automatic stall_at_beat(int beat, int hold_cycles);
    int accepted;
    ready_mode = 3;
    accepted = 0;
    clk_step();
    res_ready = beat > 0;
    while (accepted < beat) begin
      @(negedge clk);
      if (res_valid === 1'b1 && res_ready === 1'b1)
        accepted++;
      clk_step();
      res_ready = accepted < beat;
    end
    do
      @(negedge clk);
    while (res_valid !== 1'b1);
    clk_steps(hold_cycles);
    ready_mode = 2;
  endtask

  task automatic test_link();
    standard_start(0);
    ready_mode = 0;

    // Stall each beat of a record
    for (int beat = 0; beat < 3; beat++) begin
      ready_mode = 2;
      random_burst_data(1, 0);
      run_burst(1, 0, 1'b1);
      stall_at_beat(beat, random_range(5, 40));
      progress($sformatf("DR-2: record %0d held at beat %0d", sequence_number - 1, beat));
      ready_mode = 0;
      wait_records(100);
    end

    // Random stalls over a few records
    ready_mode = 1;
    ready_percent = 30;
    for (int i = 0; i < 3; i++) begin
      random_burst_data(random_range(1, 4), 0);
      run_burst(nle_ref_pkg::beat_count, 0, 1'b1);
    end
    wait_records(400);
    progress("DR-2: three records taken with random res_ready");

    // Assert rst_n while the record is held at each beat
    for (int beat = 0; beat < 3; beat++) begin
      ready_mode = 2;
      random_burst_data(1, 0);
      run_burst(1, 0, 1'b1);
      stall_at_beat(beat, random_range(0, 5));
      #(random_range(0, 800) / 1000.0);
      progress($sformatf("DR-2: rst_n while the record is held at beat %0d", beat));
      pulse_core_reset(RESET_MIN_NS, 1'b0);
      ready_mode = 1;
      ready_percent = 50;
      clk_steps(5);
      if (res_valid !== 1'b0)
        fail("res_valid is high after rst_n with no burst");
      write_ctrl(CTRL_ENABLE);
      random_burst_data(1, 0);
      run_burst(1, 0, 1'b1);
      random_burst_data(2, 0);
      run_burst(2, 0, 1'b1);
      wait_records(400);
      check_result_registers();
      progress("DR-2: the next records start at beat 0 with sequence numbers 0 and 1");
    end

    // Link not ready when the next burst ends, beat 0 waiting: the new record replaces it
    ready_mode = 2;
    clk_steps(3);
    random_burst_data(1, 0);
    run_burst(1, 0, 1'b1);
    record_pending[last_sequence] = 1'b0;
    random_burst_data(2, 0);
    overrun_flag = 1'b1;
    run_burst(2, 0, 1'b1);
    check_result_registers();
    ready_mode = 0;
    wait_records(200);
    progress("link not ready at the next done: the waiting record was replaced and carries the overrun bit");
    reg_write(ADDR_STATUS, 32'h8);
    overrun_flag = 1'b0;
    reg_expect(ADDR_STATUS, expected_status(), "STATUS after clearing RESULT_OVERRUN");

    // Link not ready when the next burst ends, beat 0 taken: the engine holds the new record
    begin
      int done_before;
      logic [31:0] status;
      ready_mode = 2;
      random_burst_data(1, 0);
      run_burst(1, 0, 1'b1);
      stall_at_beat(1, 2);
      random_burst_data(1, 0);
      expect_burst(1, '1);
      wait_armed();
      done_before = done_count;
      ingress_post(0, 1, 1'b1, 1'b0, 0, 0);
      ingress_wait();
      clk_steps(expected_latency(1, 4) + 200);
      if (done_count != done_before)
        fail("done came while the previous record was still held at beat 1");
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_ARMED] !== 1'b0 || status[STATUS_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h while a finished burst waits for the link, expected BUSY and not ARMED", status));
      send_dropped_beats(3);
      reg_expect(ADDR_DROPPED, dropped_count, "DROPPED while the record is held");
      ready_mode = 0;
      wait_done(done_before, 400, "the held record");
      retire_burst();
      wait_records(200);
      check_result_registers();
      progress("link not ready with beat 0 taken: the finished burst was held, then sent without overrun");
    end
  endtask

  // Test: register port and DR-3
  task automatic check_register_map();
    logic [31:0] value;
    logic [15:0] unmapped [12];

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after reset");
    reg_expect(ADDR_LAST_BURST, 32'h0, "LAST_BURST after reset");
    for (int a = ADDR_EST_POWER_LO; a <= ADDR_RES_POWER_HI; a++)
      reg_expect(16'(a), 32'h0, "power register after reset");

    // Read-write and read-only fields
    for (int i = 0; i < 4; i++) begin
      value = random32();
      reg_write(ADDR_CTRL, value & 32'hFFFF_FFFE);
      reg_expect(ADDR_CTRL, value & 32'h2, "CTRL");
    end
    write_ctrl(32'h0);
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int a = ADDR_LAST_BURST; a <= ADDR_RES_POWER_HI; a++) begin
      reg_write(16'(a), random32());
      reg_expect(16'(a), 32'h0, "read-only register after a write");
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones");

    // Unmapped addresses read 0 and alias no window
    write_coef(0, 0, 17, -5);
    write_coef(0, 1, -300, 211);
    write_acc(0, 0, 12345, -54321);
    write_sched(0, 3, -4);
    unmapped[0] = 16'h0009;
    unmapped[1] = 16'h0011;
    unmapped[2] = 16'h0FFF;
    unmapped[3] = 16'h1200;
    unmapped[4] = 16'h1FFF;
    unmapped[5] = 16'h2400;
    unmapped[6] = 16'h2FFF;
    unmapped[7] = 16'h3100;
    unmapped[8] = 16'h4000;
    unmapped[9] = 16'h5001;
    unmapped[10] = 16'h9000;
    unmapped[11] = 16'hF000;
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped address %h", unmapped[i]));
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    check_coef(0, 0);
    check_coef(0, 1);
    check_acc(0, 0);
    check_sched(0);
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after unmapped writes");
    progress("register map, read-only fields and unmapped addresses checked");

    // Back-to-back accesses with the request raised in the cycle after reg_ack
    for (int i = 0; i < 16; i++)
      write_coef(i, 0, random_range(-512, 511), random_range(-512, 511));
    for (int i = 0; i < 16; i++)
      check_coef(i, 0);
    progress("back-to-back accesses checked");
  endtask

  // rst_n alone falls in a given cfg_clk cycle of an access (DR-3). Each
  // swept access starts from an idle port, because a request raised right
  // after reg_ack waits for the acknowledge synchronizer to clear and would
  // shift the cycles.
  task automatic access_with_core_reset(bit write, int cycle);
    logic [31:0] value;
    logic [31:0] expected;
    bit acknowledged;
    int raised_before;
    int t;
    int re;
    int im;

    t = random_range(16, TERMS - 1);
    re = random_range(-512, 511);
    im = random_range(-512, 511);
    expected = write ? 32'h0 : coef_readback(nle_ref_pkg::coef_re[t][0], nle_ref_pkg::coef_im[t][0]);
    cfg_steps(4);
    raised_before = reg_raised_count;
    reg_post(write, coef_address(t, 0), {6'b0, im[9:0], 6'b0, re[9:0]});
    wait (reg_raised_count != raised_before);
    repeat (cycle) @(posedge cfg_clk);
    #(random_range(100, 4900) / 1000.0);
    pulse_core_reset(RESET_MIN_NS, 1'b0);
    reg_collect(value, acknowledged);
    if (!acknowledged)
      fail($sformatf("DR-3: access not acknowledged after rst_n in cycle %0d", cycle));
    if (write) begin
      nle_ref_pkg::coef_re[t][0] = re;
      nle_ref_pkg::coef_im[t][0] = im;
      check_coef(t, 0);
    end else if (value !== expected)
      fail($sformatf("DR-3: read with rst_n in cycle %0d returned %h, expected %h", cycle, value, expected));
  endtask

  // cfg_rst_n, alone or with rst_n, falls in a given cfg_clk cycle of an access
  task automatic access_with_cfg_reset(bit write, int cycle, bit both);
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bit acknowledged;
    int raised_before;
    int t;
    int re;
    int im;

    t = random_range(16, TERMS - 1);
    re = random_range(-512, 511);
    im = random_range(-512, 511);
    old_word = coef_readback(nle_ref_pkg::coef_re[t][1], nle_ref_pkg::coef_im[t][1]);
    new_word = coef_readback(re, im);
    cfg_steps(4);
    raised_before = reg_raised_count;
    reg_post(write, coef_address(t, 1), {6'b0, im[9:0], 6'b0, re[9:0]});
    wait (reg_raised_count != raised_before);
    repeat (cycle) @(posedge cfg_clk);
    #(random_range(100, 4900) / 1000.0);
    if (both)
      pulse_both_resets(RESET_MIN_NS);
    else
      pulse_cfg_reset(RESET_MIN_NS);
    reg_collect(value, acknowledged);
    if (acknowledged && !write && value !== old_word)
      fail($sformatf("read acknowledged around cfg_rst_n in cycle %0d returned %h, expected %h", cycle, value,
                     old_word));

    // Access in the first cycle after the reset ends
    reg_read(coef_address(t, 1), value);
    if (write && value === new_word) begin
      nle_ref_pkg::coef_re[t][1] = re;
      nle_ref_pkg::coef_im[t][1] = im;
    end else if (value !== old_word)
      fail($sformatf("word after a %0s abandoned in cycle %0d reads %h, expected %h%0s", write ? "write" : "read",
                     cycle, value, old_word, write ? $sformatf(" or %h", new_word) : ""));
  endtask

  task automatic test_handshake();
    start_up(50.0);
    check_register_map();
    for (int t = 0; t < TERMS; t++)
      for (int p = 0; p < 2; p++)
        write_coef(t, p, random_range(-512, 511), random_range(-512, 511));

    for (int cycle = 0; cycle < 12; cycle++) begin
      access_with_core_reset(1'b0, cycle);
      access_with_core_reset(1'b1, cycle);
    end
    progress("DR-3: rst_n asserted in each cfg_clk cycle of a read and of a write, 12 cycles each");

    for (int cycle = 0; cycle < 12; cycle++) begin
      access_with_cfg_reset(1'b0, cycle, 1'b0);
      access_with_cfg_reset(1'b1, cycle, 1'b0);
    end
    progress("cfg_rst_n asserted in each cfg_clk cycle of a read and of a write");

    for (int cycle = 0; cycle < 12; cycle++) begin
      access_with_cfg_reset(1'b0, cycle, 1'b1);
      access_with_cfg_reset(1'b1, cycle, 1'b1);
    end
    progress("DR-4: both resets at minimum length in each cfg_clk cycle of a read and of a write");

    // The core still runs a burst
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after the resets");
    program_terms(0);
    write_ctrl(CTRL_ENABLE);
    random_burst_data(2, 0);
    run_burst(2, 0, 1'b1);
    check_result_registers();
    wait_records(400);
  endtask

  // Test: each reset alone in mid-traffic, DR-4 and a held request
  task automatic expect_core_cleared(string when);
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("STATUS %0s", when));
    reg_expect(ADDR_CTRL, 32'h0, $sformatf("CTRL %0s", when));
    reg_expect(ADDR_LAST_BURST, 32'h0, $sformatf("LAST_BURST %0s", when));
    reg_expect(ADDR_EST_POWER_LO, 32'h0, $sformatf("EST_POWER_LO %0s", when));
    reg_expect(ADDR_RES_POWER_LO, 32'h0, $sformatf("RES_POWER_LO %0s", when));
  endtask

  task automatic rst_n_alone(int phase);
    int beats;
    int delay_cycles;
    beats = 8;
    write_ctrl(CTRL_ENABLE);
    random_burst_data(beats, 0);
    expect_burst(beats, '1);
    wait_armed();
    ingress_post(0, beats, 1'b1, 1'b0, 0, phase == 0 ? 6 : 0);
    case (phase)
      0: delay_cycles = random_range(3, 20);
      1: delay_cycles = random_range(100, 2000);
      default: delay_cycles = expected_latency(beats, 4 * beats) + random_range(5, 10);
    endcase
    if (phase == 2)
      ready_mode = 2;
    clk_steps(delay_cycles);
    #(random_range(0, 800) / 1000.0);
    progress($sformatf("rst_n alone during %0s", phase == 0 ? "capture" : phase == 1 ? "the engine run" : "the record"));
    rst_n = 1'b0;
    core_state_reset();
    acc_known = 1'b0;
    ingress_stop();
    clk_steps(3);

    // Beats sent during reset are ignored
    ingress_post(0, 8, 1'b0, 1'b1, 0, 0);
    ingress_wait();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    core_state_reset();
    ready_mode = 1;

    // Access in the first cfg_clk cycle after the reset ends
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after beats sent during rst_n");
    expect_core_cleared("after rst_n");
    send_dropped_beats(5);
    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED for beats before ENABLE");
    write_ctrl(CTRL_ENABLE);
    random_burst_data(2, 0);
    run_burst(2, 0, 1'b1);
    check_result_registers();
    wait_records(400);
  endtask

  task automatic cfg_rst_n_alone();
    int beats;
    int done_before;
    logic [31:0] value;
    bit acknowledged;
    beats = 4;
    random_burst_data(beats, 0);
    expect_burst(beats, '1);
    wait_armed();
    done_before = done_count;
    ingress_post(0, beats, 1'b1, 1'b0, 0, 0);
    ingress_wait();
    clk_steps(200);
    progress("cfg_rst_n alone during the engine run, with a read in flight");
    reg_post(1'b0, ADDR_STATUS, '0);
    cfg_steps(random_range(0, 6));
    #(random_range(0, 4900) / 1000.0);
    pulse_cfg_reset(RESET_MIN_NS);
    reg_collect(value, acknowledged);

    // Access in the first cfg_clk cycle after the reset ends
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h after cfg_rst_n during a burst, expected BUSY", value));
    wait_done(done_before, expected_latency(beats, 4 * beats) + 500, "the burst across cfg_rst_n");
    retire_burst();
    check_result_registers();
    wait_records(400);
    check_acc_sample(32);
  endtask

  // Both resets at minimum length from a state the traffic left behind, then
  // a register access in the first cycle after release (DR-4)
  task automatic both_resets_minimum(int iteration);
    int t;
    int done_before;
    int raised_before;
    logic [31:0] stale;
    logic [31:0] value;
    bit acknowledged;
    bit in_flight;
    real reset_start;

    t = random_range(0, TERMS - 1);
    stale = sched_readback(nle_ref_pkg::sched_m[t], nle_ref_pkg::sched_n[t]);
    in_flight = iteration % 2 == 0;
    done_before = done_count;
    if (in_flight) begin
      write_ctrl(CTRL_ENABLE);
      random_burst_data(random_range(1, 8), 0);
      expect_burst(nle_ref_pkg::beat_count, '1);
      wait_armed();
      done_before = done_count;
      ingress_post(0, nle_ref_pkg::beat_count, 1'b1, 1'b0, 0, random_range(0, 2));
      clk_steps(random_range(0, 1500));
    end
    ready_mode = random_range(0, 2);

    // Leave a register read in flight, then reset both sides together in a given cycle of it
    cfg_steps(4);
    raised_before = reg_raised_count;
    reg_post(1'b0, ADDR_ID, '0);
    wait (reg_raised_count != raised_before);
    repeat (iteration % 12) @(posedge cfg_clk);
    #(random_range(0, 4900) / 1000.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_start = $realtime;
    if (done_count != done_before)
      retire_burst();
    else if (in_flight)
      acc_known = 1'b0;
    core_state_reset();
    ingress_stop();
    reg_collect(value, acknowledged);

    // Raise a stray write for one cycle inside the reset
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #(cfg_skew_ns);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = sched_address(t);
    reg_wdata = ~stale;
    @(posedge cfg_clk);
    #(cfg_skew_ns);
    reg_idle();
    #(reset_start + RESET_MIN_NS - $realtime);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_state_reset();

    // Access in the first cycle after release
    reg_read(sched_address(t), value);
    if (value !== stale)
      fail($sformatf("DR-4: SCHED word %0d reads %h after a request raised inside reset, expected %h", t, value,
                     stale));
    expect_core_cleared("after both resets at minimum length");
    progress($sformatf("DR-4: iteration %0d, both resets held %0.1f ns in cycle %0d of a read, %0s", iteration,
                       RESET_MIN_NS, iteration % 12, in_flight ? "burst in flight" : "engine idle"));
  endtask

  // Reset during held request: rst_n alone falls just after a cfg_clk edge in
  // a given cycle of an access and is held for exactly the minimum length. The
  // requester keeps the same request up, so it must get exactly one reg_ack,
  // which answers that request.
  task automatic reset_during_held_request(bit write, int cycle);
    int t;
    int other;
    int re;
    int im;
    int acks_before;
    int raised_before;
    logic [31:0] value;
    logic [31:0] expected;
    bit acknowledged;

    t = random_range(0, 127);
    other = t + 128;
    re = random_range(-512, 511);
    im = random_range(-512, 511);
    write_coef(other, 0, nle_ref_pkg::coef_re[t][0] ^ 1, nle_ref_pkg::coef_im[t][0]);
    expected = write ? 32'h0 : coef_readback(nle_ref_pkg::coef_re[t][0], nle_ref_pkg::coef_im[t][0]);

    // Answer a different word first, so a stale answer shows. Step off the
    // falling edge so that its reg_ack is already counted.
    check_coef(other, 0);
    #1.0;

    cfg_steps(4);
    acks_before = reg_ack_count;
    raised_before = reg_raised_count;
    reg_post(write, coef_address(t, 0), {6'b0, im[9:0], 6'b0, re[9:0]});
    wait (reg_raised_count != raised_before);
    repeat (cycle) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #0.1;
    rst_n = 1'b0;
    core_state_reset();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    core_state_reset();
    reg_collect(value, acknowledged);
    #1.0;
    if (!acknowledged)
      fail($sformatf("reset during held request, %0s, cycle %0d: no reg_ack", write ? "write" : "read", cycle));
    if (reg_ack_count - acks_before != 1)
      fail($sformatf("reset during held request, %0s, cycle %0d: %0d reg_ack pulses for one request",
                     write ? "write" : "read", cycle, reg_ack_count - acks_before));
    if (value !== expected)
      fail($sformatf("reset during held request, %0s, cycle %0d: reg_rdata %h, expected %h",
                     write ? "write" : "read", cycle, value, expected));
    if (write) begin
      nle_ref_pkg::coef_re[t][0] = re;
      nle_ref_pkg::coef_im[t][0] = im;
    end

    // Idle a while: a second service would show as another reg_ack
    cfg_steps(24);
    if (reg_ack_count - acks_before != 1)
      fail($sformatf("reset during held request, %0s, cycle %0d: %0d reg_ack pulses after the request dropped",
                     write ? "write" : "read", cycle, reg_ack_count - acks_before));
    check_coef(t, 0);
    check_coef(other, 0);
  endtask

  task automatic test_resets();
    int errors_before;

    // Minimum-length reset from power-up, access in the first cycle after it
    start_up(RESET_MIN_NS);
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first access after power-up reset (DR-4)");
    expect_core_cleared("after power-up reset");
    program_terms(2);
    ready_mode = 1;
    ready_percent = 60;

    for (int phase = 0; phase < 3; phase++)
      rst_n_alone(phase);
    cfg_rst_n_alone();

    for (int i = 0; i < 12; i++)
      both_resets_minimum(i);

    errors_before = error_count;
    for (int cycle = 0; cycle < 10; cycle++) begin
      reset_during_held_request(1'b1, cycle);
      reset_during_held_request(1'b0, cycle);
    end
    progress($sformatf("reset during held request: rst_n for %0.1f ns just after each of 10 cfg_clk edges of a write and of a read, %0d errors",
                       RESET_MIN_NS, error_count - errors_before));

    // The block still works after all that
    ready_mode = 1;
    write_ctrl(CTRL_ENABLE);
    random_burst_data(3, 0);
    run_burst(3, 0, 1'b1);
    check_result_registers();
    check_all_acc();
    wait_records(400);
  endtask

  // Test: short and full bursts after a burst of different data (DR-5)
  task automatic test_lengths();
    int lengths [4];
    lengths[0] = 1;
    lengths[1] = 4;
    lengths[2] = 8;
    lengths[3] = 256;
    ready_mode = 1;
    ready_percent = 80;
    start_up(50.0);

    // Terms that reach past both burst ends
    for (int t = 0; t < TERMS; t++) begin
      int m;
      int n;
      case (t % 4)
        0: begin
          m = random_range(-31, 31);
          n = random_range(-31 - (m < 0 ? m : 0), 31 - (m > 0 ? m : 0));
        end
        1: begin
          m = random_range(1, 31);
          n = random_range(0, 31 - m);
        end
        2: begin
          m = random_range(-31, -1);
          n = random_range(-31 - m, 0);
        end
        default: begin
          m = random_range(-31, 31);
          n = random_range(-31, 31);
        end
      endcase
      write_sched(t, m, n);
      write_coef(t, 0, random_range(-6, 6), random_range(-6, 6));
      write_coef(t, 1, random_range(-6, 6), random_range(-6, 6));
    end
    write_ctrl(CTRL_ENABLE);

    foreach (lengths[i]) begin
      random_burst_data(16, 0);
      run_burst(16, 0, 1'b1);
      random_burst_data(lengths[i], 0);
      if (lengths[i] == 256) begin
        int done_before;
        expect_burst(256, '1);
        wait_armed();
        done_before = done_count;
        ingress_post(0, 257, 1'b1, 1'b0, 0, 0);
        ingress_wait();
        dropped_count++;
        wait_done(done_before, expected_latency(256, 1024) + 500, "the 256-beat burst");
        retire_burst();
        reg_expect(ADDR_DROPPED, dropped_count, "DROPPED after a 257th beat with ing_last");
        progress("257 beats with ing_last on the last: 256 taken, the 257th dropped and counted");
      end else
        run_burst(lengths[i], 0, 1'b1);
      check_result_registers();
      check_all_acc();
      wait_records(400);
      progress($sformatf("DR-5: burst of %0d beats after a burst of different data checked", lengths[i]));
    end
  endtask

  // Test: estimate and accumulator saturation over several bursts (DR-9)

  // Constant full-scale symbols: x = 3+3j, y = 3-3j, error X 127+127j, Y -128+127j
  task automatic full_scale_data(int beats);
    for (int b = 0; b < beats; b++)
      nle_ref_pkg::beats[b] = {{4{32'h7F807F7F}}, 32'hD5D5D5D5};
  endtask

  task automatic test_saturation();
    ready_mode = 0;
    start_up(50.0);

    // Every term in range, term 0 saturates the estimate in both polarizations
    for (int t = 0; t < TERMS; t++) begin
      write_sched(t, random_range(-3, 3), random_range(-3, 3));
      write_coef(t, 0, 0, 0);
      write_coef(t, 1, 0, 0);
    end
    write_sched(0, 0, 0);
    write_coef(0, 0, -512, 0);
    write_coef(0, 1, 511, 0);
    write_sched(255, 30, -30);
    write_coef(255, 0, 1, 1);

    // The first burst overwrites, the second accumulates past both limits
    write_ctrl(CTRL_ENABLE);
    full_scale_data(160);
    run_burst(160, 0, 1'b1);
    check_result_registers();
    if (!last_est_sat || last_acc_sat)
      fail("bench error: the first full-scale burst should saturate only the estimate");
    write_ctrl(CTRL_ENABLE | CTRL_ACCUMULATE);
    full_scale_data(160);
    run_burst(160, 0, 1'b1);
    check_result_registers();
    if (!last_acc_sat)
      fail("bench error: the second full-scale burst should saturate the accumulators");
    reg_expect(acc_address(0, 0, 0), ACC_LIMIT, "ACC term 0 X re at the positive limit");
    reg_expect(acc_address(0, 1, 0), -ACC_LIMIT - 1, "ACC term 0 Y re at the negative limit");
    check_all_acc();
    wait_records(400);
    progress("DR-9: two full-scale bursts of 640 symbols saturate term 0 at +2097151 and -2097152");

    // Come back from the limits
    write_coef(0, 0, 0, 0);
    write_coef(0, 1, 0, 0);
    for (int b = 0; b < 2; b++)
      nle_ref_pkg::beats[b] = {{4{32'h80808080}}, 32'hD5D5D5D5};
    run_burst(2, 0, 1'b1);
    check_result_registers();
    check_acc_sample(32);
    check_acc(0, 0);
    check_acc(0, 1);

    // Near-limit values in the imaginary parts
    for (int t = 0; t < 8; t++) begin
      write_acc(t, 0, random_range(-5, 5), t % 2 ? 2097100 : -2097100);
      write_acc(t, 1, random_range(-5, 5), t % 2 ? -2097100 : 2097100);
    end
    for (int b = 0; b < 2; b++)
      nle_ref_pkg::beats[b] = {{4{32'h7F7F807F}}, 32'h55D555D5};
    run_burst(2, 0, 1'b1);
    check_result_registers();
    for (int t = 0; t < 8; t++) begin
      check_acc(t, 0);
      check_acc(t, 1);
    end
    wait_records(400);
    progress("DR-9: accumulators leave the limits and saturate in the imaginary parts");
  endtask

  // Test: where requests meet

  // Window accesses to every lane while the engine runs, and a burst arriving then
  task automatic windows_while_running();
    int done_before;
    int terms [4];
    logic [31:0] status;

    random_burst_data(12, 0);
    expect_burst(12, '1);
    record_payload[sequence_number % 256][0][18] = 1'b1;
    wait_armed();
    done_before = done_count;
    ingress_post(0, 12, 1'b1, 1'b0, 0, 0);
    ingress_wait();
    clk_steps(60);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ARMED] !== 1'b0)
      fail($sformatf("STATUS %h during a burst, expected BUSY and not ARMED", status));
    for (int lane = 0; lane < 4; lane++) begin
      terms[lane] = 64 * lane + random_range(0, 63);
      reg_write(coef_address(terms[lane], lane % 2), random32());
      reg_write(acc_address(terms[lane], 1, lane % 2), random32());
      reg_write(sched_address(terms[lane]), random32());
      reg_expect(coef_address(terms[lane], 1 - lane % 2), 32'h0, "COEF read while the engine runs");
      reg_expect(acc_address(terms[lane], 0, lane % 2), 32'h0, "ACC read while the engine runs");
      reg_expect(sched_address(terms[lane]), 32'h0, "SCHED read while the engine runs");
    end
    conflict_flag = 1'b1;
    reg_expect(ADDR_STATUS, 32'h2 | 32'h4, "STATUS after window accesses while the engine runs");
    send_dropped_beats(7);
    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED for a burst arriving while the engine runs");
    wait_done(done_before, expected_latency(12, 48) + 500, "the burst with window conflicts");
    retire_burst();
    check_result_registers();
    for (int lane = 0; lane < 4; lane++) begin
      check_coef(terms[lane], lane % 2);
      check_acc(terms[lane], 1);
      check_sched(terms[lane]);
    end
    clear_status_flags();
    reg_expect(ADDR_STATUS, expected_status(), "STATUS after clearing WINDOW_CONFLICT");
    wait_records(400);
    progress("window accesses in each lane while the engine runs: acknowledged without effect, reads 0, flag set");
  endtask

  // CTRL written while the engine runs
  task automatic ctrl_while_running();
    int done_before;
    logic [31:0] status;

    // ACCUMULATE applies from the next burst
    write_ctrl(CTRL_ENABLE);
    random_burst_data(3, 0);
    expect_burst(3, '1);
    wait_armed();
    done_before = done_count;
    ingress_post(0, 3, 1'b1, 1'b0, 0, 0);
    ingress_wait();
    clk_steps(100);
    write_ctrl(CTRL_ENABLE | CTRL_ACCUMULATE);
    reg_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_ACCUMULATE, "CTRL written while the engine runs");
    wait_done(done_before, expected_latency(3, 12) + 500, "the burst with ACCUMULATE set during its run");
    retire_burst();
    random_burst_data(2, 0);
    run_burst(2, 0, 1'b1);
    check_result_registers();
    check_acc_sample(24);
    wait_records(400);
    progress("ACCUMULATE written during a run applied from the next burst");

    // Clearing ENABLE stops the next arming, not the running burst
    random_burst_data(2, 0);
    expect_burst(2, '1);
    wait_armed();
    done_before = done_count;
    ingress_post(0, 2, 1'b1, 1'b0, 0, 0);
    ingress_wait();
    clk_steps(100);
    write_ctrl(32'h0);
    wait_done(done_before, expected_latency(2, 8) + 500, "the burst with ENABLE cleared during its run");
    retire_burst();
    clk_steps(8);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_ARMED] !== 1'b0 || status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h after a burst with ENABLE cleared, expected idle and not armed", status));
    send_dropped_beats(4);
    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED with ENABLE cleared");
    check_result_registers();
    wait_records(400);
    write_ctrl(CTRL_ENABLE);
    progress("ENABLE cleared during a run: the burst completed and the ingress stayed disarmed");
  endtask

  // Window accesses during capture are served
  task automatic windows_during_capture();
    int t;
    int re;
    int im;
    int done_before;
    int driven_before;
    logic [31:0] status;

    t = random_range(0, TERMS - 1);
    re = random_range(-512, 511);
    im = random_range(-512, 511);
    random_burst_data(12, 0);
    wait_armed();
    done_before = done_count;
    driven_before = beats_driven;
    ingress_post(0, 6, 1'b0, 1'b0, 10, 30);
    wait (beats_driven != driven_before);
    write_coef(t, 0, re, im);
    check_sched(t);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_ARMED] !== 1'b1 || status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h in the middle of capture, expected ARMED and not BUSY", status));
    ingress_wait();
    expect_burst(12, '1);
    ingress_post(6, 6, 1'b1, 1'b0, 0, 2);
    ingress_wait();
    wait_done(done_before, expected_latency(200, 48) + 500, "the burst with window accesses during capture");
    retire_burst();
    check_coef(t, 0);
    check_result_registers();
    check_acc_sample(16);
    wait_records(400);
    progress("window write and read during capture served, and the burst used the new coefficient");
  endtask

  // A window write in flight when capture ends completes first; one that
  // arrives after the end is refused as a conflict. Each trial moves the end
  // of capture by one cycle against the access.
  task automatic window_at_capture_end();
    int t;
    int served;
    int refused;
    int done_before;
    int raised_before;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [31:0] status;
    bit acknowledged;

    served = 0;
    refused = 0;
    t = random_range(0, TERMS - 1);
    write_sched(t, DISABLED_OFFSET, 0);
    for (int offset = 0; offset < 16; offset++) begin
      old_word = sched_readback(nle_ref_pkg::sched_m[t], nle_ref_pkg::sched_n[t]);
      new_word = sched_readback(DISABLED_OFFSET, offset + 1);
      random_burst_data(1, 0);
      expect_burst(1, ~(54'd1 << 18));
      wait_armed();
      done_before = done_count;
      raised_before = reg_raised_count;
      reg_post(1'b1, sched_address(t), new_word);
      wait (reg_raised_count != raised_before);
      clk_steps(offset);
      ingress_post(0, 1, 1'b1, 1'b0, 0, 0);
      reg_collect(value, acknowledged);
      ingress_wait();
      wait_done(done_before, expected_latency(1, 4) + 500, "a burst ending against a window write");
      retire_burst();
      reg_read(sched_address(t), value);
      reg_read(ADDR_STATUS, status);
      if (value === new_word && status[STATUS_CONFLICT] === 1'b0) begin
        served++;
        nle_ref_pkg::sched_n[t] = offset + 1;
      end else if (value === old_word && status[STATUS_CONFLICT] === 1'b1) begin
        refused++;
        clear_status_flags();
      end else
        fail($sformatf("window write against the end of capture, offset %0d: SCHED %h (old %h, new %h), STATUS %h",
                       offset, value, old_word, new_word, status));
      wait_records(400);
    end
    if (served == 0 || refused == 0)
      fail($sformatf("window write against the end of capture: %0d served, %0d refused, expected some of each",
                     served, refused));
    progress($sformatf("window write against the end of capture in 16 cycles: %0d served, %0d refused as conflicts",
                       served, refused));
  endtask

  // A DROPPED write lands while beats are dropped every cycle. The count read
  // afterwards is bounded by the beats driven after the request rose and
  // after reg_ack.
  task automatic dropped_write_during_drops();
    int driven_at_raise;
    int driven_at_ack;
    int raised_before;
    logic [31:0] value;
    bit acknowledged;

    write_ctrl(32'h0);
    for (int offset = 0; offset < 8; offset++) begin
      ingress_post(0, 120, 1'b0, 1'b1, 0, 0);
      clk_steps(offset + 2);
      raised_before = reg_raised_count;
      reg_post(1'b1, ADDR_DROPPED, random32());
      wait (reg_raised_count != raised_before);
      driven_at_raise = beats_driven;
      reg_collect(value, acknowledged);
      driven_at_ack = beats_driven;
      ingress_wait();
      reg_read(ADDR_DROPPED, value);
      if (value > beats_driven - driven_at_raise + 3 || value + 3 < beats_driven - driven_at_ack)
        fail($sformatf("DROPPED %0d after a clear among dropped beats, expected %0d to %0d", value,
                       beats_driven - driven_at_raise, beats_driven - driven_at_ack));
    end
    reg_write(ADDR_DROPPED, 32'h0);
    dropped_count = 0;
    write_ctrl(CTRL_ENABLE);
    progress("DROPPED cleared while a beat is dropped in every cycle, 8 offsets");
  endtask

  // RESULT_OVERRUN cleared around the cycle a replaced record sets it again
  task automatic overrun_clear_at_set();
    int done_before;
    int set_first;
    int set_later;
    int set_during;
    longint raise_cycle;
    longint ack_cycle;
    logic [31:0] value;
    logic [31:0] status;
    bit acknowledged;

    set_first = 0;
    set_later = 0;
    set_during = 0;
    for (int offset = 0; offset < 12; offset++) begin
      ready_mode = 2;
      random_burst_data(1, 0);
      run_burst(1, 0, 1'b1);
      record_pending[last_sequence] = 1'b0;
      random_burst_data(1, 0);
      overrun_flag = 1'b1;
      expect_burst(1, '1);
      wait_armed();
      done_before = done_count;
      ingress_post(0, 1, 1'b1, 1'b0, 0, 0);
      ingress_wait();
      clk_steps(expected_latency(1, 4) - 45 + 4 * offset);
      reg_post(1'b1, ADDR_STATUS, 32'h8);
      reg_collect(value, acknowledged);
      raise_cycle = reg_raised_cycle;
      ack_cycle = reg_ack_cycle;
      wait_done(done_before, 500, "the burst that replaces a waiting record");
      retire_burst();
      reg_read(ADDR_STATUS, status);
      if (done_cycle < raise_cycle) begin
        set_first++;
        if (status[STATUS_OVERRUN] !== 1'b0)
          fail($sformatf("RESULT_OVERRUN still set after a clear that followed the overrun (STATUS %h)", status));
      end else if (done_cycle > ack_cycle) begin
        set_later++;
        if (status[STATUS_OVERRUN] !== 1'b1)
          fail($sformatf("RESULT_OVERRUN lost an overrun that followed the clear (STATUS %h)", status));
      end else
        set_during++;
      ready_mode = 0;
      wait_records(400);
      reg_write(ADDR_STATUS, 32'h8);
      overrun_flag = 1'b0;
    end
    progress($sformatf("RESULT_OVERRUN written with 1 around the cycle a replaced record sets it: %0d set before the request, %0d after reg_ack, %0d while the write was in flight",
                       set_first, set_later, set_during));
  endtask

  task automatic test_conflicts();
    ready_mode = 1;
    ready_percent = 80;
    standard_start(0);
    windows_while_running();
    ctrl_while_running();
    windows_during_capture();
    window_at_capture_end();
    dropped_write_during_drops();
    overrun_clear_at_set();
    reg_expect(ADDR_STATUS, expected_status(), "STATUS at the end");
  endtask

  // Test: sustained workload. Bursts follow one another with the link always
  // ready, and the cycles from the last beat to done differ by P per symbol.
  task automatic test_workload();
    int lengths [4];
    longint durations [4];
    int cycles_per_symbol [2];
    quiet_idle = 1'b1;
    ready_mode = 0;
    lengths[0] = 16;
    lengths[1] = 48;
    lengths[2] = 16;
    lengths[3] = 48;
    start_up(50.0);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    program_terms(0);
    write_ctrl(CTRL_ENABLE);
    foreach (lengths[i]) begin
      random_burst_data(lengths[i], 1);
      run_burst(lengths[i], 0, 1'b1);
      durations[i] = done_cycle - last_beat_cycle;
    end
    check_result_registers();
    wait_records(400);
    progress($sformatf("last beat to done: %0d, %0d, %0d and %0d cycles", durations[0], durations[1], durations[2],
                       durations[3]));
    for (int pair = 0; pair < 2; pair++) begin
      longint difference;
      int symbols;
      difference = durations[2 * pair + 1] - durations[2 * pair];
      symbols = 4 * (lengths[2 * pair + 1] - lengths[2 * pair]);
      cycles_per_symbol[pair] = int'(difference / symbols);
      if (difference % symbols != 0)
        fail($sformatf("bursts of %0d and %0d symbols differ by %0d cycles, not a whole number per symbol",
                       4 * lengths[2 * pair], 4 * lengths[2 * pair + 1], difference));
    end
    if (cycles_per_symbol[0] != cycles_per_symbol[1])
      fail("cycles per symbol differ between the two pairs of bursts");
    if (cycles_per_symbol[1] != PERIOD_CYCLES)
      fail($sformatf("%0d cycles per symbol, the specification gives %0d", cycles_per_symbol[1], PERIOD_CYCLES));
    $display("FIGURE symbol_cycles %0d", cycles_per_symbol[1]);
  endtask

  // Run selection
  initial begin
    for (int s = 0; s < 256; s++)
      record_pending[s] = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    void'(next_random());
    #0.001;
    $display("[%0s] seed %0d, clk period %0.3f ns (%0.3f high, %0.3f low), cfg_clk period %0.1f ns", test_name, seed,
             period_ns, clk_high_ns, clk_low_ns, CFG_PERIOD_NS);
    case (test_name)
      "cases": begin
        watchdog_ns = 300.0e3;
        test_cases();
      end
      "random": begin
        watchdog_ns = 1.0e6;
        test_random();
      end
      "windows": begin
        watchdog_ns = 1.0e6;
        test_windows();
      end
      "link": begin
        watchdog_ns = 200.0e3;
        test_link();
      end
      "handshake": begin
        watchdog_ns = 200.0e3;
        test_handshake();
      end
      "resets": begin
        watchdog_ns = 300.0e3;
        test_resets();
      end
      "lengths": begin
        watchdog_ns = 1.0e6;
        test_lengths();
      end
      "saturation": begin
        watchdog_ns = 700.0e3;
        test_saturation();
      end
      "conflicts": begin
        watchdog_ns = 300.0e3;
        test_conflicts();
      end
      "workload": begin
        watchdog_ns = 300.0e3;
        test_workload();
      end
      default:
        fatal($sformatf("unknown test %0s", test_name));
    endcase
    wait_records(2000);
    progress($sformatf("%0d register accesses, %0d records received, %0d errors", reg_raised_count,
                       records_received, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
