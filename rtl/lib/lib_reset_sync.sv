// Reset synchronizer

module lib_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic held_n
);

  logic [1:0] stage;
  logic [1:0] held;

  // Assert at once, release on the second clock edge.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Repeat the output on two more edges
  // Logic that the reset does not clear must take this copy. Its assertion is synchronous as
  // well, so a reset that falls just before an edge cannot split that logic's next state.
  always_ff @(posedge clk) begin
    held <= {held[0], stage[1]};
  end

  // The tester drives reset directly in scan mode
  // The held copy needs no bypass, since it only feeds logic that the reset does not clear, and
  // scan controls its registers. Through a bypass the reset pin would reach that logic's inputs.
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];
  assign held_n = held[1];

endmodule
