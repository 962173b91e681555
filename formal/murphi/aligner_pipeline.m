-- Frame aligner decision pipeline of one channel, cycle by cycle, against the frame store table

-- Time runs in ticks of half an output line. Inside a tick the aligner runs out_clk cycles, and
-- the memory side (camera events, writer status, claim service) falls between any two of them.
-- Sequence numbers are ages as in buffer_ownership.m.

const
  BUFFERS: 3;
  TICKS_PER_LINE: 2;
  ACTIVE_LINES: 6;
  TOTAL_LINES: 17;
  OUT_TICKS: TOTAL_LINES * TICKS_PER_LINE;
  DECIDE_TICK: ACTIVE_LINES * TICKS_PER_LINE;
  GO_TICK: (TOTAL_LINES - 4) * TICKS_PER_LINE;
  BLANK_TICKS: OUT_TICKS - DECIDE_TICK;
  GO_TICKS: OUT_TICKS - GO_TICK;
  PREFETCH_LINES: 4;
  GUARD_FETCH: 1;
  GUARD_LINES: 10;
  BAND_LINES: 2;
  MAX_AGE: 5;

  -- A stamp age saturates past every threshold, at decide and at go.
  MAX_TICKS: 21;

type
  buf_t: scalarset(BUFFERS);
  age_t: 0..MAX_AGE;
  tick_t: 0..OUT_TICKS-1;
  cam_tick_t: 0..47;
  line_t: 0..ACTIVE_LINES-1;
  next_t: 0..ACTIVE_LINES;
  count_t: 0..MAX_TICKS;
  phase_t: 0..63;
  pipe_t: 0..3;
  state_t: enum { FREE, WRITING, COMPLETE, PARTIAL };
  fsm_t: enum { IDLE, DATAPATH, CHOOSE, GRANT, ACCOUNT };
  step_t: enum { NEXT, REPEAT, DROP, HOLD };

  entry_t: record
    state: state_t;
    seq: age_t;
    first: line_t;
    next: next_t;
  end;

  find_t: record
    found: boolean;
    b: buf_t;
  end;

var
  -- camera (fixed per run: line period, nominal frame period)
  line_ticks: 2..3;
  frame_ticks: 33..41;
  cam_tick: cam_tick_t;
  jittery: boolean;
  jitter: -1..1;
  due: cam_tick_t;
  cam_lost: boolean;
  losses: 0..2;
  steady: 0..3;

  -- frame store, memory domain
  table: array [buf_t] of entry_t;
  writing: buf_t;
  started: boolean;
  claimed: buf_t;

  -- writer status bundle, held until the aligner has applied it
  status_full: boolean;
  status_seq: age_t;
  status_lost: boolean;
  status_complete: age_t;
  status_complete_valid: boolean;
  status_event: 0..3;
  pipe: pipe_t;

  -- claim and grant bundles
  claim_full: boolean;
  claim_seq: age_t;
  claim_hold: boolean;
  grant_full: boolean;
  grant_granted: boolean;
  grant_seq: age_t;

  -- output timing; pulse marks the decide, go or frame start cycle still to come in this tick
  out_tick: tick_t;
  pulse: boolean;

  -- aligner status registers
  have_status: boolean;
  w_seq: age_t;
  w_ticks: count_t;
  al_lost: boolean;
  c_seq: age_t;
  c_valid: boolean;
  lost_since_decide: boolean;
  rejoin_since_decide: boolean;

  -- aligner decision registers
  fsm: fsm_t;
  datapath: 0..1;
  rerun: boolean;
  go_pending: boolean;
  recheck_armed: boolean;
  hold_armed: boolean;
  d_seq: age_t;
  d_phase: phase_t;
  d_lost: boolean;
  d_lost_after_go: boolean;
  d_c: age_t;
  d_c_valid: boolean;
  d_have_status: boolean;
  sent_hold: boolean;
  granted: boolean;
  granted_seq: age_t;

  -- shown frame and the frame that follows it
  cur_seq: age_t;
  cur_valid: boolean;
  next_seq: age_t;
  next_valid: boolean;
  next_hold: boolean;
  next_lost: boolean;
  next_repeat: boolean;
  next_drop: boolean;

  -- checks: last step of a steady camera, the camera's own frame start age, and the re-run case
  last_step: step_t;
  frame_age: count_t;
  camera_lost_at_decide: boolean;
  camera_kept_since_decide: boolean;
  rejoin_ready: boolean;

  -- checks: losses applied after go, and a decide that finds such a loss over with cur valid
  go_sent: boolean;
  loss_seen_after_go: boolean;
  returned_at_decide: boolean;

