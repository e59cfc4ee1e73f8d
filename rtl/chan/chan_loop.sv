// Fill-to-rate loop

module chan_loop #(
  parameter int SERVICES = 32
) (
  input  logic                      clk,
  input  logic                      reset_n,

  // settings and service state
  input  logic [19:0]               loop_scale,
  input  logic [15:0]               loop_target,
  input  logic [SERVICES-1:0]       region_enable,
  input  logic [SERVICES-1:0][11:0] fill_halves,
  input  logic [SERVICES-1:0][15:0] cn_copy,
  input  logic                      due_room,

  // phase-state macros
  output logic                      ps_ren,
  output logic [5:0]                ps_raddr,
  input  logic [63:32]              ps_rdata0,
  input  logic [63:0]               ps_rdata1,
  output logic                      ps_wen,
  output logic [5:0]                ps_waddr,
  output logic [63:0]               ps_wdata0,
  output logic [63:0]               ps_wdata1,

  // containers made due
  output logic                      due_valid,
  output logic [5:0]                due_service,
  output logic [1:0]                due_count
);

  localparam int INDEX = $clog2(SERVICES);
  localparam logic [63:0] THRESHOLD = 64'd184 << 16;
  localparam logic [31:0] SPREAD = 32'(THRESHOLD / SERVICES);
  localparam logic [29:0] DRAIN = 30'd8 << 16;

  logic [5:0]          next_service;
  logic [SERVICES-1:0] written;

  // pipeline of one visit, each register named by the cycle after the read in which it holds
  logic [6:1]          valid;
  logic [6:1][5:0]     service;

  logic [15:0]         cn;
  logic [9:0][17:0]    partial1;
  logic [15:0]         low2;
  logic [21:0]         middle2;
  logic [21:0]         high2;
  logic [27:0]         nominal3;
  logic                stopped1;
  logic                stopped2;
  logic signed [29:0]  target3;
  logic signed [29:0]  offset4;

  logic [31:0]         filtered_read2;
  logic [63:0]         phase_read2;
  logic [11:0]         fill2;
  logic                known2;
  logic [31:0]         base3;
  logic [11:0]         fill3;
  logic [31:0]         filtered4;
  logic [31:0]         filtered5;
  logic [31:0]         filtered6;
  logic [63:0]         phase3;
  logic [63:0]         phase4;
  logic [63:0]         phase5;
  logic [63:0]         phase6;
  logic signed [35:0]  rate_sum5;
  logic [30:0]         rate6;

  logic [64:0]         phase_plain;
  logic [64:0]         phase_less_one;
  logic [64:0]         phase_less_two;
  logic                below_one;
  logic                below_two;

  // Visit one service index a cycle
  // A disabled region issues no read, so the visit leaves its state and makes nothing due.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_service <= '0;
      ps_ren <= 1'b0;
      ps_raddr <= '0;
    end else begin
      next_service <= (next_service == 6'(SERVICES - 1)) ? '0 : next_service + 6'd1;
      ps_ren <= region_enable[next_service[INDEX-1:0]];
      ps_raddr <= next_service;
    end
  end

  always_ff @(posedge clk) begin
    cn <= cn_copy[next_service];
  end

  // Track the visit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], ps_ren};
    end
  end

  always_ff @(posedge clk) begin
    service <= {service[5:1], ps_raddr};
  end

  // Multiply Cn by K in two-bit slices
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 10; slice++) begin
      partial1[slice] <= 18'(cn) * 18'(loop_scale[2*slice +: 2]);
    end
  end

  // Sum the slices in groups
  // Bits below 8 of the product reach floor(Cn K / 256) only as carries out of the low group,
  // so that group keeps bits 8 and up.
  always_ff @(posedge clk) begin
    low2 <= 16'((24'(partial1[0]) + 24'({partial1[1], 2'd0}) + 24'({partial1[2], 4'd0}) + {partial1[3], 6'd0}) >> 8);
    middle2 <= 22'(partial1[4]) + 22'({partial1[5], 2'd0}) + {partial1[6], 4'd0};
    high2 <= 22'(partial1[7]) + 22'({partial1[8], 2'd0}) + {partial1[9], 4'd0};
  end

  always_ff @(posedge clk) begin
    nominal3 <= 28'(low2) + 28'(middle2) + {high2, 6'd0};
  end

  // Choose the target, or the drain rate of a stopped service
  // A service whose Cn copy is 0 (stopped or disabled) receives nothing more, so while it holds bytes
  // the target is an empty store plus a fixed rate of 8 bytes a visit. With G alone a fill below G
  // would never be sent.
  always_ff @(posedge clk) begin
    stopped1 <= cn == '0;
    stopped2 <= stopped1;
    if (stopped2 && fill2 != '0) begin
      target3 <= -signed'(DRAIN);
    end else begin
      target3 <= signed'({4'd0, loop_target, 10'd0});
    end
  end

  // Take off the target
  // 4 e is 4 q' - 1024 G, and 1024 G leaves the nominal rate a stage early.
  always_ff @(posedge clk) begin
    offset4 <= signed'({2'b0, nominal3}) - target3;
  end

  // Take the state, the fill and the written flag
  always_ff @(posedge clk) begin
    filtered_read2 <= ps_rdata0[63:32];
    phase_read2 <= ps_rdata1;
    fill2 <= fill_halves[service[1]];
    known2 <= written[service[1][INDEX-1:0]];
  end

  // Filter the fill in two adds
  // q + ((256 F - q) >>> 3) is q + (~q >>> 3) + 32 F, plus 1 when q[2:0] is 0. The new q
  // lies between q and 256 F, so 32 bits hold every sum.
  always_ff @(posedge clk) begin
    logic signed [31:0] filtered;
    logic signed [31:0] shifted;
    filtered = known2 ? signed'(filtered_read2) : 32'sd0;
    shifted = ~filtered >>> 3;
    base3 <= filtered + shifted + 32'(filtered[2:0] == 3'd0);
    fill3 <= fill2;
    phase3 <= known2 ? phase_read2 : 64'(32'(service[2]) * SPREAD);
  end

  always_ff @(posedge clk) begin
    filtered4 <= base3 + {12'd0, fill3, 8'd0};
    phase4 <= phase3;
  end

  // Add the proportional term to the nominal rate
  always_ff @(posedge clk) begin
    rate_sum5 <= 36'(offset4) + 36'(signed'({filtered4, 2'b00}));
    filtered5 <= filtered4;
    phase5 <= phase4;
  end

  // Limit the rate
  always_ff @(posedge clk) begin
    if (rate_sum5 < 0) begin
      rate6 <= '0;
    end else if (rate_sum5 > 36'sh7FFFFFFF) begin
      rate6 <= 31'h7FFFFFFF;
    end else begin
      rate6 <= rate_sum5[30:0];
    end
    filtered6 <= filtered5;
    phase6 <= phase5;
  end

  // Add the rate to the phase and compare with T and 2T in one cycle
  // The phase wraps at 2^64, and a carry out of the plain sum flips the sign of the other two.
  assign phase_plain = {1'b0, phase6} + 65'(rate6);
  assign phase_less_one = {1'b0, phase6} + 65'(rate6) - 65'(THRESHOLD);
  assign phase_less_two = {1'b0, phase6} + 65'(rate6) - 65'(THRESHOLD << 1);
  assign below_one = phase_less_one[64] ^ phase_plain[64];
  assign below_two = phase_less_two[64] ^ phase_plain[64];

  // Keep the credit in the phase while the due queue is short of room
  // An event dropped at a full queue would lose its T for good, and the fill would climb past the
  // region after a load step. The next visit with room makes it due instead.
  always_ff @(posedge clk) begin
    if (!due_room) begin
      ps_wdata1 <= phase_plain[63:0];
      due_count <= 2'd0;
    end else if (!below_two) begin
      ps_wdata1 <= phase_less_two[63:0];
      due_count <= 2'd2;
    end else if (!below_one) begin
      ps_wdata1 <= phase_less_one[63:0];
      due_count <= 2'd1;
    end else begin
      ps_wdata1 <= phase_plain[63:0];
      due_count <= 2'd0;
    end
    ps_wdata0 <= {filtered6, 1'b0, rate6};
    due_service <= service[6];
  end

  // Write the state back in the seventh cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ps_wen <= 1'b0;
      ps_waddr <= '0;
      due_valid <= 1'b0;
      written <= '0;
    end else begin
      ps_wen <= valid[6];
      ps_waddr <= service[6];
      due_valid <= valid[6];
      if (valid[6]) begin
        written[service[6][INDEX-1:0]] <= 1'b1;
      end
    end
  end

endmodule
