// Frame aligner

module chan_align #(
  parameter int SERVICES = 32
) (
  input  logic             line_clk,
  input  logic             rst_n,
  input  logic [127:0]     line_data,

  // payload to the compactor
  output logic             pay_valid,
  output logic [127:0]     pay_data,
  output logic [6:0]       pay_row,
  output logic             pay_mf_start,

  // overhead to the configuration
  output logic             in_frame,
  output logic             frame_lost,
  output logic             frame_start,
  output logic             multiframe_start,
  output logic [7:0]       mfas,
  output logic [3:0]       cn_load,
  output logic [3:0]       cn_reject,
  output logic [3:0]       cn_group,
  output logic [3:0][15:0] cn_value
);

  localparam logic [47:0] FAS = 48'hF6F6F6282828;
  localparam logic [7:0] LAST_COLUMN = 8'd238;
  localparam logic [6:0] LAST_MAP_ROW = 7'd118;
  localparam logic [2:0] MISS_LIMIT = 3'd5;

  typedef enum logic [1:0] {
    HUNT,
    PRESYNC,
    SYNC
  } align_state_t;

  // Register the input words
  logic [127:0] word_new;
  logic [127:0] word_old;
  logic [127:0] word_last;
  logic [1:0]   accepted;

  always_ff @(posedge line_clk) begin
    word_new <= line_data;
    word_old <= word_new;
    word_last <= word_old;
  end

  // Mark words taken after reset
  // A word sampled on the edge that releases reset is ignored, so the search
  // waits until both words of its window were sampled out of reset.
  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[0], 1'b1};
    end
  end

  // Search every offset
  logic [255:0] search_window;
  logic [15:0]  found;
  logic [15:0]  hit;

  assign search_window = {word_old, word_new};

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      found[offset] = search_window[255-8*offset -: 48] == FAS;
    end
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else if (accepted[1]) begin
      hit <= found;
    end else begin
      hit <= '0;
    end
  end

  // Pick the first offset found
  logic [3:0] first_hit;

  always_comb begin
    first_hit = '0;
    for (int offset = 15; offset >= 0; offset--) begin
      if (hit[offset]) begin
        first_hit = 4'(offset);
      end
    end
  end

  // Realign to the frame
  // The hit register is one cycle behind the search window, so the shifter
  // takes the window one word older to stay with it.
  logic [3:0]   offset;
  logic [255:0] shift_window;
  logic [127:0] aligned;

  assign shift_window = {word_last, word_old};
  assign aligned = shift_window[255-8*offset -: 128];

  // Follow the frame state
  align_state_t state;
  align_state_t state_next;
  logic [1:0]   row;
  logic [7:0]   column;
  logic [6:0]   map_row;
  logic [2:0]   misses;
  logic [1:0]   frame_number;
  logic         word_zero;
  logic         expected_hit;
  logic         word_in_frame;

  assign word_zero = row == 2'd0 && column == 8'd0;
  assign expected_hit = hit[offset];

  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (|hit) begin
          state_next = PRESYNC;
        end
      end
      PRESYNC: begin
        if (word_zero) begin
          state_next = expected_hit ? SYNC : HUNT;
        end
      end
      default: begin
        if (word_zero && !expected_hit && misses == MISS_LIMIT - 3'd1) begin
          state_next = HUNT;
        end
      end
    endcase
  end

  assign word_in_frame = state_next == SYNC;

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      state <= HUNT;
    end else begin
      state <= state_next;
    end
  end

  // Count words, rows and map rows
  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      offset <= '0;
      row <= '0;
      column <= '0;
      map_row <= '0;
    end else if (state == HUNT) begin
      if (|hit) begin
        offset <= first_hit;
        row <= '0;
        column <= 8'd1;
        map_row <= '0;
      end
    end else begin
      if (column == LAST_COLUMN) begin
        column <= '0;
        row <= row + 2'd1;
      end else begin
        column <= column + 8'd1;
      end
      if (column == 8'd0 || map_row == LAST_MAP_ROW) begin
        map_row <= '0;
      end else begin
        map_row <= map_row + 7'd1;
      end
    end
  end

  // Count missed frame signals
  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      misses <= '0;
    end else if (state != SYNC || (word_zero && expected_hit)) begin
      misses <= '0;
    end else if (word_zero) begin
      misses <= misses + 3'd1;
    end
  end

  // Take the frame number from MFAS
  logic [1:0] aligned_frame;

  assign aligned_frame = aligned[73:72];

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (word_in_frame && word_zero) begin
      frame_number <= aligned_frame;
    end
  end

  // Register the aligned word and its flags
  logic       overhead_cn;
  logic [1:0] overhead_row;

  always_ff @(posedge line_clk) begin
    pay_data <= aligned;
    pay_row <= map_row;
    overhead_row <= row;
  end

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_lost <= 1'b0;
      pay_valid <= 1'b0;
      pay_mf_start <= 1'b0;
      frame_start <= 1'b0;
      multiframe_start <= 1'b0;
      overhead_cn <= 1'b0;
    end else begin
      in_frame <= word_in_frame;
      frame_lost <= state == SYNC && state_next == HUNT;
      pay_valid <= word_in_frame && column != 8'd0;
      pay_mf_start <= word_in_frame && row == 2'd0 && column == 8'd1 && frame_number == 2'd0;
      frame_start <= word_in_frame && word_zero;
      multiframe_start <= word_in_frame && word_zero && aligned_frame == 2'd0;
      overhead_cn <= word_in_frame && column == 8'd0 && row != 2'd0;
    end
  end

  assign mfas = pay_data[79:72];

  // Decode the Cn chunks of rows 1 to 3
  // Service 12f + 4(r-1) + j is {3f + r - 1, j}, so the group names four services.
  assign cn_group = 4'(3 * frame_number) + 4'(overhead_row) - 4'd1;

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [15:0] high;
      logic [15:0] low;
      logic        listed;
      high = pay_data[127-32*chunk -: 16];
      low = pay_data[111-32*chunk -: 16];
      listed = overhead_cn && 32'({cn_group, 2'(chunk)}) < SERVICES;
      cn_value[chunk] = high;
      cn_load[chunk] = listed && high == ~low;
      cn_reject[chunk] = listed && high != ~low;
    end
  end

endmodule
