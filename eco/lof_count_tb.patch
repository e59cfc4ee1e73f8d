--- a/tb/iwf_tb.sv
+++ b/tb/iwf_tb.sv
@@ -173,6 +173,69 @@
     window_words[n]++;
   endfunction
 
+  // Aligner model of every line
+  localparam int JUDGE_EDGES = 4;
+  iwf_lof_count lof [CHANNELS];
+  bit loss_watch = 1'b0;
+  int taken_words [CHANNELS];
+  int judge_in [CHANNELS];
+  bit judge_seen [CHANNELS];
+  int hold_frame [CHANNELS];
+  int hold_word [CHANNELS];
+  longint frame_ps [CHANNELS];
+  int frame_index [CHANNELS];
+
+  // Clock edges in ps, as the clocks above are generated
+  localparam longint LINE_PS = 1176;
+  localparam longint RING_PS = 8000;
+
+  // Take the time into a variable first: Verilator rounds $realtime to the time unit inside a longer expression
+  function automatic longint now_ps();
+    realtime now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic longint core_ps();
+    return longint'(core_period * 1000.0);
+  endfunction
+
+  // First rising edge strictly after `t`
+  function automatic longint edge_after(longint first, longint period, longint t);
+    return t < first ? first : first + ((t - first) / period + 1) * period;
+  endfunction
+
+  function automatic longint core_edge_after(longint t);
+    return edge_after(core_ps() / 2, core_ps(), t);
+  endfunction
+
+  function automatic longint line_edge_after(int n, longint t);
+    return edge_after(50 + 283 * n + LINE_PS / 2, LINE_PS, t);
+  endfunction
+
+  function automatic longint ring_edge_after(longint t);
+    return edge_after(2229 + RING_PS / 2, RING_PS, t);
+  endfunction
+
+  // Latency of a line-domain access, fixed by the design. The ring master passes a request to the chain on the
+  // core edge after it takes the last byte, node n starts the handshake 12 + 2n core cycles later, and the line
+  // side performs it in the cycle that ends on the fourth line edge after that.
+  localparam int NODE_CYCLES = 12;
+  localparam int HOP_CYCLES = 2;
+  localparam int EXECUTE_EDGES = 4;
+
+  function automatic longint node_start(int n, longint toggle);
+    return core_edge_after(toggle) + (NODE_CYCLES + HOP_CYCLES * n) * core_ps();
+  endfunction
+
+  function automatic longint access_edge(int n, longint toggle);
+    return line_edge_after(n, node_start(n, toggle)) + (EXECUTE_EDGES - 1) * LINE_PS;
+  endfunction
+
+  // Edge on which LOF_COUNT moves for the loss judged in frame `number`, with `slip` filler words before it
+  function automatic longint count_edge(int n, int number, int slip);
+    return frame_ps[n] + (longint'(number - frame_index[n]) * FRAME_WORDS + slip + JUDGE_EDGES) * LINE_PS + LINE_PS / 2;
+  endfunction
+
   // Drive the lines on falling edges
   for (genvar n = 0; n < CHANNELS; n++) begin : line_driver
     always @(negedge line_clk[n]) begin
@@ -183,7 +246,39 @@
           release_frame[n] = 0;
           release_time[n] = $realtime;
         end
+
+        // Judge a frame start on the edge on which the aligner does, before a reset planned for this edge
+        if (judge_in[n] > 0) begin
+          judge_in[n]--;
+          if (judge_in[n] == 0 && lof[n].frame_start(judge_seen[n]) && loss_watch) begin
+            osu_checker.frame_loss(n, far_end[n].multiframe);
+          end
+        end
+        if (hold_frame[n] > 0 && far_end[n].frames == hold_frame[n] && far_end[n].word_in_frame == hold_word[n]) begin
+          line_rst_n[n] = 1'b0;
+          hold_frame[n] = 0;
+          osu_checker.line_reset(n, far_end[n].multiframe);
+        end
+        if (!line_rst_n[n]) begin
+          lof[n].line_reset();
+          judge_in[n] = 0;
+          taken_words[n] = 0;
+        end else begin
+          lof[n].line_release();
+        end
+
         line_data[n] = far_end[n].next_word();
+
+        // The aligner takes words from the third edge after a release
+        if (far_end[n].word_in_frame == 1) begin
+          frame_ps[n] = now_ps();
+          frame_index[n] = far_end[n].frames;
+          judge_in[n] = JUDGE_EDGES;
+          judge_seen[n] = line_rst_n[n] && taken_words[n] >= 2 && !far_end[n].fas_spoiled(far_end[n].frames);
+        end
+        if (line_rst_n[n]) begin
+          taken_words[n]++;
+        end
         multiframe[n] = far_end[n].multiframe;
         if (window_open && window_words[n] < window_length) begin
           record_word(n);
@@ -560,12 +655,16 @@
     core_rst_n = 1'b0;
     for (int c = 0; c < CHANNELS; c++) begin
       osu_checker.core_reset(c, far_end[c].multiframe);
+      lof[c].core_reset();
     end
   endtask
 
   task automatic release_core_reset();
     @(negedge core_clk);
     core_rst_n = 1'b1;
+    for (int c = 0; c < CHANNELS; c++) begin
+      lof[c].core_release();
+    end
     osu_count = 0;
     for (int c = 0; c < CHANNELS; c++) begin
       channel_count[c] = 0;
@@ -1065,6 +1164,7 @@
       check_register(c, LINE_DROPS, 32'h0, 32'hFFFF);
       check_register(c, CN_ERRORS, 32'h0, 32'hFFFF);
       check_register(c, MAP_ROW + 7, reset_map.row_word(7));
+      check_lof(c);
     end
     check_no_loss();
     check_counts();
@@ -1441,6 +1541,7 @@
     for (int c = 0; c < CHANNELS; c++) begin
       check_register(c, LINE_DROPS, 32'h0, 32'hFFFF);
       check_register(c, CN_ERRORS, 32'h0, 32'hFFFF);
+      check_lof(c);
     end
     check_no_loss();
     check_counts();
@@ -1763,7 +1864,7 @@
     expect_error(OP_READ, TOP_NODE, 'h0004);
     expect_error(OP_WRITE, TOP_NODE, 'hFFFF, 32'h1);
     expect_error(OP_READ, 0, MAP_ROW + MAP_ROWS);
-    expect_error(OP_READ, 1, 'h0085);
+    expect_error(OP_READ, 1, 'h0086);
     expect_error(OP_READ, 2, SVC_CFG + services);
     expect_error(OP_READ, 3, 'h0200);
     expect_error(OP_READ, 0, CONTAINERS + 1);
@@ -1946,6 +2047,406 @@
     end
   endtask
 
+  // Send a request whose last byte the ring master takes on the ring edge at `toggle`
+  task automatic ring_send_at(logic [55:0] request, longint toggle, output bit error, output logic [31:0] value);
+    logic [39:0] answer;
+    longint send = toggle - 7 * RING_PS - RING_PS / 2;
+    ring_lock();
+    while (now_ps() < send) begin
+      @(negedge ring_clk);
+    end
+    if (now_ps() != send) begin
+      fail($sformatf("request for the ring edge at %0d ps sent late", toggle));
+    end
+    ring_send(request, 7);
+    ring_wait(600);
+    ring_busy = 1'b0;
+    error = 1'b1;
+    value = '0;
+    if (ring_answers.size() == 0) begin
+      fail($sformatf("no answer to the request taken at %0d ps", toggle));
+    end else begin
+      answer = ring_answers.pop_front();
+      error = answer[33];
+      value = answer[31:0];
+    end
+  endtask
+
+  // Plan a write of LOF_COUNT that takes effect `lead` line edges before the count moves on the loss judged in
+  // frame `number`. Call it while the line hunts: the far end slips the next frame by up to seven words, so that
+  // a ring edge reaches that line edge.
+  longint aim_toggle [CHANNELS];
+  longint aim_edge [CHANNELS];
+
+  task automatic plan_lof_write(int n, int number, int lead);
+    longint zero = count_edge(n, number, 0);
+    longint toggle = ring_edge_after(zero - 40000);
+    if (lof[n].state != iwf_lof_count::HUNT) begin
+      fail($sformatf("line %0d: write planned while the aligner does not hunt", n));
+    end
+    for (int k = 0; k < 8; k++) begin
+      longint taken = access_edge(n, toggle);
+      longint words = (taken + lead * LINE_PS - zero) / LINE_PS;
+      if (words >= 0 && words < 8) begin
+        if ((taken + lead * LINE_PS - zero) % LINE_PS != 0) begin
+          fail($sformatf("line %0d: access edge %0d ps is no line edge", n, taken));
+        end
+        far_end[n].slip = words;
+        aim_toggle[n] = toggle;
+        aim_edge[n] = taken;
+        $display("[%0.3f ns] line %0d: frame %0d slipped by %0d words, write aimed %0d edges before the count moves",
+                 $realtime, n, number, words, lead);
+        return;
+      end
+      toggle += RING_PS;
+    end
+    fail($sformatf("line %0d: no ring edge reaches the loss of frame %0d", n, number));
+  endtask
+
+  // Send the planned write; the model takes it on the edge the write was aimed at
+  task automatic send_lof_write(int n, logic [31:0] data);
+    bit error;
+    logic [31:0] value;
+    fork
+      begin
+        #((aim_edge[n] - now_ps()) / 1000.0);
+        lof[n].write();
+      end
+    join_none
+    ring_send_at(ring_request(OP_WRITE, n, LOF_COUNT, data), aim_toggle[n], error, value);
+    if (error) begin
+      fail($sformatf("line %0d: aimed write of LOF_COUNT answered with an error", n));
+    end
+  endtask
+
+  // Read LOF_COUNT through a line reset, the node taking the request `early` core cycles before its first cycle
+  // out of the hold that follows the reset. The hold ends 10 core edges after the first one that sees the port
+  // released.
+  task automatic read_lof_after_line_reset(int n, int early);
+    bit error;
+    logic [31:0] value;
+    longint toggle;
+    longint release_at;
+    int unsigned count = lof[n].count;
+    hold_line_reset(n);
+    toggle = ring_edge_after(now_ps() + 70000);
+    release_at = node_start(n, toggle) - (10 - early) * core_ps() - core_ps() / 2;
+    fork
+      begin
+        #((release_at - now_ps()) / 1000.0);
+        line_rst_n[n] = 1'b1;
+      end
+    join_none
+    ring_send_at(ring_request(OP_READ, n, LOF_COUNT, '0), toggle, error, value);
+    if (early > 0 && !error) begin
+      fail($sformatf("line %0d: read taken %0d cycles before the hold ended answered %08h, expected an error", n,
+                     early, value));
+    end else if (early == 0 && (error || value != count)) begin
+      fail($sformatf("line %0d: read in the first cycle after the hold answered %s %08h, expected %0d", n,
+                     error ? "an error" : "with", value, count));
+    end
+    $display("[%0.3f ns] line %0d: LOF_COUNT read %0d cycles ahead of the line reset's end: %s %0d", $realtime, n,
+             early, error ? "error" : "value", value);
+  endtask
+
+  // Read LOF_COUNT through a core reset, the ring master's core side seeing the request in its first cycle out
+  // of the reset. The ring side still sees the reset, so the answer is an error.
+  task automatic read_lof_after_core_reset(int n);
+    bit error;
+    logic [31:0] value;
+    longint toggle;
+    longint release_at;
+    hold_core_reset();
+    toggle = ring_edge_after(now_ps() + 70000);
+    release_at = core_edge_after(toggle) - core_ps() / 2;
+    fork
+      begin
+        #((release_at - now_ps()) / 1000.0);
+        core_rst_n = 1'b1;
+        for (int c = 0; c < CHANNELS; c++) begin
+          lof[c].core_release();
+        end
+      end
+    join_none
+    ring_send_at(ring_request(OP_READ, n, LOF_COUNT, '0), toggle, error, value);
+    if (!error) begin
+      fail($sformatf("line %0d: read met by the core reset answered %08h, expected an error", n, value));
+    end
+    osu_count = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      channel_count[c] = 0;
+    end
+    $display("[%0.3f ns] line %0d: LOF_COUNT read in the first core cycle after the core reset answered with %s", $realtime,
+             n, error ? "an error" : "data");
+  endtask
+
+  // Containers of the lines that keep traffic while the others lose frame
+  int unsigned flowing [CHANNELS];
+
+  function automatic void flowing_from();
+    for (int c = 0; c < CHANNELS; c++) begin
+      flowing[c] = osu_checker.containers[c];
+    end
+  endfunction
+
+  function automatic void check_flowing(int first, int last);
+    for (int c = first; c <= last; c++) begin
+      if (osu_checker.containers[c] == flowing[c]) begin
+        fail($sformatf("channel %0d: no container while another line lost frame", c));
+      end
+    end
+  endfunction
+
+  // Count losses of frame on every line while traffic runs
+  task automatic run_lof_count();
+    int loss [CHANNELS][3];
+    plan_half_all();
+    loss_watch = 1'b1;
+
+    // Lines 0 and 1 lose frame in the second frame of every other multiframe and lines 2 and 3 one frame
+    // later, so that each line has taken Cn again and carries traffic at every loss
+    for (int c = 0; c < CHANNELS; c++) begin
+      for (int k = 0; k < 3; k++) begin
+        loss[c][k] = far_end[c].frame_number(1 + 2 * k, 1 + c / 2);
+        plan_loss(c, loss[c][k]);
+      end
+    end
+    configuration_done();
+    check_aligned();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_lof(c, 0);
+    end
+
+    // First losses; lines 2 and 3 still read 0 and keep their traffic
+    wait_frame(0, loss[0][0]);
+    #300.0;
+    flowing_from();
+    expect_lof(2, 0);
+    expect_lof(3, 0);
+    expect_lof(0, 1);
+    expect_lof(1, 1);
+    plan_lof_write(0, loss[0][1], 0);
+    check_flowing(2, 3);
+    wait_frame(2, loss[2][0]);
+    #300.0;
+    plan_lof_write(2, loss[2][1], 1);
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_lof(c, 1);
+    end
+
+    // Clear line 3 with a write of ones
+    write_register(3, LOF_COUNT, 32'hFFFF_FFFF);
+    lof[3].write();
+    expect_lof(3, 0);
+
+    // Writes to other line-side registers leave the count
+    write_register(0, CN_ERRORS, 32'h0);
+    write_register(1, LINE_DROPS, 32'h0);
+    write_register(2, SVC_CFG + services - 1, svc_cfg_word(1, 0, 0));
+    for (int c = 0; c < 3; c++) begin
+      expect_lof(c, 1);
+    end
+    progress();
+
+    // Second losses, with a write on the edge on which line 0 counts and one a cycle ahead of line 2's count
+    wait_position(0, loss[0][1] - 1, FRAME_WORDS - 300);
+    send_lof_write(0, 32'h0);
+    #300.0;
+    plan_lof_write(1, loss[1][2], 0);
+    expect_lof(2, 1);
+    expect_lof(3, 0);
+    expect_lof(1, 2);
+    expect_lof(0, 0);
+    wait_position(2, loss[2][1] - 1, FRAME_WORDS - 100);
+    send_lof_write(2, 32'h0);
+    #300.0;
+    expect_lof(2, 1);
+    expect_lof(3, 1);
+    progress();
+
+    // Third losses, with a write on the edge on which line 1 counts
+    wait_position(1, loss[1][2] - 1, FRAME_WORDS - 300);
+    send_lof_write(1, 32'h0);
+    #300.0;
+    expect_lof(0, 1);
+    expect_lof(1, 0);
+
+    // Lines 2 and 3 lose frame again while the core reset holds the count
+    wait_position(2, loss[2][2] - 1, FRAME_WORDS - 250);
+    hold_core_reset();
+    wait_frame(3, loss[3][2]);
+    #300.0;
+    release_core_reset();
+    #200.0;
+    for (int c = 2; c < CHANNELS; c++) begin
+      if (lof[c].losses != 3) begin
+        fail($sformatf("line %0d: the model saw %0d losses, expected 3", c, lof[c].losses));
+      end
+      check_register(c, LINE_STATUS, 32'h0, 32'h1);
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_lof(c, 0);
+    end
+    progress();
+  endtask
+
+  // Deposit a count into a partition. Only the wrapper tb/iwf_tb_inside.sv, which reaches inside the design,
+  // performs the deposit, so the run fails under the bench alone.
+  int preset_line = -1;
+  logic [15:0] preset_value;
+  event preset_now;
+
+  task automatic preset_lof(int n, int unsigned value);
+    preset_line = n;
+    preset_value = value;
+    -> preset_now;
+    #2.0;
+    lof[n].count = value;
+    check_lof(n);
+  endtask
+
+  // Saturate the count by real losses, clear it, and write it on the edge on which it saturates
+  task automatic run_lof_saturation();
+    int number = far_end[0].frame_number(1, 1);
+    plan_half_all();
+    loss_watch = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      plan_loss(0, number + 7 * k);
+    end
+    configuration_done();
+    check_aligned();
+    preset_lof(0, 'hFFFE);
+    wait_frame(0, number);
+    #300.0;
+    expect_lof(0, 'hFFFF);
+    wait_frame(0, number + 7);
+    #300.0;
+    plan_lof_write(0, number + 14, 0);
+    expect_lof(0, 'hFFFF);
+    write_register(0, LOF_COUNT, 32'h0);
+    lof[0].write();
+    expect_lof(0, 0);
+    preset_lof(0, 'hFFFE);
+    wait_position(0, number + 13, FRAME_WORDS - 300);
+    send_lof_write(0, 32'h0);
+    #300.0;
+    expect_lof(0, 0);
+    $display("[%0.3f ns] line 0: LOF_COUNT saturated and cleared", $realtime);
+  endtask
+
+  // Losses and accesses on the edges of a line, core and ring reset
+  task automatic run_lof_edges();
+    int number = far_end[0].frame_number(1, 1);
+    plan_half_all();
+    loss_watch = 1'b1;
+
+    // Line 0's reset takes effect on the edge after its loss of frame, line 1's on the edge of its fifth miss
+    for (int c = 0; c < 2; c++) begin
+      plan_loss(c, number);
+      hold_frame[c] = number;
+      hold_word[c] = JUDGE_EDGES - c;
+    end
+    configuration_done();
+    check_aligned();
+    wait_frame(0, number);
+    #600.0;
+    for (int c = 0; c < 2; c++) begin
+      line_edge(c);
+      line_rst_n[c] = 1'b1;
+    end
+    $display("[%0.3f ns] lines 0 and 1 reset around their fifth missed signal", $realtime);
+    expect_lof(0, 1);
+    expect_lof(1, 0);
+
+    // A write during a line reset is refused and leaves the count
+    check_in_frame(0, number + 2, 300.0, 1);
+    hold_line_reset(0);
+    expect_error(OP_WRITE, 0, LOF_COUNT, 32'h0);
+    line_edge(0);
+    line_rst_n[0] = 1'b1;
+
+    // Reads on either side of the line reset's end
+    read_lof_after_line_reset(0, 1);
+    read_lof_after_line_reset(0, 0);
+
+    // Read on the third ring edge after a ring reset, and one on the second that is ignored
+    ring_lock();
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    ring_send(ring_request(OP_READ, 0, LOF_COUNT, '0), 7);
+    ring_wait(80);
+    if (ring_answers.size() != 0) begin
+      fail("LOF_COUNT read begun on the second edge after the ring reset was answered");
+      ring_answers.delete();
+    end
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    @(negedge ring_clk);
+    ring_send(ring_request(OP_READ, 0, LOF_COUNT, '0), 7);
+    ring_wait(600);
+    ring_busy = 1'b0;
+    if (ring_answers.size() != 1 || ring_answers[0][33] || ring_answers[0][31:0] != lof[0].count) begin
+      fail($sformatf("LOF_COUNT read begun on the third edge after the ring reset: %0d answers, the first %010h, expected %0d",
+                     ring_answers.size(), ring_answers.size() > 0 ? ring_answers[0] : 40'h0, lof[0].count));
+    end
+    ring_answers.delete();
+    $display("[%0.3f ns] ring reset: LOF_COUNT read from the third edge", $realtime);
+
+    // The line realigns with its count kept
+    check_in_frame(0, far_end[0].frames + 2, 300.0, 1);
+    expect_lof(0, 1);
+
+    // The core reset clears every count
+    read_lof_after_core_reset(0);
+    #200.0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_lof(c, 0);
+    end
+  endtask
+
+  // Read LOF_COUNT and compare it with the model's count over the read
+  task automatic check_lof(int n);
+    int unsigned opening = lof[n].count;
+    int unsigned low;
+    int unsigned high;
+    logic [31:0] value;
+    read_register(n, LOF_COUNT, value);
+    low = opening < lof[n].count ? opening : lof[n].count;
+    high = opening < lof[n].count ? lof[n].count : opening;
+    if (value[31:16] != 0 || value[15:0] < low || value[15:0] > high) begin
+      fail($sformatf("line %0d: LOF_COUNT %08h, the model counted %0d to %0d over the read", n, value, low, high));
+    end
+  endtask
+
+  // The count the rules give at this point, then the register against it
+  task automatic expect_lof(int n, int unsigned count);
+    if (lof[n].count != count) begin
+      fail($sformatf("line %0d: the model counts %0d, expected %0d", n, lof[n].count, count));
+    end
+    check_lof(n);
+  endtask
+
+  // Spoil `MISS_LIMIT` signals in a row, the last in frame `number`
+  task automatic plan_loss(int n, int number);
+    for (int m = 0; m < MISS_LIMIT; m++) begin
+      far_end[n].spoil_fas(number - m);
+    end
+  endtask
+
+  // Wait for the loss judged in frame `number`, then read LINE_STATUS
+  task automatic check_loss(int n, int number);
+    wait_frame(n, number);
+    #300.0;
+    if (lof[n].in_frame()) begin
+      fail($sformatf("line %0d: the model is still in frame after frame %0d", n, number));
+    end
+    check_register(n, LINE_STATUS, 32'h0, 32'h1);
+  endtask
+
   // Write into a line reset
   task automatic write_into_line_reset(int n, int address, logic [31:0] data, real delay, output bit error);
     logic [39:0] answer;
@@ -1976,7 +2477,12 @@
     finish();
   end
 
+  // Let a wrapper of the bench add its last checks
+  event closing;
+
   task automatic finish();
+    -> closing;
+    #0.001;
     $display("[%0.3f ns] %0d containers checked, %0d failures", $realtime, osu_checker.total, failures);
     if (failures == 0) begin
       $display("BENCH PASS");
@@ -2003,6 +2509,12 @@
       release_frame[c] = 0;
       release_lead[c] = 0;
       release_time[c] = 0.0;
+      lof[c] = new();
+      taken_words[c] = 0;
+      judge_in[c] = 0;
+      hold_frame[c] = 0;
+      frame_ps[c] = 0;
+      frame_index[c] = 0;
       multiframe[c] = -1;
       window_words[c] = 0;
       channel_count[c] = 0;
@@ -2033,6 +2545,9 @@
       "config_in_reset": run_config_in_reset();
       "frame_loss": run_frame_loss();
       "mixed_map": run_mixed_map();
+      "lof_count": run_lof_count();
+      "lof_edges": run_lof_edges();
+      "lof_saturation": run_lof_saturation();
       default: fail($sformatf("unknown run %s", test));
     endcase
     finish();
--- /dev/null
+++ b/tb/iwf_tb_inside.sv
@@ -0,0 +1,172 @@
+// Chamaeleon-IWF bench wrapper with checks inside the partitions
+
+module iwf_lof_watch (
+  input  logic        line_clk,
+  input  logic        core_clk,
+  input  logic        line_rst_n,
+  input  logic        cfg_rst_n,
+  input  logic        frame_lost,
+  input  logic        clear_lof_count,
+  input  logic [15:0] lof_count,
+  input  logic        align_rst_n,
+  input  logic [1:0]  align_state,
+  input  logic        word_zero,
+  input  logic        expected_hit,
+  input  logic [2:0]  misses,
+  input  logic [3:0]  node_state,
+  input  logic        node_start,
+  input  logic        line_access,
+  input  logic        hold
+);
+
+  import iwf_model_pkg::*;
+
+  localparam logic [1:0] SYNC = 2'd2;
+
+  int write_wins = 0;
+  int write_ahead = 0;
+  int saturating_write = 0;
+  int counted_in_reset = 0;
+  int missed_in_reset = 0;
+  int first_after_hold = 0;
+
+  logic clear_last = 1'b0;
+  logic check_zero = 1'b0;
+  logic hold_last = 1'b1;
+
+  // Line side
+  always @(posedge line_clk) begin
+    if (check_zero && lof_count != 0) begin
+      fail($sformatf("%m: LOF_COUNT %0d after a write in the cycle of a loss", lof_count));
+    end
+    check_zero = 1'b0;
+    if (cfg_rst_n && clear_lof_count && frame_lost) begin
+      write_wins++;
+      saturating_write += lof_count == 16'hFFFE;
+      check_zero = 1'b1;
+    end
+    if (cfg_rst_n && clear_last && frame_lost && !clear_lof_count) begin
+      write_ahead++;
+    end
+    clear_last = cfg_rst_n && clear_lof_count;
+    if (cfg_rst_n && !line_rst_n && frame_lost) begin
+      counted_in_reset++;
+    end
+    if (!align_rst_n && align_state == SYNC && word_zero && !expected_hit && misses == 3'(MISS_LIMIT - 1)) begin
+      missed_in_reset++;
+    end
+  end
+
+  // Node of the partition
+  always @(posedge core_clk) begin
+    if (node_state == 4'd0 && node_start && line_access && !hold && hold_last) begin
+      first_after_hold++;
+    end
+    hold_last = hold;
+  end
+
+endmodule
+
+module iwf_tb_inside;
+
+  import iwf_model_pkg::*;
+
+  iwf_tb bench ();
+
+  // Watch each partition
+  `define IWF_LOF_WATCH(N) \
+    iwf_lof_watch watch``N ( \
+      .line_clk       (bench.line_clk[N]), \
+      .core_clk       (bench.core_clk), \
+      .line_rst_n     (bench.dut.u_chan``N.u_line.u_config.line_rst_n), \
+      .cfg_rst_n      (bench.dut.u_chan``N.u_line.u_config.cfg_rst_n), \
+      .frame_lost     (bench.dut.u_chan``N.u_line.u_config.frame_lost), \
+      .clear_lof_count(bench.dut.u_chan``N.u_line.u_config.clear_lof_count), \
+      .lof_count      (bench.dut.u_chan``N.u_line.u_config.lof_count), \
+      .align_rst_n    (bench.dut.u_chan``N.u_line.u_align.rst_n), \
+      .align_state    (bench.dut.u_chan``N.u_line.u_align.state), \
+      .word_zero      (bench.dut.u_chan``N.u_line.u_align.word_zero), \
+      .expected_hit   (bench.dut.u_chan``N.u_line.u_align.expected_hit), \
+      .misses         (bench.dut.u_chan``N.u_line.u_align.misses), \
+      .node_state     (4'(bench.dut.u_chan``N.u_node.state)), \
+      .node_start     (bench.dut.u_chan``N.u_node.start), \
+      .line_access    (bench.dut.u_chan``N.u_node.line_access), \
+      .hold           (bench.dut.u_chan``N.u_node.hold) \
+    );
+
+  `IWF_LOF_WATCH(0)
+  `IWF_LOF_WATCH(1)
+  `IWF_LOF_WATCH(2)
+  `IWF_LOF_WATCH(3)
+
+  // Core and ring side of the ring master
+  int core_first = 0;
+  int ring_first = 0;
+  logic core_reset_last = 1'b1;
+  logic ring_reset_last = 1'b1;
+
+  always @(posedge bench.core_clk) begin
+    if (bench.dut.u_ring_master.core_reset_n && !core_reset_last && bench.dut.u_ring_master.request_pending) begin
+      core_first++;
+    end
+    core_reset_last = bench.dut.u_ring_master.core_reset_n;
+  end
+
+  always @(posedge bench.ring_clk) begin
+    if (bench.dut.u_ring_master.ring_reset_n && !ring_reset_last && bench.dut.u_ring_master.frame_start) begin
+      ring_first++;
+    end
+    ring_reset_last = bench.dut.u_ring_master.ring_reset_n;
+  end
+
+  // Deposit a count for the saturation run
+  always @(bench.preset_now) begin
+    case (bench.preset_line)
+      0: force bench.dut.u_chan0.u_line.u_config.lof_count = bench.preset_value;
+      1: force bench.dut.u_chan1.u_line.u_config.lof_count = bench.preset_value;
+      2: force bench.dut.u_chan2.u_line.u_config.lof_count = bench.preset_value;
+      default: force bench.dut.u_chan3.u_line.u_config.lof_count = bench.preset_value;
+    endcase
+    #1.0;
+    case (bench.preset_line)
+      0: release bench.dut.u_chan0.u_line.u_config.lof_count;
+      1: release bench.dut.u_chan1.u_line.u_config.lof_count;
+      2: release bench.dut.u_chan2.u_line.u_config.lof_count;
+      default: release bench.dut.u_chan3.u_line.u_config.lof_count;
+    endcase
+    $display("[%0.3f ns] inside: LOF_COUNT of line %0d set to %04h", $realtime, bench.preset_line,
+             bench.preset_value);
+  end
+
+  // Require the cycles each run is built to reach
+  function automatic void require(string what, int seen);
+    $display("[%0.3f ns] inside: %s seen %0d times", $realtime, what, seen);
+    if (seen == 0) begin
+      fail($sformatf("inside: %s never seen", what));
+    end
+  endfunction
+
+  always @(bench.closing) begin
+    case (bench.test)
+      "lof_count": begin
+        require("write in the cycle of a loss", watch0.write_wins + watch1.write_wins + watch2.write_wins +
+                watch3.write_wins);
+        require("write one cycle ahead of a loss", watch0.write_ahead + watch1.write_ahead +
+                watch2.write_ahead + watch3.write_ahead);
+      end
+      "lof_edges": begin
+        require("loss counted on the edge before a line reset", watch0.counted_in_reset);
+        require("fifth miss on the edge of a line reset", watch1.missed_in_reset);
+        require("line access in the first cycle after the hold", watch0.first_after_hold);
+        require("request in the first core cycle after a core reset", core_first);
+        require("request in the first ring cycle after a ring reset", ring_first);
+      end
+      "lof_saturation": begin
+        require("write in the cycle the count saturates", watch0.saturating_write);
+      end
+      default: begin
+      end
+    endcase
+  end
+
+endmodule
