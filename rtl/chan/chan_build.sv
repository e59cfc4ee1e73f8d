// OSU container builder

module chan_build #(
  parameter int SERVICES = 32
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // due events from the loop
  input  logic                      due_valid,
  input  logic [5:0]                due_service,
  input  logic [1:0]                due_count,
  output logic                      due_room,

  // store state
  input  logic [SERVICES-1:0][11:0] fill_halves,
  input  logic [SERVICES-1:0][9:0]  read_pointer,
  input  logic [SERVICES-1:0]       read_half,
  input  logic [SERVICES-1:0][7:0]  region_base,
  input  logic [SERVICES-1:0][7:0]  region_last,
  input  logic                      region_write,
  input  logic [5:0]                region_service,

  // store reads
  output logic                      read_valid0,
  output logic [9:0]                read_address0,
  output logic [1:0]                read_tag0,
  output logic                      read_valid1,
  output logic [9:0]                read_address1,
  output logic [1:0]                read_tag1,
  input  logic                      read_taken0,
  input  logic                      read_taken1,
  input  logic                      read_return,
  input  logic [1:0]                read_return_tag,
  input  logic [127:0]              es_rdata,
  output logic                      retire_valid,
  output logic [5:0]                retire_service,
  output logic [9:0]                retire_address,
  output logic                      retire_half,
  output logic [2:0]                retire_halves,

  // container beats
  input  logic [31:0]               ref_time,
  output logic [127:0]              osu_data,
  output logic                      osu_valid,
  output logic                      osu_first,
  input  logic                      osu_ready,

  // counters
  input  logic                      due_drops_clear,
  output logic [15:0]               due_drops,
  output logic [31:0]               containers
);

  localparam int INDEX = $clog2(SERVICES);
  localparam int QUEUE = 32;

  // CRC-8, polynomial 0x07, most significant bit first
  function automatic logic [7:0] header_crc(input logic [55:0] message);
    logic [7:0] crc;
    crc = '0;
    for (int bit_index = 55; bit_index >= 0; bit_index--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[bit_index]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  logic [5:0]          queue_entry [QUEUE];
  logic [4:0]          queue_write;
  logic [4:0]          queue_read;
  logic [5:0]          queue_count;
  logic [1:0]          queue_offered;
  logic [1:0]          queue_accepted;
  logic [5:0]          queue_space;
  logic                take;
  logic                read_free;
  logic                read_load;

  logic                prep1_valid;
  logic [5:0]          prep1_service;
  logic                prep2_valid;
  logic [5:0]          prep2_service;
  logic [11:0]         prep2_fill;
  logic [9:0]          prep2_pointer;
  logic                prep2_half;
  logic [7:0]          prep2_base;
  logic [7:0]          prep2_last;
  logic [7:0]          prep2_sequence;
  logic                prep2_stale;
  logic                prep2_hit;
  logic [4:0]          prep2_halves;
  logic [5:0]          prep2_span;
  logic                prep2_empty;
  logic                prep3_valid;
  logic [4:0]          prep3_halves;
  logic [55:0]         prep3_header;

  logic [SERVICES-1:0][7:0] sequence_number;
  logic                sequence_clk;

  logic                reads_active;
  logic [5:0]          read_service;
  logic [7:0]          read_row;
  logic [1:0]          read_bank;
  logic [7:0]          read_base;
  logic [7:0]          read_last;
  logic                read_first_half;
  logic                read_cut;
  logic                cut_now;
  logic                read_partial;
  logic [3:0]          read_words;
  logic [3:0]          read_index;
  logic                second_taken;
  logic [2:0]          read_sequence;
  logic [7:0]          row_after;
  logic [9:0]          address_next;
  logic [9:0]          address_skip;
  logic [3:0]          retired_index;
  logic [3:0]          index_after;
  logic [2:0]          halves_first;
  logic [2:0]          halves_second;

  logic [127:0]        read_data;
  logic                read_data_valid;
  logic [1:0]          read_data_tag;
  logic [3:0]          slot_valid;
  logic [127:0]        slot_word [4];
  logic [3:0]          zero_word;
  logic [2:0]          beat_sequence;
  logic                bypass;
  logic [127:0]        word;
  logic                word_ready;
  logic                pop;

  logic                next_valid;
  logic                next_half;
  logic [4:0]          next_halves;
  logic [3:0]          next_words;
  logic [63:0]         next_header;
  logic                beat_active;
  logic [3:0]          beat_index;
  logic                beat_half;
  logic [4:0]          beat_halves;
  logic [3:0]          beat_words;
  logic [63:0]         previous_low;
  logic                need_word;
  logic                advance;
  logic                move_next;
  logic [63:0]         upper;
  logic [63:0]         lower;
  logic                osu_last;
  logic                out_free;
  logic                spare_valid;
  logic [127:0]        spare_data;
  logic                spare_first;
  logic                spare_last;
  logic                sent_last;

  logic [1:0]          zero_drop;
  logic [2:0]          drop_total;

  // Queue the due events
  assign queue_offered = due_valid ? due_count : 2'd0;
  assign queue_space = 6'(QUEUE) - queue_count;
  assign queue_accepted = (6'(queue_offered) <= queue_space) ? queue_offered : 2'(queue_space);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 5'(queue_accepted);
      queue_read <= queue_read + 5'(take);
      queue_count <= queue_count + 6'(queue_accepted) - 6'(take);
    end
  end

  // Tell the loop whether the queue has room
  // The loop may have two visits' events in flight when it reads the flag, so room means at least
  // six free entries, and a full queue then never meets an event.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      due_room <= 1'b1;
    end else begin
      due_room <= queue_count + 6'(queue_accepted) - 6'(take) <= 6'(QUEUE - 6);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_accepted != 2'd0) begin
      queue_entry[queue_write] <= due_service;
    end
    if (queue_accepted == 2'd2) begin
      queue_entry[queue_write + 5'd1] <= due_service;
    end
  end

  // Look up the next container while the one before is still read
  // A container of the service being read waits for its last word, whose retirement reaches the
  // store in the cycle of this pop, so the lookup after it sees the pointer and fill up to date.
  // The result waits for the read side and the descriptor slot.
  assign take = (queue_count != '0) && !prep1_valid && !prep2_valid &&
                (!reads_active || queue_entry[queue_read] != read_service);
  assign read_free = !reads_active || (read_taken0 && index_after == read_words);
  assign read_load = prep2_valid && !prep2_empty && !prep2_hit && read_free && !next_valid && !prep3_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep1_valid <= 1'b0;
      prep2_valid <= 1'b0;
      prep3_valid <= 1'b0;
    end else begin
      prep1_valid <= take;
      if (prep1_valid) begin
        prep2_valid <= 1'b1;
      end else if (prep2_empty || read_load) begin
        prep2_valid <= 1'b0;
      end
      prep3_valid <= read_load;
    end
  end

  // Look up the service
  always_ff @(posedge clk) begin
    prep1_service <= queue_entry[queue_read];
    if (prep1_valid) begin
      prep2_service <= prep1_service;
      prep2_fill <= fill_halves[prep1_service];
      prep2_pointer <= read_pointer[prep1_service];
      prep2_half <= read_half[prep1_service[INDEX-1:0]];
      prep2_base <= region_base[prep1_service];
      prep2_last <= region_last[prep1_service];
      prep2_sequence <= sequence_number[prep1_service];
    end
  end

  // Drop a lookup that a region setting has made stale
  // The store empties the region at the setting, so the event finds an empty store.
  assign prep2_hit = region_write && region_service == prep2_service;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep2_stale <= 1'b0;
    end else if (prep1_valid) begin
      prep2_stale <= region_write && region_service == prep1_service;
    end else if (prep2_hit) begin
      prep2_stale <= 1'b1;
    end
  end

  // Size the payload and count the words to read
  // The last read takes only the first half when the payload ends inside a word.
  assign prep2_halves = (prep2_fill >= 12'd23) ? 5'd23 : prep2_fill[4:0];
  assign prep2_empty = prep2_halves == '0 || prep2_stale;
  assign prep2_span = 6'(prep2_half) + 6'(prep2_halves);

  always_ff @(posedge clk) begin
    if (read_load) begin
      prep3_halves <= prep2_halves;
      prep3_header <= {2'b00, prep2_service, prep2_halves, 3'b000, prep2_sequence, ref_time};
    end
  end

  // Count the sequence on a gated clock
  lib_clock_gate u_sequence_gate (
    .clk      (clk),
    .enable   (read_load || !reset_n),
    .scan_en  (scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!reset_n) begin
      sequence_number <= '0;
    end else begin
      for (int service = 0; service < SERVICES; service++) begin
        if (prep2_service == 6'(service)) begin
          sequence_number[service] <= prep2_sequence + 8'd1;
        end
      end
    end
  end

  // Offer the next word and the one after it
  // Both stay within four words of the beats, so every word has its own slot.
  assign row_after = (read_row == read_last) ? read_base : read_row + 8'd1;
  assign address_next = {(read_bank == 2'd3) ? row_after : read_row, read_bank + 2'd1};
  assign address_skip = {read_bank[1] ? row_after : read_row, read_bank + 2'd2};

  assign read_valid0 = reads_active && (read_sequence - beat_sequence) < 3'd4;
  assign read_address0 = {read_row, read_bank};
  assign read_tag0 = read_sequence[1:0];
  assign read_valid1 = reads_active && !second_taken && (read_index + 4'd1 < read_words) &&
                       (read_sequence + 3'd1 - beat_sequence) < 3'd4;
  assign read_address1 = address_next;
  assign read_tag1 = read_sequence[1:0] + 2'd1;

  // Cut the container being read when its region is set
  // From the cycle after the setting the store may write the new region's words where the rest
  // of the old sequence lies, so the words read from then on are sent as zeros, and none of the
  // container's reads from the setting on retires anything. A word read ahead before the setting
  // is zeroed too when the word before it is read after, so that the zeros always end the payload.
  assign cut_now = region_write && reads_active && region_service == read_service;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_cut <= 1'b0;
    end else if (read_load) begin
      read_cut <= 1'b0;
    end else if (cut_now) begin
      read_cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zero_word <= '0;
    end else if (read_taken0) begin
      zero_word[read_tag0] <= read_cut;
      if (second_taken) begin
        zero_word[read_tag1] <= read_cut;
      end
    end else if (read_taken1) begin
      zero_word[read_tag1] <= read_cut;
    end
  end

  // Retire the taken words in order
  // A word gives two halves, less the first half already sent and the half left for the next container.
  assign retired_index = second_taken ? read_index + 4'd1 : read_index;
  assign index_after = retired_index + 4'd1;
  assign halves_first = 3'd2 - 3'(read_index == '0 && read_first_half) -
                        3'(read_index + 4'd1 == read_words && read_partial);
  assign halves_second = 3'd2 - 3'(read_index + 4'd2 == read_words && read_partial);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reads_active <= 1'b0;
      second_taken <= 1'b0;
      read_sequence <= '0;
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= read_taken0 && !read_cut && !cut_now;
      if (read_taken0) begin
        second_taken <= 1'b0;
        read_sequence <= read_sequence + (second_taken ? 3'd2 : 3'd1);
      end else if (read_taken1) begin
        second_taken <= 1'b1;
      end
      if (read_load) begin
        reads_active <= 1'b1;
      end else if (read_taken0) begin
        reads_active <= index_after != read_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_service <= prep2_service;
      read_row <= prep2_pointer[9:2];
      read_bank <= prep2_pointer[1:0];
      read_base <= prep2_base;
      read_last <= prep2_last;
      read_first_half <= prep2_half;
      read_partial <= prep2_span[0];
      read_words <= 4'((prep2_span + 6'd1) >> 1);
      read_index <= '0;
    end else if (read_taken0) begin
      {read_row, read_bank} <= second_taken ? address_skip : address_next;
      read_index <= index_after;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken0) begin
      retire_service <= read_service;
      retire_halves <= second_taken ? halves_first + halves_second : halves_first;
      if (index_after == read_words && read_partial) begin
        retire_address <= second_taken ? address_next : {read_row, read_bank};
        retire_half <= 1'b1;
      end else begin
        retire_address <= second_taken ? address_skip : address_next;
        retire_half <= 1'b0;
      end
    end
  end

  // Take the read data as it arrives
  always_ff @(posedge clk) begin
    read_data <= es_rdata;
    read_data_tag <= read_return_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_return;
    end
  end

  // Keep words in slots until their beat
  // The word of the next beat comes from its slot, or straight from the read data.
  assign bypass = read_data_valid && read_data_tag == beat_sequence[1:0];
  assign word_ready = slot_valid[beat_sequence[1:0]] || bypass;
  assign word = zero_word[beat_sequence[1:0]] ? '0 :
                slot_valid[beat_sequence[1:0]] ? slot_word[beat_sequence[1:0]] : read_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] stored;
    logic         store;

    assign store = read_data_valid && read_data_tag == 2'(slot) && !(pop && bypass);

    lib_clock_gate u_gate (
      .clk      (clk),
      .enable   (store),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= read_data;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (store) begin
        slot_valid[slot] <= 1'b1;
      end else if (pop && beat_sequence[1:0] == 2'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    assign slot_word[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_sequence <= '0;
    end else if (pop) begin
      beat_sequence <= beat_sequence + 3'd1;
    end
  end

  // Keep the descriptor of the next container
  // The slot stays taken until beat 0 has used its header; the rest moves to the beat counter earlier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (prep3_valid) begin
      next_valid <= 1'b1;
    end else if (advance && beat_index == '0) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep3_valid) begin
      next_half <= read_first_half;
      next_halves <= prep3_halves;
      next_words <= read_words;
      next_header <= {prep3_header, header_crc(prep3_header)};
    end
  end

  // Form a beat
  // Payload half j of beat k is half 2k - 1 or 2k, so a beat takes the low half of the word
  // before and the high half of its own word, or its whole word when the payload starts mid-word.
  // A beat is formed only while the spare register is empty, so osu_ready steers the output
  // registers alone and reaches nothing else.
  assign advance = beat_active && (!need_word || word_ready) && !spare_valid;
  assign pop = advance && need_word;
  assign move_next = next_valid && (!beat_active || (advance && beat_index == 4'd11));

  always_comb begin
    if (beat_index == '0) begin
      upper = next_header;
    end else if ({beat_index, 1'b0} > 5'(beat_halves)) begin
      upper = '0;
    end else begin
      upper = beat_half ? word[127:64] : previous_low;
    end
    if ({beat_index, 1'b0} >= 5'(beat_halves)) begin
      lower = '0;
    end else begin
      lower = beat_half ? word[63:0] : word[127:64];
    end
  end

  // Step through the twelve beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_active <= 1'b0;
      beat_index <= '0;
      need_word <= 1'b0;
    end else if (move_next) begin
      beat_active <= 1'b1;
      beat_index <= '0;
      need_word <= 1'b1;
    end else if (advance) begin
      beat_active <= beat_index != 4'd11;
      beat_index <= beat_index + 4'd1;
      need_word <= beat_index + 4'd1 < beat_words;
    end
  end

  always_ff @(posedge clk) begin
    if (move_next) begin
      beat_half <= next_half;
      beat_halves <= next_halves;
      beat_words <= next_words;
    end
    if (pop) begin
      previous_low <= word[63:0];
    end
  end

  // Send the beat, or park it while the merge is not ready
  assign out_free = !osu_valid || osu_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      osu_valid <= 1'b0;
      osu_first <= 1'b0;
      osu_last <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      osu_valid <= spare_valid || advance;
      osu_first <= spare_valid ? spare_first : beat_index == '0;
      osu_last <= spare_valid ? spare_last : beat_index == 4'd11;
      spare_valid <= 1'b0;
    end else if (advance) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      osu_data <= spare_valid ? spare_data : {upper, lower};
    end
    if (!spare_valid) begin
      spare_data <= {upper, lower};
      spare_first <= beat_index == '0;
      spare_last <= beat_index == 4'd11;
    end
  end

  // Count dropped events and sent containers
  assign zero_drop = 2'(prep2_valid && prep2_empty);
  assign drop_total = 3'(queue_offered - queue_accepted) + 3'(zero_drop);

  always_ff @(posedge clk) begin
    if (!reset_n || due_drops_clear) begin
      due_drops <= '0;
    end else if (drop_total != '0) begin
      due_drops <= (due_drops > 16'hFFFF - 16'(drop_total)) ? 16'hFFFF : due_drops + 16'(drop_total);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_last <= 1'b0;
      containers <= '0;
    end else begin
      sent_last <= osu_valid && osu_ready && osu_last;
      if (sent_last) begin
        containers <= containers + 32'd1;
      end
    end
  end

endmodule
