// SPI register port that shifts 32-bit frames on spi_sck and hands requests to the core.
module spi_slave (
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        rd_req,          // toggle
  output logic [6:0]  rd_addr,
  input  logic        rd_ack,          // toggle, core domain
  input  logic [15:0] rd_data,
  output logic        wr_req,          // toggle
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  input  logic        wr_ack           // toggle, core domain
);

  // FRAME RESET
  // spi_sck only runs inside a frame, so the shifter and bit counter are cleared
  // asynchronously while spi_cs_n is high instead of through a synchronizer. Scan keeps
  // them on rst_n alone.
  logic frame_rst_n;

  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // SHIFTER
  logic [5:0]  bit_count;              // edges seen in this frame, stops at 32
  logic [30:0] shift;
  logic        address_edge;           // samples bit 24
  logic        data_edge;              // samples bit 16
  logic        last_edge;              // samples bit 0

  assign address_edge = bit_count == 6'd7;
  assign data_edge = bit_count == 6'd15;
  assign last_edge = bit_count == 6'd31;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end
      shift <= {shift[29:0], spi_mosi};
    end
  end

  // ACKNOWLEDGE SYNCHRONIZERS
  logic rd_ack_seen;
  logic wr_ack_seen;

  sync2 #(.WIDTH(2)) u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     ({rd_ack, wr_ack}),
    .q     ({rd_ack_seen, wr_ack_seen})
  );

  // REQUESTS
  // Bit 31 of the frame sits in shift[6] at the address edge, in shift[14] at the data
  // edge and in shift[30] at the last edge.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= '0;
      wr_req <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      if (address_edge && !shift[6]) begin
        rd_req <= ~rd_req;
        rd_addr <= {shift[5:0], spi_mosi};
      end
      // A write whose predecessor is still unacknowledged is dropped.
      if (last_edge && shift[30] && (wr_ack_seen == wr_req)) begin
        wr_req <= ~wr_req;
        wr_addr <= shift[29:23];
        wr_data <= {shift[14:0], spi_mosi};
      end
    end
  end

  // READ DATA
  logic [15:0] out_shift;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_shift <= '0;
    end else if (data_edge) begin
      if (!shift[14] && (rd_ack_seen == rd_req)) begin
        out_shift <= rd_data;
      end else begin
        out_shift <= '0;
      end
    end else begin
      out_shift <= {out_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = out_shift[15];

endmodule
