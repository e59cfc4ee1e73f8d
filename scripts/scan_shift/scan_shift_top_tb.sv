// Scan shift bench of the top

module scan_shift_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk;
  logic [107:0] scan_in;
  logic [107:0] scan_out;

  // Shift mode with every clock on one pulse and the resets released
  iwf dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .ref_clk       (clk),
    .ref_rst_n     (1'b1),
    .line0_clk     (clk),
    .line0_rst_n   (1'b1),
    .line0_data    ('0),
    .line1_clk     (clk),
    .line1_rst_n   (1'b1),
    .line1_data    ('0),
    .line2_clk     (clk),
    .line2_rst_n   (1'b1),
    .line2_data    ('0),
    .line3_clk     (clk),
    .line3_rst_n   (1'b1),
    .line3_data    ('0),
    .osu_data      (),
    .osu_valid     (),
    .osu_sof       (),
    .xc_clk        (clk),
    .xc_in_data    ('0),
    .xc_in_ctrl    ('0),
    .xc_out_data   (),
    .xc_out_ctrl   (),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .ring_in_data  ('0),
    .ring_in_frame (1'b0),
    .ring_out_data (),
    .ring_out_frame(),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_driver #(.LEVEL("iwf"), .WIDTH(108)) driver (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
