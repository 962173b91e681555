// Channel simulator, output domain: frame aligner, output line queue and segment records
#include <algorithm>
#include <cstdio>

#include "channel.h"

namespace tbc_ref {

namespace {

constexpr uint32_t LATENCY_UNKNOWN = 0x7FFFFF;
constexpr uint8_t STALE_GAP = 64;

int segment_start(int slot, int words) { return slot == 0 ? 4 : 8 + words + 10; }

uint32_t latency_clip(uint32_t cycles, bool known) { return (known && (cycles >> 23) == 0) ? cycles : LATENCY_UNKNOWN; }

}  // namespace

void ChannelSim::out_step(int64_t n) {
  out_index_ = n;
  out_wake_ = NEVER;
  uint32_t now = now_of(n);

  // The channel leaves the output reset through its own register, one cycle after the shared
  // logic, and a bundle caught in flight is delivered one cycle after that
  bool in_reset = n >= out_reset_from_ && n < out_reset_until_ + CHANNEL_RESET_DELAY;
  bool arrivals_held = n >= out_reset_from_ && n < out_reset_until_ + CHANNEL_RESET_DELAY + 1;
  if (in_reset && !out_in_reset_)
    out_reset_enter();
  out_in_reset_ = in_reset;

  // Raster events of this cycle
  bool frame_start = false, decide = false, go = false;
  auto raster = raster_.find(n);
  if (raster != raster_.end()) {
    const RasterLine& line = raster->second;
    frame_start = line.frame_start;
    decide = line.decide;
    go = line.go;
    current_v_ = line.v;
    current_line_index_ = n;
    if (line.frame_start)
      current_frame_number_ = line.frame;
  }
  while (!raster_.empty() && raster_.begin()->first < n - 8)
    raster_.erase(raster_.begin());

  // Crossings that land in this cycle
  bool status_valid = false, grant_valid = false;
  OutArrival status, grant;
  for (auto it = out_arrivals_.begin(); it != out_arrivals_.end() && it->first <= n;) {
    if (arrivals_held && it->second.kind != 2) {
      OutArrival moved = it->second;
      it = out_arrivals_.erase(it);
      out_arrivals_.insert({n + 1, moved});
      continue;
    }
    if (it->second.kind == 0) {
      if (status_valid) {
        ++it;
        continue;
      }
      status_valid = true;
      status = it->second;
    } else if (it->second.kind == 1) {
      if (grant_valid) {
        ++it;
        continue;
      }
      grant_valid = true;
      grant = it->second;
    } else if (it->second.kind == 2) {
      out_queue_.write_pointer_out = it->second.pointer;
    } else {
      out_queue_.powerup_out = it->second.level;
      if (!it->second.level)
        out_queue_.epoch_valid = false;
    }
    it = out_arrivals_.erase(it);
  }

  // Formatter: queue request and release of this channel's segment
  int slot = index_ % 2;
  int start = segment_start(slot, words_);
  if (current_v_ >= 0 && current_v_ < lines_ && !out_in_reset_) {
    int64_t h = n - current_line_index_;
    if (h == start - 3)
      queue_request(n, current_frame_number_, current_v_);
    if (h == start + words_ + 1)
      queue_release(n);
  }

  if (!out_in_reset_)
    aligner_step(n, now, frame_start, decide, go, status_valid, status_valid ? &status : nullptr, grant_valid,
                 grant_valid ? &grant : nullptr);

  // Wake-ups
  if (aligner_.state != AlignerState::IDLE || aligner_.go_pending || aligner_.status_scaled ||
      aligner_.status_apply)
    wake_out(n + 1);
  if (!out_arrivals_.empty())
    wake_out(out_arrivals_.begin()->first);
  auto next_raster = raster_.upper_bound(n);
  if (next_raster != raster_.end())
    wake_out(next_raster->first);
  if (current_v_ >= 0 && current_v_ < lines_) {
    int64_t h = n - current_line_index_;
    if (h < start - 3)
      wake_out(current_line_index_ + start - 3);
    else if (h < start + words_ + 1)
      wake_out(current_line_index_ + start + words_ + 1);
  }
  if (aligner_claim_free_ > n)
    wake_out(aligner_claim_free_);
}

// The aligner, the formatter's view of the queue and every prediction start again. Claims
// stay in the frame store, and transfers in flight are delivered after the release.
void ChannelSim::out_reset_enter() {
  aligner_ = AlignerState();
  aligner_claim_free_ = 0;
  out_queue_.serving = false;
  out_queue_.wanted_valid = false;
  out_queue_.late_pending = false;
  out_queue_.epoch_valid = false;
  current_v_ = -1;
  frames_.clear();
  segments_.clear();
  latency_options_current_.clear();
  latency_options_next_.clear();
}

// Output line queue: the formatter asks for line v at its request cycle

void ChannelSim::queue_request(int64_t n, uint16_t out_frame, int v) {
  OutQueueState& q = out_queue_;
  bool head_present = q.read_pointer != q.write_pointer_out;
  // A head left behind the reader is dropped first, as the queue does between requests
  while (head_present && !q.serving) {
    const OutQueueSlot& head = q.slots[q.read_pointer & 3];
    bool current = q.epoch_valid && head.epoch == q.go_level;
    int distance = static_cast<int>(v) - static_cast<int>(head.line);
    bool behind = (q.wanted_valid && ((distance > 0 && distance < lines_ / 2) || distance < lines_ / 2 - lines_)) ||
                  (q.late_pending && head.line == q.wanted);
    if (current && (!behind || head.line == v))
      break;
    q.read_pointer = static_cast<uint8_t>((q.read_pointer + 1) & 7);
    q.discarded++;
    MemArrival arrival;
    arrival.kind = 2;
    arrival.pointer = q.read_pointer;
    arrival.cycle = mem_after(out_ps(n)) + 1;
    mem_arrivals_.insert({arrival.cycle, arrival});
    wake_mem(arrival.cycle);
    head_present = q.read_pointer != q.write_pointer_out;
  }
  const OutQueueSlot& head = q.slots[q.read_pointer & 3];
  bool grant = head_present && !q.serving && q.epoch_valid && head.epoch == q.go_level && head.line == v;
  q.wanted = static_cast<uint16_t>(v);
  q.wanted_valid = true;
  q.serving = grant;
  q.late_pending = !grant;

  SegmentPrediction prediction;
  prediction.ready = true;
  prediction.channel = index_;
  prediction.line = v;
  prediction.out_frame = out_frame;
  prediction.frame_flags = aligner_.frame_flags;
  prediction.latency = aligner_.latency;
  prediction.latency_options = latency_options_current_;
  if (prediction.latency_options.empty())
    prediction.latency_options.push_back(aligner_.latency);
  prediction.amp = amp_frame_;
  if (grant) {
    prediction.sources.push_back(head.source);
    for (const LineSource& alternative : head.alternatives)
      prediction.sources.push_back(alternative);
    auto found = read_alternatives_.find({head.frame, head.line});
    if (found != read_alternatives_.end()) {
      for (const LineSource& alternative : found->second) {
        bool known = false;
        for (const LineSource& entry : prediction.sources)
          known |= entry == alternative;
        if (!known)
          prediction.sources.push_back(alternative);
      }
      read_alternatives_.erase(found);
    }
  } else {
    LineSource late;
    late.late = true;
    late.black = true;
    late.substituted = true;
    prediction.sources.push_back(late);
    q.late_lines++;
    char text[128];
    std::snprintf(text, sizeof text, "channel %d: out frame %u line %d is late", index_, out_frame, v);
    notes_.push_back(text);
  }
  segments_[{out_frame, v}] = prediction;
  while (segments_.size() > static_cast<size_t>(4 * lines_ + 8))
    segments_.erase(segments_.begin());
}

void ChannelSim::queue_release(int64_t n) {
  OutQueueState& q = out_queue_;
  if (!q.serving)
    return;
  q.serving = false;
  q.read_pointer = static_cast<uint8_t>((q.read_pointer + 1) & 7);
  // read_gray changes at the next edge and is synchronized into mem_clk
  MemArrival arrival;
  arrival.kind = 2;
  arrival.pointer = q.read_pointer;
  arrival.cycle = mem_after(out_ps(n + 1)) + 1;
  mem_arrivals_.insert({arrival.cycle, arrival});
  wake_mem(arrival.cycle);
}

// Frame aligner, as frame_aligner.sv steps it

void ChannelSim::aligner_step(int64_t n, uint32_t now, bool frame_start, bool decide, bool go, bool status_valid,
                              const OutArrival* status, bool grant_valid, const OutArrival* grant) {
  const Raster& r = config_.raster;
  const AlignerState& a = aligner_;
  AlignerState x = aligner_;
  OutSettings settings = out_settings_at(now);

  const uint32_t blank_clocks = static_cast<uint32_t>((r.out_total_lines - r.active_lines) * r.out_line_clocks);
  bool decide_take = a.state == AlignerState::IDLE && decide;
  // A hold decision runs again at go once a status without lost has come in
  bool rejoin_rerun = a.go_pending && a.hold_armed && a.rejoin_since_decide && !a.lost;
  bool rerun_take = a.state == AlignerState::IDLE && !decide && rejoin_rerun;
  bool go_check = a.state == AlignerState::IDLE && !decide && !rejoin_rerun && a.go_pending;

  // Status pipeline: taken in the arrival cycle, scaled in the next, applied in the third
  // with a start time moved back by event_line lines, for the decisions never before the
  // previous stamp
  x.status_scaled = status_valid;
  x.status_apply = a.status_scaled;
  if (status_valid) {
    x.incoming = status->status;
    if (!config_.rules.status_event_line)
      x.incoming.event_line = 0;
    x.incoming_period_scaled = line_period_out(status->status.line_period);
    x.incoming_time = now;
    x.incoming_lo = now_of(status->window.lo);
    x.incoming_hi = now_of(status->window.hi);
    // A status caught in the handshake through the output reset says nothing of its frame's start
    int64_t own_release = out_reset_until_ < NEVER ? out_reset_until_ + CHANNEL_RESET_DELAY : NEVER;
    x.incoming_unstamped = own_release < NEVER && n >= own_release && n - own_release < 16;
  }
  if (a.status_scaled) {
    x.event_offset = (static_cast<uint32_t>(a.incoming.event_line) * a.incoming_period_scaled) & 0x3FFFFFF;
    x.stamp_headroom = a.incoming_time - a.previous_stamp;
  }
  bool offset_exceeds = (a.stamp_headroom >> 26) == 0 && a.event_offset > (a.stamp_headroom & 0x3FFFFFF);
  uint32_t offset = offset_exceeds ? (a.stamp_headroom & 0x3FFFFFF) : a.event_offset;
  uint32_t stamp_start = a.incoming_time - offset;
  uint32_t virtual_start = a.incoming_time - a.event_offset;

  if (decide_take || rerun_take) {
    x.lost_since_decide = false;
    x.rejoin_since_decide = false;
    x.resync = false;
  }
  // The check at go answers the losses seen since decide
  if (go_check)
    x.lost_since_decide = false;
  // Stamp ageing: one slot is checked at every output frame start
  if (frame_start) {
    x.age_slot = static_cast<uint8_t>((a.age_slot + 1) & 3);
    const StampEntry& aged = a.stamps[a.age_slot];
    uint8_t age_high = static_cast<uint8_t>((now >> 24) - (aged.time >> 24));
    if (age_high >= 2)
      x.stamps[a.age_slot].valid = false;
  }
  if (a.status_apply) {
    const Status& s = a.incoming;
    // A loss status opens no frame and takes no stamp
    bool fresh = (!a.have_status || s.seq != a.writer_seq) && !s.lost && !a.incoming_unstamped;
    bool jump = a.have_status && s.seq != a.writer_seq && s.seq != static_cast<uint8_t>(a.writer_seq + 1);
    x.have_status = true;
    x.writer_seq = s.seq;
    x.line_period = s.line_period;
    x.line_period_scaled = a.incoming_period_scaled;
    x.period_lo = s.period_lo;
    x.period_hi = s.period_hi;
    x.period_settled = false;
    x.lost = s.lost;
    x.complete_seq = s.complete_seq;
    x.complete_valid = s.complete_valid;
    x.last_status_ordinal = s.ordinal;
    if (s.lost)
      x.lost_since_decide = true;
    else
      x.rejoin_since_decide = true;
    if (jump) {
      x.resync = true;
      for (auto& stamp : x.stamps)
        stamp.valid = false;
    }
    if (fresh) {
      StampEntry& stamp = x.stamps[s.seq & 3];
      stamp.valid = true;
      stamp.seq = s.seq;
      stamp.time = stamp_start;
      // The line period is known to one mem_clk cycle either way, so a frame opened in mid-frame
      // has a start time that is uncertain by event_line x one step of Lo as well
      uint32_t offset_lo = offset, offset_hi = offset;
      uint32_t virtual_lo = a.event_offset, virtual_hi = a.event_offset;
      if (config_.rules.status_event_line && s.event_line != 0) {
        for (uint16_t period : {s.period_lo, s.period_hi}) {
          uint32_t scaled = (static_cast<uint32_t>(s.event_line) * line_period_out(period)) & 0x3FFFFFF;
          virtual_lo = std::min(virtual_lo, scaled);
          virtual_hi = std::max(virtual_hi, scaled);
          if ((a.stamp_headroom >> 26) == 0 && scaled > (a.stamp_headroom & 0x3FFFFFF))
            scaled = a.stamp_headroom & 0x3FFFFFF;
          offset_lo = std::min(offset_lo, scaled);
          offset_hi = std::max(offset_hi, scaled);
        }
      }
      stamp.lo = a.incoming_lo - offset_hi;
      stamp.hi = a.incoming_hi - offset_lo;
      stamp.settled = stamp.lo == stamp.hi && virtual_lo == virtual_hi;
      stamp.virtual_time = virtual_start;
      stamp.virtual_lo = a.incoming_lo - virtual_hi;
      stamp.virtual_hi = a.incoming_hi - virtual_lo;
      stamp.ordinal = s.ordinal;
      x.previous_stamp = stamp_start;
    }
    char text[160];
    std::snprintf(text, sizeof text, "channel %d: status seq %u lost %d event line %u applied at now %u, start %u",
                  index_, s.seq, s.lost, s.event_line, now, stamp_start);
    notes_.push_back(text);
  }

  // Stamp lookup: the writer's frame at decide, the granted frame in ACCOUNT
  uint8_t lookup_seq = a.state == AlignerState::ACCOUNT ? a.granted_seq : a.writer_seq;
  const StampEntry& lookup = a.stamps[lookup_seq & 3];
  uint32_t lookup_time = lookup.time;
  bool lookup_hit = lookup.valid && lookup.seq == lookup_seq;

  // Choice rules
  uint8_t writer_gap = static_cast<uint8_t>(a.decide_seq - a.cur_seq);
  // A writer that seems to lag the shown frame has restarted its count, and a shown frame 64 or
  // more behind the writer's is stale
  bool previous_valid = a.cur_valid && !a.decide_resync && writer_gap < STALE_GAP;
  uint8_t granted_gap = static_cast<uint8_t>(a.granted_seq - a.cur_seq);
  bool writer_newer = !previous_valid || seq_newer(a.decide_seq, a.cur_seq);
  bool writer_skips = previous_valid && writer_gap > 1;
  bool complete_newer = a.decide_complete_valid && (!previous_valid || seq_newer(a.decide_complete_seq, a.cur_seq));
  bool phase_ok = writer_skips ? a.phase_banded : a.phase_safe;
  if (a.state == AlignerState::CHOOSE) {
    auto forced = forced_phase_.find(a.pending.out_frame);
    if (forced != forced_phase_.end())
      phase_ok = forced->second;
  }
  // Rules 2 and 3 claim only a frame whose start time is known, and rule 4 claims hold when
  // there is no valid frame to repeat
  bool writer_ready = writer_newer && a.decide_writer_known && phase_ok;
  bool complete_ready = complete_newer && a.decide_complete_known;
  // A loss seen after go and over by decide holds only where rule 4 would repeat cur
  bool decide_loss = a.decide_lost || (a.decide_lost_after_go && !writer_ready && !complete_ready);
  bool choose_hold = decide_loss || !a.decide_have_status || (!previous_valid && !writer_ready && !complete_ready);
  bool choose_writer = !choose_hold && writer_ready;
  bool choose_complete = !choose_hold && !choose_writer && complete_ready;
  bool choose_repeat = !choose_hold && !choose_writer && !choose_complete;

  x.claim_send = false;
  x.go_send = false;
  bool claim_busy = n < aligner_claim_free_;

  switch (a.state) {
    case AlignerState::IDLE:
      // A re-run keeps the output frame start of its decide
      if (decide || rejoin_rerun) {
        x.decide_seq = a.writer_seq;
        x.decide_time = lookup_time;
        x.decide_period = a.line_period;
        x.decide_lost = a.lost;
        x.decide_lost_after_go = decide && a.lost_since_decide && a.cur_valid && !a.resync;
        x.decide_complete_seq = a.complete_seq;
        x.decide_complete_valid = a.complete_valid;
        x.decide_have_status = a.have_status;
        x.decide_resync = a.resync;
        x.decide_writer_known = lookup_hit;
        x.decide_enable = settings.enable;
        // Bit 7 of guard and band is ignored
        x.decide_guard = settings.guard_lines & 0x7F;
        x.decide_band = settings.band_lines & 0x7F;
        x.period_out = a.line_period_scaled;
        if (decide) {
          x.next_start = now + blank_clocks;
          x.pending = FramePrediction();
          x.pending.out_frame = static_cast<uint16_t>(current_frame_number_ + 1);
        } else {
          notes_.push_back("channel " + std::to_string(index_) + ": rejoin after a hold decision, decided again at go");
        }
        x.rerun = !decide;
        x.recheck_armed = false;
        x.recheck_claim = false;
        x.hold_armed = false;
        x.state = AlignerState::SCALE;
      } else if (a.go_pending) {
        x.recheck_armed = false;
        if (a.recheck_armed && a.lost_since_decide) {
          x.claim_seq = 0;
          x.claim_hold = true;
          x.next_hold = true;
          x.next_lost = true;
          x.rerun = false;
          x.recheck_claim = true;
          x.state = AlignerState::CLAIM;
          x.pending.claimed = true;
          x.pending.claim_hold = true;
          notes_.push_back("channel " + std::to_string(index_) + ": loss after decide, hold claimed again at go");
        } else {
          x.go_send = true;
          x.go_pending = false;
        }
      }
      break;

    case AlignerState::SCALE: {
      // The newest complete frame is looked up one cycle after decide
      const StampEntry& complete_stamp = a.stamps[a.decide_complete_seq & 3];
      x.decide_complete_known = complete_stamp.valid && complete_stamp.seq == a.decide_complete_seq;
      x.phase = a.next_start - a.decide_time;
      x.state = AlignerState::EXCESS;
      break;
    }

    case AlignerState::EXCESS:
      x.accumulator = 0;
      x.multiplicand = a.period_out > r.out_line_clocks ? static_cast<uint32_t>(a.period_out - r.out_line_clocks) : 0;
      x.multiplier = static_cast<uint32_t>(r.active_lines - 1);
      x.state = AlignerState::LINES;
      break;

    case AlignerState::LINES:
    case AlignerState::GUARD:
    case AlignerState::BAND:
      if (a.multiplier == 0) {
        x.multiplicand = static_cast<uint32_t>(r.out_line_clocks);
        if (a.state == AlignerState::LINES) {
          x.multiplier = static_cast<uint32_t>(a.decide_guard);
          x.state = AlignerState::GUARD;
        } else if (a.state == AlignerState::GUARD) {
          // A drop through the writer's frame needs max(S, blanking) + BAND
          x.phase_safe = a.phase >= a.accumulator;
          if (a.accumulator < blank_clocks)
            x.accumulator = blank_clocks;
          x.multiplier = static_cast<uint32_t>(a.decide_band);
          x.state = AlignerState::BAND;
        } else {
          x.phase_banded = a.phase >= a.accumulator;
          x.state = AlignerState::CHOOSE;
        }
      } else {
        if (a.multiplier & 1)
          x.accumulator = a.accumulator + a.multiplicand;
        x.multiplicand = a.multiplicand << 1;
        x.multiplier = a.multiplier >> 1;
      }
      break;

    case AlignerState::CHOOSE:
      // A repeat keeps HOLD when the frame shown now has it, and so does ENABLE = 0, which
      // makes no claim ahead of every rule. A shown frame found not valid stays so until a
      // claim is granted, and a re-run changes the flags only through a granted claim.
      if (!a.rerun) {
        x.next_lost = decide_loss;
        x.next_hold = a.decide_enable ? (choose_hold || (choose_repeat && a.cur_held)) : a.cur_held;
        if (!previous_valid) {
          x.next_valid = false;
          x.next_repeat = false;
        }
      }
      x.recheck_armed = a.decide_enable && !choose_hold;
      x.claim_hold = choose_hold;
      x.claim_seq = choose_writer ? a.decide_seq : choose_complete ? a.decide_complete_seq : 0;
      x.pending.claimed = a.decide_enable && (choose_hold || choose_writer || choose_complete);
      x.pending.claim_hold = choose_hold;
      x.pending.claim_seq = x.claim_seq;
      x.state = x.pending.claimed ? AlignerState::CLAIM : AlignerState::LATENCY;
      decide_alternatives(n);
      break;

    case AlignerState::CLAIM:
      if (!claim_busy) {
        x.claim_send = true;
        x.state = AlignerState::GRANT;
        // The request toggles at the edge after claim_send is seen and crosses into mem_clk
        MemArrival arrival;
        arrival.kind = 0;
        arrival.seq = a.claim_seq;
        arrival.hold = a.claim_hold;
        arrival.ordinal = a.claims_sent;
        x.claims_sent = a.claims_sent + 1;
        Ps toggle_ps = out_ps(n + 2);
        arrival.window.lo = mem_after(toggle_ps) + 2;
        arrival.window.hi = arrival.window.lo + 1 + (config_.mem_edge_ps < 0 ? 1 : 0);
        // A toggle placed just after a mem_clk edge may already be taken by it
        arrival.window.lo = std::min(arrival.window.lo, mem_after(toggle_ps - EDGE_TOLERANCE_PS) + 2);
        arrival.cycle = choose(arrival.window, Probe::CLAIM_ARRIVAL, arrival.ordinal);
        mem_arrivals_.insert({arrival.cycle, arrival});
        wake_mem(arrival.cycle);
        aligner_claim_free_ = NEVER;
      }
      break;

    case AlignerState::GRANT:
      if (grant_valid) {
        x.granted = grant->granted;
        x.granted_seq = grant->seq;
        x.granted_complete = grant->complete;
        x.state = AlignerState::ACCOUNT;
        x.pending.granted = grant->granted;
      }
      break;

    case AlignerState::ACCOUNT:
      if (a.granted) {
        x.next_seq = a.granted_seq;
        x.next_valid = true;
        x.next_time = lookup.virtual_time;
        x.next_time_known = lookup_hit;
        x.next_stamp_slot = a.granted_seq & 3;
        x.next_repeat = previous_valid && granted_gap == 0;
        x.next_drop = (previous_valid && granted_gap > 1 && !(granted_gap & 0x80))
                          ? static_cast<uint8_t>((granted_gap - 1) & 0x7F)
                          : 0;
        if (a.rerun && !a.claim_hold) {
          x.next_hold = false;
          x.next_lost = false;
        }
      } else if (!a.claim_hold && !a.rerun) {
        // A refused claim is a repeat and keeps HOLD like one
        x.next_hold = a.cur_held;
      }
      x.state = AlignerState::LATENCY;
      break;

    case AlignerState::LATENCY:
      x.latency_cycles = a.next_start - a.next_time;
      x.state = AlignerState::CLIP;
      break;

    case AlignerState::CLIP: {
      x.next_latency = latency_clip(a.latency_cycles, a.next_valid && a.next_time_known);
      if (a.latency_cycles >> 23)
        x.next_time_known = false;
      // A frame with a saturated latency is held rather than shown stale
      if (x.next_latency == LATENCY_UNKNOWN)
        x.next_hold = true;
      // Only the decide pass arms the re-run at go, once for a decision flagged HOLD, and the
      // hold claim of the loss check at go does not arm it
      if (!a.rerun && !a.recheck_claim)
        x.hold_armed = x.next_hold;
      x.state = AlignerState::IDLE;
      // Latency values for every landing of the stamp still open
      latency_options_next_.clear();
      if (a.next_valid && a.next_time_known && a.next_stamp_slot >= 0) {
        const StampEntry& stamp = a.stamps[a.next_stamp_slot];
        if (!stamp.settled && stamp.valid && stamp.seq == a.next_seq) {
          for (uint32_t t = stamp.virtual_lo; t != stamp.virtual_hi + 1; t++)
            latency_options_next_.push_back(latency_clip(a.next_start - t, true));
        }
      }
      if (latency_options_next_.empty())
        latency_options_next_.push_back(x.next_latency);
      x.pending.ready = true;
      x.pending.latency_options = latency_options_next_;
      x.pending.valid = x.next_valid;
      x.pending.seq = x.next_seq;
      x.pending.latency = x.next_latency;
      x.pending.dropped = x.next_drop;
      x.pending.flags = static_cast<uint8_t>(x.next_hold << 3 | (x.next_drop != 0) << 2 | x.next_repeat << 1 |
                                             x.next_lost);
      break;
    }

    default:
      x.state = AlignerState::IDLE;
      break;
  }

  if (go)
    x.go_pending = true;

  if (x.go_send && !a.go_send) {
    // go_send is visible next cycle and toggles the pulse at the edge after
    MemArrival arrival;
    arrival.kind = 1;
    out_queue_.go_level = !out_queue_.go_level;
    if (out_queue_.powerup_out)
      out_queue_.epoch_valid = true;
    arrival.epoch = out_queue_.go_level;
    arrival.ordinal = x.gos_sent++;
    Ps toggle_ps = out_ps(n + 2);
    arrival.window.lo = mem_after(toggle_ps) + 1;
    arrival.window.hi = arrival.window.lo + 1 + (config_.mem_edge_ps < 0 ? 1 : 0);
    arrival.window.lo = std::min(arrival.window.lo, mem_after(toggle_ps - EDGE_TOLERANCE_PS) + 1);
    arrival.cycle = choose(arrival.window, Probe::GO_ARRIVAL, arrival.ordinal);
    mem_arrivals_.insert({arrival.cycle, arrival});
    wake_mem(arrival.cycle);
  }

  // Commit at the output frame start
  if (frame_start) {
    x.cur_seq = x.next_seq;
    x.cur_valid = x.next_valid;
    x.shown_seq = x.next_seq;
    x.shown_valid = x.next_valid;
    x.frame_flags = static_cast<uint8_t>(x.next_hold << 3 | (x.next_drop != 0) << 2 | x.next_repeat << 1 | x.next_lost);
    x.cur_held = x.next_hold;
    x.latency = x.next_latency;
    x.dropped_frames += x.next_drop;
    x.repeated_frames += x.next_repeat;
    FramePrediction committed = x.pending;
    committed.ready = true;
    committed.out_frame = current_frame_number_;
    committed.valid = x.next_valid;
    committed.seq = x.next_seq;
    committed.flags = x.frame_flags;
    committed.latency = x.next_latency;
    committed.dropped = x.next_drop;
    committed.start_now = now;
    committed.latency_options = latency_options_next_;
    if (committed.latency_options.empty())
      committed.latency_options.push_back(x.next_latency);
    frames_[current_frame_number_] = committed;
    while (frames_.size() > 16)
      frames_.erase(frames_.begin());
    latency_options_current_ = latency_options_next_;
    latency_options_next_.clear();
    amp_frame_ = settings.amp;
    x.next_hold = false;
    x.next_lost = false;
    x.next_repeat = x.next_valid;
    x.next_drop = 0;
    x.next_latency = LATENCY_UNKNOWN;
    x.pending = FramePrediction();
  }

  aligner_ = x;
}

// Decisions near a synchronizer edge: the decide snapshot against a status arrival, and the
// phase against the stamp and line period windows

void ChannelSim::decide_alternatives(int64_t n) {
  const Raster& r = config_.raster;
  const AlignerState& a = aligner_;
  (void)n;
  if (a.decide_lost || !a.decide_have_status)
    return;
  const StampEntry& stamp = a.stamps[a.decide_seq & 3];
  if (!stamp.valid || stamp.seq != a.decide_seq)
    return;
  uint32_t phase_lo = a.next_start - stamp.hi;
  uint32_t phase_hi = a.next_start - stamp.lo;
  uint16_t period_lo = a.period_settled ? a.decide_period : a.period_lo;
  uint16_t period_hi = a.period_settled ? a.decide_period : a.period_hi;
  uint32_t safe_lo = safe_phase(line_period_out(period_lo), a.decide_guard, r.active_lines, r.out_line_clocks);
  uint32_t safe_hi = safe_phase(line_period_out(period_hi), a.decide_guard, r.active_lines, r.out_line_clocks);
  uint32_t band = static_cast<uint32_t>(a.decide_band) * r.out_line_clocks;
  uint8_t writer_gap = static_cast<uint8_t>(a.decide_seq - a.cur_seq);
  bool previous_valid = a.cur_valid && !a.decide_resync && writer_gap < STALE_GAP;
  bool writer_skips = previous_valid && writer_gap > 1;
  uint32_t blank_clocks = static_cast<uint32_t>((r.out_total_lines - r.active_lines) * r.out_line_clocks);
  uint32_t need_lo = writer_skips ? std::max(safe_lo, blank_clocks) + band : safe_lo;
  uint32_t need_hi = writer_skips ? std::max(safe_hi, blank_clocks) + band : safe_hi;
  bool surely = phase_lo >= need_hi;
  bool never = phase_hi < need_lo;
  if (!surely && !never) {
    EdgeCase edge;
    edge.ps = out_ps(n);
    edge.kind = "phase against safe phase";
    edge.code = EdgeCase::PHASE;
    edge.out_frame = a.pending.out_frame;
    char text[200];
    std::snprintf(text, sizeof text,
                  "channel %d out frame %u: phase %u..%u against S%s %u..%u (line period %u..%u)", index_,
                  static_cast<unsigned>(a.pending.out_frame), phase_lo, phase_hi, writer_skips ? "+BAND" : "",
                  need_lo, need_hi, period_lo, period_hi);
    edge.text = text;
    edge.options = {"claim writer frame", "claim newest complete, repeat or hold"};
    edge.chosen = (a.phase_banded && writer_skips) || (a.phase_safe && !writer_skips) ? 0 : 1;
    edge_cases_.push_back(edge);
  }
}

// Adjustments after the RTL showed which landing it took

void ChannelSim::patch_stamp(uint8_t seq, uint32_t value, bool settle) {
  StampEntry& stamp = aligner_.stamps[seq & 3];
  if (!stamp.valid || stamp.seq != seq)
    return;
  // The latency gives the virtual start. A decision start held back to the previous stamp does
  // not depend on the landing and stays as it is.
  bool held_back = stamp.time != stamp.virtual_time;
  stamp.virtual_time = value;
  if (!held_back)
    stamp.time = value;
  // A frame already granted took its start time from the stamp
  if (aligner_.next_valid && aligner_.next_seq == seq)
    aligner_.next_time = value;
  if (settle) {
    stamp.virtual_lo = value;
    stamp.virtual_hi = value;
    if (!held_back) {
      stamp.lo = value;
      stamp.hi = value;
    }
    stamp.settled = true;
  }
}

bool ChannelSim::follow_latency(uint16_t out_frame, uint32_t latency) {
  auto found = frames_.find(out_frame);
  if (found == frames_.end() || !found->second.valid)
    return false;
  FramePrediction& frame = found->second;
  if (frame.latency == latency)
    return true;
  bool allowed = false;
  for (uint32_t option : latency_options_current_)
    allowed |= option == latency;
  if (!allowed || latency == 0x7FFFFF)
    return false;
  // The stamp of the shown frame is the frame start less the reported latency
  patch_stamp(frame.seq, frame.start_now - latency, true);
  frame.latency = latency;
  if (current_frame_number_ == out_frame) {
    aligner_.latency = latency;
    latency_options_current_ = {latency};
    for (auto& entry : segments_)
      if (entry.first.first == out_frame) {
        entry.second.latency = latency;
        entry.second.latency_options = {latency};
      }
  }
  return true;
}

// Queries

const FramePrediction* ChannelSim::frame(uint16_t out_frame) const {
  auto found = frames_.find(out_frame);
  return found == frames_.end() ? nullptr : &found->second;
}

const SegmentPrediction* ChannelSim::segment(uint16_t out_frame, int line) const {
  auto found = segments_.find({out_frame, line});
  return found == segments_.end() ? nullptr : &found->second;
}

Counters ChannelSim::counters() const {
  Counters c;
  c.frames_in = core_.frames;
  c.lines_in = core_.lines;
  c.dropped_lines = queue_.dropped_lines;
  c.repeated_lines = writer_.repeated_lines;
  c.substituted_lines = reader_.substituted_lines;
  c.dropped_frames = aligner_.dropped_frames;
  c.repeated_frames = aligner_.repeated_frames;
  c.code_errors = core_.code_errors;
  c.code_corrections = core_.code_corrections;
  c.crc_errors = core_.crc_errors;
  c.short_frames = core_.short_frames;
  c.long_frames = core_.long_frames;
  c.losses = core_.losses;
  c.frames_written = table_.frames_written;
  c.partial_frames = table_.partial_frames;
  c.queue_peak = queue_.peak;
  c.queue_overruns = queue_.overruns;
  c.late_lines = out_queue_.late_lines;
  return c;
}

std::vector<EdgeCase> ChannelSim::take_edge_cases() {
  std::vector<EdgeCase> result;
  result.swap(edge_cases_);
  return result;
}

std::vector<std::string> ChannelSim::take_notes() {
  std::vector<std::string> result;
  result.swap(notes_);
  return result;
}

}  // namespace tbc_ref
