-- Provisional frames and the hold claim that follows them, in the buffer ownership model of one
-- channel whose camera sends no line numbers

-- Sequence numbers are kept as ages: 0 is the frame the writer took last, and every pick ages all
-- stored numbers by one. MAX_AGE stands for the stale limit of the RTL (64 behind the newest
-- frame), so an age saturates there and a stale frame counts as older than every other one.
-- Buffer numbers are a scalarset, and an undefined buffer reference means none.
--
-- A camera without line numbers that rejoins in active video writes a provisional frame: its
-- lines are stored from memory line 0, it sends no status when it opens, and its lines get their
-- place when it closes. The input line queue closes it at the frame end and announces it, and the
-- writer closes it in the table once the lines still queued are written. A standing hold claim
-- follows it at that close.

const
  BUFFERS: 3;
  LINES: 2;
  GUARD_FETCH: 1;
  MAX_AGE: 5;

  -- camera losses in one run
  MAX_LOSSES: 2;

type
  buf_t: scalarset(BUFFERS);
  line_t: 0..LINES-1;
  next_t: 0..LINES;
  age_t: 0..MAX_AGE;
  rank_t: 0..MAX_AGE+1;
  pos_t: 0..2;
  state_t: enum { FREE, WRITING, COMPLETE, PARTIAL };
  phase_t: enum { SHOWING, CLAIMING, READY, RECLAIMING };
  choice_t: enum { TAKE_HOLD, TAKE_NEWEST, TAKE_COMPLETE, TAKE_REPEAT };

  entry_t: record
    state: state_t;
    seq: age_t;
    first: line_t;
    next: next_t;
    -- a provisional frame, lines not yet placed
    prov: boolean;
    -- placed at other lines than the camera's
    misplaced: boolean;
  end;

  find_t: record
    found: boolean;
    b: buf_t;
  end;

  status_t: record
    seq: age_t;
    lost: boolean;
    complete_seq: age_t;
    complete_valid: boolean;
  end;

  claim_t: record
    seq: age_t;
    hold: boolean;
  end;

  grant_t: record
    granted: boolean;
    seq: age_t;
  end;

var
  -- frame store, memory domain
  table: array [buf_t] of entry_t;
  writing: buf_t;
  started: boolean;
  pick_pending: boolean;
  pick_first: line_t;
  pick_prov: boolean;
  claimed: buf_t;
  claimed_seq: age_t;
  -- the standing claim is a granted hold claim
  claim_by_hold: boolean;
  -- that claim has moved to a provisional frame at its close, away from the frame shown
  followed: boolean;

  -- provisional frame: the newest frame picked is not announced yet, the queue has closed it
  -- (counted lines, one handed line still to write), statuses wait for its close in the table
  unannounced: boolean;
  prov_closed: boolean;
  prov_counted: next_t;
  prov_backlog: boolean;
  status_held: boolean;

  -- camera
  cam_lost: boolean;
  losses: 0..MAX_LOSSES;
  cam_gap: 0..2;
  cam_pos: pos_t;
  cam_slid: boolean;
  start_late: boolean;

  -- read engine, memory domain
  reading: boolean;
  out_line: next_t;
  fetching: boolean;
  fetch_buf: buf_t;
  fetch_line: line_t;
  fetch_seq: age_t;

  -- request/acknowledge bundles
  status_dirty: boolean;
  status_full: boolean;
  status_msg: status_t;
  claim_full: boolean;
  claim_msg: claim_t;
  grant_full: boolean;
  grant_msg: grant_t;
  go_full: boolean;

  -- frame aligner, output domain
  phase: phase_t;
  cur_seq: age_t;
  cur_valid: boolean;
  w_seq: age_t;
  w_valid: boolean;
  w_fresh: boolean;
  al_lost: boolean;
  c_seq: age_t;
  c_valid: boolean;
  claim_hold: boolean;
  hold_sent: boolean;
  hold_armed: boolean;
  recheck_armed: boolean;
  lost_since_decide: boolean;
  rejoin_since_decide: boolean;

  -- check: a claim by number for this output frame reached its frame after a loss had cut it
  claimed_cut: boolean;

