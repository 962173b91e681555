// Camera token stream rebuilt from line-level camera events
#include "camera_synth.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace tbc_ref {

namespace {

// An SAV reported bad is sent with two protection bits flipped, which the core cannot correct
constexpr uint8_t BAD_CODE_MASK = 0x0C;

}  // namespace

CameraSynth::CameraSynth(int camera, const Raster& raster, double out_period_ps)
    : camera_(camera), raster_(raster), nominal_cam_ps_(out_period_ps),
      period_ps_(raster.out_line_clocks * out_period_ps) {}

// Cameras run at 30 or 25 frames/s, so a line is OUT_LINE_CLOCKS or 6/5 of it
int CameraSynth::line_clocks() const {
  int thirty = raster_.out_line_clocks;
  int twenty_five = raster_.out_line_clocks * 6 / 5;
  double clocks = period_ps_ / nominal_cam_ps_;
  return std::fabs(clocks - thirty) <= std::fabs(clocks - twenty_five) ? thirty : twenty_five;
}

Ps CameraSynth::eav_to_sav() const {
  return static_cast<Ps>(std::llround((line_clocks() - raster_.active_words - 2) * cam_period()));
}

const CameraSynth::Code* CameraSynth::reported_code(Ps ps, bool eav) const {
  Ps window = static_cast<Ps>(period_ps_ / 4);
  for (const Code& entry : codes_)
    if (entry.eav == eav && std::llabs(entry.ps - ps) < window)
      return &entry;
  return nullptr;
}

uint8_t CameraSynth::blank_xy(Ps ps, bool eav) const {
  const Code* entry = reported_code(ps, eav);
  return entry ? entry->xy : timing_code(true, eav);
}

void CameraSynth::emit_eav(Ps eav_ps, bool v, int line_number, bool crc_match, const Sink& sink) const {
  Ps period = static_cast<Ps>(cam_period());
  CameraToken token;
  token.cam_period_ps = period;
  token.kind = CameraToken::DATA;
  token.count = 1;
  token.ps = eav_ps - period;
  sink(token);
  token.kind = CameraToken::CODE;
  token.xy = v ? blank_xy(eav_ps, true) : timing_code(false, true);
  token.ps = eav_ps;
  sink(token);
  token.kind = CameraToken::WORD;
  token.word = line_number_word(line_number);
  token.ps = eav_ps + period;
  sink(token);
  token.word = 0x8010;
  token.crc_match = crc_match;
  token.ps = eav_ps + 2 * period;
  sink(token);
}

void CameraSynth::emit_sav(Ps sav_ps, bool v, bool good, const LineData& data, const Sink& sink) const {
  Ps period = static_cast<Ps>(cam_period());
  int blank_words = line_clocks() - raster_.active_words - 5;
  CameraToken token;
  token.cam_period_ps = period;
  token.kind = CameraToken::DATA;
  token.count = std::max(1, blank_words);
  token.ps = sav_ps - period;
  sink(token);
  token.kind = CameraToken::CODE;
  token.xy = v ? blank_xy(sav_ps, false) : static_cast<uint8_t>(timing_code(false, false) ^ (good ? 0 : BAD_CODE_MASK));
  token.ps = sav_ps;
  sink(token);
  token.kind = CameraToken::DATA;
  token.count = raster_.active_words;
  token.ps = sav_ps + raster_.active_words * period;
  token.data = data;
  sink(token);
}

void CameraSynth::frame_start(Ps sav_ps, int64_t frame, int first_line, const Sink& sink) {
  const int first = raster_.first_active_ln;
  Ps eav_ps = sav_ps - eav_to_sav();
  Ps period = static_cast<Ps>(period_ps_);
  if (phase_ == BLANK) {
    // Blanking codes up to the line before this one; the rhythm's own guess of this line is dropped
    blank_before(sav_ps - period / 2, sink);
    emit_eav(eav_ps, false, first + first_line, true, sink);
  } else if (phase_ == UNKNOWN || phase_ == ACTIVE || phase_ == STOPPED) {
    // No rhythm to go on: the blanking lines just before the frame, after any clock return
    Ps floor = std::max<Ps>(return_ps_, emitted_);
    int before = phase_ == ACTIVE ? 0 : 2;
    for (int j = before; j >= 1; j--) {
      Ps sav = sav_ps - j * period;
      Ps eav = sav - eav_to_sav();
      if (eav > floor)
        emit_eav(eav, true, std::max(1, first + first_line - j), true, sink);
      if (sav > floor)
        emit_sav(sav, true, true, LineData(), sink);
    }
    if (eav_ps > floor)
      emit_eav(eav_ps, false, first + first_line, true, sink);
  }
  frame_ = frame;
  first_line_ = first_line;
  lines_in_frame_ = 0;
  frame_sav_ps_ = sav_ps;
  eav_pending_ = false;
  phase_ = ACTIVE;
  emitted_ = std::max(emitted_, eav_ps + 3 * static_cast<Ps>(cam_period()));
}

