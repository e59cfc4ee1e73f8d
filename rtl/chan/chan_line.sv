// Line-domain group

module chan_line #(
  parameter int SERVICES = 32
) (
  input  logic                      line_clk,
  input  logic                      line_rst_n,
  input  logic                      line_held_n,
  input  logic                      cfg_rst_n,
  input  logic                      scan_en,
  input  logic [127:0]              line_data,
  output logic [3:0]                done_valid,
  output logic [3:0][5:0]           done_service,
  output logic [3:0][127:0]         done_data,
  input  logic [2:0]                drop_count,
  output logic [SERVICES-1:0][15:0] cn_active,
  output logic [SERVICES-1:0]       enable_active,
  input  logic                      cfg_req_toggle,
  input  logic                      cfg_write,
  input  logic [9:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack_toggle,
  output logic [31:0]               cfg_rdata,
  output logic                      cfg_err
);

  // Aligner
  logic             pay_valid;
  logic [127:0]     pay_data;
  logic [6:0]       pay_row;
  logic             pay_mf_start;
  logic             in_frame;
  logic             frame_lost;
  logic             frame_start;
  logic             multiframe_start;
  logic [7:0]       mfas;
  logic [3:0]       cn_load;
  logic [3:0]       cn_reject;
  logic [3:0]       cn_group;
  logic [3:0][15:0] cn_value;

  chan_align #(
    .SERVICES(SERVICES)
  ) u_align (
    .line_clk        (line_clk),
    .rst_n           (line_rst_n),
    .line_data       (line_data),
    .pay_valid       (pay_valid),
    .pay_data        (pay_data),
    .pay_row         (pay_row),
    .pay_mf_start    (pay_mf_start),
    .in_frame        (in_frame),
    .frame_lost      (frame_lost),
    .frame_start     (frame_start),
    .multiframe_start(multiframe_start),
    .mfas            (mfas),
    .cn_load         (cn_load),
    .cn_reject       (cn_reject),
    .cn_group        (cn_group),
    .cn_value        (cn_value)
  );

  // Configuration
  logic [118:0][27:0]        map_active;
  logic [SERVICES-1:0]       svc_enable;
  logic [SERVICES-1:0][8:0]  svc_slots;
  logic [SERVICES-1:0]       svc_enable_rise;

  chan_config #(
    .SERVICES(SERVICES)
  ) u_config (
    .line_clk        (line_clk),
    .line_rst_n      (line_rst_n),
    .line_held_n     (line_held_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .in_frame        (in_frame),
    .frame_lost      (frame_lost),
    .frame_start     (frame_start),
    .multiframe_start(multiframe_start),
    .mfas            (mfas),
    .cn_load         (cn_load),
    .cn_reject       (cn_reject),
    .cn_group        (cn_group),
    .cn_value        (cn_value),
    .drop_count      (drop_count),
    .map_active      (map_active),
    .svc_enable      (svc_enable),
    .svc_cn          (cn_active),
    .svc_slots       (svc_slots),
    .svc_enable_rise (svc_enable_rise),
    .cfg_req_toggle  (cfg_req_toggle),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack_toggle  (cfg_ack_toggle),
    .cfg_rdata       (cfg_rdata),
    .cfg_err         (cfg_err)
  );

  assign enable_active = svc_enable;

  // Compactor
  // Its demap state is cleared by either reset.
  chan_compact #(
    .SERVICES(SERVICES)
  ) u_compact (
    .line_clk       (line_clk),
    .rst_n          (line_rst_n && cfg_rst_n),
    .pay_valid      (pay_valid),
    .pay_data       (pay_data),
    .pay_row        (pay_row),
    .pay_mf_start   (pay_mf_start),
    .map_active     (map_active),
    .svc_enable     (svc_enable),
    .svc_cn         (cn_active),
    .svc_slots      (svc_slots),
    .svc_enable_rise(svc_enable_rise),
    .done_valid     (done_valid),
    .done_service   (done_service),
    .done_data      (done_data)
  );

endmodule
