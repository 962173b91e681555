// Testbench checker: camera bookkeeping, output line checks and the run summary
#include "checker.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>

#include "pattern.h"

namespace tb {

namespace {

constexpr int PRINT_LIMIT = 10;
constexpr int FRAMES_KEPT = 40;

// Accepted difference between the true frame delay at the pins and the reported latency,
// in out_clk cycles: the report leaves out the stamp delay (camera pins to status arrival)
// and includes none of the three formatter and pin cycles.
constexpr int LATENCY_REPORT_LOW = -16;
constexpr int LATENCY_REPORT_HIGH = 150;

// The read engine fetches up to four lines ahead and a line write takes up to one line,
// so the last line is safe when it leaves at least five output lines after the camera
// finished sending it.
constexpr double GAP_LIMIT_LINES = 5.0;

// CH_CONTROL reset values that the model starts from
constexpr int GUARD_LINES_RESET = 10;
constexpr int BAND_LINES_RESET = 16;

// A soft reset is reported before its SPI write and a settings change after it, so the
// event covers the whole write
constexpr int64_t CONTROL_BEFORE_PS = 1000000;
constexpr int64_t CONTROL_AFTER_PS = 7000000;

// A soft reset takes effect with the last bit of its write, 56 bits at 100 ns after its report
constexpr int64_t SOFT_RESET_WRITE_PS = 5600000;

constexpr int MODEL_LINES_PRINTED = 6;

}  // namespace

Checker& checker() {
  static Checker instance;
  return instance;
}

void Checker::init(int active_words, int active_lines, int out_line_clocks, int out_total_lines,
                   int first_active_ln, double out_clock_ps) {
  active_words_ = active_words;
  active_lines_ = active_lines;
  out_line_clocks_ = out_line_clocks;
  out_total_lines_ = out_total_lines;
  first_active_ln_ = first_active_ln;
  out_clock_ps_ = out_clock_ps;
  std::setvbuf(stdout, nullptr, _IOLBF, 0);

  // Every run checks these; the others are added by the case
  for (const char* name : {"port format", "segment payload", "complete frames", "frame order",
                           "latency bound", "line delay bound", "latency report", "quiet channels",
                           "settle", "hyperram protocol", "read gate", "input queue", "late lines",
                           "rtl assertions", "model agreement"})
    check(name);

  // Without a model the agreement check stays unexercised and fails
  if (tbc_create_channel_model) {
    tbc_model::Config config{active_words,    active_lines,      first_active_ln, out_line_clocks, out_total_lines,
                             GUARD_LINES_RESET, BAND_LINES_RESET, true,            out_clock_ps};
    for (int c = 0; c < CHANNELS; c++)
      channels_[c].model.reset(tbc_create_channel_model(c, config));
    info("reference model linked");
  } else {
    info("no reference model linked, model agreement cannot run");
  }
}

Check& Checker::check(const std::string& name) {
  auto found = checks_.find(name);
  if (found == checks_.end()) {
    check_order_.push_back(name);
    return checks_[name];
  }
  return found->second;
}

void Checker::error(const std::string& name, const std::string& message) {
  Check& entry = check(name);
  entry.failed++;
  if (entry.printed < PRINT_LIMIT) {
    entry.printed++;
    std::printf("[%12.3f us] FAIL %s: %s\n", now_ps_ / 1e6, name.c_str(), message.c_str());
  } else if (entry.printed == PRINT_LIMIT) {
    entry.printed++;
    std::printf("[%12.3f us] FAIL %s: further failures not printed\n", now_ps_ / 1e6, name.c_str());
  }
}

void Checker::pass(const std::string& name, uint64_t count) { check(name).passed += count; }

void Checker::optional(const std::string& name) { check(name).required = false; }

void Checker::info(const std::string& message) {
  std::printf("[%12.3f us] %s\n", now_ps_ / 1e6, message.c_str());
}

// Camera side

void Checker::camera_frame_start(int camera, uint32_t frame, int first_line, bool mid_frame, int64_t t,
                                 int64_t line_ps) {
  now_ps_ = t;
  Channel& ch = channels_[camera];
  CameraFrame& entry = ch.frames[frame];
  entry.index = frame;
  entry.start_ps = t;
  entry.first_line = first_line;
  entry.mid_frame = mid_frame;
  entry.after_return = ch.clock_returned;
  entry.line_numbers = ch.ln_enable;
  entry.line_ps = line_ps;
  ch.clock_returned = false;
  entry.lines.assign(active_lines_, CameraLine());
  if (ch.current_frame < 0)
    camera_event(camera, t, t, "first frame start");
  ch.current_frame = frame;
  ch.long_frame = false;
  if (verbose_) {
    char text[96];
    std::snprintf(text, sizeof text, "camera %d frame %u starts at line %d", camera, frame, first_line);
    info(text);
  }
  if (window_open_) {
    ch.window_starts++;
    if (ch.first_start_ps < 0)
      ch.first_start_ps = t;
    ch.last_start_ps = t;
  }
  if (ch.loss.return_ps >= 0 && ch.loss.first_frame_after < 0)
    ch.loss.first_frame_after = frame;
  while (ch.frames.size() > FRAMES_KEPT)
    ch.frames.erase(ch.frames.begin());
  if (ch.model)
    ch.model->camera_frame_start({t, frame, first_line});
}

void Checker::camera_line(int camera, uint32_t frame, int line, bool stored, bool codes_good, int line_number,
                          bool crc_match, int64_t sav, int64_t pixel, int64_t end) {
  now_ps_ = end;
  Channel& ch = channels_[camera];
  if (line >= active_lines_)
    ch.long_frame = true;
  if (!stored)
    camera_event(camera, sav, end, "bad line");
  auto found = ch.frames.find(frame);
  if (found == ch.frames.end() || line < 0 || line >= active_lines_)
    return;
  CameraLine& entry = found->second.lines[line];
  entry.sent = true;
  entry.good = stored;
  entry.sav_ps = sav;
  entry.pixel_ps = pixel;
  entry.end_ps = end;
  if (ch.model)
    ch.model->camera_line({sav, end, frame, line, codes_good, line_number, crc_match});
}

void Checker::camera_frame_end(int camera, uint32_t frame, int how, bool crc_match, int64_t t) {
  now_ps_ = t;
  Channel& ch = channels_[camera];
  auto found = ch.frames.find(frame);
  if (found == ch.frames.end())
    return;
  found->second.close = how;
  found->second.close_ps = t;
  int sent = 0;
  for (const CameraLine& line : found->second.lines)
    sent += line.sent;
  if (how == 1)
    camera_event(camera, t, t, "restart");
  else if (how == 2)
    camera_event(camera, t, t, "frame end at a clock stop");
  else if (sent < active_lines_ || ch.long_frame)
    camera_event(camera, t, t, sent < active_lines_ ? "short frame end" : "long frame end");
  if (ch.model)
    ch.model->camera_frame_end({t, frame, sent, how, crc_match});
}

void Checker::camera_clock(int camera, bool running, int64_t t) {
  now_ps_ = t;
  Channel& ch = channels_[camera];
  char text[160];
  std::snprintf(text, sizeof text, "camera %d clock %s", camera, running ? "returned" : "stopped");
  info(text);
  if (!running && ch.loss.stop_ps < 0)
    start_loss(ch, t);
  if (running && ch.loss.stop_ps >= 0 && ch.loss.return_ps < 0)
    ch.loss.return_ps = t;
  ch.clock_returned = running;
  camera_event(camera, t, t, running ? "clock return" : "clock stop");
  if (ch.model)
    ch.model->camera_clock({t, running});
}

// A blanking code sent bad moves the frame end or start that the forecast expects
void Checker::camera_code(int camera, bool eav, int xy, int64_t t) {
  now_ps_ = t;
  camera_event(camera, t, t, eav ? "changed EAV in blanking" : "changed SAV in blanking");
  if (channels_[camera].model)
    channels_[camera].model->camera_code({t, eav, static_cast<uint8_t>(xy)});
}

void Checker::control(int channel, bool soft_reset, bool enable, bool ln_enable, int guard, int band, int64_t t) {
  now_ps_ = t;
  LossWatch& loss = channels_[channel].loss;
  if (loss.lines && !soft_reset && !enable && loss.stop_ps < 0) {
    start_loss(channels_[channel], t);
    loss.by_enable = true;
  }
  if (loss.by_enable && enable && loss.return_ps < 0)
    loss.return_ps = t;

  // A soft reset is a loss of the camera, and its release a return
  if (loss.lines && soft_reset && loss.stop_ps < 0) {
    start_loss(channels_[channel], t + SOFT_RESET_WRITE_PS);
    loss.by_soft_reset = true;
  }
  if (loss.by_soft_reset && !soft_reset && loss.return_ps < 0)
    loss.return_ps = t;
  channels_[channel].ln_enable = ln_enable;
  camera_event(channel, t - CONTROL_BEFORE_PS, t + CONTROL_AFTER_PS, soft_reset ? "soft reset" : "control change");
  if (channels_[channel].model)
    channels_[channel].model->control({t, soft_reset, enable, ln_enable, guard, band});
}

// Domain resets go to every channel's model. A memory reset also takes away the lines that the
// forecast at decide counted on, so it counts as a camera event of every channel.
void Checker::memory_reset(bool asserted, int64_t t) {
  now_ps_ = t;
  if (asserted)
    memory_reset_ps_ = t;
  for (int c = 0; c < CHANNELS; c++) {
    if (!asserted && memory_reset_ps_ >= 0)
      camera_event(c, memory_reset_ps_, t, "memory reset");
    if (channels_[c].model)
      channels_[c].model->memory_reset({t, asserted});
  }
}

// The first output frame after each output reset is judged line by line; one that a later reset
// cuts is not
void Checker::output_reset(bool asserted, int64_t t) {
  now_ps_ = t;
  if (asserted)
    host_output_reset();
  for (Channel& ch : channels_) {
    ch.reset_frame_pending = !asserted;
    ch.reset_frame_number = -1;
    ch.reset_frame_lines = 0;
    if (ch.model)
      ch.model->output_reset({t, asserted});
  }
}

void Checker::camera_event(int channel, int64_t start_ps, int64_t end_ps, const char* what) {
  std::vector<CameraEvent>& events = channels_[channel].camera_events;
  events.push_back({start_ps, end_ps, what});
  int64_t horizon = end_ps - static_cast<int64_t>(4 * frame_ps());
  events.erase(std::remove_if(events.begin(), events.end(),
                              [horizon](const CameraEvent& event) { return event.end_ps < horizon; }),
               events.end());
}

// Expected content of stored line `line` of a camera frame. A line lost inside the frame
// repeats the previous stored line, the tail of a frame that ended early repeats its last
// line, and a line before the first one written, or past a clock stop, has no content.
bool Checker::expected_line(int channel, uint32_t frame, int line, std::vector<uint8_t>& out) {
  const Channel& ch = channels_[channel];
  auto found = ch.frames.find(frame);
  if (found == ch.frames.end())
    return false;
  const CameraFrame& entry = found->second;

  int last_sent = -1;
  for (int n = 0; n < active_lines_; n++)
    if (entry.lines[n].sent)
      last_sent = n;

  int source = line;
  if (line > last_sent) {
    if (entry.close != 0 && entry.close != 1)
      return false;
    source = last_sent;
  }
  while (source >= 0 && !(entry.lines[source].sent && entry.lines[source].good)) {
    if (!entry.lines[source].sent && source < last_sent) {
      bool any_before = false;
      for (int n = 0; n < source; n++)
        any_before |= entry.lines[n].sent;
      if (!any_before)
        return false;
    }
    source--;
  }
  if (source < 0)
    return false;

  out.resize(2 * active_words_);
  for (int k = 0; k < 2 * active_words_; k++)
    out[k] = pattern_byte(channel, frame, source, k);
  return true;
}

bool Checker::is_black(const std::vector<uint8_t>& payload) const {
  for (size_t k = 0; k < payload.size(); k++)
    if (payload[k] != black_byte(static_cast<int>(k)))
      return false;
  return true;
}

// Which recent camera frame and line a payload equals, for failure messages
std::string Checker::identify(int channel, const std::vector<uint8_t>& payload, const AmpSettings& amp) {
  std::vector<uint8_t> expected(2 * active_words_);
  char text[96];
  if (is_black(payload))
    return "black";
  for (int k = 0; k < 2 * active_words_; k++)
    expected[k] = black_byte(k);
  amp_apply(amp, expected);
  if (expected == payload)
    return "black through the proc amp";
  const Channel& ch = channels_[channel];
  for (auto it = ch.frames.rbegin(); it != ch.frames.rend(); ++it) {
    for (int line = 0; line < active_lines_; line++) {
      if (!it->second.lines[line].sent)
        continue;
      for (int k = 0; k < 2 * active_words_; k++)
        expected[k] = pattern_byte(channel, it->first, line, k);
      amp_apply(amp, expected);
      if (expected == payload) {
        std::snprintf(text, sizeof text, "camera frame %u line %d", it->first, line);
        return text;
      }
    }
  }
  return "no recent camera line";
}

std::vector<uint32_t> Checker::predicted_latencies(int c, int out_frame) const {
  std::vector<uint32_t> latencies;
  auto found = channels_[c].predictions.find(out_frame & 0xFFFF);
  if (found != channels_[c].predictions.end() && found->second.prediction.valid)
    for (const tbc_model::Outcome& outcome : found->second.prediction.outcomes)
      latencies.push_back(outcome.latency_cycles);
  return latencies;
}

int64_t Checker::map_seq(int channel, int seq) const {
  const Channel& ch = channels_[channel];
  if (!ch.anchored || ch.current_frame < 0)
    return -1;
  int target = (seq + ch.offset) & 255;
  int64_t latest = ch.current_frame;
  int64_t frame = latest - ((latest - target) & 255);
  if (ch.frames.find(static_cast<uint32_t>(frame)) == ch.frames.end())
    return -1;
  return frame;
}

// Output side

void Checker::out_frame_start(int port, int64_t t) {
  now_ps_ = t;
  for (int slot = 0; slot < 2; slot++) {
    int c = 2 * port + slot;
    close_output_frame(c);
    channels_[c].frame = OutputFrame();
    channels_[c].frame.valid = true;
    channels_[c].frame.start_ps = t;
  }
}

void Checker::out_resync(int port, int64_t t) {
  now_ps_ = t;
  for (int slot = 0; slot < 2; slot++)
    channels_[2 * port + slot].frame = OutputFrame();
}

// Predictions are kept by the output frame they are for. A decide whose cycle does not
// follow the previous one comes after an output reset, which restarts the frame numbers,
// so every older prediction is dropped then. A genlock jam only delays the next decide.
void Checker::out_decide(int64_t t, uint64_t cycle, int next_out_frame) {
  now_ps_ = t;
  uint64_t due = last_decide_cycle_ + static_cast<uint64_t>(out_total_lines_) * static_cast<uint64_t>(out_line_clocks_);
  bool after_reset = have_decide_ && cycle != due && !(late_decide_ && cycle > due);
  late_decide_ = false;
  have_decide_ = true;
  last_decide_cycle_ = cycle;
  for (Channel& ch : channels_) {
    if (!ch.model)
      continue;
    if (after_reset)
      ch.predictions.clear();
    PendingPrediction& entry = ch.predictions[next_out_frame & 0xFFFF];
    entry.prediction = ch.model->output_decide({t, cycle, static_cast<uint16_t>(next_out_frame)});
    entry.decide_ps = t;
    entry.after_output_reset = after_reset;
  }
}

// The prediction made at go replaces the one made at decide. A frame without a prediction at
// decide keeps none.
void Checker::out_go(int64_t t, uint64_t cycle, int next_out_frame) {
  now_ps_ = t;
  for (Channel& ch : channels_) {
    if (!ch.model)
      continue;
    auto found = ch.predictions.find(next_out_frame & 0xFFFF);
    if (found == ch.predictions.end() || !found->second.prediction.valid)
      continue;
    tbc_model::Prediction again = ch.model->output_go({t, cycle, static_cast<uint16_t>(next_out_frame)});
    if (again.valid && !again.outcomes.empty())
      found->second.prediction = again;
  }
}

void Checker::payload_byte(int port, int slot, int index, int value) {
  std::vector<uint8_t>& buffer = payload_[port][slot];
  if (index == 0)
    buffer.clear();
  if (static_cast<int>(buffer.size()) == index)
    buffer.push_back(static_cast<uint8_t>(value));
}

void Checker::segment(int port, int slot, int channel, int line, int out_frame, int src_seq, int flags,
                      uint32_t latency, int64_t sav_ps, int64_t payload_ps, bool well_formed) {
  now_ps_ = sav_ps;
  const std::vector<uint8_t>& payload = payload_[port][slot];
  int c = 2 * port + slot;
  Channel& ch = channels_[c];
  char text[256];

  if (!well_formed || static_cast<int>(payload.size()) != 2 * active_words_)
    return;
  if (channel != c) {
    std::snprintf(text, sizeof text, "port %d slot %d carries channel %d", port, slot, channel);
    error("port format", text);
    return;
  }
  if (window_open_)
    window_segments_[port]++;
  if (ch.reset_frame_pending)
    judge_reset_frame(c, line, out_frame, src_seq, flags, payload, sav_ps);

  // Frame bookkeeping; a segment outside a tracked frame is only content-checked
  OutputFrame& frame = ch.frame;
  bool tracked = frame.valid;
  if (tracked) {
    if (frame.line_source.empty()) {
      frame.line_source.assign(active_lines_, -3);
      frame.line_substituted.assign(active_lines_, false);
      frame.line_sav_ps.assign(active_lines_, -1);
    }
    frame.last_line_ps = sav_ps;
    if (line >= 0 && line < active_lines_)
      frame.line_sav_ps[line] = sav_ps;
    if (frame.out_frame < 0)
      frame.out_frame = out_frame;
    else if (frame.out_frame != out_frame)
      frame.ordered = false;
    if (line != frame.next_line)
      frame.ordered = false;
    frame.next_line = line + 1;
    frame.lines_seen++;
    if (frame.frame_flags < 0)
      frame.frame_flags = flags & 0xF;
    else if (frame.frame_flags != (flags & 0xF))
      frame.frame_flags_mixed = true;
    if (frame.lines_seen == 1)
      frame.latency = latency;
    else if (frame.latency != latency)
      frame.latency_mixed = true;
  }

  // LATE lines carry black and are never expected outside a memory reset
  bool substituted = (flags & FLAG_SUBSTITUTED) != 0;
  if (tracked) {
    record_line(frame, line, -2, substituted);
    if (!substituted && frame.header_seq < 0)
      frame.header_seq = src_seq;
  }
  if (flags & FLAG_LATE) {
    if (tracked) {
      frame.late++;
      record_line(frame, line, -1, substituted);
    }
    if (!is_black(payload) || !(flags & FLAG_SUBSTITUTED)) {
      std::snprintf(text, sizeof text, "channel %d line %d: LATE segment not black with SUBSTITUTED", c, line);
      error("segment payload", text);
    }
    if (!ch.allow_late) {
      std::snprintf(text, sizeof text, "channel %d out frame %d line %d sent LATE", c, out_frame, line);
      error("late lines", text);
    }
    return;
  }

  pass("late lines");

  // Every other line has passed the proc amp with the settings of its output frame
  AmpSettings amp = amp_settings(c, sav_ps);
  bool amp_identity = amp == AmpSettings();
  std::vector<uint8_t> expected(2 * active_words_);
  for (int k = 0; k < 2 * active_words_; k++)
    expected[k] = black_byte(k);
  amp_apply(amp, expected);
  bool black = expected == payload;
  if (black && !amp_identity) {
    amp_lines_[c]++;
    pass("proc amp");
  }
  if (tracked && substituted && line == active_lines_ - 1)
    frame.last_line_substituted = true;
  if (tracked && substituted) {
    frame.substituted++;
    if (frame.substituted_lines.size() < 60)
      frame.substituted_lines += (frame.substituted_lines.empty() ? "" : " ") + std::to_string(line);
  }
  if (tracked && black) {
    frame.black++;
    record_line(frame, line, -1, substituted);
  }

  if (black) {
    if (substituted) {
      pass("segment payload");
    } else {
      std::snprintf(text, sizeof text, "channel %d out frame %d line %d: black payload without SUBSTITUTED",
                    c, out_frame, line);
      error("segment payload", text);
    }
    return;
  }

  // Tie the writer's sequence numbers to camera frames the first time, and again once
  // after a disturbance (a reset or loss can renumber the frames). A seq keeps its camera
  // frame to the end of an output frame, so that a frame holding lines of two camera frames
  // under one seq fails here.
  int64_t source = map_seq(c, src_seq);
  auto held = tracked ? frame.seq_frames.find(src_seq) : frame.seq_frames.end();
  bool fixed = held != frame.seq_frames.end();
  if (fixed)
    source = held->second;
  bool match = source >= 0 && expected_payload(c, static_cast<uint32_t>(source), line, amp, expected) &&
               expected == payload;
  if (!match && !fixed && (!ch.anchored || ch.disturbed || sav_ps < ch.reanchor_until_ps)) {
    int candidates = 0;
    int64_t found_frame = -1;
    for (auto it = ch.frames.rbegin(); it != ch.frames.rend(); ++it) {
      if (expected_payload(c, it->first, line, amp, expected) && expected == payload) {
        candidates++;
        found_frame = it->first;
      }
    }
    if (candidates == 1) {
      ch.anchored = true;
      ch.offset = static_cast<int>((found_frame - src_seq) & 255);
      ch.anchors++;
      std::snprintf(text, sizeof text, "channel %d: seq %d is camera frame %" PRId64 " (anchor %d)", c,
                    src_seq, found_frame, ch.anchors);
      info(text);
      source = found_frame;
      match = true;
    }
  }
  if (!match) {
    // The line's source for the model is the one camera frame whose line it equals, if any
    if (tracked) {
      int64_t equal = -2;
      for (auto it = ch.frames.rbegin(); it != ch.frames.rend() && equal != -3; ++it)
        if (expected_payload(c, it->first, line, amp, expected) && expected == payload)
          equal = equal == -2 ? static_cast<int64_t>(it->first) : -3;
      record_line(frame, line, equal == -3 ? -2 : equal, substituted);
    }

    // Describe the difference against the mapped frame, or the closest recent one
    int64_t closest = source;
    int differing = -1;
    int first_difference = -1;
    for (auto it = ch.frames.rbegin(); it != ch.frames.rend(); ++it) {
      if (source >= 0 && static_cast<int64_t>(it->first) != source)
        continue;
      if (!expected_payload(c, it->first, line, amp, expected))
        continue;
      int count = 0;
      int first = -1;
      for (size_t k = 0; k < payload.size(); k++) {
        if (payload[k] != expected[k]) {
          count++;
          if (first < 0)
            first = static_cast<int>(k);
        }
      }
      if (differing < 0 || count < differing) {
        differing = count;
        first_difference = first;
        closest = it->first;
      }
    }
    std::snprintf(text, sizeof text,
                  "channel %d out frame %d line %d (seq %d, flags 0x%02x): payload is not line %d of camera frame "
                  "%" PRId64 ", %d bytes differ from byte %d; it is %s",
                  c, out_frame, line, src_seq, flags, line, closest, differing, first_difference,
                  identify(c, payload, amp).c_str());
    error("segment payload", text);
    if (tracked)
      frame.shown_mixed = true;
    return;
  }
  pass("segment payload");
  if (!amp_identity) {
    amp_lines_[c]++;
    pass("proc amp");
  }
  if (tracked) {
    record_line(frame, line, source, substituted);
    frame.seq_frames[src_seq] = source;
  }

  // Substituted lines come from an older frame than the one shown
  if (substituted) {
    if (tracked && frame.shown >= 0 && source >= frame.shown) {
      std::snprintf(text, sizeof text,
                    "channel %d out frame %d line %d: substituted from frame %" PRId64 ", not older than shown %" PRId64,
                    c, out_frame, line, source, frame.shown);
      error("segment payload", text);
    }
    return;
  }

  if (tracked) {
    if (frame.shown < 0)
      frame.shown = source;
    else if (frame.shown != source)
      frame.shown_mixed = true;
  }

  // Delay of the line from the camera pins to the port pins
  const CameraFrame& camera_frame = ch.frames[static_cast<uint32_t>(source)];
  const CameraLine& camera_line = camera_frame.lines[line];
  if (camera_line.sent && !(flags & (FLAG_HOLD | FLAG_LOST))) {
    int64_t delay = payload_ps - camera_line.pixel_ps;
    ch.max_delay_ps = std::max(ch.max_delay_ps, delay);
    if (delay > 2.0 * frame_ps()) {
      std::snprintf(text, sizeof text, "channel %d out frame %d line %d: delay %.1f us over two frames",
                    c, out_frame, line, delay / 1e6);
      error("line delay bound", text);
    } else {
      pass("line delay bound");
    }
    if (tracked && line == active_lines_ - 1) {
      frame.last_line_gap_lines = (payload_ps - camera_line.end_ps) / line_ps();
      frame.last_line_gap_valid = true;
    }
  }
}

void Checker::record_line(OutputFrame& frame, int line, int64_t source, bool substituted) {
  if (line < 0 || line >= static_cast<int>(frame.line_source.size()))
    return;
  frame.line_source[line] = source;
  frame.line_substituted[line] = substituted;
}

void Checker::close_output_frame(int c) {
  Channel& ch = channels_[c];
  OutputFrame& frame = ch.frame;
  char text[256];
  if (!frame.valid || frame.lines_seen == 0)
    return;
  ch.output_frames++;

  if (frame.lines_seen != active_lines_ || !frame.ordered || frame.frame_flags_mixed || frame.latency_mixed) {
    std::snprintf(text, sizeof text,
                  "channel %d out frame %d: %d of %d lines%s%s%s", c, frame.out_frame, frame.lines_seen,
                  active_lines_, frame.ordered ? "" : ", out of order", frame.frame_flags_mixed ? ", mixed frame flags" : "",
                  frame.latency_mixed ? ", mixed latency" : "");
    error("complete frames", text);
    return;
  }
  pass("complete frames");

  int flags = frame.frame_flags;
  bool holding = flags & (FLAG_HOLD | FLAG_LOST);
  if (verbose_) {
    std::snprintf(text, sizeof text,
                  "channel %d out frame %d: flags 0x%x, shown %" PRId64 "%s, substituted %d (lines %s), late %d, "
                  "black %d, latency %u",
                  c, frame.out_frame, flags, frame.shown, frame.shown_mixed ? " mixed" : "", frame.substituted,
                  frame.substituted_lines.c_str(), frame.late, frame.black, frame.latency);
    info(text);
  }
  bool clean = frame.substituted == 0 && frame.late == 0 && !holding && frame.shown >= 0 && !frame.shown_mixed;

  // Frames never go backwards, except that a hold may show the frame one older than the newest
  // shown, when that newest frame was closed PARTIAL by the loss (BO-4)
  if (frame.shown >= 0) {
    bool hold_one_older = (flags & FLAG_HOLD) && frame.shown == ch.newest_shown - 1;
    if (ch.newest_shown >= 0 && frame.shown < ch.newest_shown && !hold_one_older) {
      std::snprintf(text, sizeof text, "channel %d out frame %d shows camera frame %" PRId64 " after %" PRId64,
                    c, frame.out_frame, frame.shown, ch.newest_shown);
      error("frame order", text);
    } else {
      pass("frame order");
    }
  }
  if (frame.shown >= 0)
    ch.newest_shown = std::max(ch.newest_shown, frame.shown);

  // REPEAT and DROP against the frames shown
  // REPEAT and DROP count in the writer's numbering, so a renumbering between the two frames
  // (a new anchor) leaves them unchecked
  bool comparable = frame.shown >= 0 && ch.previous_shown >= 0 &&
                    ch.previous_shown_out_frame == ((frame.out_frame - 1) & 0xFFFF) && !holding &&
                    !frame.shown_mixed && ch.previous_anchors == ch.anchors;
  host_output_frame(c, frame, ch.previous_shown, comparable);
  if (comparable) {
    check("repeat and drop flags").required = false;
    bool repeat = frame.shown == ch.previous_shown;
    bool drop = frame.shown > ch.previous_shown + 1;
    if (window_open_ && ch.settled && !ch.disturbed) {
      ch.repeats += repeat;
      ch.drops += drop ? static_cast<int>(frame.shown - ch.previous_shown - 1) : 0;
    }
    if (repeat != bool(flags & FLAG_REPEAT) || drop != bool(flags & FLAG_DROP)) {
      std::snprintf(text, sizeof text,
                    "channel %d out frame %d: shows %" PRId64 " after %" PRId64 " with REPEAT %d DROP %d",
                    c, frame.out_frame, frame.shown, ch.previous_shown, bool(flags & FLAG_REPEAT),
                    bool(flags & FLAG_DROP));
      error("repeat and drop flags", text);
    } else {
      pass("repeat and drop flags");
    }
  }

  // Latency in the headers, and against the true frame delay
  if (frame.shown >= 0 && !holding) {
    uint32_t bound = 2u * out_total_lines_ * out_line_clocks_;
    ch.max_latency = std::max(ch.max_latency, frame.latency);
    if (frame.latency > bound) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: latency %u cycles over %u", c, frame.out_frame,
                    frame.latency, bound);
      error("latency bound", text);
    } else {
      pass("latency bound");
    }
    // A camera frame started in mid-frame after a clock return is measured from the virtual start
    // of its line 0 where the channel places lines by their numbers. A camera's first frame has no
    // such start when it begins in mid-frame, and a provisionally numbered frame takes its start
    // from its close (the specification, Rejoin).
    const CameraFrame& shown = ch.frames[static_cast<uint32_t>(frame.shown)];
    bool virtual_start = shown.after_return && shown.line_numbers && shown.line_ps > 0;
    if (shown.start_ps >= 0 && (!shown.mid_frame || virtual_start)) {
      int64_t line0_ps = shown.start_ps - (shown.mid_frame ? shown.first_line * shown.line_ps : 0);
      double true_cycles = (frame.start_ps - line0_ps) / out_clock_ps_;
      double difference = true_cycles - frame.latency;
      ch.report_low = std::min(ch.report_low, difference);
      ch.report_high = std::max(ch.report_high, difference);
      int first_shown = 0;
      while (first_shown < static_cast<int>(frame.line_source.size()) &&
             (frame.line_source[first_shown] != frame.shown || frame.line_substituted[first_shown]))
        first_shown++;
      ch.latency_compared.push_back({static_cast<uint32_t>(frame.shown), first_shown});
      if (difference < LATENCY_REPORT_LOW || difference > LATENCY_REPORT_HIGH) {
        std::snprintf(text, sizeof text,
                      "channel %d out frame %d: latency %u cycles, frame delay at the pins %.0f cycles "
                      "(camera frame %" PRId64 "%s, %d lines substituted)",
                      c, frame.out_frame, frame.latency, true_cycles, frame.shown,
                      shown.mid_frame ? (" from line " + std::to_string(shown.first_line)).c_str() : "",
                      frame.substituted);
        error("latency report", text);
      } else {
        pass("latency report");
      }
    }
  }

  // Quiet channels and settling; a channel settles on a clean frame captured after its
  // disturbance began. A loss seen after go acts at the next decide, so the frame must also
  // have been decided after the disturbance ended.
  if (clean)
    ch.clean_frames++;
  double decided_ps = frame.start_ps - (out_total_lines_ - active_lines_) * line_ps();
  bool fresh = clean && ch.frames[static_cast<uint32_t>(frame.shown)].start_ps > ch.disturb_start_ps &&
               decided_ps > ch.undisturb_ps;
  if (!ch.settled && !ch.disturbed && fresh) {
    ch.settled = true;
    ch.allow_late = false;
    pass("settle");
    std::snprintf(text, sizeof text, "channel %d settled at out frame %d", c, frame.out_frame);
    info(text);
  } else if (!ch.settled && !ch.disturbed && ch.settle_deadline_ps >= 0 && frame.start_ps > ch.settle_deadline_ps) {
    std::snprintf(text, sizeof text, "channel %d shows no clean frame by out frame %d", c, frame.out_frame);
    error("settle", text);
    ch.settle_deadline_ps = -1;
  } else if (ch.settled && !ch.disturbed) {
    if (!clean) {
      std::snprintf(text, sizeof text,
                    "channel %d out frame %d: flags 0x%x, %d substituted (lines %s), %d late, shown %" PRId64 "%s", c,
                    frame.out_frame, flags, frame.substituted, frame.substituted_lines.c_str(), frame.late,
                    frame.shown, frame.shown_mixed ? " (mixed)" : "");
      error("quiet channels", text);
    } else {
      pass("quiet channels");
    }
  }

  // Writer-to-reader gap at the last line; a shown frame whose last line had to be
  // substituted was read ahead of its writer
  if (ch.gap_watch && frame.shown >= 0 && !holding && frame.last_line_substituted) {
    std::snprintf(text, sizeof text, "channel %d out frame %d: last line of camera frame %" PRId64 " substituted",
                  c, frame.out_frame, frame.shown);
    error("chase gap", text);
  } else if (ch.gap_watch && frame.last_line_gap_valid && !holding) {
    ch.min_gap_lines = std::min(ch.min_gap_lines, frame.last_line_gap_lines);
    if (frame.last_line_gap_lines < GAP_LIMIT_LINES) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: last line leaves %.2f lines after the camera sent it",
                    c, frame.out_frame, frame.last_line_gap_lines);
      error("chase gap", text);
    } else {
      pass("chase gap");
    }
  }

  if (ch.loss.enabled || ch.loss.lines || ch.loss.whole_bound_lines >= 0)
    judge_loss(c, frame);
  if (ch.loss.lines)
    judge_lines(c, frame);

  if (ch.model)
    judge_model(c, frame);

  // A HOLD frame is no reference for the next frame's REPEAT and DROP: those count from the frame
  // claimed at its go, and a hold claim that followed a provisional close shows another frame
  if (frame.shown >= 0 && !frame.shown_mixed && !(flags & FLAG_HOLD)) {
    ch.previous_shown = frame.shown;
    ch.previous_shown_out_frame = frame.out_frame;
    ch.previous_anchors = ch.anchors;
  } else {
    ch.previous_shown = -1;
  }
}

