// Container merge with random back-pressure

// This module replaces rtl/top/top_merge.sv in the partition's stall bench. The real merge lowers
// a partition's ready only at a quad boundary, so the beat that waits in the builder's spare
// register is always beat 1, 5 or 9. This one lowers ready at random beats, beat 11 included, and
// holds it low from the first beat of a given service's container while the bench asks it to.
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

  logic [127:0] beats [4][$];
  int           held [4];
  int unsigned  noise [4];
  int           output_beat;
  int           channel;
  logic [127:0] container [12];

  initial begin
    iwf_model_pkg::stall_merge = 1'b1;
  end

  // CRC-8 of a header whose only ones are the channel bits
  function automatic logic [7:0] channel_crc(input logic [1:0] number);
    logic [55:0] message;
    logic [7:0]  crc;
    message = {number, 54'd0};
    crc = 8'd0;
    for (int i = 55; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Step a xorshift generator per channel
  function automatic int unsigned step_noise(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 4; c++) begin
        beats[c].delete();
        held[c] = 0;
        noise[c] = 32'h9E37_79B9 * (c + 1);
      end
      output_beat = 0;
      channel = 3;
      beat_ready <= '0;
      osu_valid <= 1'b0;
      osu_sof <= 1'b0;
      osu_count <= '0;
      osu_data <= '0;
    end else begin

      // Take the offered beats and mark the header with the channel
      for (int c = 0; c < 4; c++) begin
        if (beat_valid[c] && beat_ready[c]) begin
          logic [127:0] data;
          data = beat_data[c];
          if (beat_first[c] && iwf_model_pkg::hold_armed[c] && int'(data[125:120]) == iwf_model_pkg::hold_service[c]) begin
            iwf_model_pkg::holding[c] = 1'b1;
          end
          if (beat_first[c]) begin
            data[127:126] = 2'(c);
            data[71:64] = data[71:64] ^ channel_crc(2'(c));
          end
          beats[c].push_back(data);
        end
      end

      // Hold ready low for one to four cycles at random beats, about one cycle in eight
      for (int c = 0; c < 4; c++) begin
        noise[c] = step_noise(noise[c]);
        if (held[c] > 0) begin
          held[c]--;
        end else if (noise[c][2:0] == 3'd0) begin
          held[c] = 1 + int'(noise[c][9:8]);
        end
        beat_ready[c] <= held[c] == 0 && !(iwf_model_pkg::hold_armed[c] && iwf_model_pkg::holding[c]);
      end

      // Send whole containers in three beats each, channels in turn
      if (output_beat == 0) begin
        osu_valid <= 1'b0;
        osu_sof <= 1'b0;
        for (int step = 1; step <= 4; step++) begin
          int candidate;
          candidate = (channel + step) % 4;
          if (output_beat == 0 && beats[candidate].size() >= 12) begin
            channel = candidate;
            for (int b = 0; b < 12; b++) begin
              container[b] = beats[candidate].pop_front();
            end
            output_beat = 1;
          end
        end
      end else begin
        output_beat++;
      end
      if (output_beat != 0) begin
        osu_valid <= 1'b1;
        osu_sof <= output_beat == 1;
        osu_data <= {container[4 * output_beat - 4], container[4 * output_beat - 3],
                     container[4 * output_beat - 2], container[4 * output_beat - 1]};
        if (output_beat == 1) begin
          osu_count <= osu_count + 32'd1;
        end
        if (output_beat == 3) begin
          output_beat = 0;
        end
      end
    end
  end

endmodule
