// Four-state reset check of the top

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import reset_x_pkg::*;

  // Reset domains
  localparam int DOMAINS = 7;
  localparam int CORE = 0;
  localparam int REF = 1;
  localparam int RING = 2;
  localparam int LINE = 3;
  localparam string NAME [DOMAINS] = '{"core", "ref", "ring", "line0", "line1", "line2", "line3"};
  localparam real PERIOD [DOMAINS] = '{0.678, 6.400, 8.000, 1.176, 1.176, 1.176, 1.176};
  localparam real PHASE [DOMAINS] = '{0.000, 0.310, 0.170, 0.050, 0.230, 0.410, 0.590};
  localparam real XC_PERIOD = 0.800;

  localparam real RESET_DELAY = 0.100;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;
  localparam int PROGRESS_CYCLES = 50;
  localparam int PROBES = 79;

  logic clk [DOMAINS];
  logic rst_n [DOMAINS];
  logic xc_clk = 1'b0;
  int   held;
  bit   core_settled;
  bit   ring_settled;

  logic [511:0] osu_data;
  logic         osu_valid;
  logic         osu_sof;
  logic [511:0] xc_out_data;
  logic [31:0]  xc_out_ctrl;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [107:0] scan_out;

  // Every input but the resets holds a defined value
  iwf dut (
    .core_clk      (clk[CORE]),
    .core_rst_n    (rst_n[CORE]),
    .ref_clk       (clk[REF]),
    .ref_rst_n     (rst_n[REF]),
    .line0_clk     (clk[LINE]),
    .line0_rst_n   (rst_n[LINE]),
    .line0_data    ('0),
    .line1_clk     (clk[LINE + 1]),
    .line1_rst_n   (rst_n[LINE + 1]),
    .line1_data    ('0),
    .line2_clk     (clk[LINE + 2]),
    .line2_rst_n   (rst_n[LINE + 2]),
    .line2_data    ('0),
    .line3_clk     (clk[LINE + 3]),
    .line3_rst_n   (rst_n[LINE + 3]),
    .line3_data    ('0),
    .osu_data      (osu_data),
    .osu_valid     (osu_valid),
    .osu_sof       (osu_sof),
    .xc_clk        (xc_clk),
    .xc_in_data    ('0),
    .xc_in_ctrl    ('0),
    .xc_out_data   (xc_out_data),
    .xc_out_ctrl   (xc_out_ctrl),
    .ring_clk      (clk[RING]),
    .ring_rst_n    (rst_n[RING]),
    .ring_in_data  ('0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Top outputs
  reset_x_probe top_osu_valid (.clk(clk[CORE]), .enable(core_checking), .value(osu_valid));
  reset_x_probe top_osu_sof (.clk(clk[CORE]), .enable(core_checking), .value(osu_sof));
  reset_x_probe top_ring_out_frame (.clk(clk[RING]), .enable(ring_checking), .value(ring_out_frame));

  // Partition outputs
  bind iwf_chan reset_x_probe osu_valid_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(osu_valid));
  bind iwf_chan reset_x_probe osu_first_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(osu_first));
  bind iwf_chan reset_x_probe #(4) es_ce_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(es_ce));
  bind iwf_chan reset_x_probe #(4) es_we_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(es_we));
  bind iwf_chan reset_x_probe ps_ren_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(ps_ren));
  bind iwf_chan reset_x_probe ps_wen_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(ps_wen));
  bind iwf_chan reset_x_probe node_out_frame_probe (.clk(core_clk), .enable(reset_x_pkg::core_checking), .value(node_out_frame));

  // Macro enables
  bind fakeram_256x128 reset_x_probe ce_probe (.clk(clk), .enable(reset_x_pkg::core_checking), .value(ce_in));
  bind fakeram_256x128 reset_x_probe we_probe (.clk(clk), .enable(reset_x_pkg::core_checking), .value(we_in));
  bind fakeregfile_64x64 reset_x_probe ren_probe (.clk(rclk), .enable(reset_x_pkg::core_checking), .value(ren_in));
  bind fakeregfile_64x64 reset_x_probe wen_probe (.clk(wclk), .enable(reset_x_pkg::core_checking), .value(wen_in));

  // Clocks
  always #(XC_PERIOD / 2.0) xc_clk = ~xc_clk;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    initial begin
      clk[d] = 1'b0;
      #(PHASE[d]);
      forever #(PERIOD[d] / 2.0) clk[d] = ~clk[d];
    end

    // Assert every reset before the first clock edge and release it on its own clock
    // The partition's assertions are not disabled by an unknown reset, so an edge before the
    // assertion would stop the run for a reason other than the outputs.
    initial begin
      rst_n[d] = 1'bx;
      #(RESET_DELAY);
      rst_n[d] = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk[d]);
      held++;
      wait (held == DOMAINS);
      @(negedge clk[d]);
      rst_n[d] = 1'b1;
      $display("reset_x: %s reset released at %0.3f ns", NAME[d], $realtime);
      repeat (SETTLE_CYCLES) @(posedge clk[d]);
      if (d == CORE) begin
        core_settled = 1'b1;
      end
      if (d == RING) begin
        ring_settled = 1'b1;
      end
    end
  end

  // Open each window four cycles after the release
  initial begin
    wait (core_settled);
    core_checking = 1'b1;
    $display("reset_x: checking core outputs from %0.3f ns", $realtime);
  end

  initial begin
    $display("reset_x: all resets asserted at %0.3f ns", RESET_DELAY);
    wait (ring_settled);
    ring_checking = 1'b1;
    $display("reset_x: checking ring outputs from %0.3f ns", $realtime);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk[RING]);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("reset_x: ring cycle %0d of %0d at %0.3f ns", cycle, CHECK_CYCLES, $realtime);
      end
    end

    // Collect the probes
    done = 1'b1;
    #1.0;
    if (passed + failed != PROBES) begin
      $display("FAIL reset_x_tb: %0d probes reported, %0d expected", passed + failed, PROBES);
      failed++;
    end
    $display("reset_x: core outputs sampled in %0d cycles, ring outputs in %0d", top_osu_valid.checked,
             top_ring_out_frame.checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_x: unknown control outputs after reset");
    end
    $finish;
  end

endmodule
