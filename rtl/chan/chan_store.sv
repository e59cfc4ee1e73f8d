// Elastic store control

module chan_store #(
  parameter int SERVICES = 32
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // words from the crossing
  input  logic                      word_valid,
  input  logic [5:0]                word_service,
  input  logic [127:0]              word_data,

  // reads of the builder, the next word and the one after it
  input  logic                      read_valid0,
  input  logic [9:0]                read_address0,
  input  logic [1:0]                read_tag0,
  input  logic                      read_valid1,
  input  logic [9:0]                read_address1,
  input  logic [1:0]                read_tag1,
  output logic                      read_taken0,
  output logic                      read_taken1,
  output logic                      read_return,
  output logic [1:0]                read_return_tag,

  // words the builder has read, in order
  input  logic                      retire_valid,
  input  logic [5:0]                retire_service,
  input  logic [9:0]                retire_address,
  input  logic                      retire_half,
  input  logic [2:0]                retire_halves,

  // regions
  input  logic                      region_write,
  input  logic [5:0]                region_service,
  input  logic                      region_enable_data,
  input  logic [7:0]                region_base_data,
  input  logic [7:0]                region_last_data,
  output logic [SERVICES-1:0]       region_enable,
  output logic [SERVICES-1:0][7:0]  region_base,
  output logic [SERVICES-1:0][7:0]  region_last,

  // state seen by the loop, the builder and the registers
  output logic [SERVICES-1:0][11:0] fill_halves,
  output logic [SERVICES-1:0][9:0]  read_pointer,
  output logic [SERVICES-1:0]       read_half,
  input  logic                      loss_clear,
  output logic [15:0]               loss_count,

  // banks
  output logic [3:0]                es_ce,
  output logic [3:0]                es_we,
  output logic [31:0]               es_addr,
  output logic [127:0]              es_wdata,
  output logic [1:0]                es_rsel
);

  localparam int REGION_ROWS = (1024 / SERVICES) / 4;

  logic [SERVICES-1:0][9:0] write_pointer;
  logic [SERVICES-1:0]      write_ok;
  logic [SERVICES-1:0]      retire_hit;
  logic [SERVICES-1:0][11:0] grown;
  logic [SERVICES-1:0][11:0] drained;

  logic [2:0]               buffered;
  logic [1:0]               head;
  logic [1:0]               tail;
  logic [3:0]               entry_valid;
  logic [3:0][9:0]          buffer_address;
  logic [127:0]             buffer_data [4];
  logic                     pending_valid;
  logic [9:0]               pending_address;
  logic                     incoming;
  logic                     guard0;
  logic                     guard1;
  logic                     read1_free;
  logic                     defer;
  logic                     write_now;
  logic                     loss;
  logic [9:0]               read_address;
  logic [1:0]               read_tag;
  logic                     issued;
  logic [1:0]               issued_bank;
  logic [1:0]               issued_tag;
  logic                     region_clk;

  // Check each service for a write and a read
  // A region is full when both pointers meet while it holds data. The builder sends no retire of
  // a container that was begun before the last region setting.
  always_comb begin
    for (int service = 0; service < SERVICES; service++) begin
      logic room;
      room = (fill_halves[service] == '0) || (write_pointer[service] != read_pointer[service]);
      write_ok[service] = word_valid && (word_service == 6'(service)) && region_enable[service] && room;
      retire_hit[service] = retire_valid && (retire_service == 6'(service));
      grown[service] = fill_halves[service] + 12'd2;
      drained[service] = fill_halves[service] - 12'(retire_halves);
    end
  end

  // Give the write its bank and take the first offered read on another bank
  // Services filled at equal rates write one bank for many cycles in a row, and a read that always
  // gave way to them would halve the builder's pace. Where neither offered read can go, the write
  // waits instead, in a buffer of four words. A read never passes a buffered write of its own word.
  always_comb begin
    guard0 = 1'b0;
    guard1 = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      guard0 |= entry_valid[entry] && read_address0 == buffer_address[entry];
      guard1 |= entry_valid[entry] && read_address1 == buffer_address[entry];
    end
  end

  assign pending_valid = buffered != '0;
  assign pending_address = buffer_address[head];
  assign read1_free = read_valid1 && !guard1 && !(pending_valid && pending_address[1:0] == read_address1[1:0]);
  assign defer = read_valid0 && !guard0 && pending_valid && pending_address[1:0] == read_address0[1:0] &&
                 !read1_free && buffered != 3'd4;
  assign write_now = pending_valid && !defer;
  assign read_taken0 = read_valid0 && !guard0 && !(write_now && pending_address[1:0] == read_address0[1:0]);
  assign read_taken1 = !read_taken0 && read_valid1 && !guard1 &&
                       !(write_now && pending_address[1:0] == read_address1[1:0]);
  assign read_address = read_taken0 ? read_address0 : read_address1;
  assign read_tag = read_taken0 ? read_tag0 : read_tag1;

  // Keep the region settings on a gated clock
  lib_clock_gate u_region_gate (
    .clk      (clk),
    .enable   (region_write || !reset_n),
    .scan_en  (scan_en),
    .gated_clk(region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (!reset_n) begin
      for (int service = 0; service < SERVICES; service++) begin
        region_enable[service] <= 1'b1;
        region_base[service] <= 8'(service * REGION_ROWS);
        region_last[service] <= 8'(service * REGION_ROWS + REGION_ROWS - 1);
      end
    end else begin
      for (int service = 0; service < SERVICES; service++) begin
        if (region_service == 6'(service)) begin
          region_enable[service] <= region_enable_data;
          region_base[service] <= region_base_data;
          region_last[service] <= region_last_data;
        end
      end
    end
  end

  // Move the pointers and the fill of every service
  // Every sum is formed from registers alone, so that the late write decision only selects one.
  // A region setting restarts both pointers at the new base.
  always_ff @(posedge clk) begin
    for (int service = 0; service < SERVICES; service++) begin
      if (!reset_n) begin
        write_pointer[service] <= {8'(service * REGION_ROWS), 2'b00};
        read_pointer[service] <= {8'(service * REGION_ROWS), 2'b00};
        read_half[service] <= 1'b0;
        fill_halves[service] <= '0;
      end else if (region_write && region_service == 6'(service)) begin
        write_pointer[service] <= {region_base_data, 2'b00};
        read_pointer[service] <= {region_base_data, 2'b00};
        read_half[service] <= 1'b0;
        fill_halves[service] <= '0;
      end else begin
        if (write_ok[service]) begin
          if (write_pointer[service] == {region_last[service], 2'b11}) begin
            write_pointer[service] <= {region_base[service], 2'b00};
          end else begin
            write_pointer[service] <= write_pointer[service] + 10'd1;
          end
        end
        if (retire_hit[service]) begin
          read_pointer[service] <= retire_address;
          read_half[service] <= retire_half;
        end
        case ({write_ok[service], retire_hit[service]})
          2'b10: fill_halves[service] <= grown[service];
          2'b01: fill_halves[service] <= drained[service];
          2'b11: fill_halves[service] <= drained[service] + 12'd2;
          default: ;
        endcase
      end
    end
  end

  // Buffer the writes
  // A full buffer writes in every cycle, so a word from the crossing always finds an entry.
  assign incoming = |write_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffered <= '0;
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      loss <= 1'b0;
    end else begin
      buffered <= buffered + 3'(incoming) - 3'(write_now);
      for (int entry = 0; entry < 4; entry++) begin
        if (incoming && tail == 2'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (write_now && head == 2'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      head <= head + 2'(write_now);
      tail <= tail + 2'(incoming);
      loss <= word_valid && !incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming) begin
      buffer_address[tail] <= write_pointer[word_service];
      buffer_data[tail] <= word_data;
    end
  end

  // Drive the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      es_ce <= '0;
      es_we <= '0;
      es_addr <= '0;
      issued <= 1'b0;
      issued_bank <= '0;
      issued_tag <= '0;
      es_rsel <= '0;
      read_return <= 1'b0;
      read_return_tag <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic write_here;
        write_here = write_now && pending_address[1:0] == 2'(bank);
        es_we[bank] <= write_here;
        es_ce[bank] <= write_here || ((read_taken0 || read_taken1) && read_address[1:0] == 2'(bank));
        es_addr[8*bank +: 8] <= write_here ? pending_address[9:2] : read_address[9:2];
      end
      issued <= read_taken0 || read_taken1;
      issued_bank <= read_address[1:0];
      issued_tag <= read_tag;
      es_rsel <= issued_bank;
      read_return <= issued;
      read_return_tag <= issued_tag;
    end
  end

  always_ff @(posedge clk) begin
    es_wdata <= buffer_data[head];
  end

  // Count lost words
  always_ff @(posedge clk) begin
    if (!reset_n || loss_clear) begin
      loss_count <= '0;
    end else if (loss && loss_count != 16'hFFFF) begin
      loss_count <= loss_count + 16'd1;
    end
  end

endmodule
