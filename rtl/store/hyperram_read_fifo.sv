// Read-data FIFO from the RWDS strobe to mem_clk.
// The strobe runs on fabric routing, so its side holds no synchronizer and no
// full flag, and every hop alternates edges: a rising edge writes the LUT RAM
// and publishes the gray pointer past the word, and the falling edge after it
// takes the binary write address from that gray pointer. The write side never
// stalls, because the read side takes a word every mem_clk cycle and DEPTH
// leaves room for the synchronizer delay.
module hyperram_read_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             rwds,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,

  input  logic             mem_clk,
  input  logic             read_flush,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  output logic             write_advance
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t value);
    pointer_t result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Pointers keep their configuration value and are never reset. The reader
  // resynchronizes with read_flush.
  logic [WIDTH-1:0] storage [DEPTH];
  pointer_t         write_binary = '0;
  pointer_t         write_gray = '0;
  pointer_t         read_binary = '0;
  pointer_t         read_gray = '0;
  pointer_t         write_gray_sync;
  logic             written = 1'b0;

  // Write side
  // The gray pointer is published on the rising edge that writes the word, and
  // the binary address follows it on the falling edge. A binary and a gray
  // register on the same edge once missed hold between neighbouring tiles
  // (0.83 ns of strobe skew), so no register of this side loads from another
  // on its own edge. The data and the pointer leave on the same edge, and the
  // two synchronizer stages give the data two mem_clk periods. A falling edge
  // without a write before it (the read preamble) reloads the same address.
  always_ff @(posedge rwds) begin
    written <= write_enable;
    if (write_enable) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(negedge rwds)
    write_binary <= from_gray(write_gray);

  assign write_advance = written;

  // Read side
  sync_bits #(.WIDTH(DEPTH_LOG2+1)) sync_write (.clk(mem_clk), .d(write_gray), .q(write_gray_sync));

  assign read_valid = (read_gray != write_gray_sync) && !read_flush;
  assign read_data  = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge mem_clk) begin
    if (read_flush) begin
      read_binary <= from_gray(write_gray_sync);
      read_gray   <= write_gray_sync;
    end else if (read_valid) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

endmodule
