// Crossing hold

module chan_cross_hold #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic own_reset_n,
  input  logic peer_reset_n,
  output logic hold
);

  localparam int WIDTH = $clog2(CYCLES + 1);

  logic [WIDTH-1:0] settle;

  // Count down after both resets end
  // The hold outlasts the resets until the other side's pointers and toggles have
  // passed the synchronizers, so a short reset pulse never leaves a stale copy behind.
  always_ff @(posedge clk) begin
    if (!own_reset_n || !peer_reset_n) begin
      settle <= WIDTH'(CYCLES);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign hold = !own_reset_n || !peer_reset_n || (settle != '0);

endmodule
