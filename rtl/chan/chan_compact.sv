// Stuff-byte compactor

module chan_compact #(
  parameter int SERVICES = 32
) (
  input  logic                        line_clk,
  input  logic                        rst_n,
  input  logic                        pay_valid,
  input  logic [127:0]                pay_data,
  input  logic [6:0]                  pay_row,
  input  logic                        pay_mf_start,
  input  logic [118:0][27:0]          map_active,
  input  logic [SERVICES-1:0]         svc_enable,
  input  logic [SERVICES-1:0][15:0]   svc_cn,
  input  logic [SERVICES-1:0][8:0]    svc_slots,
  input  logic [SERVICES-1:0]         svc_enable_rise,
  output logic [3:0]                  done_valid,
  output logic [3:0][5:0]             done_service,
  output logic [3:0][127:0]           done_data
);

  // Stage 0 lookup

  // The configuration can change behind a word, so everything the word needs
  // from it is looked up here and carried along.
  logic [27:0]      row_entry;
  logic [3:0]       entry_used;
  logic [3:0][5:0]  entry_service;
  logic [3:0]       entry_enable;
  logic [3:0][15:0] entry_cn;
  logic [3:0][8:0]  entry_slots;

  assign row_entry = map_active[pay_row];

  // Look up each chunk's service, out-of-range numbers find no enable
  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      entry_used[chunk] = row_entry[27 - 7 * chunk];
      entry_service[chunk] = row_entry[26 - 7 * chunk -: 6];
      entry_enable[chunk] = 1'b0;
      entry_cn[chunk] = '0;
      entry_slots[chunk] = '0;
      for (int service = 0; service < SERVICES; service++) begin
        entry_enable[chunk] |= entry_service[chunk] == 6'(service) && svc_enable[service];
        entry_cn[chunk] |= {16{entry_service[chunk] == 6'(service)}} & svc_cn[service];
        entry_slots[chunk] |= {9{entry_service[chunk] == 6'(service)}} & svc_slots[service];
      end
    end
  end

  logic [3:0]       s1_valid;
  logic             s1_mf_start;
  logic [3:0][5:0]  s1_service;
  logic [3:0][15:0] s1_cn;
  logic [3:0][8:0]  s1_slots;
  logic [127:0]     s1_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s1_mf_start <= 1'b0;
    end else begin
      s1_valid <= {4{pay_valid}} & entry_used & entry_enable;
      s1_mf_start <= pay_valid && pay_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s1_service <= entry_service;
    s1_cn <= entry_cn;
    s1_slots <= entry_slots;
    s1_data <= pay_data;
  end

  // Stage 1 groups and division

  // Compare services of chunk pairs
  logic [3:0][3:0] same;

  always_comb begin
    same = '0;
    for (int later = 1; later < 4; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        same[earlier][later] = s1_valid[earlier] && s1_valid[later]
                               && s1_service[earlier] == s1_service[later];
      end
    end
  end

  // Find each chunk's leader, rank and each leader's group size
  // A group is named by its first chunk, which owns the register-file port of the same number.
  logic [3:0]      group_leader;
  logic [3:0][1:0] group_index;
  logic [3:0][1:0] group_rank;
  logic [3:0][1:0] group_extra;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      group_index[chunk] = 2'(chunk);
      group_rank[chunk] = '0;
      group_extra[chunk] = '0;
      for (int earlier = chunk - 1; earlier >= 0; earlier--) begin
        if (same[earlier][chunk]) begin
          group_index[chunk] = 2'(earlier);
          group_rank[chunk] = group_rank[chunk] + 2'd1;
        end
      end
      for (int later = chunk + 1; later < 4; later++) begin
        if (same[chunk][later]) begin
          group_extra[chunk] = group_extra[chunk] + 2'd1;
        end
      end
      group_leader[chunk] = s1_valid[chunk] && group_rank[chunk] == '0;
    end
  end

  // Divide Cn by P = 32 slots as q = Cn / P and r = Cn mod P
  // Cn is at most 4P, so q is found by four trial subtractions on Cn / 32.
  logic [3:0][2:0]  quotient;
  logic [3:0][13:0] remainder;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [11:0] upper;
      logic [11:0] trial [1:4];
      logic [8:0]  left;
      upper = {1'b0, s1_cn[chunk][15:5]};
      for (int multiple = 1; multiple <= 4; multiple++) begin
        trial[multiple] = upper - 12'(multiple) * {3'b0, s1_slots[chunk]};
      end
      quotient[chunk] = '0;
      left = upper[8:0];
      for (int multiple = 1; multiple <= 4; multiple++) begin
        if (!trial[multiple][11]) begin
          quotient[chunk] = 3'(multiple);
          left = trial[multiple][8:0];
        end
      end
      remainder[chunk] = {left, s1_cn[chunk][4:0]};
    end
  end

  logic [3:0]       s2_valid;
  logic [3:0]       s2_leader;
  logic             s2_mf_start;
  logic [3:0][1:0]  s2_index;
  logic [3:0][1:0]  s2_rank;
  logic [3:0][1:0]  s2_extra;
  logic [3:0][5:0]  s2_service;
  logic [3:0][8:0]  s2_slots;
  logic [3:0][2:0]  s2_quotient;
  logic [3:0][13:0] s2_remainder;
  logic [127:0]     s2_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
      s2_leader <= '0;
      s2_mf_start <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_leader <= group_leader;
      s2_mf_start <= s1_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s2_index <= group_index;
    s2_rank <= group_rank;
    s2_extra <= group_extra;
    s2_service <= s1_service;
    s2_slots <= s1_slots;
    s2_quotient <= quotient;
    s2_remainder <= remainder;
    s2_data <= s1_data;
  end

  // Stage 2 multiples of r

  // Reduce 2r, 3r and 4r modulo P and keep each wrap
  logic [3:0][13:0] twice;
  logic [3:0][13:0] thrice;
  logic [3:0][13:0] fourfold;
  logic [3:0]       wrap_twice;
  logic [3:0]       wrap_thrice;
  logic [3:0]       wrap_fourfold;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [14:0] period;
      logic [14:0] sum;
      logic [14:0] excess;
      period = {1'b0, s2_slots[chunk], 5'b0};

      sum = {s2_remainder[chunk], 1'b0};
      excess = sum - period;
      wrap_twice[chunk] = !excess[14];
      twice[chunk] = wrap_twice[chunk] ? excess[13:0] : sum[13:0];

      sum = {1'b0, twice[chunk]} + {1'b0, s2_remainder[chunk]};
      excess = sum - period;
      wrap_thrice[chunk] = !excess[14];
      thrice[chunk] = wrap_thrice[chunk] ? excess[13:0] : sum[13:0];

      sum = {twice[chunk], 1'b0};
      excess = sum - period;
      wrap_fourfold[chunk] = !excess[14];
      fourfold[chunk] = wrap_fourfold[chunk] ? excess[13:0] : sum[13:0];
    end
  end

  logic [3:0]       s3_valid;
  logic [3:0]       s3_leader;
  logic             s3_mf_start;
  logic [3:0][1:0]  s3_index;
  logic [3:0][1:0]  s3_rank;
  logic [3:0][1:0]  s3_extra;
  logic [3:0][5:0]  s3_service;
  logic [3:0][8:0]  s3_slots;
  logic [3:0][2:0]  s3_quotient;
  logic [3:0][13:0] s3_once;
  logic [3:0][13:0] s3_twice;
  logic [3:0][13:0] s3_thrice;
  logic [3:0][13:0] s3_fourfold;
  logic [3:0]       s3_wrap_twice;
  logic [3:0]       s3_wrap_thrice;
  logic [3:0]       s3_wrap_fourfold;
  logic [127:0]     s3_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s3_valid <= '0;
      s3_leader <= '0;
      s3_mf_start <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_leader <= s2_leader;
      s3_mf_start <= s2_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s3_index <= s2_index;
    s3_rank <= s2_rank;
    s3_extra <= s2_extra;
    s3_service <= s2_service;
    s3_slots <= s2_slots;
    s3_quotient <= s2_quotient;
    s3_once <= s2_remainder;
    s3_twice <= twice;
    s3_thrice <= thrice;
    s3_fourfold <= fourfold;
    s3_wrap_twice <= wrap_twice;
    s3_wrap_thrice <= wrap_thrice;
    s3_wrap_fourfold <= wrap_fourfold;
    s3_data <= s2_data;
  end

  // Stage 3 accumulator read and thresholds

  // With R(t) = t r mod P and E(t) = floor(t Cn / P), the first t chunks of a
  // group that starts at accumulator a carry B(t) = E(t) + [a >= P - R(t)] bytes.
  // The thresholds P - R(t) are found here, so that stage 4 only compares.
  logic [3:0][13:0] low_threshold;
  logic [3:0][13:0] high_threshold;
  logic [3:0][13:0] group_threshold;
  logic [3:0][13:0] group_step;
  logic [3:0][3:0]  low_bytes;
  logic [3:0][2:0]  base_bytes;
  logic [3:0][4:0]  group_bytes;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [13:0]     period;
      logic [13:0]     residue [0:4];
      logic [3:0]      carry;
      logic [4:0]      cumulative [0:4];
      logic [2:0]      rank;
      logic [2:0]      size;
      period = {s3_slots[chunk], 5'b0};

      // Collect the multiples
      residue[0] = '0;
      residue[1] = s3_once[chunk];
      residue[2] = s3_twice[chunk];
      residue[3] = s3_thrice[chunk];
      residue[4] = s3_fourfold[chunk];

      // Derive the carry of each chunk at a = 0
      // floor(4r/P) - floor(3r/P) is 0 or 1, so the carry of chunk 3 is the parity of the three wraps.
      carry[0] = 1'b0;
      carry[1] = s3_wrap_twice[chunk];
      carry[2] = s3_wrap_thrice[chunk];
      carry[3] = s3_wrap_twice[chunk] ^ s3_wrap_thrice[chunk] ^ s3_wrap_fourfold[chunk];

      // Accumulate E(t)
      cumulative[0] = '0;
      for (int step = 0; step < 4; step++) begin
        cumulative[step + 1] = cumulative[step] + 5'(s3_quotient[chunk]) + 5'(carry[step]);
      end

      // Select by rank and group size
      rank = {1'b0, s3_rank[chunk]};
      size = {1'b0, s3_extra[chunk]} + 3'd1;
      low_threshold[chunk] = period - residue[rank];
      high_threshold[chunk] = period - residue[rank + 3'd1];
      group_threshold[chunk] = period - residue[size];
      group_step[chunk] = residue[size];
      low_bytes[chunk] = cumulative[rank][3:0];
      base_bytes[chunk] = s3_quotient[chunk] + 3'(carry[rank[1:0]]);
      group_bytes[chunk] = cumulative[size];
    end
  end

  // Read the accumulators
  logic [3:0][13:0] acc_read_data;
  logic [3:0]       acc_write_enable;
  logic [3:0][5:0]  acc_write_service;
  logic [3:0][13:0] acc_write_data;

  logic [3:0]       s4_valid;
  logic [3:0]       s4_leader;
  logic             s4_mf_start;
  logic [3:0][1:0]  s4_index;
  logic [3:0][5:0]  s4_service;
  logic [3:0][13:0] s4_acc;
  logic [3:0][13:0] s4_low_threshold;
  logic [3:0][13:0] s4_high_threshold;
  logic [3:0][13:0] s4_group_threshold;
  logic [3:0][13:0] s4_group_step;
  logic [3:0][3:0]  s4_low_bytes;
  logic [3:0][2:0]  s4_base_bytes;
  logic [3:0][4:0]  s4_group_bytes;
  logic [127:0]     s4_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s4_valid <= '0;
      s4_leader <= '0;
      s4_mf_start <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_leader <= s3_leader;
      s4_mf_start <= s3_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s4_index <= s3_index;
    s4_service <= s3_service;
    s4_acc <= acc_read_data;
    s4_low_threshold <= low_threshold;
    s4_high_threshold <= high_threshold;
    s4_group_threshold <= group_threshold;
    s4_group_step <= group_step;
    s4_low_bytes <= low_bytes;
    s4_base_bytes <= base_bytes;
    s4_group_bytes <= group_bytes;
    s4_data <= s3_data;
  end

  // Stage 4 accumulator update and chunk bytes

  // Advance each group's accumulator by its chunks
  logic [3:0][4:0] total_bytes;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [14:0] excess;
      logic        wrap;
      excess = {1'b0, s4_acc[group]} - {1'b0, s4_group_threshold[group]};
      wrap = !excess[14];
      acc_write_enable[group] = s4_leader[group];
      acc_write_service[group] = s4_service[group];
      acc_write_data[group] = wrap ? excess[13:0] : s4_acc[group] + s4_group_step[group];
      total_bytes[group] = s4_group_bytes[group] + 5'(wrap);
    end
  end

  // Count bytes and offsets of each chunk within its group
  logic [3:0][3:0] chunk_offset;
  logic [3:0][2:0] chunk_bytes;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [13:0] start;
      logic        low_wrap;
      logic        high_wrap;
      start = s4_acc[s4_index[chunk]];
      low_wrap = start >= s4_low_threshold[chunk];
      high_wrap = start >= s4_high_threshold[chunk];
      chunk_offset[chunk] = s4_low_bytes[chunk] + 4'(low_wrap);
      if (s4_valid[chunk]) begin
        chunk_bytes[chunk] = s4_base_bytes[chunk] + 3'(high_wrap) - 3'(low_wrap);
      end else begin
        chunk_bytes[chunk] = '0;
      end
    end
  end

  logic [3:0]      s5_leader;
  logic            s5_mf_start;
  logic [3:0][1:0] s5_index;
  logic [3:0][5:0] s5_service;
  logic [3:0][3:0] s5_offset;
  logic [3:0][2:0] s5_bytes;
  logic [3:0][4:0] s5_total;
  logic [127:0]    s5_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s5_leader <= '0;
      s5_mf_start <= 1'b0;
    end else begin
      s5_leader <= s4_leader;
      s5_mf_start <= s4_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s5_index <= s4_index;
    s5_service <= s4_service;
    s5_offset <= chunk_offset;
    s5_bytes <= chunk_bytes;
    s5_total <= total_bytes;
    s5_data <= s4_data;
  end

  // Stage 5 gathering and partial word read

  // Place each chunk's data bytes at its offset
  logic [3:0][127:0] placed;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [31:0] keep;
      keep = ~(32'hffff_ffff >> (8 * s5_bytes[chunk]));
      placed[chunk] = {s5_data[127 - 32 * chunk -: 32] & keep, 96'b0} >> (8 * s5_offset[chunk]);
    end
  end

  // Gather the chunks of each group
  logic [3:0][127:0] gathered;

  always_comb begin
    gathered = '0;
    for (int group = 0; group < 4; group++) begin
      for (int chunk = group; chunk < 4; chunk++) begin
        gathered[group] |= {128{s5_index[chunk] == 2'(group)}} & placed[chunk];
      end
    end
  end

  // Read the partial words, clearing newly enabled services at a multiframe start
  logic [SERVICES-1:0] part_clear;
  logic [3:0][3:0]     part_read_count;
  logic [3:0][119:0]   part_read_bytes;
  logic [3:0]          part_write_enable;
  logic [3:0][5:0]     part_write_service;
  logic [3:0][3:0]     part_write_count;
  logic [3:0][119:0]   part_write_bytes;

  assign part_clear = {SERVICES{s5_mf_start}} & svc_enable_rise;

  logic [3:0]         s6_leader;
  logic [3:0][5:0]    s6_service;
  logic [3:0][4:0]    s6_total;
  logic [3:0][127:0]  s6_gathered;
  logic [3:0][3:0]    s6_count;
  logic [3:0][119:0]  s6_bytes;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s6_leader <= '0;
    end else begin
      s6_leader <= s5_leader;
    end
  end

  always_ff @(posedge line_clk) begin
    s6_service <= s5_service;
    s6_total <= s5_total;
    s6_gathered <= gathered;
    s6_count <= part_read_count;
    s6_bytes <= part_read_bytes;
  end

  // Stage 6 packing

  logic [3:0]         complete;
  logic [3:0][127:0]  completed;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [119:0] keep;
      logic [247:0] window;
      logic [4:0]   filled;
      keep = ~(120'(-1) >> (8 * s6_count[group]));
      window = {s6_bytes[group] & keep, 128'b0} | ({s6_gathered[group], 120'b0} >> (8 * s6_count[group]));
      filled = 5'(s6_count[group]) + s6_total[group];
      complete[group] = filled[4];
      completed[group] = window[247:120];
      part_write_enable[group] = s6_leader[group];
      part_write_service[group] = s6_service[group];
      part_write_count[group] = filled[3:0];
      part_write_bytes[group] = filled[4] ? window[119:0] : window[247:128];
    end
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= s6_leader & complete;
    end
  end

  always_ff @(posedge line_clk) begin
    done_service <= s6_service;
    done_data <= completed;
  end

  // Register file

  chan_demap_rf #(
    .SERVICES(SERVICES)
  ) u_demap_rf (
    .line_clk          (line_clk),
    .rst_n             (rst_n),
    .acc_clear         (s3_mf_start),
    .acc_read_service  (s3_service),
    .acc_read_data     (acc_read_data),
    .acc_write_enable  (acc_write_enable),
    .acc_write_service (acc_write_service),
    .acc_write_data    (acc_write_data),
    .part_clear        (part_clear),
    .part_read_service (s5_service),
    .part_read_count   (part_read_count),
    .part_read_bytes   (part_read_bytes),
    .part_write_enable (part_write_enable),
    .part_write_service(part_write_service),
    .part_write_count  (part_write_count),
    .part_write_bytes  (part_write_bytes)
  );

  // Check the settings that the arithmetic relies on
  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_check
    assert property (@(posedge line_clk) disable iff (!rst_n)
                     s1_valid[chunk] |-> s1_slots[chunk] != '0 && s1_cn[chunk] <= {s1_slots[chunk], 7'b0});
  end

endmodule
