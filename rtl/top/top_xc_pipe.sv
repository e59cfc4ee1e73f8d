// Pass-through pipeline

module top_xc_pipe (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [31:0]  out_ctrl
);

  logic [511:0] stage1_data;
  logic [31:0]  stage1_ctrl;
  logic [511:0] stage2_data;
  logic [31:0]  stage2_ctrl;
  logic [511:0] stage3_data;
  logic [31:0]  stage3_ctrl;

  // Three stages, no reset
  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_ctrl <= in_ctrl;
    stage2_data <= stage1_data;
    stage2_ctrl <= stage1_ctrl;
    stage3_data <= stage2_data;
    stage3_ctrl <= stage2_ctrl;
  end

  assign out_data = stage3_data;
  assign out_ctrl = stage3_ctrl;

endmodule
