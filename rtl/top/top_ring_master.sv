// Register ring master

module top_ring_master (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_held_ring_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_core_n,
  input  logic        ring_held_core_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [7:0]  node_out_data,
  output logic        node_out_frame,
  input  logic [7:0]  node_in_data,
  input  logic        node_in_frame,

  input  logic [31:0] ref_time,
  input  logic [31:0] osu_count
);

  localparam logic [31:0] ID = 32'h4957_4631;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_COLLECT,
    RING_WAIT,
    RING_ANSWER
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_TOP,
    CORE_CHAIN
  } core_state_t;

  ring_state_t ring_state;
  logic [2:0]  ring_count;
  logic        frame_previous;
  logic        frame_start;
  logic        ring_error;
  logic [4:0]  request_command;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        command_valid;
  logic        request_toggle;
  logic        acknowledge_sync;
  logic [7:0]  answer_byte;

  core_state_t core_state;
  logic        request_sync;
  logic        acknowledge_toggle;
  logic        request_pending;
  logic        top_access;
  logic        is_read;
  logic        top_address_valid;
  logic [31:0] top_read_data;
  logic [31:0] scratch;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        abandoned;
  logic        sending;
  logic [2:0]  send_count;
  logic [7:0]  send_byte;
  logic [7:0]  chain_data;
  logic        chain_frame;
  logic [2:0]  receive_count;
  logic        returned_answered;
  logic        returned_error;
  logic [23:0] returned_data;
  logic [31:0] returned_word;
  logic        chain_done;

  // Ring side

  // Find the start of a frame
  // The previous frame bit has no reset. A frame that began during reset is then never taken for
  // a new one.
  always_ff @(posedge ring_clk) begin
    frame_previous <= ring_in_frame;
  end

  assign frame_start = ring_in_frame && !frame_previous;

  // Check operation and node
  assign command_valid = (request_command[4] ^ request_command[3]) && request_command[2:0] <= 3'd4;

  // Collect the request, pass it on and send the answer
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_state <= RING_IDLE;
      ring_count <= '0;
      request_toggle <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (frame_start) begin
            ring_state <= RING_COLLECT;
            ring_count <= 3'd1;
          end
        end

        RING_COLLECT: begin
          if (!ring_in_frame) begin
            ring_state <= RING_IDLE;
          end else if (ring_count != 3'd6) begin
            ring_count <= ring_count + 3'd1;
          end else if (command_valid) begin
            request_toggle <= !request_toggle;
            ring_state <= RING_WAIT;
          end else begin
            ring_error <= 1'b1;
            ring_out_frame <= 1'b1;
            ring_out_data <= 8'h03;
            ring_count <= 3'd1;
            ring_state <= RING_ANSWER;
          end
        end

        RING_WAIT: begin
          if (!core_held_ring_n) begin
            ring_error <= 1'b1;
            ring_out_frame <= 1'b1;
            ring_out_data <= 8'h03;
            ring_count <= 3'd1;
            ring_state <= RING_ANSWER;
          end else if (acknowledge_sync == request_toggle) begin
            ring_error <= 1'b0;
            ring_out_frame <= 1'b1;
            ring_out_data <= {6'd0, answer_error, 1'b1};
            ring_count <= 3'd1;
            ring_state <= RING_ANSWER;
          end
        end

        RING_ANSWER: begin
          if (ring_count == 3'd5) begin
            ring_out_frame <= 1'b0;
            ring_out_data <= '0;
            ring_state <= RING_IDLE;
          end else begin
            ring_out_data <= ring_error ? 8'd0 : answer_byte;
            ring_count <= ring_count + 3'd1;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Pick the answer data byte
  always_comb begin
    case (ring_count)
      3'd1: answer_byte = answer_data[31:24];
      3'd2: answer_byte = answer_data[23:16];
      3'd3: answer_byte = answer_data[15:8];
      default: answer_byte = answer_data[7:0];
    endcase
  end

  // Hold the request fields
  // They change only while the ring side collects and stay still while the core reads them.
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && frame_start) begin
      request_command <= ring_in_data[7:3];
    end
    if (ring_state == RING_COLLECT && ring_in_frame) begin
      {request_address, request_data} <= {request_address[7:0], request_data, ring_in_data};
    end
  end

  lib_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_sync)
  );

  // Core side

  lib_sync u_request_sync (
    .clk(core_clk),
    .d  (request_toggle),
    .q  (request_sync)
  );

  // Take a new request
  // The core state and the send counter are not cleared by the ring reset, so they take its held
  // copy. The acknowledge and the abandon flag are, and still take the prompt one.
  assign request_pending = ring_held_core_n && request_sync != acknowledge_toggle;
  assign top_access = request_command[2:0] == 3'd4;
  assign is_read = request_command[4:3] == 2'b10;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_pending) begin
            core_state <= top_access ? CORE_TOP : CORE_CHAIN;
          end
        end

        CORE_TOP: begin
          core_state <= CORE_IDLE;
        end

        CORE_CHAIN: begin
          if (chain_done) begin
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Read and write the top registers
  assign top_address_valid = request_address[15:2] == '0;

  always_comb begin
    case (request_address[1:0])
      2'd0: top_read_data = ID;
      2'd1: top_read_data = scratch;
      2'd2: top_read_data = ref_time;
      default: top_read_data = osu_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      scratch <= '0;
    end else if (core_state == CORE_TOP && !is_read && request_address == 16'd1) begin
      scratch <= request_data;
    end
  end

  // Send the packet around the chain
  always_comb begin
    case (send_count)
      3'd0: send_byte = {request_command, 3'b000};
      3'd1: send_byte = request_address[15:8];
      3'd2: send_byte = request_address[7:0];
      3'd3: send_byte = request_data[31:24];
      3'd4: send_byte = request_data[23:16];
      3'd5: send_byte = request_data[15:8];
      default: send_byte = request_data[7:0];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sending <= 1'b0;
      send_count <= '0;
      node_out_frame <= 1'b0;
    end else begin
      node_out_frame <= sending;
      if (core_state == CORE_IDLE && request_pending && !top_access) begin
        sending <= 1'b1;
        send_count <= '0;
      end else if (sending) begin
        sending <= send_count != 3'd6;
        send_count <= send_count + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    node_out_data <= send_byte;
  end

  // Receive the packet from the last partition
  always_ff @(posedge core_clk) begin
    chain_data <= node_in_data;
    if (!core_reset_n) begin
      chain_frame <= 1'b0;
      receive_count <= '0;
    end else begin
      chain_frame <= node_in_frame;
      if (chain_frame && receive_count != 3'd6) begin
        receive_count <= receive_count + 3'd1;
      end else begin
        receive_count <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (chain_frame) begin
      returned_data <= {returned_data[15:0], chain_data};
    end
    if (chain_frame && receive_count == 3'd0) begin
      returned_answered <= chain_data[2];
      returned_error <= chain_data[1];
    end
  end

  assign returned_word = {returned_data, chain_data};
  assign chain_done = core_state == CORE_CHAIN && chain_frame && receive_count == 3'd6;

  // Mark a chain access that a ring reset abandons
  // Its packet is still drained from the chain, but it is not acknowledged.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || core_state != CORE_CHAIN) begin
      abandoned <= 1'b0;
    end else if (!ring_reset_core_n) begin
      abandoned <= 1'b1;
    end
  end

  // Answer and acknowledge
  // The acknowledge follows the request while either side is in reset. No access is then
  // replayed or lost after the reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !ring_reset_core_n) begin
      acknowledge_toggle <= request_sync;
    end else if (core_state == CORE_TOP || (chain_done && !abandoned)) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_TOP) begin
      answer_error <= !top_address_valid;
      answer_data <= is_read && top_address_valid ? top_read_data : '0;
    end else if (chain_done) begin
      answer_error <= !returned_answered || returned_error;
      answer_data <= is_read && returned_answered && !returned_error ? returned_word : '0;
    end
  end

endmodule
