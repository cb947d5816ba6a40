// Four-state reset check

`timescale 1ns/100fs

module xcheck_tb;

  parameter real CLK_HALF_NS = 0.4445;
  // ID of the release under test: 1.0 and 1.1 read 0x4E4C0104, release 1.2
  // reads 0x4E4C0204 (doc/interface.rst, register map); scripts/xcheck.sh --id
  parameter logic [31:0] ID_VALUE = 32'h4E4C0104;
  localparam real CFG_HALF_NS = 2.5;
  localparam real RESET_NS = 20.0;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int REG_TIMEOUT_CYCLES = 100;
  localparam int DONE_TIMEOUT_CYCLES = 4000;
  localparam int TERMS = 256;
  localparam int BEATS = 4;
  localparam int RECORD_BEATS = 3;
  localparam int MAX_REPORTS = 10;
  localparam real WATCHDOG_NS = 100000.0;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_LAST_BURST = 16'h0004;
  localparam logic [15:0] ADDR_COEF = 16'h1000;
  localparam logic [15:0] ADDR_SCHED = 16'h3000;

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_last = 1'b0;
  logic [159:0] ing_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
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

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;
  always #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  // Failure bookkeeping
  int failures = 0;
  int reports = 0;

  task automatic fail(input string message);
    failures++;
    if (reports < MAX_REPORTS)
      $display("xcheck: ERROR at %0.3f ns: %0s", $realtime, message);
    else if (reports == MAX_REPORTS)
      $display("xcheck: further errors not printed");
    reports++;
  endtask

  // Output checks at the falling edge, half a cycle after the outputs change
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;
  int core_checks = 0;
  int cfg_checks = 0;
  int res_data_checks = 0;
  int reg_rdata_checks = 0;
  int done_pulses = 0;
  int record_beats = 0;

  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      if ($isunknown(done))
        fail("done is unknown");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1) begin
        res_data_checks++;
        if ($isunknown(res_data))
          fail($sformatf("res_data is %h while res_valid is high", res_data));
        if (res_ready === 1'b1)
          record_beats++;
      end
      if (done === 1'b1)
        done_pulses++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_checks++;
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1) begin
        reg_rdata_checks++;
        if ($isunknown(reg_rdata))
          fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
    end
  end

  // Register access, driven and sampled at the falling edge of cfg_clk
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %h after %0d cfg_clk cycles", address, waited));
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // Seven-bit offsets within the window of plus or minus 31
  function automatic logic [31:0] sched_word(int term);
    int m;
    int n;
    logic [6:0] m_field;
    logic [6:0] n_field;
    m = (term % 11) - 5;
    n = (term % 7) - 3;
    m_field = m[6:0];
    n_field = n[6:0];
    return {17'd0, n_field, 1'b0, m_field};
  endfunction

  function automatic logic [31:0] coef_word(int term, int pol);
    int re;
    int im;
    logic [9:0] re_field;
    logic [9:0] im_field;
    re = ((term * 37 + pol * 11) % 64) - 32;
    im = ((term * 53 + pol * 29) % 64) - 32;
    re_field = re[9:0];
    im_field = im[9:0];
    return {6'd0, im_field, 6'd0, re_field};
  endfunction

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("xcheck: ERROR watchdog expired at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $finish;
  end

  // Sequence
  initial begin : sequence_run
    logic [31:0] value;
    int waited;

    // Hold both resets for the minimum length, then release
    $display("xcheck: resets low for %0.1f ns, clk %0.3f ns, cfg_clk %0.1f ns",
             RESET_NS, 2.0 * CLK_HALF_NS, 2.0 * CFG_HALF_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Start judging a few cycles after release
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_checking = 1'b1;
        $display("xcheck: checking clk outputs from %0.3f ns", $realtime);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        cfg_checking = 1'b1;
        $display("xcheck: checking cfg_clk outputs from %0.3f ns", $realtime);
      end
    join

    // Idle after reset
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck: %0d idle clk cycles checked", IDLE_CYCLES);

    // Identification register
    reg_read(ADDR_ID, value);
    $display("xcheck: ID reads %h", value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));

    // Program every schedule and coefficient word, as firmware must before a burst
    for (int term = 0; term < TERMS; term++)
      reg_write(ADDR_SCHED + 16'(term), sched_word(term));
    $display("xcheck: %0d SCHED words written at %0.3f ns", TERMS, $realtime);
    for (int term = 0; term < TERMS; term++)
      for (int pol = 0; pol < 2; pol++)
        reg_write(ADDR_COEF + 16'(2 * term + pol), coef_word(term, pol));
    $display("xcheck: %0d COEF words written at %0.3f ns", 2 * TERMS, $realtime);

    // Arm the ingress
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_STATUS, value);
    $display("xcheck: STATUS reads %h after ENABLE", value);

    // Short burst
    @(negedge clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      ing_valid = 1'b1;
      ing_last = (beat == BEATS - 1);
      for (int word = 0; word < 5; word++)
        ing_data[32 * word +: 32] = $urandom;
      @(negedge clk);
    end
    ing_valid = 1'b0;
    ing_last = 1'b0;
    ing_data = '0;
    $display("xcheck: burst of %0d beats sent at %0.3f ns", BEATS, $realtime);

    // Wait for the record
    waited = 0;
    while (done_pulses == 0 && waited < DONE_TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (done_pulses == 0)
      fail($sformatf("no done within %0d clk cycles of the burst", DONE_TIMEOUT_CYCLES));
    else
      $display("xcheck: done %0d clk cycles after the burst", waited);
    repeat (20) @(posedge clk);
    $display("xcheck: %0d record beats taken", record_beats);
    if (record_beats != RECORD_BEATS)
      fail($sformatf("%0d record beats taken, expected %0d", record_beats, RECORD_BEATS));

    // Result registers and idle after the burst
    reg_read(ADDR_LAST_BURST, value);
    $display("xcheck: LAST_BURST reads %h", value);
    repeat (IDLE_CYCLES) @(posedge clk);

    // Summary
    $display("xcheck: %0d clk checks (res_valid, done, scan_out), %0d res_data checks", core_checks, res_data_checks);
    $display("xcheck: %0d cfg_clk checks (reg_ack), %0d reg_rdata checks", cfg_checks, reg_rdata_checks);
    $display("xcheck: %0d errors", failures);
    if (failures == 0 && core_checks > 0 && cfg_checks > 0 && reg_rdata_checks > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