namespace {

std::string describe_line(int64_t source, bool substituted) {
  std::string text;
  if (source >= 0)
    text = "frame " + std::to_string(source);
  else if (source == -1)
    text = "black";
  else if (source == -2)
    text = "unidentified";
  else
    text = "missing";
  return substituted ? text + " subst" : text;
}

std::string describe_flags(bool hold, bool drop, bool repeat, bool lost) {
  std::string text = "----";
  if (hold) text[0] = 'H';
  if (drop) text[1] = 'D';
  if (repeat) text[2] = 'R';
  if (lost) text[3] = 'L';
  return text;
}

}  // namespace

// The frame's seq (as the headers carry it), flags and latency must match one listed outcome. Its lines must match
// that outcome's line sources too, unless the camera did something after decide that the
// forecast behind those sources could not know.
void Checker::judge_model(int c, const OutputFrame& frame) {
  Channel& ch = channels_[c];
  char text[512];
  int key = frame.out_frame & 0xFFFF;
  auto found = ch.predictions.find(key);
  PendingPrediction entry;
  bool decided = found != ch.predictions.end();
  if (decided)
    entry = found->second;
  for (auto it = ch.predictions.begin(); it != ch.predictions.end();)
    it = ((key - it->first) & 0xFFFF) < 0x8000 ? ch.predictions.erase(it) : std::next(it);

  if (!decided || !entry.prediction.valid || entry.prediction.outcomes.empty()) {
    if (decided && entry.after_output_reset) {
      ch.tally.reset_exceptions++;
      std::snprintf(text, sizeof text, "channel %d out frame %d: no prediction, first decide after an output reset",
                    c, frame.out_frame);
      info(text);
    } else if (ch.settled && !ch.disturbed) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: no prediction%s", c, frame.out_frame,
                    decided ? "" : " (no decide seen)");
      error("model agreement", text);
    } else {
      ch.tally.settling_unpredicted++;
    }
    return;
  }
  const tbc_model::Prediction& prediction = entry.prediction;
  int flags = frame.frame_flags;

  std::vector<int> candidates;
  for (size_t i = 0; i < prediction.outcomes.size(); i++) {
    const tbc_model::Outcome& outcome = prediction.outcomes[i];
    bool same = outcome.hold == bool(flags & FLAG_HOLD) && outcome.drop == bool(flags & FLAG_DROP) &&
                outcome.repeat == bool(flags & FLAG_REPEAT) && outcome.lost == bool(flags & FLAG_LOST) &&
                outcome.latency_cycles == frame.latency;
    if (same && frame.header_seq >= 0)
      same = outcome.seq == frame.header_seq;
    if (same)
      candidates.push_back(static_cast<int>(i));
  }
  ch.tally.frames++;
  if (candidates.empty()) {
    const tbc_model::Outcome& first = prediction.outcomes[0];
    std::snprintf(text, sizeof text,
                  "channel %d out frame %d: shows seq %d (camera frame %" PRId64 ") flags %s latency %u, predicted "
                  "seq %u (camera frame %" PRId64 ") flags %s latency %u%s",
                  c, frame.out_frame, frame.header_seq, frame.shown,
                  describe_flags(flags & FLAG_HOLD, flags & FLAG_DROP, flags & FLAG_REPEAT, flags & FLAG_LOST).c_str(),
                  frame.latency, first.seq, map_seq(c, first.seq),
                  describe_flags(first.hold, first.drop, first.repeat, first.lost).c_str(), first.latency_cycles,
                  prediction.outcomes.size() > 1 ? " and other outcomes" : "");
    error("model agreement", text);
    return;
  }

  const CameraEvent* unforeseen = nullptr;
  for (const CameraEvent& event : ch.camera_events)
    if (event.end_ps > entry.decide_ps && event.start_ps <= frame.last_line_ps)
      unforeseen = &event;

  int taken = candidates[0];
  if (unforeseen) {
    ch.tally.skipped++;
    if (verbose_) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: lines not compared, %s at %.3f us after decide", c,
                    frame.out_frame, unforeseen->what, unforeseen->start_ps / 1e6);
      info(text);
    }
    pass("model agreement");
  } else {
    int agreeing = -1;
    for (int i : candidates) {
      const tbc_model::Outcome& outcome = prediction.outcomes[i];
      bool same = outcome.line_source.size() == frame.line_source.size() &&
                  outcome.line_substituted.size() == frame.line_substituted.size();
      for (size_t n = 0; same && n < frame.line_source.size(); n++)
        same = outcome.line_source[n] == frame.line_source[n] &&
               outcome.line_substituted[n] == frame.line_substituted[n];
      if (same) {
        agreeing = i;
        break;
      }
    }
    ch.tally.line_frames++;
    ch.tally.lines += frame.line_source.size();
    if (agreeing >= 0) {
      taken = agreeing;
      pass("model agreement");
    } else {
      const tbc_model::Outcome& outcome = prediction.outcomes[taken];
      std::string lines;
      int shown = 0;
      int differing = 0;
      for (size_t n = 0; n < frame.line_source.size(); n++) {
        int64_t predicted = n < outcome.line_source.size() ? outcome.line_source[n] : -3;
        bool predicted_substituted = n < outcome.line_substituted.size() && outcome.line_substituted[n];
        if (predicted == frame.line_source[n] && predicted_substituted == frame.line_substituted[n])
          continue;
        differing++;
        if (shown++ < MODEL_LINES_PRINTED)
          lines += " line " + std::to_string(n) + " " + describe_line(frame.line_source[n], frame.line_substituted[n]) +
                   " (predicted " + describe_line(predicted, predicted_substituted) + ")";
      }
      std::snprintf(text, sizeof text, "channel %d out frame %d: %d lines differ from the prediction:%s%s", c,
                    frame.out_frame, differing, lines.c_str(), shown > MODEL_LINES_PRINTED ? " ..." : "");
      error("model agreement", text);
    }
  }
  if (prediction.edge_dependent)
    ch.tally.edge_dependent++;
  ch.model->follow(static_cast<uint16_t>(key), taken);
}