-- buffer references
function is_claimed(b: buf_t): boolean;
begin
  return !isundefined(claimed) & claimed = b;
end;

function is_fetched(b: buf_t): boolean;
begin
  return fetching & fetch_buf = b;
end;

function written(b: buf_t; n: line_t): boolean;
begin
  return table[b].state != FREE & table[b].first <= n & n < table[b].next;
end;

-- sequence ages
function newer(a: age_t; b: age_t): boolean;
begin
  return a < b;
end;

function older_by_one(a: age_t): age_t;
begin
  if a = MAX_AGE then
    return a;
  endif;
  return a + 1;
end;

procedure free_entry(b: buf_t);
begin
  table[b].state := FREE;
  undefine table[b].seq;
  undefine table[b].first;
  undefine table[b].next;
  undefine table[b].prov;
  undefine table[b].misplaced;
end;

-- A freed buffer that is still claimed keeps its number, so that it ages with the claim.
procedure age_all();
begin
  for b: buf_t do
    if !isundefined(table[b].seq) then
      table[b].seq := older_by_one(table[b].seq);
    endif;
  endfor;
  if !isundefined(claimed) then
    claimed_seq := older_by_one(claimed_seq);
  endif;
  if fetching then
    fetch_seq := older_by_one(fetch_seq);
  endif;
  if status_full then
    status_msg.seq := older_by_one(status_msg.seq);
    if status_msg.complete_valid then
      status_msg.complete_seq := older_by_one(status_msg.complete_seq);
    endif;
  endif;
  if claim_full & !claim_msg.hold then
    claim_msg.seq := older_by_one(claim_msg.seq);
  endif;
  if grant_full & grant_msg.granted then
    grant_msg.seq := older_by_one(grant_msg.seq);
  endif;
  if cur_valid then
    cur_seq := older_by_one(cur_seq);
  endif;
  if w_valid then
    w_seq := older_by_one(w_seq);
  endif;
  if c_valid then
    c_seq := older_by_one(c_seq);
  endif;

  -- stale frames leave the table once nothing holds them
  for b: buf_t do
    if table[b].state != FREE then
      if table[b].seq = MAX_AGE & !is_claimed(b) & !is_fetched(b) then
        free_entry(b);
      endif;
    endif;
  endfor;
end;

-- buffer table queries
function usable_complete(b: buf_t): boolean;
begin
  return table[b].state = COMPLETE & table[b].seq < MAX_AGE;
end;

-- Newest complete frame that is not stale. Without the claimed one it is the read engine's
-- substitution source.
function newest_complete(skip_claimed: boolean): find_t;
var r: find_t;
begin
  r.found := false;
  undefine r.b;
  for b: buf_t do
    if usable_complete(b) & !(skip_claimed & is_claimed(b)) then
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

-- Line n of a closed frame, its last line for the tail of a complete frame, or none (LINES).
function source_line(b: buf_t; n: line_t): next_t;
begin
  if table[b].next = table[b].first then
    return LINES;
  elsif table[b].first <= n & n < table[b].next then
    return n;
  elsif n >= table[b].next & table[b].state = COMPLETE then
    return table[b].next - 1;
  endif;
  return LINES;
end;

-- Writer pick: the oldest buffer that is neither claimed nor the substitution source, so
-- neither the claimed frame nor the newest complete frame besides it.
function pick_candidate(b: buf_t): boolean;
var keep: find_t;
begin
  keep := newest_complete(true);
  return !is_claimed(b) & !(keep.found & keep.b = b);
end;

function rank(b: buf_t): rank_t;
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

