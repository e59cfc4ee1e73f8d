// Chamaeleon-IWF top-level testbench

module iwf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import iwf_model_pkg::*;

  localparam real LINE_PERIOD = 1.176;
  localparam real XC_PERIOD = 0.800;
  localparam real REF_PERIOD = 6.400;
  localparam real RING_PERIOD = 8.000;
  localparam int ALLOWANCE = 2 * PAYLOAD_BYTES + 32;
  localparam int FAILURE_LIMIT = 20;

  // Run settings
  string test = "workload";
  int unsigned seed = 1;
  real core_period = 0.678;
  real watchdog_ns = 100000.0;
  int services = 32;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic xc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic line_clk [CHANNELS];
  logic core_rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic line_rst_n [CHANNELS];

  // Ports
  logic [127:0] line_data [CHANNELS];
  logic [511:0] osu_data;
  logic osu_valid;
  logic osu_sof;
  logic [511:0] xc_in_data = '0;
  logic [31:0] xc_in_ctrl = '0;
  logic [511:0] xc_out_data;
  logic [31:0] xc_out_ctrl;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [107:0] scan_out;

  iwf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_n),
    .line0_clk      (line_clk[0]),
    .line0_rst_n    (line_rst_n[0]),
    .line0_data     (line_data[0]),
    .line1_clk      (line_clk[1]),
    .line1_rst_n    (line_rst_n[1]),
    .line1_data     (line_data[1]),
    .line2_clk      (line_clk[2]),
    .line2_rst_n    (line_rst_n[2]),
    .line2_data     (line_data[2]),
    .line3_clk      (line_clk[3]),
    .line3_rst_n    (line_rst_n[3]),
    .line3_data     (line_data[3]),
    .osu_data       (osu_data),
    .osu_valid      (osu_valid),
    .osu_sof        (osu_sof),
    .xc_clk         (xc_clk),
    .xc_in_data     (xc_in_data),
    .xc_in_ctrl     (xc_in_ctrl),
    .xc_out_data    (xc_out_data),
    .xc_out_ctrl    (xc_out_ctrl),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Core clock at the period the run gives
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Line clocks, one phase each
  for (genvar n = 0; n < CHANNELS; n++) begin : line_clock
    initial begin
      line_clk[n] = 1'b0;
      line_rst_n[n] = 1'b1;
      line_data[n] = '0;
      #0.010;
      line_rst_n[n] = 1'b0;
      #(0.040 + 0.283 * n);
      forever #(LINE_PERIOD / 2.0) line_clk[n] = ~line_clk[n];
    end
  end

  // Assert the resets with a falling edge before the first clock edge
  // An asynchronous clear acts on the edge in simulation, so resets held low from time zero
  // would leave registers that start at random values there until their first clock edge.
  initial begin
    #0.010;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #0.173;
    forever #(XC_PERIOD / 2.0) xc_clk = ~xc_clk;
  end

  initial begin
    #1.111;
    forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    #2.229;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Far ends and the container checker
  iwf_far_end far_end [CHANNELS];
  iwf_osu_checker osu_checker;
  int multiframe [CHANNELS];
  int release_frame [CHANNELS];
  int release_lead [CHANNELS];
  real release_time [CHANNELS];

  // Throughput window
  bit window_open = 1'b0;
  int window_length = 5 * 4 * FRAME_WORDS;
  int window_words [CHANNELS];
  logic [127:0] window_record [CHANNELS][$];
  localparam int FILL_SPAN = 2048;
  localparam int FILL_STEP = 32;
  longint fill_at_open [CHANNELS][MAX_SERVICES];
  longint fill_at_close [CHANNELS][MAX_SERVICES];

  function automatic longint fill_seen(int channel, int service);
    return longint'(far_end[channel].sent[service]) - longint'(osu_checker.bytes_out[channel][service]);
  endfunction

  function automatic void record_word(int n);
    logic [127:0] entry;
    entry = '0;
    for (int j = 0; j < 4; j++) begin
      if (far_end[n].word_service[j] >= 0) begin
        entry[127 - 32 * j -: 32] = {1'b1, 6'(far_end[n].word_service[j]), 3'(far_end[n].word_count[j]),
                                     22'(far_end[n].word_end[j])};
      end
    end
    window_record[n].push_back(entry);

    // Average the fill at both ends
    if (window_words[n] % FILL_STEP == 0) begin
      for (int s = 0; s < services; s++) begin
        if (window_words[n] < FILL_SPAN) begin
          fill_at_open[n][s] += fill_seen(n, s);
        end else if (window_words[n] >= window_length - FILL_SPAN) begin
          fill_at_close[n][s] += fill_seen(n, s);
        end
      end
    end
    window_words[n]++;
  endfunction

  // Aligner model of every line
  localparam int JUDGE_EDGES = 4;
  iwf_lof_count lof [CHANNELS];
  bit loss_watch = 1'b0;
  int taken_words [CHANNELS];
  int judge_in [CHANNELS];
  bit judge_seen [CHANNELS];
  int hold_frame [CHANNELS];
  int hold_word [CHANNELS];
  longint frame_ps [CHANNELS];
  int frame_index [CHANNELS];

  // Clock edges in ps, as the clocks above are generated
  localparam longint LINE_PS = 1176;
  localparam longint RING_PS = 8000;

  // Take the time into a variable first: Verilator rounds $realtime to the time unit inside a longer expression
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint core_ps();
    return longint'(core_period * 1000.0);
  endfunction

  // First rising edge strictly after `t`
  function automatic longint edge_after(longint first, longint period, longint t);
    return t < first ? first : first + ((t - first) / period + 1) * period;
  endfunction

  function automatic longint core_edge_after(longint t);
    return edge_after(core_ps() / 2, core_ps(), t);
  endfunction

  function automatic longint line_edge_after(int n, longint t);
    return edge_after(50 + 283 * n + LINE_PS / 2, LINE_PS, t);
  endfunction

  function automatic longint ring_edge_after(longint t);
    return edge_after(2229 + RING_PS / 2, RING_PS, t);
  endfunction

  // Latency of a line-domain access, fixed by the design. The ring master passes a request to the chain on the
  // core edge after it takes the last byte, node n starts the handshake 12 + 2n core cycles later, and the line
  // side performs it in the cycle that ends on the fourth line edge after that.
  localparam int NODE_CYCLES = 12;
  localparam int HOP_CYCLES = 2;
  localparam int EXECUTE_EDGES = 4;

  function automatic longint node_start(int n, longint toggle);
    return core_edge_after(toggle) + (NODE_CYCLES + HOP_CYCLES * n) * core_ps();
  endfunction

  function automatic longint access_edge(int n, longint toggle);
    return line_edge_after(n, node_start(n, toggle)) + (EXECUTE_EDGES - 1) * LINE_PS;
  endfunction

  // Edge on which a core-domain register write of node n is performed, one cycle after the node starts
  function automatic longint core_write_edge(int n, longint toggle);
    return node_start(n, toggle) + core_ps();
  endfunction

  // Edge on which LOF_COUNT moves for the loss judged in frame `number`, with `slip` filler words before it
  function automatic longint count_edge(int n, int number, int slip);
    return frame_ps[n] + (longint'(number - frame_index[n]) * FRAME_WORDS + slip + JUDGE_EDGES) * LINE_PS + LINE_PS / 2;
  endfunction

  // Drive the lines on falling edges
  for (genvar n = 0; n < CHANNELS; n++) begin : line_driver
    always @(negedge line_clk[n]) begin
      if (far_end[n] != null) begin
        if (release_frame[n] > 0 && far_end[n].frames == release_frame[n] - 1 &&
            far_end[n].word_in_frame == FRAME_WORDS - release_lead[n]) begin
          line_rst_n[n] = 1'b1;
          release_frame[n] = 0;
          release_time[n] = $realtime;
        end

        // Judge a frame start on the edge on which the aligner does, before a reset planned for this edge
        if (judge_in[n] > 0) begin
          judge_in[n]--;
          if (judge_in[n] == 0 && lof[n].frame_start(judge_seen[n]) && loss_watch) begin
            osu_checker.frame_loss(n, far_end[n].multiframe);
          end
        end
        if (hold_frame[n] > 0 && far_end[n].frames == hold_frame[n] && far_end[n].word_in_frame == hold_word[n]) begin
          line_rst_n[n] = 1'b0;
          hold_frame[n] = 0;
          osu_checker.line_reset(n, far_end[n].multiframe);
        end
        if (!line_rst_n[n]) begin
          lof[n].line_reset();
          judge_in[n] = 0;
          taken_words[n] = 0;
        end else begin
          lof[n].line_release();
        end

        line_data[n] = far_end[n].next_word();

        // The aligner takes words from the third edge after a release
        if (far_end[n].word_in_frame == 1) begin
          frame_ps[n] = now_ps();
          frame_index[n] = far_end[n].frames;
          judge_in[n] = JUDGE_EDGES;
          judge_seen[n] = line_rst_n[n] && taken_words[n] >= 2 && !far_end[n].fas_spoiled(far_end[n].frames);
        end
        if (line_rst_n[n]) begin
          taken_words[n]++;
        end
        multiframe[n] = far_end[n].multiframe;
        if (window_open && window_words[n] < window_length) begin
          record_word(n);
        end
      end
    end
  end

  // Reference count as the bench sees it
  int unsigned ref_edges = 0;
  real ref_grace_until = 0.0;
  logic [31:0] ref_frozen = '0;

  always @(posedge ref_clk) begin
    if (ref_rst_n) begin
      ref_edges++;
    end
  end

  function automatic logic [31:0] ref_count();
    return ref_edges > 2 ? ref_edges - 2 : 0;
  endfunction

  function automatic bit ref_fits(logic [31:0] value, logic [31:0] low, logic [31:0] high);
    if (value - low <= high - low) begin
      return 1;
    end
    return $realtime < ref_grace_until && value - (ref_frozen - 16) <= 20;
  endfunction

  // Output monitor
  bit monitor_on = 1'b0;
  int beat = 0;
  int core_reset_cycles = 0;
  logic [CONTAINER_BITS-1:0] container;
  longint sof_ps;
  int watch_channel = -1;
  int watch_service = -1;
  longint watch_sof [$];
  int unsigned osu_count = 0;
  int unsigned channel_count [CHANNELS];
  real last_container_ns = 0.0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      beat = 0;
      core_reset_cycles++;
      if (core_reset_cycles == 8 && osu_valid !== 1'b0) begin
        fail("osu_valid is not 0 while the core is in reset");
      end
    end else begin
      core_reset_cycles = 0;
      if (monitor_on) begin
        take_beat();
      end
    end
  end

  function automatic void take_beat();
    if ($isunknown({osu_valid, osu_sof})) begin
      fail("osu_valid or osu_sof unknown");
      beat = 0;
      return;
    end
    if (beat == 0) begin
      if (osu_valid && osu_sof) begin
        container[CONTAINER_BITS - 1 -: 512] = osu_data;
        sof_ps = now_ps();
        beat = 1;
      end else if (osu_valid) begin
        fail("osu_valid without osu_sof where a container must start");
      end else if (osu_sof) begin
        fail("osu_sof without osu_valid");
      end
      return;
    end
    if (!osu_valid || osu_sof) begin
      fail($sformatf("container beat %0d: osu_valid %0b osu_sof %0b, three consecutive beats expected",
                     beat, osu_valid, osu_sof));
      beat = 0;
      return;
    end
    container[CONTAINER_BITS - 1 - 512 * beat -: 512] = osu_data;
    beat++;
    if (beat == 3) begin
      beat = 0;
      deliver();
    end
  endfunction

  // Containers that the stall bench's merge held on request may carry a stamp this many ticks older
  int stamp_hold = 0;

  function automatic void deliver();
    osu_checker.stamp_low = ref_count() - 16 - stamp_hold;
    osu_checker.stamp_high = ref_count() + 1;
    osu_checker.stamp_frozen_valid = $realtime < ref_grace_until;
    osu_checker.stamp_frozen_low = ref_frozen - 16;
    osu_checker.stamp_frozen_high = ref_frozen + 4;
    osu_checker.check(container);
    if (container[CONTAINER_BITS - 1 -: 2] == watch_channel && container[CONTAINER_BITS - 3 -: 6] == watch_service) begin
      watch_sof.push_back(sof_ps);
    end
    osu_count++;
    channel_count[container[CONTAINER_BITS - 1 -: 2]]++;
    last_container_ns = $realtime;
  endfunction

  // Check the pass-through bus
  logic [543:0] xc_history [3];
  int unsigned xc_cycles = 0;
  int unsigned xc_noise = 32'h1234_5678;
  int xc_failures = 0;

  always @(negedge xc_clk) begin
    logic [543:0] word;
    if (xc_cycles >= 3 && {xc_out_ctrl, xc_out_data} !== xc_history[2]) begin
      xc_failures++;
      if (xc_failures <= 3) begin
        fail($sformatf("pass-through: output %0h after three cycles, expected %0h",
                       {xc_out_ctrl, xc_out_data}, xc_history[2]));
      end
    end
    for (int k = 0; k < 17; k++) begin
      xc_noise ^= xc_noise << 13;
      xc_noise ^= xc_noise >> 17;
      xc_noise ^= xc_noise << 5;
      word[32 * k +: 32] = xc_noise;
    end
    xc_history[2] = xc_history[1];
    xc_history[1] = xc_history[0];
    xc_history[0] = word;
    {xc_in_ctrl, xc_in_data} = word;
    xc_cycles++;
  end

  // Ring answers
  bit ring_on = 1'b0;
  bit ring_busy = 1'b0;
  logic [39:0] ring_answers [$];
  logic [39:0] answer_shift = '0;
  int answer_bytes = 0;
  int ring_reset_cycles = 0;
  real access_start = 0.0;
  real access_end = 0.0;
  logic [31:0] access_ref_start;
  logic [31:0] access_ref_end;
  int unsigned access_osu_start;
  int unsigned access_osu_end;
  int unsigned access_channel_start [CHANNELS];
  int unsigned access_channel_end [CHANNELS];

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_bytes = 0;
      ring_reset_cycles++;
      if (ring_on && ring_reset_cycles == 4 && ring_out_frame !== 1'b0) begin
        fail("ring_out_frame is not 0 while the ring is in reset");
      end
    end else begin
      ring_reset_cycles = 0;
      if (ring_on) begin
        if ($isunknown(ring_out_frame)) begin
          fail("ring_out_frame unknown");
        end else if (ring_out_frame) begin
          answer_shift = {answer_shift[31:0], ring_out_data};
          answer_bytes++;
          if (answer_bytes == 5) begin
            ring_answers.push_back(answer_shift);
            answer_bytes = 0;
          end
        end else if (answer_bytes != 0) begin
          fail($sformatf("ring answer of %0d bytes", answer_bytes));
          answer_bytes = 0;
        end
      end
    end
  end

  function automatic string access_name(int operation, int node, int address);
    return $sformatf("%s node %0d address %04h", operation == OP_WRITE ? "write" : operation == OP_READ ? "read" : "request",
                     node, address);
  endfunction

  // Send a request of `length` bytes
  task automatic ring_send(logic [55:0] request, int length);
    for (int k = 0; k < length; k++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = k < 7 ? request[55 - 8 * k -: 8] : 8'hA5;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_lock();
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
    if (ring_answers.size() != 0) begin
      fail($sformatf("%0d ring answers without a request", ring_answers.size()));
      ring_answers.delete();
    end
  endtask

  task automatic ring_wait(int cycles);
    for (int t = 0; t < cycles && ring_answers.size() == 0; t++) begin
      @(negedge ring_clk);
    end
  endtask

  // Serve every access in one process, so that each call compiles small
  localparam int PLAIN = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int CHECK = 3;
  localparam int ERROR = 4;

  bit ring_go = 1'b0;
  int ring_mode;
  int ring_operation;
  int ring_node;
  int ring_address;
  logic [31:0] ring_data;
  logic [31:0] ring_expected;
  logic [31:0] ring_mask;
  bit ring_error;
  logic [31:0] ring_value;

  function automatic void judge_access();
    string name = access_name(ring_operation, ring_node, ring_address);
    case (ring_mode)
      WRITE: begin
        if (ring_error) begin
          fail($sformatf("%s data %08h answered with an error", name, ring_data));
        end
      end
      READ: begin
        if (ring_error) begin
          fail($sformatf("%s answered with an error", name));
        end
      end
      CHECK: begin
        if (ring_error) begin
          fail($sformatf("%s answered with an error", name));
        end else if ((ring_value & ring_mask) != (ring_expected & ring_mask)) begin
          fail($sformatf("%s: %08h, expected %08h", name, ring_value & ring_mask, ring_expected & ring_mask));
        end
      end
      ERROR: begin
        if (!ring_error) begin
          fail($sformatf("%s: answered without an error, expected one", name));
        end
      end
      default: begin
      end
    endcase
  endfunction

  initial begin
    logic [39:0] answer;
    forever begin
      @(negedge ring_clk);
      if (ring_go) begin
        ring_lock();
        access_start = $realtime;
        access_ref_start = ref_count();
        access_osu_start = osu_count;
        access_channel_start = channel_count;
        ring_send(ring_request(ring_operation, ring_node, ring_address, ring_data), 7);
        ring_wait(600);
        access_end = $realtime;
        access_ref_end = ref_count();
        access_osu_end = osu_count;
        access_channel_end = channel_count;
        ring_busy = 1'b0;
        if (ring_answers.size() == 0) begin
          fail($sformatf("no answer to %s", access_name(ring_operation, ring_node, ring_address)));
          ring_error = 1'b1;
          ring_value = '0;
        end else begin
          answer = ring_answers.pop_front();
          ring_error = answer[33];
          ring_value = answer[31:0];
          if (answer[32] !== 1'b1 || answer[39:34] != 0) begin
            fail($sformatf("%s: status byte %02h", access_name(ring_operation, ring_node, ring_address),
                           answer[39:32]));
          end
          if (ring_error && ring_value != 0) begin
            fail($sformatf("%s: error answer with data %08h", access_name(ring_operation, ring_node, ring_address),
                           ring_value));
          end
          judge_access();
        end
        ring_go = 1'b0;
      end
    end
  end

  task automatic ring_call(int mode, int operation, int node, int address, logic [31:0] data,
                           logic [31:0] expected = '0, logic [31:0] mask = '1);
    while (ring_go) begin
      @(negedge ring_clk);
    end
    ring_mode = mode;
    ring_operation = operation;
    ring_node = node;
    ring_address = address;
    ring_data = data;
    ring_expected = expected;
    ring_mask = mask;
    ring_go = 1'b1;
    while (ring_go) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(input int operation, input int node, input int address, input logic [31:0] data,
                             output bit error, output logic [31:0] value);
    ring_call(PLAIN, operation, node, address, data);
    error = ring_error;
    value = ring_value;
  endtask

  task automatic write_register(int node, int address, logic [31:0] data);
    ring_call(WRITE, OP_WRITE, node, address, data);
  endtask

  task automatic read_register(input int node, input int address, output logic [31:0] value);
    ring_call(READ, OP_READ, node, address, '0);
    value = ring_value;
  endtask

  task automatic check_register(int node, int address, logic [31:0] expected, logic [31:0] mask = '1);
    ring_call(CHECK, OP_READ, node, address, '0, expected, mask);
  endtask

  task automatic expect_error(int operation, int node, int address, logic [31:0] data = '0);
    ring_call(ERROR, operation, node, address, data);
  endtask

  // Expect no answer within `cycles` ring cycles
  task automatic expect_silence(string what, int cycles);
    ring_wait(cycles);
    if (ring_answers.size() != 0) begin
      fail($sformatf("%s: answered, expected no answer", what));
      ring_answers.delete();
    end
  endtask

  // Wait on a constant index, because Verilator fails on an event control indexed by a task argument
  task automatic line_edge(int n);
    case (n)
      0: @(negedge line_clk[0]);
      1: @(negedge line_clk[1]);
      2: @(negedge line_clk[2]);
      default: @(negedge line_clk[3]);
    endcase
  endtask

  // Resets
  task automatic hold_line_reset(int n);
    line_edge(n);
    line_rst_n[n] = 1'b0;
    osu_checker.line_reset(n, far_end[n].multiframe);
  endtask

  // Release a line before a frame start
  task automatic release_line(int n, int number, int lead);
    if (far_end[n].frames >= number) begin
      fail($sformatf("line %0d: release before frame %0d planned too late", n, number));
      number = far_end[n].frames + 2;
    end
    release_lead[n] = lead;
    release_frame[n] = number;
    while (release_frame[n] != 0) begin
      line_edge(n);
    end
  endtask

  task automatic hold_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      osu_checker.core_reset(c, far_end[c].multiframe);
      lof[c].core_reset();
    end
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      lof[c].core_release();
    end
    osu_count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_count[c] = 0;
    end
  endtask

  task automatic hold_ref_reset();
    @(negedge ref_clk);
    ref_frozen = ref_count();
    ref_rst_n = 1'b0;
    ref_edges = 0;
    ref_grace_until = 1.0e12;
  endtask

  task automatic release_ref_reset();
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ref_grace_until = $realtime + 12 * REF_PERIOD + 60.0;
  endtask

  // Release every reset after power-up
  task automatic power_up();
    #20.0;
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int n = 0; n < CHANNELS; n++) begin
      line_edge(n);
      line_rst_n[n] = 1'b1;
    end
    repeat (4) @(negedge core_clk);
    monitor_on = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_on = 1'b1;
  endtask

  // Find SERVICES from LOOP_SCALE
  task automatic discover_services();
    logic [31:0] scale;
    int region;
    read_register(0, LOOP_SCALE, scale);
    services = 0;
    for (int s = 1; s <= 40; s++) begin
      if (scale == loop_scale_reset(s)) begin
        services = s;
      end
    end
    if (services == 0) begin
      fail($sformatf("LOOP_SCALE reset value %0d matches no number of services", scale));
      services = 32;
    end
    region = region_reset(services);
    check_register(0, STORE_CFG + 1, store_cfg_word(1, region, region));
    for (int c = 0; c < CHANNELS; c++) begin
      far_end[c].set_services(services);
    end
    osu_checker.services = services;
    $display("[%0.3f ns] %0d services per channel, regions of %0d words", $realtime, services, region);
  endtask

  // Check configuration time
  task automatic configuration_done();
    for (int c = 0; c < CHANNELS; c++) begin
      if (far_end[c].frames >= far_end[c].frame_number(0, 3)) begin
        fail($sformatf("channel %0d: configuration finished too late for multiframe 1", c));
      end
    end
    $display("[%0.3f ns] configuration done", $realtime);
  endtask

  task automatic wait_multiframe(int channel, int which);
    while (multiframe[channel] < which) begin
      line_edge(channel);
    end
  endtask

  task automatic wait_frame(int channel, int number);
    while (far_end[channel].frames < number) begin
      line_edge(channel);
    end
  endtask

  // Every line in frame once multiframe 0 has begun
  task automatic check_aligned();
    for (int c = 0; c < CHANNELS; c++) begin
      wait_multiframe(c, 0);
    end
    #100.0;
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(c, LINE_STATUS, 32'h1, 32'h1);
    end
    $display("[%0.3f ns] lines aligned", $realtime);
  endtask

  // COMMIT reads 0 once the activation has happened
  task automatic check_activation(int channel);
    check_register(channel, COMMIT, 32'h0, 32'h1);
  endtask

  task automatic check_ref_time();
    logic [31:0] value;
    read_register(TOP_NODE, TOP_REF_TIME, value);
    if (!ref_fits(value, access_ref_start - 4, access_ref_end + 1)) begin
      fail($sformatf("REF_TIME %0d, the count ran from %0d to %0d during the read", value, access_ref_start,
                     access_ref_end));
    end
  endtask

  task automatic check_counts();
    logic [31:0] value;
    read_register(TOP_NODE, TOP_OSU_COUNT, value);
    if (value < access_osu_start || value > access_osu_end) begin
      fail($sformatf("OSU_COUNT %0d, the output carried %0d to %0d containers during the read", value,
                     access_osu_start, access_osu_end));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(c, CONTAINERS, value);
      if (value < access_channel_start[c] || value > access_channel_end[c] + 2) begin
        fail($sformatf("channel %0d: CONTAINERS %0d, the output carried %0d to %0d of its containers", c, value,
                       access_channel_start[c], access_channel_end[c]));
      end
    end
  endtask

  task automatic progress();
    $display("[%0.3f ns] containers seen %0d (channels %0d %0d %0d %0d), multiframe %0d", $realtime, osu_count,
             channel_count[0], channel_count[1], channel_count[2], channel_count[3], multiframe[0]);
  endtask

  // Check every stream drained
  task automatic check_drained(real drain_ns);
    int unsigned snapshot [CHANNELS][MAX_SERVICES];
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        snapshot[c][s] = far_end[c].sent[s];
      end
    end
    #(drain_ns);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        if (!osu_checker.refused[c][s] && !osu_checker.quiet[c][s] && !osu_checker.broken[c][s] &&
            osu_checker.position[c][s] + ALLOWANCE < snapshot[c][s]) begin
          fail($sformatf("channel %0d service %0d: %0d bytes delivered in order, %0d had been sent %0.0f ns before",
                         c, s, osu_checker.position[c][s], snapshot[c][s], drain_ns));
        end
      end
    end
  endtask

  task automatic check_no_loss();
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(c, LOSS_COUNT, 32'h0, 32'hFFFF);
    end
  endtask

  task automatic wait_delivered(int channel, int service, int unsigned index, real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (osu_checker.good_limit(channel, service) < index && $realtime < limit) begin
      #100.0;
    end
  endtask

  // Runs
  // Fill map rows on both ends
  task automatic fill_map(int channel, iwf_map map, logic [31:0] word);
    void'(map.fill(word));
    write_register(channel, MAP_FILL, word);
  endtask

  // Plan Cn in two steps, half from multiframe `first` and all from the next, a few bytes below capacity on
  // every third service
  task automatic plan_ramp(int channel, iwf_map map, int first);
    for (int s = 0; s < services; s++) begin
      int capacity = 4 * SUBSLOT_CHUNKS * map.slots(s);
      int below = s % 3 == 1 ? 1 + s % 5 : 0;
      far_end[channel].cn_jitter[s] = s % 4 == 3 ? 2 : 0;
      far_end[channel].set_cn(s, (capacity - below) / 2, first);
      far_end[channel].set_cn(s, capacity - below, first + 1);
    end
  endtask

  // Commit for multiframe `which`
  task automatic commit_at(int first, int last, int which);
    for (int c = first; c <= last; c++) begin
      wait_multiframe(c, which - 1);
    end
    #100.0;
    for (int c = first; c <= last; c++) begin
      write_register(c, COMMIT, 32'h1);
    end
    for (int c = first; c <= last; c++) begin
      if (far_end[c].frames >= far_end[c].frame_number(which - 1, 3)) begin
        fail($sformatf("channel %0d: COMMIT written too late for multiframe %0d", c, which));
      end
    end
  endtask

  // Half of capacity on every service
  task automatic plan_half(int channel, iwf_map map, int effective);
    for (int s = 0; s < services; s++) begin
      int capacity = 4 * SUBSLOT_CHUNKS * map.slots(s);
      far_end[channel].cn_jitter[s] = s % 4 == 3 ? 2 : 0;
      far_end[channel].set_cn(s, capacity / 2 - s % 3, effective);
    end
  endtask

  task automatic plan_half_all();
    for (int c = 0; c < CHANNELS; c++) begin
      plan_half(c, far_end[c].map, 1);
    end
  endtask

  // Wait for a line position
  task automatic wait_position(int n, int number, int word);
    while (far_end[n].frames < number || (far_end[n].frames == number && far_end[n].word_in_frame < word)) begin
      line_edge(n);
    end
  endtask

  // Multiframes at which every workload service steps its Cn
  localparam int FULL_FROM_EMPTY = 2;
  localparam int HALF_FROM = 3;
  localparam int FULL_FROM_HALF = 5;

  function automatic int full_cn(int channel, int service);
    return 4 * SUBSLOT_CHUNKS * far_end[channel].map.slots(service);
  endfunction

  // Check the Cn in use on one service of every line
  task automatic check_workload_cn(int which, bit full);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_multiframe(c, which);
    end
    #300.0;
    for (int c = 0; c < CHANNELS; c++) begin
      int s = (4 * c + 3) % services;
      check_register(c, SVC_CN + s, full ? full_cn(c, s) : full_cn(c, s) / 2, 32'hFFFF);
    end
    $display("[%0.3f ns] multiframe %0d: Cn at %s load", $realtime, which, full ? "full" : "half");
  endtask

  // Read the drop counters of every line
  task automatic report_drops();
    logic [31:0] loss;
    logic [31:0] due;
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(c, LOSS_COUNT, loss);
      read_register(c, DUE_DROPS, due);
      $display("[%0.3f ns] channel %0d: LOSS_COUNT %0d, DUE_DROPS %0d", $realtime, c, loss[15:0], due[15:0]);
      if (loss[15:0] != 0) begin
        fail($sformatf("channel %0d: LOSS_COUNT %0d, expected 0", c, loss[15:0]));
      end
    end
  endtask

  task automatic run_workload();
    longint offered = 0;
    longint good = 0;

    // Step every service of the reset configuration from empty to full load, to half, and to full again
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        far_end[c].set_cn(s, full_cn(c, s), FULL_FROM_EMPTY);
        far_end[c].set_cn(s, full_cn(c, s) / 2, HALF_FROM);
        far_end[c].set_cn(s, full_cn(c, s), FULL_FROM_HALF);
      end
    end
    check_aligned();

    // Open the window on empty stores. Its first FILL_SPAN words must end before the first step.
    wait_multiframe(0, FULL_FROM_EMPTY - 1);
    #1800.0;
    progress();
    window_open = 1'b1;
    $display("[%0.3f ns] window opens for %0d line cycles", $realtime, window_length);

    // Follow the steps
    check_workload_cn(FULL_FROM_EMPTY, 1'b1);
    check_workload_cn(HALF_FROM, 1'b0);
    check_workload_cn(FULL_FROM_HALF, 1'b1);
    while (window_words[0] < window_length || window_words[1] < window_length ||
           window_words[2] < window_length || window_words[3] < window_length) begin
      #2000.0;
      progress();
    end
    $display("[%0.3f ns] window closed", $realtime);

    // Check fill growth
    // Report one failure per channel, so that the run still reaches its counters and its figure within the
    // failure limit when every service grows.
    for (int c = 0; c < CHANNELS; c++) begin
      int grown = 0;
      int worst = 0;
      longint worst_open = 0;
      longint worst_close = 0;
      for (int s = 0; s < services; s++) begin
        longint open = fill_at_open[c][s] / (FILL_SPAN / FILL_STEP);
        longint close = fill_at_close[c][s] / (FILL_SPAN / FILL_STEP);
        if (close - open > 2 * PAYLOAD_BYTES) begin
          if (grown == 0 || close - open > worst_close - worst_open) begin
            worst = s;
            worst_open = open;
            worst_close = close;
          end
          grown++;
        end
      end
      if (grown > 0) begin
        fail({$sformatf("channel %0d: average fill grew by more than %0d bytes across the window on %0d of %0d services",
                        c, 2 * PAYLOAD_BYTES, grown, services),
              $sformatf(", most on service %0d from %0d to %0d bytes", worst, worst_open, worst_close)});
      end
    end

    // Full load for another 10 us
    repeat (2) begin
      #5000.0;
      progress();
    end
    report_drops();
    check_counts();

    // Count delivered window words
    for (int c = 0; c < CHANNELS; c++) begin
      longint channel_good = 0;
      for (int w = 0; w < window_record[c].size(); w++) begin
        bit whole = 1;
        for (int j = 0; j < 4; j++) begin
          logic [31:0] entry = window_record[c][w][127 - 32 * j -: 32];
          if (entry[31] && !osu_checker.delivered(c, entry[30:25], entry[21:0], entry[24:22])) begin
            whole = 0;
          end
        end
        channel_good += whole;
      end
      $display("[%0.3f ns] channel %0d: %0d of %0d window words delivered", $realtime, c, channel_good,
               window_record[c].size());
      offered += window_record[c].size();
      good += channel_good;
    end
    $display("FIGURE throughput_permille %0d", 1000 * good / offered);
  endtask

  task automatic run_whole_line();
    iwf_map maps [CHANNELS];
    int capacity;

    // Plan one, two and three services per line
    for (int c = 0; c < CHANNELS; c++) begin
      maps[c] = new(services);
    end
    void'(maps[0].fill(map_fill_word(1, 0, 1, 0, MAP_ROWS - 1)));
    void'(maps[1].fill(map_fill_word(1, 3, 2, 0, MAP_ROWS - 1)));
    void'(maps[2].fill(map_fill_word(1, 7, 3, 0, MAP_ROWS - 1)));
    void'(maps[2].fill(map_fill_word(0, 0, 1, 100, 101)));
    maps[2].set_row(50, 32'hBF00_8889);
    for (int c = 0; c < 3; c++) begin
      far_end[c].switch_map(maps[c], 2);
    end
    capacity = 4 * SUBSLOT_CHUNKS * SUBSLOTS;
    far_end[0].set_cn(0, capacity / 2, 2);
    far_end[0].set_cn(0, capacity, 3);
    capacity = capacity / 2;
    far_end[1].set_cn(3, capacity / 2, 2);
    far_end[1].set_cn(3, capacity - 1000, 3);
    far_end[1].cn_jitter[3] = 3;
    far_end[1].set_cn(4, capacity / 2, 2);
    far_end[1].set_cn(4, capacity - 7, 3);
    capacity = 4 * SUBSLOT_CHUNKS * maps[2].slots(7);
    far_end[2].set_cn(7, capacity / 2, 2);
    far_end[2].set_cn(7, capacity, 3);
    capacity = 4 * SUBSLOT_CHUNKS * maps[2].slots(8);
    far_end[2].set_cn(8, capacity / 2, 2);
    far_end[2].set_cn(8, capacity - 50, 3);
    capacity = 4 * SUBSLOT_CHUNKS * maps[2].slots(9);
    far_end[2].set_cn(9, capacity / 2, 2);
    far_end[2].set_cn(9, capacity - 3, 3);
    far_end[2].cn_jitter[9] = 2;
    plan_ramp(3, far_end[3].map, 1);

    // Write maps and regions. Unused services keep regions that overlap these, and never receive a word.
    write_register(0, MAP_FILL, map_fill_word(1, 0, 1, 0, MAP_ROWS - 1));
    write_register(0, STORE_CFG + 0, store_cfg_word(1, 0, 1024));
    write_register(1, MAP_FILL, map_fill_word(1, 3, 2, 0, MAP_ROWS - 1));
    write_register(1, STORE_CFG + 3, store_cfg_word(1, 0, 512));
    write_register(1, STORE_CFG + 4, store_cfg_word(1, 512, 512));
    write_register(2, MAP_FILL, map_fill_word(1, 7, 3, 0, MAP_ROWS - 1));
    write_register(2, MAP_FILL, map_fill_word(0, 0, 1, 100, 101));
    write_register(2, MAP_ROW + 50, 32'hBF00_8889);
    write_register(2, STORE_CFG + 7, store_cfg_word(1, 0, 256));
    write_register(2, STORE_CFG + 8, store_cfg_word(1, 256, 256));
    write_register(2, STORE_CFG + 9, store_cfg_word(1, 512, 256));
    check_aligned();
    commit_at(0, 2, 2);
    $display("[%0.3f ns] configuration done", $realtime);
    wait_multiframe(2, 2);
    #300.0;
    for (int c = 0; c < 3; c++) begin
      check_activation(c);
    end
    check_register(0, SVC_SLOTS + 0, SUBSLOTS, 32'h1FF);
    check_register(1, SVC_SLOTS + 4, SUBSLOTS / 2, 32'h1FF);
    check_register(2, SVC_SLOTS + 8, maps[2].slots(8), 32'h1FF);

    // Full load from multiframe 3
    wait_multiframe(0, 3);
    #1000.0;
    progress();
    check_register(0, SVC_CN + 0, 4 * SUBSLOT_CHUNKS * SUBSLOTS, 32'hFFFF);
    check_drained(2500.0);
    progress();
    check_no_loss();
    check_counts();
  endtask

  int polls_pending = 0;

  // Poll alignment after a line reset
  task automatic poll_alignment(int n, bit expected, logic [31:0] kept);
    logic [31:0] value;
    while ($realtime < release_time[n] + 1200.0) begin
      #20.0;
    end
    read_register(n, LINE_STATUS, value);
    if (access_end > release_time[n] + 2150.0) begin
      fail($sformatf("line %0d: alignment poll answered too late to judge the first word", n));
    end else if (value[0] != expected) begin
      fail($sformatf("line %0d: in frame %0b at 1.2 us after reset, expected %0b (first word %s)", n, value[0],
                     expected, expected ? "accepted on the third edge" : "ignored on the second edge"));
    end
    if (!expected) begin
      while ($realtime < release_time[n] + 2400.0) begin
        #20.0;
      end
      check_register(n, LINE_STATUS, 32'h1, 32'h1);
    end
    check_register(n, SVC_CFG + services - 1, kept);
    $display("[%0.3f ns] line %0d aligned again", $realtime, n);
  endtask

  // Give one service a single sub-slot and Cn 121, the rest of its line idle. A twelvefold loop scale and a
  // target fill of 0 drain this slow stream in small containers instead of one every 7 us.
  task automatic setup_single_slot(int line, int client, int effective);
    iwf_map map = new(services);
    void'(map.fill(map_fill_word(1, client + 1, services - client - 1, 0, MAP_ROWS - 1)));
    map.service[20] = client;
    far_end[line].switch_map(map, effective);
    far_end[line].set_cn(client, 121, effective);
    write_register(line, MAP_FILL, map_fill_word(1, client + 1, services - client - 1, 0, MAP_ROWS - 1));
    write_register(line, MAP_ROW + 5, map.row_word(5));
    write_register(line, LOOP_TARGET, 32'd0);
    write_register(line, LOOP_SCALE, 12 * loop_scale_reset(services));
  endtask

  task automatic run_line_resets();
    int frame_of [CHANNELS] = '{3, 0, 1, 2};
    int multiframe_of [CHANNELS] = '{1, 2, 2, 2};
    int lead_of [CHANNELS] = '{2, 1, 2, 2};
    iwf_map reset_map = new(services);
    plan_half_all();

    // Write line-side markers
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(c, SVC_CFG + services - 1, svc_cfg_word(1, 0, 16'h1230 + c));
    end
    configuration_done();
    check_aligned();
    wait_multiframe(0, 1);
    #1200.0;
    progress();

    // Reset each line alone
    for (int n = 0; n < CHANNELS; n++) begin
      int number = far_end[n].frame_number(multiframe_of[n], frame_of[n]);
      wait_position(n, number - 1, FRAME_WORDS - 500);
      hold_line_reset(n);
      release_lead[n] = lead_of[n];
      release_frame[n] = number;
      if (n == 2) begin
        far_end[n].offset = (far_end[n].offset + 7) % 16;
      end
      expect_error(OP_READ, n, LINE_STATUS);
      check_register(n, LOOP_TARGET, 184, 32'hFFFF);
      if (release_frame[n] == 0) begin
        fail($sformatf("line %0d: released before its accesses finished", n));
      end
      while (release_frame[n] != 0) begin
        line_edge(n);
      end
      $display("[%0.3f ns] line %0d released %0d words before a frame start", $realtime, n, lead_of[n]);
      polls_pending++;
      fork
        automatic int m = n;
        automatic bit accepted = lead_of[n] == 2;
        begin
          poll_alignment(m, accepted, svc_cfg_word(1, 0, 16'h1230 + m));
          polls_pending--;
        end
      join_none
    end
    while (polls_pending != 0) begin
      #100.0;
    end

    // Check traffic resumed
    wait_multiframe(0, 4);
    progress();
    check_drained(2500.0);
    progress();
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(c, LINE_DROPS, 32'h0, 32'hFFFF);
      check_register(c, CN_ERRORS, 32'h0, 32'hFFFF);
      check_register(c, MAP_ROW + 7, reset_map.row_word(7));
      check_lof(c);
    end
    check_no_loss();
    check_counts();
  endtask

  task automatic run_other_resets();
    logic [31:0] value;
    iwf_map reset_map = new(services);
    int after;
    plan_half_all();
    write_register(TOP_NODE, TOP_SCRATCH, 32'hA5C3_0F01);
    write_register(0, SVC_CFG + services - 1, svc_cfg_word(1, 0, 16'h4321));
    configuration_done();
    check_aligned();
    wait_multiframe(0, 1);
    #1200.0;
    progress();
    check_ref_time();

    // Reset the ref domain
    hold_ref_reset();
    $display("[%0.3f ns] ref reset, count was %0d", $realtime, ref_frozen);
    read_register(TOP_NODE, TOP_REF_TIME, value);
    if (value - (ref_frozen - 16) > 20) begin
      fail($sformatf("REF_TIME %0d during the ref reset, expected it frozen near %0d", value, ref_frozen));
    end
    release_ref_reset();
    check_ref_time();
    #300.0;
    check_ref_time();
    progress();

    // Reset the ring mid-access
    ring_lock();
    ring_send(ring_request(OP_WRITE, 3, LOOP_TARGET, 32'd180), 7);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_answers.delete();
    @(negedge ring_clk);
    ring_busy = 1'b0;
    check_register(3, LOOP_TARGET, 180, 32'hFFFF);
    expect_silence("write abandoned by the ring reset", 60);
    $display("[%0.3f ns] ring reset with an access in flight", $realtime);

    // Send from the second edge
    ring_lock();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send(ring_request(OP_READ, TOP_NODE, TOP_ID, '0), 7);
    ring_wait(80);
    ring_busy = 1'b0;
    if (ring_answers.size() != 0) begin
      fail("request whose first byte came on the second edge after the ring reset was answered");
      ring_answers.delete();
    end
    check_register(TOP_NODE, TOP_ID, ID_VALUE);
    write_register(3, LOOP_TARGET, 32'd184);
    progress();

    // Reset the core
    hold_core_reset();
    after = far_end[0].multiframe;
    $display("[%0.3f ns] core reset, count %0d", $realtime, ref_count());
    expect_error(OP_READ, TOP_NODE, TOP_SCRATCH);
    expect_error(OP_READ, 1, LOOP_TARGET);
    for (int s = 5; s < 7; s++) begin
      far_end[1].set_client(s, 1, after + 1);
    end
    release_core_reset();
    check_register(TOP_NODE, TOP_SCRATCH, 32'h0);
    check_ref_time();
    check_register(2, DUE_DROPS, 32'h0, 32'hFFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(c, LINE_STATUS, 32'h1, 32'h1);
    end
    check_register(0, SVC_CFG + services - 1, svc_cfg_word(1, 0, 0));
    check_register(2, LOOP_TARGET, 184, 32'hFFFF);
    check_register(3, STORE_CFG + 2, store_cfg_word(1, 2 * region_reset(services), region_reset(services)));
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(c, LINE_DROPS, value);
      $display("[%0.3f ns] channel %0d: LINE_DROPS %0d after the core reset", $realtime, c, value[15:0]);
    end
    check_counts();

    // Check traffic resumed
    wait_multiframe(0, after + 2);
    progress();
    check_drained(2500.0);
    progress();
    check_ref_time();
    check_no_loss();
    check_counts();
  endtask

  // Count due events that the core's copy of Cn makes
  // With LOOP_TARGET at 0 and an empty store, each visit adds floor(Cn K / 256) to the phase and every
  // due event is dropped, so DUE_DROPS grows at the rate of the Cn values that the copy holds.
  function automatic real copy_drop_rate(logic [15:0] cn [MAX_SERVICES], output int rated);
    real per_visit = 0.0;
    rated = 0;
    for (int s = 0; s < services; s++) begin
      longint rate = (longint'(cn[s]) * loop_scale_reset(services)) / 256;
      per_visit += real'(rate) / (real'(PAYLOAD_BYTES) * 65536.0);
      rated += cn[s] != 0;
    end
    return per_visit / (services * core_period);
  endfunction

  task automatic read_cn_in_use(int n, output logic [15:0] cn [MAX_SERVICES]);
    logic [31:0] value;
    for (int s = 0; s < MAX_SERVICES; s++) begin
      cn[s] = '0;
    end
    for (int s = 0; s < services; s++) begin
      read_register(n, SVC_CN + s, value);
      cn[s] = value[15:0];
    end
  endtask

  // Read DUE_DROPS and note the span of the access
  task automatic sample_drops(int n, output int unsigned count, output real start_ns, output real end_ns);
    logic [31:0] value;
    start_ns = $realtime;
    read_register(n, DUE_DROPS, value);
    end_ns = $realtime;
    count = value[15:0];
  endtask

  // Compare the drops between two reads with a rate
  // Each service with a rate may gain or lose one event to its phase, and each read may have sampled
  // anywhere in its access.
  task automatic check_drop_rate(int n, string what, real rate, int rated, real span_ns);
    int unsigned first;
    int unsigned last;
    real first_start;
    real first_end;
    real last_start;
    real last_end;
    real expected;
    real margin;
    sample_drops(n, first, first_start, first_end);
    #(span_ns);
    sample_drops(n, last, last_start, last_end);
    expected = rate * ((last_start + last_end) - (first_start + first_end)) / 2.0;
    margin = 2.0 * rated + 1.0 + rate * ((first_end - first_start) + (last_end - last_start)) / 2.0;
    $display("[%0.3f ns] channel %0d %s: %0d due events dropped in %0.0f ns, %0.1f +- %0.1f expected", $realtime, n,
             what, last - first, (last_start + last_end - first_start - first_end) / 2.0, expected, margin);
    if (real'(last - first) < expected - margin || real'(last - first) > expected + margin) begin
      fail($sformatf("channel %0d %s: %0d due events dropped, expected %0.1f +- %0.1f from the core's copy of Cn",
                     n, what, last - first, expected, margin));
    end
  endtask

  task automatic run_cn_copy_in_reset();
    int n = 1;
    int first;
    int number;
    int rated;
    real rate;
    logic [15:0] cn [MAX_SERVICES];
    plan_half_all();
    for (int s = 0; s < services; s++) begin
      far_end[n].cn_jitter[s] = 0;
    end
    write_register(n, LOOP_TARGET, 32'd0);
    configuration_done();
    check_aligned();
    wait_multiframe(n, 1);
    #200.0;
    progress();

    // Hold a line reset and expect the rates of the Cn in use before it
    read_cn_in_use(n, cn);
    rate = copy_drop_rate(cn, rated);
    first = far_end[n].multiframe + 1;
    wait_position(n, far_end[n].frame_number(first, 0), 10);
    hold_line_reset(n);
    $display("[%0.3f ns] line %0d reset with %0d services at a Cn above 0", $realtime, n, rated);

    // Let the store drain
    #1200.0;
    check_drop_rate(n, "in the line reset", rate, rated, 2500.0);

    // Release the line and expect no rate while its Cn in use is 0
    // The release comes before frame 3 of the next multiframe, so the line is in frame from a multiframe
    // start and every service carries data again within three multiframes of the reset, as the
    // container checker allows.
    number = far_end[n].frame_number(first + 1, 3);
    release_line(n, number, 2);
    $display("[%0.3f ns] line %0d released before frame %0d", $realtime, n, number);
    #2200.0;
    check_drop_rate(n, "after the line reset", 0.0, 0, 2500.0);
    if (far_end[n].frames >= number + 5) begin
      fail($sformatf("line %0d: drops read after the Cn of frame %0d took effect", n, number + 5));
    end

    // Read the Cn received after the alignment
    wait_position(n, number + 5, 200);
    read_cn_in_use(n, cn);
    rate = copy_drop_rate(cn, rated);
    if (rated != services) begin
      fail($sformatf("line %0d: %0d services at a Cn above 0 after the realignment", n, rated));
    end

    // Reset the core inside a second line reset and expect the copy cleared
    first = far_end[n].multiframe + 1;
    wait_position(n, far_end[n].frame_number(first, 0), 10);
    hold_line_reset(n);
    $display("[%0.3f ns] line %0d reset again", $realtime, n);
    #1200.0;
    check_drop_rate(n, "in the second line reset", rate, rated, 2000.0);
    hold_core_reset();
    #20.0;
    release_core_reset();
    write_register(n, LOOP_TARGET, 32'd0);
    $display("[%0.3f ns] core reset inside the line reset", $realtime);
    check_drop_rate(n, "after the core reset", 0.0, 0, 2000.0);
    release_line(n, far_end[n].frame_number(first + 1, 3), 2);

    // Check traffic resumed
    wait_position(n, far_end[n].frame_number(first + 3, 1), 0);
    progress();
    check_drained(2500.0);
    progress();
    check_no_loss();
    check_counts();
  endtask

  task automatic run_reassign();
    iwf_map next;
    int first = 5;
    int second = 6;
    int moved = 0;
    int returned = 0;
    int fixed;
    bit changed [MAP_ROWS];

    // Move sub-slots between two services
    plan_half_all();
    next = far_end[3].map.copy();
    foreach (changed[r]) begin
      changed[r] = 0;
    end
    for (int i = 0; i < SUBSLOTS; i++) begin
      if (next.service[i] == first && moved < 7) begin
        next.service[i] = second;
        moved++;
        changed[i / 4] = 1;
      end else if (next.service[i] == second && returned < 2) begin
        next.service[i] = first;
        returned++;
        changed[i / 4] = 1;
      end
    end
    far_end[3].switch_map(next, 2);
    far_end[3].set_cn(first, 4 * SUBSLOT_CHUNKS * next.slots(first) - 5, 2);
    far_end[3].set_cn(second, 4 * SUBSLOT_CHUNKS * next.slots(second) * 3 / 5, 2);

    // Fix the Cn of a third service at a third of its capacity, while the line announces about a half
    fixed = 4 * SUBSLOT_CHUNKS * next.slots(7) / 3;
    far_end[3].set_fixed(7, fixed, 2);
    write_register(3, SVC_CFG + 7, svc_cfg_word(1, 1, fixed));
    for (int r = 0; r < MAP_ROWS; r++) begin
      if (changed[r]) begin
        write_register(3, MAP_ROW + r, next.row_word(r));
      end
    end
    check_register(3, SVC_SLOTS + first, (next.slots(first) << 16) | far_end[3].map.slots(first), 32'h01FF_01FF);
    check_register(3, SVC_SLOTS + second, (next.slots(second) << 16) | far_end[3].map.slots(second), 32'h01FF_01FF);
    configuration_done();
    check_aligned();

    // Commit the change
    commit_at(3, 3, 2);
    check_register(3, COMMIT, 32'h1, 32'h1);
    progress();
    wait_multiframe(3, 2);
    #300.0;
    check_activation(3);
    check_register(3, SVC_SLOTS + first, (next.slots(first) << 16) | next.slots(first), 32'h01FF_01FF);
    check_register(3, SVC_SLOTS + second, (next.slots(second) << 16) | next.slots(second), 32'h01FF_01FF);
    check_register(3, SVC_CN + first, far_end[3].cn_now[first], 32'hFFFF);
    check_register(3, SVC_CN + 7, fixed, 32'hFFFF);
    $display("[%0.3f ns] sub-slots moved between services %0d and %0d", $realtime, first, second);

    // Both streams go on across the change
    #2000.0;
    progress();
    check_drained(2000.0);
    progress();
    check_no_loss();
    check_counts();
  endtask

  task automatic run_client_change();
    iwf_map reset_map = new(services);
    int client = 9;
    int line = 1;
    int after;
    int unsigned start;

    // Start the old client
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != line) begin
        plan_half(c, far_end[c].map, 1);
      end
    end
    setup_single_slot(line, client, 1);
    write_register(line, COMMIT, 32'h1);
    configuration_done();
    check_aligned();
    wait_multiframe(line, 1);
    #300.0;
    check_activation(line);
    check_register(line, SVC_SLOTS + client, 32'h0001_0001, 32'h01FF_01FF);

    // Disable with a partial word
    write_register(line, SVC_CFG + client, svc_cfg_word(0, 0, 0));
    commit_at(line, line, 2);
    far_end[line].set_client(client, 0, 2);
    wait_multiframe(line, 2);
    #300.0;
    check_activation(line);
    $display("[%0.3f ns] service %0d disabled after %0d bytes", $realtime, client, far_end[line].sent[client]);

    // Enable for a new client from multiframe 3
    write_register(line, SVC_CFG + client, svc_cfg_word(1, 0, 0));
    commit_at(line, line, 3);
    far_end[line].set_client(client, 1, 3);
    wait_multiframe(line, 3);
    #300.0;
    check_activation(line);
    start = far_end[line].client_starts[client][0];
    wait_delivered(line, client, start + 8, 4000.0);
    if (osu_checker.good_limit(line, client) < start + 8) begin
      fail($sformatf("new client of service %0d not delivered", client));
    end
    progress();

    // Reset the core with a partial word
    wait_delivered(line, client, start + 40, 1500.0);
    hold_core_reset();
    after = far_end[line].multiframe;
    $display("[%0.3f ns] core reset with %0d bytes of the new client sent, %0d delivered", $realtime,
             far_end[line].sent[client] - start, osu_checker.position[line][client] - start);
    #100.0;
    release_core_reset();
    far_end[line].switch_map(reset_map, after + 1);
    far_end[line].set_client(client, 1, after + 1);
    write_register(line, LOOP_TARGET, 32'd0);
    write_register(line, LOOP_SCALE, 12 * loop_scale_reset(services));
    check_register(line, SVC_SLOTS + client, (reset_map.slots(client) << 16) | reset_map.slots(client),
                   32'h01FF_01FF);
    wait_multiframe(line, after + 1);
    start = far_end[line].client_starts[client][1];
    wait_delivered(line, client, start + 8, 6000.0);
    if (osu_checker.good_limit(line, client) < start + 8) begin
      fail($sformatf("client of service %0d after the core reset not delivered", client));
    end
    progress();
    check_drained(3000.0);
    progress();
    check_no_loss();
  endtask

  // Check that every stored word of a stream reached the output
  task automatic check_emptied(int channel, int service);
    logic [31:0] fill;
    read_register(channel, STORE_FILL + service, fill);
    if (fill[15:0] != 0) begin
      fail($sformatf("channel %0d service %0d: STORE_FILL reads %0d", channel, service, fill[15:0]));
    end
    if (osu_checker.good_limit(channel, service) + 16 <= far_end[channel].sent[service]) begin
      fail($sformatf("channel %0d service %0d: %0d of %0d bytes delivered", channel, service,
                     osu_checker.good_limit(channel, service), far_end[channel].sent[service]));
    end
  endtask

  task automatic run_load_step();
    // Plan full load from empty on lines 0 and 1, and from half load in multiframe 4 on lines 2 and 3
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        int capacity = far_end[c].capacity(s);
        if (c < 2) begin
          far_end[c].set_cn(s, capacity, 1);
        end else begin
          far_end[c].set_cn(s, capacity / 2, 1);
          far_end[c].set_cn(s, capacity, 4);
        end
      end
    end
    check_aligned();

    // Run into full load on every line
    wait_multiframe(0, 3);
    progress();
    wait_multiframe(2, 6);
    progress();
    check_no_loss();
    check_drained(2000.0);
    progress();
    check_counts();
  endtask

  // Read the newest words of every service in small containers
  // Lines 2 and 3 run at three-quarter load with LOOP_TARGET 0 and a twelvefold loop scale, so that a
  // container often starts at a word whose write still waits in the store's write buffer.
  task automatic run_small_containers();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        int capacity = far_end[c].capacity(s);
        if (c < 2) begin
          far_end[c].set_cn(s, capacity, 1);
        end else begin
          far_end[c].set_cn(s, capacity / 2, 1);
          far_end[c].set_cn(s, capacity * 3 / 4, 4);
        end
      end
    end
    for (int c = 2; c < CHANNELS; c++) begin
      write_register(c, LOOP_TARGET, 32'd0);
      write_register(c, LOOP_SCALE, 12 * loop_scale_reset(services));
    end
    check_aligned();

    // Run into the higher load
    wait_multiframe(0, 3);
    progress();
    wait_multiframe(2, 6);
    progress();
    check_no_loss();
    check_drained(2000.0);
    progress();
    check_counts();
  endtask

  task automatic run_take_away();
    int line = 0;
    int away = 5;
    int stopped = 6;
    int slow = 7;
    int bound_ns = 6000;
    int waited_ns = 0;
    logic [31:0] away_fill;
    logic [31:0] stopped_fill;
    logic [31:0] slow_fill;
    logic [31:0] target;
    int slow_total = 0;

    // Plan random loads, and three slow services on one line
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        int capacity = far_end[c].capacity(s);
        far_end[c].set_cn(s, int'(mix(seed * 64 + 16 * c + s) % (capacity + 1)), 1);
      end
    end
    far_end[line].set_cn(away, 228, 1);
    far_end[line].set_cn(stopped, 98, 1);
    far_end[line].set_cn(stopped, 0, 2);
    far_end[line].set_cn(slow, 184, 1);
    check_aligned();

    // Take one service away as the integration notes describe
    wait_multiframe(line, 1);
    #2000.0;
    read_register(line, STORE_FILL + away, away_fill);
    $display("[%0.3f ns] service %0d holds %0d bytes", $realtime, away, away_fill[15:0]);
    write_register(line, SVC_CFG + away, svc_cfg_word(0, 0, 0));
    commit_at(line, line, 2);
    far_end[line].set_client(away, 0, 2);
    wait_multiframe(line, 2);
    #300.0;
    check_activation(line);
    check_register(line, SVC_CN + away, 228, 32'hFFFF);
    $display("[%0.3f ns] service %0d disabled, service %0d stopped", $realtime, away, stopped);

    // Wait for both stores to empty
    do begin
      #1000.0;
      waited_ns += 1000;
      read_register(line, STORE_FILL + away, away_fill);
      read_register(line, STORE_FILL + stopped, stopped_fill);
      $display("[%0.3f ns] STORE_FILL %0d and %0d bytes", $realtime, away_fill[15:0], stopped_fill[15:0]);
    end while ((away_fill[15:0] != 0 || stopped_fill[15:0] != 0) && waited_ns < bound_ns);
    check_emptied(line, away);
    check_emptied(line, stopped);

    // Sample a live slow service, whose fill stays within a container of the target
    read_register(line, LOOP_TARGET, target);
    repeat (4) begin
      #500.0;
      read_register(line, STORE_FILL + slow, slow_fill);
      $display("[%0.3f ns] live service %0d holds %0d bytes", $realtime, slow, slow_fill[15:0]);
      slow_total += slow_fill[15:0];
      if (slow_fill[15:0] > target[15:0] + PAYLOAD_BYTES) begin
        fail($sformatf("service %0d: STORE_FILL %0d bytes, target %0d", slow, slow_fill[15:0], target[15:0]));
      end
    end
    if (slow_total == 0) begin
      fail($sformatf("service %0d: the store of a live service was emptied", slow));
    end
    check_drained(2000.0);
    progress();
    check_no_loss();
  endtask

  task automatic run_config_in_reset();
    int line = 2;
    int marker = SVC_CFG + services - 1;
    logic [31:0] written;
    bit error;
    int errors = 0;
    iwf_map reset_map = new(services);
    plan_half_all();
    write_register(line, marker, svc_cfg_word(1, 0, 16'h0A0A));
    write_register(line, MAP_ROW + 50, 32'h8182_8384);
    written = svc_cfg_word(1, 0, 16'h0A0A);
    configuration_done();
    check_aligned();
    wait_multiframe(0, 1);
    #800.0;
    progress();

    // Access during a line reset
    hold_line_reset(line);
    expect_error(OP_WRITE, line, marker, svc_cfg_word(1, 0, 16'h0B0B));
    expect_error(OP_WRITE, line, MAP_ROW + 50, 32'h8586_8788);
    expect_error(OP_READ, line, marker);
    expect_error(OP_WRITE, line, MAP_FILL, map_fill_word(1, 0, 1, 0, 118));
    check_register(line, LOOP_TARGET, 184, 32'hFFFF);
    line_edge(line);
    line_rst_n[line] = 1'b1;
    #60.0;
    check_register(line, marker, written);
    check_register(line, MAP_ROW + 50, 32'h8182_8384);
    check_register(line, MAP_ROW + 51, reset_map.row_word(51));

    // Begin a line reset with a write in flight
    for (int k = 0; k < 4; k++) begin
      logic [31:0] data = svc_cfg_word(1, 0, 16'h0C00 + k);
      write_into_line_reset(line, marker, data, 16.0 * k, error);
      errors += error;
      if (!error) begin
        written = data;
      end
      check_register(line, marker, written);
    end
    if (errors == 0) begin
      fail("no write in flight met the line reset");
    end
    $display("[%0.3f ns] %0d of 4 writes in flight answered with an error", $realtime, errors);

    // Release before frame 3
    begin
      int resume = far_end[line].multiframe + 1;
      int number = far_end[line].frame_number(resume, 3);
      wait_position(line, number - 1, FRAME_WORDS - 300);
      hold_line_reset(line);
      release_line(line, number, 2);
      wait_multiframe(line, resume + 2);
    end
    progress();
    check_drained(2500.0);
    progress();
    check_no_loss();
    check_counts();
  endtask

  // Read LINE_STATUS `delay` ns after the start of frame `number`
  task automatic check_in_frame(int n, int number, real delay, bit expected);
    wait_frame(n, number);
    #(delay);
    check_register(n, LINE_STATUS, expected, 32'h1);
  endtask

  task automatic fail_presync(int n);
    int number = far_end[n].frame_number(2, 0);
    far_end[n].spoil_fas(number + 1);
    wait_position(n, number - 1, FRAME_WORDS - 500);
    hold_line_reset(n);
    release_line(n, number, 2);
    check_in_frame(n, number + 1, 300.0, 0);
    check_in_frame(n, number + 3, 300.0, 1);
    $display("[%0.3f ns] line %0d in frame after a failed presync", $realtime, n);
  endtask

  // Expect line `n` out of frame after the missed signal of frame `number`
  task automatic lose_frame(int n, int number);
    wait_frame(n, number);
    osu_checker.frame_loss(n, far_end[n].multiframe);
    #300.0;
    check_register(n, LINE_STATUS, 32'h0, 32'h1);
    $display("[%0.3f ns] line %0d lost frame after five missed signals", $realtime, n);
  endtask

  task automatic run_frame_loss();
    int first [CHANNELS];
    plan_half_all();
    for (int c = 0; c < CHANNELS; c++) begin
      first[c] = far_end[c].frame_number(c == 0 ? 0 : 1, 1);
    end

    // Spoil four signals in a row on line 0, one good, then five more. Lines 0 and 1 lose frame in the second
    // frame of a multiframe and line 3 in the third, so that all three lose it part-way through a multiframe.
    for (int k = 0; k < 10; k++) begin
      if (k != 4) begin
        far_end[0].spoil_fas(first[0] + k);
      end
    end
    for (int k = 0; k < 5; k++) begin
      far_end[1].spoil_fas(first[1] + k);
      far_end[3].spoil_fas(first[3] + 1 + k);
    end
    configuration_done();
    check_aligned();

    // Reset line 2 and spoil the signal that would confirm its first one, so that presync fails
    polls_pending++;
    fork
      begin
        fail_presync(2);
        polls_pending--;
      end
    join_none

    // Line 0 stays in frame through four misses twice, every line hunts after its fifth
    check_in_frame(0, first[0] + 3, 300.0, 1);
    lose_frame(1, first[1] + 4);
    check_in_frame(0, first[0] + 8, 300.0, 1);
    lose_frame(0, first[0] + 9);
    lose_frame(3, first[3] + 5);
    check_in_frame(1, first[1] + 7, 300.0, 1);
    check_in_frame(0, first[0] + 12, 300.0, 1);
    check_in_frame(3, first[3] + 8, 300.0, 1);
    while (polls_pending != 0) begin
      #100.0;
    end

    // Check traffic resumed once Cn has been received again
    wait_multiframe(0, 4);
    #1500.0;
    progress();
    check_drained(2500.0);
    progress();
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(c, LINE_DROPS, 32'h0, 32'hFFFF);
      check_register(c, CN_ERRORS, 32'h0, 32'hFFFF);
      check_lof(c);
    end
    check_no_loss();
    check_counts();
  endtask

  // Services of the mixed map: two mapped but disabled at first, one that changes client, and three with a fixed
  // Cn, the last of them above its capacity
  int quiet_service [CHANNELS][2] = '{'{11, 4}, '{10, 14}, '{9, 1}, '{8, 3}};
  int changed_service [CHANNELS] = '{7, 3, 12, 14};
  int fixed_service [CHANNELS][3] = '{'{13, 2, 9}, '{13, 5, 0}, '{13, 6, 15}, '{13, 0, 6}};

  function automatic bit plain_service(int channel, int service);
    return service != quiet_service[channel][0] && service != quiet_service[channel][1] &&
           service != changed_service[channel];
  endfunction

  function automatic int fixed_role(int channel, int service);
    for (int k = 0; k < 3; k++) begin
      if (fixed_service[channel][k] == service) begin
        return k;
      end
    end
    return -1;
  endfunction

  // First of two services that differ only in bit `b`, both carrying traffic throughout
  function automatic int pair_base(int channel, int b);
    for (int k = 0; k < 16; k++) begin
      int low = (5 * channel + 3 * b + k) % 16;
      int high = low + (1 << b);
      if (low[b] == 1'b0 && plain_service(channel, low) && plain_service(channel, high)) begin
        return low;
      end
    end
    fail($sformatf("channel %0d: no pair of services differing in bit %0d", channel, b));
    return 0;
  endfunction

  task automatic write_row(int channel, iwf_map map, int row, logic [31:0] word);
    map.set_row(row, word);
    write_register(channel, MAP_ROW + row, word);
  endtask

  // Rotate every service over the four chunk positions, give the quiet services whole rows, and pair services
  // that differ in one bit in all four arrangements of a row. At 16 services the rotation also maps service 16,
  // whose chunks are discarded.
  task automatic write_mixed_map(int channel, iwf_map map);
    fill_map(channel, map, map_fill_word(1, 0, 17, 0, 100));
    fill_map(channel, map, map_fill_word(1, quiet_service[channel][0], 1, 48, 50));
    fill_map(channel, map, map_fill_word(1, quiet_service[channel][1], 1, 51, 52));
    for (int b = 0; b < 4; b++) begin
      int low = pair_base(channel, b);
      logic [7:0] low_entry = {2'b10, 6'(low)};
      logic [7:0] high_entry = {2'b10, 6'(low + (1 << b))};
      write_row(channel, map, 101 + 4 * b, {low_entry, high_entry, low_entry, high_entry});
      write_row(channel, map, 102 + 4 * b, {high_entry, low_entry, high_entry, low_entry});
      write_row(channel, map, 103 + 4 * b, {low_entry, low_entry, high_entry, high_entry});
      write_row(channel, map, 104 + 4 * b, {high_entry, high_entry, low_entry, low_entry});
    end
    write_row(channel, map, 118, {8'hBF, 8'(8'h80 + services + channel), 8'h00, 8'h8C});
  endtask

  function automatic logic [15:0] value_pattern(int service);
    return 16'(32'hA5A5 ^ (service * 32'h1111));
  endfunction

  // Fixed Cn of role `role` in phase `phase`: bits 0 to 9 alternate between the phases, and the third role
  // asks for more than the capacity
  function automatic int fixed_value(iwf_map map, int service, int role, int phase);
    int capacity = 4 * SUBSLOT_CHUNKS * map.slots(service);
    if (role == 2) begin
      return 'hC000 | capacity / 4;
    end
    return (capacity / 2) | ((role + phase) % 2 == 0 ? 'h155 : 'h2AA);
  endfunction

  task automatic check_fixed_cn(int phase);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3 - phase; k++) begin
        check_register(c, SVC_CN + fixed_service[c][k], far_end[c].cn_now[fixed_service[c][k]], 32'hFFFF);
      end
    end
  endtask

  // SVC_CFG of a service at the start (stage 0), with the quiet services enabled and the changing one stopped
  // (stage 1), and with all enabled (stage 2)
  function automatic logic [31:0] mixed_setting(int channel, iwf_map map, int service, int stage);
    int role = fixed_role(channel, service);
    bit quiet = service == quiet_service[channel][0] || service == quiet_service[channel][1];
    if (stage == 0 && quiet || stage == 1 && service == changed_service[channel]) begin
      return svc_cfg_word(0, 0, value_pattern(service));
    end
    if (role >= 0 && (stage == 0 || role < 2)) begin
      return svc_cfg_word(1, 1, fixed_value(map, service, role, stage > 0));
    end
    return svc_cfg_word(1, 0, value_pattern(service));
  endfunction

  task automatic run_mixed_map();
    iwf_map maps [CHANNELS];
    iwf_map empty = new(services);
    int first;
    int region = region_reset(services);
    int base = 0;
    int emptied = 0;
    logic [31:0] value;

    // Write the maps and the settings of the special services
    for (int c = 0; c < CHANNELS; c++) begin
      maps[c] = new(services);
      write_mixed_map(c, maps[c]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        if (mixed_setting(c, maps[c], s, 0) != svc_cfg_word(1, 0, value_pattern(s))) begin
          write_register(c, SVC_CFG + s, mixed_setting(c, maps[c], s, 0));
        end
      end
    end

    // Plan the far ends
    first = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      first = far_end[c].multiframe + 2 > first ? far_end[c].multiframe + 2 : first;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      far_end[c].switch_map(maps[c], first);
      for (int s = 0; s < services; s++) begin
        int capacity = 4 * SUBSLOT_CHUNKS * maps[c].slots(s);
        int cn = capacity * (11 + (7 * s + 3 * c) % 9) / 20 - 1 - (s + c) % 5;
        int role = fixed_role(c, s);
        if (capacity == 0) begin
          continue;
        end
        far_end[c].cn_jitter[s] = (s + c) % 4 == 3 ? 2 : 0;
        if (s == changed_service[c]) begin
          far_end[c].cn_jitter[s] = 0;
          cn |= 1;
        end
        far_end[c].set_cn(s, cn, first);
        if (role >= 0) begin
          far_end[c].set_fixed(s, fixed_value(maps[c], s, role, 0), first);
          if (role < 2 && fixed_value(maps[c], s, role, 0) > capacity) begin
            fail($sformatf("channel %0d service %0d: fixed Cn above a capacity of %0d", c, s, capacity));
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        far_end[c].set_client(quiet_service[c][k], 0, first);
        osu_checker.quiet[c][quiet_service[c][k]] = 1'b1;
      end
    end
    commit_at(0, CHANNELS - 1, first);
    $display("[%0.3f ns] configuration done for multiframe %0d", $realtime, first);

    // Move every region of channel 0 to a new base and size before data arrives
    for (int s = services - 1; s >= 0; s--) begin
      int size = region >= 32 ? (s % 2 == 0 ? region - 16 : region + 16) : region;
      write_register(0, STORE_CFG + s, store_cfg_word(1, base, size));
      base += size;
    end

    // Give the other services of channel 0 varied shadow settings, which the next activations carry along
    for (int s = 0; s < services; s++) begin
      if (mixed_setting(0, maps[0], s, 0) == svc_cfg_word(1, 0, value_pattern(s))) begin
        write_register(0, SVC_CFG + s, mixed_setting(0, maps[0], s, 0));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_multiframe(c, first);
    end
    #300.0;
    for (int c = 0; c < CHANNELS; c++) begin
      check_activation(c);
    end

    // Enable the quiet services, stop the changing one with a partial word, and swap the fixed patterns
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < services; s++) begin
        if (mixed_setting(c, maps[c], s, 1) != mixed_setting(c, maps[c], s, 0)) begin
          write_register(c, SVC_CFG + s, mixed_setting(c, maps[c], s, 1));
        end
      end
      for (int k = 0; k < 2; k++) begin
        far_end[c].set_client(quiet_service[c][k], 1, first + 2);
      end
      far_end[c].set_client(changed_service[c], 0, first + 2);
      for (int k = 0; k < 3; k++) begin
        far_end[c].set_fixed(fixed_service[c][k], k < 2 ? fixed_value(maps[c], fixed_service[c][k], k, 1) : -1,
                             first + 2);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_multiframe(c, first + 1);
    end
    commit_at(0, CHANNELS - 1, first + 2);
    check_fixed_cn(0);
    progress();
    for (int c = 0; c < CHANNELS; c++) begin
      osu_checker.quiet[c][quiet_service[c][0]] = 1'b0;
      osu_checker.quiet[c][quiet_service[c][1]] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_multiframe(c, first + 2);
    end
    #300.0;
    for (int c = 0; c < CHANNELS; c++) begin
      int changed = changed_service[c];
      check_activation(c);
      if (far_end[c].sent[changed] % 16 == 0) begin
        fail($sformatf("channel %0d service %0d stopped without a partial word", c, changed));
      end
    end
    $display("[%0.3f ns] quiet services enabled, services %0d %0d %0d %0d stopped", $realtime,
             changed_service[0], changed_service[1], changed_service[2], changed_service[3]);

    // Start a new client on the stopped service
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(c, SVC_CFG + changed_service[c], mixed_setting(c, maps[c], changed_service[c], 2));
      far_end[c].set_client(changed_service[c], 1, first + 3);
    end
    commit_at(0, CHANNELS - 1, first + 3);

    // Read the settings back
    for (int s = 0; s < services; s++) begin
      check_register(0, SVC_CFG + s, mixed_setting(0, maps[0], s, 2));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int quiet = quiet_service[c][0];
      check_register(c, MAP_ROW + 118, maps[c].row_word(118));
      check_register(c, SVC_SLOTS + quiet, (maps[c].slots(quiet) << 16) | maps[c].slots(quiet));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      wait_multiframe(c, first + 3);
    end
    #300.0;
    for (int c = 0; c < CHANNELS; c++) begin
      check_activation(c);
    end
    check_fixed_cn(1);
    progress();
    wait_multiframe(0, first + 4);

    // Unmap channel 0 from the next multiframe on
    void'(empty.fill(map_fill_word(0, 0, 1, 0, MAP_ROWS - 1)));
    far_end[0].switch_map(empty, first + 5);
    write_register(0, MAP_FILL, map_fill_word(0, 0, 1, 0, MAP_ROWS - 1));
    commit_at(0, 0, first + 5);
    check_drained(2500.0);
    progress();
    check_no_loss();

    // Check that the unmapped services have sent every stored byte
    wait_multiframe(0, first + 5);
    #2000.0;
    for (int s = 0; s < services; s++) begin
      check_register(0, STORE_FILL + s, 32'h0, 32'hFFFF);
    end

    // Stop the loop and the line of channel 1, so that every store keeps what it holds
    // The core's Cn copy is held through the line reset, so no service of the channel counts as stopped.
    write_register(1, LOOP_TARGET, 32'hFFFF);
    #400.0;
    hold_line_reset(1);
    #400.0;

    // Empty every region by writing it, and sample what every fourth held before
    for (int s = 0; s < services; s++) begin
      if (s % 4 == 0) begin
        read_register(1, STORE_FILL + s, value);
        emptied += value[15:0] != 0;
      end
      osu_checker.quiet[1][s] = 1'b1;
      write_register(1, STORE_CFG + s, store_cfg_word(1, s * region, region));
      check_register(1, STORE_FILL + s, 32'h0, 32'hFFFF);
    end
    $display("[%0.3f ns] channel 1: %0d of %0d sampled regions held data when written", $realtime, emptied,
             (services + 3) / 4);
    if (emptied < services / 8) begin
      fail($sformatf("channel 1: only %0d sampled regions held data when written", emptied));
    end
    #500.0;
    progress();
    check_no_loss();
    check_counts();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int region = region_reset(services);
    int dropped = services - 2;
    iwf_map shadow = new(services);
    iwf_map reset_map = new(services);
    logic [7:0] mfas_before;
    plan_half_all();

    // Corrupt two Cn chunks
    far_end[1].corrupt_plan[2] = 1'b1;
    far_end[1].corrupt_plan[13] = 1'b1;

    // Disable one store
    write_register(0, STORE_CFG + dropped, store_cfg_word(0, dropped * region, region));
    osu_checker.refused[0][dropped] = 1'b1;
    check_register(0, STORE_CFG + dropped, store_cfg_word(0, dropped * region, region));
    configuration_done();
    check_aligned();

    // Top registers
    check_register(TOP_NODE, TOP_ID, ID_VALUE);
    check_register(TOP_NODE, TOP_SCRATCH, 32'h0);
    write_register(TOP_NODE, TOP_SCRATCH, 32'h8BAD_F00D);
    check_register(TOP_NODE, TOP_SCRATCH, 32'h8BAD_F00D);
    write_register(TOP_NODE, TOP_SCRATCH, 32'h1234_5678 ^ mix(seed));
    check_register(TOP_NODE, TOP_SCRATCH, 32'h1234_5678 ^ mix(seed));
    write_register(TOP_NODE, TOP_ID, 32'h0);
    check_register(TOP_NODE, TOP_ID, ID_VALUE);
    check_ref_time();
    check_counts();

    // Error answers
    expect_error(0, TOP_NODE, TOP_ID);
    expect_error(3, 1, LOOP_TARGET);
    for (int node = 5; node < 8; node++) begin
      expect_error(OP_READ, node, 0);
    end
    expect_error(OP_READ, TOP_NODE, 'h0004);
    expect_error(OP_WRITE, TOP_NODE, 'hFFFF, 32'h1);
    expect_error(OP_READ, 0, MAP_ROW + MAP_ROWS);
    expect_error(OP_READ, 1, 'h0086);
    expect_error(OP_READ, 2, SVC_CFG + services);
    expect_error(OP_READ, 3, 'h0200);
    expect_error(OP_READ, 0, CONTAINERS + 1);
    expect_error(OP_WRITE, 1, STORE_CFG + services, 32'h0);
    expect_error(OP_READ, 2, 'hFFFF);
    for (int node = 0; node < CHANNELS; node++) begin
      expect_error(OP_READ, node, STORE_FILL + services + node);
    end
    expect_error(OP_READ, 0, STORE_FILL + 63);
    expect_error(OP_READ, 1, SVC_SLOTS + services);
    expect_error(OP_READ, 3, SVC_CN + services);
    $display("[%0.3f ns] error answers checked", $realtime);

    // Every node answers for itself
    for (int node = 0; node < CHANNELS; node++) begin
      write_register(node, SVC_CFG + services - 1, svc_cfg_word(1, 0, 16'h0100 + node));
    end
    for (int node = 0; node < CHANNELS; node++) begin
      check_register(node, SVC_CFG + services - 1, svc_cfg_word(1, 0, 16'h0100 + node));
      check_register(node, MAP_ROW + 3 * node, reset_map.row_word(3 * node));
      check_register(node, STORE_CFG + node, store_cfg_word(1, node * region, region));
      check_register(node, SVC_SLOTS + node, (reset_map.slots(node) << 16) | reset_map.slots(node));
    end

    // Unlisted bits read 0
    write_register(1, SVC_CFG + services - 2, 32'hFFFF_FFFF);
    check_register(1, SVC_CFG + services - 2, 32'hC000_FFFF);
    write_register(1, SVC_CFG + services - 2, svc_cfg_word(1, 0, 0));
    write_register(3, LOOP_TARGET, 32'h1234_00B8);
    check_register(3, LOOP_TARGET, 32'h0000_00B8);
    write_register(3, LOOP_SCALE, {12'hABC, 20'(loop_scale_reset(services))});
    check_register(3, LOOP_SCALE, loop_scale_reset(services));
    write_register(2, MAP_ROW + 100, 32'hC1FF_0083);
    shadow.set_row(100, 32'hC1FF_0083);
    check_register(2, MAP_ROW + 100, shadow.row_word(100));

    // Check MAP_FILL ranges
    expect_error(OP_WRITE, 2, MAP_FILL, map_fill_word(1, 3, 0, 10, 20));
    expect_error(OP_WRITE, 2, MAP_FILL, map_fill_word(1, 3, 5, 20, 10));
    expect_error(OP_WRITE, 2, MAP_FILL, map_fill_word(1, 3, 5, 100, 119));
    check_register(2, MAP_ROW + 15, reset_map.row_word(15));
    fill_map(2, shadow, map_fill_word(1, 3, 5, 10, 20));
    check_register(2, MAP_FILL, 32'h0);
    for (int r = 10; r <= 20; r += 5) begin
      check_register(2, MAP_ROW + r, shadow.row_word(r));
    end
    check_register(2, MAP_ROW + 21, reset_map.row_word(21));
    check_register(2, SVC_SLOTS + 3, (shadow.slots(3) << 16) | reset_map.slots(3), 32'h01FF_01FF);
    check_register(2, SVC_SLOTS + 0, (shadow.slots(0) << 16) | reset_map.slots(0), 32'h01FF_01FF);
    write_register(2, MAP_FILL, map_fill_word(1, 0, services, 0, MAP_ROWS - 1));
    check_register(2, SVC_SLOTS + 3, (reset_map.slots(3) << 16) | reset_map.slots(3), 32'h01FF_01FF);
    check_register(2, MAP_ROW + 100, reset_map.row_word(100));

    // Arm and clear COMMIT
    wait_multiframe(2, multiframe[2] + 1);
    #100.0;
    write_register(2, COMMIT, 32'h1);
    check_register(2, COMMIT, 32'h1);
    wait_multiframe(2, multiframe[2] + 1);
    #300.0;
    check_register(2, COMMIT, 32'h0);
    progress();

    // Line status, Cn in use, sub-slot counts
    for (int c = 0; c < CHANNELS; c++) begin
      mfas_before = far_end[c].mfas;
      read_register(c, LINE_STATUS, value);
      if (value[0] !== 1'b1 || (value[15:8] != mfas_before && value[15:8] != far_end[c].mfas &&
                                value[15:8] != mfas_before - 8'd1)) begin
        fail($sformatf("channel %0d: LINE_STATUS %08h, MFAS on the line %02h to %02h", c, value, mfas_before,
                       far_end[c].mfas));
      end
      check_register(c, SVC_CN + 4 + c, far_end[c].cn_now[4 + c], 32'hFFFF);
    end

    // Check a busy service's fill
    begin
      longint sent_before = far_end[0].sent[4];
      longint out_before = osu_checker.bytes_out[0][4];
      longint most;
      longint least;
      read_register(0, STORE_FILL + 4, value);
      most = sent_before - out_before + (far_end[0].sent[4] - sent_before) + 16;
      least = sent_before - out_before - (osu_checker.bytes_out[0][4] - out_before) - ALLOWANCE - 64;
      if (value[2:0] != 0 || longint'(value[15:0]) > most || longint'(value[15:0]) < least) begin
        fail($sformatf("channel 0 service 4: STORE_FILL %0d, the bench allows %0d to %0d bytes", value[15:0],
                       least, most));
      end
    end

    // Store losses of the disabled service
    low = far_end[0].sent[dropped] / 16;
    read_register(0, LOSS_COUNT, value);
    high = far_end[0].sent[dropped] / 16;
    if (value[15:0] + 2 < low || value[15:0] > high || value[15:0] == 0) begin
      fail($sformatf("LOSS_COUNT %0d, the disabled service completed %0d to %0d words", value[15:0], low, high));
    end
    write_register(0, LOSS_COUNT, 32'h0);
    read_register(0, LOSS_COUNT, value);
    if (value[15:0] > 4) begin
      fail($sformatf("LOSS_COUNT %0d right after a write cleared it", value[15:0]));
    end

    // Starve due events of data on every channel at once, which runs all four builders flat out into the merge
    begin
      logic [31:0] drops [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        read_register(c, DUE_DROPS, drops[c]);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        write_register(c, LOOP_SCALE, 32'hF_FFFF);
      end
      #800.0;
      for (int c = 0; c < CHANNELS; c++) begin
        write_register(c, LOOP_SCALE, loop_scale_reset(services));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        read_register(c, DUE_DROPS, value);
        if (value[15:0] <= drops[c][15:0] && value[15:0] != 16'hFFFF) begin
          fail($sformatf("channel %0d: DUE_DROPS went from %0d to %0d with due events far faster than the data", c,
                         drops[c][15:0], value[15:0]));
        end
        write_register(c, DUE_DROPS, 32'h0);
        read_register(c, DUE_DROPS, high);
        if (high[15:0] >= value[15:0] && value[15:0] != 16'hFFFF) begin
          fail($sformatf("channel %0d: DUE_DROPS %0d after a write cleared it, %0d before", c, high[15:0],
                         value[15:0]));
        end
      end
    end

    // Check ring framing
    ring_lock();
    ring_send(ring_request(OP_READ, TOP_NODE, TOP_ID, '0), 9);
    ring_wait(600);
    ring_busy = 1'b0;
    if (ring_answers.size() != 1 || ring_answers[0][31:0] != ID_VALUE) begin
      fail("request of nine bytes not answered as one of seven");
    end
    ring_answers.delete();
    ring_lock();
    ring_send(ring_request(OP_WRITE, TOP_NODE, TOP_SCRATCH, 32'h0BAD_0BAD), 5);
    ring_wait(100);
    ring_busy = 1'b0;
    if (ring_answers.size() != 0) begin
      fail("request of five bytes answered");
      ring_answers.delete();
    end
    ring_lock();
    ring_send(ring_request(OP_READ, 1, LOOP_SCALE, '0), 7);
    ring_send(ring_request(OP_WRITE, TOP_NODE, TOP_SCRATCH, 32'h0BAD_0BAD), 7);
    ring_wait(600);
    ring_wait(100);
    repeat (100) @(negedge ring_clk);
    ring_busy = 1'b0;
    if (ring_answers.size() != 1 || ring_answers[0][31:0] != loop_scale_reset(services)) begin
      fail($sformatf("request sent before the previous answer: %0d answers, the first %010h", ring_answers.size(),
                     ring_answers.size() > 0 ? ring_answers[0] : 40'h0));
    end
    ring_answers.delete();
    check_register(TOP_NODE, TOP_SCRATCH, 32'h1234_5678 ^ mix(seed));
    $display("[%0.3f ns] ring framing checked", $realtime);

    // Check rejected Cn chunks
    wait_multiframe(1, 2);
    #300.0;
    check_register(1, CN_ERRORS, 32'd2, 32'hFFFF);
    check_register(0, CN_ERRORS, 32'h0, 32'hFFFF);
    write_register(1, CN_ERRORS, 32'h0);
    check_register(1, CN_ERRORS, 32'h0, 32'hFFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(c, LINE_DROPS, 32'h0, 32'hFFFF);
      write_register(c, LINE_DROPS, 32'h0);
    end
    check_counts();
    check_ref_time();
    check_drained(1500.0);
    for (int c = 1; c < CHANNELS; c++) begin
      check_register(c, LOSS_COUNT, 32'h0, 32'hFFFF);
    end
  endtask

  // Send a request whose last byte the ring master takes on the ring edge at `toggle`
  task automatic ring_send_at(logic [55:0] request, longint toggle, output bit error, output logic [31:0] value);
    logic [39:0] answer;
    longint send = toggle - 7 * RING_PS - RING_PS / 2;
    ring_lock();
    while (now_ps() < send) begin
      @(negedge ring_clk);
    end
    if (now_ps() != send) begin
      fail($sformatf("request for the ring edge at %0d ps sent late", toggle));
    end
    ring_send(request, 7);
    ring_wait(600);
    ring_busy = 1'b0;
    error = 1'b1;
    value = '0;
    if (ring_answers.size() == 0) begin
      fail($sformatf("no answer to the request taken at %0d ps", toggle));
    end else begin
      answer = ring_answers.pop_front();
      error = answer[33];
      value = answer[31:0];
    end
  endtask

  // Plan a write of LOF_COUNT that takes effect `lead` line edges before the count moves on the loss judged in
  // frame `number`. Call it while the line hunts: the far end slips the next frame by up to seven words, so that
  // a ring edge reaches that line edge.
  longint aim_toggle [CHANNELS];
  longint aim_edge [CHANNELS];

  task automatic plan_lof_write(int n, int number, int lead);
    longint zero = count_edge(n, number, 0);
    longint toggle = ring_edge_after(zero - 40000);
    if (lof[n].state != iwf_lof_count::HUNT) begin
      fail($sformatf("line %0d: write planned while the aligner does not hunt", n));
    end
    for (int k = 0; k < 8; k++) begin
      longint taken = access_edge(n, toggle);
      longint words = (taken + lead * LINE_PS - zero) / LINE_PS;
      if (words >= 0 && words < 8) begin
        if ((taken + lead * LINE_PS - zero) % LINE_PS != 0) begin
          fail($sformatf("line %0d: access edge %0d ps is no line edge", n, taken));
        end
        far_end[n].slip = words;
        aim_toggle[n] = toggle;
        aim_edge[n] = taken;
        $display("[%0.3f ns] line %0d: frame %0d slipped by %0d words, write aimed %0d edges before the count moves",
                 $realtime, n, number, words, lead);
        return;
      end
      toggle += RING_PS;
    end
    fail($sformatf("line %0d: no ring edge reaches the loss of frame %0d", n, number));
  endtask

  // Send the planned write; the model takes it on the edge the write was aimed at
  task automatic send_lof_write(int n, logic [31:0] data);
    bit error;
    logic [31:0] value;
    fork
      begin
        #((aim_edge[n] - now_ps()) / 1000.0);
        lof[n].write();
      end
    join_none
    ring_send_at(ring_request(OP_WRITE, n, LOF_COUNT, data), aim_toggle[n], error, value);
    if (error) begin
      fail($sformatf("line %0d: aimed write of LOF_COUNT answered with an error", n));
    end
  endtask

  // Read LOF_COUNT through a line reset, the node taking the request `early` core cycles before its first cycle
  // out of the hold that follows the reset. The hold ends 12 core edges after the first one that sees the port
  // released.
  task automatic read_lof_after_line_reset(int n, int early);
    bit error;
    logic [31:0] value;
    longint toggle;
    longint release_at;
    int unsigned count = lof[n].count;
    hold_line_reset(n);
    toggle = ring_edge_after(now_ps() + 70000);
    release_at = node_start(n, toggle) - (12 - early) * core_ps() - core_ps() / 2;
    fork
      begin
        #((release_at - now_ps()) / 1000.0);
        line_rst_n[n] = 1'b1;
      end
    join_none
    ring_send_at(ring_request(OP_READ, n, LOF_COUNT, '0), toggle, error, value);
    if (early > 0 && !error) begin
      fail($sformatf("line %0d: read taken %0d cycles before the hold ended answered %08h, expected an error", n,
                     early, value));
    end else if (early == 0 && (error || value != count)) begin
      fail($sformatf("line %0d: read in the first cycle after the hold answered %s %08h, expected %0d", n,
                     error ? "an error" : "with", value, count));
    end
    $display("[%0.3f ns] line %0d: LOF_COUNT read %0d cycles ahead of the line reset's end: %s %0d", $realtime, n,
             early, error ? "error" : "value", value);
  endtask

  // Read LOF_COUNT through a core reset, the ring master's core side seeing the request in its first cycle out
  // of the reset. The ring side still sees the reset, so the answer is an error.
  task automatic read_lof_after_core_reset(int n);
    bit error;
    logic [31:0] value;
    longint toggle;
    longint release_at;
    hold_core_reset();
    toggle = ring_edge_after(now_ps() + 70000);
    release_at = core_edge_after(toggle) - core_ps() / 2;
    fork
      begin
        #((release_at - now_ps()) / 1000.0);
        core_rst_n = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          lof[c].core_release();
        end
      end
    join_none
    ring_send_at(ring_request(OP_READ, n, LOF_COUNT, '0), toggle, error, value);
    if (!error) begin
      fail($sformatf("line %0d: read met by the core reset answered %08h, expected an error", n, value));
    end
    osu_count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_count[c] = 0;
    end
    $display("[%0.3f ns] line %0d: LOF_COUNT read in the first core cycle after the core reset answered with %s", $realtime,
             n, error ? "an error" : "data");
  endtask

  // Containers of the lines that keep traffic while the others lose frame
  int unsigned flowing [CHANNELS];

  function automatic void flowing_from();
    for (int c = 0; c < CHANNELS; c++) begin
      flowing[c] = osu_checker.containers[c];
    end
  endfunction

  function automatic void check_flowing(int first, int last);
    for (int c = first; c <= last; c++) begin
      if (osu_checker.containers[c] == flowing[c]) begin
        fail($sformatf("channel %0d: no container while another line lost frame", c));
      end
    end
  endfunction

  // Count losses of frame on every line while traffic runs
  task automatic run_lof_count();
    int loss [CHANNELS][3];
    plan_half_all();
    loss_watch = 1'b1;

    // Lines 0 and 1 lose frame in the second frame of every other multiframe and lines 2 and 3 one frame
    // later, so that each line has taken Cn again and carries traffic at every loss
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        loss[c][k] = far_end[c].frame_number(1 + 2 * k, 1 + c / 2);
        plan_loss(c, loss[c][k]);
      end
    end
    configuration_done();
    check_aligned();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_lof(c, 0);
    end

    // First losses; lines 2 and 3 still read 0 and keep their traffic
    wait_frame(0, loss[0][0]);
    #300.0;
    flowing_from();
    expect_lof(2, 0);
    expect_lof(3, 0);
    expect_lof(0, 1);
    expect_lof(1, 1);
    plan_lof_write(0, loss[0][1], 0);
    check_flowing(2, 3);
    wait_frame(2, loss[2][0]);
    #300.0;
    plan_lof_write(2, loss[2][1], 1);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_lof(c, 1);
    end

    // Clear line 3 with a write of ones
    write_register(3, LOF_COUNT, 32'hFFFF_FFFF);
    lof[3].write();
    expect_lof(3, 0);

    // Writes to other line-side registers leave the count
    write_register(0, CN_ERRORS, 32'h0);
    write_register(1, LINE_DROPS, 32'h0);
    write_register(2, SVC_CFG + services - 1, svc_cfg_word(1, 0, 0));
    for (int c = 0; c < 3; c++) begin
      expect_lof(c, 1);
    end
    progress();

    // Second losses, with a write on the edge on which line 0 counts and one a cycle ahead of line 2's count
    wait_position(0, loss[0][1] - 1, FRAME_WORDS - 300);
    send_lof_write(0, 32'h0);
    #300.0;
    plan_lof_write(1, loss[1][2], 0);
    expect_lof(2, 1);
    expect_lof(3, 0);
    expect_lof(1, 2);
    expect_lof(0, 0);
    wait_position(2, loss[2][1] - 1, FRAME_WORDS - 100);
    send_lof_write(2, 32'h0);
    #300.0;
    expect_lof(2, 1);
    expect_lof(3, 1);
    progress();

    // Third losses, with a write on the edge on which line 1 counts
    wait_position(1, loss[1][2] - 1, FRAME_WORDS - 300);
    send_lof_write(1, 32'h0);
    #300.0;
    expect_lof(0, 1);
    expect_lof(1, 0);

    // Lines 2 and 3 lose frame again while the core reset holds the count
    wait_position(2, loss[2][2] - 1, FRAME_WORDS - 250);
    hold_core_reset();
    wait_frame(3, loss[3][2]);
    #300.0;
    release_core_reset();
    #200.0;
    for (int c = 2; c < CHANNELS; c++) begin
      if (lof[c].losses != 3) begin
        fail($sformatf("line %0d: the model saw %0d losses, expected 3", c, lof[c].losses));
      end
      check_register(c, LINE_STATUS, 32'h0, 32'h1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_lof(c, 0);
    end
    progress();
  endtask

  // Deposit a count into a partition. Only the wrapper tb/iwf_tb_inside.sv, which reaches inside the design,
  // performs the deposit, so the run fails under the bench alone.
  int preset_line = -1;
  logic [15:0] preset_value;
  event preset_now;

  task automatic preset_lof(int n, int unsigned value);
    preset_line = n;
    preset_value = value;
    -> preset_now;
    #2.0;
    lof[n].count = value;
    check_lof(n);
  endtask

  // Saturate the count by real losses, clear it, and write it on the edge on which it saturates
  task automatic run_lof_saturation();
    int number = far_end[0].frame_number(1, 1);
    plan_half_all();
    loss_watch = 1'b1;
    for (int k = 0; k < 3; k++) begin
      plan_loss(0, number + 7 * k);
    end
    configuration_done();
    check_aligned();
    preset_lof(0, 'hFFFE);
    wait_frame(0, number);
    #300.0;
    expect_lof(0, 'hFFFF);
    wait_frame(0, number + 7);
    #300.0;
    plan_lof_write(0, number + 14, 0);
    expect_lof(0, 'hFFFF);
    write_register(0, LOF_COUNT, 32'h0);
    lof[0].write();
    expect_lof(0, 0);
    preset_lof(0, 'hFFFE);
    wait_position(0, number + 13, FRAME_WORDS - 300);
    send_lof_write(0, 32'h0);
    #300.0;
    expect_lof(0, 0);
    $display("[%0.3f ns] line 0: LOF_COUNT saturated and cleared", $realtime);
  endtask

  // Losses and accesses on the edges of a line, core and ring reset
  task automatic run_lof_edges();
    int number = far_end[0].frame_number(1, 1);
    plan_half_all();
    loss_watch = 1'b1;

    // Line 0's reset takes effect on the edge after its loss of frame, line 1's on the edge of its fifth miss
    for (int c = 0; c < 2; c++) begin
      plan_loss(c, number);
      hold_frame[c] = number;
      hold_word[c] = JUDGE_EDGES - c;
    end
    configuration_done();
    check_aligned();
    wait_frame(0, number);
    #600.0;
    for (int c = 0; c < 2; c++) begin
      line_edge(c);
      line_rst_n[c] = 1'b1;
    end
    $display("[%0.3f ns] lines 0 and 1 reset around their fifth missed signal", $realtime);
    expect_lof(0, 1);
    expect_lof(1, 0);

    // A write during a line reset is refused and leaves the count
    check_in_frame(0, number + 2, 300.0, 1);
    hold_line_reset(0);
    expect_error(OP_WRITE, 0, LOF_COUNT, 32'h0);
    line_edge(0);
    line_rst_n[0] = 1'b1;

    // Reads on either side of the line reset's end
    read_lof_after_line_reset(0, 1);
    read_lof_after_line_reset(0, 0);

    // Read on the third ring edge after a ring reset, and one on the second that is ignored
    ring_lock();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_send(ring_request(OP_READ, 0, LOF_COUNT, '0), 7);
    ring_wait(80);
    if (ring_answers.size() != 0) begin
      fail("LOF_COUNT read begun on the second edge after the ring reset was answered");
      ring_answers.delete();
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_send(ring_request(OP_READ, 0, LOF_COUNT, '0), 7);
    ring_wait(600);
    ring_busy = 1'b0;
    if (ring_answers.size() != 1 || ring_answers[0][33] || ring_answers[0][31:0] != lof[0].count) begin
      fail($sformatf("LOF_COUNT read begun on the third edge after the ring reset: %0d answers, the first %010h, expected %0d",
                     ring_answers.size(), ring_answers.size() > 0 ? ring_answers[0] : 40'h0, lof[0].count));
    end
    ring_answers.delete();
    $display("[%0.3f ns] ring reset: LOF_COUNT read from the third edge", $realtime);

    // The line realigns with its count kept
    check_in_frame(0, far_end[0].frames + 2, 300.0, 1);
    expect_lof(0, 1);

    // The core reset clears every count
    read_lof_after_core_reset(0);
    #200.0;
    for (int c = 0; c < CHANNELS; c++) begin
      expect_lof(c, 0);
    end
  endtask

  // A line reset that reaches in_frame one edge before the rest of the line side
  // The wrapper with checks inside the partitions clears in_frame on split_now. Without it the
  // run is an ordinary line reset.
  int split_line = -1;
  event split_now;

  task automatic run_lof_line_reset();
    configuration_done();
    check_aligned();
    expect_lof(0, 0);

    // Reset line 0 on the edge after in_frame has fallen
    line_edge(0);
    split_line = 0;
    -> split_now;
    line_rst_n[0] = 1'b0;
    osu_checker.line_reset(0, far_end[0].multiframe);
    repeat (4) line_edge(0);
    line_rst_n[0] = 1'b1;
    $display("[%0.3f ns] line 0 reset with in_frame cleared an edge early", $realtime);

    // The count stays 0 through the reset and the realignment
    check_in_frame(0, far_end[0].frames + 2, 300.0, 1);
    expect_lof(0, 0);
  endtask

  // Rewrite STORE_CFG while containers of its service are read
  task automatic run_store_cfg_in_container();
    int capacity = 4 * SUBSLOT_CHUNKS * SUBSLOTS;
    int limit = 16 * STORE_WORDS;
    logic [31:0] region = store_cfg_word(1, 0, STORE_WORDS);
    logic [31:0] fill;
    iwf_map whole = new(services);

    // Give line 0's service 0 the whole line and the whole store, so that its containers follow each other
    void'(whole.fill(map_fill_word(1, 0, 1, 0, MAP_ROWS - 1)));
    far_end[0].switch_map(whole, 2);
    far_end[0].set_cn(0, capacity / 2, 2);
    far_end[0].set_cn(0, capacity, 3);
    write_register(0, MAP_FILL, map_fill_word(1, 0, 1, 0, MAP_ROWS - 1));
    write_register(0, STORE_CFG + 0, region);
    configuration_done();
    check_aligned();
    commit_at(0, 0, 2);
    wait_multiframe(0, 3);
    #1000.0;
    progress();

    // Write the same region again at staggered times
    // Each write discards the stored words, so the payload is no longer compared.
    osu_checker.broken[0][0] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      int unsigned delivered;
      #(37.0 * k);
      write_register(0, STORE_CFG + 0, region);
      delivered = osu_checker.bytes_out[0][0];
      #1500.0;
      read_register(0, STORE_FILL + 0, fill);
      $display("[%0.3f ns] STORE_FILL %0d after write %0d", $realtime, fill, k);
      if (fill > limit) begin
        fail($sformatf("write %0d of STORE_CFG: STORE_FILL %0d above the region's %0d bytes", k, fill, limit));
      end
      if (osu_checker.bytes_out[0][0] == delivered) begin
        fail($sformatf("write %0d of STORE_CFG: no container of service 0 after it", k));
      end
    end
    check_no_loss();
  endtask

  // Write STORE_CFG with the request taken on the ring edge at `toggle`, and grant the checker its permit on
  // the edge that performs the write
  // The first word to reach the store after the write starts at most 160 bytes behind what the far end had
  // sent, the words that the demapper, the compaction and the crossing may still hold (as for a loss of frame),
  // and no later than the far end's count, plus one line word that it may count on that same edge.
  task automatic write_region_at(int n, int service, logic [31:0] data, longint toggle);
    bit error;
    logic [31:0] value;
    longint performed = core_write_edge(n, toggle);
    fork
      begin
        int unsigned sent;
        #((performed - now_ps()) / 1000.0);
        sent = far_end[n].sent[service];
        osu_checker.region_write(n, service, sent > 160 ? sent - 160 : 0, sent + 16);
      end
    join_none
    ring_send_at(ring_request(OP_WRITE, n, STORE_CFG + service, data), toggle, error, value);
    if (error) begin
      fail($sformatf("line %0d: STORE_CFG write of service %0d answered with an error", n, service));
    end
  endtask

  // Delay from a container's first beat at the partition port to its osu_sof at the output, with no other
  // channel sending and the merge always ready
  localparam int MERGE_CYCLES = 14;

  // Rewrite the region of a fast service a few cycles after one of its containers has begun
  task automatic run_store_cfg_race();
    int line = 0;
    int fast = 5;
    int writes = 60;
    int hits = 0;
    int region = region_reset(services);
    logic [31:0] setting = store_cfg_word(1, fast * region, region);
    logic [31:0] fill;
    iwf_map map = new(services);
    int unsigned noise = mix(seed ^ 32'h51ce);
    int capacity;

    // Give the fast service 400 sub-slots at half rate and five others the rest at random rates
    void'(map.fill(map_fill_word(1, fast, 1, 0, 99)));
    void'(map.fill(map_fill_word(1, 0, 5, 100, MAP_ROWS - 1)));
    far_end[line].switch_map(map, 2);
    capacity = 4 * SUBSLOT_CHUNKS * map.slots(fast);
    far_end[line].set_cn(fast, capacity / 16, 2);
    far_end[line].set_cn(fast, capacity / 4, 3);
    far_end[line].set_cn(fast, capacity / 2, 4);
    for (int s = 0; s < 5; s++) begin
      far_end[line].set_cn(s, int'(mix(seed * 64 + s) % (4 * SUBSLOT_CHUNKS * map.slots(s) + 1)), 2);
    end
    write_register(line, MAP_FILL, map_fill_word(1, fast, 1, 0, 99));
    write_register(line, MAP_FILL, map_fill_word(1, 0, 5, 100, MAP_ROWS - 1));

    // Keep the stores near empty, because a region of 24 words overflows while the core's copy of Cn lags a step
    write_register(line, LOOP_TARGET, 32'd0);
    write_register(line, LOOP_SCALE, 12 * loop_scale_reset(services));
    configuration_done();
    check_aligned();
    commit_at(line, line, 2);
    watch_channel = line;
    watch_service = fast;
    wait_multiframe(line, 5);
    #1000.0;
    progress();

    // Aim each write 2 to 4 cycles after the predicted start of a container
    for (int k = 0; k < writes; k++) begin
      longint period;
      longint last;
      longint toggle;
      longint performed;
      longint began;
      int offset;
      int tries = 0;
      noise = mix(noise + k);
      #((200 + noise % 401) * core_period);
      period = (watch_sof[$] - watch_sof[watch_sof.size() - 9]) / 8;
      last = watch_sof[$] - MERGE_CYCLES * core_ps();
      toggle = ring_edge_after(now_ps() + 8 * RING_PS);
      while (tries < 64) begin
        longint phase = (core_write_edge(line, toggle) - last) % period;
        if (phase >= 2 * core_ps() && phase <= 4 * core_ps()) begin
          break;
        end
        toggle += RING_PS;
        tries++;
      end
      performed = core_write_edge(line, toggle);
      write_region_at(line, fast, setting, toggle);

      // Find the container that began last before the write
      while (watch_sof[$] - MERGE_CYCLES * core_ps() <= performed) begin
        #10.0;
      end
      began = 0;
      foreach (watch_sof[i]) begin
        if (watch_sof[i] - MERGE_CYCLES * core_ps() <= performed) begin
          began = watch_sof[i] - MERGE_CYCLES * core_ps();
        end
      end
      offset = int'((performed - began) / core_ps());
      hits += offset <= 6;
      read_register(line, STORE_FILL + fast, fill);
      $display("[%0.3f ns] write %0d performed %0d cycles after a container began, STORE_FILL %0d", $realtime, k,
               offset, fill[15:0]);
      if (fill[15:0] > 16 * region) begin
        fail($sformatf("write %0d of STORE_CFG: STORE_FILL %0d above the region's %0d bytes", k, fill[15:0],
                       16 * region));
      end
      if (watch_sof.size() > 64) begin
        watch_sof = watch_sof[watch_sof.size() - 16:$];
      end
    end
    $display("[%0.3f ns] %0d writes within 6 cycles of a container start, %0d containers cut, %0d restarts",
             $realtime, hits, osu_checker.cut_tails[line][fast], osu_checker.cut_jumps[line][fast]);
    if (hits < writes / 6) begin
      fail($sformatf("only %0d of %0d writes met a container start", hits, writes));
    end
    check_drained(2000.0);
    progress();
    check_no_loss();
  endtask

  // Rewrite STORE_CFG twice while the merge holds a container of its service
  // The real merge never holds a partition's ready across two ring accesses, so this run needs
  // the stall bench's merge, which holds it on request.
  task automatic run_store_cfg_held();
    int line = 0;
    int held = 5;
    int rounds = 10;
    int region = region_reset(services);
    logic [31:0] setting = store_cfg_word(1, held * region, region);
    logic [31:0] fill;

    if (!stall_merge) begin
      fail("store_cfg_held needs the merge that holds ready on request");
      return;
    end

    // Carry the held service alone, at its whole capacity
    far_end[line].set_cn(held, far_end[line].capacity(held), 2);
    configuration_done();
    check_aligned();
    wait_multiframe(line, 3);
    #1000.0;
    progress();

    for (int k = 0; k < rounds; k++) begin
      int unsigned sent;
      int unsigned arrived;
      logic [31:0] stamp;
      int waited = 0;

      // Hold the output from the first beat of the next container of the service
      holding[line] = 1'b0;
      hold_service[line] = held;
      hold_armed[line] = 1'b1;
      stamp_hold = 0;
      while (!holding[line] && waited < 20000) begin
        #(core_period);
        waited++;
      end
      if (!holding[line]) begin
        fail($sformatf("round %0d: no container of service %0d began", k, held));
        hold_armed[line] = 1'b0;
        return;
      end
      stamp = ref_count();
      #(20 * core_period);

      // Write the region twice, then let the output go
      // In odd rounds the output stays held until the new words have filled most of the region, so
      // that they overwrite the words that the held container has not read yet.
      sent = far_end[line].sent[held];
      for (int w = 0; w < 2; w++) begin
        write_region_at(line, held, setting, ring_edge_after(now_ps() + 8 * RING_PS));
      end
      if (k % 2 == 1) begin
        #(1000.0);
      end
      stamp_hold = int'(ref_count() - stamp) + 2;
      hold_armed[line] = 1'b0;
      holding[line] = 1'b0;

      // Only words that arrived after the first write may be stored
      // Up to 160 bytes that the far end had counted may still have been on their way to the store.
      read_register(line, STORE_FILL + held, fill);
      arrived = far_end[line].sent[held] - sent + 160;
      $display("[%0.3f ns] round %0d: STORE_FILL %0d after two writes, at most %0d bytes arrived since",
               $realtime, k, fill[15:0], arrived);
      if (fill[15:0] > arrived || fill[15:0] > 16 * region) begin
        fail($sformatf("round %0d: STORE_FILL %0d after two STORE_CFG writes, at most %0d bytes arrived since",
                       k, fill[15:0], arrived));
      end
      #(1000.0 + 37.0 * k);
    end
    $display("[%0.3f ns] %0d containers cut, %0d restarts", $realtime, osu_checker.cut_tails[line][held],
             osu_checker.cut_jumps[line][held]);
    if (osu_checker.cut_tails[line][held] == 0) begin
      fail("no container was cut by a write");
    end
    check_drained(2000.0);
    progress();
    check_no_loss();
  endtask

  // Fill the whole shadow map across the multiframe start of an armed activation
  task automatic run_map_fill_activation();
    int first = 5;
    int second = 6;
    iwf_map old_map = new(services);
    iwf_map new_map = new(services);
    logic [31:0] word = map_fill_word(1, first, 2, 0, MAP_ROWS - 1);
    logic [31:0] value;
    int old_first;
    int old_second;

    void'(new_map.fill(word));
    configuration_done();
    check_aligned();

    // Arm in multiframe 1, then start the fill about 400 ns before multiframe 2
    wait_multiframe(0, 1);
    #100.0;
    write_register(0, COMMIT, 32'h1);
    wait_position(0, far_end[0].frame_number(1, 3), FRAME_WORDS - 340);
    write_register(0, MAP_FILL, word);
    $display("[%0.3f ns] MAP_FILL written across the start of multiframe 2", $realtime);

    // The activation takes all of the fill or none of it
    #300.0;
    read_register(0, SVC_SLOTS + first, value);
    old_first = value[8:0];
    read_register(0, SVC_SLOTS + second, value);
    old_second = value[8:0];
    $display("[%0.3f ns] active sub-slots %0d and %0d", $realtime, old_first, old_second);
    if (!(old_first == old_map.slots(first) && old_second == old_map.slots(second)) &&
        !(old_first == new_map.slots(first) && old_second == new_map.slots(second))) begin
      fail($sformatf("services %0d and %0d: %0d and %0d active sub-slots, expected %0d and %0d or %0d and %0d",
                     first, second, old_first, old_second, old_map.slots(first), old_map.slots(second),
                     new_map.slots(first), new_map.slots(second)));
    end

    // The held activation takes the whole map at multiframe 3
    wait_multiframe(0, 3);
    #300.0;
    check_activation(0);
    check_register(0, SVC_SLOTS + first, (new_map.slots(first) << 16) | new_map.slots(first), 32'h01FF_01FF);
    check_register(0, SVC_SLOTS + second, (new_map.slots(second) << 16) | new_map.slots(second), 32'h01FF_01FF);
    check_register(0, SVC_SLOTS + first + 2, 32'h0, 32'h01FF_01FF);
  endtask

  // Read LOF_COUNT and compare it with the model's count over the read
  task automatic check_lof(int n);
    int unsigned opening = lof[n].count;
    int unsigned low;
    int unsigned high;
    logic [31:0] value;
    read_register(n, LOF_COUNT, value);
    low = opening < lof[n].count ? opening : lof[n].count;
    high = opening < lof[n].count ? lof[n].count : opening;
    if (value[31:16] != 0 || value[15:0] < low || value[15:0] > high) begin
      fail($sformatf("line %0d: LOF_COUNT %08h, the model counted %0d to %0d over the read", n, value, low, high));
    end
  endtask

  // The count the rules give at this point, then the register against it
  task automatic expect_lof(int n, int unsigned count);
    if (lof[n].count != count) begin
      fail($sformatf("line %0d: the model counts %0d, expected %0d", n, lof[n].count, count));
    end
    check_lof(n);
  endtask

  // Spoil `MISS_LIMIT` signals in a row, the last in frame `number`
  task automatic plan_loss(int n, int number);
    for (int m = 0; m < MISS_LIMIT; m++) begin
      far_end[n].spoil_fas(number - m);
    end
  endtask

  // Wait for the loss judged in frame `number`, then read LINE_STATUS
  task automatic check_loss(int n, int number);
    wait_frame(n, number);
    #300.0;
    if (lof[n].in_frame()) begin
      fail($sformatf("line %0d: the model is still in frame after frame %0d", n, number));
    end
    check_register(n, LINE_STATUS, 32'h0, 32'h1);
  endtask

  // Write into a line reset
  task automatic write_into_line_reset(int n, int address, logic [31:0] data, real delay, output bit error);
    logic [39:0] answer;
    ring_lock();
    ring_send(ring_request(OP_WRITE, n, address, data), 7);
    #(delay);
    hold_line_reset(n);
    ring_wait(600);
    ring_busy = 1'b0;
    if (ring_answers.size() == 0) begin
      fail("write in flight at a line reset not answered");
      error = 1'b1;
    end else begin
      answer = ring_answers.pop_front();
      error = answer[33];
    end
    #200.0;
    line_edge(n);
    line_rst_n[n] = 1'b1;
    #60.0;
  endtask

  // Resets that fall on the edge at which the core takes an access
  // Each reset falls 30 ps before one of the core edges around the taking edge in turn. A simulation
  // resolves every register on that edge alike, so these runs pass on the bench alone. The inside
  // wrapper sets the values that a split edge leaves wherever a register's next state still depends
  // on the reset's asynchronous assertion.
  localparam longint SPLIT_LEAD_PS = 30;

  task automatic wait_until_ps(longint t);
    longint now = now_ps();
    if (t > now) begin
      #(real'(t - now) / 1000.0);
    end
  endtask

  task automatic run_line_reset_split();
    for (int k = -1; k <= 2; k++) begin
      longint toggle = ring_edge_after(now_ps() + 10 * RING_PS);
      longint fall = node_start(0, toggle) + k * core_ps() - SPLIT_LEAD_PS;
      bit error;
      logic [31:0] value;

      // Read LINE_STATUS into the line reset
      fork
        ring_send_at(ring_request(OP_READ, 0, LINE_STATUS, '0), toggle, error, value);
        begin
          wait_until_ps(fall);
          line_rst_n[0] = 1'b0;
          osu_checker.line_reset(0, far_end[0].multiframe);
        end
      join
      if (!error || value != 0) begin
        fail($sformatf("LINE_STATUS read with the line reset %0d core edges from the node's start: error %0d, data %08h",
                       k, error, value));
      end
      $display("[%0.3f ns] line 0 reset %0d core edges from the node's start, answered with an error", $realtime, k);

      // Release and check that the ring still serves every node
      #100.0;
      line_edge(0);
      line_rst_n[0] = 1'b1;
      #100.0;
      check_register(0, LOOP_TARGET, 184, 32'hFFFF);
      check_register(TOP_NODE, TOP_ID, ID_VALUE);
      check_register(0, SVC_CFG, svc_cfg_word(1, 0, 0));
    end
  endtask

  task automatic run_ring_reset_split();
    for (int k = 0; k < 5; k++) begin
      longint toggle = ring_edge_after(now_ps() + 10 * RING_PS);
      longint fall = core_edge_after(toggle) + k * core_ps() - SPLIT_LEAD_PS;
      longint send = toggle - 7 * RING_PS - RING_PS / 2;

      // Send a chain read and reset the ring as the core takes it
      ring_lock();
      while (now_ps() < send) begin
        @(negedge ring_clk);
      end
      fork
        ring_send(ring_request(OP_READ, 1, LOOP_TARGET, '0), 7);
        begin
          wait_until_ps(fall);
          ring_rst_n = 1'b0;
        end
      join
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      ring_busy = 1'b0;
      if (ring_answers.size() != 0) begin
        fail("read abandoned by the ring reset was answered");
        ring_answers.delete();
      end
      $display("[%0.3f ns] ring reset %0d core edges after the request toggled", $realtime, k);

      // Check that the next requests are served once the old one has drained
      check_register(1, LOOP_TARGET, 184, 32'hFFFF);
      check_register(TOP_NODE, TOP_ID, ID_VALUE);
    end
  endtask

  task automatic run_ref_reset_split();
    logic [31:0] value;
    check_ref_time();
    for (int k = 0; k < 29; k++) begin
      longint fall;

      // Start from a count of 7 modulo 8, so that a step over three periods flips up to four bits
      @(posedge ref_clk);
      while (ref_count() % 8 != 7) begin
        @(posedge ref_clk);
      end
      fall = core_edge_after(now_ps()) + k * core_ps() - SPLIT_LEAD_PS;
      wait_until_ps(fall);
      ref_frozen = ref_count();
      ref_rst_n = 1'b0;
      ref_edges = 0;
      ref_grace_until = 1.0e12;

      // REF_TIME must hold one of the counts taken before the reset
      read_register(TOP_NODE, TOP_REF_TIME, value);
      if (value - (ref_frozen - 6) > 7) begin
        fail($sformatf("REF_TIME %0d during the ref reset, the count was %0d when it fell", value, ref_frozen));
      end
      release_ref_reset();
      #200.0;
    end
    $display("[%0.3f ns] ref reset on 29 core edges in turn, REF_TIME held a count each time", $realtime);
    check_ref_time();
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish();
  end

  // Let a wrapper of the bench add its last checks
  event closing;

  task automatic finish();
    -> closing;
    #0.001;
    $display("[%0.3f ns] %0d containers checked, %0d failures", $realtime, osu_checker.total, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // Stop early once enough has failed
  always @(negedge ring_clk) begin
    if (failures >= FAILURE_LIMIT) begin
      $display("[%0.3f ns] stopping after %0d failures", $realtime, failures);
      finish();
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHANNELS; c++) begin
      far_end[c] = new(c, services, (5 * c + 3 * seed) % 16, mix(seed * 4 + c), 100 + 17 * c);
      release_frame[c] = 0;
      release_lead[c] = 0;
      release_time[c] = 0.0;
      lof[c] = new();
      taken_words[c] = 0;
      judge_in[c] = 0;
      hold_frame[c] = 0;
      frame_ps[c] = 0;
      frame_index[c] = 0;
      multiframe[c] = -1;
      window_words[c] = 0;
      channel_count[c] = 0;
      for (int s = 0; s < MAX_SERVICES; s++) begin
        fill_at_open[c][s] = 0;
        fill_at_close[c][s] = 0;
      end
    end
    osu_checker = new(services);
    osu_checker.far_end = far_end;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < MAX_SERVICES; s++) begin
        osu_checker.allow_gap(c, s, -1, 2, 16);
      end
    end
    $display("[%0.3f ns] run %s, seed %0d, core period %0.3f ns", $realtime, test, seed, core_period);

    power_up();
    discover_services();
    case (test)
      "workload": run_workload();
      "whole_line": run_whole_line();
      "line_resets": run_line_resets();
      "other_resets": run_other_resets();
      "reassign": run_reassign();
      "registers": run_registers();
      "client_change": run_client_change();
      "load_step": run_load_step();
      "small_containers": run_small_containers();
      "take_away": run_take_away();
      "config_in_reset": run_config_in_reset();
      "frame_loss": run_frame_loss();
      "mixed_map": run_mixed_map();
      "lof_count": run_lof_count();
      "lof_edges": run_lof_edges();
      "lof_saturation": run_lof_saturation();
      "lof_line_reset": run_lof_line_reset();
      "store_cfg_in_container": run_store_cfg_in_container();
      "store_cfg_race": run_store_cfg_race();
      "store_cfg_held": run_store_cfg_held();
      "map_fill_activation": run_map_fill_activation();
      "cn_copy_in_reset": run_cn_copy_in_reset();
      "line_reset_split": run_line_reset_split();
      "ring_reset_split": run_ring_reset_split();
      "ref_reset_split": run_ref_reset_split();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish();
  end

endmodule
