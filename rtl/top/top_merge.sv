// Container merge

module top_merge (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [3:0][127:0] beat_data,
  input  logic [3:0]        beat_valid,
  input  logic [3:0]        beat_first,
  output logic [3:0]        beat_ready,
  output logic [511:0]      osu_data,
  output logic              osu_valid,
  output logic              osu_sof,
  output logic [31:0]       osu_count
);

  logic [127:0] slot [4][16];
  logic [15:0]  write_slot [4];
  logic [2:0]   quads [4];
  logic [1:0]   read_quad [4];
  logic [3:0]   room;

  logic [3:0]   write;
  logic [15:0]  slot_open [4];
  logic [3:0]   quad_written;
  logic [3:0]   quad_read;
  logic [2:0]   quads_left [4];
  logic [3:0]   complete;

  logic         read_valid;
  logic         read_first;
  logic [1:0]   read_beat;
  logic [1:0]   read_channel;
  logic [3:0]   read_select;
  logic         choose;
  logic         found;
  logic [1:0]   pick;
  logic [1:0]   candidate;
  logic [127:0] write_data [4];
  logic [511:0] quad_data [4];
  logic [511:0] selected;

  // CRC-8 of a header whose only ones are the channel bits
  function automatic logic [7:0] channel_crc(input logic [1:0] channel);
    logic [55:0] message;
    logic [7:0]  crc;
    message = {channel, 54'd0};
    crc = 8'd0;
    for (int i = 55; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Accept beats while there is room
  assign beat_ready = room;
  assign write = beat_valid & room;

  // Count complete quads of four beats
  // Every container starts on a quad boundary because it is twelve beats long.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      quad_written[c] = write[c] && (write_slot[c][3] || write_slot[c][7] || write_slot[c][11] || write_slot[c][15]);
      quad_read[c] = read_select[c];
      quads_left[c] = quads[c] - 3'(quad_read[c]);
      complete[c] = quads_left[c] >= 3'd3;
    end
  end

  // Store beats and track room
  // Room is registered and counts the beat that arrives in this cycle. A beat offered while
  // ready is 1 therefore always finds a free slot.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!reset_n) begin
        write_slot[c] <= 16'd1;
        quads[c] <= '0;
        read_quad[c] <= '0;
        room[c] <= 1'b0;
      end else begin
        if (write[c]) begin
          write_slot[c] <= {write_slot[c][14:0], write_slot[c][15]};
        end
        quads[c] <= quads_left[c] + 3'(quad_written[c]);
        if (quad_read[c]) begin
          read_quad[c] <= read_quad[c] + 2'd1;
        end
        room[c] <= quads_left[c] != 3'd4 && !(quad_written[c] && quads_left[c] == 3'd3);
      end
    end
  end

  // Insert the channel number into the header and correct its CRC
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_data[c] = beat_data[c];
      if (beat_first[c]) begin
        write_data[c][127:126] = 2'(c);
        write_data[c][71:64] = beat_data[c][71:64] ^ channel_crc(2'(c));
      end
    end
  end

  // Load the next free slot in every cycle with room
  // The slot stays free until the write pointer moves on, and the late valid bit only moves the
  // pointer. The pointer is one-hot to keep a decoder out of the slot enables.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_open[c] = write_slot[c] & {16{room[c]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 16; s++) begin
        if (slot_open[c][s]) begin
          slot[c][s] <= write_data[c];
        end
      end
    end
  end

  // Choose the next channel by round robin
  // The channel being read is also the last one served, which starts the search.
  assign read_valid = |read_select;
  assign choose = !read_valid || read_beat == 2'd2;

  always_comb begin
    found = 1'b0;
    pick = read_channel;
    for (int step = 1; step <= 4; step++) begin
      candidate = read_channel + 2'(step);
      if (!found && complete[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  // Sequence the three output beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_first <= 1'b0;
      read_beat <= '0;
      read_channel <= 2'd3;
      read_select <= '0;
    end else if (choose) begin
      read_first <= found;
      read_beat <= '0;
      read_channel <= pick;
      read_select <= found ? 4'b0001 << pick : 4'b0000;
    end else begin
      read_first <= 1'b0;
      read_beat <= read_beat + 2'd1;
    end
  end

  // Select the next quad of every channel, first beat in the top bits
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        quad_data[c][511 - 128 * b -: 128] = slot[c][{read_quad[c], 2'(b)}];
      end
    end
  end

  // Select the channel
  // The one-hot copy of the channel drives the 512-bit select to keep a decoder out of its
  // fan-out. It is all zero while no container is read.
  always_comb begin
    selected = '0;
    for (int c = 0; c < 4; c++) begin
      selected = selected | (quad_data[c] & {512{read_select[c]}});
    end
  end

  // Register the output
  always_ff @(posedge clk) begin
    osu_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      osu_valid <= 1'b0;
      osu_sof <= 1'b0;
      osu_count <= '0;
    end else begin
      osu_valid <= read_valid;
      osu_sof <= read_first;
      if (read_first) begin
        osu_count <= osu_count + 32'd1;
      end
    end
  end

  // Check that every container starts on a quad boundary
  for (genvar c = 0; c < 4; c++) begin : g_check
    first_aligned : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      write[c] && beat_first[c] |-> write_slot[c][0] || write_slot[c][4] || write_slot[c][8] || write_slot[c][12]);
  end

endmodule