procedure start_frame(b: buf_t);
begin
  age_all();
  table[b].state := WRITING;
  table[b].seq := 0;
  table[b].first := pick_first;
  table[b].next := pick_first;
  table[b].prov := pick_prov;
  table[b].misplaced := false;
  writing := b;
  unannounced := pick_prov;
  if !pick_prov then
    started := true;
    status_dirty := true;
  endif;
  pick_pending := false;
  undefine pick_first;
  undefine pick_prov;
end;

-- A frame without a written line holds nothing and is freed, and so is a provisional frame that a
-- frame start or a loss ends before the queue closed it.
procedure close_frame(s: state_t);
begin
  if !isundefined(writing) then
    if table[writing].next = table[writing].first | table[writing].prov then
      table[writing].state := FREE;
      if !is_claimed(writing) then
        undefine table[writing].seq;
      endif;
      undefine table[writing].first;
      undefine table[writing].next;
      undefine table[writing].prov;
      undefine table[writing].misplaced;
    else
      table[writing].state := s;
    endif;
    undefine writing;
  endif;
end;

-- aligner side of the bundles
procedure send_claim(s: age_t; hold: boolean);
begin
  assert !claim_full "second claim while one is outstanding";
  claim_full := true;
  claim_hold := hold;
  if hold then
    hold_sent := true;
  endif;
  claim_msg.hold := hold;
  if hold then
    undefine claim_msg.seq;
  else
    claim_msg.seq := s;
  endif;
end;

procedure send_go();
begin
  assert !go_full "second go while one is outstanding";
  assert !al_lost | hold_sent "loss seen before the go point but the frame is no hold";
  assert !claimed_cut | hold_sent "cut frame shown as a new frame";
  claimed_cut := false;
  go_full := true;
  phase := SHOWING;
  undefine hold_sent;
end;

startstate "reset"
begin
  for b: buf_t do
    free_entry(b);
  endfor;
  undefine writing;
  started := false;
  pick_pending := false;
  undefine pick_first;
  undefine pick_prov;
  undefine claimed;
  undefine claimed_seq;
  undefine claim_by_hold;
  followed := false;
  unannounced := false;
  prov_closed := false;
  undefine prov_counted;
  undefine prov_backlog;
  status_held := false;

  cam_lost := false;
  losses := 0;
  cam_gap := 2;
  undefine cam_pos;
  cam_slid := false;
  start_late := false;

  reading := false;
  undefine out_line;
  fetching := false;
  undefine fetch_buf;
  undefine fetch_line;
  undefine fetch_seq;

  status_dirty := false;
  status_full := false;
  undefine status_msg;
  claim_full := false;
  undefine claim_msg;
  grant_full := false;
  undefine grant_msg;
  go_full := false;

  phase := SHOWING;
  undefine cur_seq;
  cur_valid := false;
  undefine w_seq;
  w_valid := false;
  w_fresh := false;
  al_lost := false;
  undefine c_seq;
  c_valid := false;
  undefine claim_hold;
  undefine hold_sent;
  hold_armed := false;
  recheck_armed := false;
  lost_since_decide := false;
  rejoin_since_decide := false;
  claimed_cut := false;
end;

-- timing abstraction

-- A status transfer takes microseconds. It is over before the go point and before the read
-- engine's next line, and before the decision unless the camera event came after the last line
-- fetch (start_late). So is a pick, except that it may wait for one line fetch.
function status_quiet(): boolean;
begin
  return !status_dirty & !status_full;
end;

function writer_quiet(): boolean;
begin
  return !pick_pending & status_quiet();
end;

-- Output position of a camera event: 0 from the decision to the go point, 1 while the read engine
-- fetches, 2 from the last fetch to the next decision.
function out_pos(): pos_t;
begin
  if phase != SHOWING | go_full then
    return 0;
  elsif reading then
    return 1;
  endif;
  return 2;
end;

