// Buffer table of one channel with the claim service and the writer's buffer pick.
// The table is changed in this module only: a claim from the output domain is
// served in the cycle it arrives, and every writer operation (pick, close, line
// written) waits for a cycle without a claim, so a claim and a pick never meet.
// The writer learns that its operation was taken one cycle after the table took it.
// A pick also waits while the read engine is fetching a line from the buffer it
// would take, so that a substituted line is never overwritten under the reader.
// A frame 64 sequence numbers behind the newest one is stale: no claim matches
// it, it is never a substitute, and it is freed once nothing claims or reads it.
// A provisionally numbered frame gets its place at its close as complete, from
// the offset that the writer passes with the close, and a standing hold claim
// moves to it in that cycle. No other close moves a claim.
// A provisional frame closed as partial (cut by a frame start or a loss) is
// freed, because its lines have no place.
module frame_store_table #(
  parameter int ACTIVE_LINES = 720
) (
  input  logic             mem_clk,
  input  logic             mem_rst,

  // claim service
  input  logic             claim_valid,
  input  logic [7:0]       claim_seq,
  input  logic             claim_hold,
  output logic             grant_send,
  output logic             grant_granted,
  output logic [7:0]       grant_seq,
  output logic             grant_complete,

  // writer operations
  input  logic             operation_valid,
  input  logic [1:0]       operation,
  input  logic [7:0]       operation_seq,
  input  logic [9:0]       operation_line,
  input  logic             operation_provisional,
  output logic             operation_done,

  // read engine in flight
  input  logic             reader_deciding,
  input  logic             reader_source_valid,
  input  logic [1:0]       reader_source_buffer,

  // table contents
  output logic [2:0][1:0]  buffer_state,
  output logic [2:0][7:0]  buffer_seq,
  output logic [2:0][9:0]  buffer_first_line,
  output logic [2:0][9:0]  buffer_last_line,
  output logic [2:0][10:0] buffer_lines_written,
  output logic [2:0]       buffer_provisional,
  output logic [2:0][9:0]  buffer_line_offset,
  output logic             writing_valid,
  output logic [1:0]       writing_buffer,
  output logic             claimed_valid,
  output logic [1:0]       claimed_buffer,
  output logic             newest_valid,
  output logic [1:0]       newest_buffer,
  output logic             substitute_valid,
  output logic [1:0]       substitute_buffer,
  output logic             pick_request,
  output logic             pick,
  output logic [1:0]       pick_buffer,

  // events
  output logic             closed_complete,
  output logic             closed_provisional,
  output logic             closed_partial
);

  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_WRITING  = 2'd1;
  localparam logic [1:0] STATE_COMPLETE = 2'd2;
  localparam logic [1:0] STATE_PARTIAL  = 2'd3;

  localparam logic [1:0] OPERATION_OPEN           = 2'd0;
  localparam logic [1:0] OPERATION_CLOSE_COMPLETE = 2'd1;
  localparam logic [1:0] OPERATION_CLOSE_PARTIAL  = 2'd2;
  localparam logic [1:0] OPERATION_LINE_WRITTEN   = 2'd3;

  localparam logic [7:0] STALE_DISTANCE = 8'd64;

  // Open order: 0 for the buffer opened last, 2 for the one opened first. It
  // ranks the buffers like their sequence numbers but never wraps.
  logic [2:0][1:0] buffer_order;
  logic [2:0]      buffer_stale;
  logic            claimed_hold;

  // Pick candidate: a free or stale buffer first, else the oldest. The claimed
  // buffer and the substitute are spared, which leaves one of the three even
  // when the claimed buffer is itself the newest complete one.
  logic       candidate_found;
  logic [1:0] candidate;

  always_comb begin
    logic [2:0] best_rank;
    logic [2:0] rank;
    logic       excluded;
    candidate_found = 1'b0;
    candidate       = '0;
    best_rank       = '0;
    for (int b = 0; b < 3; b++) begin
      excluded = (substitute_valid && substitute_buffer == 2'(b))
              || (claimed_valid && claimed_buffer == 2'(b))
              || (writing_valid && writing_buffer == 2'(b));
      rank = {buffer_state[b] == STATE_FREE || buffer_stale[b], buffer_order[b]};
      if (!excluded && (!candidate_found || rank > best_rank)) begin
        candidate_found = 1'b1;
        candidate       = 2'(b);
        best_rank       = rank;
      end
    end
  end

  // The candidate is registered to keep the search out of the table update,
  // and it is searched against the registered substitute. It is used only when
  // the table did not change in the two cycles before.
  logic       pick_found;
  logic [1:0] pick_candidate;
  logic       table_change;
  logic       table_quiet;
  logic       table_settled;
  logic       release_stale;
  logic       operation_taken;

  assign table_change = claim_valid || operation_taken || release_stale;

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      pick_found     <= 1'b0;
      pick_candidate <= '0;
      table_quiet    <= 1'b0;
      table_settled  <= 1'b0;
    end else begin
      pick_found     <= candidate_found;
      pick_candidate <= candidate;
      table_quiet    <= !table_change;
      table_settled  <= table_quiet && !table_change;
    end
  end

  // Substitute source: the newest complete buffer other than the claimed one.
  // It is registered, so it can lag a table change by one cycle; the read engine
  // judges the buffer by its own state again, so a late value is still safe.
  logic       substitute_found;
  logic [1:0] substitute_candidate;

  always_comb begin
    logic [1:0] best_order;
    substitute_found     = 1'b0;
    substitute_candidate = '0;
    best_order           = '0;
    for (int b = 0; b < 3; b++) begin
      if (buffer_state[b] == STATE_COMPLETE && !buffer_stale[b] && !(claimed_valid && claimed_buffer == 2'(b))
          && (!substitute_found || buffer_order[b] < best_order)) begin
        substitute_found     = 1'b1;
        substitute_candidate = 2'(b);
        best_order           = buffer_order[b];
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      substitute_valid  <= 1'b0;
      substitute_buffer <= '0;
    end else begin
      substitute_valid  <= substitute_found;
      substitute_buffer <= substitute_candidate;
    end
  end

  // Stale release, in a cycle without a claim or a writer operation
  logic       release_found;
  logic [1:0] release_buffer;

  always_comb begin
    release_found  = 1'b0;
    release_buffer = '0;
    for (int b = 0; b < 3; b++) begin
      if (buffer_stale[b] && buffer_state[b] != STATE_FREE
          && !(claimed_valid && claimed_buffer == 2'(b))
          && !(reader_source_valid && reader_source_buffer == 2'(b))) begin
        release_found  = 1'b1;
        release_buffer = 2'(b);
      end
    end
  end

  assign release_stale = release_found && !reader_deciding && !claim_valid && !operation_valid;

  // Claim match
  logic       claim_found;
  logic [1:0] claim_buffer;

  always_comb begin
    claim_found  = 1'b0;
    claim_buffer = '0;
    if (claim_hold) begin
      claim_found  = newest_valid;
      claim_buffer = newest_buffer;
    end else begin
      for (int b = 2; b >= 0; b--) begin
        if (buffer_state[b] != STATE_FREE && !buffer_stale[b] && buffer_seq[b] == claim_seq) begin
          claim_found  = 1'b1;
          claim_buffer = 2'(b);
        end
      end
    end
  end

  // Place of a provisional frame at its close: the writer passes the line
  // offset as the close's line. The sums are registered, because the writer
  // shows that line for a cycle before it offers the close.
  logic [9:0] close_offset;
  logic [9:0] close_first_line;
  logic [9:0] close_last_line;

  always_ff @(posedge mem_clk) begin
    close_offset     <= operation_line;
    close_first_line <= buffer_first_line[writing_buffer] + operation_line;
    close_last_line  <= buffer_last_line[writing_buffer] + operation_line;
  end

  // Writer operation gate. The done flag is registered to keep the claim and
  // pick decision out of the writer's own step logic. The writer still shows
  // the taken operation while the flag is high, so no operation is taken then.
  logic reader_blocks_pick;

  assign reader_blocks_pick = reader_deciding || (reader_source_valid && reader_source_buffer == pick_candidate);
  assign pick_request       = operation_valid && operation == OPERATION_OPEN;
  assign pick               = pick_request && !operation_done && !claim_valid && table_settled && pick_found
                              && !reader_blocks_pick;
  assign pick_buffer        = pick_candidate;
  assign operation_taken    = operation_valid && !operation_done && !claim_valid
                              && (operation != OPERATION_OPEN || pick);

  always_ff @(posedge mem_clk) begin
    if (mem_rst)
      operation_done <= 1'b0;
    else
      operation_done <= operation_taken;
  end

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      for (int b = 0; b < 3; b++) begin
        buffer_state[b]         <= STATE_FREE;
        buffer_seq[b]           <= '0;
        buffer_first_line[b]    <= '0;
        buffer_last_line[b]     <= '0;
        buffer_lines_written[b] <= '0;
        buffer_provisional[b]   <= 1'b0;
        buffer_line_offset[b]   <= '0;
        buffer_order[b]         <= 2'(2 - b);
      end
      buffer_stale    <= '0;
      writing_valid   <= 1'b0;
      writing_buffer  <= '0;
      claimed_valid   <= 1'b0;
      claimed_buffer  <= '0;
      claimed_hold    <= 1'b0;
      newest_valid    <= 1'b0;
      newest_buffer   <= '0;
      grant_send      <= 1'b0;
      grant_granted   <= 1'b0;
      grant_seq       <= '0;
      grant_complete  <= 1'b0;
      closed_complete    <= 1'b0;
      closed_provisional <= 1'b0;
      closed_partial     <= 1'b0;
    end else begin
      grant_send         <= 1'b0;
      closed_complete    <= 1'b0;
      closed_provisional <= 1'b0;
      closed_partial     <= 1'b0;

      // Claim service
      if (claim_valid) begin
        grant_send    <= 1'b1;
        // A claim by number that is granted holds that number already
        grant_granted  <= claim_found;
        grant_seq      <= claim_hold ? buffer_seq[newest_buffer] : claim_seq;
        grant_complete <= claim_found && (buffer_state[claim_buffer] == STATE_COMPLETE);
        if (claim_found) begin
          claimed_valid  <= 1'b1;
          claimed_buffer <= claim_buffer;
          claimed_hold   <= claim_hold;
        end
      end

      if (release_stale)
        buffer_state[release_buffer] <= STATE_FREE;

      // Writer operations
      if (operation_taken) begin
        case (operation)
          OPERATION_OPEN: begin
            for (int b = 0; b < 3; b++) begin
              if (buffer_order[b] < buffer_order[pick_candidate])
                buffer_order[b] <= buffer_order[b] + 2'd1;

              // Sequence numbers advance by one per open, so a frame turns
              // stale exactly here and stays so while its number wraps
              if (2'(b) != pick_candidate && buffer_state[b] != STATE_FREE
                  && 8'(operation_seq - buffer_seq[b]) >= STALE_DISTANCE) begin
                buffer_stale[b] <= 1'b1;
                if (newest_valid && newest_buffer == 2'(b))
                  newest_valid <= 1'b0;
              end
            end
            buffer_order[pick_candidate]         <= 2'd0;
            buffer_stale[pick_candidate]         <= 1'b0;
            buffer_state[pick_candidate]         <= STATE_WRITING;
            buffer_seq[pick_candidate]           <= operation_seq;
            buffer_lines_written[pick_candidate] <= '0;
            buffer_provisional[pick_candidate]   <= operation_provisional;
            buffer_line_offset[pick_candidate]   <= '0;
            writing_valid                        <= 1'b1;
            writing_buffer                       <= pick_candidate;
          end
          OPERATION_CLOSE_COMPLETE, OPERATION_CLOSE_PARTIAL: begin
            // A frame without a written line holds nothing and is freed
            writing_valid <= 1'b0;
            if (buffer_lines_written[writing_buffer] == '0
                || (buffer_provisional[writing_buffer] && operation == OPERATION_CLOSE_PARTIAL)) begin
              buffer_state[writing_buffer]       <= STATE_FREE;
              buffer_provisional[writing_buffer] <= 1'b0;
            end else if (operation == OPERATION_CLOSE_COMPLETE) begin
              buffer_state[writing_buffer] <= STATE_COMPLETE;
              newest_valid                 <= 1'b1;
              newest_buffer                <= writing_buffer;
              closed_complete              <= 1'b1;
              if (buffer_provisional[writing_buffer]) begin
                closed_provisional                 <= 1'b1;
                buffer_provisional[writing_buffer] <= 1'b0;
                buffer_first_line[writing_buffer]  <= close_first_line;
                buffer_last_line[writing_buffer]   <= close_last_line;
                buffer_line_offset[writing_buffer] <= close_offset;
                if (claimed_hold)
                  claimed_buffer <= writing_buffer;
              end
            end else begin
              buffer_state[writing_buffer] <= STATE_PARTIAL;
              closed_partial               <= 1'b1;
            end
          end
          default: begin
            if (buffer_lines_written[writing_buffer] == '0)
              buffer_first_line[writing_buffer] <= operation_line;
            buffer_last_line[writing_buffer]     <= operation_line;
            buffer_lines_written[writing_buffer] <= buffer_lines_written[writing_buffer] + 11'd1;
          end
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // Ownership checks
  always_ff @(posedge mem_clk) begin
    if (!mem_rst) begin
      assert (!(pick && claimed_valid && pick_candidate == claimed_buffer))
        else $error("frame_store_table: writer picked the claimed buffer %0d", pick_candidate);
      assert (!(pick && claim_valid))
        else $error("frame_store_table: claim service and pick in one cycle");
      assert (!(pick && newest_valid && pick_candidate == newest_buffer))
        else $error("frame_store_table: writer picked the newest complete buffer %0d", pick_candidate);
      assert (!(pick && substitute_valid && pick_candidate == substitute_buffer))
        else $error("frame_store_table: writer picked the substitute buffer %0d", pick_candidate);
      assert (!(claim_valid && claim_found && buffer_stale[claim_buffer]))
        else $error("frame_store_table: claim granted the stale buffer %0d", claim_buffer);
      assert (!(pick && pick_candidate != candidate))
        else $error("frame_store_table: registered pick candidate is stale");
      assert (!(pick_request && table_settled && !pick_found))
        else $error("frame_store_table: no buffer to pick");
      assert (!(operation_taken && operation == OPERATION_CLOSE_COMPLETE && buffer_provisional[writing_buffer]
                && buffer_lines_written[writing_buffer] != '0
                && (close_offset != operation_line
                    || close_first_line != buffer_first_line[writing_buffer] + operation_line
                    || close_last_line != buffer_last_line[writing_buffer] + operation_line
                    || 11'(buffer_last_line[writing_buffer]) + 11'(operation_line) >= 11'(ACTIVE_LINES))))
        else $error("frame_store_table: provisional close from a stale or oversized offset");
      assert (!(operation_done && !operation_valid))
        else $error("frame_store_table: operation done without an operation");
      assert (!(operation_valid && operation != OPERATION_OPEN && !writing_valid && !operation_done))
        else $error("frame_store_table: operation without a writing buffer");
      assert (!(operation_taken && operation == OPERATION_LINE_WRITTEN
                && buffer_lines_written[writing_buffer] != '0
                && operation_line <= buffer_last_line[writing_buffer]))
        else $error("frame_store_table: line %0d written out of order", operation_line);
    end
  end
`endif

endmodule