void Checker::judge_loss(int c, const OutputFrame& frame) {
  LossWatch& loss = channels_[c].loss;
  int flags = frame.frame_flags;
  char text[200];
  if (loss.stop_ps >= 0 && loss.hold_ps < 0 && frame.start_ps > loss.stop_ps && (flags & FLAG_HOLD)) {
    loss.hold_ps = frame.start_ps - loss.stop_ps;
    std::snprintf(text, sizeof text, "channel %d holds from out frame %d, %.2f us after the clock stopped", c,
                  frame.out_frame, loss.hold_ps / 1e6);
    info(text);
    if (frame.shown > loss.last_frame_before) {
      std::snprintf(text, sizeof text, "channel %d holds camera frame %" PRId64 ", started after the stop", c,
                    frame.shown);
      error("hold time", text);
    }
  }
  if (loss.return_ps >= 0 && loss.rejoin_ps < 0 && frame.start_ps > loss.return_ps && !(flags & FLAG_HOLD) &&
      loss.first_frame_after >= 0 && frame.shown >= loss.first_frame_after) {
    loss.rejoin_ps = frame.start_ps - loss.return_ps;
    std::snprintf(text, sizeof text, "channel %d rejoins at out frame %d with camera frame %" PRId64
                  ", %.2f us after the clock returned", c, frame.out_frame, frame.shown, loss.rejoin_ps / 1e6);
    info(text);
  }
  if (loss.whole_bound_lines >= 0 && loss.return_ps >= 0 && loss.whole_rejoin_ps < 0 &&
      frame.start_ps > loss.return_ps && !(flags & (FLAG_HOLD | FLAG_LOST)) && loss.first_frame_after >= 0 &&
      frame.shown >= loss.first_frame_after) {
    loss.whole_rejoin_ps = frame.start_ps - loss.return_ps;
    loss.whole_rejoin_out_frame = frame.out_frame;
    std::snprintf(text, sizeof text, "channel %d: first frame without HOLD and LOST is out frame %d with camera "
                  "frame %" PRId64 ", %.2f us (%.2f lines) after the clock returned", c, frame.out_frame,
                  frame.shown, loss.whole_rejoin_ps / 1e6, loss.whole_rejoin_ps / line_ps());
    info(text);
  }
}