-- Camera frame starts come one camera frame apart, so about one output frame. A camera within 1%
-- of the output rate slides back by at most one position, and not in two frames running. A 25 fps
-- camera moves forward.
function start_in_time(): boolean;
var p: pos_t;
begin
  p := out_pos();
  if cam_gap = 2 then
    return true;
  elsif cam_gap = 1 then
    return p >= cam_pos | (p + 1 = cam_pos & !cam_slid);
  endif;
  return cam_pos = 0 & p = 2 & !cam_slid;
end;

procedure note_start();
var p: pos_t;
begin
  p := out_pos();
  cam_slid := cam_gap = 0 | (cam_gap = 1 & p < cam_pos);
  cam_pos := p;
  cam_gap := 0;
  start_late := p = 2;
end;

-- camera and writer
-- A provisional frame that the queue has closed is in the table before the next frame start,
-- which comes a vertical blanking after it.
rule "camera frame start"
  !cam_lost & writer_quiet() & start_in_time() & !prov_closed
==>
begin
  close_frame(COMPLETE);
  pick_pending := true;
  pick_first := 0;
  pick_prov := false;
  note_start();
end;

-- The pick waits while the read engine fetches a line from its candidate.
ruleset b: buf_t do
  rule "writer pick"
    pick_pending & oldest_candidate(b) & !is_fetched(b)
  ==>
  begin
    start_frame(b);
  end;
end;

-- The frame closes as complete as soon as its last line is written. A provisional frame is
-- closed by the queue instead, and after that close only a line handed before it is written.
rule "camera line"
  !cam_lost & !isundefined(writing) & !prov_closed
==>
begin
  if !table[writing].prov then
    table[writing].next := table[writing].next + 1;
    if table[writing].next = LINES then
      close_frame(COMPLETE);
    endif;
  elsif table[writing].next < LINES then
    table[writing].next := table[writing].next + 1;
  endif;
end;

rule "writer catches up"
  prov_closed & prov_backlog
==>
begin
  table[writing].next := table[writing].next + 1;
  prov_backlog := false;
end;

-- The queue closes a provisional frame at its frame end, or at its last line, with the lines
-- the core counted (at least those handed) and possibly one handed line not yet written. It
-- announces the frame, but its status waits for the close in the table.
ruleset counted: 1..LINES do
  ruleset backlog: boolean do
    rule "provisional frame end"
      !cam_lost & !isundefined(writing) & !prov_closed
    ==>
    var handed: next_t;
    begin
      if table[writing].prov then
        handed := table[writing].next;
        if backlog & handed < LINES then
          handed := handed + 1;
        endif;
        if handed > table[writing].first & counted >= handed &
           (backlog -> table[writing].next < LINES) then
          prov_closed := true;
          prov_counted := counted;
          prov_backlog := backlog;
          unannounced := false;
          started := true;
          status_dirty := true;
          status_held := true;
          start_late := out_pos() = 2;
        endif;
      endif;
    end;
  end;
end;

-- The writer closes the provisional frame as complete and places its lines, so that the counted
-- lines end at the last line. A standing hold claim moves to it.
rule "provisional close in the table"
  prov_closed & !prov_backlog
==>
var offset: next_t;
begin
  offset := LINES - prov_counted;
  table[writing].misplaced := offset != LINES - prov_counted;
  table[writing].first := table[writing].first + offset;
  table[writing].next := table[writing].next + offset;
  table[writing].prov := false;
  table[writing].state := COMPLETE;
  if !isundefined(claimed) then
    if claim_by_hold & claimed != writing then
      if table[claimed].state = FREE then
        undefine table[claimed].seq;
      endif;
      claimed := writing;
      claimed_seq := table[writing].seq;
      followed := true;
    endif;
  endif;
  undefine writing;
  prov_closed := false;
  undefine prov_counted;
  undefine prov_backlog;
  status_held := false;
end;

