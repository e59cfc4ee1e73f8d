// Chamaeleon-IWF top

module iwf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,

  // client lines
  input  logic         line0_clk,
  input  logic         line0_rst_n,
  input  logic [127:0] line0_data,
  input  logic         line1_clk,
  input  logic         line1_rst_n,
  input  logic [127:0] line1_data,
  input  logic         line2_clk,
  input  logic         line2_rst_n,
  input  logic [127:0] line2_data,
  input  logic         line3_clk,
  input  logic         line3_rst_n,
  input  logic [127:0] line3_data,

  // OSU stream to the ODU mapper
  output logic [511:0] osu_data,
  output logic         osu_valid,
  output logic         osu_sof,

  // pass-through bus of the switch
  input  logic         xc_clk,
  input  logic [511:0] xc_in_data,
  input  logic [31:0]  xc_in_ctrl,
  output logic [511:0] xc_out_data,
  output logic [31:0]  xc_out_ctrl,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [107:0] scan_in,
  output logic [107:0] scan_out
);

endmodule
