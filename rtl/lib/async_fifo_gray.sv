// Dual-clock FIFO in LUT RAM with gray-coded pointers
module async_fifo_gray #(
  parameter int WIDTH = 16,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WRITE_ON_FALLING_EDGE = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_hold,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Pointers are never reset. A side in reset holds its pointer (write_hold,
  // read_hold) and the reader drops stale words by taking the writer's
  // pointer (read_flush), so a one-sided reset cannot invent or lose words.
  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_binary = '0;
  logic [DEPTH_LOG2:0] write_gray = '0;
  logic [DEPTH_LOG2:0] read_binary = '0;
  logic [DEPTH_LOG2:0] read_gray = '0;
  logic [DEPTH_LOG2:0] write_gray_sync;
  logic [DEPTH_LOG2:0] write_binary_sync;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  sync_bits #(.WIDTH(DEPTH_LOG2+1)) sync_write (.clk(read_clk), .d(write_gray), .q(write_gray_sync));

  // Write side
  // On a fabric-routed write clock the FIFO has no full flag. The flag would
  // close a same-edge loop from the write pointer back into itself and the
  // pending write, and the skew of a fabric clock between neighbouring tiles
  // can exceed the hold margin of such a hop. Its reader must therefore take
  // words faster than they come, which the simulation asserts.
  wire push;

  if (WRITE_ON_FALLING_EDGE) begin : fabric_write_side
    assign full = 1'b0;
    assign push = write_enable && !write_hold;
  end else begin : clock_write_side
    logic [DEPTH_LOG2:0] read_gray_sync;

    sync_bits #(.WIDTH(DEPTH_LOG2+1)) sync_read (.clk(write_clk), .d(read_gray), .q(read_gray_sync));

    assign full = (write_gray == {~read_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_sync[DEPTH_LOG2-2:0]});
    assign push = write_enable && !full && !write_hold;
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  // On a fabric-routed write clock the LUT RAM's write clock and the pointer
  // flops see different clock delays, enough to break hold on the write
  // address and data. WRITE_ON_FALLING_EDGE writes the storage half a period
  // after the pointer step, into the slot just behind the stepped pointer and
  // with the data word that the write side presents after the step; the words
  // keep their order. Address, enable and data all come from rising-edge
  // flops, so no slot register sits on the same edge as the pointer. The
  // reader cannot reach the slot before the write, because the pointer needs
  // two read-clock edges to cross and the write lands half a write period later.
  if (WRITE_ON_FALLING_EDGE) begin : falling_write
    logic write_pending = 1'b0;

    always_ff @(posedge write_clk)
      write_pending <= push;

    always_ff @(negedge write_clk) begin
      if (write_pending)
        storage[write_binary[DEPTH_LOG2-1:0] - 1'b1] <= write_data;
    end
  end else begin : rising_write
    always_ff @(posedge write_clk) begin
      if (push)
        storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // Read side
  assign write_binary_sync = from_gray(write_gray_sync);
  assign empty = (read_gray == write_gray_sync);
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_binary <= write_binary_sync;
      read_gray   <= write_gray_sync;
    end else if (read_enable && !empty && !read_hold) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

`ifndef SYNTHESIS
  // Without a full flag the writer must never come near the reader
  wire [DEPTH_LOG2:0] words_waiting = write_binary_sync - read_binary;

  always_ff @(posedge read_clk) begin
    if (WRITE_ON_FALLING_EDGE && !read_flush)
      assert (words_waiting <= (DEPTH_LOG2+1)'(DEPTH / 2))
        else $error("async_fifo_gray: %0d words waiting, the reader is too slow", words_waiting);
  end
`endif

endmodule
