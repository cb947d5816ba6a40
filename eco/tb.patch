Release 1.2 bench: ID version 2, BURST at 0x0009, burst length, write and reset tests

diff -ru a/tb/corydon_nle_tb.sv b/tb/corydon_nle_tb.sv
--- a/tb/corydon_nle_tb.sv	2026-12-23 22:36:16.573727185 +0000
+++ b/tb/corydon_nle_tb.sv	2026-12-23 23:49:01.797047670 +0000
@@ -14,7 +14,9 @@
   localparam logic [15:0] ADDR_EST_POWER_HI = 16'h0006;
   localparam logic [15:0] ADDR_RES_POWER_LO = 16'h0007;
   localparam logic [15:0] ADDR_RES_POWER_HI = 16'h0008;
-  localparam logic [31:0] ID_VALUE = 32'h4E4C0104;
+  localparam logic [15:0] ADDR_BURST = 16'h0009;
+  localparam logic [31:0] ID_VALUE = 32'h4E4C0204;
+  localparam int LENGTH_RESET = 255;
 
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_ACCUMULATE = 32'h2;
@@ -87,6 +89,7 @@
   longint unsigned random_state = 64'h9E3779B97F4A7C15;
   int error_count = 0;
   real watchdog_ns = 2.0e6;
+  real test_start_ns = 0.0;
   real period_ns = 0.889;
   real clk_high_ns = 0.444;
   real clk_low_ns = 0.445;
@@ -114,6 +117,7 @@
   int last_symbols = 0;
   int last_sequence = 0;
   bit acc_known = 1'b0;
+  int length_value = LENGTH_RESET;
 
   // Expected result records, by sequence number
   bit record_pending [256];
@@ -231,8 +235,8 @@
   initial begin
     forever begin
       #1000.0;