-- arithmetic of the small model
function guard_s(): phase_t;
var drift: phase_t;
begin
  drift := 0;
  if line_ticks > TICKS_PER_LINE then
    drift := (ACTIVE_LINES - 1) * (line_ticks - TICKS_PER_LINE);
  endif;
  return drift + GUARD_LINES * TICKS_PER_LINE;
end;

-- A drop through the newest frame needs max(S, blanking) + BAND.
function skip_s(): phase_t;
var floor: phase_t;
begin
  floor := guard_s();
  if floor < BLANK_TICKS then
    floor := BLANK_TICKS;
  endif;
  return floor + BAND_LINES * TICKS_PER_LINE;
end;

-- Fetch tick of output line n, counted from the go point. Lines 0 to 3 may all be fetched right
-- after the go point, the others as soon as the formatter frees a queue slot.
function fetch_tick(n: line_t): 0..31;
begin
  if n < PREFETCH_LINES then
    return 0;
  endif;
  return GO_TICKS + (n - PREFETCH_LINES + 1) * TICKS_PER_LINE;
end;

-- Line m is in memory m + 1 camera lines after the camera frame start. Line n is fetched once
-- line n + GUARD_FETCH is there, and the last line once it is there itself, because the frame is
-- closed at its last line. The phase is the true one, counted back from the next output frame
-- start, which is GO_TICKS after the go point.
function guard_holds(phase: phase_t; first: line_t): boolean;
var need: 0..ACTIVE_LINES+GUARD_FETCH;
begin
  for n: line_t do
    if n >= first then
      need := n + GUARD_FETCH;
      if need > ACTIVE_LINES - 1 then
        need := ACTIVE_LINES - 1;
      endif;
      if fetch_tick(n) + phase < GO_TICKS + (need + 1) * line_ticks then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- buffer table
function is_claimed(b: buf_t): boolean;
begin
  return !isundefined(claimed) & claimed = b;
end;

function older_by_one(a: age_t): age_t;
begin
  if a = MAX_AGE then
    return a;
  endif;
  return a + 1;
end;

function newest_complete(skip_claimed: boolean): find_t;
var r: find_t;
begin
  r.found := false;
  undefine r.b;
  for b: buf_t do
    if table[b].state = COMPLETE & table[b].seq < MAX_AGE & !(skip_claimed & is_claimed(b)) then
      if !r.found then
        r.found := true;
        r.b := b;
      elsif table[b].seq < table[r.b].seq then
        r.b := b;
      endif;
    endif;
  endfor;
  return r;
end;

function holds_seq(s: age_t): find_t;
var r: find_t;
begin
  r.found := false;
  undefine r.b;
  for b: buf_t do
    if table[b].state != FREE & s < MAX_AGE then
      if table[b].seq = s then
        r.found := true;
        r.b := b;
      endif;
    endif;
  endfor;
  return r;
end;

function pick_candidate(b: buf_t): boolean;
var keep: find_t;
begin
  keep := newest_complete(true);
  return !is_claimed(b) & !(keep.found & keep.b = b);
end;

function rank(b: buf_t): 0..MAX_AGE+1;
begin
  if table[b].state = FREE then
    return MAX_AGE + 1;
  endif;
  return table[b].seq;
end;

function oldest_candidate(b: buf_t): boolean;
begin
  return pick_candidate(b) &
         forall c: buf_t do pick_candidate(c) -> rank(c) <= rank(b) end;
end;

procedure age_seq(var s: age_t);
begin
  if !isundefined(s) then
    s := older_by_one(s);
  endif;
end;

-- A freed buffer that is still claimed keeps its number, so that it ages with the claim.
procedure age_all();
begin
  for b: buf_t do
    age_seq(table[b].seq);
  endfor;
  age_seq(status_seq);
  age_seq(status_complete);
  age_seq(claim_seq);
  age_seq(grant_seq);
  age_seq(w_seq);
  age_seq(c_seq);
  age_seq(d_seq);
  age_seq(d_c);
  age_seq(granted_seq);
  age_seq(cur_seq);
  age_seq(next_seq);
  for b: buf_t do
    if table[b].state != FREE & table[b].seq = MAX_AGE & !is_claimed(b) then
      table[b].state := FREE;
      undefine table[b].seq;
      undefine table[b].first;
      undefine table[b].next;
    endif;
  endfor;
