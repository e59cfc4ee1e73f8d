// Channel partition

module iwf_chan #(
  parameter int SERVICES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic [127:0] line_data,

  // elastic store banks
  output logic [3:0]   es_ce,
  output logic [3:0]   es_we,
  output logic [31:0]  es_addr,
  output logic [127:0] es_wdata,
  output logic [1:0]   es_rsel,
  input  logic [127:0] es_rdata,

  // phase-state macros
  output logic         ps_ren,
  output logic [5:0]   ps_raddr,
  input  logic [63:0]  ps_rdata0,
  input  logic [63:0]  ps_rdata1,
  output logic         ps_wen,
  output logic [5:0]   ps_waddr,
  output logic [63:0]  ps_wdata0,
  output logic [63:0]  ps_wdata1,

  // container beats to the merge
  output logic [127:0] osu_data,
  output logic         osu_valid,
  output logic         osu_first,
  input  logic         osu_ready,
  input  logic [31:0]  ref_time,

  // register ring
  input  logic [7:0]   node_in_data,
  input  logic         node_in_frame,
  output logic [7:0]   node_out_data,
  output logic         node_out_frame,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

endmodule
