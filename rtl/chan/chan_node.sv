// Register ring node

module chan_node #(
  parameter int SERVICES = 32
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      hold,

  // ring chain
  input  logic [7:0]                node_in_data,
  input  logic                      node_in_frame,
  output logic [7:0]                node_out_data,
  output logic                      node_out_frame,

  // line-domain registers
  output logic                      cfg_req_toggle,
  output logic                      cfg_write,
  output logic [9:0]                cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic                      cfg_ack_toggle,
  input  logic [31:0]               cfg_rdata,
  input  logic                      cfg_err,

  // regions
  output logic                      region_write,
  output logic [5:0]                region_service,
  output logic                      region_enable_data,
  output logic [7:0]                region_base_data,
  output logic [7:0]                region_last_data,
  input  logic [SERVICES-1:0]       region_enable,
  input  logic [SERVICES-1:0][7:0]  region_base,
  input  logic [SERVICES-1:0][7:0]  region_last,
  input  logic [SERVICES-1:0][11:0] fill_halves,

  // loop settings and counters
  output logic [19:0]               loop_scale,
  output logic [15:0]               loop_target,
  input  logic [15:0]               loss_count,
  output logic                      loss_clear,
  input  logic [15:0]               due_drops,
  output logic                      due_drops_clear,
  input  logic [31:0]               containers
);

  localparam int INDEX = $clog2(SERVICES);
  localparam longint SCALE_NUMERATOR = 64'd2 * (64'd1 << 24) * 64'(SERVICES) * 64'd850 + 64'd3824 * 64'd1475;
  localparam longint SCALE_DENOMINATOR = 64'd2 * 64'd3824 * 64'd1475;
  localparam logic [19:0] SCALE_RESET = 20'(SCALE_NUMERATOR / SCALE_DENOMINATOR);

  localparam logic [15:0] STORE_CFG = 16'h0400;
  localparam logic [15:0] STORE_FILL = 16'h0440;
  localparam logic [15:0] LOOP_SCALE = 16'h0480;
  localparam logic [15:0] LOOP_TARGET = 16'h0481;
  localparam logic [15:0] LOSS_COUNT = 16'h0482;
  localparam logic [15:0] DUE_DROPS = 16'h0483;
  localparam logic [15:0] CONTAINERS = 16'h0484;

  typedef enum logic [2:0] {
    IDLE,
    LINE_WAIT,
    CORE_READ,
    CORE_FORMAT,
    SEND
  } state_t;

  typedef enum logic [2:0] {
    SELECT_REGION,
    SELECT_FILL,
    SELECT_SCALE,
    SELECT_TARGET,
    SELECT_LOSS,
    SELECT_DROPS,
    SELECT_CONTAINERS
  } select_t;

  logic [7:0]  in_data;
  logic        in_frame;
  logic [2:0]  position;
  logic        answering;
  logic        packet_start;
  logic        packet_ours;
  logic        start;

  logic [7:3]  command;
  logic [15:0] address;
  logic [31:0] data;

  state_t      state;
  logic [2:0]  send_index;
  logic        request;
  logic        acknowledge;
  logic        sticky;
  logic        result_error;
  logic [31:0] result_data;

  logic        op_write;
  logic        op_read;
  logic        line_access;
  logic        region_hit;
  logic        fill_hit;
  logic        listed;
  select_t     select;
  logic [5:0]  service;
  logic        read_enable;
  logic [7:0]  read_base;
  logic [7:0]  read_last;
  logic [11:0] read_fill;
  logic [31:0] read_other;
  logic [7:0]  region_span;
  logic [7:0]  answer_byte;

  // Register the chain on arrival
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= node_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= node_in_data;
  end

  // Follow the bytes of a packet
  // A node takes every unanswered packet whose node field is 0. The chain carries one packet
  // at a time, so one that arrives while an answer is pending is dropped, never passed on.
  assign packet_start = in_frame && position == '0;
  assign packet_ours = !in_data[2] && in_data[5:3] == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      answering <= 1'b0;
      start <= 1'b0;
    end else begin
      if (!in_frame) begin
        position <= '0;
      end else if (position != 3'd7) begin
        position <= position + 3'd1;
      end
      if (packet_start) begin
        answering <= packet_ours;
      end
      start <= in_frame && answering && position == 3'd6;
    end
  end

  // Capture the packet to answer
  always_ff @(posedge clk) begin
    if (packet_start && packet_ours) begin
      command <= in_data[7:3];
    end
    if (in_frame && answering) begin
      case (position)
        3'd1: address[15:8] <= in_data;
        3'd2: address[7:0] <= in_data;
        3'd3: data[31:24] <= in_data;
        3'd4: data[23:16] <= in_data;
        3'd5: data[15:8] <= in_data;
        3'd6: data[7:0] <= in_data;
        default: ;
      endcase
    end
  end

  // Decode the access
  assign op_write = command[7:6] == 2'b01;
  assign op_read = command[7:6] == 2'b10;
  assign line_access = address < STORE_CFG;
  assign service = address[5:0];
  assign region_hit = address[15:6] == STORE_CFG[15:6] && 7'(service) < 7'(SERVICES);
  assign fill_hit = address[15:6] == STORE_FILL[15:6] && 7'(service) < 7'(SERVICES);

  always_comb begin
    listed = 1'b1;
    select = SELECT_REGION;
    if (region_hit) begin
      select = SELECT_REGION;
    end else if (fill_hit) begin
      select = SELECT_FILL;
    end else if (address == LOOP_SCALE) begin
      select = SELECT_SCALE;
    end else if (address == LOOP_TARGET) begin
      select = SELECT_TARGET;
    end else if (address == LOSS_COUNT) begin
      select = SELECT_LOSS;
    end else if (address == DUE_DROPS) begin
      select = SELECT_DROPS;
    end else if (address == CONTAINERS) begin
      select = SELECT_CONTAINERS;
    end else begin
      listed = 1'b0;
    end
  end

  // Pass the synchronized acknowledge back
  lib_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .d  (cfg_ack_toggle),
    .q  (acknowledge)
  );

  // Run the access
  // While either side is in reset the request copies the acknowledge and the held access
  // turns into a read, so a request left over from the reset can never repeat a write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      sticky <= 1'b0;
      result_error <= 1'b0;
      result_data <= '0;
      send_index <= '0;
      region_write <= 1'b0;
      loss_clear <= 1'b0;
      due_drops_clear <= 1'b0;
      loop_scale <= SCALE_RESET;
      loop_target <= 16'd184;
    end else begin
      region_write <= 1'b0;
      loss_clear <= 1'b0;
      due_drops_clear <= 1'b0;
      if (hold) begin
        request <= acknowledge;
        cfg_write <= 1'b0;
      end
      case (state)
        IDLE: begin
          send_index <= '0;
          if (start) begin
            result_error <= 1'b0;
            result_data <= '0;
            if (!op_write && !op_read) begin
              result_error <= 1'b1;
              state <= SEND;
            end else if (line_access) begin
              if (hold || acknowledge != request) begin
                result_error <= 1'b1;
                state <= SEND;
              end else begin
                request <= !request;
                cfg_write <= op_write;
                cfg_addr <= address[9:0];
                cfg_wdata <= data;
                sticky <= 1'b0;
                state <= LINE_WAIT;
              end
            end else if (!listed) begin
              result_error <= 1'b1;
              state <= SEND;
            end else if (op_read) begin
              state <= CORE_READ;
            end else begin
              region_write <= select == SELECT_REGION;
              loss_clear <= select == SELECT_LOSS;
              due_drops_clear <= select == SELECT_DROPS;
              if (select == SELECT_SCALE) begin
                loop_scale <= data[19:0];
              end
              if (select == SELECT_TARGET) begin
                loop_target <= data[15:0];
              end
              state <= SEND;
            end
          end
        end
        LINE_WAIT: begin
          if (hold) begin
            sticky <= 1'b1;
          end
          if (acknowledge == request) begin
            result_error <= sticky || hold || cfg_err;
            result_data <= (op_read && !(sticky || hold || cfg_err)) ? cfg_rdata : '0;
            state <= SEND;
          end
        end
        CORE_READ: begin
          state <= CORE_FORMAT;
        end
        CORE_FORMAT: begin
          case (select)
            SELECT_REGION: result_data <= {read_enable, 4'd0, 9'(region_span) + 9'd1, 2'b00, 6'd0, read_base, 2'b00};
            SELECT_FILL: result_data <= {17'd0, read_fill, 3'b000};
            default: result_data <= read_other;
          endcase
          state <= SEND;
        end
        SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd6) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign cfg_req_toggle = request;

  // Write a region
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      region_service <= service;
      region_enable_data <= data[31];
      region_base_data <= data[9:2];
      region_last_data <= data[9:2] + data[25:18] - 8'd1;
    end
  end

  // Select the register to read
  always_ff @(posedge clk) begin
    if (state == CORE_READ) begin
      read_enable <= region_enable[service[INDEX-1:0]];
      read_base <= region_base[service];
      read_last <= region_last[service];
      read_fill <= fill_halves[service];
      case (select)
        SELECT_SCALE: read_other <= {12'd0, loop_scale};
        SELECT_TARGET: read_other <= {16'd0, loop_target};
        SELECT_LOSS: read_other <= {16'd0, loss_count};
        SELECT_DROPS: read_other <= {16'd0, due_drops};
        default: read_other <= containers;
      endcase
    end
  end

  assign region_span = read_last - read_base;

  // Send the answer or pass the packet on
  // Unanswered packets for a later node leave with the node field one lower.
  always_comb begin
    case (send_index)
      3'd0: answer_byte = {command[7:3], 1'b1, result_error, 1'b0};
      3'd1: answer_byte = address[15:8];
      3'd2: answer_byte = address[7:0];
      3'd3: answer_byte = result_data[31:24];
      3'd4: answer_byte = result_data[23:16];
      3'd5: answer_byte = result_data[15:8];
      default: answer_byte = result_data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      node_out_frame <= 1'b0;
      node_out_data <= '0;
    end else if (state == SEND) begin
      node_out_frame <= 1'b1;
      node_out_data <= answer_byte;
    end else begin
      node_out_frame <= in_frame && !(packet_start ? packet_ours : answering);
      if (packet_start && !in_data[2] && in_data[5:3] != 3'd0) begin
        node_out_data <= {in_data[7:6], in_data[5:3] - 3'd1, in_data[2:0]};
      end else begin
        node_out_data <= in_data;
      end
    end
  end

endmodule
