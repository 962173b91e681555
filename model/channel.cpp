// Channel simulator: camera core, input line queue, frame store, aligner, output queue
#include "channel.h"

#include <algorithm>
#include <cassert>
#include <cstdio>

namespace tbc_ref {

namespace {

// Pipeline depths of the RTL, in cycles of the destination clock
constexpr int CORE_TOKEN_DEPTH = 5;      // capture FIFO pointer synchronized to token register
constexpr int HEARTBEAT_TO_LOST = 259;   // synchronized toggle to lost visible (idle count > 256)
constexpr int HANDSHAKE_DEPTH = 2;       // synchronized request to dst_valid
constexpr int PULSE_DEPTH = 1;           // synchronized toggle to dst_pulse
constexpr int POINTER_DEPTH = 1;         // synchronized gray pointer

// Output line layout of port_formatter, in out_clk cycles from h = 0
int segment_start(int slot, int words) { return slot == 0 ? 4 : 8 + words + 10; }

}  // namespace

ChannelSim::ChannelSim(const ModelConfig& config, int index)
    : config_(config), index_(index), random_(config.random_seed * 0x9E3779B97F4A7C15ull + index + 1) {
  words_ = config.raster.active_words;
  lines_ = config.raster.active_lines;
  bursts_per_line_ = words_ / config.raster.burst_words;
  for (auto& memory : table_.memory)
    memory.assign(lines_, LineData());
  out_settings_[0] = OutSettings();
  // Reset state of every register; the domains leave reset at time 0 unless told otherwise
  mem_in_reset_ = true;
  out_in_reset_ = false;
  mem_reset_enter(0);
  mem_in_reset_ = false;
  powerup_cycle_ = config.raster.hyperram_reset_clocks + config.raster.hyperram_wait_clocks;
  mem_level_events_[powerup_cycle_] |= 8;
  mem_wake_ = 0;
  (void)PULSE_DEPTH;
  (void)POINTER_DEPTH;
  (void)HANDSHAKE_DEPTH;
}

// Clocks

Ps ChannelSim::mem_ps(int64_t cycle) const {
  Ps edge = config_.mem_edge_ps < 0 ? 0 : config_.mem_edge_ps;
  return edge + cycle * config_.mem_period_ps;
}

int64_t ChannelSim::mem_after(Ps ps) const {
  Ps edge = config_.mem_edge_ps < 0 ? 0 : config_.mem_edge_ps;
  Ps offset = ps - edge;
  int64_t cycle = offset >= 0 ? offset / config_.mem_period_ps + 1 : -((-offset) / config_.mem_period_ps);
  while (mem_ps(cycle) <= ps)
    cycle++;
  while (cycle > 0 && mem_ps(cycle - 1) > ps)
    cycle--;
  return cycle;
}

void ChannelSim::add_anchor(Ps ps, int64_t index) {
  if (!anchors_.empty() && anchors_.back().second == index)
    return;
  if (!anchors_.empty() && anchors_.back().second > index)
    anchors_.clear();
  anchors_.push_back({ps, index});
  if (anchors_.size() > 64)
    anchors_.erase(anchors_.begin(), anchors_.begin() + 32);
}

Ps ChannelSim::out_ps(int64_t index) const {
  if (anchors_.empty())
    return index * config_.out_period_ps;
  // Interpolate between anchors; extrapolate with the configured period
  auto it = std::upper_bound(anchors_.begin(), anchors_.end(), index,
                             [](int64_t value, const std::pair<Ps, int64_t>& a) { return value < a.second; });
  if (it == anchors_.begin())
    return anchors_.front().first - (anchors_.front().second - index) * config_.out_period_ps;
  auto before = it - 1;
  if (it == anchors_.end())
    return before->first + (index - before->second) * config_.out_period_ps;
  double span = static_cast<double>(it->first - before->first) / static_cast<double>(it->second - before->second);
  return before->first + static_cast<Ps>((index - before->second) * span + 0.5);
}

int64_t ChannelSim::out_after(Ps ps) const {
  int64_t index;
  if (anchors_.empty()) {
    index = ps / config_.out_period_ps;
  } else {
    const auto& last = anchors_.back();
    index = last.second + (ps - last.first) / config_.out_period_ps;
  }
  while (out_ps(index) <= ps)
    index++;
  while (out_ps(index - 1) > ps)
    index--;
  return index;
}

int64_t ChannelSim::index_of_now(uint32_t now) const {
  int64_t reference = out_index_ >= 0 ? out_index_ : now_base_;
  int64_t index = now_base_ + now;
  while (index < reference - (int64_t(1) << 31))
    index += int64_t(1) << 32;
  while (index > reference + (int64_t(1) << 31))
    index -= int64_t(1) << 32;
  return index;
}

// Landing of a crossing inside its window: a probe of the RTL, else the configured rule
int64_t ChannelSim::choose(Window window, Probe probe, int ordinal) {
  auto found = observed_.find({static_cast<int>(probe), ordinal});
  if (found != observed_.end() && !found->second.empty()) {
    int64_t cycle = found->second.front();
    found->second.pop_front();
    if (cycle < window.lo || cycle > window.hi) {
      char text[160];
      std::snprintf(text, sizeof text, "channel %d: probe %d #%d at cycle %lld outside its window %lld..%lld",
                    index_, static_cast<int>(probe), ordinal, static_cast<long long>(cycle),
                    static_cast<long long>(window.lo), static_cast<long long>(window.hi));
      notes_.push_back(std::string("MISMATCH ") + text);
    }
    return cycle;
  }
  switch (config_.landing) {
    case Landing::Late:
      return window.hi;
    case Landing::Random:
      return window.lo + static_cast<int64_t>(random_() % static_cast<uint64_t>(window.hi - window.lo + 1));
    default:
      return window.lo;
  }
}

void ChannelSim::force_landing(Probe probe, int64_t cycle) {
  int kind = static_cast<int>(probe);
  int ordinal = ordinals_[kind]++;
  observed_[{kind, ordinal}].push_back(cycle);
}

// Inputs

void ChannelSim::push_input(PendingInput& input) {
  input.order = input_order_++;
  if (input_next_ < inputs_.size() && input.ps < inputs_.back().ps)
    inputs_unsorted_ = true;
  inputs_.push_back(input);
}

void ChannelSim::push_token(const CameraToken& token) {
  PendingInput input;
  input.ps = token.ps;
  input.kind = 0;
  input.token = token;
  push_input(input);
}

void ChannelSim::push_clock(Ps ps, bool running, Ps toggle_ps) {
  PendingInput input;
  input.ps = ps;
  input.kind = 1;
  input.running = running;
  input.toggle_ps = toggle_ps;
  push_input(input);
}

void ChannelSim::push_mem_settings(Ps ps, const MemSettings& settings) {
  PendingInput input;
  input.ps = ps;
  input.kind = 2;
  input.mem = settings;
  push_input(input);
}

void ChannelSim::push_raster(const RasterLine& line) {
  PendingInput input;
  input.ps = line.ps;
  input.kind = 3;
  input.raster = line;
  push_input(input);
}

void ChannelSim::push_out_settings(uint32_t from_now, const OutSettings& settings) {
  out_settings_[from_now] = settings;
}

void ChannelSim::push_mem_reset(Ps ps, bool asserted) {
  PendingInput input;
  input.ps = ps;
  input.kind = 4;
  input.asserted = asserted;
  push_input(input);
}

void ChannelSim::push_out_reset(Ps ps, bool asserted) {
  PendingInput input;
  input.ps = ps;
  input.kind = 5;
  input.asserted = asserted;
  push_input(input);
}

OutSettings ChannelSim::out_settings_at(uint32_t now) const {
  auto it = out_settings_.upper_bound(now);
  if (it == out_settings_.begin())
    return out_settings_.begin()->second;
  return std::prev(it)->second;
}

// Main loop: inputs, memory cycles and output cycles in time order

void ChannelSim::run_until(Ps ps) {
  for (;;) {
    // Next input not yet taken, in time order; inputs pushed out of order are sorted once
    if (inputs_unsorted_) {
      std::stable_sort(inputs_.begin() + static_cast<long>(input_next_), inputs_.end(),
                       [](const PendingInput& a, const PendingInput& b) {
                         return a.ps != b.ps ? a.ps < b.ps : a.order < b.order;
                       });
      inputs_unsorted_ = false;
    }
    // Inputs only schedule later events, so they are taken a little early; a raster line
    // then always lands before the output cycle it starts
    Ps early = 2 * std::max(config_.mem_period_ps, config_.out_period_ps);
    Ps input_ps = NEVER;
    if (input_next_ < inputs_.size())
      input_ps = inputs_[input_next_].ps - early;
    int64_t mem_cycle = std::min(mem_wake_, next_mem_event());
    if (mem_cycle < NEVER)
      mem_cycle = std::max(mem_cycle, mem_cycle_ + 1);
    if (out_wake_ < NEVER)
      out_wake_ = std::max(out_wake_, out_index_ + 1);
    Ps mem_time = mem_cycle >= NEVER ? NEVER : mem_ps(mem_cycle);
    Ps out_time = out_wake_ >= NEVER ? NEVER : out_ps(out_wake_);
    Ps next = std::min(input_ps, std::min(mem_time, out_time));
    if (next > ps || next >= NEVER)
      break;
    if (input_ps == next) {
      PendingInput input = inputs_[input_next_++];
      take_input(input);
      if (input_next_ > 4096) {
        inputs_.erase(inputs_.begin(), inputs_.begin() + static_cast<long>(input_next_));
        input_next_ = 0;
      }
    } else if (mem_time == next) {
      time_ps_ = std::max(time_ps_, mem_time);
      mem_step(mem_cycle);
    } else {
      time_ps_ = std::max(time_ps_, out_time);
      out_step(out_wake_);
    }
  }
  time_ps_ = std::max(time_ps_, ps);
}

int64_t ChannelSim::next_mem_event() const {
  int64_t next = NEVER;
  if (!mem_tokens_.empty())
    next = std::min(next, mem_tokens_.begin()->first);
  if (!mem_arrivals_.empty())
    next = std::min(next, mem_arrivals_.begin()->first);
  if (!mem_level_events_.empty())
    next = std::min(next, mem_level_events_.begin()->first);
  if (phy_.busy)
    next = std::min(next, phy_.done_cycle);
  if (reader_.step == ReaderState::BLACK_LINE)
    next = std::min(next, reader_.black_done);
  if (status_.waiting)
    next = std::min(next, status_.busy_until);
  if (pending_release_ < NEVER)
    next = std::min(next, pending_release_);
  return next;
}

void ChannelSim::take_input(const PendingInput& input) {
  switch (input.kind) {
    case 0:
      schedule_token(input.token);
      break;
    case 1:
      if (input.running)
        camera_start(input.ps, input.toggle_ps);
      else
        camera_stop(input.ps, input.toggle_ps);
      break;
    case 2: {
      int64_t cycle = mem_after(input.ps) + 1;
      mem_settings_.push_back({input.ps, input.mem});
      mem_level_events_[cycle] |= 16;
      break;
    }
    case 3: {
      const RasterLine& line = input.raster;
      int64_t index = index_of_now(line.now);
      if (line.now < 4 && out_index_ >= 0 && index < out_index_) {
        // The output domain was reset: `now` started again
        now_base_ = out_index_ + 1 - line.now;
        index = now_base_ + line.now;
      }
      add_anchor(line.ps, index);
      raster_[index] = line;
      wake_out(index);
      if (line.v < lines_) {
        int slot = index_ % 2;
        int start = segment_start(slot, words_);
        wake_out(index + start - 3);
      }
      break;
    }
    case 4: {
      // The reset change is reported at the edge of the first cycle it applies to. The channel
      // takes it through a register of its own, one cycle after the shared logic.
      // A later change in the same cycle replaces an earlier one.
      int64_t cycle = mem_after(input.ps - 1) + CHANNEL_RESET_DELAY;
      int& bits = mem_level_events_[cycle];
      bits = (bits & ~(32 | 64)) | (input.asserted ? 32 : 64);
      break;
    }
    case 5: {
      // The reset change is reported at the edge of the first cycle it applies to. The release
      // edge starts the cycle with now = 0.
      int64_t index = out_after(input.ps - 1);
      if (input.asserted) {
        // The raster stops: output lines given before the reset for later times belong to the
        // raster that ended, and those given after it to the new one
        for (size_t i = input_next_; i < inputs_.size(); i++)
          if (inputs_[i].kind == 3 && inputs_[i].ps >= input.ps && inputs_[i].order < input.order)
            inputs_[i].kind = -1;
        raster_.erase(raster_.lower_bound(index), raster_.end());
        out_reset_from_ = index;
        out_reset_until_ = NEVER;
      } else {
        now_base_ = index;
        out_reset_until_ = index;
      }
      wake_out(index);
      break;
    }
    default:
      break;
  }
}

// Camera tokens enter the core four cycles after the capture FIFO write is synchronized

void ChannelSim::schedule_token(const CameraToken& token) {
  if (!camera_.running && camera_.stop_ps >= 0 && token.ps > camera_.stop_ps)
    return;
  camera_.period_ps = token.cam_period_ps;
  // The byte pair leaves the IDDRX1F cells on the next rising edge, where the FIFO pointer steps;
  // the storage is written on the falling edge after it
  Ps write_ps = token.ps + token.cam_period_ps / 2;
  if (camera_.stop_ps >= 0 && !camera_.running && write_ps > camera_.stop_ps)
    return;
  Window window;
  window.lo = mem_after(write_ps) + CORE_TOKEN_DEPTH;
  window.hi = window.lo + 1 + (config_.mem_edge_ps < 0 ? 1 : 0);
  int64_t cycle = window.lo;
  if (config_.landing == Landing::Late)
    cycle = window.hi;
  if (!mem_tokens_.empty())
    cycle = std::max(cycle, std::prev(mem_tokens_.end())->first + 1);
  cycle = std::max(cycle, mem_cycle_ + 1);
  tokens_.push_back(token);
  mem_tokens_.insert({cycle, tokens_.size() - 1});
  if (tokens_.size() > 8192 && mem_tokens_.size() < 64) {
    // Compact the token store
    std::vector<CameraToken> kept;
    std::multimap<int64_t, size_t> remap;
    for (auto& entry : mem_tokens_) {
      kept.push_back(tokens_[entry.second]);
      remap.insert({entry.first, kept.size() - 1});
    }
    tokens_.swap(kept);
    mem_tokens_.swap(remap);
  }
}

// Heartbeat: the last toggle before a stop decides when the memory side declares the loss,
// and the first toggle after a return ends the stop

void ChannelSim::camera_stop(Ps ps, Ps toggle_ps) {
  camera_.running = false;
  camera_.stop_ps = ps;
  Ps period = camera_.period_ps;
  Window window;
  if (toggle_ps >= 0) {
    window.lo = mem_after(toggle_ps) + 1 + HEARTBEAT_TO_LOST;
    window.hi = window.lo + 1;
  } else {
    window.lo = mem_after(ps - 15 * period) + 1 + HEARTBEAT_TO_LOST;
    window.hi = mem_after(ps) + 2 + HEARTBEAT_TO_LOST;
  }
  int64_t cycle = choose(window, Probe::LOST_RISE, loss_ordinal_++);
  mem_level_events_[cycle] |= 1;
  wake_mem(cycle);
  // Words still inside the capture cell or not yet written are lost with the clock
  for (auto it = mem_tokens_.begin(); it != mem_tokens_.end();) {
    const CameraToken& token = tokens_[it->second];
    if (token.ps + token.cam_period_ps > ps)
      it = mem_tokens_.erase(it);
    else
      ++it;
  }
}

void ChannelSim::camera_start(Ps ps, Ps toggle_ps) {
  camera_.running = true;
  camera_.stop_ps = -1;
  Ps period = camera_.period_ps;
  Window window;
  Ps first;
  if (toggle_ps >= 0) {
    first = toggle_ps;
    window.lo = mem_after(first) + 2;
    window.hi = window.lo;
  } else {
    first = ps + 8 * period;
    window.lo = mem_after(ps) + 2;
    window.hi = mem_after(ps + 16 * period) + 2;
  }
  camera_.toggle_ps = first;
  camera_.toggle_known = toggle_ps >= 0;
  int64_t cycle = config_.landing == Landing::Late ? window.hi : window.lo;
  return_clear_cycle_ = cycle;
  mem_level_events_[cycle] |= 2;
  wake_mem(cycle);
}

// Camera core, token by token, as camera_core.sv decodes them

void ChannelSim::core_holding(int64_t cycle) {
  (void)cycle;
  CoreState& c = core_;
  CorePulses next;
  next.line_end = !mem_in_reset_ && c.active_line;
  next.line_complete = false;
  c.expect_sav = true;
  c.active_line = false;
  c.eav_position = 0;
  c.line_v = true;
  c.last_v = true;
  c.v_known = false;
  c.in_frame = false;
  c.frame_pending = false;
  c.provisional = false;
  c.finish_deferred = false;
  c.restart_number = false;
  c.restart_armed = false;
  c.counted_index = 0x7FF;
  c.count_known = false;
  c.crc_armed = false;
  c.sav_distance = 2;
  c.missing_armed = false;
  c.period_known = false;
  if (mem_in_reset_) {
    c.line_period = 0;
    c.lines_in_frame = 0;
    c.frame_seen_start = false;
  }
  c.out = next;
  c.pulses_pending = next.line_end;
}

void ChannelSim::core_token(int64_t cycle, const CameraToken& token) {
  CoreState& c = core_;
  const Raster& r = config_.raster;
  CorePulses next;
  bool ln_enable = mem_now_.ln_enable;

  bool is_code = token.kind == CameraToken::CODE;
  bool bad = false, corrected = false, token_v = false, token_h = false;
  if (is_code) {
    uint8_t w = token.xy;
    int b0 = w & 1, b1 = (w >> 1) & 1, b2 = (w >> 2) & 1, b3 = (w >> 3) & 1;
    int b4 = (w >> 4) & 1, b5 = (w >> 5) & 1, b6 = (w >> 6) & 1, b7 = (w >> 7) & 1;
    int syndrome = ((b3 ^ b5 ^ b4) << 3) | ((b2 ^ b6 ^ b4) << 2) | ((b1 ^ b6 ^ b5) << 1) | (b0 ^ b6 ^ b5 ^ b4);
    bool single = syndrome == 8 || syndrome == 4 || syndrome == 2 || syndrome == 1 || syndrome == 7 ||
                  syndrome == 11 || syndrome == 13;
    int distance;
    if (syndrome == 0)
      distance = b7 ? 0 : 1;
    else if (single)
      distance = b7 ? 1 : 2;
    else
      distance = 2;
    token_v = b5 ^ (syndrome == 11);
    token_h = b4 ^ (syndrome == 13);
    bad = distance == 2;
    corrected = distance == 1;
  }

  bool good_code = is_code && !bad;
  bool seen_eav = good_code && token_h;
  bool seen_sav = good_code && !token_h;
  bool bad_as_eav = is_code && bad && !c.expect_sav;
  bool bad_as_sav = is_code && bad && c.expect_sav;
  bool missed_eav = seen_sav && !c.expect_sav;
  bool boundary = seen_eav || bad_as_eav || missed_eav;
  bool data_word = !is_code;
  int data_count = token.kind == CameraToken::DATA ? token.count : 1;
  bool ln_word = data_word && c.eav_position == 1;
  bool crc_word = data_word && c.eav_position == 2;
  uint16_t word = token.kind == CameraToken::WORD ? token.word : 0x8010;
  bool ln_format_ok = (((word >> 15) & 1) == !((word >> 14) & 1)) && ((word >> 4) & 0xF) == 0x8;
  uint16_t ln_value = static_cast<uint16_t>(((word & 0xF) << 7) | ((word >> 8) & 0x7F));
  uint16_t ln_offset = static_cast<uint16_t>((ln_value - r.first_active_ln) & 0x7FF);
  bool ln_accepted = ln_word && ln_enable && ln_format_ok;
  bool frame_begin = good_code && c.v_known && c.last_v && !token_v;
  bool frame_finish = good_code && c.in_frame && token_v;
  bool frame_rejoin = good_code && !c.v_known && !token_v;
  // With line numbers, a line numbered 0 after active lines of the open frame, whose CRC
  // matched, restarts the raster without blanking
  bool frame_restart = seen_sav && !token_v && c.restart_armed && c.in_frame && !missed_eav;
  // Without line numbers, the first good EAV with V = 0 after the release, before any line
  // with V = 1, opens a provisionally numbered frame whose next line is q = 0
  bool provisional_begin = seen_eav && !token_v && !ln_enable && !c.count_known &&
                           (frame_rejoin || (c.in_frame && !c.frame_seen_start));
  bool line_known = frame_begin || frame_restart || (c.count_known && !missed_eav);
  // A numbered line opens a frame in mid-frame only once a line period has been measured since
  // the release, because the status carries that period for the frame's start time
  bool period_now = seen_sav && ((c.sav_distance == 1 && !boundary) || (c.sav_distance == 0 && boundary));
  bool line_usable = line_known && (frame_begin || frame_restart || c.period_known || period_now);
  bool complete_now = seen_eav && c.sample_count == static_cast<uint16_t>(r.active_words);
  bool crc_fail_now = crc_word && ln_enable && mem_now_.crc_enable && c.crc_armed && !token.crc_match;

  if (is_code && bad)
    c.code_errors++;
  if (is_code && corrected)
    c.code_corrections++;

  if (data_word) {
    // A run of words is stepped as a whole; only the count matters to the decoder
    for (int k = 0; k < data_count; k++) {
      c.sample_count = c.word_count;
      if (c.word_count != 0xFFF)
        c.word_count++;
    }
  }

  uint16_t counted = c.counted_index;
  uint8_t sav_distance_before = c.sav_distance;
  bool was_active = c.active_line;
  if (boundary) {
    c.eav_position = missed_eav ? 0 : 1;
    if (counted != 0x7FF)
      c.counted_index = static_cast<uint16_t>(counted + 1);
    if (c.in_frame && !c.line_v && c.lines_in_frame != 0x7FF)
      c.lines_in_frame++;
    if (c.sav_distance != 2)
      c.sav_distance++;
    if (missed_eav)
      c.crc_armed = false;
    if (c.active_line) {
      next.line_end = true;
      next.line_complete = complete_now;
      next.data = c.line_data;
      c.active_line = false;
    }
  }
  if (seen_eav || bad_as_eav)
    c.expect_sav = true;
  if (bad_as_sav) {
    c.expect_sav = false;
    c.crc_armed = false;
  }
  if (good_code) {
    c.line_v = token_v;
    c.last_v = token_v;
    c.v_known = true;
  }
  bool frame_pending_before = c.frame_pending;
  if (c.finish_deferred && is_code) {
    next.frame_end = true;
    c.finish_deferred = false;
  }
  if (frame_restart) {
    // The cut frame is logged and counted as short
    if (c.frame_seen_start)
      c.short_frames++;
  }
  if (frame_begin || frame_rejoin || frame_restart) {
    c.in_frame = true;
    c.frame_seen_start = frame_begin || frame_restart;
    c.frame_pending = frame_begin;
    c.lines_in_frame = 0;
    c.missing_armed = false;
    c.provisional = false;
  }
  if (frame_begin || frame_restart) {
    c.counted_index = 0;
    c.count_known = true;
  }
  if (provisional_begin) {
    c.lines_in_frame = 0;
    c.counted_index = 0;
    c.count_known = true;
    c.provisional = true;
  }
  if (frame_finish) {
    next.frame_end = !c.provisional;
    c.finish_deferred = c.provisional;
    c.in_frame = false;
    c.frame_pending = false;
    c.missing_armed = false;
    c.provisional = false;
    if (c.frame_seen_start && c.lines_in_frame < lines_)
      c.short_frames++;
    if (c.frame_seen_start && c.lines_in_frame > lines_)
      c.long_frames++;
  }
  if (is_code)
    c.restart_armed = false;
  if (seen_sav) {
    uint8_t distance = sav_distance_before;
    c.expect_sav = false;
    c.crc_armed = !token_v;
    c.word_count = 0;
    c.sample_count = 0;
    c.sav_distance = 0;
    (void)distance;
    if (period_now) {
      c.line_period = static_cast<uint16_t>(cycle - c.missing_ref);
      c.period_known = true;
    }
    c.missing_ref = cycle;
    if (!token_v) {
      c.active_line = true;
      c.active_sav = true;
      c.line_data = LineData();
      // An SAV that finds a line still open ends that line now and starts the new one in the
      // next cycle, without a frame start
      bool deferred = missed_eav && was_active;
      next.line_start = !deferred;
      // The register as it was before this token, as the nonblocking read sees it
      next.line_number = (frame_begin || frame_restart) ? 0 : (((counted >> 10) & 1) ? 0x3FF : (counted & 0x3FF));
      if (c.provisional) {
        // Numbering does not wait for a measured line period
        line_usable = line_known;
        next.provisional = true;
      }
      next.line_number_known = line_usable;
      next.frame_start = frame_pending_before || frame_begin || frame_restart;
      c.start_deferred = deferred;
      c.deferred_known = next.line_number_known;
      c.frame_pending = false;
      c.missing_armed = line_usable;
      c.line_number_reg = next.line_number;
      c.lines++;
      if (next.frame_start)
        c.frames++;
    }
  }
  if (ln_word) {
    c.eav_position = 2;
    if (ln_accepted) {
      c.counted_index = ln_offset;
      c.count_known = true;
    }
    c.restart_number = ln_accepted && ln_offset == 0 && c.in_frame && c.lines_in_frame != 0;
  }
  if (crc_word) {
    bool crc_checked = ln_enable && mem_now_.crc_enable && c.crc_armed;
    c.restart_armed = c.restart_number && crc_checked && token.crc_match;
    c.restart_number = false;
    c.eav_position = 0;
    c.crc_armed = false;
    if (crc_fail_now)
      c.crc_errors++;
  }
  if (token.kind == CameraToken::DATA && token.data.valid())
    c.line_data = token.data;

  next.frame_lines = c.lines_in_frame;
  c.out = next;
  c.pulses_pending = next.line_start || next.line_end || next.frame_end;
}

}  // namespace tbc_ref