end;

procedure send_status(event: 0..3);
var c: find_t;
begin
  assert !status_full "status while one is outstanding";
  c := newest_complete(false);
  status_full := true;
  status_seq := 0;
  status_lost := cam_lost;
  status_event := event;
  status_complete_valid := c.found;
  if c.found then
    status_complete := table[c.b].seq;
  else
    undefine status_complete;
  endif;
end;

procedure start_frame(first: line_t);
var b: buf_t;
var found: boolean;
begin
  found := false;
  for x: buf_t do
    if !found & oldest_candidate(x) then
      found := true;
      b := x;
    endif;
  endfor;
  assert found "writer pick finds no buffer";
  age_all();
  table[b].state := WRITING;
  table[b].seq := 0;
  table[b].first := first;
  table[b].next := first;
  writing := b;
  started := true;
  send_status(first);
end;

-- A frame without a written line holds nothing and is freed.
procedure close_frame(s: state_t);
begin
  if !isundefined(writing) then
    if table[writing].next = table[writing].first then
      table[writing].state := FREE;
      if !is_claimed(writing) then
        undefine table[writing].seq;
      endif;
      undefine table[writing].first;
      undefine table[writing].next;
    else
      table[writing].state := s;
    endif;
    undefine writing;
  endif;
end;

-- Camera: 30 fps with a tick of drift either way, or 25 fps. A run has either a steady camera
-- with a tick of jitter, or a camera without jitter that is lost and rejoins. A drifting camera
-- passes every phase, and a steady one at the output rate starts at any phase. A camera that is
-- lost runs at the output rate or at 25 fps, because its rejoin sets the phase anyway.
ruleset camera: 0..3; jitter_on: boolean; offset: 1..OUT_TICKS do
  startstate "reset"
  begin
    jittery := jitter_on;
    if camera = 3 then
      line_ticks := 3;
      frame_ticks := 41;
    elsif jitter_on then
      line_ticks := 2;
      frame_ticks := OUT_TICKS - 1 + camera;
    else
      line_ticks := 2;
      frame_ticks := OUT_TICKS;
    endif;
    cam_tick := 0;
    jitter := 0;
    due := frame_ticks;
    if camera = 1 & jitter_on then
      due := offset;
    endif;
    cam_lost := false;
    losses := 0;
    steady := 0;

    for b: buf_t do
      table[b].state := FREE;
      undefine table[b].seq;
      undefine table[b].first;
      undefine table[b].next;
    endfor;
    undefine writing;
    started := false;
    undefine claimed;

    status_full := false;
    undefine status_seq;
    undefine status_lost;
    undefine status_complete;
    undefine status_complete_valid;
    undefine status_event;
    pipe := 0;
    claim_full := false;
    undefine claim_seq;
    undefine claim_hold;
    grant_full := false;
    undefine grant_granted;
    undefine grant_seq;

    out_tick := 0;
    pulse := false;

    have_status := false;
    undefine w_seq;
    w_ticks := MAX_TICKS;
    al_lost := false;
    undefine c_seq;
    c_valid := false;
    lost_since_decide := false;
    rejoin_since_decide := false;

    fsm := IDLE;
    undefine datapath;
    undefine rerun;
    go_pending := false;
    recheck_armed := false;
    hold_armed := false;
    undefine d_seq;
    undefine d_phase;
    undefine d_lost;
    undefine d_lost_after_go;
    undefine d_c;
    undefine d_c_valid;
    undefine d_have_status;
    undefine sent_hold;
    undefine granted;
    undefine granted_seq;

    undefine cur_seq;
    cur_valid := false;
    undefine next_seq;
    next_valid := false;
    next_hold := false;
    next_lost := false;
    next_repeat := false;
    next_drop := false;

    if jitter_on then
      last_step := NEXT;
    else
      undefine last_step;
    endif;
    frame_age := MAX_TICKS;
    camera_lost_at_decide := false;
    camera_kept_since_decide := false;
    rejoin_ready := false;

    -- Before the first go every loss counts as seen after go.
    go_sent := true;
    loss_seen_after_go := false;
    undefine returned_at_decide;
  end;
end;

-- time
function tick_blocked(): boolean;
begin
  return status_full | claim_full | grant_full | pulse | fsm != IDLE | go_pending |
         (!cam_lost & cam_tick = due);
