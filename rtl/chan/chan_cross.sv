// Line to core word crossing

module chan_cross (
  // line side
  input  logic              line_clk,
  input  logic              line_hold,
  input  logic              scan_en,
  input  logic [3:0]        done_valid,
  input  logic [3:0][5:0]   done_service,
  input  logic [3:0][127:0] done_data,
  output logic [2:0]        drop_count,

  // core side
  input  logic              core_clk,
  input  logic              core_hold,
  output logic              word_valid,
  output logic [5:0]        word_service,
  output logic [127:0]      word_data
);

  localparam int ENTRY = 134;

  logic [1:0]             head;
  logic [3:0][3:0]        write_count;
  logic [3:0][3:0]        write_gray;
  logic [3:0][3:0]        read_gray_line;
  logic [3:0]             lane_full;
  logic [3:0]             lane_write;
  logic [3:0][1:0]        rank;
  logic [2:0]             offered;
  logic [2:0]             free_run;
  logic [2:0]             accepted;
  logic [3:0][ENTRY-1:0]  lane_entry;
  logic [ENTRY-1:0]       slot_entry [4][8];

  logic [1:0]             read_lane;
  logic [3:0][3:0]        read_count;
  logic [3:0][3:0]        read_gray;
  logic [3:0][3:0]        write_gray_core;
  logic [3:0][ENTRY-1:0]  lane_head;
  logic                   take;

  // Rank the completed words in order
  assign rank[0] = 2'd0;
  assign rank[1] = 2'(done_valid[0]);
  assign rank[2] = 2'(done_valid[0]) + 2'(done_valid[1]);
  assign rank[3] = 2'(done_valid[0]) + 2'(done_valid[1]) + 2'(done_valid[2]);
  assign offered = 3'(done_valid[0]) + 3'(done_valid[1]) + 3'(done_valid[2]) + 3'(done_valid[3]);

  // Find full lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_full
    assign lane_full[lane] = write_gray[lane] == {~read_gray_line[lane][3:2], read_gray_line[lane][1:0]};
  end

  // Count the open lanes from the head
  always_comb begin
    logic [3:0] open;
    for (int k = 0; k < 4; k++) begin
      open[k] = !lane_full[2'(head + 2'(k))];
    end
    if (!open[0]) begin
      free_run = 3'd0;
    end else if (!open[1]) begin
      free_run = 3'd1;
    end else if (!open[2]) begin
      free_run = 3'd2;
    end else if (!open[3]) begin
      free_run = 3'd3;
    end else begin
      free_run = 3'd4;
    end
  end

  // Accept what fits and drop the rest
  assign accepted = line_hold ? 3'd0 : (offered < free_run) ? offered : free_run;
  assign drop_count = offered - accepted;

  // Steer word k of the cycle to lane head + k
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] offset;
      offset = 2'(lane) - head;
      lane_write[lane] = 3'(offset) < accepted;
      lane_entry[lane] = '0;
      for (int i = 0; i < 4; i++) begin
        if (done_valid[i] && rank[i] == offset) begin
          lane_entry[lane] = lane_entry[lane] | {done_service[i], done_data[i]};
        end
      end
    end
  end

  // Advance the lane pointers
  always_ff @(posedge line_clk) begin
    if (line_hold) begin
      head <= '0;
      write_count <= '0;
      write_gray <= '0;
    end else begin
      head <= head + accepted[1:0];
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_write[lane]) begin
          write_count[lane] <= write_count[lane] + 4'd1;
          write_gray[lane] <= (write_count[lane] + 4'd1) ^ ((write_count[lane] + 4'd1) >> 1);
        end
      end
    end
  end

  // Store each slot on its own gated clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic             slot_clk;
      logic [ENTRY-1:0] entry;

      lib_clock_gate u_gate (
        .clk      (line_clk),
        .enable   (lane_write[lane] && write_count[lane][2:0] == 3'(slot)),
        .scan_en  (scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= lane_entry[lane];
      end

      assign slot_entry[lane][slot] = entry;
    end
  end

  // Pass the pointers across
  lib_sync #(
    .WIDTH(16)
  ) u_read_sync (
    .clk(line_clk),
    .d  (read_gray),
    .q  (read_gray_line)
  );

  lib_sync #(
    .WIDTH(16)
  ) u_write_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  // Read one word a cycle in lane order
  assign take = !core_hold && (read_gray[read_lane] != write_gray_core[read_lane]);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_lane <= '0;
      read_count <= '0;
      read_gray <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= take;
      if (take) begin
        read_lane <= read_lane + 2'd1;
        read_count[read_lane] <= read_count[read_lane] + 4'd1;
        read_gray[read_lane] <= (read_count[read_lane] + 4'd1) ^ ((read_count[read_lane] + 4'd1) >> 1);
      end
    end
  end

  // Select the head word
  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign lane_head[lane] = slot_entry[lane][read_count[lane][2:0]];
  end

  always_ff @(posedge core_clk) begin
    {word_service, word_data} <= lane_head[read_lane];
  end

endmodule
