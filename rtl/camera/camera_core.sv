// Camera stream decoder of one channel in the memory domain.
// Words from the capture FIFO are realigned to the byte phase of the timing
// codes, the codes are checked and corrected, and lines are numbered from the
// line-number words or counted from a seen frame start. An active line whose
// SAV does not come is declared missing in its own time slot. A stopped
// heartbeat or a soft reset declares loss and holds the pin side in reset, and
// every camera frame leaves one record for the timing log.
module camera_core #(
  parameter int ACTIVE_WORDS = 1280,
  parameter int ACTIVE_LINES = 720,
  parameter int FIRST_ACTIVE_LN = 26,
  parameter int LOSS_TIMEOUT = 256
) (
  input  logic        mem_clk,
  input  logic        mem_rst,
  input  logic        mem_rst_early,
  input  logic [31:0] mem_time,
  input  logic        ln_enable,
  input  logic        soft_reset,

  // Pin side
  input  logic        heartbeat,
  output logic        capture_reset,
  output logic        capture_read,
  input  logic [15:0] capture_data,
  input  logic        capture_empty,

  // Line stream
  output logic        line_start,
  output logic [9:0]  line_number,
  output logic        line_number_known,
  output logic        frame_start,
  output logic        sample_valid,
  output logic [15:0] sample,
  output logic        line_end,
  output logic        line_complete,
  output logic        frame_end,
  output logic [10:0] frame_lines,
  output logic        lost,
  output logic [15:0] line_period,

  // Counters
  output logic [31:0] frame_count,
  output logic [31:0] line_count,
  output logic [31:0] code_error_count,
  output logic [31:0] code_correction_count,
  output logic [31:0] crc_error_count,
  output logic [31:0] short_frame_count,
  output logic [31:0] long_frame_count,
  output logic [31:0] loss_count,
  output logic [7:0]  event_pulses,
  output logic [10:0] last_frame_lines,
  output logic [11:0] last_line_samples,

  // Timing log record
  output logic        log_write,
  output logic [71:0] log_record
);

  localparam int REJOIN_TOGGLES = 64;
  localparam int IDLE_BITS = $clog2(LOSS_TIMEOUT + 2);

  // Frame record error bits
  localparam int ERROR_PARTIAL     = 0;
  localparam int ERROR_LOSS        = 1;
  localparam int ERROR_SHORT       = 2;
  localparam int ERROR_LONG        = 3;
  localparam int ERROR_CODE        = 4;
  localparam int ERROR_CORRECTED   = 5;
  localparam int ERROR_CRC         = 6;
  localparam int ERROR_INCOMPLETE  = 7;
  localparam int ERROR_JUMP        = 8;
  localparam int ERROR_LN_FORMAT   = 9;
  localparam int ERROR_REALIGNED   = 10;
  localparam int ERROR_ORDER       = 11;
  localparam int ERROR_UNNUMBERED  = 12;

  // Loss detection and pin-side reset
  logic       heartbeat_sync;
  logic       heartbeat_last;
  logic       heartbeat_toggle;
  logic [IDLE_BITS-1:0] idle_count;
  logic       stopped;
  logic [6:0] toggle_count;
  // holding leaves as capture_reset and is the asynchronous reset of the
  // pin-side synchronizer by design, while it also gates this domain
  // verilator lint_off SYNCASYNCNET
  logic       holding;
  // verilator lint_on SYNCASYNCNET
  logic       holding_next;
  logic       loss_event;

  sync_bits #(.WIDTH(1)) u_heartbeat_sync (.clk(mem_clk), .d(heartbeat), .q(heartbeat_sync));

  assign heartbeat_toggle = (heartbeat_sync != heartbeat_last);
  assign stopped = (idle_count > IDLE_BITS'(LOSS_TIMEOUT));

  // A soft reset (CH_RESET, ENABLE = 0 or the power-up wait) is a loss like a
  // stopped clock. It is counted once as lost rises, and the release waits 64
  // toggles after every cause has cleared. A memory reset sets lost without
  // counting a loss.
  assign loss_event = !mem_rst && (stopped || soft_reset) && !lost;

  always_ff @(posedge mem_clk) begin
    heartbeat_last <= heartbeat_sync;
    if (mem_rst || heartbeat_toggle)
      idle_count <= '0;
    else if (!stopped)
      idle_count <= idle_count + 1'b1;
  end

  assign holding_next = mem_rst || stopped || soft_reset
                        || (holding && !(heartbeat_toggle && toggle_count == 7'(REJOIN_TOGGLES - 1)));

  always_ff @(posedge mem_clk) begin
    holding <= holding_next;
    if (mem_rst || stopped || soft_reset)
      toggle_count <= '0;
    else if (holding && heartbeat_toggle)
      toggle_count <= toggle_count + 1'b1;

    if (mem_rst || stopped || soft_reset)
      lost <= 1'b1;
    else if (!holding)
      lost <= 1'b0;
  end

  assign capture_reset = holding;

  // Input register
  logic        input_valid;
  logic [15:0] input_word;

  assign capture_read = !capture_empty && !holding;

  always_ff @(posedge mem_clk) begin
    input_valid <= capture_read;
    input_word  <= capture_data;
  end

  // Byte realignment
  // A code may begin on either edge, so both pairings of the byte stream are
  // searched for FF 00 00. The pairing that shows it is kept, and the search
  // results are registered first so that the word select starts from flops.
  logic [7:0]  last_falling;
  logic [15:0] history_even;
  logic [15:0] history_odd;
  logic [15:0] candidate_even;
  logic [15:0] candidate_odd;
  logic        pair_valid;
  logic [15:0] pair_even;
  logic [15:0] pair_odd;
  logic        code_even;
  logic        code_odd;
  logic        phase_odd;
  logic        phase_locked;
  logic        word_valid;
  logic [15:0] word;
  logic        word_code;
  logic        word_realigned;

  assign candidate_even = input_word;
  assign candidate_odd  = {last_falling, input_word[15:8]};

  always_ff @(posedge mem_clk) begin
    pair_valid <= input_valid && !holding;
    pair_even  <= candidate_even;
    pair_odd   <= candidate_odd;
    code_even  <= (history_even == 16'hFF00) && (candidate_even[15:8] == 8'h00);
    code_odd   <= (history_odd == 16'hFF00) && (candidate_odd[15:8] == 8'h00);

    if (holding) begin
      last_falling <= '0;
      history_even <= '0;
      history_odd  <= '0;
    end else if (input_valid) begin
      last_falling <= input_word[7:0];
      history_even <= candidate_even;
      history_odd  <= candidate_odd;
    end
  end

  always_ff @(posedge mem_clk) begin
    word_valid     <= pair_valid && !holding;
    word_code      <= pair_valid && (code_even || code_odd);
    word_realigned <= pair_valid && phase_locked && ((code_odd && !phase_odd) || (code_even && phase_odd));
    word           <= (code_odd || (phase_odd && !code_even)) ? pair_odd : pair_even;

    if (holding) begin
      phase_odd    <= 1'b0;
      phase_locked <= 1'b0;
    end else if (pair_valid && (code_even || code_odd)) begin
      phase_odd    <= code_odd;
      phase_locked <= 1'b1;
    end
  end

  // Code word check
  // XY = {1, F, V, H, P3, P2, P1, P0}. The syndrome of the protection bits
  // names a single flipped bit, and any other nonzero syndrome means two or more.
  logic [3:0] syndrome;
  logic       syndrome_single;
  logic [1:0] code_distance;
  logic       token_valid;
  logic [15:0] token;
  logic       token_code;
  logic       token_realigned;
  logic       token_v;
  logic       token_h;
  logic       token_bad;
  logic       token_corrected;

  assign syndrome = {word[3] ^ word[5] ^ word[4],
                     word[2] ^ word[6] ^ word[4],
                     word[1] ^ word[6] ^ word[5],
                     word[0] ^ word[6] ^ word[5] ^ word[4]};

  always_comb begin
    case (syndrome)
      4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b0111, 4'b1011, 4'b1101: syndrome_single = 1'b1;
      default: syndrome_single = 1'b0;
    endcase
    if (syndrome == 4'b0000)
      code_distance = word[7] ? 2'd0 : 2'd1;
    else if (syndrome_single)
      code_distance = word[7] ? 2'd1 : 2'd2;
    else
      code_distance = 2'd2;
  end

  always_ff @(posedge mem_clk) begin
    token_valid     <= word_valid && !holding;
    token           <= word;
    token_code      <= word_valid && word_code;
    token_realigned <= word_valid && word_realigned;
    token_v         <= word[5] ^ (syndrome == 4'b1011);
    token_h         <= word[4] ^ (syndrome == 4'b1101);
    token_bad       <= (code_distance == 2'd2);
    token_corrected <= (code_distance == 2'd1);
  end

  // Line-number and CRC words
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] c;
    logic        feedback;
    c = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = c[15] ^ data[i];
      c = {c[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return c;
  endfunction

  logic [10:0] ln_value;
  logic [10:0] ln_offset;
  logic        ln_format_ok;
  logic [15:0] crc_expected;

  assign ln_value     = {token[3:0], token[14:8]};
  assign ln_format_ok = (token[15] == !token[14]) && (token[7:4] == 4'b1000);
  assign ln_offset    = ln_value - 11'(FIRST_ACTIVE_LN);

  // Decoder state
  logic        expect_sav;
  logic        active_line;
  logic [11:0] word_count;
  logic [11:0] sample_count;
  logic [1:0]  eav_position;
  logic        line_v;
  logic        last_v;
  logic        v_known;
  logic        in_frame;
  logic        frame_seen_start;
  logic        frame_pending;
  logic        stamp_pending;
  logic [10:0] counted_index;
  logic        index_zero;
  logic        count_known;
  logic        provisional;
  logic [10:0] lines_in_frame;
  logic        frame_has_lines;
  logic [15:0] crc;
  logic        crc_armed;
  logic        crc_matched;
  logic [1:0]  sav_distance;
  logic [15:0] period_count;
  logic [31:0] frame_time;
  logic [12:0] frame_errors;
  logic        finish_pending;
  logic        finish_deferred;
  logic        close_pending;
  logic        holding_last;
  logic        missing_armed;
  logic [16:0] missing_limit;
  logic        missing_end;
  logic        start_deferred;
  logic        period_known;

  assign crc_expected = {!crc[6], crc[6:0], !crc[13], crc[13:7]};

  // Events of the current token
  // A code that cannot be corrected is taken as the code that the order of
  // codes expects next, so the line count stays right through it.
  logic is_code;
  logic good_code;
  logic seen_eav;
  logic seen_sav;
  logic bad_as_eav;
  logic bad_as_sav;
  logic missed_eav;
  logic boundary;
  logic data_word;
  logic ln_word;
  logic crc_word;
  logic ln_accepted;
  logic frame_begin;
  logic frame_finish;
  logic frame_rejoin;
  logic frame_restart;
  logic provisional_begin;
  logic line_known;
  logic complete_now;
  logic crc_fail_now;
  logic record_now;
  logic [12:0] errors_now;
  logic [12:0] errors_kept;
  logic        jump_check;
  logic [10:0] expected_index;
  logic        missing_due;
  logic        period_now;
  logic        line_usable;

  assign is_code      = token_valid && token_code;
  assign good_code    = is_code && !token_bad;
  assign seen_eav     = good_code && token_h;
  assign seen_sav     = good_code && !token_h;
  assign bad_as_eav   = is_code && token_bad && !expect_sav;
  assign bad_as_sav   = is_code && token_bad && expect_sav;
  assign missed_eav   = seen_sav && !expect_sav;
  assign boundary     = seen_eav || bad_as_eav || missed_eav;
  assign data_word    = token_valid && !token_code;
  assign ln_word      = data_word && (eav_position == 2'd1);
  assign crc_word     = data_word && (eav_position == 2'd2);
  assign ln_accepted  = ln_word && ln_enable && ln_format_ok;

  assign frame_begin  = good_code && v_known && last_v && !token_v;
  assign frame_finish = good_code && in_frame && token_v;
  assign frame_rejoin = good_code && !v_known && !token_v;

  // A decoder that restarts its raster without blanking numbers a line as the
  // first active line after active lines of the open frame. Only a line-number
  // word can bring the count back to 0 there, and the SAV of that line ends the
  // open frame and starts the next one. The line must carry matching CRC words,
  // which cover its line-number words, so a bit error in them drops the line
  // instead. The CRC result is registered at the CRC word, about
  // (2 x CAM_LINE_CLOCKS - 2 x ACTIVE_WORDS - 8) / 2 words before this SAV.
  // index_zero and frame_has_lines follow counted_index and lines_in_frame in
  // every cycle, so that the restart, which clears and enables wide sets of
  // registers, starts from flip-flops rather than from two 11-bit compares.
  assign frame_restart = seen_sav && !token_v && in_frame && count_known && !missed_eav
                         && ln_enable && crc_matched && index_zero && frame_has_lines;

  // Without line-number words a frame joined after a release is counted from
  // the first active line that follows a good EAV, as provisional line 0. The
  // frame start sent alone, without a line start, tells the input line queue
  // that the count is provisional and is to be placed at the frame end.
  assign provisional_begin = seen_eav && !token_v && !ln_enable && !count_known
                             && (frame_rejoin || (in_frame && !frame_seen_start));

  // A line whose EAV went missing gets no number, because its place is uncertain
  assign line_known   = frame_begin || (count_known && !missed_eav);

  // A numbered line can open a frame in mid-frame only once a line period has
  // been measured since the release, because the writer status carries that
  // period for the frame's start time
  assign period_now   = seen_sav && ((sav_distance == 2'd1 && !boundary) || (sav_distance == 2'd0 && boundary));
  assign line_usable  = line_known && (frame_begin || frame_restart || provisional || period_known || period_now);
  assign complete_now = seen_eav && (sample_count == 12'(ACTIVE_WORDS));
  assign crc_fail_now = crc_word && ln_enable && crc_armed && (token != crc_expected);
  assign record_now   = finish_pending || close_pending || frame_restart;
  assign errors_kept  = record_now ? '0 : frame_errors;

  // Missing line slot
  // With no active SAV 1.5 line periods after the last one inside a frame, the
  // next line is sent as a line start and an incomplete line end without
  // samples, so the queue repeats one line per line time. The count then
  // restarts at half a line period, so the next slot is one period later. A
  // cycle that carries a timing code waits, so the declaration never meets a
  // frame boundary or a real SAV.
  // The line period must have been measured since the release (at the second
  // consecutive SAV), because the value kept from before a loss may belong to
  // another camera rate.
  assign missing_due  = missing_armed && period_known && !active_line && !is_code && line_period != '0
                        && {1'b0, period_count} > missing_limit
                        && line_number < 10'(ACTIVE_LINES - 1);

  always_ff @(posedge mem_clk)
    missing_limit <= {1'b0, line_period} + {2'b0, line_period[15:1]};

  always_comb begin
    errors_now = '0;
    errors_now[ERROR_PARTIAL]    = frame_rejoin;
    errors_now[ERROR_CODE]       = is_code && token_bad;
    errors_now[ERROR_CORRECTED]  = is_code && token_corrected;
    errors_now[ERROR_CRC]        = crc_fail_now;
    errors_now[ERROR_INCOMPLETE] = boundary && active_line && !complete_now;
    errors_now[ERROR_JUMP]       = jump_check && (counted_index != expected_index);
    errors_now[ERROR_LN_FORMAT]  = ln_word && ln_enable && !ln_format_ok;
    errors_now[ERROR_REALIGNED]  = token_realigned;
    errors_now[ERROR_ORDER]      = missed_eav || (seen_eav && expect_sav && v_known);
    errors_now[ERROR_UNNUMBERED] = seen_sav && !token_v && !line_known;
  end

  // Line and frame decoder
  // While the pin side is held every stream state is cleared. An open line is
  // closed as incomplete, and an open frame leaves its record one cycle later.
  // The clear is a register of its own that equals mem_rst || holding in every
  // cycle, loaded from the values both will take. The wide clear then starts
  // at one flip-flop beside the decoder instead of the channel's reset and the
  // pin-side hold, which spread over the whole channel and cost routing.
  logic crc_error_event;
  logic code_error_event;
  logic code_corrected_event;
  (* keep *) logic decode_clear;

  always_ff @(posedge mem_clk)
    decode_clear <= mem_rst_early || holding_next;

  always_ff @(posedge mem_clk) begin
    line_start           <= 1'b0;
    frame_start          <= 1'b0;
    sample_valid         <= 1'b0;
    line_end             <= 1'b0;
    line_complete        <= 1'b0;
    finish_pending       <= 1'b0;
    close_pending        <= 1'b0;
    crc_error_event      <= 1'b0;
    jump_check           <= 1'b0;
    missing_end          <= 1'b0;
    start_deferred       <= 1'b0;
    code_error_event     <= 1'b0;
    code_corrected_event <= 1'b0;
    sample               <= token;
    holding_last         <= holding;
    period_count         <= period_count + 1'b1;

    if (decode_clear) begin
      line_end         <= !mem_rst && active_line;
      close_pending    <= !mem_rst && !holding_last && in_frame;
      if (mem_rst)
        frame_errors <= '0;
      else
        frame_errors <= errors_kept | ((!holding_last && !in_frame) ? 13'(1 << ERROR_LOSS) : '0);
      expect_sav       <= 1'b1;
      active_line      <= 1'b0;
      eav_position     <= '0;
      line_v           <= 1'b1;
      last_v           <= 1'b1;
      v_known          <= 1'b0;
      in_frame         <= 1'b0;
      frame_pending    <= 1'b0;
      stamp_pending    <= 1'b0;
      counted_index    <= '1;
      index_zero       <= 1'b0;
      count_known      <= 1'b0;
      provisional      <= 1'b0;
      finish_deferred  <= 1'b0;
      crc_armed        <= 1'b0;
      crc_matched      <= 1'b0;
      sav_distance     <= 2'd2;
      missing_armed    <= 1'b0;
      period_known     <= 1'b0;
      if (mem_rst) begin
        line_period       <= '0;
        last_line_samples <= '0;
        frame_time        <= '0;
        lines_in_frame    <= '0;
        frame_has_lines   <= 1'b0;
        frame_seen_start  <= 1'b0;
      end
    end else begin
      frame_errors         <= errors_kept | errors_now;
      code_error_event     <= is_code && token_bad;
      code_corrected_event <= is_code && token_corrected;

      if (token_valid)
        crc <= crc_step(crc, token);

      // Active words
      if (data_word) begin
        sample_count <= word_count;
        if (word_count != '1)
          word_count <= word_count + 1'b1;
        sample_valid <= active_line && (word_count < 12'(ACTIVE_WORDS));
      end

      // Line boundary
      if (boundary) begin
        eav_position <= missed_eav ? 2'd0 : 2'd1;
        crc_matched  <= 1'b0;
        index_zero   <= 1'b0;
        if (counted_index != '1)
          counted_index <= counted_index + 1'b1;
        if (in_frame && !line_v) begin
          frame_has_lines <= 1'b1;
          if (lines_in_frame != '1)
            lines_in_frame <= lines_in_frame + 1'b1;
        end
        if (sav_distance != 2'd2)
          sav_distance <= sav_distance + 1'b1;
        if (missed_eav)
          crc_armed <= 1'b0;
        if (active_line) begin
          line_end          <= 1'b1;
          line_complete     <= complete_now;
          last_line_samples <= sample_count;
          active_line       <= 1'b0;
        end
      end

      if (seen_eav || bad_as_eav)
        expect_sav <= 1'b1;
      if (bad_as_sav) begin
        expect_sav <= 1'b0;
        crc_armed  <= 1'b0;
      end

      // Frame begin and end follow V of the good codes
      if (good_code) begin
        line_v  <= token_v;
        last_v  <= token_v;
        v_known <= 1'b1;
      end

      if (frame_begin || frame_rejoin || frame_restart) begin
        in_frame         <= 1'b1;
        frame_seen_start <= frame_begin || frame_restart;
        frame_pending    <= frame_begin;
        stamp_pending    <= 1'b1;
        lines_in_frame   <= '0;
        frame_has_lines  <= 1'b0;
        missing_armed    <= 1'b0;
      end
      if (frame_begin) begin
        counted_index <= '0;
        index_zero    <= 1'b1;
        count_known   <= 1'b1;
        provisional   <= 1'b0;
      end

      if (provisional_begin) begin
        frame_start    <= 1'b1;
        stamp_pending  <= 1'b1;
        lines_in_frame  <= '0;
        frame_has_lines <= 1'b0;
        counted_index   <= '0;
        index_zero      <= 1'b1;
        count_known     <= 1'b1;
        provisional     <= 1'b1;
      end

      // A provisional frame ends at the next code, normally the SAV of its first
      // blanking line, about ACTIVE_LINES line periods after the SAV of the
      // frame's line 0, which the status sent at the close gives the aligner as
      // the frame's start time.
      if (finish_deferred && is_code) begin
        finish_pending  <= 1'b1;
        finish_deferred <= 1'b0;
      end

      if (frame_finish) begin
        finish_pending  <= !provisional;
        finish_deferred <= provisional;
        provisional     <= 1'b0;
        in_frame        <= 1'b0;
        frame_pending   <= 1'b0;
        stamp_pending   <= 1'b0;
        missing_armed   <= 1'b0;
      end

      // Start of active video
      if (seen_sav) begin
        expect_sav   <= 1'b0;
        crc          <= 16'hFFFF;
        crc_armed    <= !token_v;
        word_count   <= '0;
        sample_count <= '0;
        sav_distance <= '0;
        period_count <= 16'd1;
        if (period_now) begin
          line_period  <= period_count;
          period_known <= 1'b1;
        end

        // An SAV that finds a line still open ends that line first and starts
        // the new one a cycle later, so line_end and line_start never meet.
        // Such a line is never numbered and never opens a frame.
        if (!token_v) begin
          active_line       <= 1'b1;
          line_start        <= !(missed_eav && active_line);
          start_deferred    <= missed_eav && active_line;
          line_number       <= frame_begin ? '0 : (counted_index[10] ? '1 : counted_index[9:0]);
          line_number_known <= line_usable;
          frame_start       <= frame_pending || frame_begin || frame_restart;
          frame_pending     <= 1'b0;
          missing_armed     <= line_usable;
          if (stamp_pending || frame_begin || frame_rejoin || frame_restart) begin
            frame_time    <= mem_time;
            stamp_pending <= 1'b0;
          end
        end
      end

      if (start_deferred)
        line_start <= 1'b1;

      // Missing line, ended in the next cycle unless a line starts then
      if (missing_due) begin
        line_start        <= 1'b1;
        line_number       <= line_number + 10'd1;
        line_number_known <= 1'b1;
        missing_end       <= 1'b1;
        sav_distance      <= 2'd2;
        period_count      <= {1'b0, line_period[15:1]};
      end
      if (missing_end && !(seen_sav && !token_v))
        line_end <= 1'b1;

      // Line-number word, then CRC word
      // The count is compared with the number one cycle later, from registers
      if (ln_word) begin
        eav_position <= 2'd2;
        if (ln_accepted) begin
          counted_index  <= ln_offset;
          index_zero     <= (ln_value == 11'(FIRST_ACTIVE_LN));
          count_known    <= 1'b1;
          jump_check     <= in_frame && count_known;
          expected_index <= counted_index;
        end
      end

      if (crc_word) begin
        eav_position    <= 2'd0;
        crc_armed       <= 1'b0;
        crc_matched     <= ln_enable && crc_armed && (token == crc_expected);
        crc_error_event <= crc_fail_now;
      end
    end
  end

  // Frame record
  // frame_end comes with the line_end of the last active line, and the record
  // is written one cycle later from the settled line count of the frame. A
  // frame cut by a restart is recorded in the cycle of the restart, before its
  // count and start time are taken over by the next frame, and it is always
  // counted as short.
  logic short_event;
  logic long_event;
  logic short_frame;
  logic long_frame;
  logic frame_closing;
  logic [12:0] record_flags;

  assign frame_closing = finish_pending || frame_restart;

  assign short_frame = frame_seen_start && (lines_in_frame < 11'(ACTIVE_LINES));
  assign long_frame  = frame_seen_start && (lines_in_frame > 11'(ACTIVE_LINES));
  always_comb begin
    record_flags = '0;
    record_flags[ERROR_LOSS]  = close_pending;
    record_flags[ERROR_SHORT] = frame_restart || (finish_pending && short_frame);
    record_flags[ERROR_LONG]  = finish_pending && long_frame;
  end

  assign frame_end   = finish_pending;
  assign frame_lines = lines_in_frame;

  // The record register loads in every cycle and is valid only with
  // log_write, which the timing log alone reads. An enable would hang the 72
  // record bits on record_now, the restart decision.
  always_ff @(posedge mem_clk) begin
    log_write   <= record_now;
    short_event <= frame_restart || (finish_pending && short_frame);
    long_event  <= finish_pending && long_frame;
    log_record  <= {frame_time, lines_in_frame, line_period, frame_errors | record_flags};
    if (mem_rst)
      last_frame_lines <= '0;
    else if (frame_closing)
      last_frame_lines <= lines_in_frame;
  end

  // Event counters
  // The eight counters circulate through one incrementer as a ring of
  // registers, one step per cycle, which costs no read multiplexer. Each
  // counter collects its events in a pending count until it passes the
  // incrementer and is then copied to its output register. Codes can come
  // every second word, so up to four in eight cycles, and their pending counts
  // have three bits. Every other event comes once per line or less.
  localparam int COUNT_CODE_ERROR = 0;
  localparam int COUNT_CORRECTION = 1;
  localparam int COUNT_LINE       = 2;
  localparam int COUNT_CRC        = 3;
  localparam int COUNT_FRAME      = 4;
  localparam int COUNT_SHORT      = 5;
  localparam int COUNT_LONG       = 6;
  localparam int COUNT_LOSS       = 7;

  logic [7:0][31:0] ring;
  logic [7:0][31:0] counts;
  logic [1:0][2:0]  code_pending;
  logic [7:2]       event_pending;
  logic [7:0]       count_events;
  logic [2:0]       count_slot;
  logic [7:0]       slot_hit;
  logic [7:0]       take_hit;
  logic [2:0]       count_addend;
  logic [2:0]       taken;
  logic [31:0]      count_sum;

  // The provisional frame start comes without a line start and is not counted
  assign count_events = {loss_event, long_event, short_event, frame_start && line_start,
                         crc_error_event, line_start, code_corrected_event, code_error_event};
  assign event_pulses = count_events;

  // The pending count of the next counter is taken one cycle early, so that
  // the carry chain starts from a register
  always_comb begin
    slot_hit = '0;
    slot_hit[count_slot] = 1'b1;
    take_hit = {slot_hit[6:0], slot_hit[7]};
    count_addend = '0;
    for (int i = 0; i < 2; i++)
      count_addend = count_addend | (take_hit[i] ? code_pending[i] : 3'd0);
    for (int i = 2; i < 8; i++)
      count_addend[0] = count_addend[0] | (take_hit[i] && event_pending[i]);
  end

  assign count_sum = ring[7] + 32'(taken);

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      count_slot    <= '0;
      taken         <= '0;
      ring          <= '0;
      counts        <= '0;
      code_pending  <= '0;
      event_pending <= '0;
    end else begin
      count_slot <= count_slot + 1'b1;
      taken      <= count_addend;
      ring       <= {ring[6:0], count_sum};
      for (int i = 0; i < 8; i++)
        if (slot_hit[i])
          counts[i] <= count_sum;
      for (int i = 0; i < 2; i++)
        code_pending[i] <= (take_hit[i] ? 3'd0 : code_pending[i]) + 3'(count_events[i]);
      for (int i = 2; i < 8; i++)
        event_pending[i] <= (!take_hit[i] && event_pending[i]) || count_events[i];
    end
  end

  assign code_error_count      = counts[COUNT_CODE_ERROR];
  assign code_correction_count = counts[COUNT_CORRECTION];
  assign line_count            = counts[COUNT_LINE];
  assign crc_error_count       = counts[COUNT_CRC];
  assign frame_count           = counts[COUNT_FRAME];
  assign short_frame_count     = counts[COUNT_SHORT];
  assign long_frame_count      = counts[COUNT_LONG];
  assign loss_count            = counts[COUNT_LOSS];

`ifndef SYNTHESIS
  always_ff @(posedge mem_clk) begin
    if (!mem_rst) begin
      assert (!(line_start && line_end))
        else $error("camera_core: line start and line end in one cycle");
      assert (!(start_deferred && (frame_start || line_number_known)))
        else $error("camera_core: deferred line start carries a frame start or a line number");
      assert (decode_clear == (mem_rst || holding))
        else $error("camera_core: decoder clear differs from the reset and the hold");
    end
  end
`endif

endmodule
