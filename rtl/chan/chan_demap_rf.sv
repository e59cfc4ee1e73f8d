// Demap state register file

module chan_demap_rf #(
  parameter int SERVICES = 32
) (
  input  logic                    line_clk,
  input  logic                    rst_n,

  // distribution accumulators
  input  logic                    acc_clear,
  input  logic [3:0][5:0]         acc_read_service,
  input  logic [3:0][3:0]         acc_forward,
  output logic [3:0][13:0]        acc_read_data,
  input  logic [3:0]              acc_write_enable,
  input  logic [3:0][5:0]         acc_write_service,
  input  logic [3:0][13:0]        acc_write_data,

  // partial words
  input  logic [SERVICES-1:0]     part_clear,
  input  logic [3:0][5:0]         part_read_service,
  input  logic [3:0][3:0]         part_forward,
  output logic [3:0][3:0]         part_read_count,
  output logic [3:0][119:0]       part_read_bytes,
  input  logic [3:0]              part_write_enable,
  input  logic [3:0][5:0]         part_write_service,
  input  logic [3:0][3:0]         part_write_count,
  input  logic [3:0][119:0]       part_write_bytes
);

  logic [SERVICES-1:0][13:0]  acc;
  logic [SERVICES-1:0][3:0]   count;
  logic [SERVICES-1:0][119:0] bytes;

  // Decode write ports
  logic [SERVICES-1:0][3:0] acc_hit;
  logic [SERVICES-1:0][3:0] part_hit;

  always_comb begin
    for (int entry = 0; entry < SERVICES; entry++) begin
      for (int port = 0; port < 4; port++) begin
        acc_hit[entry][port] = acc_write_enable[port] && acc_write_service[port] == 6'(entry);
        part_hit[entry][port] = part_write_enable[port] && part_write_service[port] == 6'(entry);
      end
    end
  end

  // Merge write data per entry
  logic [SERVICES-1:0][13:0]  acc_written;
  logic [SERVICES-1:0][3:0]   count_written;
  logic [SERVICES-1:0][119:0] bytes_written;

  always_comb begin
    acc_written = '0;
    count_written = '0;
    bytes_written = '0;
    for (int entry = 0; entry < SERVICES; entry++) begin
      for (int port = 0; port < 4; port++) begin
        acc_written[entry] |= {14{acc_hit[entry][port]}} & acc_write_data[port];
        count_written[entry] |= {4{part_hit[entry][port]}} & part_write_count[port];
        bytes_written[entry] |= {120{part_hit[entry][port]}} & part_write_bytes[port];
      end
    end
  end

  // Update entries, clears ahead of writes
  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      acc <= '0;
      count <= '0;
    end else begin
      for (int entry = 0; entry < SERVICES; entry++) begin
        if (acc_clear) begin
          acc[entry] <= '0;
        end else if (|acc_hit[entry]) begin
          acc[entry] <= acc_written[entry];
        end
        if (part_clear[entry]) begin
          count[entry] <= '0;
        end else if (|part_hit[entry]) begin
          count[entry] <= count_written[entry];
        end
      end
    end
  end

  // Bytes at or above the count are never used, so they need neither reset nor clear.
  always_ff @(posedge line_clk) begin
    for (int entry = 0; entry < SERVICES; entry++) begin
      if (|part_hit[entry]) begin
        bytes[entry] <= bytes_written[entry];
      end
    end
  end

  // Read accumulators
  // A read returns the entry as this cycle's clear and writes leave it, which forwards
  // the previous word's result to the next word of the same service. The caller
  // compares the services a cycle early, and forward[port][source] is set when
  // write port source writes the entry that read port port reads.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [13:0] stored;
      logic [13:0] forwarded;
      stored = '0;
      for (int entry = 0; entry < SERVICES; entry++) begin
        stored |= {14{acc_read_service[port] == 6'(entry)}} & acc[entry];
      end
      forwarded = '0;
      for (int source = 0; source < 4; source++) begin
        forwarded |= {14{acc_forward[port][source]}} & acc_write_data[source];
      end
      if (acc_clear) begin
        acc_read_data[port] = '0;
      end else if (|acc_forward[port]) begin
        acc_read_data[port] = forwarded;
      end else begin
        acc_read_data[port] = stored;
      end
    end
  end

  // Read partial words
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic         cleared;
      logic [3:0]   stored_count;
      logic [119:0] stored_bytes;
      logic [3:0]   forwarded_count;
      logic [119:0] forwarded_bytes;
      cleared = 1'b0;
      stored_count = '0;
      stored_bytes = '0;
      for (int entry = 0; entry < SERVICES; entry++) begin
        cleared |= part_read_service[port] == 6'(entry) && part_clear[entry];
        stored_count |= {4{part_read_service[port] == 6'(entry)}} & count[entry];
        stored_bytes |= {120{part_read_service[port] == 6'(entry)}} & bytes[entry];
      end
      forwarded_count = '0;
      forwarded_bytes = '0;
      for (int source = 0; source < 4; source++) begin
        forwarded_count |= {4{part_forward[port][source]}} & part_write_count[source];
        forwarded_bytes |= {120{part_forward[port][source]}} & part_write_bytes[source];
      end
      if (cleared) begin
        part_read_count[port] = '0;
      end else if (|part_forward[port]) begin
        part_read_count[port] = forwarded_count;
      end else begin
        part_read_count[port] = stored_count;
      end
      if (|part_forward[port]) begin
        part_read_bytes[port] = forwarded_bytes;
      end else begin
        part_read_bytes[port] = stored_bytes;
      end
    end
  end

  // Check one write per entry
  for (genvar entry = 0; entry < SERVICES; entry++) begin : g_check_write
    assert property (@(posedge line_clk) disable iff (rst_n !== 1'b1) $onehot0(acc_hit[entry]));
    assert property (@(posedge line_clk) disable iff (rst_n !== 1'b1) $onehot0(part_hit[entry]));
  end

  // Check the forward selects against the write ports
  for (genvar port = 0; port < 4; port++) begin : g_check_forward
    for (genvar source = 0; source < 4; source++) begin : g_source
      assert property (@(posedge line_clk) disable iff (rst_n !== 1'b1)
                       acc_forward[port][source] == (acc_write_enable[source]
                                                     && acc_write_service[source] == acc_read_service[port]));
      assert property (@(posedge line_clk) disable iff (rst_n !== 1'b1)
                       part_forward[port][source] == (part_write_enable[source]
                                                      && part_write_service[source] == part_read_service[port]));
    end
  end

endmodule