end;

rule "tick"
  !tick_blocked()
==>
var n: 0..47;
begin
  out_tick := (out_tick + 1) % OUT_TICKS;
  pulse := out_tick = 0 | out_tick = DECIDE_TICK | out_tick = GO_TICK;
  if w_ticks < MAX_TICKS then
    w_ticks := w_ticks + 1;
  endif;
  if frame_age < MAX_TICKS then
    frame_age := frame_age + 1;
  endif;

  -- The re-run case: the camera was lost at decide, came back after it and stayed, and at go its
  -- newest frame meets even the drop threshold.
  if out_tick = DECIDE_TICK then
    camera_lost_at_decide := cam_lost;
    camera_kept_since_decide := true;
  endif;
  if out_tick = GO_TICK then
    rejoin_ready := camera_lost_at_decide & camera_kept_since_decide & !cam_lost &
                    GO_TICKS + frame_age >= skip_s();
  endif;

  -- camera lines; the frame closes at its last line
  if !cam_lost then
    cam_tick := cam_tick + 1;
    if !isundefined(writing) then
      n := cam_tick / line_ticks;
      if n > ACTIVE_LINES then
        n := ACTIVE_LINES;
      endif;
      if n > table[writing].next then
        table[writing].next := n;
      endif;
      if table[writing].next = ACTIVE_LINES then
        close_frame(COMPLETE);
      endif;
    endif;
  endif;
end;

-- camera frame start, with the next period jittered by one tick either way
ruleset j: -1..1 do
  rule "camera frame start"
    !cam_lost & cam_tick = due & !status_full & (jittery | j = 0)
  ==>
  begin
    close_frame(COMPLETE);
    cam_tick := 0;
    due := frame_ticks + j - jitter;
    jitter := j;
    frame_age := 0;
    start_frame(0);
  end;
end;

rule "camera loss"
  !jittery & !cam_lost & losses < 2 & !status_full
==>
begin
  cam_lost := true;
  losses := losses + 1;
  steady := 0;
  camera_kept_since_decide := false;
  close_frame(PARTIAL);
  if started then
    send_status(0);
  endif;
end;

-- The camera resumes at line k of a frame: 0 without line numbers, or 3 with them. Its frame
-- starts k lines before, but never before the previous frame start.
ruleset k: line_t do
  rule "camera rejoin"
    (k = 0 | k = 3) & cam_lost & !status_full
  ==>
  begin
    cam_lost := false;
    steady := 0;
    cam_tick := k * line_ticks;
    jitter := 0;
    due := frame_ticks;
    if k * line_ticks < frame_age then
      frame_age := k * line_ticks;
    endif;
    start_frame(k);
  end;
end;

-- The status is on the aligner's input for one cycle, and the pipeline applies it two cycles later.
rule "status arrives"
  status_full & pipe = 0
==>
begin
  pipe := 1;
end;

rule "claim service"
  claim_full & !grant_full
==>
var r: find_t;
begin
  if claim_hold then
    r := newest_complete(false);
  else
    r := holds_seq(claim_seq);
  endif;
  -- A frame granted while it is being written must be read behind the writer. The true phase
  -- is counted from the camera's own frame start.
  if r.found then
    if table[r.b].state = WRITING then
      assert guard_holds(cam_tick + OUT_TICKS - out_tick, table[r.b].first)
        "choice breaks the guard";
    endif;
  endif;

  grant_full := true;
  grant_granted := r.found;
  if r.found then
    if !isundefined(claimed) then
      if table[claimed].state = FREE then
        undefine table[claimed].seq;
      endif;
    endif;
    claimed := r.b;
    grant_seq := table[r.b].seq;
  else
    undefine grant_seq;
  endif;
  claim_full := false;
  undefine claim_seq;
end;

-- aligner, one out_clk cycle
function cycle_due(): boolean;
begin
  return pulse | pipe != 0 | (fsm = IDLE & go_pending) | fsm = DATAPATH | fsm = CHOOSE |
         (fsm = GRANT & grant_full) | fsm = ACCOUNT;
end;