// The held frame is the newest camera frame that ended (or restarted) before the stop; the
// frame being sent at the stop is closed PARTIAL and never held
void Checker::start_loss(Channel& ch, int64_t t) {
  LossWatch& loss = ch.loss;
  loss.stop_ps = t;
  loss.last_frame_before = ch.current_frame;
  for (const auto& [index, frame] : ch.frames)
    if (frame.start_ps >= 0 && (frame.close == 0 || frame.close == 1) && frame.close_ps <= t)
      loss.held_frame = index;
}

// Line-level hold and rejoin, judged per line from the SAV of its segment at the port. From one
// output frame after the stop a line must show the held frame (HOLD set until the clock returns),
// or, after the return, a line that the camera sent after the return. From two output frames
// after the return only the latter counts. With ENABLE = 0 the aligner repeats without a claim, so
// any line sent before the stop counts as held.
void Checker::judge_lines(int c, const OutputFrame& frame) {
  Channel& ch = channels_[c];
  const LossWatch& loss = ch.loss;
  char text[256];
  if (loss.stop_ps < 0)
    return;
  double held_from = loss.stop_ps + frame_ps();
  double rejoined_from = loss.return_ps + 2 * frame_ps();

  for (size_t n = 0; n < frame.line_sav_ps.size(); n++) {
    int64_t t = frame.line_sav_ps[n];
    int64_t source = frame.line_source[n];
    if (t < 0 || t <= held_from)
      continue;
    bool returned = loss.return_ps >= 0 && t > loss.return_ps;
    const CameraFrame* camera_frame = nullptr;
    if (source >= 0) {
      auto found = ch.frames.find(static_cast<uint32_t>(source));
      if (found != ch.frames.end())
        camera_frame = &found->second;
    }
    const CameraLine* camera_line = camera_frame ? &camera_frame->lines[n] : nullptr;
    bool before_stop = camera_frame && camera_frame->start_ps < loss.stop_ps &&
                       ((camera_frame->close >= 0 && camera_frame->close_ps <= loss.stop_ps) ||
                        (camera_line->sent && camera_line->end_ps <= loss.stop_ps));
    bool after_return = camera_frame && loss.return_ps >= 0 &&
                        (camera_frame->start_ps >= loss.return_ps ||
                         (camera_line->sent && camera_line->sav_ps >= loss.return_ps));
    bool held = before_stop && (loss.by_enable || (source == loss.held_frame &&
                                                   (returned || (frame.frame_flags & FLAG_HOLD))));

    std::string shown = source >= 0 ? "camera frame " + std::to_string(source)
                                    : source == -1 ? std::string("black") : std::string("an unidentified line");
    if (loss.return_ps >= 0 && t > rejoined_from) {
      if (after_return) {
        pass("rejoined lines");
      } else {
        std::snprintf(text, sizeof text,
                      "channel %d out frame %d line %d leaves %.2f us after the return with %s, not a line sent "
                      "after the return",
                      c, frame.out_frame, static_cast<int>(n), (t - loss.return_ps) / 1e6, shown.c_str());
        error("rejoined lines", text);
      }
    } else if (held || (returned && after_return)) {
      pass("held lines");
    } else {
      std::snprintf(text, sizeof text,
                    "channel %d out frame %d line %d (flags 0x%x) leaves %.2f us after the stop with %s, held "
                    "frame %" PRId64,
                    c, frame.out_frame, static_cast<int>(n), frame.frame_flags, (t - loss.stop_ps) / 1e6,
                    shown.c_str(), loss.held_frame);
      error("held lines", text);
    }
  }
}

