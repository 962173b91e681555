// Frame writer of one channel. It takes line descriptors from the input line
// queue in order: an open descriptor closes the buffer being written (as partial
// when it cuts the frame) and picks a new one, an end descriptor closes the frame
// as complete (after its last line or at its frame end), a close descriptor ends
// it as partial at a loss, and a line descriptor writes its slot to every line of
// its range as back-to-back bursts. The buffer table frees a provisional frame
// that is closed as partial, and it learns of a line only after the last burst
// of that line is done. An end descriptor's first line is the offset at which
// the table places a provisional frame, passed on as the close's line.
module frame_store_writer #(
  parameter int ACTIVE_WORDS = 1280,
  parameter int BURST_WORDS = 256,
  parameter int LINE_STRIDE_WORDS = ACTIVE_WORDS,
  parameter int BUFFER_STRIDE_WORDS = 1048576,
  parameter int QUEUE_ADDRESS_WIDTH = 13
) (
  input  logic                           mem_clk,
  input  logic                           mem_rst,

  // descriptor queue
  input  logic                           descriptor_valid,
  input  logic [1:0]                     descriptor_kind,
  input  logic [QUEUE_ADDRESS_WIDTH-1:0] descriptor_slot_base,
  input  logic [9:0]                     descriptor_first_line,
  input  logic [9:0]                     descriptor_last_line,
  input  logic                           descriptor_repeated,
  input  logic                           descriptor_provisional,
  input  logic                           descriptor_cut,
  input  logic [7:0]                     descriptor_seq,
  output logic                           descriptor_pop,

  // slot read port
  output logic [QUEUE_ADDRESS_WIDTH-1:0] queue_read_address,
  input  logic [15:0]                    queue_read_data,

  // buffer table
  input  logic                           writing_valid,
  input  logic [1:0]                     writing_buffer,
  output logic                           operation_valid,
  output logic [1:0]                     operation,
  output logic [7:0]                     operation_seq,
  output logic [9:0]                     operation_line,
  output logic                           operation_provisional,
  input  logic                           operation_done,

  // scheduler
  output logic                           write_request,
  output logic [21:0]                    write_address,
  input  logic                           write_accept,
  input  logic                           write_done,

  // PHY write data
  input  logic                           wdata_request,
  output logic [15:0]                    wdata,

  output logic                           line_repeated,
  output logic                           idle
);

  localparam logic [1:0] KIND_LINE  = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  localparam logic [1:0] OPERATION_OPEN           = 2'd0;
  localparam logic [1:0] OPERATION_CLOSE_COMPLETE = 2'd1;
  localparam logic [1:0] OPERATION_CLOSE_PARTIAL  = 2'd2;
  localparam logic [1:0] OPERATION_LINE_WRITTEN   = 2'd3;

  localparam int BURSTS_PER_LINE = ACTIVE_WORDS / BURST_WORDS;
  localparam int BURST_COUNT_WIDTH = $clog2(BURSTS_PER_LINE + 1);

  // Buffers sit at power-of-two strides, so a buffer number is placed above
  // the line offset without an adder
  localparam int STRIDE_BITS = $clog2(BUFFER_STRIDE_WORDS);

  function automatic logic [21:0] line_address(input logic [1:0] buffer, input logic [9:0] line);
    logic [21:0] offset;
    offset = '0;
    for (int i = 0; i < 22; i++)
      if (LINE_STRIDE_WORDS[i])
        offset = offset + (22'(line) << i);
    return (22'(buffer) << STRIDE_BITS) | offset;
  endfunction

  typedef enum logic [2:0] {
    IDLE, CLOSE_SETUP, CLOSE, OPEN, LINE_SETUP, BURST_REQUEST, BURST_WAIT, LINE_WRITTEN
  } step_t;

  step_t                          step;
  logic                           open_after_close;
  logic                           close_partial;
  logic [QUEUE_ADDRESS_WIDTH-1:0] slot_base;
  logic [9:0]                     line;
  logic [9:0]                     last_line;
  logic [7:0]                     seq;
  logic                           repeated;
  logic                           provisional;
  logic [BURST_COUNT_WIDTH-1:0]   burst;

  assign descriptor_pop  = (step == IDLE) && descriptor_valid;
  assign write_request   = (step == BURST_REQUEST);
  assign operation_valid = (step == CLOSE) || (step == OPEN) || (step == LINE_WRITTEN);
  assign operation       = (step == OPEN) ? OPERATION_OPEN
                         : (step == LINE_WRITTEN) ? OPERATION_LINE_WRITTEN
                         : close_partial ? OPERATION_CLOSE_PARTIAL : OPERATION_CLOSE_COMPLETE;
  assign operation_seq   = seq;
  assign operation_line  = line;
  assign operation_provisional = provisional;
  assign idle            = (step == IDLE);
  assign line_repeated   = (step == LINE_WRITTEN) && operation_done && repeated;

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      step             <= IDLE;
      open_after_close <= 1'b0;
      close_partial    <= 1'b0;
      slot_base        <= '0;
      line             <= '0;
      last_line        <= '0;
      seq              <= '0;
      repeated         <= 1'b0;
      provisional      <= 1'b0;
      burst            <= '0;
      write_address    <= '0;
    end else begin
      case (step)
        IDLE: begin
          if (descriptor_valid) begin
            slot_base <= descriptor_slot_base;
            line      <= descriptor_first_line;
            last_line <= descriptor_last_line;
            repeated  <= descriptor_repeated;
            case (descriptor_kind)
              KIND_LINE: begin
                if (writing_valid)
                  step <= LINE_SETUP;
              end
              KIND_OPEN: begin
                seq              <= descriptor_seq;
                provisional      <= descriptor_provisional;
                open_after_close <= 1'b1;
                close_partial    <= descriptor_cut;
                step             <= writing_valid ? CLOSE_SETUP : OPEN;
              end
              default: begin
                open_after_close <= 1'b0;
                close_partial    <= (descriptor_kind == KIND_CLOSE);
                if (writing_valid)
                  step <= CLOSE_SETUP;
              end
            endcase
          end
        end

        // The table registers its placement sums from the close's line for a
        // cycle before the close is offered
        CLOSE_SETUP:
          step <= CLOSE;

        CLOSE: begin
          if (operation_done)
            step <= open_after_close ? OPEN : IDLE;
        end

        OPEN: begin
          if (operation_done)
            step <= IDLE;
        end

        LINE_SETUP: begin
          write_address <= line_address(writing_buffer, line);
          burst         <= '0;
          step          <= BURST_REQUEST;
        end

        BURST_REQUEST: begin
          if (write_accept)
            step <= BURST_WAIT;
        end

        BURST_WAIT: begin
          if (write_done) begin
            write_address <= write_address + 22'(BURST_WORDS);
            burst         <= burst + 1'b1;
            step          <= (burst == BURST_COUNT_WIDTH'(BURSTS_PER_LINE - 1)) ? LINE_WRITTEN : BURST_REQUEST;
          end
        end

        default: begin
          if (operation_done) begin
            if (line == last_line) begin
              step <= IDLE;
            end else begin
              line <= line + 10'd1;
              step <= LINE_SETUP;
            end
          end
        end
      endcase
    end
  end

  // Slot words for the PHY. The queue returns a word two cycles after its
  // address, so the address runs one word ahead: the word of the next request is
  // already being read, and a request moves the address on at once.
  logic [QUEUE_ADDRESS_WIDTH-1:0] next_address;
  logic [QUEUE_ADDRESS_WIDTH-1:0] following_address;

  assign following_address  = next_address + 1'b1;
  assign queue_read_address = wdata_request ? following_address : next_address;

  always_ff @(posedge mem_clk) begin
    if (mem_rst)
      next_address <= '0;
    else if (step == LINE_SETUP)
      next_address <= slot_base;
    else if (wdata_request)
      next_address <= following_address;
  end

  always_ff @(posedge mem_clk)
    wdata <= queue_read_data;

`ifndef SYNTHESIS
  always_ff @(posedge mem_clk) begin
    if (!mem_rst) begin
      assert (!(step == IDLE && descriptor_valid && descriptor_kind == KIND_LINE && !writing_valid))
        else $error("frame_store_writer: line descriptor without a writing buffer");
      assert (!(wdata_request && step != BURST_WAIT))
        else $error("frame_store_writer: write data requested outside a write burst");
    end
  end
`endif

endmodule