void CameraSynth::line(Ps sav_ps, Ps end_ps, int64_t frame, int line, bool good, int line_number, bool crc_match,
                       const Sink& sink) {
  const int first = raster_.first_active_ln;
  if (eav_pending_)
    emit_eav(eav_ps_, false, line_number >= 0 ? line_number : first + line, crc_match, sink);
  // A line that is bad only because the blanking EAV after it was changed keeps its SAV
  if (!good && reported_code(end_ps, true))
    good = true;
  if (last_sav_ >= 0 && line == last_line_ + 1 && frame == frame_ && sav_ps > last_sav_)
    period_ps_ = static_cast<double>(sav_ps - last_sav_);
  frame_ = frame;
  LineData data;
  data.camera = camera_;
  data.frame = frame;
  data.line = line;
  emit_sav(sav_ps, false, good, data, sink);
  last_sav_ = sav_ps;
  last_line_ = line;
  lines_in_frame_++;
  eav_pending_ = true;
  eav_ps_ = end_ps;
  frame_sav_ps_ = -1;
  phase_ = ACTIVE;
  emitted_ = std::max(emitted_, sav_ps + raster_.active_words * static_cast<Ps>(cam_period()));
}

void CameraSynth::frame_end(Ps eav_ps, int64_t frame, int lines_sent, int how, bool crc_match, const Sink& sink) {
  const int first = raster_.first_active_ln;
  (void)frame;
  if (how == 0) {
    emit_eav(eav_ps, true, first + lines_sent, crc_match, sink);
    phase_ = BLANK;
    blank_eav_ps_ = eav_ps;
    blank_sav_next_ = true;
    // The numbers run on from the last line sent, also for a frame joined in the middle
    blank_line_number_ = first + (lines_in_frame_ > 0 ? last_line_ + 1 : first_line_ + lines_sent);
    blank_index_ = 1;
  } else if (how == 1) {
    emit_eav(eav_ps, false, first, crc_match, sink);
    phase_ = RESTART;
    blank_eav_ps_ = eav_ps;
  } else {
    phase_ = STOPPED;
  }
  eav_pending_ = false;
  frame_sav_ps_ = -1;
  emitted_ = std::max(emitted_, eav_ps + 3 * static_cast<Ps>(cam_period()));
}

void CameraSynth::clock(Ps ps, bool running, const Sink& sink, const ClockSink& clock_sink) {
  if (!running && phase_ == ACTIVE) {
    // The codes sent before the stop were never reported: a line's SAV held back for its report,
    // or the EAV after the last reported line and the SAV after it. Words that did not reach the
    // capture FIFO before the stop are dropped by the channel.
    const int first = raster_.first_active_ln;
    Ps to_sav = eav_to_sav();
    LineData data;
    data.camera = camera_;
    data.frame = frame_;
    if (frame_sav_ps_ >= 0 && frame_sav_ps_ < ps) {
      data.line = first_line_;
      emit_sav(frame_sav_ps_, false, true, data, sink);
    } else if (eav_pending_ && eav_ps_ < ps) {
      int next = last_line_ + 1;
      bool active = next < raster_.active_lines;
      emit_eav(eav_ps_, !active, first + next, true, sink);
      if (eav_ps_ + to_sav < ps) {
        data.line = next;
        emit_sav(eav_ps_ + to_sav, !active, true, active ? data : LineData(), sink);
      }
    }
  }
  clock_sink(ps, running);
  if (running) {
    return_ps_ = ps;
    phase_ = UNKNOWN;
  } else {
    phase_ = STOPPED;
    eav_pending_ = false;
    frame_sav_ps_ = -1;
  }
  emitted_ = std::max(emitted_, ps);
}

// A line is known to be blanking only once its SAV time has passed by half a line without a
// frame start, because the rhythm drifts against the real camera by a few nanoseconds
void CameraSynth::fill_blank(Ps until, const Sink& sink) {
  if (phase_ == BLANK)
    blank_before(until - static_cast<Ps>(period_ps_) / 2, sink);
}