// Every segment of the first output frame after an output reset, out frame 0 from its line 0 on,
// is LATE: black, SUBSTITUTED and src_seq 0
void Checker::judge_reset_frame(int c, int line, int out_frame, int src_seq, int flags,
                                const std::vector<uint8_t>& payload, int64_t t) {
  Channel& ch = channels_[c];
  char text[320];
  // The raster numbers frames from 0 again. A frame 0 without segments, sent as blanking because
  // OUTPUT_ENABLE had not reached the output domain at its start, leaves nothing to judge.
  if (ch.reset_frame_number < 0) {
    if (out_frame != 0) {
      ch.reset_frame_pending = false;
      return;
    }
    ch.reset_frame_number = out_frame;
    if (line != 0) {
      std::snprintf(text, sizeof text, "channel %d: the first segment after the output reset is line %d of out frame %d",
                    c, line, out_frame);
      error("reset frame", text);
    }
  }
  if (out_frame != ch.reset_frame_number) {
    if (ch.reset_frame_lines != active_lines_) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: %d of %d lines received after the output reset", c,
                    ch.reset_frame_number, ch.reset_frame_lines, active_lines_);
      error("reset frame", text);
    }
    ch.reset_frame_pending = false;
    return;
  }
  ch.reset_frame_lines++;
  bool black = is_black(payload);
  if ((flags & FLAG_LATE) && (flags & FLAG_SUBSTITUTED) && src_seq == 0 && black) {
    pass("reset frame");
    return;
  }
  std::snprintf(text, sizeof text,
                "channel %d out frame %d line %d, the first frame after the output reset: flags 0x%02x, src_seq %d, "
                "payload %s; expected LATE and SUBSTITUTED, src_seq 0 and black",
                c, out_frame, line, flags, src_seq, black ? "black" : identify(c, payload, amp_settings(c, t)).c_str());
  error("reset frame", text);
}

