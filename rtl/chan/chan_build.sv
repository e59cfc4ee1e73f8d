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

  // store state
  input  logic [SERVICES-1:0][11:0] fill_halves,
  input  logic [SERVICES-1:0]       read_half,
  input  logic [SERVICES-1:0][1:0]  read_bank_next,

  // store reads
  output logic                      read_valid,
  output logic [5:0]                read_service,
  output logic [1:0]                read_bank,
  output logic                      read_finish,
  input  logic                      read_grant,
  input  logic                      read_return,
  input  logic [127:0]              es_rdata,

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
  localparam int QUEUE = 8;
  localparam int CREDITS = 4;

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
  logic [2:0]          queue_write;
  logic [2:0]          queue_read;
  logic [3:0]          queue_count;
  logic [1:0]          queue_offered;
  logic [1:0]          queue_accepted;
  logic [3:0]          queue_space;
  logic                take;

  logic                prep1_valid;
  logic [5:0]          prep1_service;
  logic                prep2_valid;
  logic [5:0]          prep2_service;
  logic [11:0]         prep2_fill;
  logic                prep2_half;
  logic [1:0]          prep2_bank;
  logic [7:0]          prep2_sequence;
  logic [4:0]          prep2_halves;
  logic                prep2_empty;
  logic                prep3_valid;
  logic [5:0]          prep3_service;
  logic                prep3_half;
  logic [1:0]          prep3_bank;
  logic [4:0]          prep3_halves;
  logic [55:0]         prep3_header;
  logic [5:0]          prep3_span;
  logic [3:0]          prep3_words;

  logic [SERVICES-1:0][7:0] sequence_number;
  logic                sequence_clk;

  logic [3:0]          reads_left;
  logic                reads_partial;
  logic [2:0]          pending;
  logic [2:0]          pending_next;
  logic [3:0]          reads_left_next;

  logic [127:0]        read_data;
  logic                read_data_valid;
  logic [127:0]        fifo_entry [CREDITS];
  logic [1:0]          fifo_head;
  logic [1:0]          fifo_tail;
  logic [2:0]          fifo_count;
  logic [127:0]        word;
  logic                word_ready;
  logic                pop;
  logic                push;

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
  logic [63:0]         beat_header;
  logic [63:0]         previous_low;
  logic                need_word;
  logic                advance;
  logic                move_next;
  logic [63:0]         upper;
  logic [63:0]         lower;
  logic                osu_last;

  logic [1:0]          zero_drop;
  logic [2:0]          drop_total;

  // Queue the due events
  assign queue_offered = due_valid ? due_count : 2'd0;
  assign queue_space = 4'(QUEUE) - queue_count;
  assign queue_accepted = (4'(queue_offered) <= queue_space) ? queue_offered : 2'(queue_space);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 3'(queue_accepted);
      queue_read <= queue_read + 3'(take);
      queue_count <= queue_count + 4'(queue_accepted) - 4'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_accepted != 2'd0) begin
      queue_entry[queue_write] <= due_service;
    end
    if (queue_accepted == 2'd2) begin
      queue_entry[queue_write + 3'd1] <= due_service;
    end
  end

  // Start the next container once the last read of the one before is granted
  // The fill is read in the next cycle, after the store has counted that read.
  assign take = (queue_count != '0) && !prep1_valid && !prep2_valid && !prep3_valid && !next_valid &&
                ((reads_left == '0) || (reads_left == 4'd1 && read_grant));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep1_valid <= 1'b0;
      prep2_valid <= 1'b0;
      prep3_valid <= 1'b0;
    end else begin
      prep1_valid <= take;
      prep2_valid <= prep1_valid;
      prep3_valid <= prep2_valid && !prep2_empty;
    end
  end

  // Look up the service
  always_ff @(posedge clk) begin
    prep1_service <= queue_entry[queue_read];
    prep2_service <= prep1_service;
    prep2_fill <= fill_halves[prep1_service];
    prep2_half <= read_half[prep1_service[INDEX-1:0]];
    prep2_bank <= read_bank_next[prep1_service];
    prep2_sequence <= sequence_number[prep1_service];
  end

  // Size the payload and form the header
  assign prep2_halves = (prep2_fill >= 12'd23) ? 5'd23 : prep2_fill[4:0];
  assign prep2_empty = prep2_halves == '0;

  always_ff @(posedge clk) begin
    prep3_service <= prep2_service;
    prep3_half <= prep2_half;
    prep3_bank <= prep2_bank;
    prep3_halves <= prep2_halves;
    prep3_header <= {2'b00, prep2_service, prep2_halves, 3'b000, prep2_sequence, ref_time};
  end

  // Count the sequence on a gated clock
  lib_clock_gate u_sequence_gate (
    .clk      (clk),
    .enable   ((prep2_valid && !prep2_empty) || !reset_n),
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

  // Count the words to read
  // The last read takes only the first half when the payload ends inside a word.
  assign prep3_span = 6'(prep3_half) + 6'(prep3_halves);
  assign prep3_words = 4'((prep3_span + 6'd1) >> 1);

  // Issue the reads, at most CREDITS words ahead of the beats
  assign pending_next = pending + 3'(read_grant) - 3'(pop);
  assign reads_left_next = prep3_valid ? prep3_words : reads_left - 4'(read_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reads_left <= '0;
      pending <= '0;
      read_valid <= 1'b0;
    end else begin
      reads_left <= reads_left_next;
      pending <= pending_next;
      read_valid <= (reads_left_next != '0) && (pending_next < 3'(CREDITS));
    end
  end

  always_ff @(posedge clk) begin
    if (prep3_valid) begin
      read_service <= prep3_service;
      read_bank <= prep3_bank;
      reads_partial <= prep3_span[0];
      read_finish <= !(prep3_words == 4'd1 && prep3_span[0]);
    end else if (read_grant) begin
      read_bank <= read_bank + 2'd1;
      read_finish <= !(reads_left == 4'd2 && reads_partial);
    end
  end

  // Take the read data as it arrives
  always_ff @(posedge clk) begin
    read_data <= es_rdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_return;
    end
  end

  // Buffer words that the beats cannot take yet
  assign word_ready = (fifo_count != '0) || read_data_valid;
  assign word = (fifo_count != '0) ? fifo_entry[fifo_head] : read_data;
  assign push = read_data_valid && !(pop && fifo_count == '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head <= fifo_head + 2'(pop && fifo_count != '0);
      fifo_tail <= fifo_tail + 2'(push);
      fifo_count <= fifo_count + 3'(push) - 3'(pop && fifo_count != '0);
    end
  end

  for (genvar entry = 0; entry < CREDITS; entry++) begin : g_fifo
    logic         entry_clk;
    logic [127:0] stored;

    lib_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && fifo_tail == 2'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= read_data;
    end

    assign fifo_entry[entry] = stored;
  end

  // Keep the descriptor of the next container
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (prep3_valid) begin
      next_valid <= 1'b1;
    end else if (move_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prep3_valid) begin
      next_half <= prep3_half;
      next_halves <= prep3_halves;
      next_words <= prep3_words;
      next_header <= {prep3_header, header_crc(prep3_header)};
    end
  end

  // Form a beat
  // Payload half j of beat k is half 2k - 1 or 2k, so a beat takes the low half of the word
  // before and the high half of its own word, or its whole word when the payload starts mid-word.
  assign need_word = beat_index < beat_words;
  assign advance = beat_active && (!need_word || word_ready) && (!osu_valid || osu_ready);
  assign pop = advance && need_word;
  assign move_next = next_valid && (!beat_active || (advance && beat_index == 4'd11));

  always_comb begin
    if (beat_index == '0) begin
      upper = beat_header;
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
      osu_valid <= 1'b0;
      osu_first <= 1'b0;
      osu_last <= 1'b0;
    end else begin
      if (move_next) begin
        beat_active <= 1'b1;
        beat_index <= '0;
      end else if (advance) begin
        beat_active <= beat_index != 4'd11;
        beat_index <= beat_index + 4'd1;
      end
      if (advance) begin
        osu_valid <= 1'b1;
        osu_first <= beat_index == '0;
        osu_last <= beat_index == 4'd11;
      end else if (osu_ready) begin
        osu_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_next) begin
      beat_half <= next_half;
      beat_halves <= next_halves;
      beat_words <= next_words;
      beat_header <= next_header;
    end
    if (pop) begin
      previous_low <= word[63:0];
    end
    if (advance) begin
      osu_data <= {upper, lower};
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
      containers <= '0;
    end else if (osu_valid && osu_ready && osu_last) begin
      containers <= containers + 32'd1;
    end
  end

endmodule
