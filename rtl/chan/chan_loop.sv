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

  logic [5:0]         next_service;
  logic [SERVICES-1:0] written;

  // pipeline of one visit, named by the cycle after the read is issued
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic               valid5;
  logic [5:0]         service1;
  logic [5:0]         service2;
  logic [5:0]         service3;
  logic [5:0]         service4;
  logic [5:0]         service5;

  logic [15:0]        cn;
  logic [3:0][20:0]   partial;
  logic [17:0]        partial_low;
  logic [25:0]        partial_high;
  logic [27:0]        nominal;

  logic [31:0]        filtered_read;
  logic [63:0]        phase_read;
  logic [11:0]        fill2;
  logic               known2;

  logic [31:0]        filtered_sum;
  logic [31:0]        filtered3;
  logic [31:0]        filtered4;
  logic [63:0]        phase3;
  logic [63:0]        phase4;
  logic signed [35:0] rate_sum;
  logic [30:0]        rate5;
  logic [63:0]        phase5;
  logic [31:0]        filtered5;

  logic [64:0]        phase_plain;
  logic [64:0]        phase_less_one;
  logic [64:0]        phase_less_two;
  logic               below_one;
  logic               below_two;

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

  // Multiply Cn by K in five-bit slices
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      partial[slice] <= 21'(cn) * 21'(loop_scale[5*slice +: 5]);
    end
  end

  // Sum the slices in two steps
  // Bits below 8 of the product reach floor(Cn K / 256) only as carries out of the first step,
  // so the low sum keeps bits 8 and up.
  always_ff @(posedge clk) begin
    partial_low <= 18'((26'(partial[0]) + {partial[1], 5'd0}) >> 8);
    partial_high <= 26'(partial[2]) + {partial[3], 5'd0};
  end

  always_ff @(posedge clk) begin
    nominal <= {26'(partial_low[17:2]) + partial_high, partial_low[1:0]};
  end

  // Track the visit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= ps_ren;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    service1 <= ps_raddr;
    service2 <= service1;
    service3 <= service2;
    service4 <= service3;
    service5 <= service4;
  end

  // Take the state, the fill and the written flag
  always_ff @(posedge clk) begin
    filtered_read <= ps_rdata0[63:32];
    phase_read <= ps_rdata1;
    fill2 <= fill_halves[service1];
    known2 <= written[service1[INDEX-1:0]];
  end

  // Filter the fill
  // q + ((256 F - q) >>> 3) is q + (~q >>> 3) + 32 F, plus 1 when q[2:0] is 0. The new q
  // lies between q and 256 F, so 32 bits hold every sum.
  always_comb begin
    logic signed [31:0] filtered;
    logic signed [31:0] shifted;
    filtered = known2 ? signed'(filtered_read) : 32'sd0;
    shifted = ~filtered >>> 3;
    filtered_sum = filtered + shifted + 32'({fill2, 8'd0}) + 32'(filtered[2:0] == 3'd0);
  end

  always_ff @(posedge clk) begin
    filtered3 <= filtered_sum;
    phase3 <= known2 ? phase_read : 64'd0;
  end

  // Add the proportional term to the nominal rate
  // 4 e is 4 q' - 1024 G.
  always_ff @(posedge clk) begin
    logic signed [35:0] nominal_term;
    logic signed [35:0] error_term;
    logic signed [35:0] target_term;
    nominal_term = signed'(36'(nominal));
    error_term = 36'(signed'({filtered3, 2'b00}));
    target_term = signed'(36'({loop_target, 10'd0}));
    rate_sum <= nominal_term + error_term - target_term;
    filtered4 <= filtered3;
    phase4 <= phase3;
  end

  // Limit the rate
  always_ff @(posedge clk) begin
    if (rate_sum < 0) begin
      rate5 <= '0;
    end else if (rate_sum > 36'sh7FFFFFFF) begin
      rate5 <= 31'h7FFFFFFF;
    end else begin
      rate5 <= rate_sum[30:0];
    end
    filtered5 <= filtered4;
    phase5 <= phase4;
  end

  // Add the rate to the phase and compare with T and 2T in one cycle
  // The phase wraps at 2^64, and a carry out of the plain sum flips the sign of the other two.
  assign phase_plain = {1'b0, phase5} + 65'(rate5);
  assign phase_less_one = {1'b0, phase5} + 65'(rate5) - 65'(THRESHOLD);
  assign phase_less_two = {1'b0, phase5} + 65'(rate5) - 65'(THRESHOLD << 1);
  assign below_one = phase_less_one[64] ^ phase_plain[64];
  assign below_two = phase_less_two[64] ^ phase_plain[64];

  always_ff @(posedge clk) begin
    if (!below_two) begin
      ps_wdata1 <= phase_less_two[63:0];
      due_count <= 2'd2;
    end else if (!below_one) begin
      ps_wdata1 <= phase_less_one[63:0];
      due_count <= 2'd1;
    end else begin
      ps_wdata1 <= phase_plain[63:0];
      due_count <= 2'd0;
    end
    ps_wdata0 <= {filtered5, 1'b0, rate5};
    due_service <= service5;
  end

  // Write the state back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ps_wen <= 1'b0;
      ps_waddr <= '0;
      due_valid <= 1'b0;
      written <= '0;
    end else begin
      ps_wen <= valid5;
      ps_waddr <= service5;
      due_valid <= valid5;
      if (valid5) begin
        written[service5[INDEX-1:0]] <= 1'b1;
      end
    end
  end

endmodule