// Disturbances: resets, soft resets and losses relax the quiet check until the channel
// shows a clean frame again, which it must do by the settle deadline

void Checker::disturb(int mask, int64_t t, bool allow_late) {
  now_ps_ = t;
  for (int c = 0; c < CHANNELS; c++) {
    if (!(mask & (1 << c)))
      continue;
    channels_[c].disturbed = true;
    channels_[c].settled = false;
    channels_[c].disturb_start_ps = t;
    channels_[c].allow_late |= allow_late;
    channels_[c].settle_deadline_ps = -1;
  }
}

void Checker::undisturb(int mask, int64_t t, int settle_frames) {
  now_ps_ = t;
  for (int c = 0; c < CHANNELS; c++) {
    if (!(mask & (1 << c)))
      continue;
    channels_[c].disturbed = false;
    channels_[c].undisturb_ps = t;
    channels_[c].settle_deadline_ps = t + static_cast<int64_t>(settle_frames * frame_ps());
    channels_[c].reanchor_until_ps = t + static_cast<int64_t>((settle_frames + 2) * frame_ps());
  }
}

// Proc amp

namespace {

// Arrival of a settings bundle after the SCK edge of the word's last bit, as the specification
// derives it for two-state simulation (106.9 to 140.4 ns), with a nanosecond for the race
// between that edge and a ctrl_clk edge
constexpr int64_t AMP_ARRIVAL_MIN_PS = 106000;
constexpr int64_t AMP_ARRIVAL_MAX_PS = 141000;

// Changes that arrive this close to a frame_start cycle are listed at the end of the run
constexpr int AMP_NEAR_CYCLES = 4;

int64_t sign_extend(uint32_t value, int bits) {
  int64_t kept = value & ((1u << bits) - 1);
  return kept >= (int64_t(1) << (bits - 1)) ? kept - (int64_t(1) << bits) : kept;
}

// Arithmetic shift right, rounding towards minus infinity
int64_t shift_down(int64_t value, int bits) {
  int64_t unit = int64_t(1) << bits;
  return value >= 0 ? value / unit : -((-value + unit - 1) / unit);
}

int clip_code(int64_t value) { return value < 1 ? 1 : value > 254 ? 254 : static_cast<int>(value); }

// The specification's formulas for one pair, written out independently of the model
void spec_pair(const AmpSettings& amp, int cb, int y0, int cr, int y1, int out[4]) {
  const std::array<int, 9>& m = amp.matrix;
  int64_t blue = cb - 128;
  int64_t red = cr - 128;
  int64_t chroma_y = int64_t(m[1]) * blue + int64_t(m[2]) * red;
  int64_t constant_y = 512 + int64_t(amp.offsets[0]) * 1024;
  out[1] = clip_code(shift_down(int64_t(m[0]) * y0 + chroma_y + constant_y, 10));
  out[3] = clip_code(shift_down(int64_t(m[0]) * y1 + chroma_y + constant_y, 10));
  out[0] = clip_code(shift_down(int64_t(m[3]) * (y0 + y1) + 2 * (int64_t(m[4]) * blue + int64_t(m[5]) * red) + 1024 +
                                    (int64_t(amp.offsets[1]) + 128) * 2048,
                                11));
  out[2] = clip_code(shift_down(int64_t(m[6]) * (y0 + y1) + 2 * (int64_t(m[7]) * blue + int64_t(m[8]) * red) + 1024 +
                                    (int64_t(amp.offsets[2]) + 128) * 2048,
                                11));
}

const char* amp_register_name(int index) {
  static const char* const names[12] = {"M00", "M01", "M02", "M10", "M11", "M12",
                                        "M20", "M21", "M22", "OFFSET_Y", "OFFSET_CB", "OFFSET_CR"};
  return index >= 0 && index < 12 ? names[index] : "?";
}

}  // namespace

void Checker::amp_write(int channel, int index, uint32_t value, int64_t sent_ps) {
  check("proc amp");
  AmpChange change;
  change.channel = channel;
  change.index = index;
  change.value = value;
  change.sent_ps = sent_ps;
  for (int64_t arrival : amp_arrivals_) {
    if (arrival > sent_ps) {
      amp_bind(change, arrival);
      break;
    }
  }
  amp_changes_.push_back(change);
}

// The control reset returns every register to its reset value, and the bundle that follows the
// release carries them
void Checker::amp_reset(int64_t t) {
  AmpChange change;
  change.sent_ps = t;
  amp_changes_.push_back(change);
}

void Checker::amp_arrival(int64_t t) {
  now_ps_ = t;
  amp_arrivals_.push_back(t);
  for (AmpChange& change : amp_changes_)
    if (change.arrival_ps < 0 && change.sent_ps < t)
      amp_bind(change, t);
}

void Checker::amp_frame_start(int out_frame, int64_t t) { amp_frame_starts_.push_back({t, out_frame}); }

// The arrival cycle begins one out_clk period before the reported edge
void Checker::amp_bind(AmpChange& change, int64_t arrival) {
  change.arrival_ps = arrival;
  if (change.channel < 0)
    return;
  int64_t delay = arrival - static_cast<int64_t>(std::llround(out_clock_ps_)) - change.sent_ps;
  if (delay < AMP_ARRIVAL_MIN_PS || delay > AMP_ARRIVAL_MAX_PS) {
    char text[160];
    std::snprintf(text, sizeof text, "channel %d %s reached the output domain %.1f ns after its last SCK edge",
                  change.channel, amp_register_name(change.index), delay / 1000.0);
    error("proc amp", text);
  } else {
    pass("proc amp");
  }
  amp_delay_low_ = std::min(amp_delay_low_, delay);
  amp_delay_high_ = std::max(amp_delay_high_, delay);
}

// Settings of the output frame that is running at time t: every change that arrived in or
// before its frame_start cycle. The planted fault amp_late holds the old settings one frame
// longer.
AmpSettings Checker::amp_settings(int channel, int64_t t) {
  int start = -1;
  for (int k = static_cast<int>(amp_frame_starts_.size()) - 1; k >= 0 && start < 0; k--)
    if (amp_frame_starts_[k].first <= t)
      start = k;
  if (amp_fault_ == 1 && start >= 0)
    start--;
  AmpSettings amp;
  if (start < 0)
    return amp;
  int64_t cutoff = amp_frame_starts_[start].first;
  for (const AmpChange& change : amp_changes_) {
    if (change.arrival_ps < 0 || change.arrival_ps > cutoff)
      continue;
    if (change.channel < 0)
      amp = AmpSettings();
    else if (change.channel == channel && change.index < 9)
      amp.matrix[change.index] = static_cast<int>(sign_extend(change.value, 12));
    else if (change.channel == channel)
      amp.offsets[change.index - 9] = static_cast<int>(sign_extend(change.value, 9));
  }
  if (amp_verified_.find(amp) == amp_verified_.end())
    amp_verify(amp);
  return amp;
}

void Checker::amp_apply(const AmpSettings& amp, std::vector<uint8_t>& bytes) {
  if (!tbc_model_proc_amp) {
    // Identity passes every byte of 0x01 to 0xFE unchanged, which is all a camera line holds
    if (!(amp == AmpSettings()) && !amp_unlinked_reported_) {
      amp_unlinked_reported_ = true;
      error("proc amp", "no reference model linked, so settings other than identity cannot be checked");
    }
    return;
  }
  tbc_model::ProcAmp settings;
  for (int k = 0; k < 9; k++)
    settings.matrix[k] = static_cast<int16_t>(amp.matrix[k]);
  for (int k = 0; k < 3; k++)
    settings.offsets[k] = static_cast<int16_t>(amp.offsets[k]);
  tbc_model_proc_amp(settings, bytes.data(), bytes.data(), static_cast<int>(bytes.size()));
}

bool Checker::expected_payload(int channel, uint32_t frame, int line, const AmpSettings& amp,
                               std::vector<uint8_t>& out) {
  if (!expected_line(channel, frame, line, out))
    return false;
  amp_apply(amp, out);
  return true;
}

