// Loss-of-frame count, netlist patch

// The routed partition keeps its registers as complements (QN) and folds the synchronized
// resets into gates, so the patch takes the complements and the reset stages as they stand
// and rebuilds the two line-domain resets as lib_reset_sync does.
module lof_count_patch (
  input  logic        line_clk,
  input  logic        scan_mode,
  input  logic        line_rst_n,
  input  logic        core_rst_n,
  input  logic        line_stage_n,
  input  logic        cfg_stage_n,
  input  logic [9:0]  access_addr_n,
  input  logic [1:0]  state_n,
  input  logic        access_write_n,
  input  logic        in_frame_n,
  input  logic [15:0] rdata_old,
  input  logic        error_old,
  output logic [15:0] rdata_new,
  output logic        error_new
);

  // Rebuild the synchronized resets
  logic line_reset_n;
  logic cfg_reset_n;
  logic access_rst_n;

  assign line_reset_n = scan_mode ? line_rst_n : !line_stage_n;
  assign cfg_reset_n = scan_mode ? core_rst_n : !cfg_stage_n;
  assign access_rst_n = line_reset_n && cfg_reset_n;

  // Decode an access to LOF_COUNT in the execute state
  logic hit;
  logic clear;
  logic read;

  assign hit = access_rst_n && ~state_n == 2'b01 && ~access_addr_n == 10'h085;
  assign clear = hit && !access_write_n;
  assign read = hit && access_write_n;

  // Count losses of frame
  logic        in_frame_last;
  logic        frame_lost;
  logic [15:0] lof_count;

  assign frame_lost = in_frame_last && in_frame_n;

  always_ff @(posedge line_clk) begin
    if (!line_reset_n) begin
      in_frame_last <= 1'b0;
    end else begin
      in_frame_last <= !in_frame_n;
    end
  end

  always_ff @(posedge line_clk) begin
    if (!cfg_reset_n) begin
      lof_count <= '0;
    end else if (clear) begin
      lof_count <= '0;
    end else if (frame_lost && lof_count != '1) begin
      lof_count <= lof_count + 16'd1;
    end
  end

  // Answer the read and take back the error
  // The frozen netlist answers 0x0085 with an error and zero data, so the read data is
  // added by OR and the error is taken back by AND.
  assign rdata_new = rdata_old | ({16{read}} & lof_count);
  assign error_new = error_old && !hit;

endmodule
