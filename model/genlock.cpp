// Genlock loop as the specification defines it
#include "genlock.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

namespace tbc_ref {

GenlockModel::GenlockModel(const GenlockConfig& config) : config_(config) { reset(); }

void GenlockModel::configure(const GenlockConfig& config) {
  bool manual_before = config_.dac_manual;
  config_ = config;
  if (config_.dac_manual) {
    code_ = config_.manual_code;
  } else if (manual_before) {
    // The loop resumes from its frozen integrator at the next accepted line pulse
  }
}

void GenlockModel::reset() {
  state_ = GenlockState::NONE;
  acc_ = 0;
  code_ = config_.dac_manual ? config_.manual_code : 0x8000;
  last_error_ = 0;
  clamped_ = false;
  rejected_ = 0;
  have_pulse_ = false;
  previous_accepted_ = false;
  counting_ = false;
  lines_since_frame_ = 0;
  consecutive_frames_ = 0;
  locked_frames_ = 0;
  jam_pending_ = false;
  events_.clear();
}

int32_t GenlockModel::wrap(int64_t value) const {
  int64_t total = static_cast<int64_t>(config_.out_line_clocks) * config_.out_total_lines;
  int64_t half = total / 2;
  value %= total;
  if (value < -half)
    value += total;
  if (value >= half)
    value -= total;
  return static_cast<int32_t>(value);
}

void GenlockModel::enter(GenlockState state, uint32_t now) {
  if (state == state_)
    return;
  state_ = state;
  GenlockEvent event;
  event.kind = GenlockEvent::STATE;
  event.now = now;
  event.state = state;
  event.code = code_;
  events_.push_back(event);
}

// A rejected pulse freezes the code and the integrator, and is never measured
void GenlockModel::reject(uint32_t now, const char* why) {
  rejected_++;
  GenlockEvent event;
  event.kind = GenlockEvent::REJECT;
  event.now = now;
  event.code = code_;
  event.text = why;
  events_.push_back(event);
  previous_accepted_ = false;
  counting_ = false;
  consecutive_frames_ = 0;
  locked_frames_ = 0;
  if (state_ == GenlockState::ACQUIRING || state_ == GenlockState::LOCKED)
    enter(GenlockState::HOLDOVER, now);
}

void GenlockModel::loop(uint32_t now, int32_t error) {
  if (config_.dac_manual) {
    code_ = config_.manual_code;
    return;
  }
  if (!config_.loop_enable || jam_pending_)
    return;
  int64_t e = std::max<int64_t>(-131071, std::min<int64_t>(131071, error));
  int64_t limit = int64_t(1) << (15 + config_.i_shift);
  acc_ = std::max(-limit, std::min(limit - 1, acc_ + static_cast<int64_t>(config_.ki) * e));
  // Arithmetic shifts round towards minus infinity
  int64_t proportional = (static_cast<int64_t>(config_.kp) * e) >> config_.p_shift;
  int64_t integral = acc_ >> config_.i_shift;
  int64_t value = 0x8000 - proportional - integral;
  clamped_ = value < 0 || value > 0xFFFF;
  code_ = static_cast<uint16_t>(std::max<int64_t>(0, std::min<int64_t>(0xFFFF, value)));
  GenlockEvent event;
  event.kind = GenlockEvent::CODE;
  event.now = now;
  event.code = code_;
  event.error = error;
  event.state = state_;
  events_.push_back(event);
}

void GenlockModel::pulse(uint32_t now, int v, int h, bool frame) {
  tick(now);
  const int line = config_.out_line_clocks;
  const int total = config_.out_total_lines;

  // Spacing from the previous detected pulse
  bool spaced = false;
  if (have_pulse_) {
    int64_t spacing = static_cast<int64_t>(static_cast<uint32_t>(now - last_pulse_));
    spaced = spacing >= line - config_.window && spacing <= line + config_.window;
  }
  bool first = !have_pulse_;
  have_pulse_ = true;
  last_pulse_ = now;
  if (!spaced) {
    if (!first || state_ == GenlockState::ACQUIRING || state_ == GenlockState::LOCKED)
      reject(now, first ? "first pulse" : "line pulse spacing");
    previous_accepted_ = false;
    return;
  }
  previous_accepted_ = true;

  // Frame pulse qualification and the line count r
  bool frame_accepted = false;
  if (counting_)
    lines_since_frame_++;
  if (frame) {
    // Without a counted frame before it (after reset or a rejection) a frame pulse is taken as it is
    if (counting_ && lines_since_frame_ == total) {
      frame_accepted = true;
    } else if (!counting_) {
      frame_accepted = true;
    } else {
      reject(now, "frame pulse spacing");
      return;
    }
  } else if (counting_ && lines_since_frame_ >= total) {
    reject(now, "frame pulse missing");
    return;
  }
  if (frame_accepted) {
    counting_ = true;
    lines_since_frame_ = 0;
  }
  int r = counting_ ? lines_since_frame_ : 0;
  int32_t error = wrap(static_cast<int64_t>(v) * line + h - static_cast<int64_t>(r) * line);

  if (frame_accepted) {
    consecutive_frames_++;
    if ((state_ == GenlockState::NONE || state_ == GenlockState::HOLDOVER) && consecutive_frames_ >= 2) {
      // Entry with the frame-position check
      last_error_ = error;
      enter(GenlockState::ACQUIRING, now);
      locked_frames_ = 0;
      if (error > config_.jam_limit || error < -config_.jam_limit) {
        if (config_.jam_enable) {
          jam_pending_ = true;
          // The raster takes the reference frame position: line 0, clock 0 now
          jam_line_ = 0;
          jam_clock_ = 0;
          GenlockEvent event;
          event.kind = GenlockEvent::JAM;
          event.now = now;
          event.error = error;
          events_.push_back(event);
        }
        return;
      }
      jam_pending_ = false;
      loop(now, error);
      return;
    }
    if ((state_ == GenlockState::ACQUIRING || state_ == GenlockState::LOCKED) && !jam_pending_) {
      if (state_ == GenlockState::ACQUIRING) {
        locked_frames_ = (error >= -config_.lock_limit && error <= config_.lock_limit) ? locked_frames_ + 1 : 0;
        if (locked_frames_ >= config_.lock_frames)
          enter(GenlockState::LOCKED, now);
      } else if (error > config_.unlock_limit || error < -config_.unlock_limit) {
        locked_frames_ = 0;
        enter(GenlockState::ACQUIRING, now);
      }
    }
  }
  if (state_ == GenlockState::ACQUIRING || state_ == GenlockState::LOCKED) {
    last_error_ = error;
    loop(now, error);
  }
}

void GenlockModel::tick(uint32_t now) {
  if (!have_pulse_)
    return;
  uint32_t late = static_cast<uint32_t>(config_.out_line_clocks + config_.window);
  // A pulse missing beyond the window is rejected once, and the next pulse restarts the spacing
  if (previous_accepted_ && static_cast<uint32_t>(now - last_pulse_) > late) {
    reject(now, "line pulse missing");
    previous_accepted_ = false;
  }
}

std::vector<GenlockEvent> GenlockModel::take_events() {
  std::vector<GenlockEvent> result;
  result.swap(events_);
  return result;
}

GenlockLoopResult run_genlock_loop(const GenlockLoopPlan& plan) {
  GenlockModel genlock(plan.config);
  GenlockLoopResult result;
  const GenlockConfig& c = plan.config;
  const int64_t frame_clocks = static_cast<int64_t>(c.out_line_clocks) * c.out_total_lines;
  const double line_s = c.out_line_clocks / (plan.nominal_hz * (1.0 + plan.reference_ppm * 1e-6));

  // Output clock phase in cycles since the start, advanced between reference pulses with the
  // VCXO at the code of the last update
  double cycles = 0;
  double time_s = 0;
  int64_t raster_origin = static_cast<int64_t>(std::llround(plan.raster_lead_clocks));
  int64_t jam_line = -1;
  int64_t jam_reference = 0;
  for (int64_t line = 1;; line++) {
    double pulse_s = line * line_s;
    if (pulse_s > plan.seconds)
      break;
    double hz = plan.nominal_hz *
                (1.0 + (plan.vcxo_ppm + (genlock.code() - 0x8000) / 32768.0 * plan.pull_ppm) * 1e-6);
    cycles += (pulse_s - time_s) * hz;
    time_s = pulse_s;

    // Two synchronizer stages and the edge detect
    int64_t detect = static_cast<int64_t>(cycles) + 2;
    if (jam_line >= 0 && line >= jam_line) {
      raster_origin = jam_reference;
      genlock.jam_done();
      jam_line = -1;
    }
    int64_t position = ((detect - raster_origin) % frame_clocks + frame_clocks) % frame_clocks;
    genlock.pulse(static_cast<uint32_t>(detect), static_cast<int>(position / c.out_line_clocks),
                  static_cast<int>(position % c.out_line_clocks), line % c.out_total_lines == 0);

    for (const GenlockEvent& event : genlock.take_events()) {
      if (event.kind == GenlockEvent::STATE && event.state == GenlockState::ACQUIRING && result.acquiring_s < 0)
        result.acquiring_s = time_s;
      if (event.kind == GenlockEvent::STATE && event.state == GenlockState::LOCKED) {
        if (result.locked_s < 0)
          result.locked_s = time_s;
        result.settled_s = time_s;
        result.lock_entries++;
      }
      if (event.kind == GenlockEvent::JAM) {
        result.jams++;
        jam_line = line + plan.active_lines;
        jam_reference = detect;
      }
    }
    if (result.acquiring_s >= 0 && !genlock.jam_pending()) {
      int magnitude = std::abs(genlock.last_error());
      result.peak_error = std::max(result.peak_error, magnitude);
    }
  }
  if (genlock.state() != GenlockState::LOCKED)
    result.settled_s = -1;
  result.final_error = genlock.last_error();
  result.final_code = genlock.code();
  result.final_state = genlock.state();
  return result;
}

}  // namespace tbc_ref