-- A loss after the queue's close leaves the provisional frame to the writer.
rule "camera loss"
  !cam_lost & losses < MAX_LOSSES
==>
begin
  cam_lost := true;
  losses := losses + 1;
  if !prov_closed then
    close_frame(PARTIAL);
  endif;
  pick_pending := false;
  undefine pick_first;
  undefine pick_prov;
  cam_gap := 2;
  undefine cam_pos;
  cam_slid := false;
  start_late := out_pos() = 2;
  status_dirty := started;
end;

-- A release in vertical blanking rejoins at the next frame start, whose status clears lost.
rule "camera rejoin at a frame start"
  cam_lost & status_quiet() & !prov_closed
==>
begin
  cam_lost := false;
  pick_pending := true;
  pick_first := 0;
  pick_prov := false;
  start_late := out_pos() = 2;
end;

-- Without line numbers, a release in active video opens a provisional frame at once, and it sends
-- no status.
rule "camera rejoin without line numbers"
  cam_lost & status_quiet() & !prov_closed
==>
begin
  cam_lost := false;
  pick_pending := true;
  pick_first := 0;
  pick_prov := true;
end;

-- writer status bundle, memory to output
-- The status names the newest frame announced, and the newest complete frame as the queue knows
-- it, which counts a provisional frame from the queue's close on.
rule "status send"
  status_dirty & !status_full & !status_held
==>
var c: find_t;
begin
  c := newest_complete(false);
  status_full := true;
  status_dirty := false;
  if unannounced then
    status_msg.seq := 1;
  else
    status_msg.seq := 0;
  endif;
  status_msg.lost := cam_lost;
  if prov_closed then
    status_msg.complete_valid := true;
    status_msg.complete_seq := table[writing].seq;
  else
    status_msg.complete_valid := c.found;
    if c.found then
      status_msg.complete_seq := table[c.b].seq;
    else
      undefine status_msg.complete_seq;
    endif;
  endif;
end;

rule "status receive"
  status_full
==>
begin
  if !w_valid | w_seq != status_msg.seq then
    w_fresh := start_late;
  endif;
  w_seq := status_msg.seq;
  w_valid := true;
  al_lost := status_msg.lost;
  if al_lost then
    lost_since_decide := true;
  else
    rejoin_since_decide := true;
  endif;
  c_valid := status_msg.complete_valid;
  if c_valid then
    c_seq := status_msg.complete_seq;
  else
    undefine c_seq;
  endif;
  status_full := false;
  undefine status_msg;
end;

-- claim service, atomic against the writer pick
rule "claim service"
  claim_full
==>
var r: find_t;
begin
  assert !grant_full "grant while one is outstanding";
  if claim_msg.hold then
    r := newest_complete(false);
  else
    r := holds_seq(claim_msg.seq);
  endif;
  grant_full := true;
  grant_msg.granted := r.found;
  if r.found then
    if !isundefined(claimed) then
      if table[claimed].state = FREE then
        undefine table[claimed].seq;
      endif;
    endif;
    claimed_cut := !claim_msg.hold & table[r.b].state = PARTIAL;
    claimed := r.b;
    claimed_seq := table[r.b].seq;
    claim_by_hold := claim_msg.hold;
    followed := false;
    grant_msg.seq := table[r.b].seq;
  else
    undefine grant_msg.seq;
  endif;
  claim_full := false;
  undefine claim_msg;
end;

-- read engine
rule "go receive"
  go_full & writer_quiet()
==>
begin
  if reading then
    error "go while the previous frame is still being fetched";
  endif;
  go_full := false;
  reading := true;
  out_line := 0;
end;

rule "fetch start"
  reading & !fetching & status_quiet()
