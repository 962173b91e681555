// Host block checks: register reads against the testbench's own view of frames and events
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <map>
#include <vector>

#include "checker.h"

namespace tb {

namespace {

constexpr double MEM_CLOCK_PS = 10000.0;

// The core stamps a frame start when the SAV leaves the capture FIFO, a few mem_clk cycles
// after the SAV at the camera pins
constexpr int STAMP_LOW = 0;
constexpr int STAMP_HIGH = 30;

// One output frame as the checker saw it
struct OutputRecord {
  bool comparable = false;
  bool repeat = false;
  int64_t skipped = 0;
  int substituted = 0;
  uint32_t latency = 0;
};

struct FrameCountRead {
  int first;
  int last;
  uint32_t dropped;
  uint32_t repeated;
  uint32_t substituted;
};

struct LatencyRead {
  int out_frame;
  uint32_t value;
};

struct HostState {
  std::map<int, OutputRecord> frames[CHANNELS];
  std::vector<FrameCountRead> count_reads[CHANNELS];
  std::vector<LatencyRead> latency_reads[CHANNELS];
  std::map<uint32_t, int> log_flags[CHANNELS];
  bool fault = false;
};

HostState& state() {
  static HostState instance;
  return instance;
}

// Latency reads are judged once their output frame has closed
void judge_latency(int c, const LatencyRead& read, const OutputRecord& record) {
  char text[200];
  uint32_t expected = record.latency + (state().fault ? 1 : 0);
  if (read.value != expected) {
    std::snprintf(text, sizeof text, "channel %d out frame %d: LATENCY reads %u, the headers carry %u", c,
                  read.out_frame, read.value, record.latency);
    checker().error("latency read", text);
  } else {
    checker().pass("latency read");
  }
}

}  // namespace

void host_output_frame(int channel, const OutputFrame& frame, int64_t previous_shown, bool comparable) {
  HostState& host = state();
  OutputRecord& record = host.frames[channel][frame.out_frame & 0xFFFF];
  record.comparable = comparable;
  record.repeat = comparable && frame.shown == previous_shown;
  record.skipped = comparable && frame.shown > previous_shown + 1 ? frame.shown - previous_shown - 1 : 0;
  record.substituted = frame.substituted;
  record.latency = frame.latency;

  std::vector<LatencyRead>& reads = host.latency_reads[channel];
  for (auto it = reads.begin(); it != reads.end();) {
    if (it->out_frame == (frame.out_frame & 0xFFFF)) {
      judge_latency(channel, *it, record);
      it = reads.erase(it);
    } else {
      ++it;
    }
  }
}

// DROPPED_FRAMES and REPEATED_FRAMES restart at 0, so frames before the reset no longer count
void host_output_reset() {
  for (auto& frames : state().frames)
    frames.clear();
}

}  // namespace tb

extern "C" {

void host_checks_fault(int on) { tb::state().fault = on != 0; }

// Camera frame starts (SAV of the first active line at the pins) in [t0, t1)
int host_frame_starts(int camera, long long t0, long long t1) {
  int count = 0;
  for (const auto& entry : tb::checker().camera_frames(camera))
    if (!entry.second.mid_frame && entry.second.start_ps >= t0 && entry.second.start_ps < t1)
      count++;
  return count;
}

// The model's latency for the output frame now being shown, checked at once; the value
// is judged again against the headers when the frame closes
void host_latency_read(int channel, int out_frame, int value) {
  char text[200];
  tb::HostState& host = tb::state();
  // The planted fault moves the value well clear of the one-cycle spread between outcomes
  uint32_t read = static_cast<uint32_t>(value) - (host.fault ? 1000u : 0u);
  std::vector<uint32_t> predicted = tb::checker().predicted_latencies(channel, out_frame);
  if (predicted.empty()) {
    std::snprintf(text, sizeof text, "channel %d out frame %d: no model prediction to compare LATENCY with",
                  channel, out_frame);
    tb::checker().error("latency model", text);
  } else {
    bool found = false;
    for (uint32_t latency : predicted)
      found = found || latency == read;
    if (!found) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: LATENCY reads %u, the model predicts %u%s",
                    channel, out_frame, read, predicted[0], predicted.size() > 1 ? " or another outcome" : "");
      tb::checker().error("latency model", text);
    } else {
      tb::checker().pass("latency model");
    }
  }
  host.latency_reads[channel].push_back({out_frame & 0xFFFF, static_cast<uint32_t>(value)});
}

// Growth of DROPPED_FRAMES, REPEATED_FRAMES and SUBSTITUTED_LINES between reads in output
// frames `first` and `last`, early in each
void host_frame_counts(int channel, int first, int last, int dropped, int repeated, int substituted) {
  tb::state().count_reads[channel].push_back({first & 0xFFFF, last & 0xFFFF, static_cast<uint32_t>(dropped),
                                              static_cast<uint32_t>(repeated), static_cast<uint32_t>(substituted)});
}

// Error flags planned for a camera frame, for the timing log
void host_log_expect(int camera, int frame, int flags) { tb::state().log_flags[camera][frame] = flags; }