void CameraSynth::blank_before(Ps until, const Sink& sink) {
  Ps period = static_cast<Ps>(period_ps_);
  for (;;) {
    if (blank_sav_next_) {
      Ps sav = blank_eav_ps_ + eav_to_sav();
      if (sav >= until)
        break;
      emit_sav(sav, true, true, LineData(), sink);
      blank_sav_next_ = false;
      emitted_ = std::max(emitted_, sav);
    } else {
      Ps eav = blank_eav_ps_ + period;
      if (eav + eav_to_sav() >= until)
        break;
      blank_line_number_ = blank_line_number_ >= raster_.out_total_lines ? 1 : blank_line_number_ + 1;
      blank_index_++;
      emit_eav(eav, true, blank_line_number_, true, sink);
      blank_eav_ps_ = eav;
      blank_sav_next_ = true;
      emitted_ = std::max(emitted_, eav);
    }
  }
}

Ps CameraSynth::confirmed() const {
  Ps period = static_cast<Ps>(cam_period());
  switch (phase_) {
    case ACTIVE:
      if (frame_sav_ps_ >= 0)
        return frame_sav_ps_ - 2 * period;
      return eav_pending_ ? eav_ps_ - 2 * period : emitted_;
    case BLANK:
      return (blank_sav_next_ ? blank_eav_ps_ + eav_to_sav() : blank_eav_ps_ + static_cast<Ps>(period_ps_)) -
             static_cast<Ps>(period_ps_) / 2;
    case RESTART:
      return blank_eav_ps_ + eav_to_sav() - 2 * period;
    case STOPPED:
      return NEVER;
    default:
      // A frame start comes at most the leading blanking lines after the clock starts
      return std::max<Ps>(return_ps_ >= 0 ? return_ps_ : 0,
                          latest_ - static_cast<Ps>((raster_.first_active_ln + 1) * period_ps_));
  }
}

void CameraSynth::extrapolate(Ps until, const Sink& sink, const ClockSink& clock_sink) const {
  (void)clock_sink;
  const int first = raster_.first_active_ln;
  const int total = raster_.out_total_lines;
  const int active = raster_.active_lines;
  Ps period = static_cast<Ps>(period_ps_);
  Ps to_sav = eav_to_sav();
  int64_t frame = frame_;
  // Position of the next line in the camera raster, 0 for the first active line, and the number
  // its line-number word carries
  int position;
  int number;
  Ps eav;
  auto data_of = [&](int64_t f, int line) {
    LineData data;
    data.camera = camera_;
    data.frame = f;
    data.line = line;
    return data;
  };
  switch (phase_) {
    case ACTIVE:
      if (frame_sav_ps_ >= 0) {
        if (frame_sav_ps_ <= until)
          emit_sav(frame_sav_ps_, false, true, data_of(frame, first_line_), sink);
        position = first_line_ + 1;
        eav = frame_sav_ps_ - to_sav + period;
      } else if (eav_pending_) {
        position = last_line_ + 1;
        eav = eav_ps_;
      } else {
        return;
      }
      number = first + position;
      break;
    case BLANK:
      // Every frame, short or joined in the middle, is followed by total - active blanking lines
      if (blank_sav_next_ && blank_eav_ps_ + to_sav <= until)
        emit_sav(blank_eav_ps_ + to_sav, true, true, LineData(), sink);
      position = active - 1 + blank_index_ + 1;
      number = blank_line_number_ >= total ? 1 : blank_line_number_ + 1;
      eav = blank_eav_ps_ + period;
      break;
    case RESTART:
      frame = frame_ + 1;
      if (blank_eav_ps_ + to_sav <= until)
        emit_sav(blank_eav_ps_ + to_sav, false, true, data_of(frame, 0), sink);
      position = 1;
      number = first + 1;
      eav = blank_eav_ps_ + period;
      break;
    default:
      return;
  }
  while (eav <= until) {
    if (position >= total) {
      position = 0;
      number = first;
      frame++;
    }
    bool is_active = position < active;
    emit_eav(eav, !is_active, number, true, sink);
    if (eav + to_sav <= until)
      emit_sav(eav + to_sav, !is_active, true, is_active ? data_of(frame, position) : LineData(), sink);
    eav += period;
    position++;
    number = number >= total ? 1 : number + 1;
  }
}

}  // namespace tbc_ref