==>
var f: buf_t;
var r: find_t;
var found: boolean;
var src: buf_t;
var line: next_t;
var n: line_t;
begin
  n := out_line;
  found := false;
  line := LINES;
  if !isundefined(claimed) then
    f := claimed;
    if table[f].state = WRITING then
      if table[f].first <= n & n + GUARD_FETCH < table[f].next then
        found := true;
        src := f;
        line := n;
      endif;
    elsif table[f].state != FREE then
      line := source_line(f, n);
      if line != LINES then
        found := true;
        src := f;
      endif;
    endif;

    -- substitution
    if !found then
      r := newest_complete(true);
      if r.found then
        line := source_line(r.b, n);
        if line != LINES then
          found := true;
          src := r.b;
        endif;
      endif;
    endif;
  endif;

  -- A frame closed at its last line gives that line itself, without the guard.
  if !isundefined(claimed) then
    if n = LINES - 1 & written(claimed, n) then
      if !found then
        error "last line of the claimed frame substituted although written";
      elsif src != claimed then
        error "last line of the claimed frame substituted although written";
      endif;
    endif;
  endif;

  if found then
    assert written(src, line) "read engine fetches an unwritten line";
    assert !table[src].prov "read engine reads a provisional frame";
    assert !table[src].misplaced "line read from another place than its camera line";
    assert !(pick_pending & oldest_candidate(src)) "read engine keeps the writer pick waiting";
    fetching := true;
    fetch_buf := src;
    fetch_line := line;
    fetch_seq := table[src].seq;
  else
    out_line := out_line + 1;
    if out_line = LINES then
      reading := false;
      undefine out_line;
    endif;
  endif;
end;

rule "fetch end"
  fetching
==>
begin
  fetching := false;
  undefine fetch_buf;
  undefine fetch_line;
  undefine fetch_seq;
  out_line := out_line + 1;
  if out_line = LINES then
    reading := false;
    undefine out_line;
  endif;
end;

-- frame aligner

-- The aligner's phase test is abstracted: a newest frame that started after the last line fetch of
-- the output frame (fresh) may be short of S plus the band. Any older one is at least the active
-- part of an output frame old, past S plus the band, so the aligner must take it.
function choice_allowed(choice: choice_t): boolean;
var newest_due: boolean;
var complete_newer: boolean;
begin
  if al_lost | !w_valid then
    return choice = TAKE_HOLD;
  endif;
  newest_due := !cur_valid | newer(w_seq, cur_seq);
  complete_newer := c_valid & (!cur_valid | newer(c_seq, cur_seq));
  switch choice
  case TAKE_HOLD:
    return false;
  case TAKE_NEWEST:
    return newest_due;
  case TAKE_COMPLETE:
    return w_fresh & complete_newer;
  case TAKE_REPEAT:
    return !complete_newer & !(newest_due & !w_fresh);
  endswitch;
end;

ruleset choice: choice_t do
  rule "decide"
    phase = SHOWING & !reading & !go_full & (writer_quiet() | start_late) &
    choice_allowed(choice)
  ==>
  begin
    if cam_gap < 2 then
      cam_gap := cam_gap + 1;
    endif;
    w_fresh := false;
    start_late := false;
    hold_sent := false;
    hold_armed := choice = TAKE_HOLD;
    recheck_armed := choice != TAKE_HOLD;
    lost_since_decide := false;
    rejoin_since_decide := false;
    switch choice
    case TAKE_HOLD:
      send_claim(0, true);
      phase := CLAIMING;
    case TAKE_NEWEST:
      send_claim(w_seq, false);
      phase := CLAIMING;
    case TAKE_COMPLETE:
      send_claim(c_seq, false);
      phase := CLAIMING;
    case TAKE_REPEAT:
      phase := READY;
    endswitch;
  end;
end;

rule "grant receive"
  grant_full
