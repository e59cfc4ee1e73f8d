// Per-service settings and Cn

module chan_config_service #(
  parameter int SERVICES = 32
) (
  input  logic                      line_clk,
  input  logic                      cfg_rst_n,
  input  logic                      scan_en,

  // shadow settings
  input  logic                      setting_write,
  input  logic [5:0]                setting_service,
  input  logic                      setting_enable,
  input  logic                      setting_fixed,
  input  logic [15:0]               setting_value,
  output logic [SERVICES-1:0]       enable_shadow,
  output logic [SERVICES-1:0]       fixed_shadow,
  output logic [SERVICES-1:0][15:0] value_shadow,

  // received Cn
  input  logic                      in_frame,
  input  logic [3:0]                cn_load,
  input  logic [3:0]                cn_group,
  input  logic [3:0][15:0]          cn_value,

  // activation
  input  logic                      multiframe_start,
  input  logic                      activate,
  input  logic [SERVICES-1:0][8:0]  slots_shadow,
  input  logic [SERVICES-1:0][8:0]  slots_active,
  output logic [SERVICES-1:0]       svc_enable,
  output logic [SERVICES-1:0]       svc_enable_rise,
  output logic [SERVICES-1:0][15:0] svc_cn
);

  // Gate each group by its own writes
  logic setting_clk;
  logic active_clk;
  logic cn_clk;
  logic received_clk;

  lib_clock_gate u_setting_gate (
    .clk      (line_clk),
    .enable   (setting_write || !cfg_rst_n),
    .scan_en  (scan_en),
    .gated_clk(setting_clk)
  );

  lib_clock_gate u_active_gate (
    .clk      (line_clk),
    .enable   (activate || !cfg_rst_n),
    .scan_en  (scan_en),
    .gated_clk(active_clk)
  );

  lib_clock_gate u_cn_gate (
    .clk      (line_clk),
    .enable   (multiframe_start || !in_frame || !cfg_rst_n),
    .scan_en  (scan_en),
    .gated_clk(cn_clk)
  );

  lib_clock_gate u_received_gate (
    .clk      (line_clk),
    .enable   (|cn_load || !in_frame),
    .scan_en  (scan_en),
    .gated_clk(received_clk)
  );

  // Write the shadow settings
  always_ff @(posedge setting_clk) begin
    if (!cfg_rst_n) begin
      enable_shadow <= '1;
      fixed_shadow <= '0;
      value_shadow <= '0;
    end else begin
      for (int service = 0; service < SERVICES; service++) begin
        if (setting_service == 6'(service)) begin
          enable_shadow[service] <= setting_enable;
          fixed_shadow[service] <= setting_fixed;
          value_shadow[service] <= setting_value;
        end
      end
    end
  end

  // Copy the settings at activation
  // As with the map, the copy runs in reset and takes the reset values from
  // the shadow on the second edge.
  logic [SERVICES-1:0]       fixed_active;
  logic [SERVICES-1:0][15:0] value_active;

  always_ff @(posedge active_clk) begin
    svc_enable <= enable_shadow;
    fixed_active <= fixed_shadow;
    value_active <= value_shadow;
  end

  // Keep the last intact Cn of each service
  // Service s sits in chunk s[1:0] of group s[5:2].
  logic [SERVICES-1:0][15:0] received;

  always_ff @(posedge received_clk) begin
    if (!in_frame) begin
      received <= '0;
    end else begin
      for (int service = 0; service < SERVICES; service++) begin
        if (cn_load[service % 4] && cn_group == 4'(service / 4)) begin
          received[service] <= cn_value[service % 4];
        end
      end
    end
  end

  // Choose and limit the Cn of the coming multiframe
  logic [SERVICES-1:0][15:0] cn_next;

  always_comb begin
    for (int service = 0; service < SERVICES; service++) begin
      logic        fixed;
      logic [15:0] value;
      logic [15:0] limit;
      logic [15:0] source;
      fixed = activate ? fixed_shadow[service] : fixed_active[service];
      value = activate ? value_shadow[service] : value_active[service];
      limit = activate ? {slots_shadow[service], 7'd0} : {slots_active[service], 7'd0};
      source = fixed ? value : received[service];
      cn_next[service] = source > limit ? limit : source;
    end
  end

  // Set Cn and the enable rise at every multiframe start
  // Out of frame the Cn in use is 0, so a multiframe entered part-way after
  // alignment delivers no bytes.
  always_ff @(posedge cn_clk) begin
    if (!cfg_rst_n) begin
      svc_cn <= '0;
      svc_enable_rise <= '0;
    end else if (multiframe_start) begin
      svc_cn <= cn_next;
      svc_enable_rise <= activate ? enable_shadow & ~svc_enable : '0;
    end else begin
      svc_cn <= '0;
    end
  end

endmodule