procedure apply_status();
var offset: count_t;
begin
  if !have_status | w_seq != status_seq then
    -- virtual start, never before the previous stamp
    offset := status_event * line_ticks;
    if offset > w_ticks then
      offset := w_ticks;
    endif;
    w_ticks := offset;
  endif;
  have_status := true;
  w_seq := status_seq;
  al_lost := status_lost;
  c_valid := status_complete_valid;
  if c_valid then
    c_seq := status_complete;
  else
    undefine c_seq;
  endif;
  if status_lost then
    lost_since_decide := true;
    if go_sent then
      loss_seen_after_go := true;
    endif;
  else
    rejoin_since_decide := true;
  endif;
  status_full := false;
  undefine status_seq;
  undefine status_lost;
  undefine status_complete;
  undefine status_complete_valid;
  undefine status_event;
end;

procedure send_claim(s: age_t; hold: boolean);
begin
  assert !claim_full "second claim while one is outstanding";
  claim_full := true;
  claim_hold := hold;
  if hold then
    undefine claim_seq;
  else
    claim_seq := s;
  endif;
end;

-- Hysteresis: a steady camera never drops right after a repeat nor repeats right after a drop.
-- The first three frames after reset are left out, while the aligner catches up.
procedure commit_frame();
var step: step_t;
begin
  assert !(rejoin_ready & camera_kept_since_decide & next_hold)
    "hold kept after a rejoin announced before go";
  if jittery then
    if next_hold then
      step := HOLD;
    elsif next_drop then
      step := DROP;
    elsif next_repeat then
      step := REPEAT;
    else
      step := NEXT;
    endif;
    if steady = 3 then
      assert !(last_step = REPEAT & step = DROP) "drop right after a repeat";
      assert !(last_step = DROP & step = REPEAT) "repeat right after a drop";
    endif;
    last_step := step;
    if steady < 3 then
      steady := steady + 1;
    endif;
  endif;
  cur_valid := next_valid;
  if next_valid then
    cur_seq := next_seq;
  endif;
  next_hold := false;
  next_lost := false;
  next_repeat := next_valid;
  next_drop := false;
  rejoin_ready := false;
end;

-- The decision reads the registers as they were before this cycle, and the status applied in
-- this cycle overrides the flags that the decision clears, as the RTL's last assignment does.
rule "out cycle"
  cycle_due()