==>
begin
  if phase != CLAIMING & phase != RECLAIMING then
    error "grant without a claim";
  endif;

  -- Only a hold may go back, to the newest complete frame, when the frame shown was cut by the
  -- loss. A granted re-run at the go point ends the hold.
  if grant_msg.granted then
    if cur_valid & !claim_hold then
      assert !newer(cur_seq, grant_msg.seq) "aligner shows an older frame";
    endif;
    cur_seq := grant_msg.seq;
    cur_valid := true;
    if phase = RECLAIMING & !claim_hold then
      hold_sent := false;
    endif;
  endif;

  grant_full := false;
  undefine grant_msg;
  undefine claim_hold;
  phase := READY;
end;

-- Re-check four lines before the frame start, both ways. After a hold decision, a status without
-- lost that arrived since decide makes the aligner choose again. After any other decision, a loss
-- reported since decide gets a hold. Any frame that arrived after decide may be short of its
-- threshold at the go point.
function go_rerun(): boolean;
begin
  return hold_armed & rejoin_since_decide & !al_lost;
end;

function rerun_allowed(choice: choice_t): boolean;
var complete_newer: boolean;
begin
  complete_newer := c_valid & (!cur_valid | newer(c_seq, cur_seq));
  switch choice
  case TAKE_HOLD:
    return false;
  case TAKE_NEWEST:
    return !cur_valid | newer(w_seq, cur_seq);
  case TAKE_COMPLETE:
    return complete_newer;
  case TAKE_REPEAT:
    return !complete_newer;
  endswitch;
end;

ruleset choice: choice_t do
  rule "go point re-run"
    phase = READY & writer_quiet() & go_rerun() & rerun_allowed(choice)
  ==>
  begin
    hold_armed := false;
    recheck_armed := true;
    lost_since_decide := false;
    rejoin_since_decide := false;
    switch choice
    case TAKE_NEWEST:
      send_claim(w_seq, false);
      phase := RECLAIMING;
    case TAKE_COMPLETE:
      send_claim(c_seq, false);
      phase := RECLAIMING;
    else
    endswitch;
  end;
end;

rule "go point"
  phase = READY & writer_quiet() & !go_rerun()
==>
begin
  if recheck_armed & lost_since_decide then
    recheck_armed := false;
    send_claim(0, true);
    phase := RECLAIMING;
  else
    send_go();
  endif;
end;

-- ownership and data
invariant "claimed buffer holds the claimed frame"
  !isundefined(claimed) -> table[claimed].seq = claimed_seq;

invariant "granted frame still held"
  (grant_full & grant_msg.granted) ->
    (!isundefined(claimed) & (table[claimed].seq = grant_msg.seq | followed));

invariant "claimed frame is never provisional"
  !isundefined(claimed) -> (table[claimed].state = FREE | !table[claimed].prov);

invariant "hold claim moves only to a newer frame"
  followed -> (!isundefined(claimed) & claim_by_hold);

invariant "fetched line still holds its frame"
  fetching ->
    (table[fetch_buf].seq = fetch_seq & written(fetch_buf, fetch_line));

invariant "read engine stays behind the writer"
  (fetching & table[fetch_buf].state = WRITING) ->
    fetch_line + GUARD_FETCH < table[fetch_buf].next;

invariant "writer pick always finds a buffer"
  pick_pending -> exists b: buf_t do oldest_candidate(b) end;

invariant "aligner and frame store agree on the shown frame"
  (phase = SHOWING | phase = READY) ->
    (cur_valid = !isundefined(claimed) &
     (cur_valid -> (table[claimed].seq = cur_seq | (followed & newer(table[claimed].seq, cur_seq)))));

-- Once every status has arrived, the aligner knows of a loss.
invariant "aligner hears of every loss"
  (started & !status_dirty & !status_full & !status_held) -> (cam_lost -> al_lost);

-- progress
invariant "aligner always has a choice"
  (phase = SHOWING & !reading & !go_full) ->
    exists choice: choice_t do choice_allowed(choice) end;

liveness "every claim is answered"
  !claim_full & !grant_full;

liveness "every output frame reaches its go point"
  phase = READY;
