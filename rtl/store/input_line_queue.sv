// Input line queue of one channel. Camera lines are stored in four line slots of
// block RAM, and every stored or repeated line is handed to the writer as a line
// descriptor. A line that is missing or incomplete inside a frame is replaced by
// handing the slot of the previous good line again, so no data is ever copied.
// The same descriptor queue carries the frame open, frame close and loss close
// events, so the writer sees them in camera order, and a slot is freed when the
// writer pops the first descriptor that follows every use of it. A frame is
// closed as complete once its last line is handed or its frame end is seen.
// A frame start without a line start marks the next frame as provisionally
// numbered: it is announced at its close, whose descriptor carries the place
// of its lines from the core's line count.
// A frame start that finds a provisional frame still open cuts it: the writer
// closes it as partial, the buffer table frees it, and its unannounced sequence
// number passes on to the next frame. Any other frame open at a frame start (a
// raster restart) closes as a short frame.
module input_line_queue #(
  parameter int ACTIVE_WORDS = 1280,
  parameter int ACTIVE_LINES = 720,
  parameter int DESCRIPTOR_DEPTH_LOG2 = 4,
  parameter int ADDRESS_WIDTH = $clog2(4 * ACTIVE_WORDS)
) (
  input  logic                     mem_clk,
  input  logic                     mem_rst,

  // camera core
  input  logic                     line_start,
  input  logic [9:0]               line_number,
  input  logic [9:0]               line_before,
  input  logic                     line_in_range,
  input  logic                     frame_start,
  input  logic                     sample_valid,
  input  logic [15:0]              sample,
  input  logic                     line_end,
  input  logic                     line_complete,
  input  logic                     frame_end,
  input  logic [10:0]              frame_lines,
  input  logic                     lost,

  // frame events
  output logic                     frame_announced,
  output logic [7:0]               announced_seq,
  output logic [9:0]               frame_event_line,
  output logic                     announced_complete_valid,
  output logic [7:0]               announced_complete_seq,
  output logic                     provisional_announced,

  // descriptor queue to the writer
  output logic                     descriptor_valid,
  output logic [1:0]               descriptor_kind,
  output logic [ADDRESS_WIDTH-1:0] descriptor_slot_base,
  output logic [9:0]               descriptor_first_line,
  output logic [9:0]               descriptor_last_line,
  output logic                     descriptor_repeated,
  output logic                     descriptor_provisional,
  output logic                     descriptor_cut,
  output logic [7:0]               descriptor_seq,
  input  logic                     descriptor_pop,

  // slot read port, data two cycles after the address
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [15:0]              read_data,

  // counters and state
  output logic [31:0]              dropped_lines,
  output logic [2:0]               occupancy,
  output logic                     overrun,
  output logic                     descriptor_empty
);

  localparam logic [1:0] KIND_LINE  = 2'd0;
  localparam logic [1:0] KIND_OPEN  = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  localparam logic [7:0] STALE_DISTANCE = 8'd64;

  localparam int SLOTS = 4;
  localparam int DEPTH = 1 << DESCRIPTOR_DEPTH_LOG2;

  // A new line needs room for itself, a repeat, a close and one entry in flight
  localparam int ACCEPT_LIMIT = DEPTH - 4;

  function automatic logic [ADDRESS_WIDTH-1:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0:    return '0;
      2'd1:    return ADDRESS_WIDTH'(ACTIVE_WORDS);
      2'd2:    return ADDRESS_WIDTH'(2 * ACTIVE_WORDS);
      default: return ADDRESS_WIDTH'(3 * ACTIVE_WORDS);
    endcase
  endfunction

  // One past the last word of a slot; the top slot wraps to zero when the four
  // slots fill the address space exactly
  function automatic logic [ADDRESS_WIDTH-1:0] slot_limit(input logic [1:0] slot);
    case (slot)
      2'd0:    return ADDRESS_WIDTH'(ACTIVE_WORDS);
      2'd1:    return ADDRESS_WIDTH'(2 * ACTIVE_WORDS);
      2'd2:    return ADDRESS_WIDTH'(3 * ACTIVE_WORDS);
      default: return ADDRESS_WIDTH'(4 * ACTIVE_WORDS);
    endcase
  endfunction

  // Line slots in banks of at most 1024 words, one DP16KD each. Every bank
  // output is registered before the bank select because the block RAM output is
  // too slow to pass a multiplexer within one mem_clk cycle.
  localparam int TOTAL_WORDS = SLOTS * ACTIVE_WORDS;
  localparam int BANK_WORDS = (TOTAL_WORDS < 1024) ? TOTAL_WORDS : 1024;
  localparam int BANKS = (TOTAL_WORDS + BANK_WORDS - 1) / BANK_WORDS;
  localparam int OFFSET_WIDTH = $clog2(BANK_WORDS);
  localparam int BANK_WIDTH = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [ADDRESS_WIDTH-1:0] store_address;
  logic                     store_enable;
  logic [BANK_WIDTH-1:0]    read_bank;
  logic [BANK_WIDTH-1:0]    read_bank_first;
  logic [BANK_WIDTH-1:0]    read_bank_second;
  logic [BANKS-1:0][15:0]   bank_stage;

  if (BANKS > 1) begin : split_address
    assign read_bank  = BANK_WIDTH'(read_address >> OFFSET_WIDTH);
  end else begin : single_bank
    assign read_bank  = '0;
  end

  // Write stage
  // The block RAMs sit far from the line logic, so the write is registered once
  // before them. A slot is read only after its line descriptor has passed the
  // descriptor FIFO, several cycles after its last word is written.
  logic                     write_valid;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [15:0]              write_word;
  logic [BANK_WIDTH-1:0]    write_bank;

  always_ff @(posedge mem_clk) begin
    write_valid   <= !mem_rst && store_enable;
    write_address <= store_address;
    write_word    <= sample;
  end

  if (BANKS > 1) begin : split_write
    assign write_bank = BANK_WIDTH'(write_address >> OFFSET_WIDTH);
  end else begin : single_write
    assign write_bank = '0;
  end

  for (genvar k = 0; k < BANKS; k++) begin : bank
    // A read never needs a word written in the same cycle (the filling slot is
    // never read), so the collision bypass that Yosys would add is left out
    (* no_rw_check *) logic [15:0] storage [BANK_WORDS];
    logic [15:0] data;

    always_ff @(posedge mem_clk) begin
      if (write_valid && write_bank == BANK_WIDTH'(k))
        storage[write_address[OFFSET_WIDTH-1:0]] <= write_word;
    end

    always_ff @(posedge mem_clk)
      data <= storage[read_address[OFFSET_WIDTH-1:0]];

    always_ff @(posedge mem_clk)
      bank_stage[k] <= data;
  end

  always_ff @(posedge mem_clk) begin
    read_bank_first  <= read_bank;
    read_bank_second <= read_bank_first;
  end

  assign read_data = bank_stage[read_bank_second];

  // Descriptor FIFO in LUT RAM, written one cycle after the event
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] slot;
    logic [9:0] first_line;
    logic [9:0] last_line;
    logic       repeated;
    logic       provisional;
    logic       cut;
    logic [7:0] seq;
    logic       release_valid;
    logic [1:0] release_slot;
  } descriptor_t;

  descriptor_t                      fifo [DEPTH];
  logic [DESCRIPTOR_DEPTH_LOG2-1:0] fifo_write_pointer;
  logic [DESCRIPTOR_DEPTH_LOG2-1:0] fifo_read_pointer;
  logic [DESCRIPTOR_DEPTH_LOG2:0]   fifo_count;
  descriptor_t                      head;
  descriptor_t                      push_entry;
  descriptor_t                      pending_entry;
  logic                             push;
  logic                             pending;
  logic                             fifo_full;
  logic                             pop;

  assign head      = fifo[fifo_read_pointer];
  assign pop       = descriptor_pop && (fifo_count != 0);
  assign fifo_full = (fifo_count == (DESCRIPTOR_DEPTH_LOG2+1)'(DEPTH));

  always_ff @(posedge mem_clk) begin
    if (pending && !fifo_full)
      fifo[fifo_write_pointer] <= pending_entry;
  end

  always_ff @(posedge mem_clk) begin
    pending_entry <= push_entry;
    if (mem_rst) begin
      pending            <= 1'b0;
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      pending <= push;
      if (pending && !fifo_full)
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      if (pop)
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      if ((pending && !fifo_full) && !pop)
        fifo_count <= fifo_count + 1'b1;
      else if (!(pending && !fifo_full) && pop)
        fifo_count <= fifo_count - 1'b1;
    end
  end

  assign descriptor_valid       = (fifo_count != 0);
  assign descriptor_empty       = (fifo_count == 0) && !pending;
  assign descriptor_kind        = head.kind;
  assign descriptor_slot_base   = slot_base(head.slot);
  assign descriptor_first_line  = head.first_line;
  assign descriptor_last_line   = head.last_line;
  assign descriptor_repeated    = head.repeated;
  assign descriptor_provisional = head.provisional;
  assign descriptor_cut         = head.cut;
  assign descriptor_seq         = head.seq;

  // Line and frame state
  logic [SLOTS-1:0]      slot_busy;
  logic                  filling;
  logic [1:0]            filling_slot;
  logic [9:0]            filling_line;
  logic [ADDRESS_WIDTH-1:0] store_limit;
  logic                  in_frame;
  logic                  frame_has_lines;
  logic                  frame_ended;
  logic                  close_due;
  logic                  previous_valid;
  logic [1:0]            previous_slot;
  logic [9:0]            last_handed;
  logic [9:0]            next_line;
  logic                  seen_valid;
  logic [9:0]            last_seen;
  logic                  provisional_armed;
  logic                  frame_provisional;
  logic                  provisional_unannounced;
  logic [7:0]            frame_seq;
  logic [7:0]            opening_seq;
  logic [9:0]            tail_offset;
  logic                  use_core_count;
  logic [9:0]            core_offset;
  logic [9:0]            seen_offset;
  logic                  tail_complete;
  logic                  last_complete;

  // Free slot search
  logic       free_found;
  logic [1:0] free_slot;

  always_comb begin
    free_found = 1'b0;
    free_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_found = 1'b1;
        free_slot  = 2'(s);
      end
    end
  end

  // Event decode. Lines handed in a frame only ascend, so a gap exists exactly
  // when the line before a new one is not the last handed. line_in_range
  // (number known and below ACTIVE_LINES) and line_before (line_number - 1)
  // come registered beside line_number, so no carry chain of the incoming
  // number sits in front of the frame decisions.
  logic opening;
  logic in_order;
  logic storable;
  logic accept;
  logic gap_repeat;
  logic finish_line;
  logic hand_line;
  logic incomplete_repeat;
  logic tail_repeat;
  logic closing;
  logic close_at_end;
  logic frame_close;
  logic open_provisional;
  logic provisional_close;
  logic cut;

  assign opening       = !lost && line_start && (frame_start || (!in_frame && line_in_range));
  assign in_order      = opening || !seen_valid || (line_number > last_seen);
  assign storable      = !lost && line_start && line_in_range && (opening || in_frame) && in_order;
  assign accept        = storable && free_found && (fifo_count <= (DESCRIPTOR_DEPTH_LOG2+1)'(ACCEPT_LIMIT));
  assign next_line     = last_handed + 10'd1;
  assign gap_repeat    = storable && !opening && previous_valid && (line_before != last_handed);
  assign finish_line   = !lost && line_end && filling;
  assign hand_line     = finish_line && line_complete;
  assign incomplete_repeat = finish_line && !line_complete && in_frame && previous_valid;
  assign tail_repeat   = !lost && frame_end && in_frame && previous_valid && seen_valid
                         && (last_seen != last_handed) && !finish_line;
  assign closing       = lost && in_frame;
  assign overrun       = storable && !accept;
  assign open_provisional = provisional_armed && !frame_start;

  // A provisional frame is cut by any frame start before its close as complete,
  // and its buffer is freed. A frame cut by a raster restart closes as a short
  // frame instead, so that it can still be claimed as the newest complete frame.
  assign cut           = opening && in_frame && frame_provisional;

  // A provisional frame that was never announced leaves its number to the next
  // frame, so the numbers that the aligner sees stay consecutive
  assign opening_seq   = provisional_unannounced ? frame_seq : frame_seq + 8'd1;
  assign announced_seq = provisional_unannounced ? frame_seq - 8'd1 : frame_seq;

  // A frame closes after the descriptor of its last line, or at its frame end
  // after any tail repeat, in the first cycle without a line start or another
  // descriptor. Opening and gap repeats need a line start, so they are left
  // out of the test, which keeps the line-number compares off the close and
  // off the synchronous clears that it drives.
  assign close_at_end  = !lost && in_frame
                         && (frame_end || ((hand_line || incomplete_repeat) && last_seen == 10'(ACTIVE_LINES - 1)));
  assign frame_close   = close_due && in_frame && !line_start
                         && !(closing || hand_line || incomplete_repeat || tail_repeat);
  assign provisional_close = frame_close && frame_provisional && frame_has_lines;

  // Place of a provisional frame: the lines that the core counted end at line
  // ACTIVE_LINES - 1, whether or not the last of them was written. A close at
  // line ACTIVE_LINES - 1 needs no offset. The close descriptor carries the
  // offset in its first line field. When the last line seen ended incomplete,
  // its ending EAV may be lost together with the SAV of the first blanking
  // line, and the core then counts that blanking line as active, so the count
  // ends with the last line seen instead.
  // Both candidate offsets are formed side by side and chosen last, which keeps
  // the compares and subtracts off one carry chain after another.
  assign last_complete = hand_line || (tail_complete && !incomplete_repeat && !tail_repeat);
  assign use_core_count = frame_end && last_complete && frame_lines > 11'(last_seen);
  assign core_offset = (frame_lines >= 11'(ACTIVE_LINES)) ? '0 : 10'(11'(ACTIVE_LINES) - frame_lines);
  assign seen_offset = (last_seen >= 10'(ACTIVE_LINES - 1)) ? '0 : 10'(ACTIVE_LINES - 1) - last_seen;

  // Descriptor to push, at most one per cycle. A line is handed only while it
  // is the last one seen, so last_seen also stands for the filling line here.
  always_comb begin
    push                     = closing || opening || hand_line || gap_repeat || incomplete_repeat || tail_repeat
                               || frame_close;
    push_entry.kind          = closing ? (((frame_ended || close_due) && !frame_provisional) ? KIND_END : KIND_CLOSE)
                             : opening ? KIND_OPEN : frame_close ? KIND_END : KIND_LINE;
    push_entry.slot          = hand_line ? filling_slot : previous_slot;
    push_entry.first_line    = frame_close ? tail_offset : hand_line ? last_seen : next_line;
    push_entry.last_line     = gap_repeat ? line_before : last_seen;
    push_entry.repeated      = !hand_line;
    push_entry.provisional   = opening && open_provisional;
    push_entry.cut           = cut;
    push_entry.seq           = opening_seq;
    push_entry.release_valid = previous_valid && (closing || opening || hand_line || frame_close);
    push_entry.release_slot  = previous_slot;
  end

  // Slot ownership
  logic [SLOTS-1:0] allocate_mask;
  logic [SLOTS-1:0] discard_mask;
  logic [SLOTS-1:0] release_mask;

  always_comb begin
    allocate_mask = '0;
    discard_mask  = '0;
    release_mask  = '0;
    if (accept)
      allocate_mask[free_slot] = 1'b1;
    // A line still filling is abandoned by loss, by a new line start, by an
    // incomplete end or by the close of its frame
    if (filling && (lost || line_start || (line_end && !line_complete) || frame_close))
      discard_mask[filling_slot] = 1'b1;
    if (pop && head.release_valid)
      release_mask[head.release_slot] = 1'b1;
  end

  always_comb begin
    occupancy = '0;
    for (int s = 0; s < SLOTS; s++)
      occupancy = occupancy + 3'(slot_busy[s]);
  end

  // Sample store
  assign store_enable = filling && !lost && sample_valid && (store_address != store_limit);

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      slot_busy                <= '0;
      filling                  <= 1'b0;
      filling_slot             <= '0;
      filling_line             <= '0;
      store_limit              <= '0;
      store_address            <= '0;
      in_frame                 <= 1'b0;
      frame_has_lines          <= 1'b0;
      frame_ended              <= 1'b0;
      close_due                <= 1'b0;
      previous_valid           <= 1'b0;
      previous_slot            <= '0;
      last_handed              <= '0;
      seen_valid               <= 1'b0;
      last_seen                <= '0;
      provisional_armed        <= 1'b0;
      frame_provisional        <= 1'b0;
      provisional_unannounced  <= 1'b0;
      tail_offset              <= '0;
      tail_complete            <= 1'b0;
      frame_announced          <= 1'b0;
      provisional_announced    <= 1'b0;
      frame_seq                <= '0;
      frame_event_line         <= '0;
      announced_complete_valid <= 1'b0;
      announced_complete_seq   <= '0;
      dropped_lines            <= '0;
    end else begin
      slot_busy       <= (slot_busy & ~discard_mask & ~release_mask) | allocate_mask;
      frame_announced       <= (opening && !open_provisional) || provisional_close;
      provisional_announced <= provisional_close;
      if (provisional_close) begin
        frame_event_line        <= 10'(ACTIVE_LINES);
        provisional_unannounced <= 1'b0;
      end

      if (close_at_end && !close_due)
        tail_offset <= use_core_count ? core_offset : seen_offset;
      tail_complete <= last_complete;

      // Provisional numbering, from the marker to the next line that opens
      if (lost || opening)
        provisional_armed <= 1'b0;
      else if (frame_start && !line_start)
        provisional_armed <= 1'b1;

      if (store_enable)
        store_address <= store_address + 1'b1;

      // Loss closes the open frame, as complete when its frame end was seen,
      // and frees a provisional frame
      if (closing && (frame_ended || close_due) && !frame_provisional && frame_has_lines) begin
        announced_complete_valid <= 1'b1;
        announced_complete_seq   <= frame_seq;
      end
      if (lost) begin
        frame_ended     <= 1'b0;
        filling         <= 1'b0;
        in_frame        <= 1'b0;
        frame_has_lines <= 1'b0;
        previous_valid  <= 1'b0;
        seen_valid      <= 1'b0;
      end

      // Line start
      if (!lost && line_start) begin
        filling <= accept;
        if (opening) begin
          // A complete frame 64 frames behind the new one is stale in the
          // buffer table and is no longer announced
          if (in_frame && frame_has_lines && !cut) begin
            announced_complete_valid <= 1'b1;
            announced_complete_seq   <= frame_seq;
          end else if (8'(opening_seq - announced_complete_seq) >= STALE_DISTANCE) begin
            announced_complete_valid <= 1'b0;
          end
          frame_seq               <= opening_seq;
          frame_event_line        <= line_number;
          frame_provisional       <= open_provisional;
          provisional_unannounced <= open_provisional;
          frame_ended             <= 1'b0;
          in_frame                <= 1'b1;
          frame_has_lines         <= 1'b0;
          previous_valid          <= 1'b0;
          seen_valid              <= 1'b0;
        end
        if (storable) begin
          seen_valid <= 1'b1;
          last_seen  <= line_number;
        end
        if (gap_repeat)
          last_handed <= line_before;
        // The slot registers load at every line start and matter only while filling, which
        // keeps the line-number compares behind accept off the store address path
        filling_slot  <= free_slot;
        filling_line  <= line_number;
        store_address <= slot_base(free_slot);
        store_limit   <= slot_limit(free_slot);
        if (!accept)
          dropped_lines <= dropped_lines + 32'd1;
      end

      // Line end
      if (hand_line) begin
        previous_valid  <= 1'b1;
        previous_slot   <= filling_slot;
        last_handed     <= last_seen;
        frame_has_lines <= 1'b1;
      end
      if (finish_line)
        filling <= 1'b0;

      if (!lost && frame_end && in_frame)
        frame_ended <= 1'b1;

      // An incomplete line hands the previous line at its end, and the frame
      // end does so for a last line that never ended
      if (incomplete_repeat || tail_repeat)
        last_handed <= last_seen;

      // Frame close, which also releases the previous slot
      if (lost || opening || frame_close)
        close_due <= 1'b0;
      else if (close_at_end)
        close_due <= 1'b1;
      if (frame_close) begin
        in_frame       <= 1'b0;
        filling        <= 1'b0;
        previous_valid <= 1'b0;
        if (frame_has_lines) begin
          announced_complete_valid <= 1'b1;
          announced_complete_seq   <= frame_seq;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Queue checks
  always_ff @(posedge mem_clk) begin
    if (!mem_rst) begin
      assert (occupancy <= 3'd4)
        else $error("input_line_queue: occupancy %0d above four slots", occupancy);
      assert (!overrun)
        else $error("input_line_queue: overrun, line %0d found no free slot", line_number);
      assert (!(pending && fifo_full))
        else $error("input_line_queue: descriptor queue overflow");
      assert (!(hand_line && last_seen != filling_line))
        else $error("input_line_queue: handed line %0d is not the last seen %0d", filling_line, last_seen);
      assert (!(previous_valid && last_seen < last_handed))
        else $error("input_line_queue: last handed line %0d beyond last seen %0d", last_handed, last_seen);
      assert (!(line_start && line_end))
        else $error("input_line_queue: line start and line end in one cycle");
      assert (int'(closing) + int'(opening) + int'(gap_repeat || incomplete_repeat || tail_repeat) + int'(hand_line)
              + int'(frame_close) <= 1)
        else $error("input_line_queue: two descriptors in one cycle");
      assert (!(previous_valid && !in_frame))
        else $error("input_line_queue: slot %0d held outside a frame", previous_slot);
    end
  end
`endif

endmodule