// The model's arithmetic against the specification's formulas, on a grid of codes that
// includes both ends and the chroma centre, once for every setting that comes into use
void Checker::amp_verify(const AmpSettings& amp) {
  static const int codes[] = {0, 1, 2, 16, 64, 100, 127, 128, 129, 160, 200, 235, 240, 253, 254, 255};
  amp_verified_[amp] = true;
  if (!tbc_model_proc_amp)
    return;
  uint64_t differences = 0;
  char text[200] = "";
  for (int cb : codes)
    for (int y0 : codes)
      for (int cr : codes)
        for (int y1 : codes) {
          std::vector<uint8_t> bytes = {static_cast<uint8_t>(cb), static_cast<uint8_t>(y0), static_cast<uint8_t>(cr),
                                        static_cast<uint8_t>(y1)};
          amp_apply(amp, bytes);
          int expected[4];
          spec_pair(amp, cb, y0, cr, y1, expected);
          bool same = true;
          for (int k = 0; k < 4; k++)
            same &= bytes[k] == expected[k];
          if (!same && differences++ == 0)
            std::snprintf(text, sizeof text,
                          "model gives %02x %02x %02x %02x for %02x %02x %02x %02x, the specification %02x %02x %02x %02x",
                          bytes[0], bytes[1], bytes[2], bytes[3], cb, y0, cr, y1, expected[0], expected[1],
                          expected[2], expected[3]);
        }
  if (differences > 0)
    error("proc amp", std::string(text) + " (" + std::to_string(differences) + " pairs differ)");
  else
    pass("proc amp");
}

void Checker::amp_finish(int64_t t) {
  char text[200];
  int near[2 * AMP_NEAR_CYCLES + 1] = {};
  int changes = 0;
  int64_t period = static_cast<int64_t>(std::llround(out_clock_ps_));
  for (const AmpChange& change : amp_changes_) {
    if (change.channel < 0)
      continue;
    changes++;
    if (change.arrival_ps < 0) {
      if (change.sent_ps < t - 1000000) {
        std::snprintf(text, sizeof text, "channel %d %s written at %.3f us never reached the output domain",
                      change.channel, amp_register_name(change.index), change.sent_ps / 1e6);
        error("proc amp", text);
      }
      continue;
    }
    for (const std::pair<int64_t, int>& start : amp_frame_starts_) {
      int64_t cycles = std::llround(static_cast<double>(change.arrival_ps - start.first) / period);
      if (std::llabs(cycles) > AMP_NEAR_CYCLES)
        continue;
      near[cycles + AMP_NEAR_CYCLES]++;
      std::string when = cycles == 0 ? "in the frame_start cycle"
                                     : std::to_string(std::llabs(cycles)) + (cycles < 0 ? " cycles before" : " cycles after") +
                                           " the frame_start cycle";
      std::snprintf(text, sizeof text, "channel %d %s = 0x%x arrived %s of output frame %d, so it applies from frame %d",
                    change.channel, amp_register_name(change.index), change.value, when.c_str(), start.second,
                    cycles <= 0 ? start.second : start.second + 1);
      info(text);
    }
  }
  if (changes == 0)
    return;
  std::string spread;
  for (int k = 0; k <= 2 * AMP_NEAR_CYCLES; k++)
    spread += (k ? " " : "") + std::to_string(near[k]);
  std::snprintf(text, sizeof text,
                "proc amp: %d register writes, arrivals from %d cycles before to %d after a frame_start cycle: %s",
                changes, AMP_NEAR_CYCLES, AMP_NEAR_CYCLES, spread.c_str());
  info(text);
  if (amp_delay_low_ <= amp_delay_high_) {
    std::snprintf(text, sizeof text, "proc amp: settings arrived %.1f to %.1f ns after the last SCK edge of their word",
                  amp_delay_low_ / 1000.0, amp_delay_high_ / 1000.0);
    info(text);
  }
  for (int c = 0; c < CHANNELS; c++) {
    std::snprintf(text, sizeof text, "channel %d: %" PRIu64 " lines compared with settings other than identity", c,
                  amp_lines_[c]);
    info(text);
  }
}

// Long runs count slips, camera frames and port segments inside a window that starts once
// every channel has settled
void Checker::open_window(int64_t t) {
  now_ps_ = t;
  window_open_ = true;
  window_start_ps_ = t;
  for (Channel& ch : channels_) {
    ch.repeats = 0;
    ch.drops = 0;
    ch.window_starts = 0;
    ch.first_start_ps = -1;
    ch.last_start_ps = -1;
  }
  for (int64_t& count : window_segments_)
    count = 0;
}

void Checker::close_window(int64_t t) {
  now_ps_ = t;
  window_open_ = false;
  window_end_ps_ = t;
}

void Checker::window_figures(int channel, int& repeats, int& drops, double& camera_bytes_per_us,
                             uint32_t& max_latency) const {
  const Channel& ch = channels_[channel];
  repeats = ch.repeats;
  drops = ch.drops;
  max_latency = ch.max_latency;
  camera_bytes_per_us = 0.0;
  if (ch.window_starts > 1 && ch.last_start_ps > ch.first_start_ps)
    camera_bytes_per_us = (ch.window_starts - 1) * 2.0 * active_words_ * active_lines_ /
                          ((ch.last_start_ps - ch.first_start_ps) / 1e6);
}

double Checker::port_bytes_per_us(int port) const {
  if (window_end_ps_ <= window_start_ps_)
    return 0.0;
  return window_segments_[port] * 2.0 * active_words_ / ((window_end_ps_ - window_start_ps_) / 1e6);
}

int Checker::finish(int64_t t) {
  now_ps_ = t;
  amp_finish(t);
  char text[256];
  double frame = frame_ps();

  for (int c = 0; c < CHANNELS; c++) {
    Channel& ch = channels_[c];
    if (!ch.settled && ch.settle_deadline_ps >= 0 && t > ch.settle_deadline_ps) {
      std::snprintf(text, sizeof text, "channel %d never showed a clean frame", c);
      error("settle", text);
    }
    if (ch.loss.enabled) {
      check("hold time");
      check("rejoin time");
      if (ch.loss.hold_ps < 0) {
        std::snprintf(text, sizeof text, "channel %d: no HOLD frame after the clock stopped", c);
        error("hold time", text);
      } else if (ch.loss.hold_ps > frame) {
        std::snprintf(text, sizeof text, "channel %d: hold after %.2f us, over one frame (%.2f us)", c,
                      ch.loss.hold_ps / 1e6, frame / 1e6);
        error("hold time", text);
      } else {
        pass("hold time");
      }
      if (ch.loss.rejoin_ps < 0) {
        std::snprintf(text, sizeof text, "channel %d: no rejoined frame after the clock returned", c);
        error("rejoin time", text);
      } else if (ch.loss.rejoin_ps > 2 * frame) {
        std::snprintf(text, sizeof text, "channel %d: rejoin after %.2f us, over two frames (%.2f us)", c,
                      ch.loss.rejoin_ps / 1e6, 2 * frame / 1e6);
        error("rejoin time", text);
      } else {
        pass("rejoin time");
      }
    }
    if (ch.loss.whole_bound_lines >= 0) {
      double lines = ch.loss.whole_rejoin_ps / line_ps();
      if (ch.loss.return_ps < 0) {
        std::snprintf(text, sizeof text, "channel %d: the clock never returned", c);
        error("whole rejoin", text);
      } else if (ch.loss.whole_rejoin_ps < 0) {
        std::snprintf(text, sizeof text, "channel %d: no output frame without HOLD and LOST after the clock returned",
                      c);
        error("whole rejoin", text);
      } else if (lines > ch.loss.whole_bound_lines) {
        std::snprintf(text, sizeof text, "channel %d: out frame %d, the first without HOLD and LOST, starts %.2f "
                      "lines after the return, over %.1f", c, ch.loss.whole_rejoin_out_frame, lines,
                      ch.loss.whole_bound_lines);
        error("whole rejoin", text);
      } else {
        pass("whole rejoin");
      }
    }
    if (ch.loss.lines) {
      check("held lines");
      check("rejoined lines");
      if (!ch.loss.enabled) {
        std::snprintf(text, sizeof text, "channel %d: first HOLD frame %.2f us after the stop, first rejoined "
                      "frame %.2f us after the return (figures, not judged)", c,
                      ch.loss.hold_ps / 1e6, ch.loss.rejoin_ps / 1e6);
        info(text);
      }
    }
    if (ch.gap_watch)
      check("chase gap");
    // A watched frame must be compared in an output frame that shows it from a line above 0
    for (uint32_t watched : ch.latency_watch) {
      int compared = 0;
      int mid_frame = 0;
      for (const auto& [index, first_shown] : ch.latency_compared) {
        compared += index == watched;
        mid_frame += index == watched && first_shown > 0;
      }
      if (mid_frame == 0) {
        std::snprintf(text, sizeof text, "channel %d: camera frame %u %s", c, watched,
                      compared ? "was compared only where shown from its line 0, not opened in mid-frame"
                               : "was never compared");
        error("latency report", text);
      }
    }
    std::snprintf(text, sizeof text,
                  "channel %d: %d output frames, %d clean, max line delay %.2f us (%.3f frames), max latency %u "
                  "cycles, %d anchors",
                  c, ch.output_frames, ch.clean_frames, ch.max_delay_ps / 1e6, ch.max_delay_ps / frame, ch.max_latency,
                  ch.anchors);
    info(text);
    if (ch.report_low <= ch.report_high) {
      std::snprintf(text, sizeof text, "channel %d: frame delay minus reported latency %.0f to %.0f cycles", c,
                    ch.report_low, ch.report_high);
      info(text);
    }
    if (ch.gap_watch) {
      std::snprintf(text, sizeof text, "channel %d: smallest last-line gap %.2f output lines", c, ch.min_gap_lines);
      info(text);
    }
    if (ch.model) {
      const ModelTally& tally = ch.tally;
      std::snprintf(text, sizeof text,
                    "channel %d: model compared %" PRIu64 " frames, %" PRIu64 " of them line by line (%" PRIu64
                    " lines), %" PRIu64 " with lines skipped after a camera event, %" PRIu64
                    " unpredicted after an output reset, %" PRIu64 " unpredicted while settling, %" PRIu64
                    " edge-dependent decisions",
                    c, tally.frames, tally.line_frames, tally.lines, tally.skipped, tally.reset_exceptions,
                    tally.settling_unpredicted, tally.edge_dependent);
      info(text);
    }
  }

  int passed = 0;
  int failed = 0;
  std::printf("\nCase %s\n", case_name_.c_str());
  for (const std::string& name : check_order_) {
    const Check& entry = checks_[name];
    const char* verdict;
    if (entry.failed > 0) {
      verdict = "FAIL";
      failed++;
    } else if (entry.passed == 0 && entry.required) {
      verdict = "FAIL (not exercised)";
      failed++;
    } else if (entry.passed == 0) {
      verdict = "not exercised";
    } else {
      verdict = "pass";
      passed++;
    }
    std::printf("  %-22s %10" PRIu64 " passed %8" PRIu64 " failed  %s\n", name.c_str(), entry.passed, entry.failed,
                verdict);
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  std::fflush(stdout);
  return failed;
}

}  // namespace tb

