// Line-side registers

module chan_config #(
  parameter int SERVICES = 32
) (
  input  logic                      line_clk,
  input  logic                      line_rst_n,
  input  logic                      line_held_n,
  input  logic                      cfg_rst_n,
  input  logic                      scan_en,

  // from the aligner
  input  logic                      in_frame,
  input  logic                      frame_lost,
  input  logic                      frame_start,
  input  logic                      multiframe_start,
  input  logic [7:0]                mfas,
  input  logic [3:0]                cn_load,
  input  logic [3:0]                cn_reject,
  input  logic [3:0]                cn_group,
  input  logic [3:0][15:0]          cn_value,
  input  logic [2:0]                drop_count,

  // to the compactor
  output logic [118:0][27:0]        map_active,
  output logic [SERVICES-1:0]       svc_enable,
  output logic [SERVICES-1:0][15:0] svc_cn,
  output logic [SERVICES-1:0][8:0]  svc_slots,
  output logic [SERVICES-1:0]       svc_enable_rise,

  // handshake with the core side
  input  logic                      cfg_req_toggle,
  input  logic                      cfg_write,
  input  logic [9:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack_toggle,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_err
);

  localparam logic [6:0] LAST_ROW = 7'd118;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    FILL,
    FINISH
  } access_state_t;

  logic access_rst_n;
  logic write_rst_n;

  assign access_rst_n = line_rst_n && cfg_rst_n;

  // Gate the writes on the held copy of the line reset
  // The settings, the map and LOF_COUNT survive a line reset, so a line reset that falls just
  // before an edge must not decide whether they are written.
  assign write_rst_n = line_held_n && cfg_rst_n;

  // Synchronize the request
  logic request;

  lib_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(line_clk),
    .d  (cfg_req_toggle),
    .q  (request)
  );

  // Capture the held access
  access_state_t state;
  logic          access_write;
  logic [9:0]    access_addr;
  logic [31:0]   access_data;

  always_ff @(posedge line_clk) begin
    if (state == IDLE && request != cfg_ack_toggle) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  // Decode the address
  logic [5:0] service;
  logic       service_listed;
  logic       is_map_row;
  logic       is_map_fill;
  logic       is_commit;
  logic       is_status;
  logic       is_cn_errors;
  logic       is_line_drops;
  logic       is_lof_count;
  logic       is_svc_cfg;
  logic       is_svc_slots;
  logic       is_svc_cn;
  logic       fill_bad;
  logic       access_error;
  logic       entry_access;

  assign service = access_addr[5:0];
  assign service_listed = 32'(service) < SERVICES;
  assign is_map_row = access_addr[9:7] == 3'd0 && access_addr[6:0] <= LAST_ROW;
  assign is_map_fill = access_addr == 10'h080;
  assign is_commit = access_addr == 10'h081;
  assign is_status = access_addr == 10'h082;
  assign is_cn_errors = access_addr == 10'h083;
  assign is_line_drops = access_addr == 10'h084;
  assign is_lof_count = access_addr == 10'h085;
  assign is_svc_cfg = access_addr[9:6] == 4'b0100 && service_listed;
  assign is_svc_slots = access_addr[9:6] == 4'b0101 && service_listed;
  assign is_svc_cn = access_addr[9:6] == 4'b0110 && service_listed;

  // Refuse a fill without services or with a bad row range
  assign fill_bad = access_data[21:16] == 6'd0 || access_data[6:0] < access_data[14:8] || access_data[6:0] > LAST_ROW;

  assign access_error = !(is_map_row || is_map_fill || is_commit || is_status || is_cn_errors || is_line_drops || is_lof_count || is_svc_cfg || is_svc_slots || is_svc_cn) || (access_write && is_map_fill && fill_bad);
  assign entry_access = access_write && (is_map_row || is_map_fill) && !access_error;

  // Perform only out of reset
  logic perform;
  logic write_commit;
  logic write_setting;
  logic clear_cn_errors;
  logic clear_line_drops;
  logic clear_lof_count;

  assign perform = write_rst_n && state == EXECUTE && access_write;
  assign write_commit = perform && is_commit && access_data[0];
  assign write_setting = perform && is_svc_cfg;
  assign clear_cn_errors = perform && is_cn_errors;
  assign clear_line_drops = perform && is_line_drops;
  assign clear_lof_count = perform && is_lof_count;

  // Step through the entries of a map write
  logic [6:0] fill_row;
  logic [1:0] fill_chunk;
  logic [5:0] fill_step;
  logic [6:0] fill_last;
  logic       fill_done;
  logic       row_used;
  logic [5:0] row_service;
  logic [6:0] entry_value;
  logic       entry_write;

  assign fill_last = is_map_fill ? access_data[6:0] : access_addr[6:0];
  assign fill_done = fill_chunk == 2'd3 && fill_row == fill_last;
  assign row_used = access_data[31-8*fill_chunk];
  assign row_service = access_data[29-8*fill_chunk -: 6];
  assign entry_value = is_map_fill ? {access_data[31], access_data[29:24] + fill_step} : {row_used, row_service};
  assign entry_write = write_rst_n && state == FILL;

  always_ff @(posedge line_clk) begin
    if (state == EXECUTE) begin
      fill_row <= is_map_fill ? access_data[14:8] : access_addr[6:0];
      fill_chunk <= '0;
      fill_step <= '0;
    end else if (state == FILL) begin
      fill_chunk <= fill_chunk + 2'd1;
      if (fill_chunk == 2'd3) begin
        fill_row <= fill_row + 7'd1;
      end
      if (fill_step == access_data[21:16] - 6'd1) begin
        fill_step <= '0;
      end else begin
        fill_step <= fill_step + 6'd1;
      end
    end
  end

  // Hold the activation while a map write runs
  // The last entry reaches the shadow one cycle after the state leaves FILL, so FINISH holds it too.
  // The activation then waits for the next multiframe start and takes the whole write.
  logic armed;
  logic activate;

  assign activate = multiframe_start && armed && state != FILL && state != FINISH;

  // Shadow and active map
  logic [27:0]               row_data;
  logic [SERVICES-1:0][8:0]  slots_shadow;

  chan_config_map #(
    .SERVICES(SERVICES)
  ) u_map (
    .line_clk    (line_clk),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (scan_en),
    .row         (state == FILL ? fill_row : access_addr[6:0]),
    .chunk       (fill_chunk),
    .row_data    (row_data),
    .entry_write (entry_write),
    .entry_value (entry_value),
    .activate    (activate),
    .map_active  (map_active),
    .slots_shadow(slots_shadow),
    .slots_active(svc_slots)
  );

  // Per-service settings and Cn
  logic [SERVICES-1:0]       enable_shadow;
  logic [SERVICES-1:0]       fixed_shadow;
  logic [SERVICES-1:0][15:0] value_shadow;

  chan_config_service #(
    .SERVICES(SERVICES)
  ) u_service (
    .line_clk        (line_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .setting_write   (write_setting),
    .setting_service (service),
    .setting_enable  (access_data[31]),
    .setting_fixed   (access_data[30]),
    .setting_value   (access_data[15:0]),
    .enable_shadow   (enable_shadow),
    .fixed_shadow    (fixed_shadow),
    .value_shadow    (value_shadow),
    .in_frame        (in_frame),
    .cn_load         (cn_load),
    .cn_group        (cn_group),
    .cn_value        (cn_value),
    .multiframe_start(multiframe_start),
    .activate        (activate),
    .slots_shadow    (slots_shadow),
    .slots_active    (svc_slots),
    .svc_enable      (svc_enable),
    .svc_enable_rise (svc_enable_rise),
    .svc_cn          (svc_cn)
  );

  // Arm the activation
  // A commit written in the activation cycle arms the next one.
  always_ff @(posedge line_clk) begin
    if (!cfg_rst_n) begin
      armed <= 1'b0;
    end else if (write_commit) begin
      armed <= 1'b1;
    end else if (activate) begin
      armed <= 1'b0;
    end
  end

  // Keep status and counters
  logic [7:0]  last_mfas;
  logic [15:0] cn_errors;
  logic [15:0] line_drops;
  logic [2:0]  rejects;
  logic [16:0] cn_errors_sum;
  logic [16:0] line_drops_sum;
  logic [2:0]  drops_taken;

  assign rejects = 3'(cn_reject[0]) + 3'(cn_reject[1]) + 3'(cn_reject[2]) + 3'(cn_reject[3]);
  assign cn_errors_sum = 17'(cn_errors) + 17'(rejects);
  assign line_drops_sum = 17'(line_drops) + 17'(drops_taken);

  // Take the crossing's drops a cycle before they are counted
  // The drop count follows the crossing's hold, which a line reset asserts at once, and the count
  // behind an adder would put the reset pin's scan bypass in front of the whole counter. A drop in
  // a cycle in which a reset that clears the counter lasts is not counted.
  always_ff @(posedge line_clk) begin
    drops_taken <= access_rst_n ? drop_count : '0;
  end

  always_ff @(posedge line_clk) begin
    if (!access_rst_n) begin
      last_mfas <= '0;
      cn_errors <= '0;
      line_drops <= '0;
    end else begin
      if (frame_start) begin
        last_mfas <= mfas;
      end
      if (clear_cn_errors) begin
        cn_errors <= '0;
      end else if (cn_errors_sum[16]) begin
        cn_errors <= '1;
      end else begin
        cn_errors <= cn_errors_sum[15:0];
      end
      if (clear_line_drops) begin
        line_drops <= '0;
      end else if (line_drops_sum[16]) begin
        line_drops <= '1;
      end else begin
        line_drops <= line_drops_sum[15:0];
      end
    end
  end

  // Count losses of frame
  // Take the loss from the aligner's move to hunt, which one register holds. A fall of in_frame
  // compared with a copy would count a line reset that reaches the two registers on different edges.
  logic [15:0] lof_count;

  always_ff @(posedge line_clk) begin
    if (!cfg_rst_n) begin
      lof_count <= '0;
    end else if (clear_lof_count) begin
      lof_count <= '0;
    end else if (frame_lost && lof_count != '1) begin
      lof_count <= lof_count + 16'd1;
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_map_row) begin
      for (int entry = 0; entry < 4; entry++) begin
        read_data[31-8*entry] = row_data[27-7*entry];
        read_data[29-8*entry -: 6] = row_data[26-7*entry -: 6];
      end
    end
    if (is_commit) begin
      read_data[0] = armed;
    end
    if (is_status) begin
      read_data[15:8] = last_mfas;
      read_data[0] = in_frame;
    end
    if (is_cn_errors) begin
      read_data[15:0] = cn_errors;
    end
    if (is_line_drops) begin
      read_data[15:0] = line_drops;
    end
    if (is_lof_count) begin
      read_data[15:0] = lof_count;
    end
    for (int index = 0; index < SERVICES; index++) begin
      if (service == 6'(index)) begin
        if (is_svc_cfg) begin
          read_data[31] = enable_shadow[index];
          read_data[30] = fixed_shadow[index];
          read_data[15:0] = value_shadow[index];
        end
        if (is_svc_slots) begin
          read_data[24:16] = slots_shadow[index];
          read_data[8:0] = svc_slots[index];
        end
        if (is_svc_cn) begin
          read_data[15:0] = svc_cn[index];
        end
      end
    end
  end

  // Run the access and answer
  // In reset the acknowledge follows the request with an error, so the core
  // side never waits on a line side that cannot answer.
  always_ff @(posedge line_clk) begin
    if (!access_rst_n) begin
      state <= IDLE;
      cfg_ack_toggle <= request;
      cfg_err <= 1'b1;
    end else begin
      case (state)
        // Follow the request while idle. The two are equal here, but a reset
        // of only two edges at power-up leaves the synchronizer unknown on its
        // last edge, and this clears what the acknowledge copied from it.
        IDLE: begin
          if (request != cfg_ack_toggle) begin
            state <= EXECUTE;
          end else begin
            cfg_ack_toggle <= request;
          end
        end
        EXECUTE: begin
          if (entry_access) begin
            state <= FILL;
          end else begin
            state <= IDLE;
            cfg_ack_toggle <= request;
            cfg_err <= access_error;
          end
        end
        FILL: begin
          if (fill_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          cfg_ack_toggle <= request;
          cfg_err <= 1'b0;
        end
      endcase
    end
  end

  // Take the read data without a reset
  // The node passes it on only for a read answered without error, so neither reset nor error has
  // to clear it. Cleared by the line reset, it put the reset port's bypass in front of the whole
  // read multiplexer.
  always_ff @(posedge line_clk) begin
    if (state == EXECUTE) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
