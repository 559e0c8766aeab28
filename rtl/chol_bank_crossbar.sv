// Panel banks and crossbar

module chol_bank_crossbar
  import chol_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          abort,
  input  bank_mode_t                    bank_mode,
  input  logic                          clear_start,
  output logic                          clear_done,

  input  logic [READ_PORTS-1:0]         rd_req,
  input  logic [READ_PORTS-1:0][10:0]   rd_entry,
  output logic [READ_PORTS-1:0]         rd_gnt,
  output logic [READ_PORTS-1:0]         rd_valid,
  output logic [READ_PORTS-1:0][63:0]   rd_data,
  input  logic [WRITE_PORTS-1:0]        wr_req,
  input  logic [WRITE_PORTS-1:0][10:0]  wr_entry,
  input  logic [WRITE_PORTS-1:0][63:0]  wr_data,
  input  logic [WRITE_PORTS-1:0][1:0]   wr_mask,
  output logic [WRITE_PORTS-1:0]        wr_gnt,

  input  logic [3:0]                    lane_read_owner,
  input  logic [3:0]                    lane_read_enable,
  input  logic [3:0][3:0]               lane_read_bank,
  input  logic [3:0][6:0]               lane_read_row,
  output logic [3:0][63:0]              lane_read_data,

  input  logic [3:0]                    lane_write_valid,
  input  logic [3:0][3:0]               lane_write_bank,
  input  logic [3:0][6:0]               lane_write_row,
  input  logic [3:0]                    lane_write_half,
  input  logic [3:0][31:0]              lane_write_data
);

  localparam int BUSES = 4;

  logic compute_mode;
  logic lanes_mode;

  assign compute_mode = (bank_mode == BANK_MODE_COMPUTE);
  assign lanes_mode = (bank_mode == BANK_MODE_LANES);

  // copy the compute requests
  logic [10:0] read_entry [READ_PORTS];
  logic [10:0] write_entry [WRITE_PORTS];

  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_entry[port] = rd_entry[port];
    end
    for (int port = 0; port < WRITE_PORTS; port++) begin
      write_entry[port] = wr_entry[port];
    end
  end

  // grant the compute requests, the lower requester wins a bank
  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      rd_gnt[port] = compute_mode && rd_req[port];
      for (int other = 0; other < READ_PORTS; other++) begin
        if ((other < port) && rd_req[other] && (read_entry[other][3:0] == read_entry[port][3:0])) begin
          rd_gnt[port] = 1'b0;
        end
      end
    end
    for (int port = 0; port < WRITE_PORTS; port++) begin
      wr_gnt[port] = compute_mode && wr_req[port];
      for (int other = 0; other < WRITE_PORTS; other++) begin
        if ((other < port) && wr_req[other] && (write_entry[other][3:0] == write_entry[port][3:0])) begin
          wr_gnt[port] = 1'b0;
        end
      end
    end
  end

  // select the read buses by mode
  logic [BUSES-1:0] bus_read_owner;
  logic [BUSES-1:0] bus_read_enable;
  logic [3:0]       bus_read_bank [BUSES];
  logic [6:0]       bus_read_row [BUSES];

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      if (compute_mode) begin
        bus_read_owner[bus] = rd_gnt[bus];
        bus_read_enable[bus] = rd_gnt[bus];
        bus_read_bank[bus] = read_entry[bus][3:0];
        bus_read_row[bus] = read_entry[bus][10:4];
      end else begin
        bus_read_owner[bus] = lane_read_owner[bus] && lanes_mode;
        bus_read_enable[bus] = lane_read_enable[bus] && lanes_mode;
        bus_read_bank[bus] = lane_read_bank[bus];
        bus_read_row[bus] = lane_read_row[bus];
      end
    end
  end

  // select the write buses by mode, a lane word drives both halves
  logic [BUSES-1:0] bus_write_valid;
  logic [3:0]       bus_write_bank [BUSES];
  logic [6:0]       bus_write_row [BUSES];
  logic [1:0]       bus_write_mask [BUSES];
  logic [63:0]      bus_write_data [BUSES];

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      logic [31:0] lane_word;
      lane_word = lane_write_data[bus];
      bus_write_valid[bus] = lane_write_valid[bus] && lanes_mode;
      bus_write_bank[bus] = lane_write_bank[bus];
      bus_write_row[bus] = lane_write_row[bus];
      bus_write_mask[bus] = lane_write_half[bus] ? 2'b10 : 2'b01;
      bus_write_data[bus] = {lane_word, lane_word};
      if (compute_mode) begin
        bus_write_valid[bus] = 1'b0;
      end
    end
    if (compute_mode) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        bus_write_valid[port] = wr_gnt[port];
        bus_write_bank[port] = write_entry[port][3:0];
        bus_write_row[port] = write_entry[port][10:4];
        bus_write_mask[port] = wr_mask[port];
        bus_write_data[port] = wr_data[port];
      end
    end
  end

  // clear all rows of all banks
  logic       clear_active;
  logic [6:0] clear_row;
  logic       clear_landing;
  logic       clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_row <= '0;
      clear_landing <= 1'b0;
      clear_last <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_row <= '0;
      end else if (clear_active) begin
        clear_active <= (clear_row != 7'd127);
        clear_row <= clear_row + 7'd1;
      end
      clear_landing <= clear_active;
      clear_last <= clear_active && (clear_row == 7'd127);
      clear_done <= clear_last;
    end
  end

  // route the buses to each bank
  logic [BUSES-1:0] read_select [BANKS];
  logic [BUSES-1:0] write_select [BANKS];
  logic [BANKS-1:0] read_next;
  logic [BANKS-1:0] read_load;
  logic [BANKS-1:0] write_next;
  logic [6:0]       read_row_next [BANKS];
  logic [6:0]       write_row_next [BANKS];
  logic [1:0]       write_mask_next [BANKS];
  logic [63:0]      write_data_next [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_next[bank] = 1'b0;
      read_row_next[bank] = '0;
      write_row_next[bank] = '0;
      write_mask_next[bank] = '0;
      write_data_next[bank] = '0;
      for (int bus = 0; bus < BUSES; bus++) begin
        read_select[bank][bus] = bus_read_owner[bus] && (bus_read_bank[bus] == 4'(bank));
        write_select[bank][bus] = bus_write_valid[bus] && (bus_write_bank[bus] == 4'(bank)) && !clear_active;
        read_next[bank] = read_next[bank] || (bus_read_enable[bus] && (bus_read_bank[bus] == 4'(bank)));
        read_row_next[bank] = read_row_next[bank] | ({7{read_select[bank][bus]}} & bus_read_row[bus]);
        write_row_next[bank] = write_row_next[bank] | ({7{write_select[bank][bus]}} & bus_write_row[bus]);
        write_mask_next[bank] = write_mask_next[bank] | ({2{write_select[bank][bus]}} & bus_write_mask[bus]);
        write_data_next[bank] = write_data_next[bank]
                                | ({{32{write_select[bank][bus] && bus_write_mask[bus][1]}},
                                    {32{write_select[bank][bus] && bus_write_mask[bus][0]}}}
                                   & bus_write_data[bus]);
      end
      read_load[bank] = |read_select[bank];
      write_next[bank] = ((|write_select[bank]) && !abort) || clear_active;

      // The clear selects no bus, so its data is zero.
      if (clear_active) begin
        write_row_next[bank] = clear_row;
        write_mask_next[bank] = 2'b11;
      end
    end
  end

  // register the bank ports in the bank channels
  logic [BANKS-1:0] bank_read_enable;
  logic [BANKS-1:0] bank_write_valid;
  logic [63:0]      bank_read_data [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_enable <= '0;
      bank_write_valid <= '0;
    end else begin
      bank_read_enable <= read_next;
      bank_write_valid <= write_next;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        read_clk;
    logic        write_clk;
    logic        write_enable;
    logic [6:0]  read_row;
    logic [6:0]  write_row;
    logic [1:0]  write_mask;
    logic [63:0] write_data;

    chol_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    chol_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next[bank]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge read_clk) begin
      read_row <= read_row_next[bank];
    end

    always_ff @(posedge write_clk) begin
      write_row <= write_row_next[bank];
      write_mask <= write_mask_next[bank];
      write_data <= write_data_next[bank];
    end

    // Drop a lane or compute write at once when abort rises, because its data belongs to the
    // abandoned job. The clear is never dropped.
    assign write_enable = bank_write_valid[bank] && (clear_landing || !abort);

    chol_sram_regfile u_sram (
      .clk     (clk),
      .rd_en   (bank_read_enable[bank]),
      .rd_addr (read_row),
      .rd_data (bank_read_data[bank]),
      .wr_en   (write_enable),
      .wr_addr (write_row),
      .wr_data (write_data),
      .wr_half (write_mask)
    );

    // check that no row is read and written at one edge
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(bank_read_enable[bank] && write_enable && (read_row == write_row) && (write_mask != 2'b00)))
          else $error("bank %0d row %0d read and written at one edge", bank, read_row);
      end
    end
  end

  // follow each read bus to its data two cycles after the request
  logic [3:0]       return_bank_a [BUSES];
  logic [3:0]       return_bank_d [BUSES];
  logic [BUSES-1:0] compute_valid_a;
  logic [BUSES-1:0] compute_valid_d;
  logic [63:0]      return_data [BUSES];

  always_ff @(posedge clk) begin
    for (int bus = 0; bus < BUSES; bus++) begin
      return_bank_a[bus] <= bus_read_bank[bus];
      return_bank_d[bus] <= return_bank_a[bus];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid_a <= '0;
      compute_valid_d <= '0;
    end else begin
      compute_valid_a <= rd_gnt;
      compute_valid_d <= compute_valid_a;
    end
  end

  // Reduce each bus in two halves of eight banks, split by bank bit 2, which are the west and
  // east halves of both bank rows. The halves are kept as nets so that each is reduced beside
  // its own banks and only 64 bits a bus cross from each half to the consumers.
  (* keep *) logic [63:0] west_data [BUSES];
  (* keep *) logic [63:0] east_data [BUSES];

  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      west_data[bus] = '0;
      east_data[bus] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank[2]) begin
          east_data[bus] = east_data[bus] | ({64{return_bank_d[bus] == 4'(bank)}} & bank_read_data[bank]);
        end else begin
          west_data[bus] = west_data[bus] | ({64{return_bank_d[bus] == 4'(bank)}} & bank_read_data[bank]);
        end
      end
    end
  end

  // return the read data to the lanes and the compute requesters
  always_comb begin
    for (int bus = 0; bus < BUSES; bus++) begin
      return_data[bus] = west_data[bus] | east_data[bus];
      rd_data[bus] = return_data[bus];
      lane_read_data[bus] = return_data[bus];
    end
  end

  assign rd_valid = compute_valid_d;

endmodule
