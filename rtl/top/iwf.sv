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

  // Synchronized resets, which also clear the synchronizers of the peer domains
  /* verilator lint_off SYNCASYNCNET */
  logic                core_reset_n;
  logic                ref_reset_n;
  logic                ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                ring_reset_core_n;
  logic                ref_held_core_n;
  logic                ring_held_core_n;
  logic                core_held_ring_n;
  logic [11:0]         unused_top_scan_in;

  logic [3:0][3:0]     es_ce;
  logic [3:0][3:0]     es_we;
  logic [3:0][31:0]    es_addr;
  logic [3:0][127:0]   es_wdata;
  logic [3:0][1:0]     es_rsel;
  logic [3:0][127:0]   es_rdata;
  logic [127:0]        bank_rdata [4][4];

  logic [3:0]          ps_ren;
  logic [3:0][5:0]     ps_raddr;
  logic [3:0][63:0]    ps_rdata0;
  logic [3:0][63:0]    ps_rdata1;
  logic [3:0]          ps_wen;
  logic [3:0][5:0]     ps_waddr;
  logic [3:0][63:0]    ps_wdata0;
  logic [3:0][63:0]    ps_wdata1;

  logic [3:0][127:0]   beat_data;
  logic [3:0]          beat_valid;
  logic [3:0]          beat_first;
  logic [3:0]          beat_ready;
  logic [3:0][31:0]    chan_ref_time;
  logic [31:0]         ref_time;
  logic [31:0]         osu_count;

  logic [4:0][7:0]     chain_data;
  logic [4:0]          chain_frame;

  // Reset synchronizers
  // A peer domain synchronizes the reset of the source domain as its logic sees it. The peer is
  // then released only after the source logic has been cleared, which a short pulse on the raw
  // port would not ensure.
  lib_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n),
    .held_n   ()
  );

  lib_reset_sync u_ref_reset (
    .clk      (ref_clk),
    .rst_in_n (ref_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ref_reset_n),
    .held_n   ()
  );

  lib_reset_sync u_ref_reset_core (
    .clk      (core_clk),
    .rst_in_n (ref_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(),
    .held_n   (ref_held_core_n)
  );

  lib_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_reset_n),
    .held_n   ()
  );

  lib_reset_sync u_ring_reset_core (
    .clk      (core_clk),
    .rst_in_n (ring_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_reset_core_n),
    .held_n   (ring_held_core_n)
  );

  lib_reset_sync u_core_reset_ring (
    .clk      (ring_clk),
    .rst_in_n (core_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(),
    .held_n   (core_held_ring_n)
  );

  // Channel 0
  iwf_chan u_chan0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .line_clk      (line0_clk),
    .line_rst_n    (line0_rst_n),
    .line_data     (line0_data),
    .es_ce         (es_ce[0]),
    .es_we         (es_we[0]),
    .es_addr       (es_addr[0]),
    .es_wdata      (es_wdata[0]),
    .es_rsel       (es_rsel[0]),
    .es_rdata      (es_rdata[0]),
    .ps_ren        (ps_ren[0]),
    .ps_raddr      (ps_raddr[0]),
    .ps_rdata0     (ps_rdata0[0]),
    .ps_rdata1     (ps_rdata1[0]),
    .ps_wen        (ps_wen[0]),
    .ps_waddr      (ps_waddr[0]),
    .ps_wdata0     (ps_wdata0[0]),
    .ps_wdata1     (ps_wdata1[0]),
    .osu_data      (beat_data[0]),
    .osu_valid     (beat_valid[0]),
    .osu_first     (beat_first[0]),
    .osu_ready     (beat_ready[0]),
    .ref_time      (chan_ref_time[0]),
    .node_in_data  (chain_data[0]),
    .node_in_frame (chain_frame[0]),
    .node_out_data (chain_data[1]),
    .node_out_frame(chain_frame[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:0]),
    .scan_out      (scan_out[23:0])
  );

  lib_es_bank u_es_0_0 (
    .clk  (core_clk),
    .ce   (es_ce[0][0]),
    .we   (es_we[0][0]),
    .addr (es_addr[0][7:0]),
    .wdata(es_wdata[0]),
    .rdata(bank_rdata[0][0])
  );

  lib_es_bank u_es_0_1 (
    .clk  (core_clk),
    .ce   (es_ce[0][1]),
    .we   (es_we[0][1]),
    .addr (es_addr[0][15:8]),
    .wdata(es_wdata[0]),
    .rdata(bank_rdata[0][1])
  );

  lib_es_bank u_es_0_2 (
    .clk  (core_clk),
    .ce   (es_ce[0][2]),
    .we   (es_we[0][2]),
    .addr (es_addr[0][23:16]),
    .wdata(es_wdata[0]),
    .rdata(bank_rdata[0][2])
  );

  lib_es_bank u_es_0_3 (
    .clk  (core_clk),
    .ce   (es_ce[0][3]),
    .we   (es_we[0][3]),
    .addr (es_addr[0][31:24]),
    .wdata(es_wdata[0]),
    .rdata(bank_rdata[0][3])
  );

  assign es_rdata[0] = bank_rdata[0][es_rsel[0]];

  lib_ps_bank u_ps_0_0 (
    .clk  (core_clk),
    .ren  (ps_ren[0]),
    .raddr(ps_raddr[0]),
    .rdata(ps_rdata0[0]),
    .wen  (ps_wen[0]),
    .waddr(ps_waddr[0]),
    .wdata(ps_wdata0[0])
  );

  lib_ps_bank u_ps_0_1 (
    .clk  (core_clk),
    .ren  (ps_ren[0]),
    .raddr(ps_raddr[0]),
    .rdata(ps_rdata1[0]),
    .wen  (ps_wen[0]),
    .waddr(ps_waddr[0]),
    .wdata(ps_wdata1[0])
  );

  // Channel 1
  iwf_chan u_chan1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .line_clk      (line1_clk),
    .line_rst_n    (line1_rst_n),
    .line_data     (line1_data),
    .es_ce         (es_ce[1]),
    .es_we         (es_we[1]),
    .es_addr       (es_addr[1]),
    .es_wdata      (es_wdata[1]),
    .es_rsel       (es_rsel[1]),
    .es_rdata      (es_rdata[1]),
    .ps_ren        (ps_ren[1]),
    .ps_raddr      (ps_raddr[1]),
    .ps_rdata0     (ps_rdata0[1]),
    .ps_rdata1     (ps_rdata1[1]),
    .ps_wen        (ps_wen[1]),
    .ps_waddr      (ps_waddr[1]),
    .ps_wdata0     (ps_wdata0[1]),
    .ps_wdata1     (ps_wdata1[1]),
    .osu_data      (beat_data[1]),
    .osu_valid     (beat_valid[1]),
    .osu_first     (beat_first[1]),
    .osu_ready     (beat_ready[1]),
    .ref_time      (chan_ref_time[1]),
    .node_in_data  (chain_data[1]),
    .node_in_frame (chain_frame[1]),
    .node_out_data (chain_data[2]),
    .node_out_frame(chain_frame[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[47:24]),
    .scan_out      (scan_out[47:24])
  );

  lib_es_bank u_es_1_0 (
    .clk  (core_clk),
    .ce   (es_ce[1][0]),
    .we   (es_we[1][0]),
    .addr (es_addr[1][7:0]),
    .wdata(es_wdata[1]),
    .rdata(bank_rdata[1][0])
  );

  lib_es_bank u_es_1_1 (
    .clk  (core_clk),
    .ce   (es_ce[1][1]),
    .we   (es_we[1][1]),
    .addr (es_addr[1][15:8]),
    .wdata(es_wdata[1]),
    .rdata(bank_rdata[1][1])
  );

  lib_es_bank u_es_1_2 (
    .clk  (core_clk),
    .ce   (es_ce[1][2]),
    .we   (es_we[1][2]),
    .addr (es_addr[1][23:16]),
    .wdata(es_wdata[1]),
    .rdata(bank_rdata[1][2])
  );

  lib_es_bank u_es_1_3 (
    .clk  (core_clk),
    .ce   (es_ce[1][3]),
    .we   (es_we[1][3]),
    .addr (es_addr[1][31:24]),
    .wdata(es_wdata[1]),
    .rdata(bank_rdata[1][3])
  );

  assign es_rdata[1] = bank_rdata[1][es_rsel[1]];

  lib_ps_bank u_ps_1_0 (
    .clk  (core_clk),
    .ren  (ps_ren[1]),
    .raddr(ps_raddr[1]),
    .rdata(ps_rdata0[1]),
    .wen  (ps_wen[1]),
    .waddr(ps_waddr[1]),
    .wdata(ps_wdata0[1])
  );

  lib_ps_bank u_ps_1_1 (
    .clk  (core_clk),
    .ren  (ps_ren[1]),
    .raddr(ps_raddr[1]),
    .rdata(ps_rdata1[1]),
    .wen  (ps_wen[1]),
    .waddr(ps_waddr[1]),
    .wdata(ps_wdata1[1])
  );

  // Channel 2
  iwf_chan u_chan2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .line_clk      (line2_clk),
    .line_rst_n    (line2_rst_n),
    .line_data     (line2_data),
    .es_ce         (es_ce[2]),
    .es_we         (es_we[2]),
    .es_addr       (es_addr[2]),
    .es_wdata      (es_wdata[2]),
    .es_rsel       (es_rsel[2]),
    .es_rdata      (es_rdata[2]),
    .ps_ren        (ps_ren[2]),
    .ps_raddr      (ps_raddr[2]),
    .ps_rdata0     (ps_rdata0[2]),
    .ps_rdata1     (ps_rdata1[2]),
    .ps_wen        (ps_wen[2]),
    .ps_waddr      (ps_waddr[2]),
    .ps_wdata0     (ps_wdata0[2]),
    .ps_wdata1     (ps_wdata1[2]),
    .osu_data      (beat_data[2]),
    .osu_valid     (beat_valid[2]),
    .osu_first     (beat_first[2]),
    .osu_ready     (beat_ready[2]),
    .ref_time      (chan_ref_time[2]),
    .node_in_data  (chain_data[2]),
    .node_in_frame (chain_frame[2]),
    .node_out_data (chain_data[3]),
    .node_out_frame(chain_frame[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[71:48]),
    .scan_out      (scan_out[71:48])
  );

  lib_es_bank u_es_2_0 (
    .clk  (core_clk),
    .ce   (es_ce[2][0]),
    .we   (es_we[2][0]),
    .addr (es_addr[2][7:0]),
    .wdata(es_wdata[2]),
    .rdata(bank_rdata[2][0])
  );

  lib_es_bank u_es_2_1 (
    .clk  (core_clk),
    .ce   (es_ce[2][1]),
    .we   (es_we[2][1]),
    .addr (es_addr[2][15:8]),
    .wdata(es_wdata[2]),
    .rdata(bank_rdata[2][1])
  );

  lib_es_bank u_es_2_2 (
    .clk  (core_clk),
    .ce   (es_ce[2][2]),
    .we   (es_we[2][2]),
    .addr (es_addr[2][23:16]),
    .wdata(es_wdata[2]),
    .rdata(bank_rdata[2][2])
  );

  lib_es_bank u_es_2_3 (
    .clk  (core_clk),
    .ce   (es_ce[2][3]),
    .we   (es_we[2][3]),
    .addr (es_addr[2][31:24]),
    .wdata(es_wdata[2]),
    .rdata(bank_rdata[2][3])
  );

  assign es_rdata[2] = bank_rdata[2][es_rsel[2]];

  lib_ps_bank u_ps_2_0 (
    .clk  (core_clk),
    .ren  (ps_ren[2]),
    .raddr(ps_raddr[2]),
    .rdata(ps_rdata0[2]),
    .wen  (ps_wen[2]),
    .waddr(ps_waddr[2]),
    .wdata(ps_wdata0[2])
  );

  lib_ps_bank u_ps_2_1 (
    .clk  (core_clk),
    .ren  (ps_ren[2]),
    .raddr(ps_raddr[2]),
    .rdata(ps_rdata1[2]),
    .wen  (ps_wen[2]),
    .waddr(ps_waddr[2]),
    .wdata(ps_wdata1[2])
  );

  // Channel 3
  iwf_chan u_chan3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .line_clk      (line3_clk),
    .line_rst_n    (line3_rst_n),
    .line_data     (line3_data),
    .es_ce         (es_ce[3]),
    .es_we         (es_we[3]),
    .es_addr       (es_addr[3]),
    .es_wdata      (es_wdata[3]),
    .es_rsel       (es_rsel[3]),
    .es_rdata      (es_rdata[3]),
    .ps_ren        (ps_ren[3]),
    .ps_raddr      (ps_raddr[3]),
    .ps_rdata0     (ps_rdata0[3]),
    .ps_rdata1     (ps_rdata1[3]),
    .ps_wen        (ps_wen[3]),
    .ps_waddr      (ps_waddr[3]),
    .ps_wdata0     (ps_wdata0[3]),
    .ps_wdata1     (ps_wdata1[3]),
    .osu_data      (beat_data[3]),
    .osu_valid     (beat_valid[3]),
    .osu_first     (beat_first[3]),
    .osu_ready     (beat_ready[3]),
    .ref_time      (chan_ref_time[3]),
    .node_in_data  (chain_data[3]),
    .node_in_frame (chain_frame[3]),
    .node_out_data (chain_data[4]),
    .node_out_frame(chain_frame[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[95:72]),
    .scan_out      (scan_out[95:72])
  );

  lib_es_bank u_es_3_0 (
    .clk  (core_clk),
    .ce   (es_ce[3][0]),
    .we   (es_we[3][0]),
    .addr (es_addr[3][7:0]),
    .wdata(es_wdata[3]),
    .rdata(bank_rdata[3][0])
  );

  lib_es_bank u_es_3_1 (
    .clk  (core_clk),
    .ce   (es_ce[3][1]),
    .we   (es_we[3][1]),
    .addr (es_addr[3][15:8]),
    .wdata(es_wdata[3]),
    .rdata(bank_rdata[3][1])
  );

  lib_es_bank u_es_3_2 (
    .clk  (core_clk),
    .ce   (es_ce[3][2]),
    .we   (es_we[3][2]),
    .addr (es_addr[3][23:16]),
    .wdata(es_wdata[3]),
    .rdata(bank_rdata[3][2])
  );

  lib_es_bank u_es_3_3 (
    .clk  (core_clk),
    .ce   (es_ce[3][3]),
    .we   (es_we[3][3]),
    .addr (es_addr[3][31:24]),
    .wdata(es_wdata[3]),
    .rdata(bank_rdata[3][3])
  );

  assign es_rdata[3] = bank_rdata[3][es_rsel[3]];

  lib_ps_bank u_ps_3_0 (
    .clk  (core_clk),
    .ren  (ps_ren[3]),
    .raddr(ps_raddr[3]),
    .rdata(ps_rdata0[3]),
    .wen  (ps_wen[3]),
    .waddr(ps_waddr[3]),
    .wdata(ps_wdata0[3])
  );

  lib_ps_bank u_ps_3_1 (
    .clk  (core_clk),
    .ren  (ps_ren[3]),
    .raddr(ps_raddr[3]),
    .rdata(ps_rdata1[3]),
    .wen  (ps_wen[3]),
    .waddr(ps_waddr[3]),
    .wdata(ps_wdata1[3])
  );

  // Container merge
  top_merge u_merge (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .beat_data (beat_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_ready(beat_ready),
    .osu_data  (osu_data),
    .osu_valid (osu_valid),
    .osu_sof   (osu_sof),
    .osu_count (osu_count)
  );

  // Reference time
  top_ref_time u_ref_time (
    .ref_clk         (ref_clk),
    .ref_reset_n     (ref_reset_n),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .ref_held_core_n (ref_held_core_n),
    .ref_time        (ref_time),
    .chan_ref_time   (chan_ref_time)
  );

  // Register ring
  top_ring_master u_ring_master (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .core_held_ring_n (core_held_ring_n),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .ring_reset_core_n(ring_reset_core_n),
    .ring_held_core_n (ring_held_core_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .node_out_data    (chain_data[0]),
    .node_out_frame   (chain_frame[0]),
    .node_in_data     (chain_data[4]),
    .node_in_frame    (chain_frame[4]),
    .ref_time         (ref_time),
    .osu_count        (osu_count)
  );

  // Pass-through bus
  top_xc_pipe u_xc_pipe (
    .clk     (xc_clk),
    .in_data (xc_in_data),
    .in_ctrl (xc_in_ctrl),
    .out_data(xc_out_data),
    .out_ctrl(xc_out_ctrl)
  );

  // Leave the top chains to the flow
  // The chains are stitched after placement. The RTL ties their outputs and leaves their inputs
  // open.
  assign scan_out[107:96] = '0;
  assign unused_top_scan_in = scan_in[107:96];

endmodule
