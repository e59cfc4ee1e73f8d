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

  // Unpack the pair bits into pairs[later][earlier]
  function automatic logic [3:0][3:0] unpack_pairs(input logic [5:0] same_pairs);
    logic [3:0][3:0] pairs;
    int pair;
    pairs = '0;
    pair = 0;
    for (int later = 1; later < 4; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        pairs[later][earlier] = same_pairs[pair];
        pair++;
      end
    end
    return pairs;
  endfunction

  // Stage 0 lookup
  // The configuration can change behind a word, so everything the word needs
  // from it is looked up here and carried along.
  logic [127:0][27:0] map_rows;
  logic [27:0]        row_entry;
  logic [3:0]         entry_used;
  logic [3:0][5:0]    entry_service;
  logic [3:0]         entry_enable;
  logic [3:0][15:0]   entry_cn;
  logic [3:0][8:0]    entry_slots;

  // Rows past 118 read as unused, so the lookup has no undefined case.
  assign map_rows = {{9{28'b0}}, map_active};
  assign row_entry = map_rows[pay_row];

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
  // A group is the set of a word's chunks of one service. It is named by its
  // first chunk, which owns the register-file ports of the same number.
  // Bit k of same covers the pair of chunks (later, earlier) in the order
  // (1,0), (2,0), (2,1), (3,0), (3,1), (3,2), and is set when both chunks
  // are valid and of one service.
  logic [5:0] same;

  always_comb begin
    int pair;
    pair = 0;
    for (int later = 1; later < 4; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        same[pair] = s1_valid[earlier] && s1_valid[later] && s1_service[earlier] == s1_service[later];
        pair++;
      end
    end
  end

  // Divide Cn by P = 32 slots
  // Cn is at most 4P, so the quotient q is found by four trial subtractions
  // on Cn / 32, and the remainder r keeps the five low bits of Cn.
  logic [3:0][2:0] quotient;
  logic [3:0][8:0] remainder_upper;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [11:0] upper;
      logic [11:0] trial [1:4];
      upper = {1'b0, s1_cn[chunk][15:5]};
      for (int multiple = 1; multiple <= 4; multiple++) begin
        trial[multiple] = upper - 12'(multiple) * {3'b0, s1_slots[chunk]};
      end
      quotient[chunk] = '0;
      remainder_upper[chunk] = upper[8:0];
      for (int multiple = 1; multiple <= 4; multiple++) begin
        if (!trial[multiple][11]) begin
          quotient[chunk] = 3'(multiple);
          remainder_upper[chunk] = trial[multiple][8:0];
        end
      end
    end
  end

  logic [3:0]       s2_valid;
  logic             s2_mf_start;
  logic [5:0]       s2_same;
  logic [3:0][5:0]  s2_service;
  logic [3:0][8:0]  s2_slots;
  logic [3:0][2:0]  s2_quotient;
  logic [3:0][8:0]  s2_remainder_upper;
  logic [3:0][4:0]  s2_remainder_low;
  logic [127:0]     s2_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
      s2_mf_start <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_mf_start <= s1_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s2_same <= same;
    s2_service <= s1_service;
    s2_slots <= s1_slots;
    s2_quotient <= quotient;
    s2_remainder_upper <= remainder_upper;
    for (int chunk = 0; chunk < 4; chunk++) begin
      s2_remainder_low[chunk] <= s1_cn[chunk][4:0];
    end
    s2_data <= s1_data;
  end

  // Stage 2 multiples of r
  // P is a multiple of 32, so t r mod P keeps the five low bits of t r and
  // only the upper nine bits are carried. Only chunk 0, leading four chunks,
  // and chunk 3, the fourth of a group, can need 4r.
  logic [3:0][8:0] twice_upper;
  logic [3:0][8:0] thrice_upper;
  logic [1:0][8:0] fourfold_upper;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_multiple
    logic [14:0] period;
    logic [14:0] once;
    logic [14:0] double;
    logic [14:0] double_excess;
    logic [14:0] twice;
    logic [9:0]  triple_upper;
    logic [9:0]  triple_excess;

    assign period = {1'b0, s2_slots[chunk], 5'b0};
    assign once = {1'b0, s2_remainder_upper[chunk], s2_remainder_low[chunk]};

    // Reduce 2r
    assign double = once << 1;
    assign double_excess = double - period;
    assign twice = double_excess[14] ? double : double_excess;
    assign twice_upper[chunk] = twice[13:5];

    // Reduce 3r from 2r
    assign triple_upper = 10'((twice + once) >> 5);
    assign triple_excess = triple_upper - period[14:5];
    assign thrice_upper[chunk] = triple_excess[9] ? triple_upper[8:0] : triple_excess[8:0];

    // Reduce 4r from 2r
    if (chunk == 0 || chunk == 3) begin : g_fourfold
      logic [9:0]  quadruple_upper;
      logic [9:0]  quadruple_excess;
      assign quadruple_upper = twice[13:4];
      assign quadruple_excess = quadruple_upper - period[14:5];
      assign fourfold_upper[chunk / 3] = quadruple_excess[9] ? quadruple_upper[8:0] : quadruple_excess[8:0];
    end
  end

  logic [3:0]       s3_valid;
  logic             s3_mf_start;
  logic [5:0]       s3_same;
  logic [3:0][5:0]  s3_service;
  logic [3:0][8:0]  s3_slots;
  logic [3:0][2:0]  s3_quotient;
  logic [3:0][8:0]  s3_once_upper;
  logic [3:0][4:0]  s3_once_low;
  logic [3:0][8:0]  s3_twice_upper;
  logic [3:0][8:0]  s3_thrice_upper;
  logic [1:0][8:0]  s3_fourfold_upper;
  logic [3:0][3:0]  s3_forward;
  logic [127:0]     s3_data;

  // Compare services for the accumulator forward a cycle early
  // The word now in stage 3 writes in stage 4 while the word now in stage 2 reads in stage 3.
  logic [3:0][3:0] acc_forward;
  logic [3:0][3:0] s3_pairs;
  logic [3:0]      s3_leader;

  assign s3_pairs = unpack_pairs(s3_same);

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      s3_leader[source] = s3_valid[source] && s3_pairs[source] == '0;
    end
    for (int port = 0; port < 4; port++) begin
      for (int source = 0; source < 4; source++) begin
        acc_forward[port][source] = s3_leader[source] && s2_service[port] == s3_service[source];
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s3_valid <= '0;
      s3_mf_start <= 1'b0;
      s3_forward <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_mf_start <= s2_mf_start;
      s3_forward <= acc_forward;
    end
  end

  always_ff @(posedge line_clk) begin
    s3_same <= s2_same;
    s3_service <= s2_service;
    s3_slots <= s2_slots;
    s3_quotient <= s2_quotient;
    s3_once_upper <= s2_remainder_upper;
    s3_once_low <= s2_remainder_low;
    s3_twice_upper <= twice_upper;
    s3_thrice_upper <= thrice_upper;
    s3_fourfold_upper <= fourfold_upper;
    s3_data <= s2_data;
  end

  // Stage 3 accumulator read and thresholds
  // With R(t) = t r mod P, chunk t of a group (counted from 0) that starts at
  // accumulator a carries q + c(t) + w(t+1) - w(t) bytes, where w(t) = [a >= P - R(t)]
  // and c(t) = [R(t) + r >= P]. The thresholds P - R(t) are found here, so that
  // stage 4 only compares.
  logic [3:1][13:0] low_threshold;
  logic [3:0][13:0] high_threshold;
  logic [2:0][13:1] group_threshold;
  logic [3:0][13:0] group_step;
  logic [3:0][2:0]  base_bytes;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_threshold
    logic [13:0] period;
    logic [13:0] residue [0:4];
    logic [3:0]  carry;
    logic [2:0]  rank;
    logic [2:0]  size;

    assign period = {s3_slots[chunk], 5'b0};

    // Rebuild the multiples
    assign residue[0] = '0;
    assign residue[1] = {s3_once_upper[chunk], s3_once_low[chunk]};
    assign residue[2] = {s3_twice_upper[chunk], s3_once_low[chunk][3:0], 1'b0};
    assign residue[3] = {s3_thrice_upper[chunk], 5'(3 * s3_once_low[chunk])};
    if (chunk == 0 || chunk == 3) begin : g_fourfold
      assign residue[4] = {s3_fourfold_upper[chunk / 3], s3_once_low[chunk][2:0], 2'b0};
    end else begin : g_no_fourfold
      assign residue[4] = '0;
    end

    // Take the carries at a = 0
    // Adding r < P wraps exactly when the residue falls.
    assign carry[0] = 1'b0;
    for (genvar step = 1; step < 4; step++) begin : g_carry
      if (step <= chunk) begin : g_used
        assign carry[step] = residue[step + 1] < residue[step];
      end else begin : g_unused
        assign carry[step] = 1'b0;
      end
    end

    // Count the group's chunks before and after this one
    always_comb begin
      rank = '0;
      size = 3'd1;
      for (int other = 0; other < 4; other++) begin
        if (other < chunk) begin
          rank = rank + 3'(s3_pairs[chunk][other]);
        end
        if (other > chunk) begin
          size = size + 3'(s3_pairs[other][chunk]);
        end
      end
    end

    // Select by rank and group size
    // Chunk 0 always leads its group, and a group led by chunk 3 has one chunk.
    if (chunk > 0) begin : g_low
      assign low_threshold[chunk] = period - residue[rank];
    end
    assign high_threshold[chunk] = period - residue[rank + 3'd1];
    if (chunk < 3) begin : g_group
      assign group_threshold[chunk] = 13'((period - residue[size]) >> 1);
    end
    assign group_step[chunk] = residue[size];
    assign base_bytes[chunk] = s3_quotient[chunk] + 3'(carry[rank[1:0]]);
  end

  // Read the accumulators
  logic [3:0][13:0] acc_read_data;
  logic [3:0]       acc_write_enable;
  logic [3:0][5:0]  acc_write_service;
  logic [3:0][13:0] acc_write_data;

  logic [3:0]       s4_valid;
  logic             s4_mf_start;
  logic [5:0]       s4_same;
  logic [3:0][5:0]  s4_service;
  logic [3:0][13:0] s4_acc;
  logic [3:1][13:0] s4_low_threshold;
  logic [3:0][13:0] s4_high_threshold;
  logic [2:0][13:1] s4_group_threshold;
  logic [3:0][13:0] s4_group_step;
  logic [3:0][2:0]  s4_base_bytes;
  logic [127:0]     s4_data;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s4_valid <= '0;
      s4_mf_start <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_mf_start <= s3_mf_start;
    end
  end

  always_ff @(posedge line_clk) begin
    s4_same <= s3_same;
    s4_service <= s3_service;
    s4_acc <= acc_read_data;
    s4_low_threshold <= low_threshold;
    s4_high_threshold <= high_threshold;
    s4_group_threshold <= group_threshold;
    s4_group_step <= group_step;
    s4_base_bytes <= base_bytes;
    s4_data <= s3_data;
  end

  // Stage 4 accumulator update and chunk bytes
  logic [3:0][3:0] s4_pairs;
  logic [3:0]      s4_leader;
  logic [3:0][1:0] s4_index;

  assign s4_pairs = unpack_pairs(s4_same);

  // Find each chunk's group
  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      s4_index[chunk] = 2'(chunk);
      for (int earlier = chunk - 1; earlier >= 0; earlier--) begin
        if (s4_pairs[chunk][earlier]) begin
          s4_index[chunk] = 2'(earlier);
        end
      end
      s4_leader[chunk] = s4_valid[chunk] && s4_pairs[chunk] == '0;
    end
  end

  logic [3:0][2:0] chunk_bytes;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_step
    logic [13:0] threshold;
    logic [14:0] excess;
    logic [13:0] start;
    logic        low_wrap;
    logic        high_wrap;

    // Advance the accumulator of the group led by this chunk
    // Bit 0 of P - R(m) is that of R(m), so it is taken from the step.
    if (chunk < 3) begin : g_group
      assign threshold = {s4_group_threshold[chunk], s4_group_step[chunk][0]};
    end else begin : g_single
      assign threshold = s4_high_threshold[chunk];
    end
    assign excess = {1'b0, s4_acc[chunk]} - {1'b0, threshold};
    assign acc_write_enable[chunk] = s4_leader[chunk];
    assign acc_write_service[chunk] = s4_service[chunk];
    assign acc_write_data[chunk] = excess[14] ? s4_acc[chunk] + s4_group_step[chunk] : excess[13:0];

    // Count this chunk's data bytes from its group's accumulator
    assign start = s4_acc[s4_index[chunk]];
    if (chunk > 0) begin : g_low
      assign low_wrap = start >= s4_low_threshold[chunk];
    end else begin : g_first
      assign low_wrap = 1'b0;
    end
    assign high_wrap = start >= s4_high_threshold[chunk];
    assign chunk_bytes[chunk] = s4_valid[chunk] ? s4_base_bytes[chunk] + 3'(high_wrap) - 3'(low_wrap) : 3'd0;
  end

  logic [3:0]      s5_leader;
  logic            s5_mf_start;
  logic [5:0]      s5_same;
  logic [3:0][5:0] s5_service;
  logic [3:0][2:0] s5_bytes;
  logic [127:0]    s5_data;

  // Compare services for the partial word forward a cycle early
  logic [3:0][3:0] part_forward;
  logic [3:0][3:0] s5_forward;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int source = 0; source < 4; source++) begin
        part_forward[port][source] = s5_leader[source] && s4_service[port] == s5_service[source];
      end
    end
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s5_leader <= '0;
      s5_mf_start <= 1'b0;
      s5_forward <= '0;
    end else begin
      s5_leader <= s4_leader;
      s5_mf_start <= s4_mf_start;
      s5_forward <= part_forward;
    end
  end

  always_ff @(posedge line_clk) begin
    s5_same <= s4_same;
    s5_service <= s4_service;
    s5_bytes <= chunk_bytes;
    s5_data <= s4_data;
  end

  // Stage 5 gathering and partial word read
  logic [3:0][3:0]   s5_pairs;
  logic [3:0][3:0]   chunk_offset;
  logic [3:0][127:0] placed;

  assign s5_pairs = unpack_pairs(s5_same);

  // Place each chunk's data bytes behind those of the earlier chunks of its group
  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [31:0] keep;
      chunk_offset[chunk] = '0;
      for (int earlier = 0; earlier < chunk; earlier++) begin
        chunk_offset[chunk] = chunk_offset[chunk] + ({4{s5_pairs[chunk][earlier]}} & 4'(s5_bytes[earlier]));
      end
      keep = ~(32'hffff_ffff >> (8 * s5_bytes[chunk]));
      placed[chunk] = {s5_data[127 - 32 * chunk -: 32] & keep, 96'b0} >> (8 * chunk_offset[chunk]);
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

  logic [3:0]        s6_leader;
  logic [3:0][5:0]   s6_service;
  logic [3:0][3:0]   s6_count;
  logic [3:0][119:0] s6_bytes;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      s6_leader <= '0;
    end else begin
      s6_leader <= s5_leader;
    end
  end

  always_ff @(posedge line_clk) begin
    s6_service <= s5_service;
    s6_count <= part_read_count;
    s6_bytes <= part_read_bytes;
  end

  // Stage 6 packing
  // Group g holds chunks g to 3 at most, so its lane is sized for 4 (4 - g) bytes.
  logic [3:0]        complete;
  logic [3:0][127:0] completed;

  for (genvar group = 0; group < 4; group++) begin : g_lane
    localparam int BYTES = 4 * (4 - group);
    localparam int TOTAL_WIDTH = $clog2(BYTES + 1);

    logic [8*BYTES-1:0]     gathered;
    logic [TOTAL_WIDTH-1:0] total;
    logic [8*BYTES-1:0]     s6_gathered;
    logic [TOTAL_WIDTH-1:0] s6_total;

    // Gather the group's chunks and count its bytes
    always_comb begin
      gathered = '0;
      total = '0;
      for (int chunk = group; chunk < 4; chunk++) begin
        if (chunk == group || s5_pairs[chunk][group]) begin
          gathered |= placed[chunk][127 -: 8 * BYTES];
          total = total + TOTAL_WIDTH'(s5_bytes[chunk]);
        end
      end
    end

    always_ff @(posedge line_clk) begin
      s6_gathered <= gathered;
      s6_total <= total;
    end

    logic [119:0]            keep;
    logic [8*(15+BYTES)-1:0] window;
    logic [4:0]              filled;
    logic [8*(BYTES-1)-1:0]  spill;

    // Append behind the partial word
    assign keep = ~(120'(-1) >> (8 * s6_count[group]));
    assign window = {s6_bytes[group] & keep, {BYTES{8'b0}}} | ({s6_gathered, 120'b0} >> (8 * s6_count[group]));
    assign filled = 5'(s6_count[group]) + 5'(s6_total);

    // Split off a completed word
    assign complete[group] = filled[4];
    assign completed[group] = window[8*(15+BYTES)-1 -: 128];
    assign spill = window[8*(BYTES-1)-1:0];

    // Write back the partial word
    assign part_write_enable[group] = s6_leader[group];
    assign part_write_service[group] = s6_service[group];
    assign part_write_count[group] = filled[3:0];
    assign part_write_bytes[group] = filled[4] ? 120'(spill) << (8 * (16 - BYTES)) : window[8*(15+BYTES)-1 -: 120];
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
    .acc_forward       (s3_forward),
    .acc_read_data     (acc_read_data),
    .acc_write_enable  (acc_write_enable),
    .acc_write_service (acc_write_service),
    .acc_write_data    (acc_write_data),
    .part_clear        (part_clear),
    .part_read_service (s5_service),
    .part_forward      (s5_forward),
    .part_read_count   (part_read_count),
    .part_read_bytes   (part_read_bytes),
    .part_write_enable (part_write_enable),
    .part_write_service(part_write_service),
    .part_write_count  (part_write_count),
    .part_write_bytes  (part_write_bytes)
  );

  // Check the settings that the arithmetic relies on
  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_check
    assert property (@(posedge line_clk) disable iff (rst_n !== 1'b1)
                     s1_valid[chunk] |-> s1_slots[chunk] != '0 && s1_cn[chunk] <= {s1_slots[chunk], 7'b0});
  end

endmodule
