// Reference time

module top_ref_time (
  input  logic             ref_clk,
  input  logic             ref_reset_n,
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             ref_held_core_n,
  output logic [31:0]      ref_time,
  output logic [3:0][31:0] chan_ref_time
);

  logic [31:0] count;
  logic [31:0] count_gray;
  logic [31:0] sync_gray;
  logic [31:0] sync_binary;
  logic [31:0] sample;
  logic        sample_stable;
  logic [31:0] ref_time_next;
  logic        loading;
  logic        accept;
  logic        take;
  logic        stepped;

  // Count ref cycles
  always_ff @(posedge ref_clk) begin
    if (!ref_reset_n) begin
      count <= '0;
      count_gray <= '0;
    end else begin
      count <= count + 32'd1;
      count_gray <= count ^ (count >> 1);
    end
  end

  // Cross into core
  lib_sync #(
    .WIDTH(32)
  ) u_sync (
    .clk(core_clk),
    .d  (count_gray),
    .q  (sync_gray)
  );

  // Convert to binary
  always_comb begin
    sync_binary = sync_gray;
    for (int span = 1; span < 32; span = span * 2) begin
      sync_binary = sync_binary ^ (sync_binary >> span);
    end
  end

  // Register the sample and compare it with the previous one
  // The comparison uses the Gray form and does not wait for the conversion.
  always_ff @(posedge core_clk) begin
    sample <= sync_binary;
    sample_stable <= sync_gray == (sample ^ (sample >> 1));
  end

  // Load a stable sample, then follow one step at a time
  // Only a step or a load is taken, because a sample equal to ref_time changes nothing.
  assign accept = loading ? sample_stable : sample == ref_time_next && !stepped;
  assign take = ref_held_core_n && accept;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !ref_held_core_n) begin
      loading <= 1'b1;
    end else if (accept) begin
      loading <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ref_time <= '0;
      stepped <= 1'b1;
    end else begin
      if (take) begin
        ref_time <= sample;
      end
      stepped <= take;
    end
  end

  // Keep the next value ready
  // It trails ref_time by a cycle to keep the adder out of the compare, and no step is taken in
  // the cycle after a take. The count moves once in about ten core cycles, and a step is put off
  // by one cycle at most.
  always_ff @(posedge core_clk) begin
    ref_time_next <= ref_time + 32'd1;
  end

  // Copy for each partition
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      chan_ref_time[c] <= ref_time;
    end
  end

endmodule
