// Chamaeleon-IWF bench wrapper with checks inside the partitions

module iwf_lof_watch (
  input  logic        line_clk,
  input  logic        core_clk,
  input  logic        line_rst_n,
  input  logic        cfg_rst_n,
  input  logic        frame_lost,
  input  logic        clear_lof_count,
  input  logic [15:0] lof_count,
  input  logic        align_rst_n,
  input  logic [1:0]  align_state,
  input  logic        word_zero,
  input  logic        expected_hit,
  input  logic [2:0]  misses,
  input  logic [3:0]  node_state,
  input  logic        node_start,
  input  logic        line_access,
  input  logic        hold
);

  import iwf_model_pkg::*;

  localparam logic [1:0] SYNC = 2'd2;

  int write_wins = 0;
  int write_ahead = 0;
  int saturating_write = 0;
  int counted_in_reset = 0;
  int missed_in_reset = 0;
  int first_after_hold = 0;

  logic clear_last = 1'b0;
  logic check_zero = 1'b0;
  logic hold_last = 1'b1;

  // Line side
  always @(posedge line_clk) begin
    if (check_zero && lof_count != 0) begin
      fail($sformatf("%m: LOF_COUNT %0d after a write in the cycle of a loss", lof_count));
    end
    check_zero = 1'b0;
    if (cfg_rst_n && clear_lof_count && frame_lost) begin
      write_wins++;
      saturating_write += lof_count == 16'hFFFE;
      check_zero = 1'b1;
    end
    if (cfg_rst_n && clear_last && frame_lost && !clear_lof_count) begin
      write_ahead++;
    end
    clear_last = cfg_rst_n && clear_lof_count;
    if (cfg_rst_n && !line_rst_n && frame_lost) begin
      counted_in_reset++;
    end
    if (!align_rst_n && align_state == SYNC && word_zero && !expected_hit && misses == 3'(MISS_LIMIT - 1)) begin
      missed_in_reset++;
    end
  end

  // Node of the partition
  always @(posedge core_clk) begin
    if (node_state == 4'd0 && node_start && line_access && !hold && hold_last) begin
      first_after_hold++;
    end
    hold_last = hold;
  end

endmodule

module iwf_tb_inside;
  timeunit 1ns;
  timeprecision 1ps;

  import iwf_model_pkg::*;

  iwf_tb bench ();

  // Watch each partition
  `define IWF_LOF_WATCH(N) \
    iwf_lof_watch watch``N ( \
      .line_clk       (bench.line_clk[N]), \
      .core_clk       (bench.core_clk), \
      .line_rst_n     (bench.dut.u_chan``N.u_line.u_config.line_rst_n), \
      .cfg_rst_n      (bench.dut.u_chan``N.u_line.u_config.cfg_rst_n), \
      .frame_lost     (bench.dut.u_chan``N.u_line.u_config.frame_lost), \
      .clear_lof_count(bench.dut.u_chan``N.u_line.u_config.clear_lof_count), \
      .lof_count      (bench.dut.u_chan``N.u_line.u_config.lof_count), \
      .align_rst_n    (bench.dut.u_chan``N.u_line.u_align.rst_n), \
      .align_state    (bench.dut.u_chan``N.u_line.u_align.state), \
      .word_zero      (bench.dut.u_chan``N.u_line.u_align.word_zero), \
      .expected_hit   (bench.dut.u_chan``N.u_line.u_align.expected_hit), \
      .misses         (bench.dut.u_chan``N.u_line.u_align.misses), \
      .node_state     (4'(bench.dut.u_chan``N.u_node.state)), \
      .node_start     (bench.dut.u_chan``N.u_node.start), \
      .line_access    (bench.dut.u_chan``N.u_node.line_access), \
      .hold           (bench.dut.u_chan``N.u_node.hold) \
    );

  `IWF_LOF_WATCH(0)
  `IWF_LOF_WATCH(1)
  `IWF_LOF_WATCH(2)
  `IWF_LOF_WATCH(3)

  // Core and ring side of the ring master
  int core_first = 0;
  int ring_first = 0;
  logic core_reset_last = 1'b1;
  logic ring_reset_last = 1'b1;

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_ring_master.core_reset_n && !core_reset_last && bench.dut.u_ring_master.request_pending) begin
      core_first++;
    end
    core_reset_last = bench.dut.u_ring_master.core_reset_n;
  end

  always @(posedge bench.ring_clk) begin
    if (bench.dut.u_ring_master.ring_reset_n && !ring_reset_last && bench.dut.u_ring_master.frame_start) begin
      ring_first++;
    end
    ring_reset_last = bench.dut.u_ring_master.ring_reset_n;
  end

  // Deposit a count for the saturation run
  always @(bench.preset_now) begin
    case (bench.preset_line)
      0: force bench.dut.u_chan0.u_line.u_config.lof_count = bench.preset_value;
      1: force bench.dut.u_chan1.u_line.u_config.lof_count = bench.preset_value;
      2: force bench.dut.u_chan2.u_line.u_config.lof_count = bench.preset_value;
      default: force bench.dut.u_chan3.u_line.u_config.lof_count = bench.preset_value;
    endcase
    #1.0;
    case (bench.preset_line)
      0: release bench.dut.u_chan0.u_line.u_config.lof_count;
      1: release bench.dut.u_chan1.u_line.u_config.lof_count;
      2: release bench.dut.u_chan2.u_line.u_config.lof_count;
      default: release bench.dut.u_chan3.u_line.u_config.lof_count;
    endcase
    $display("[%0.3f ns] inside: LOF_COUNT of line %0d set to %04h", $realtime, bench.preset_line,
             bench.preset_value);
  end

  // Clear in_frame of a line an edge before its line reset, as a split reset tree can
  int split_in_frame = 0;

  always @(bench.split_now) begin
    if (bench.split_line == 0 && bench.dut.u_chan0.u_line.u_align.in_frame) begin
      split_in_frame++;
    end
    case (bench.split_line)
      0: force bench.dut.u_chan0.u_line.u_align.in_frame = 1'b0;
      1: force bench.dut.u_chan1.u_line.u_align.in_frame = 1'b0;
      2: force bench.dut.u_chan2.u_line.u_align.in_frame = 1'b0;
      default: force bench.dut.u_chan3.u_line.u_align.in_frame = 1'b0;
    endcase
    #0.1;
    case (bench.split_line)
      0: release bench.dut.u_chan0.u_line.u_align.in_frame;
      1: release bench.dut.u_chan1.u_line.u_align.in_frame;
      2: release bench.dut.u_chan2.u_line.u_align.in_frame;
      default: release bench.dut.u_chan3.u_line.u_align.in_frame;
    endcase
    $display("[%0.3f ns] inside: in_frame of line %0d cleared before its line reset", $realtime, bench.split_line);
  end

  // Split the edges that a reset meets
  // A register whose next state depends on a signal that changed just before its clock edge may take
  // either value, and a group of such registers may take a mix. A simulation of the RTL resolves them
  // alike, so where the deciding signal changed since the falling edge before, the values that a split
  // leaves are set just after the rising edge. A deciding signal taken from registers of the same clock
  // only changes on the rising edge, and is never split. The signals are sampled on the falling edge
  // rather than watched, because Verilator does not wake a process on a change of logic between the
  // registers.
  localparam realtime SPLIT_WINDOW = 0.100;

  function automatic bit just_changed(realtime change);
    return $realtime > change && $realtime - change < SPLIT_WINDOW;
  endfunction

  realtime line_fall = -1.0;
  realtime ring_fall = -1.0;
  realtime ref_fall = -1.0;
  logic node_hold_before = 1'b0;
  logic pending_before = 1'b0;
  logic take_before = 1'b0;
  int node_met = 0;
  int node_split = 0;
  int master_met = 0;
  int master_split = 0;
  int ref_met = 0;
  int ref_split = 0;

  always @(negedge bench.line_rst_n[0]) line_fall = $realtime;
  always @(negedge bench.ring_rst_n) ring_fall = $realtime;
  always @(negedge bench.ref_rst_n) ref_fall = $realtime;

  always @(negedge bench.core_clk) begin
    node_hold_before = bench.dut.u_chan0.u_node.hold;
    pending_before = bench.dut.u_ring_master.request_pending;
    take_before = bench.dut.u_ref_time.take;
  end

  // Leave node 0 in IDLE, between SEND and LINE_WAIT, with the packet consumed
  always @(posedge bench.core_clk) begin
    if (bench.dut.u_chan0.u_node.state == 0 && bench.dut.u_chan0.u_node.start &&
        bench.dut.u_chan0.u_node.line_access &&
        (bench.dut.u_chan0.u_node.op_read || bench.dut.u_chan0.u_node.op_write)) begin
      if (just_changed(line_fall)) begin
        node_met++;
      end
      if (bench.dut.u_chan0.u_node.hold != node_hold_before) begin
        node_split++;
        #0.010;
        force bench.dut.u_chan0.u_node.state = type(bench.dut.u_chan0.u_node.state)'(0);
        #0.050;
        release bench.dut.u_chan0.u_node.state;
        $display("[%0.3f ns] inside: node 0 split between SEND and LINE_WAIT", $realtime);
      end
    end
  end

  // Leave the ring master in CORE_CHAIN with no packet sent
  always @(posedge bench.core_clk) begin
    if (bench.dut.u_ring_master.core_state == 0 && !bench.dut.u_ring_master.top_access &&
        bench.dut.u_ring_master.request_sync != bench.dut.u_ring_master.acknowledge_toggle) begin
      if (just_changed(ring_fall)) begin
        master_met++;
      end
      if (pending_before && !bench.dut.u_ring_master.request_pending) begin
        master_split++;
        #0.010;
        force bench.dut.u_ring_master.core_state = type(bench.dut.u_ring_master.core_state)'(2);
        #0.050;
        release bench.dut.u_ring_master.core_state;
        $display("[%0.3f ns] inside: ring master split into CORE_CHAIN without sending", $realtime);
      end
    end
  end

  // Leave ref_time at a mix of the old and the new sample: the highest bit that differs from the new
  // one, the lower bits from the old one
  always @(posedge bench.core_clk) begin
    logic [31:0] previous;
    logic [31:0] next;
    logic [31:0] low;
    previous = bench.dut.u_ref_time.ref_time;
    next = bench.dut.u_ref_time.sample;
    low = '0;
    for (int b = 0; b < 32; b++) begin
      if ((previous ^ next) >> (b + 1) != 0) begin
        low[b] = 1'b1;
      end
    end
    if (bench.dut.u_ref_time.accept && next != previous) begin
      if (just_changed(ref_fall)) begin
        ref_met++;
      end
      if (take_before && !bench.dut.u_ref_time.take && low != 0) begin
        ref_split++;
        #0.010;
        force bench.dut.u_ref_time.ref_time = (next & ~low) | (previous & low);
        #0.050;
        release bench.dut.u_ref_time.ref_time;
        $display("[%0.3f ns] inside: ref_time split between %0d and %0d", $realtime, previous, next);
      end
    end
  end

  // Require the cycles each run is built to reach
  function automatic void require(string what, int seen);
    $display("[%0.3f ns] inside: %s seen %0d times", $realtime, what, seen);
    if (seen == 0) begin
      fail($sformatf("inside: %s never seen", what));
    end
  endfunction

  always @(bench.closing) begin
    case (bench.test)
      "lof_count": begin
        require("write in the cycle of a loss", watch0.write_wins + watch1.write_wins + watch2.write_wins +
                watch3.write_wins);
        require("write one cycle ahead of a loss", watch0.write_ahead + watch1.write_ahead +
                watch2.write_ahead + watch3.write_ahead);
      end
      "lof_edges": begin
        require("loss counted on the edge before a line reset", watch0.counted_in_reset);
        require("fifth miss on the edge of a line reset", watch1.missed_in_reset);
        require("line access in the first cycle after the hold", watch0.first_after_hold);
        require("request in the first core cycle after a core reset", core_first);
        require("request in the first ring cycle after a ring reset", ring_first);
      end
      "lof_line_reset": begin
        require("in_frame cleared while in frame", split_in_frame);
      end
      "line_reset_split": begin
        require("line access taken on the edge a line reset meets", node_met);
        $display("[%0.3f ns] inside: node 0 split %0d times", $realtime, node_split);
      end
      "ring_reset_split": begin
        require("chain request taken on the edge a ring reset meets", master_met);
        $display("[%0.3f ns] inside: ring master split %0d times", $realtime, master_split);
      end
      "ref_reset_split": begin
        require("step of ref_time on the edge a ref reset meets", ref_met);
        $display("[%0.3f ns] inside: ref_time split %0d times", $realtime, ref_split);
      end
      "lof_saturation": begin
        require("write in the cycle the count saturates", watch0.saturating_write);
      end
      default: begin
      end
    endcase
  end

endmodule
