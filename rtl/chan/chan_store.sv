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

  // reads of the builder
  input  logic                      read_valid,
  input  logic [5:0]                read_service,
  input  logic [1:0]                read_bank,
  input  logic                      read_finish,
  output logic                      read_grant,
  output logic                      read_return,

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
  output logic [SERVICES-1:0]       read_half,
  output logic [SERVICES-1:0][1:0]  read_bank_next,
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
  logic [SERVICES-1:0][9:0] read_pointer;
  logic [SERVICES-1:0]      write_ok;
  logic [SERVICES-1:0]      read_hit;

  logic                     pending_valid;
  logic [9:0]               pending_address;
  logic [127:0]             pending_data;
  logic                     loss;
  logic [7:0]               read_row;
  logic                     issued;
  logic [1:0]               issued_bank;
  logic                     region_clk;

  // Check each service for a write and a read
  // A region is full when both pointers meet while it holds data.
  always_comb begin
    for (int service = 0; service < SERVICES; service++) begin
      logic room;
      room = (fill_halves[service] == '0) || (write_pointer[service] != read_pointer[service]);
      write_ok[service] = word_valid && (word_service == 6'(service)) && region_enable[service] && room;
      read_hit[service] = read_grant && (read_service == 6'(service));
    end
  end

  // Give the write its bank and let a read of another bank pass
  assign read_grant = read_valid && !(pending_valid && pending_address[1:0] == read_bank);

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
        if (read_hit[service] && read_finish) begin
          if (read_pointer[service] == {region_last[service], 2'b11}) begin
            read_pointer[service] <= {region_base[service], 2'b00};
          end else begin
            read_pointer[service] <= read_pointer[service] + 10'd1;
          end
        end
        if (read_hit[service]) begin
          read_half[service] <= !read_finish;
        end
        case ({write_ok[service], read_hit[service]})
          2'b10: fill_halves[service] <= fill_halves[service] + 12'd2;
          2'b01: fill_halves[service] <= fill_halves[service] - ((read_finish && !read_half[service]) ? 12'd2 : 12'd1);
          2'b11: fill_halves[service] <= fill_halves[service] + ((read_finish && !read_half[service]) ? 12'd0 : 12'd1);
          default: ;
        endcase
      end
    end
  end

  for (genvar service = 0; service < SERVICES; service++) begin : g_bank
    assign read_bank_next[service] = read_pointer[service][1:0];
  end

  // Stage the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      loss <= 1'b0;
    end else begin
      pending_valid <= |write_ok;
      loss <= word_valid && !(|write_ok);
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= write_pointer[word_service];
    pending_data <= word_data;
  end

  // Drive the banks
  assign read_row = read_pointer[read_service][9:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      es_ce <= '0;
      es_we <= '0;
      es_addr <= '0;
      issued <= 1'b0;
      issued_bank <= '0;
      es_rsel <= '0;
      read_return <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        logic write_here;
        write_here = pending_valid && pending_address[1:0] == 2'(bank);
        es_we[bank] <= write_here;
        es_ce[bank] <= write_here || (read_grant && read_bank == 2'(bank));
        es_addr[8*bank +: 8] <= write_here ? pending_address[9:2] : read_row;
      end
      issued <= read_grant;
      issued_bank <= read_bank;
      es_rsel <= issued_bank;
      read_return <= issued;
    end
  end

  always_ff @(posedge clk) begin
    es_wdata <= pending_data;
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