-      if ($realtime > watchdog_ns)
-        fatal($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
+      if ($realtime - test_start_ns > watchdog_ns)
+        fatal($sformatf("watchdog expired %0.0f ns into the test", watchdog_ns));
     end
   end
 
@@ -527,6 +531,15 @@
   longint first_beat_cycle = 0;
   longint last_beat_cycle = 0;
 
+  // Beat stream: beats are presented in order and the cycle of each is noted,
+  // so a test can tell afterwards which of them a burst took
+  localparam int STREAM_BEATS = 4096;
+  bit ingress_post_stream = 1'b0;
+  logic [159:0] stream_data [STREAM_BEATS];
+  bit stream_last [STREAM_BEATS];
+  longint stream_cycle [STREAM_BEATS];
+  int stream_next = 0;
+
   task automatic ingress_idle();
     ing_valid = 1'b0;
     if (quiet_idle) begin
@@ -556,7 +569,11 @@
           clk_step();
           ing_valid = 1'b1;
           index = ingress_post_first + i;
-          if (ingress_post_noise || index >= nle_ref_pkg::MAX_BEATS) begin
+          if (ingress_post_stream) begin
+            ing_data = stream_data[index];
+            ing_last = stream_last[index];
+            stream_cycle[index] = clk_cycle;
+          end else if (ingress_post_noise || index >= nle_ref_pkg::MAX_BEATS) begin
             ing_data = random_beat();
             ing_last = ingress_post_noise ? random32() & 1 : ingress_post_last && i == ingress_post_count - 1;
           end else begin
@@ -577,6 +594,7 @@
 
   task automatic ingress_post(int first, int count, bit last_on_final, bit noise, int min_gap, int max_gap);
     wait (!ingress_posted);
+    ingress_post_stream = 1'b0;
     ingress_post_first = first;
     ingress_post_count = count;
     ingress_post_last = last_on_final;
@@ -586,6 +604,33 @@
     ingress_posted = 1'b1;
   endtask
 
+  task automatic stream_post(int first, int count, int min_gap, int max_gap);
+    wait (!ingress_posted);
+    ingress_post_stream = 1'b1;
+    ingress_post_first = first;
+    ingress_post_count = count;
+    ingress_post_last = 1'b0;
+    ingress_post_noise = 1'b0;
+    ingress_post_min_gap = min_gap;
+    ingress_post_max_gap = max_gap;
+    ingress_posted = 1'b1;
+  endtask
+
+  // Add random beats to the stream, with ing_last on beat last_beat (-1 for none)
+  function automatic int stream_append(int count, int last_beat);
+    int first;
+    if (stream_next + count > STREAM_BEATS)
+      stream_next = 0;
+    first = stream_next;
+    for (int i = 0; i < count; i++) begin
+      stream_data[first + i] = random_beat();
+      stream_last[first + i] = i == last_beat;
+      stream_cycle[first + i] = -1;
+    end
+    stream_next += count;
+    return first;
+  endfunction
+
   task automatic ingress_wait();
     wait (!ingress_posted);
   endtask
@@ -795,6 +840,7 @@
     last_res_power = 0;
     last_symbols = 0;
     last_sequence = 0;
+    length_value = LENGTH_RESET;
     for (int s = 0; s < 256; s++)
       record_pending[s] = 1'b0;
   endfunction
@@ -1383,7 +1429,7 @@
     write_coef(0, 1, -300, 211);
     write_acc(0, 0, 12345, -54321);
     write_sched(0, 3, -4);
-    unmapped[0] = 16'h0009;
+    unmapped[0] = 16'h000A;
     unmapped[1] = 16'h0011;
     unmapped[2] = 16'h0FFF;
     unmapped[3] = 16'h1200;
@@ -2243,64 +2289,731 @@
     $display("FIGURE symbol_cycles %0d", cycles_per_symbol[1]);
   endtask
 
-  // Run selection
+  // Test: burst length by BURST.LENGTH (release 1.2)
+
+  task automatic write_burst(int value);
+    reg_write(ADDR_BURST, with_noise(value, 32'hFF));
+    length_value = value & 255;
+  endtask
+
+  task automatic wait_cycle(longint cycle);
+    while (clk_cycle < cycle)
+      clk_step();
+  endtask
+
+  function automatic void count_dropped(int count);
+    dropped_count = dropped_count + count > 65535 ? 65535 : dropped_count + count;
+  endfunction
+
+  // Beats of a burst whose beat 0 is stream beat first: it ends at ing_last or
+  // at the beat whose index equals the length. 0 if the stream ends first.
+  function automatic int burst_from_stream(int first, int stream_end, int length);
+    for (int j = 0; first + j < stream_end; j++)
+      if (stream_last[first + j] || j == length)
+        return j + 1;
+    return 0;
+  endfunction
+
+  function automatic int stream_beat_at(int first, int stream_end, longint cycle);
+    for (int i = first; i < stream_end; i++)
+      if (stream_cycle[i] == cycle)
+        return i;
+    return -1;
+  endfunction
+
+  task automatic expect_stream_burst(int first, int beats);
+    for (int b = 0; b < beats; b++)
+      nle_ref_pkg::beats[b] = stream_data[first + b];
+    expect_burst(beats, '1);
+  endtask
+
+  task automatic check_stream_latency(int first, int beats, string what);
+    int latency;
+    int expected;
+    latency = int'(done_cycle - stream_cycle[first]);
+    expected = expected_latency(int'(stream_cycle[first + beats - 1] - stream_cycle[first]) + 1, 4 * beats);
+    if (latency > expected + LATENCY_TOLERANCE || latency < expected - LATENCY_TOLERANCE)
+      fail($sformatf("%0s: %0d beats took %0d cycles from beat 0 to done, the specification gives %0d", what, beats,
+                     latency, expected));
+  endtask
+
+  task automatic check_last_burst(string when);
+    reg_expect(ADDR_LAST_BURST, {8'b0, 8'(last_sequence), 5'b0, 11'(last_symbols)}, $sformatf("LAST_BURST %0s", when));
+  endtask
+
+  // Present a new stream to the armed ingress and check the burst that it
+  // makes: record, latency, LAST_BURST and the beats dropped after the end
+  task automatic stream_burst(int count, int last_beat, int max_gap, string what);
+    int first;
+    int beats;
+    int done_before;
+    first = stream_append(count, last_beat);
+    beats = burst_from_stream(first, first + count, length_value);
+    if (beats == 0)
+      fatal($sformatf("bench error: %0d beats do not end a burst with LENGTH %0d", count, length_value));
+    expect_stream_burst(first, beats);
+    wait_armed();
+    done_before = done_count;
+    stream_post(first, count, 0, max_gap);
+    ingress_wait();
+    count_dropped(count - beats);
+    wait_done(done_before, expected_latency(count * (max_gap + 1), 4 * beats) + 500, what);
+    check_stream_latency(first, beats, what);
+    retire_burst();
+    reg_expect(ADDR_DROPPED, dropped_count, $sformatf("DROPPED after %0s", what));
+    check_result_registers();
+    progress($sformatf("%0s: LENGTH %0d, %0d beats presented, %0d taken, %0d cycles to done", what, length_value,
+                       count, beats, done_cycle - stream_cycle[first]));
+  endtask
+
+  // Bursts back to back. Each burst's stream starts before the previous done,
+  // so its beat 0 is the beat presented in the cycle after done. The next
+  // LENGTH is written after beat 0 of the burst before it.
+  task automatic back_to_back_bursts(input int lengths []);
+    int first;
+    int beats;
+    int count;
+    int next_first;
+    int next_end;
+    int next_beats;
+    int done_before;
+    longint predicted;
+
+    write_burst(lengths[0]);
+    count = lengths[0] + 4;
+    first = stream_append(count, -1);
+    beats = burst_from_stream(first, first + count, length_value);
+    expect_stream_burst(first, beats);
+    wait_armed();
+    done_before = done_count;
+    stream_post(first, count, 0, 0);
+    ingress_wait();
+    count_dropped(count - beats);
+    if (lengths.size() > 1)
+      write_burst(lengths[1]);
+
+    foreach (lengths[k]) begin
+      predicted = stream_cycle[first] + expected_latency(beats, 4 * beats);
+      if (k + 1 < lengths.size()) begin
+        wait_cycle(predicted - 24);
+        count = 48 + lengths[k + 1] + 1;
+        next_first = stream_append(count, -1);
+        next_end = next_first + count;
+        stream_post(next_first, count, 0, 0);
+      end
+      wait_done(done_before, expected_latency(beats, 4 * beats) + 500, "a burst back to back");
+      done_before = done_count;
+      check_stream_latency(first, beats, $sformatf("back-to-back burst %0d", k));
+      retire_burst();
+      progress($sformatf("back-to-back burst %0d: LENGTH %0d, %0d beats from cycle %0d, done in cycle %0d", k,
+                         lengths[k], beats, stream_cycle[first], done_cycle));
+      if (k + 1 < lengths.size()) begin
+        wait_cycle(done_cycle + 2);
+        first = stream_beat_at(next_first, next_end, done_cycle + 1);
+        if (first < 0)
+          fatal("bench error: no beat was presented in the cycle after done");
+        next_beats = burst_from_stream(first, next_end, length_value);
+        count_dropped(count - next_beats);
+        expect_stream_burst(first, next_beats);
+        beats = next_beats;
+        if (k + 2 < lengths.size())
+          write_burst(lengths[k + 2]);
+        check_last_burst($sformatf("after back-to-back burst %0d", k));
+      end
+    end
+    ingress_wait();
+    wait_records(400);
+    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED after bursts back to back");
+    check_result_registers();
+  endtask
+
+  task automatic test_burst_length();
+    int lengths [6];
+    int chain [];
+    lengths[0] = 0;
+    lengths[1] = 1;
+    lengths[2] = 2;
+    lengths[3] = 63;
+    lengths[4] = 254;
+    lengths[5] = 255;
+    ready_mode = 0;
+    standard_start(0);
+    reg_expect(ADDR_BURST, LENGTH_RESET, "BURST after reset");
+
+    // End by LENGTH alone, with dropped beats after the end
+    foreach (lengths[i]) begin
+      write_burst(lengths[i]);
+      reg_expect(ADDR_BURST, lengths[i], "BURST");
+      if (lengths[i] == 255)
+        stream_burst(259, 256, 0, "LENGTH 255 as release 1.0, ing_last on beat 256");
+      else
+        stream_burst(lengths[i] + 4, -1, lengths[i] == 63 ? 2 : 0, $sformatf("%0d beats by LENGTH",
+                     lengths[i] + 1));
+      check_acc_sample(8);
+      wait_records(400);
+    end
+
+    // End by ing_last on the limit beat and before it
+    write_burst(5);
+    stream_burst(9, 5, 1, "ing_last on the limit beat 5");
+    write_burst(9);
+    stream_burst(12, 3, 1, "ing_last on beat 3 before the limit beat 9");
+    write_burst(7);
+    stream_burst(4, 0, 0, "ing_last on beat 0 before the limit beat 7");
+    write_burst(0);
+    stream_burst(3, 0, 0, "ing_last on beat 0 with LENGTH 0");
+    write_burst(255);
+    stream_burst(14, 10, 2, "ing_last on beat 10 with LENGTH 255");
+    check_acc_sample(16);
+    wait_records(400);
+
+    // E-2: LENGTH 0, 15 and 0, then other lengths, back to back
+    chain = '{0, 15, 0, 6, 1, 31, 3, 0, 2};
+    back_to_back_bursts(chain);
+    check_acc_sample(32);
+    progress("E-2: LENGTH 0, 15, 0, 6, 1, 31, 3, 0, 2 in bursts back to back");
+  endtask
+
+  // Test: BURST writes in each phase of a burst (release 1.2)
+
+  // Read back, and the neighbours of 0x0009 one address bit away
+  task automatic check_burst_register();
+    logic [15:0] neighbour;
+    logic [31:0] value;
+    int coef_re;
+    int acc_im;
+
+    reg_write(ADDR_BURST, 32'hFFFF_FFFF);
+    length_value = 255;
+    reg_expect(ADDR_BURST, 32'hFF, "BURST after writing ones");
+    reg_write(ADDR_BURST, 32'hFFFF_FF00);
+    length_value = 0;
+    reg_expect(ADDR_BURST, 32'h0, "BURST after writing ones above LENGTH");
+    for (int b = 0; b < 8; b++) begin
+      reg_write(ADDR_BURST, (32'h1 << b) | (random32() & 32'hFFFF_FF00));
+      length_value = 1 << b;
+      reg_expect(ADDR_BURST, 32'h1 << b, $sformatf("BURST with bit %0d alone", b));
+    end
+    for (int i = 0; i < 4; i++) begin
+      value = random32();
+      reg_write(ADDR_BURST, value);
+      length_value = value[7:0];
+      reg_expect(ADDR_BURST, value & 32'hFF, "BURST after a random write");
+    end
+
+    // Write each neighbour and BURST with different low bytes, then read all
+    write_burst(8'h5A);
+    for (int b = 0; b < 16; b++) begin
+      neighbour = ADDR_BURST ^ (16'h1 << b);
+      case (neighbour)
+        ADDR_CTRL:
+          reg_write(ADDR_CTRL, {24'hFFFFFF, ~8'(length_value)} & 32'hFFFF_FFFC | ctrl_value);
+        16'h1009: begin
+          coef_re = random_range(-512, 511);
+          if (coef_re[7:0] == length_value)
+            coef_re = coef_re ^ 1;
+          write_coef(4, 1, coef_re, random_range(-512, 511));
+        end
+        16'h2009: begin
+          acc_im = random_range(-ACC_LIMIT - 1, ACC_LIMIT);
+          if (acc_im[7:0] == length_value)
+            acc_im = acc_im ^ 1;
+          write_acc(2, 0, nle_ref_pkg::acc_re[2][0], acc_im);
+        end
+        default:
+          reg_write(neighbour, 32'hFFFF_FFFF);
+      endcase
+    end
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_expect(ADDR_BURST, length_value, "BURST after writes to its neighbours");
+      for (int b = 0; b < 16; b++) begin
+        neighbour = ADDR_BURST ^ (16'h1 << b);
+        case (neighbour)
+          ADDR_CTRL:
+            reg_expect(ADDR_CTRL, ctrl_value, "CTRL beside BURST");
+          ADDR_RES_POWER_HI:
+            reg_expect(ADDR_RES_POWER_HI, {24'b0, last_res_power[39:32]}, "RES_POWER_HI beside BURST");
+          16'h1009:
+            check_coef(4, 1);
+          16'h2009:
+            check_acc(2, 0);
+          default:
+            reg_expect(neighbour, 32'h0, $sformatf("unmapped address %h beside BURST", neighbour));
+        endcase
+      end
+      write_burst(8'hA5);
+    end
+    write_burst(255);
+    progress("BURST read back, other bits 0, and no alias with the 16 addresses one bit away");
+  endtask
+
+  // A write after beat 0 applies from the next burst, and a read during
+  // capture returns the register. The next burst gets a write while BUSY.
+  task automatic burst_write_in_capture_and_busy();
+    int first;
+    int count;
+    int beats;
+    int done_before;
+    int driven_before;
+    logic [31:0] status;
+
+    write_burst(20);
+    count = 30;
+    first = stream_append(count, -1);
+    beats = burst_from_stream(first, first + count, length_value);
+    expect_stream_burst(first, beats);
+    wait_armed();
+    done_before = done_count;
+    driven_before = beats_driven;
+    stream_post(first, count, 5, 7);
+    wait (beats_driven != driven_before);
+    write_burst(12);
+    reg_expect(ADDR_BURST, 12, "BURST read during capture");
+    if (stream_cycle[first + beats - 1] >= 0 && reg_ack_cycle > stream_cycle[first + beats - 1])
+      fail("bench error: the BURST read came after the end of capture");
+    ingress_wait();
+    count_dropped(count - beats);
+    wait_done(done_before, expected_latency(count * 8, 4 * beats) + 500, "the burst with a BURST write in capture");
+    check_stream_latency(first, beats, "BURST write in capture");
+    retire_burst();
+    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED after a BURST write in capture");
+    check_result_registers();
+    progress($sformatf("BURST 20 to 12 after beat 0: the burst took %0d beats", beats));
+
+    count = 16;
+    first = stream_append(count, -1);
+    beats = burst_from_stream(first, first + count, length_value);
+    expect_stream_burst(first, beats);
+    wait_armed();
+    done_before = done_count;
+    stream_post(first, count, 0, 0);
+    ingress_wait();
+    count_dropped(count - beats);
+    clk_steps(60);
+    reg_read(ADDR_STATUS, status);
+    if (status[STATUS_BUSY] !== 1'b1)
+      fail($sformatf("bench error: STATUS %h before the BURST write, expected BUSY", status));
+    write_burst(2);
+    reg_expect(ADDR_BURST, 2, "BURST read while BUSY");
+    reg_read(ADDR_STATUS, status);
+    if (status[STATUS_BUSY] !== 1'b1)
+      fail($sformatf("bench error: STATUS %h after the BURST write, expected BUSY", status));
+    wait_done(done_before, expected_latency(count, 4 * beats) + 500, "the burst with a BURST write while BUSY");
+    check_stream_latency(first, beats, "BURST write while BUSY");
+    retire_burst();
+    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED after a BURST write while BUSY");
+    check_result_registers();
+    progress($sformatf("burst after the write in capture took %0d beats, BURST 12 to 2 while BUSY", beats));
+    stream_burst(6, -1, 0, "burst after a BURST write while BUSY");
+  endtask
+
+  // Judge a burst against a BURST write that may have reached its beat 0. The
+  // write applies if it is performed by the edge that takes beat 0, which is
+  // certain once reg_ack has been seen, and impossible for a request raised
+  // after that edge.
+  int writes_applied = 0;
+  int writes_deferred = 0;
+
+  function automatic void judge_burst_write(string what, int beats, int old_beats, int new_beats,
+                                            longint beat_zero_cycle, longint raised_cycle, longint ack_cycle);
+    if (beats == new_beats) begin
+      writes_applied++;
+      if (raised_cycle > beat_zero_cycle)
+        fail($sformatf("%0s: write raised in cycle %0d applied to the burst whose beat 0 came in cycle %0d", what,
+                       raised_cycle, beat_zero_cycle));
+    end else if (beats == old_beats) begin
+      writes_deferred++;
+      if (ack_cycle <= beat_zero_cycle + 1)
+        fail($sformatf("%0s: write acknowledged in cycle %0d missed the burst whose beat 0 came in cycle %0d", what,
+                       ack_cycle, beat_zero_cycle));
+    end else begin
+      fatal($sformatf("%0s: burst of %0d beats, expected %0d by the old LENGTH or %0d by the new", what, beats,
+                      old_beats, new_beats));
+      return;
+    end
+    progress($sformatf("%0s: raised in cycle %0d and acknowledged in cycle %0d from beat 0, %0d beats by the %0s LENGTH", what,
+                       raised_cycle - beat_zero_cycle, ack_cycle - beat_zero_cycle, beats,
+                       beats == new_beats ? "new" : "old"));
+  endfunction
+
+  // Take the count of beats from DROPPED
+  task automatic beats_from_dropped(int count, output int beats);
+    logic [31:0] value;
+    reg_read(ADDR_DROPPED, value);
+    beats = count - (int'(value) - dropped_count);
+  endtask
+
+  // BURST written around beat 0 of a burst from idle. LENGTH alternates
+  // between 0 and 3, so a burst judged by both values would not end at beat 0
+  // or beat 3.
+  task automatic burst_write_near_beat_zero();
+    int offset;
+    int old_value;
+    int new_value;
+    int first;
+    int count;
+    int beats;
+    int done_before;
+    int driven_before;
+    int raised_before;
+    longint raised_cycle;
+    longint ack_cycle;
+    logic [31:0] value;
+    bit acknowledged;
+    string what;
+
+    writes_applied = 0;
+    writes_deferred = 0;
+    write_burst(0);
+    for (int trial = 0; trial < 30; trial++) begin
+      offset = 3 * (trial / 2) - 1;
+      what = offset < 0 ? "BURST write raised after beat 0" :
+             $sformatf("BURST write with beat 0 posted %0d cycles after the request", offset);
+      old_value = length_value;
+      new_value = old_value == 0 ? 3 : 0;
+      count = 10;
+      first = stream_append(count, -1);
+      wait_armed();
+      cfg_steps(2);
+      done_before = done_count;
+
+      // Raise the write a number of cycles before beat 0, or just after it
+      if (offset < 0) begin
+        driven_before = beats_driven;
+        stream_post(first, count, 0, 0);
+        wait (beats_driven != driven_before);
+        clk_step();
+        reg_post(1'b1, ADDR_BURST, with_noise(new_value, 32'hFF));
+      end else begin
+        raised_before = reg_raised_count;
+        reg_post(1'b1, ADDR_BURST, with_noise(new_value, 32'hFF));
+        wait (reg_raised_count != raised_before);
+        clk_steps(offset);
+        stream_post(first, count, 0, 0);
+      end
+      reg_collect(value, acknowledged);
+      if (!acknowledged)
+        fail($sformatf("%0s: not acknowledged", what));
+      raised_cycle = reg_raised_cycle;
+      ack_cycle = reg_ack_cycle;
+      length_value = new_value;
+      ingress_wait();
+
+      beats_from_dropped(count, beats);
+      judge_burst_write(what, beats, burst_from_stream(first, first + count, old_value),
+                        burst_from_stream(first, first + count, new_value), stream_cycle[first], raised_cycle,
+                        ack_cycle);
+      count_dropped(count - beats);
+      expect_stream_burst(first, beats);
+      wait_done(done_before, expected_latency(count, 4 * beats) + 500, what);
+      check_stream_latency(first, beats, what);
+      retire_burst();
+      check_last_burst($sformatf("after a %0s", what));
+    end
+    wait_records(400);
+    check_result_registers();
+    progress($sformatf("BURST write swept across beat 0 in 30 bursts: %0d applied to the burst, %0d from the next",
+                       writes_applied, writes_deferred));
+  endtask
+
+  // BURST written around the cycle of done, with the next burst's beat 0 in
+  // the cycle after done. LENGTH alternates between 0 and 3 as above.
+  task automatic burst_write_at_done();
+    int offset;
+    int old_value;
+    int new_value;
+    int first;
+    int beats;
+    int count;
+    int next_first;
+    int next_end;
+    int done_before;
+    longint predicted;
+    longint write_cycle;
+    longint stream_cycle_start;
+    longint raised_cycle;
+    longint ack_cycle;
+    logic [31:0] value;
+    bit acknowledged;
+    string what;
+
+    writes_applied = 0;
+    writes_deferred = 0;
+    write_burst(0);
+    count = 4;
+    first = stream_append(count, -1);
+    beats = 1;
+    expect_stream_burst(first, beats);
+    wait_armed();
+    done_before = done_count;
+    stream_post(first, count, 0, 0);
+    ingress_wait();
+    count_dropped(count - beats);
+
+    for (int trial = 0; trial < 12; trial++) begin
+      offset = 30 - 3 * trial;
+      what = $sformatf("BURST write posted in cycle %0d from the expected done", -offset);
+      old_value = length_value;
+      new_value = old_value == 0 ? 3 : 0;
+      predicted = stream_cycle[first] + expected_latency(beats, 4 * beats);
+      count = 48;
+      next_first = stream_append(count, -1);
+      next_end = next_first + count;
+
+      // Post the write and the next stream in time order
+      write_cycle = predicted - offset;
+      stream_cycle_start = predicted - 24;
+      if (write_cycle <= stream_cycle_start) begin
+        wait_cycle(write_cycle);
+        reg_post(1'b1, ADDR_BURST, with_noise(new_value, 32'hFF));
+        wait_cycle(stream_cycle_start);
+        stream_post(next_first, count, 0, 0);
+      end else begin
+        wait_cycle(stream_cycle_start);
+        stream_post(next_first, count, 0, 0);
+        wait_cycle(write_cycle);
+        reg_post(1'b1, ADDR_BURST, with_noise(new_value, 32'hFF));
+      end
+
+      wait_done(done_before, expected_latency(beats, 4 * beats) + 500, what);
+      done_before = done_count;
+      check_stream_latency(first, beats, what);
+      retire_burst();
+      wait_cycle(done_cycle + 2);
+      first = stream_beat_at(next_first, next_end, done_cycle + 1);
+      if (first < 0)
+        fatal("bench error: no beat was presented in the cycle after done");
+      reg_collect(value, acknowledged);
+      if (!acknowledged)
+        fail($sformatf("%0s: not acknowledged", what));
+      raised_cycle = reg_raised_cycle;
+      ack_cycle = reg_ack_cycle;
+      length_value = new_value;
+      ingress_wait();
+
+      beats_from_dropped(count, beats);
+      judge_burst_write(what, beats, burst_from_stream(first, next_end, old_value),
+                        burst_from_stream(first, next_end, new_value), stream_cycle[first], raised_cycle,
+                        ack_cycle);
+      count_dropped(count - beats);
+      expect_stream_burst(first, beats);
+      check_last_burst($sformatf("after a %0s", what));
+    end
+    wait_done(done_before, expected_latency(beats, 4 * beats) + 500, "the last burst after a write at done");
+    check_stream_latency(first, beats, "the last burst after a write at done");
+    retire_burst();
+    wait_records(400);
+    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED after the writes at done");
+    check_result_registers();
+    progress($sformatf("BURST write swept across done in 12 bursts back to back: %0d applied to the next burst, %0d to the one after",
+                       writes_applied, writes_deferred));
+  endtask
+
+  task automatic test_burst_writes();
+    ready_mode = 0;
+    start_up(50.0);
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    reg_expect(ADDR_BURST, LENGTH_RESET, "BURST after reset");
+    program_terms(0);
+    write_ctrl(CTRL_ENABLE);
+
+    // E-1: write while idle, then beats and no register access until done
+    write_burst(3);
+    clk_steps(40);
+    stream_burst(300, -1, 0, "E-1: BURST 3 written while idle, 300 beats without ing_last");
+
+    check_burst_register();
+    burst_write_in_capture_and_busy();
+    burst_write_near_beat_zero();
+    burst_write_at_done();
+    check_acc_sample(24);
+  endtask
+
+  // Test: resets in mid-burst with LENGTH set (release 1.2)
+
+  // Start a burst from a new stream and return once the given beat is presented
+  task automatic start_stream_burst(int count, int min_gap, int max_gap, int reset_beat, output int first);
+    int driven_before;
+    first = stream_append(count, -1);
+    wait_armed();
+    driven_before = beats_driven;
+    stream_post(first, count, min_gap, max_gap);
+    wait (beats_driven >= driven_before + reset_beat + 1);
+    #(random_range(0, 800) / 1000.0);
+  endtask
+
+  task automatic burst_core_reset();
+    int first;
+    real reset_start;
+    write_burst(20);
+    start_stream_burst(40, 1, 3, 10, first);
+    progress("rst_n alone at beat 10 of a burst with LENGTH 20");
+    reset_start = $realtime;
+    rst_n = 1'b0;
+    core_state_reset();
+    ingress_stop();
+    #(reset_start + RESET_MIN_NS - $realtime);
+    rst_n = 1'b1;
+    core_state_reset();
+
+    // Access in the first cfg_clk cycle after the reset ends
+    reg_expect(ADDR_BURST, LENGTH_RESET, "BURST in the first access after rst_n");
+    expect_core_cleared("after rst_n in mid-burst");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after rst_n in mid-burst");
+    write_ctrl(CTRL_ENABLE);
+    stream_burst(30, 24, 0, "first burst after rst_n, ing_last on beat 24");
+    wait_records(400);
+  endtask
+
+  task automatic burst_cfg_reset();
+    int first;
+    int count;
+    int beats;
+    int done_before;
+    write_burst(30);
+    count = 45;
+    done_before = done_count;
+    start_stream_burst(count, 2, 4, 6, first);
+    beats = burst_from_stream(first, first + count, length_value);
+    expect_stream_burst(first, beats);
+    progress("cfg_rst_n alone at beat 6 of a burst with LENGTH 30");
+    pulse_cfg_reset(RESET_MIN_NS);
+
+    // Access in the first cfg_clk cycle after the reset ends
+    reg_expect(ADDR_BURST, 30, "BURST in the first access after cfg_rst_n");
+    write_burst(12);
+    ingress_wait();
+    count_dropped(count - beats);
+    wait_done(done_before, expected_latency(count * 5, 4 * beats) + 500, "the burst across cfg_rst_n");
+    check_stream_latency(first, beats, "the burst across cfg_rst_n");
+    retire_burst();
+    reg_expect(ADDR_DROPPED, dropped_count, "DROPPED after the burst across cfg_rst_n");
+    check_result_registers();
+    progress($sformatf("the burst across cfg_rst_n took %0d beats", beats));
+    stream_burst(16, -1, 0, "burst after cfg_rst_n and a BURST write");
+    wait_records(400);
+  endtask
+
+  task automatic burst_both_resets();
+    int first;
+    real reset_start;
+    write_burst(5);
+    start_stream_burst(12, 8, 10, 2, first);
+    progress("both resets at beat 2 of a burst with LENGTH 5");
+    reset_start = $realtime;
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    core_state_reset();
+    ingress_stop();
+    #(reset_start + RESET_MIN_NS - $realtime);
+    rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    core_state_reset();
+
+    // Access in the first cfg_clk cycle after both resets end
+    reg_expect(ADDR_BURST, LENGTH_RESET, "BURST in the first access after both resets");
+    expect_core_cleared("after both resets in mid-burst");
+    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after both resets in mid-burst");
+    write_ctrl(CTRL_ENABLE);
+    stream_burst(20, 12, 0, "first burst after both resets, ing_last on beat 12");
+    wait_records(400);
+  endtask
+
+  task automatic test_burst_resets();
+    ready_mode = 0;
+    start_up(RESET_MIN_NS);
+    reg_expect(ADDR_BURST, LENGTH_RESET, "BURST in the first access after power-up reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    program_terms(0);
+    write_ctrl(CTRL_ENABLE);
+    burst_core_reset();
+    burst_cfg_reset();
+    burst_both_resets();
+    check_acc_sample(24);
+  endtask
+
+  // Run selection. +test can name several tests with commas between them,
+  // and they then run in that order in one simulation.
   initial begin
+    string tests;
+    int comma;
     for (int s = 0; s < 256; s++)
       record_pending[s] = 1'b0;
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "random";
+    if (!$value$plusargs("test=%s", tests))
+      tests = "random";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = random_state ^ (longint'(seed) * 64'hD1B54A32D192ED03);
     void'(next_random());
     #0.001;
-    $display("[%0s] seed %0d, clk period %0.3f ns (%0.3f high, %0.3f low), cfg_clk period %0.1f ns", test_name, seed,
+    $display("[%0s] seed %0d, clk period %0.3f ns (%0.3f high, %0.3f low), cfg_clk period %0.1f ns", tests, seed,
              period_ns, clk_high_ns, clk_low_ns, CFG_PERIOD_NS);
-    case (test_name)
-      "cases": begin
-        watchdog_ns = 300.0e3;
-        test_cases();
-      end
-      "random": begin
-        watchdog_ns = 1.0e6;
-        test_random();
-      end
-      "windows": begin
-        watchdog_ns = 1.0e6;
-        test_windows();
-      end
-      "link": begin
-        watchdog_ns = 200.0e3;
-        test_link();
-      end
-      "handshake": begin
-        watchdog_ns = 200.0e3;
-        test_handshake();
-      end
-      "resets": begin
-        watchdog_ns = 300.0e3;
-        test_resets();
-      end
-      "lengths": begin
-        watchdog_ns = 1.0e6;
-        test_lengths();
-      end
-      "saturation": begin
-        watchdog_ns = 700.0e3;
-        test_saturation();
-      end
-      "conflicts": begin
-        watchdog_ns = 300.0e3;
-        test_conflicts();
-      end
-      "workload": begin
-        watchdog_ns = 300.0e3;
-        test_workload();
-      end
-      default:
-        fatal($sformatf("unknown test %0s", test_name));
-    endcase
-    wait_records(2000);
+    while (tests.len() > 0) begin
+      comma = tests.len();
+      for (int i = tests.len() - 1; i >= 0; i--)
+        if (tests[i] == ",")
+          comma = i;
+      test_name = tests.substr(0, comma - 1);
+      tests = comma < tests.len() - 1 ? tests.substr(comma + 1, tests.len() - 1) : "";
+      test_start_ns = $realtime;
+      case (test_name)
+        "cases": begin
+          watchdog_ns = 300.0e3;
+          test_cases();
+        end
+        "random": begin
+          watchdog_ns = 1.0e6;
+          test_random();
+        end
+        "windows": begin
+          watchdog_ns = 1.0e6;
+          test_windows();
+        end
+        "link": begin
+          watchdog_ns = 200.0e3;
+          test_link();
+        end
+        "handshake": begin
+          watchdog_ns = 200.0e3;
+          test_handshake();
+        end
+        "resets": begin
+          watchdog_ns = 300.0e3;
+          test_resets();
+        end
+        "lengths": begin
+          watchdog_ns = 1.0e6;
+          test_lengths();
+        end
+        "saturation": begin
+          watchdog_ns = 700.0e3;
+          test_saturation();
+        end
+        "conflicts": begin
+          watchdog_ns = 300.0e3;
+          test_conflicts();
+        end
+        "burst_length": begin
+          watchdog_ns = 1.0e6;
+          test_burst_length();
+        end
+        "burst_writes": begin
+          watchdog_ns = 400.0e3;
+          test_burst_writes();
+        end
+        "burst_resets": begin
+          watchdog_ns = 300.0e3;
+          test_burst_resets();
+        end
+        "workload": begin
+          watchdog_ns = 300.0e3;
+          test_workload();
+        end
+        default:
+          fatal($sformatf("unknown test %0s", test_name));
+      endcase
+      wait_records(2000);
+    end
     progress($sformatf("%0d register accesses, %0d records received, %0d errors", reg_raised_count,
                        records_received, error_count));
     if (error_count == 0)
