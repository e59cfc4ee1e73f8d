// Sub-slot map, shadow and active

module chan_config_map #(
  parameter int SERVICES = 32
) (
  input  logic                     line_clk,
  input  logic                     cfg_rst_n,
  input  logic                     scan_en,

  // shadow access, one entry a cycle
  input  logic [6:0]               row,
  input  logic [1:0]               chunk,
  output logic [27:0]              row_data,
  input  logic                     entry_write,
  input  logic [6:0]               entry_value,

  // activation
  input  logic                     activate,
  output logic [118:0][27:0]       map_active,
  output logic [SERVICES-1:0][8:0] slots_shadow,
  output logic [SERVICES-1:0][8:0] slots_active
);

  localparam int ROWS = 119;
  localparam int SUBSLOTS = 4 * ROWS;

  function automatic logic [6:0] reset_entry(int subslot);
    return {1'b1, 6'(subslot % SERVICES)};
  endfunction

  function automatic logic [8:0] reset_slots(int service);
    return 9'(SUBSLOTS / SERVICES + (service < SUBSLOTS % SERVICES ? 1 : 0));
  endfunction

  logic [118:0][27:0] map_shadow;

  // Read a shadow row
  always_comb begin
    row_data = '0;
    for (int index = 0; index < ROWS; index++) begin
      if (row == 7'(index)) begin
        row_data = map_shadow[index];
      end
    end
  end

  // Hold the old entry beside the new one
  // Writes of one access go to distinct entries and accesses are many cycles
  // apart, so the entry read here never waits on the write ahead of it.
  logic       pending;
  logic [6:0] pending_row;
  logic [1:0] pending_chunk;
  logic [6:0] pending_old;
  logic [6:0] pending_new;

  always_ff @(posedge line_clk) begin
    if (!cfg_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= entry_write;
    end
  end

  always_ff @(posedge line_clk) begin
    pending_row <= row;
    pending_chunk <= chunk;
    pending_old <= row_data[27-7*chunk -: 7];
    pending_new <= entry_value;
  end

  // Gate the shadow and active copies
  logic shadow_clk;
  logic active_clk;

  lib_clock_gate u_shadow_gate (
    .clk      (line_clk),
    .enable   (pending || !cfg_rst_n),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  lib_clock_gate u_active_gate (
    .clk      (line_clk),
    .enable   (activate || !cfg_rst_n),
    .scan_en  (scan_en),
    .gated_clk(active_clk)
  );

  // Write the entry and move its sub-slot between the counts
  // The gated clocks run only for a pending write, an activation or a reset,
  // so the registers below carry no enable of their own.
  always_ff @(posedge shadow_clk) begin
    if (!cfg_rst_n) begin
      for (int index = 0; index < ROWS; index++) begin
        for (int entry = 0; entry < 4; entry++) begin
          map_shadow[index][27-7*entry -: 7] <= reset_entry(4 * index + entry);
        end
      end
      for (int service = 0; service < SERVICES; service++) begin
        slots_shadow[service] <= reset_slots(service);
      end
    end else begin
      for (int index = 0; index < ROWS; index++) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (pending_row == 7'(index) && pending_chunk == 2'(entry)) begin
            map_shadow[index][27-7*entry -: 7] <= pending_new;
          end
        end
      end
      for (int service = 0; service < SERVICES; service++) begin
        logic gain;
        logic loss;
        gain = pending_new[6] && pending_new[5:0] == 6'(service);
        loss = pending_old[6] && pending_old[5:0] == 6'(service);
        if (gain && !loss) begin
          slots_shadow[service] <= slots_shadow[service] + 9'd1;
        end else if (loss && !gain) begin
          slots_shadow[service] <= slots_shadow[service] - 9'd1;
        end
      end
    end
  end

  // Copy the shadow at activation
  // The copy also runs in reset, which lasts at least two edges, so the
  // active copy takes the reset values from the shadow on the second one.
  always_ff @(posedge active_clk) begin
    map_active <= map_shadow;
    slots_active <= slots_shadow;
  end

endmodule
