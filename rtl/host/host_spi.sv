// SPI target, mode 0, oversampled on ctrl_clk.
// A transaction is a command byte (0x02 write, 0x0B read), a 16-bit byte
// address and then 32-bit words, most significant byte first; a read has one
// dummy byte after the address. Each further word moves the address on by 4.
module host_spi (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        read_request,
  output logic [15:0] read_address,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  output logic        write_strobe,
  output logic [15:0] write_address,
  output logic [31:0] write_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  // Pin synchronizers
  logic sck_sync;
  logic cs_n_sync;
  logic mosi_sync;
  logic sck_last;

  sync_bits #(.WIDTH(3)) pins (
    .clk(ctrl_clk),
    .d({spi_sck, spi_cs_n, spi_mosi}),
    .q({sck_sync, cs_n_sync, mosi_sync})
  );

  wire sck_rise = sck_sync && !sck_last;

  // Byte assembly
  logic [2:0]  bit_count;
  logic [6:0]  shift_in;
  logic [1:0]  byte_count;
  logic        header_done;
  logic [7:0]  command;
  logic [15:0] address;
  logic [23:0] word_in;
  logic [31:0] word_out;
  logic [31:0] prefetched;

  wire [7:0] byte_in = {shift_in[6:0], mosi_sync};
  wire       byte_done = sck_rise && (bit_count == 3'd7);

  // Next read word
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      prefetched <= '0;
    else if (read_valid)
      prefetched <= read_data;
  end

  // Read words are fetched one word ahead so that the first bit of every
  // word is on MISO before the rising edge that samples it.
  always_ff @(posedge ctrl_clk) begin
    sck_last     <= sck_sync;
    write_strobe <= 1'b0;
    read_request <= 1'b0;

    // word_out is cleared between transactions, so MISO carries zeros
    // through the command and address rather than bits left from before.
    if (ctrl_rst || cs_n_sync) begin
      bit_count      <= '0;
      byte_count     <= '0;
      header_done    <= 1'b0;
      spi_miso       <= 1'b0;
      word_out       <= '0;
      if (ctrl_rst)
        sck_last <= 1'b0;
    end else if (sck_rise) begin
      shift_in  <= byte_in[6:0];
      bit_count <= bit_count + 1'b1;
      spi_miso  <= word_out[31];
      word_out  <= {word_out[30:0], 1'b0};

      if (byte_done) begin
        byte_count <= byte_count + 2'd1;
        case ({header_done, byte_count})
          3'd0: command <= byte_in;
          3'd1: address[15:8] <= byte_in;
          3'd2: begin
            header_done  <= 1'b1;
            address[7:0] <= byte_in;
            if (command == COMMAND_READ) begin
              read_request   <= 1'b1;
              read_address   <= {address[15:8], byte_in[7:2], 2'b00};
            end
          end
          default: begin
            word_in <= {word_in[15:0], byte_in};
            if (command == COMMAND_WRITE && byte_count == 2'd2) begin
              write_strobe  <= 1'b1;
              write_address <= {address[15:2], 2'b00};
              write_data    <= {word_in[23:0], byte_in};
              address       <= address + 16'd4;
            end
            if (command == COMMAND_READ && byte_count == 2'd3) begin
              // Dummy byte or last byte of a word: next word goes out now
              spi_miso       <= prefetched[31];
              word_out       <= {prefetched[30:0], 1'b0};
              read_request   <= 1'b1;
              read_address   <= {address[15:2], 2'b00} + 16'd4;
              address        <= address + 16'd4;
            end
          end
        endcase
      end
    end
  end

endmodule
