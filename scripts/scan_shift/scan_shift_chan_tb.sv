// Scan shift bench of the partition

module scan_shift_chan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  // Shift mode with every clock on one pulse and the resets released
  iwf_chan dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .line_clk      (clk),
    .line_rst_n    (1'b1),
    .line_data     ('0),
    .es_addr       (),
    .es_ce         (),
    .es_rdata      ('0),
    .es_rsel       (),
    .es_wdata      (),
    .es_we         (),
    .ps_ren        (),
    .ps_raddr      (),
    .ps_rdata0     ('0),
    .ps_rdata1     ('0),
    .ps_wen        (),
    .ps_waddr      (),
    .ps_wdata0     (),
    .ps_wdata1     (),
    .osu_data      (),
    .osu_valid     (),
    .osu_first     (),
    .osu_ready     (1'b0),
    .ref_time      ('0),
    .node_in_data  ('0),
    .node_in_frame (1'b0),
    .node_out_data (),
    .node_out_frame(),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_driver #(.LEVEL("iwf_chan"), .WIDTH(24)) driver (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