// Camera plans set by the case and read by the generators

namespace {

struct CameraPlan {
  int ppm_milli = 0;
  int line_clocks = 0;
  int start_line = 1;
  int64_t start_delay_ps = 0;
  int jitter_ps = 0;
  int send_ln = 1;
};

struct FramePlan {
  int active_lines = -1;
  int restart_after = -1;
};

CameraPlan camera_plans[tb::CHANNELS];
std::map<std::pair<int, int>, FramePlan> frame_plans;
std::map<std::tuple<int, int, int, int>, int> code_plans;
std::mt19937_64 generator;

}  // namespace

extern "C" {

void checker_init(int active_words, int active_lines, int out_line_clocks, int out_total_lines,
                  int first_active_ln, double out_clock_ps) {
  tb::checker().init(active_words, active_lines, out_line_clocks, out_total_lines, first_active_ln,
                     out_clock_ps);
}

void checker_set_case(const char* name) { tb::checker().set_case(name); }

void checker_verbose(int on) { tb::checker().set_verbose(on != 0); }

void checker_cam_frame_start(int camera, int frame, int first_line, int mid_frame, long long t, long long line_ps) {
  tb::checker().camera_frame_start(camera, static_cast<uint32_t>(frame), first_line, mid_frame != 0, t, line_ps);
}

void checker_cam_line_sent(int camera, int frame, int line, int stored, int codes_good, int line_number,
                           int crc_match, long long sav, long long pixel, long long end) {
  tb::checker().camera_line(camera, static_cast<uint32_t>(frame), line, stored != 0, codes_good != 0, line_number,
                            crc_match != 0, sav, pixel, end);
}

void checker_cam_frame_end_sent(int camera, int frame, int how, int crc_match, long long t) {
  tb::checker().camera_frame_end(camera, static_cast<uint32_t>(frame), how, crc_match != 0, t);
}

void checker_cam_code(int camera, int eav, int xy, long long t) { tb::checker().camera_code(camera, eav != 0, xy, t); }

void checker_cam_clock(int camera, int running, long long t) { tb::checker().camera_clock(camera, running != 0, t); }

void checker_out_frame_start(int port, long long t) { tb::checker().out_frame_start(port, t); }

void checker_out_resync(int port, long long t) { tb::checker().out_resync(port, t); }

void checker_out_decide(long long t, long long cycle, int next_out_frame) {
  tb::checker().out_decide(t, static_cast<uint64_t>(cycle), next_out_frame);
}

void checker_out_go(long long t, long long cycle, int next_out_frame) {
  tb::checker().out_go(t, static_cast<uint64_t>(cycle), next_out_frame);
}

void checker_payload_byte(int port, int slot, int index, int value) {
  tb::checker().payload_byte(port, slot, index, value);
}

void checker_segment(int port, int slot, int channel, int line, int out_frame, int src_seq, int flags, int latency,
                     long long sav_ps, long long payload_ps, int well_formed) {
  tb::checker().segment(port, slot, channel, line, out_frame, src_seq, flags, static_cast<uint32_t>(latency), sav_ps,
                        payload_ps, well_formed != 0);
}

void checker_disturb(int mask, long long t, int allow_late) { tb::checker().disturb(mask, t, allow_late != 0); }

void checker_undisturb(int mask, long long t, int settle_frames) { tb::checker().undisturb(mask, t, settle_frames); }

void checker_watch_gap(int mask) { tb::checker().watch_gap(mask); }

void checker_watch_loss(int camera) { tb::checker().watch_loss(camera); }

void checker_watch_lines(int camera) { tb::checker().watch_lines(camera); }

void checker_watch_whole_rejoin(int camera, double bound_lines) {
  tb::checker().watch_whole_rejoin(camera, bound_lines);
}

void checker_watch_latency(int camera, int frame) { tb::checker().watch_latency(camera, static_cast<uint32_t>(frame)); }

void checker_channel_control(int channel, int soft_reset, int enable, int ln_enable, int guard, int band,
                             long long t) {
  tb::checker().control(channel, soft_reset != 0, enable != 0, ln_enable != 0, guard, band, t);
}

void checker_mem_reset(int asserted, long long t) { tb::checker().memory_reset(asserted != 0, t); }

void checker_out_reset(int asserted, long long t) { tb::checker().output_reset(asserted != 0, t); }

void checker_error(const char* check, const char* message) { tb::checker().error(check, message); }

void checker_pass(const char* check, int count) { tb::checker().pass(check, static_cast<uint64_t>(count)); }

void checker_require(const char* check) { tb::checker().pass(check, 0); }

void checker_info(const char* message) { tb::checker().info(message); }

int checker_finish(long long t) { return tb::checker().finish(t); }

void checker_window(int open, long long t) {
  if (open)
    tb::checker().open_window(t);
  else
    tb::checker().close_window(t);
}

int checker_slips(int channel) { return tb::checker().slips(channel); }

void checker_window_figures(int channel, int* repeats, int* drops, double* camera_bytes_per_us, int* max_latency) {
  uint32_t latency = 0;
  tb::checker().window_figures(channel, *repeats, *drops, *camera_bytes_per_us, latency);
  *max_latency = static_cast<int>(latency);
}

double checker_port_bytes_per_us(int port) { return tb::checker().port_bytes_per_us(port); }

void tb_seed(int seed) { generator.seed(static_cast<uint64_t>(seed) * 0x9E3779B97F4A7C15ull + 1); }

// Uniform integer in [low, high] drawn from (seed, stream, index) alone, so that the order
// in which initial blocks run does not matter
int tb_draw(int seed, int stream, int index, int low, int high) {
  std::seed_seq sequence{seed, stream, index};
  std::mt19937 local(sequence);
  std::uniform_int_distribution<int> distribution(low, high);
  return distribution(local);
}

// Uniform integer in [low, high]
int tb_random(int low, int high) {
  std::uniform_int_distribution<int> distribution(low, high);
  return distribution(generator);
}

void tb_plan_camera(int camera, int ppm_milli, int line_clocks, int start_line, long long start_delay_ps,
                    int jitter_ps, int send_ln) {
  camera_plans[camera] = {ppm_milli, line_clocks, start_line, start_delay_ps, jitter_ps, send_ln};
}

void tb_camera_plan(int camera, int* ppm_milli, int* line_clocks, int* start_line, long long* start_delay_ps,
                    int* jitter_ps, int* send_ln) {
  const CameraPlan& plan = camera_plans[camera];
  *ppm_milli = plan.ppm_milli;
  *line_clocks = plan.line_clocks;
  *start_line = plan.start_line;
  *start_delay_ps = plan.start_delay_ps;
  *jitter_ps = plan.jitter_ps;
  *send_ln = plan.send_ln;
}

void tb_plan_frame(int camera, int frame, int active_lines, int restart_after) {
  frame_plans[{camera, frame}] = {active_lines, restart_after};
}

void tb_frame_plan(int camera, int frame, int* active_lines, int* restart_after) {
  auto found = frame_plans.find({camera, frame});
  *active_lines = found == frame_plans.end() ? -1 : found->second.active_lines;
  *restart_after = found == frame_plans.end() ? -1 : found->second.restart_after;
}

// which: 0 the SAV of the line, 1 the EAV that begins it
void tb_plan_code(int camera, int frame, int line_number, int which, int xor_mask) {
  code_plans[{camera, frame, line_number, which}] = xor_mask;
}

int tb_code_plan(int camera, int frame, int line_number, int which) {
  auto found = code_plans.find({camera, frame, line_number, which});
  return found == code_plans.end() ? 0 : found->second;
}

}  // extern "C"

// Proc amp entry points

extern "C" {

void checker_amp_write(int channel, int index, int value, long long sent_ps) {
  tb::checker().amp_write(channel, index, static_cast<uint32_t>(value), sent_ps);
}

void checker_amp_reset(long long t) { tb::checker().amp_reset(t); }

void checker_amp_arrival(long long t) { tb::checker().amp_arrival(t); }

void checker_amp_frame_start(int out_frame, long long t) { tb::checker().amp_frame_start(out_frame, t); }

void checker_amp_fault(int kind) { tb::checker().amp_fault(kind); }

}  // extern "C"
