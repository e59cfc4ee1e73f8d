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
      "lof_saturation": begin
        require("write in the cycle the count saturates", watch0.saturating_write);
      end
      default: begin
      end
    endcase
  end

endmodule