==>
var decide_now: boolean;
var go_now: boolean;
var start_now: boolean;
var rerun_now: boolean;
var apply_now: boolean;
var writer_ready: boolean;
var complete_ready: boolean;
var decide_loss: boolean;
var choose_hold: boolean;
var choose_writer: boolean;
var choose_complete: boolean;
var skips: boolean;
begin
  decide_now := pulse & out_tick = DECIDE_TICK;
  go_now := pulse & out_tick = GO_TICK;
  start_now := pulse & out_tick = 0;
  pulse := false;
  apply_now := pipe = 3;
  if pipe != 0 then
    pipe := (pipe + 1) % 4;
  endif;

  switch fsm
  case IDLE:
    -- a hold decision runs again at go once a status without lost has come in
    rerun_now := go_pending & hold_armed & rejoin_since_decide & !al_lost;
    if decide_now | rerun_now then
      if have_status then
        d_seq := w_seq;
      endif;
      d_lost := al_lost;
      d_lost_after_go := decide_now & lost_since_decide & cur_valid;
      d_have_status := have_status;
      d_c_valid := c_valid;
      if c_valid then
        d_c := c_seq;
      endif;
      if decide_now then
        d_phase := BLANK_TICKS + w_ticks;
      else
        d_phase := GO_TICKS + w_ticks;
      endif;

      -- The flag must hold exactly the losses applied since go was sent.
      if decide_now then
        assert lost_since_decide = loss_seen_after_go "loss flag at decide differs from the losses after go";
      endif;
      returned_at_decide := decide_now & loss_seen_after_go & !al_lost & have_status & cur_valid;
      loss_seen_after_go := false;
      go_sent := false;

      rerun := !decide_now;
      recheck_armed := false;
      hold_armed := false;
      lost_since_decide := false;
      rejoin_since_decide := false;
      datapath := 1;
      fsm := DATAPATH;
    elsif go_pending then
      if recheck_armed & lost_since_decide then
        send_claim(0, true);
        sent_hold := true;
        next_hold := true;
        next_lost := true;
        rerun := false;
        recheck_armed := false;
        lost_since_decide := false;
        fsm := GRANT;
      else
        assert !al_lost | next_hold "loss seen before the go point but the frame is no hold";

        -- the re-check flags are not read again before the next decide
        recheck_armed := false;
        hold_armed := false;
        lost_since_decide := false;
        rejoin_since_decide := false;
        go_pending := false;
        go_sent := true;
      endif;
    endif;

  -- The datapath works on the snapshot only. Its three cycles let a status that arrives with
  -- decide be applied before the choice.
  case DATAPATH:
    if datapath = 0 then
      undefine datapath;
      fsm := CHOOSE;
    else
      datapath := datapath - 1;
    endif;

  case CHOOSE:
    writer_ready := false;
    complete_ready := false;
    if d_have_status then
      skips := cur_valid & d_seq + 1 < cur_seq;
      writer_ready := !cur_valid | d_seq < cur_seq;
      if skips then
        writer_ready := writer_ready & d_phase >= skip_s();
      else
        writer_ready := writer_ready & d_phase >= guard_s();
      endif;
      complete_ready := d_c_valid & (!cur_valid | d_c < cur_seq);
    endif;

    -- A loss seen after go and over by decide may have cut cur, so it holds only where cur
    -- would be repeated.
    decide_loss := d_lost | (d_lost_after_go & !writer_ready & !complete_ready);
    choose_hold := decide_loss | !d_have_status;
    choose_writer := !choose_hold & writer_ready;
    choose_complete := !choose_hold & !choose_writer & complete_ready;

    -- Hysteresis acts on the drop side only: the next frame is never held back by the band.
    if !choose_hold & cur_valid & d_seq + 1 = cur_seq & d_phase >= guard_s() then
      assert choose_writer "band delays the next frame";
    endif;

    if !rerun then
      next_hold := choose_hold;
      next_lost := decide_loss;
    endif;

    -- loss after go and over by decide
    if returned_at_decide then
      if writer_ready | complete_ready then
        assert !choose_hold & !next_lost "hold after a loss after go although a newer frame can be claimed";
      else
        assert choose_hold & next_hold & next_lost "frame shown at a loss after go repeated without a hold";
      endif;
    endif;

    recheck_armed := !choose_hold;
    hold_armed := choose_hold;
    if choose_hold then
      send_claim(0, true);
    elsif choose_writer then
      send_claim(d_seq, false);
    elsif choose_complete then
      send_claim(d_c, false);
    endif;
    if choose_hold | choose_writer | choose_complete then
      sent_hold := choose_hold;
      fsm := GRANT;
    else
      undefine rerun;
      fsm := IDLE;
    endif;
    undefine d_seq;
    undefine d_phase;
    undefine d_lost;
    undefine d_lost_after_go;
    undefine d_c;
    undefine d_c_valid;
    undefine d_have_status;
    undefine returned_at_decide;

  case GRANT:
    if grant_full then
      granted := grant_granted;
      if grant_granted then
        granted_seq := grant_seq;
      endif;
      grant_full := false;
      undefine grant_granted;
      undefine grant_seq;
      fsm := ACCOUNT;
    endif;

  -- A refused claim leaves the frame that the store already holds. A re-run clears HOLD and LOST
  -- only through a granted claim.
  case ACCOUNT:
    if granted then
      if cur_valid & !sent_hold then
        assert granted_seq <= cur_seq "aligner shows an older frame";
      endif;
      next_seq := granted_seq;
      next_valid := true;
      next_repeat := cur_valid & granted_seq = cur_seq;
      next_drop := cur_valid & granted_seq + 1 < cur_seq;
      if rerun then
        next_hold := false;
        next_lost := false;
      endif;
    endif;
    undefine granted;
    undefine granted_seq;
    undefine sent_hold;
    undefine claim_hold;
    undefine rerun;
    fsm := IDLE;
  endswitch;

  if go_now then
    go_pending := true;
  endif;
  if start_now then
    commit_frame();
  endif;
  if apply_now then
    apply_status();
  endif;
end;

-- consistency
invariant "aligner and frame store agree on the shown frame"
  (fsm = IDLE & !claim_full & !grant_full) ->
    (next_valid = !isundefined(claimed) &
     (next_valid -> table[claimed].seq = next_seq));

invariant "claimed buffer keeps its frame"
  !isundefined(claimed) -> !isundefined(table[claimed].seq);

invariant "pipeline finishes within the tick"
  (pulse & (out_tick = DECIDE_TICK | out_tick = 0)) -> (fsm = IDLE & !go_pending);

liveness "every output frame reaches its start"
  pulse & out_tick = 0;
