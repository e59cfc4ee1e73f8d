// Unknown-value probe

module reset_x_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  int checked;
  int unknown;
  realtime first_time;
  logic [WIDTH-1:0] first_value;

  // Sample in mid-cycle, away from the edge that changes the value
  always @(negedge clk) begin
    if (enable && !reset_x_pkg::done) begin
      checked++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first_time = $realtime;
          first_value = value;
        end
        unknown++;
      end
    end
  end

  // Report once the window closes
  initial begin
    wait (reset_x_pkg::done);
    if (checked == 0) begin
      $display("FAIL %m: never sampled");
      reset_x_pkg::failed++;
    end else if (unknown != 0) begin
      $display("FAIL %m: unknown in %0d of %0d cycles, first at %0.3f ns as %b", unknown, checked,
               first_time, first_value);
      reset_x_pkg::failed++;
    end else begin
      reset_x_pkg::passed++;
    end
  end

endmodule
