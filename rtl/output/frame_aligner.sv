// Per-channel frame aligner: chooses the camera frame that each output frame shows
//
// Every writer status is stamped with its frame's start time, moved back by
// event_line lines when the frame opened mid-frame. The decisions use a start
// time that never goes back, the latency the virtual start of line 0. At
// decide a short sequential datapath compares the phase of the newest camera
// frame with the safe phase S and the band, claims a frame from the frame
// store (or, with ENABLE low, claims nothing and repeats), and turns the grant
// into the flags, counters and latency of the next output frame. At go, a loss
// seen after the decision is answered with a hold claim, and a rejoin seen
// after a decision flagged HOLD runs the choice once more. A loss seen after go
// holds at the next decide unless a newer frame can be claimed. A frame whose
// latency is unknown or saturated is always flagged HOLD, and a held frame
// keeps HOLD while it repeats.
module frame_aligner #(
  parameter int ACTIVE_LINES    = 720,
  parameter int OUT_LINE_CLOCKS = 3300,
  parameter int OUT_TOTAL_LINES = 750,
  parameter int PIPE_OFFSET     = 0
) (
  input  logic        out_clk,
  input  logic        out_rst,

  // Output timing
  input  logic [31:0] now,
  input  logic        frame_start,
  input  logic        decide,
  input  logic        go,

  // Configuration; bit 7 of guard and band is ignored
  input  logic        enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  guard_lines,
  input  logic [7:0]  band_lines,
  // verilator lint_on UNUSEDSIGNAL

  // Writer status
  input  logic        status_valid,
  input  logic [7:0]  status_seq,
  input  logic [15:0] status_line_period,
  input  logic        status_lost,
  input  logic [7:0]  status_complete_seq,
  input  logic        status_complete_valid,
  input  logic [9:0]  status_event_line,

  // Claim, grant and go
  input  logic        claim_busy,
  output logic        claim_send,
  output logic [7:0]  claim_seq,
  output logic        claim_hold,
  input  logic        grant_valid,
  input  logic        grant_granted,
  input  logic [7:0]  grant_seq,
  input  logic        grant_complete,
  output logic        go_send,

  // Shown frame
  output logic [7:0]  shown_seq,
  output logic        shown_valid,
  output logic [3:0]  frame_flags,
  output logic [22:0] latency,
  output logic        latency_update,
  output logic [31:0] dropped_frames,
  output logic [31:0] repeated_frames
);

  `include "aligner_math.svh"

  localparam int COUNT_BITS = ($clog2(ACTIVE_LINES) > 8) ? $clog2(ACTIVE_LINES) : 8;
  // S and max(S, blanking) + BAND stay below 2^26 (719 x 65535 + 2 x 127 x 3300 at most)
  localparam int PHASE_BITS = 26;
  localparam int RELEASE_CLOCKS = 16;

  typedef enum logic [3:0] {
    IDLE, SCALE, EXCESS, LINES, GUARD, BAND, CHOOSE, CLAIM, GRANT, ACCOUNT, LATENCY, CLIP
  } state_t;

  state_t state;

  // Writer status
  logic        have_status;
  logic [7:0]  writer_seq;
  logic [15:0] line_period;
  logic [15:0] line_period_scaled;
  logic        lost;
  logic [7:0]  complete_seq;
  logic        complete_valid;
  logic        lost_since_decide;
  logic        rejoin_since_decide;
  logic        resync;

  // Status on its way in
  logic        status_scaled;
  logic        status_apply;
  logic [7:0]  incoming_seq;
  logic [15:0] incoming_period;
  logic [15:0] incoming_period_scaled;
  logic        incoming_lost;
  logic [7:0]  incoming_complete_seq;
  logic        incoming_complete_valid;
  logic [9:0]  incoming_event_line;
  logic [31:0] incoming_time;
  logic [25:0] event_offset;
  logic [31:0] stamp_headroom;
  logic [31:0] previous_stamp;
  logic        incoming_early;
  logic [RELEASE_CLOCKS-1:0] release_window;

  // Arrival stamps of the last four camera frames
  logic [7:0]  stamp_seq [4];
  logic        stamp_valid [4];
  logic [31:0] stamp_time [4];
  logic [31:0] stamp_virtual [4];
  logic [1:0]  age_slot;

  // Decision snapshot and datapath
  logic [7:0]  decide_seq;
  logic [31:0] decide_time;
  logic [15:0] decide_period;
  logic        decide_lost;
  logic        decide_lost_after_go;
  logic [7:0]  decide_complete_seq;
  logic        decide_complete_valid;
  logic        decide_writer_known;
  logic        decide_complete_known;
  logic        decide_have_status;
  logic        decide_resync;
  logic        decide_enable;
  logic [6:0]  decide_guard;
  logic [6:0]  decide_band;
  logic        rerun;
  logic [31:0] next_start;
  logic [31:0] phase;
  logic [15:0] period_out;
  logic [PHASE_BITS-1:0] accumulator;
  logic [PHASE_BITS-1:0] multiplicand;
  logic [COUNT_BITS-1:0] multiplier;
  logic        phase_safe;
  logic        phase_banded;
  logic [31:0] latency_cycles;

  // Grant
  logic        granted;
  logic [7:0]  granted_seq;
  // verilator lint_off UNUSEDSIGNAL
  logic        granted_complete;  // read only by the assertions
  // verilator lint_on UNUSEDSIGNAL

  // Shown frame and the frame that follows it
  logic [7:0]  cur_seq;
  logic        cur_valid;
  logic        cur_held;
  logic [7:0]  next_seq;
  logic        next_valid;
  logic [31:0] next_time;
  logic        next_time_known;
  logic        next_hold;
  logic        next_lost;
  logic        next_repeat;
  logic [6:0]  next_drop;
  logic [22:0] next_latency;

  logic        go_pending;
  logic        recheck_armed;
  logic        recheck_claim;
  logic        hold_armed;

  // A decision flagged HOLD runs again at go once a status without lost has come in
  wire rejoin_rerun = go_pending && hold_armed && rejoin_since_decide && !lost;
  wire decide_take = (state == IDLE) && decide;
  wire rerun_take = (state == IDLE) && !decide && rejoin_rerun;
  wire go_check = (state == IDLE) && !decide && !rejoin_rerun && go_pending;

  // A loss seen after go and over by decide may have cut the shown frame, so it
  // holds where rule 4 would repeat that frame. Every frame that rules 2 and 3
  // can claim then was opened after the return or completed before the loss.
  wire lost_after_go = lost_since_decide && cur_valid && !resync;

  // Status pipeline. Every status takes effect two cycles after it arrives.
  // The multiplier gives Lo in the arrival cycle and event_line * Lo in the
  // next. The virtual start arrival - event_line * Lo goes to the latency, and
  // the decisions take it held back so that it never falls before the
  // previous stamp. The virtual start wraps modulo 2^32 when it lies before
  // the output release, and the latency difference stays exact.
  wire [15:0] scale_operand = status_scaled ? incoming_period_scaled : status_line_period;
  wire [14:0] scale_factor = status_scaled ? 15'(incoming_event_line) : 15'(LINE_SCALE);
  wire [30:0] scale_product = 31'(scale_operand) * 31'(scale_factor);
  wire        offset_exceeds = (stamp_headroom[31:26] == '0) && (event_offset > stamp_headroom[25:0]);
  wire [31:0] stamp_start = incoming_time - 32'(offset_exceeds ? stamp_headroom[25:0] : event_offset);
  wire [31:0] virtual_start = incoming_time - 32'(event_offset);

  always_ff @(posedge out_clk) begin
    if (status_valid) begin
      incoming_period         <= status_line_period;
      incoming_period_scaled  <= 16'(scale_product >> LINE_SCALE_SHIFT);
      incoming_complete_seq   <= status_complete_seq;
      incoming_event_line     <= status_event_line;
      incoming_time           <= now;
    end
    if (status_scaled) begin
      event_offset   <= 26'(scale_product);
      stamp_headroom <= incoming_time - previous_stamp;
    end
  end

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      incoming_seq            <= '0;
      incoming_lost           <= 1'b0;
      incoming_complete_valid <= 1'b0;
      incoming_early          <= 1'b0;
    end else if (status_valid) begin
      incoming_seq            <= status_seq;
      incoming_lost           <= status_lost;
      incoming_complete_valid <= status_complete_valid;
      incoming_early          <= release_window[RELEASE_CLOCKS-1];
    end
  end

  // No stamp for a status that arrives in the first 16 cycles after the
  // release (cycle 1 is the first with out_rst low). One caught in the
  // handshake arrives in cycle 2 or 3, and one that waited behind it in
  // cycle 6 or 7, each a cycle later if a synchronizer resolves late. Their
  // arrival can be as late as the reset was long, so neither says when its
  // frame started.
  always_ff @(posedge out_clk) begin
    if (out_rst)
      release_window <= '1;
    else
      release_window <= release_window << 1;
  end

  // Stamp ageing. One slot is checked at every output frame start, and a
  // stamp more than 2^24 cycles old is marked stale long before the 32-bit
  // difference wraps after 57.8 s, so a frame held that long never reports a
  // small latency.
  wire [7:0] age_high = now[31:24] - stamp_time[age_slot][31:24];
  wire       age_stale = stamp_valid[age_slot] && age_high >= 8'd2;

  // Writer status and arrival stamps. A status that repeats the current
  // sequence number only reports a change of lost and keeps its stamp; a
  // sequence number that does not follow on means the writer was reset.
  // A status with lost opens no frame and takes no stamp, because the first
  // status after a writer reset (seq 0, lost) would otherwise become the
  // previous stamp and hold back the start of the rejoin frame.
  wire status_fresh = !have_status || incoming_seq != writer_seq;
  wire status_stamped = status_fresh && !incoming_lost && !incoming_early;
  wire status_jump = have_status && incoming_seq != writer_seq && incoming_seq != writer_seq + 8'd1;

  always_ff @(posedge out_clk) begin
    if (out_rst) begin
      status_scaled       <= 1'b0;
      status_apply        <= 1'b0;
      have_status         <= 1'b0;
      writer_seq          <= '0;
      line_period         <= '0;
      line_period_scaled  <= '0;
      lost                <= 1'b0;
      complete_seq        <= '0;
      complete_valid      <= 1'b0;
      lost_since_decide   <= 1'b0;
      rejoin_since_decide <= 1'b0;
      resync              <= 1'b0;
      previous_stamp      <= '0;
      age_slot            <= '0;
      for (int i = 0; i < 4; i++)
        stamp_valid[i] <= 1'b0;
    end else begin
      status_scaled <= status_valid;
      status_apply  <= status_scaled;

      if (decide_take || rerun_take) begin
        lost_since_decide   <= 1'b0;
        rejoin_since_decide <= 1'b0;
        resync              <= 1'b0;
      end

      // The check at go answers the losses seen since decide, so only a loss
      // seen after go reaches the next decide
      if (go_check)
        lost_since_decide <= 1'b0;

      if (frame_start) begin
        age_slot <= age_slot + 2'd1;
        if (age_stale)
          stamp_valid[age_slot] <= 1'b0;
      end

      if (status_apply) begin
        have_status        <= 1'b1;
        writer_seq         <= incoming_seq;
        line_period        <= incoming_period;
        line_period_scaled <= incoming_period_scaled;
        lost               <= incoming_lost;
        complete_seq       <= incoming_complete_seq;
        complete_valid     <= incoming_complete_valid;
        if (incoming_lost)
          lost_since_decide <= 1'b1;
        else
          rejoin_since_decide <= 1'b1;
        if (status_jump) begin
          resync <= 1'b1;
          for (int i = 0; i < 4; i++)
            stamp_valid[i] <= 1'b0;
        end
        if (status_stamped) begin
          stamp_valid[incoming_seq[1:0]] <= 1'b1;
          previous_stamp                 <= stamp_start;
        end
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (status_apply && status_stamped) begin
      stamp_seq[incoming_seq[1:0]]  <= incoming_seq;
      stamp_time[incoming_seq[1:0]]    <= stamp_start;
      stamp_virtual[incoming_seq[1:0]] <= virtual_start;
    end
  end

  // Stamp lookup: the writer's frame at decide, the newest complete frame one
  // cycle later, and the granted frame
  wire [7:0]  lookup_seq = (state == ACCOUNT) ? granted_seq : (state == SCALE) ? decide_complete_seq : writer_seq;
  wire [31:0] lookup_time = stamp_time[lookup_seq[1:0]];
  wire [31:0] lookup_virtual = stamp_virtual[lookup_seq[1:0]];
  wire        lookup_hit = stamp_valid[lookup_seq[1:0]] && stamp_seq[lookup_seq[1:0]] == lookup_seq;

  // Choice rules. The shown frame can never be newer than the writer's, so a
  // writer that seems to lag it has restarted its count and the shown frame
  // is no longer compared. Neither is a stale shown frame, 64 or more behind
  // the writer's, which counts as older than every frame. Without a valid
  // shown frame nothing counts as dropped and W needs S only.
  wire [7:0] writer_gap = decide_seq - cur_seq;
  wire       previous_valid = cur_valid && !decide_resync && writer_gap < STALE_GAP;
  wire [7:0] granted_gap = granted_seq - cur_seq;
  wire       writer_newer = !previous_valid || seq_newer(decide_seq, cur_seq);
  wire       writer_skips = previous_valid && writer_gap > 8'd1;
  wire       complete_newer = decide_complete_valid
                              && (!previous_valid || seq_newer(decide_complete_seq, cur_seq));

  // A frame is claimed by rule 2 or 3 only when its start time is known. With
  // no valid frame to repeat (after the output reset, for example, when the
  // stamps of the stored frames are lost) the aligner claims hold instead, so
  // a frame taken without a known start time is flagged HOLD.
  wire writer_ready = writer_newer && decide_writer_known && (writer_skips ? phase_banded : phase_safe);
  wire complete_ready = complete_newer && decide_complete_known;
  wire decide_loss = decide_lost || (decide_lost_after_go && !writer_ready && !complete_ready);
  wire choose_hold = decide_loss || !decide_have_status || (!previous_valid && !writer_ready && !complete_ready);
  wire choose_writer = !choose_hold && writer_ready;
  wire choose_complete = !choose_hold && !choose_writer && complete_ready;
  wire choose_repeat = !choose_hold && !choose_writer && !choose_complete;

  wire phase_reached = (phase[31:PHASE_BITS] != '0) || (phase[PHASE_BITS-1:0] >= accumulator);
  wire latency_saturated = latency_clip(latency_cycles, next_valid && next_time_known) == LATENCY_UNKNOWN;

  always_ff @(posedge out_clk) begin
    claim_send     <= 1'b0;
    go_send        <= 1'b0;
    latency_update <= 1'b0;

    if (out_rst) begin
      state           <= IDLE;
      claim_seq       <= '0;
      claim_hold      <= 1'b0;
      go_pending      <= 1'b0;
      recheck_armed   <= 1'b0;
      recheck_claim   <= 1'b0;
      hold_armed      <= 1'b0;
      cur_seq         <= '0;
      cur_valid       <= 1'b0;
      cur_held        <= 1'b0;
      next_seq        <= '0;
      next_valid      <= 1'b0;
      next_time       <= '0;
      next_time_known <= 1'b0;
      next_hold       <= 1'b0;
      next_lost       <= 1'b0;
      next_repeat     <= 1'b0;
      next_drop       <= '0;
      next_latency    <= LATENCY_UNKNOWN;
      shown_seq       <= '0;
      shown_valid     <= 1'b0;
      frame_flags     <= '0;
      latency         <= LATENCY_UNKNOWN;
      dropped_frames  <= '0;
      repeated_frames <= '0;

      decide_seq            <= '0;
      decide_lost           <= 1'b0;
      decide_lost_after_go  <= 1'b0;
      decide_complete_seq   <= '0;
      decide_complete_valid <= 1'b0;
      decide_writer_known   <= 1'b0;
      decide_complete_known <= 1'b0;
      decide_have_status    <= 1'b0;
      decide_resync         <= 1'b0;
      decide_enable         <= 1'b0;
      rerun                 <= 1'b0;
      multiplier            <= '0;
      phase_safe            <= 1'b0;
      phase_banded          <= 1'b0;
      granted               <= 1'b0;
      granted_seq           <= '0;
      granted_complete      <= 1'b0;
    end else begin
      case (state)
        // A re-run keeps the output frame start of its decide
        IDLE: begin
          if (decide || rejoin_rerun) begin
            decide_seq            <= writer_seq;
            if (lookup_hit)
              decide_time         <= lookup_time;
            decide_period         <= line_period;
            decide_lost           <= lost;
            decide_lost_after_go  <= decide && lost_after_go;
            decide_complete_seq   <= complete_seq;
            decide_complete_valid <= complete_valid;
            decide_writer_known   <= lookup_hit;
            decide_have_status    <= have_status;
            decide_resync         <= resync;
            decide_enable         <= enable;
            decide_guard          <= guard_lines[6:0];
            decide_band           <= band_lines[6:0];
            period_out            <= line_period_scaled;
            if (decide)
              next_start <= now + BLANK_CLOCKS;
            rerun                 <= !decide;
            recheck_armed         <= 1'b0;
            recheck_claim         <= 1'b0;
            hold_armed            <= 1'b0;
            state                 <= SCALE;
          end else if (go_pending) begin
            recheck_armed <= 1'b0;
            if (recheck_armed && lost_since_decide) begin
              claim_seq     <= '0;
              claim_hold    <= 1'b1;
              next_hold     <= 1'b1;
              next_lost     <= 1'b1;
              rerun         <= 1'b0;
              recheck_claim <= 1'b1;
              state         <= CLAIM;
            end else begin
              go_send    <= 1'b1;
              go_pending <= 1'b0;
            end
          end
        end

        // The writer's phase
        SCALE: begin
          phase                 <= next_start - decide_time;
          decide_complete_known <= lookup_hit;
          state                 <= EXCESS;
        end

        EXCESS: begin
          accumulator  <= '0;
          multiplicand <= PHASE_BITS'(line_excess(period_out));
          multiplier   <= COUNT_BITS'(ACTIVE_LINES - 1);
          state        <= LINES;
        end

        // Shift-add products: S, then max(S, blanking) + BAND
        LINES, GUARD, BAND: begin
          if (multiplier == '0) begin
            multiplicand <= PHASE_BITS'(OUT_LINE_CLOCKS);
            case (state)
              LINES: begin
                multiplier <= COUNT_BITS'(decide_guard);
                state      <= GUARD;
              end
              GUARD: begin
                phase_safe <= decide_writer_known && phase_reached;
                if (accumulator < PHASE_BITS'(BLANK_CLOCKS))
                  accumulator <= PHASE_BITS'(BLANK_CLOCKS);
                multiplier <= COUNT_BITS'(decide_band);
                state      <= BAND;
              end
              default: begin
                phase_banded <= decide_writer_known && phase_reached;
                state        <= CHOOSE;
              end
            endcase
          end else begin
            if (multiplier[0])
              accumulator <= accumulator + multiplicand;
            multiplicand <= multiplicand << 1;
            multiplier   <= multiplier >> 1;
          end
        end

        // ENABLE low claims nothing and repeats like rule 4. A shown frame
        // that the decision finds not valid stays so until a claim is granted,
        // and a re-run changes the flags only through a granted claim.
        CHOOSE: begin
          if (!rerun) begin
            next_lost <= decide_loss;
            next_hold <= decide_enable ? (choose_hold || (choose_repeat && cur_held)) : cur_held;
            if (!previous_valid) begin
              next_valid  <= 1'b0;
              next_repeat <= 1'b0;
            end
          end
          recheck_armed <= decide_enable && !choose_hold;
          claim_hold    <= choose_hold;
          claim_seq     <= choose_writer ? decide_seq : choose_complete ? decide_complete_seq : 8'd0;
          if (decide_enable && (choose_hold || choose_writer || choose_complete))
            state <= CLAIM;
          else
            state <= LATENCY;
        end

        CLAIM: begin
          if (!claim_busy) begin
            claim_send <= 1'b1;
            state      <= GRANT;
          end
        end

        GRANT: begin
          if (grant_valid) begin
            granted          <= grant_granted;
            granted_seq      <= grant_seq;
            granted_complete <= grant_complete;
            state            <= ACCOUNT;
          end
        end

        // A refused claim leaves the frame that the store already holds
        ACCOUNT: begin
          if (granted) begin
            next_seq        <= granted_seq;
            next_valid      <= 1'b1;
            if (lookup_hit)
              next_time     <= lookup_virtual;
            next_time_known <= lookup_hit;
            next_repeat     <= previous_valid && granted_gap == 8'd0;
            next_drop       <= (previous_valid && granted_gap > 8'd1 && !granted_gap[7])
                               ? 7'(granted_gap - 8'd1) : 7'd0;
            if (rerun && !claim_hold) begin
              next_hold <= 1'b0;
              next_lost <= 1'b0;
            end
          end else if (!claim_hold && !rerun) begin
            next_hold <= cur_held;
          end
          state <= LATENCY;
        end

        LATENCY: begin
          latency_cycles <= next_start - next_time + 32'(PIPE_OFFSET);
          state          <= CLIP;
        end

        // A saturated latency stays saturated while the frame repeats, and
        // its frame is held. Only the decide pass arms the re-run at go.
        CLIP: begin
          next_latency <= latency_clip(latency_cycles, next_valid && next_time_known);
          if (latency_cycles[31:23] != '0)
            next_time_known <= 1'b0;
          if (latency_saturated)
            next_hold <= 1'b1;
          if (!rerun && !recheck_claim)
            hold_armed <= next_hold || latency_saturated;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (go)
        go_pending <= 1'b1;

      // Commit at the output frame start
      if (frame_start) begin
        cur_seq         <= next_seq;
        cur_valid       <= next_valid;
        cur_held        <= next_hold;
        shown_seq       <= next_seq;
        shown_valid     <= next_valid;
        frame_flags     <= {next_hold, next_drop != 7'd0, next_repeat, next_lost};
        latency         <= next_latency;
        latency_update  <= 1'b1;
        dropped_frames  <= dropped_frames + 32'(next_drop);
        repeated_frames <= repeated_frames + 32'(next_repeat);
        next_hold       <= 1'b0;
        next_lost       <= 1'b0;
        next_repeat     <= next_valid;
        next_drop       <= '0;
        next_latency    <= LATENCY_UNKNOWN;
      end
    end
  end

`ifndef SYNTHESIS
  // Reference arithmetic from the snapshot, independent of the datapath
  logic [31:0] check_phase;
  logic        check_writer_claim;
  wire  [31:0] check_safe = safe_phase(line_period_out(decide_period), decide_guard);
  wire  [31:0] check_banded = skip_phase(check_safe, decide_band);
  wire  [31:0] check_skip_floor = (check_safe > BLANK_CLOCKS) ? check_safe : BLANK_CLOCKS;

  // Record of the decision behind the next output frame
  logic       check_decided;
  logic       check_claimed_frame;
  logic       check_resync;
  logic [4:0] check_release_count;

  always @(posedge out_clk) begin
    if (out_rst) begin
      check_decided       <= 1'b0;
      check_claimed_frame <= 1'b0;
      check_resync        <= 1'b0;
      check_release_count <= '0;
    end else begin
      if (check_release_count != 5'd31)
        check_release_count <= check_release_count + 5'd1;
      if (state == CLIP)
        check_decided <= 1'b1;
      if (state == ACCOUNT && granted) begin
        check_claimed_frame <= !claim_hold;
        check_resync        <= decide_resync;
      end
      if (frame_start) begin
        check_decided       <= 1'b0;
        check_claimed_frame <= 1'b0;
        check_resync        <= 1'b0;
      end
    end
  end

  always @(posedge out_clk) begin
    if (decide_take)
      check_phase <= now + BLANK_CLOCKS - stamp_time[writer_seq[1:0]];
    else if (rerun_take)
      check_phase <= next_start - stamp_time[writer_seq[1:0]];
    if (state == CHOOSE)
      check_writer_claim <= choose_writer;

    if (!out_rst) begin
      if (state == GUARD && multiplier == '0)
        assert (32'(accumulator) == check_safe && (!decide_writer_known || phase == check_phase));
      if (state == BAND && multiplier == '0)
        assert (32'(accumulator) == check_banded);

      // A frame chosen while being written met S, and a drop met max(S, blanking) + BAND
      if (state == CHOOSE && decide_enable && choose_writer) begin
        assert (check_phase >= check_safe);
        if (writer_skips)
          assert (check_phase >= check_banded);
      end
      if (state == ACCOUNT && granted && !granted_complete)
        assert (!claim_hold && claim_seq == decide_seq && check_phase >= check_safe);

      // A granted drop through the writer's frame
      if (state == ACCOUNT && granted && !claim_hold && check_writer_claim && previous_valid
          && granted_gap > 8'd1 && !granted_gap[7])
        assert (check_phase >= check_skip_floor + 32'(decide_band) * 32'(OUT_LINE_CLOCKS));

      // No claim while ENABLE is low
      if (claim_send)
        assert (decide_enable);

      // Frame flags against the frame shown before: DROP and REPEAT need a
      // valid shown frame, a saturated latency is held, and HOLD clears only
      // through a granted claim of a camera frame
      if (frame_start) begin
        if (next_drop != 7'd0)
          assert (cur_valid && next_valid && !check_resync && 8'(next_seq - cur_seq) == 8'(next_drop) + 8'd1
                  && 8'(next_seq - cur_seq) < STALE_GAP);
        if (next_repeat)
          assert (cur_valid && next_valid && next_seq == cur_seq);
        if (check_decided && next_latency == LATENCY_UNKNOWN)
          assert (next_hold);
        if (check_decided && cur_held && !next_hold)
          assert (check_claimed_frame);
      end

      // Release window: statuses in cycles 1 to 16 after the reset take no stamp
      if (status_valid)
        assert (release_window[RELEASE_CLOCKS-1] == (check_release_count < 5'(RELEASE_CLOCKS)));

      // Status pipeline: one status at a time, Lo and the start time as specified
      if (status_valid)
        assert (!status_scaled && !status_apply);
      if (status_scaled)
        assert (incoming_period_scaled == line_period_out(incoming_period));
      if (status_apply)
        assert (stamp_start == frame_start_time(incoming_time, incoming_event_line, incoming_period,
                                                previous_stamp));
    end
  end
`endif

endmodule
