// Line to core status crossing

module chan_status #(
  parameter int SERVICES = 32
) (
  // line side
  input  logic                      line_clk,
  input  logic                      line_reset_n,
  input  logic                      line_hold,
  input  logic [SERVICES-1:0][15:0] cn_active,
  input  logic [SERVICES-1:0]       enable_active,

  // core side
  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      core_hold,
  input  logic                      scan_en,
  output logic [SERVICES-1:0][15:0] cn_copy
);

  logic [5:0]  index;
  logic        request;
  logic        acknowledge_line;
  logic [5:0]  held_service;
  logic [15:0] held_cn;
  logic        send;

  logic        acknowledge;
  logic        request_core;
  logic        receive;
  logic        copy_clk;

  // Send the next service when the last one was taken
  // Each side pins its toggle to 0 in its own reset and copies the other side's toggle
  // while it only holds, so both start equal and no stale value circulates.
  assign send = !line_hold && (acknowledge_line == request);

  always_ff @(posedge line_clk) begin
    if (!line_reset_n) begin
      request <= 1'b0;
      index <= '0;
    end else if (line_hold) begin
      request <= acknowledge_line;
      index <= '0;
    end else if (send) begin
      request <= !request;
      index <= (index == 6'(SERVICES - 1)) ? '0 : index + 6'd1;
    end
  end

  // Hold the data of the message in flight
  // A disabled service sends Cn 0, because the demapper discards its chunks.
  always_ff @(posedge line_clk) begin
    if (send) begin
      held_service <= index;
      held_cn <= enable_active[index] ? cn_active[index] : '0;
    end
  end

  // Pass the toggles across
  lib_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .d  (request),
    .q  (request_core)
  );

  lib_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(line_clk),
    .d  (acknowledge),
    .q  (acknowledge_line)
  );

  // Take a new message
  assign receive = !core_hold && (request_core != acknowledge);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else if (core_hold || receive) begin
      acknowledge <= request_core;
    end
  end

  // Write the core copy on a gated clock
  // A reset also opens the gate, so the copy clears in the first reset cycle.
  lib_clock_gate u_copy_gate (
    .clk      (core_clk),
    .enable   (receive || !core_reset_n),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_reset_n) begin
      cn_copy <= '0;
    end else begin
      for (int service = 0; service < SERVICES; service++) begin
        if (held_service == 6'(service)) begin
          cn_copy[service] <= held_cn;
        end
      end
    end
  end

endmodule