// One timing log record against the camera frame that the generator sent: the start time
// in mem_clk cycles since `zero_ps`, the line period between the last two SAVs, the active
// lines and the error flags. Frames before `first_frame` are only located. Returns the camera
// frame index, or -1.
int host_log_record(int camera, int data0, int data1, int data2, long long zero_ps, int first_frame) {
  char text[300];
  tb::HostState& host = tb::state();
  uint32_t start = static_cast<uint32_t>(data0);
  int period = data1 & 0xFFFF;
  int lines = (data1 >> 16) & 0x7FF;
  int flags = data2 & 0x1FFF;
  const tb::CameraFrame* match = nullptr;
  double stamp = 0;
  for (const auto& entry : tb::checker().camera_frames(camera)) {
    const tb::CameraFrame& frame = entry.second;
    if (frame.start_ps < 0 || frame.mid_frame)
      continue;
    double cycles = start - (frame.start_ps - zero_ps) / tb::MEM_CLOCK_PS;
    if (cycles >= tb::STAMP_LOW && cycles <= tb::STAMP_HIGH) {
      match = &frame;
      stamp = cycles;
    }
  }
  if (!match) {
    std::snprintf(text, sizeof text, "camera %d: record start %u (%.3f us) matches no camera frame start", camera,
                  start, zero_ps / 1e6 + start * tb::MEM_CLOCK_PS / 1e6);
    tb::checker().error("timing log", text);
    return -1;
  }

  if (static_cast<int>(match->index) < first_frame)
    return static_cast<int>(match->index);

  int sent = 0;
  int last = -1;
  int before = -1;
  for (int n = 0; n < static_cast<int>(match->lines.size()); n++) {
    if (!match->lines[n].sent)
      continue;
    sent++;
    before = last;
    last = n;
  }
  int expected_period = -1;
  if (last > 0 && before == last - 1)
    expected_period = static_cast<int>(
        std::lround((match->lines[last].sav_ps - match->lines[before].sav_ps) / tb::MEM_CLOCK_PS));
  auto planned = host.log_flags[camera].find(match->index);
  int expected_flags = planned == host.log_flags[camera].end() ? 0 : planned->second;
  if (host.fault)
    expected_flags ^= 1 << 5;

  // A long frame's lines past ACTIVE_LINES are not kept by the checker
  bool lines_good = (expected_flags & 0x8) ? lines > tb::checker().active_lines() : lines == sent;
  bool good = (expected_period < 0 || std::abs(period - expected_period) <= 1) && flags == expected_flags &&
              lines_good;
  std::snprintf(text, sizeof text,
                "camera %d frame %u: record start %u (stamp %.1f cycles), period %d (sent %d), %d lines (sent %d), "
                "flags 0x%03x (expected 0x%03x)",
                camera, match->index, start, stamp, period, expected_period, lines, sent, flags, expected_flags);
  if (good) {
    tb::checker().pass("timing log");
    tb::checker().info(text);
  } else {
    tb::checker().error("timing log", text);
  }
  return static_cast<int>(match->index);
}

// Compares every frame count read and reports latency reads whose frame never closed
void host_checks_finish() {
  char text[200];
  tb::HostState& host = tb::state();
  for (int c = 0; c < tb::CHANNELS; c++) {
    for (const tb::FrameCountRead& read : host.count_reads[c]) {
      int64_t dropped = 0;
      int64_t repeated = 0;
      int64_t substituted = 0;
      bool complete = true;
      for (int n = (read.first + 1) & 0xFFFF; complete; n = (n + 1) & 0xFFFF) {
        auto found = host.frames[c].find(n);
        complete = found != host.frames[c].end() && found->second.comparable;
        if (complete) {
          dropped += found->second.skipped;
          repeated += found->second.repeat;
          substituted += found->second.substituted;
        }
        if (n == read.last)
          break;
      }
      if (!complete) {
        std::snprintf(text, sizeof text, "channel %d: frames %d to %d not all compared, frame counts not judged", c,
                      read.first, read.last);
        tb::checker().error("frame counters", text);
        continue;
      }
      if (host.fault)
        repeated++;
      if (read.dropped != dropped || read.repeated != repeated || read.substituted != substituted) {
        std::snprintf(text, sizeof text,
                      "channel %d out frames %d to %d: DROPPED_FRAMES +%u, REPEATED_FRAMES +%u, SUBSTITUTED_LINES +%u, "
                      "the ports showed %" PRId64 " skipped, %" PRId64 " repeated, %" PRId64 " substituted",
                      c, read.first, read.last, read.dropped, read.repeated, read.substituted, dropped, repeated,
                      substituted);
        tb::checker().error("frame counters", text);
      } else {
        std::snprintf(text, sizeof text,
                      "channel %d out frames %d to %d: DROPPED_FRAMES +%u, REPEATED_FRAMES +%u, SUBSTITUTED_LINES +%u", c,
                      read.first, read.last, read.dropped, read.repeated, read.substituted);
        tb::checker().info(text);
        tb::checker().pass("frame counters");
      }
    }
    for (const tb::LatencyRead& read : host.latency_reads[c]) {
      std::snprintf(text, sizeof text, "channel %d out frame %d: LATENCY read, but the frame never closed", c,
                    read.out_frame);
      tb::checker().error("latency read", text);
    }
  }
}

}  // extern "C"
