// Testbench checker: camera bookkeeping, output line checks and the run summary
#ifndef TB_CHECKER_H
#define TB_CHECKER_H

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "model_interface.h"

namespace tb {

constexpr int CHANNELS = 8;
constexpr int PORTS = 4;

enum Flag {
  FLAG_LOST = 1,
  FLAG_REPEAT = 2,
  FLAG_DROP = 4,
  FLAG_HOLD = 8,
  FLAG_SUBSTITUTED = 16,
  FLAG_LATE = 32
};

struct CameraLine {
  bool sent = false;
  bool good = false;
  int64_t sav_ps = 0;
  int64_t pixel_ps = 0;
  int64_t end_ps = 0;
};

struct CameraFrame {
  uint32_t index = 0;
  int64_t start_ps = -1;
  int first_line = 0;
  bool mid_frame = false;
  bool after_return = false;  // the first frame start after a clock return
  bool line_numbers = true;   // the channel places lines by their numbers (LN_ENABLE)
  int64_t line_ps = 0;        // camera line period, which places line 0 of a frame started in mid-frame
  int close = -1;  // -1 open, 0 frame end, 1 restart, 2 clock stop
  int64_t close_ps = 0;
  std::vector<CameraLine> lines;
};

// One output frame of one channel as received
struct OutputFrame {
  bool valid = false;
  int out_frame = -1;
  int64_t start_ps = 0;
  int lines_seen = 0;
  int next_line = 0;
  bool ordered = true;
  int frame_flags = -1;
  bool frame_flags_mixed = false;
  uint32_t latency = 0;
  bool latency_mixed = false;
  int substituted = 0;
  std::string substituted_lines;
  int late = 0;
  int black = 0;
  int64_t shown = -1;  // camera frame index of the non-substituted lines, -1 none
  int header_seq = -1;  // src_seq of the first line without SUBSTITUTED
  std::map<int, int64_t> seq_frames;  // camera frame that each seq has shown in this frame
  bool shown_mixed = false;
  double last_line_gap_lines = 1e9;
  bool last_line_gap_valid = false;
  bool last_line_substituted = false;
  int64_t max_delay_ps = 0;
  int64_t last_line_ps = 0;
  // Per line as derived from the payload: camera frame index, -1 black, -2 unidentified,
  // -3 not received
  std::vector<int64_t> line_source;
  std::vector<bool> line_substituted;
  std::vector<int64_t> line_sav_ps;  // SAV of each line's segment at the port, -1 not received
};

// A model prediction kept until the output frame it is for has closed
struct PendingPrediction {
  tbc_model::Prediction prediction;
  int64_t decide_ps = 0;
  bool after_output_reset = false;
};

// A camera event that the model's forecast at decide cannot know, with the time span in
// which it acts on the channel
struct CameraEvent {
  int64_t start_ps;
  int64_t end_ps;
  const char* what;
};

struct ModelTally {
  uint64_t frames = 0;
  uint64_t line_frames = 0;
  uint64_t lines = 0;
  uint64_t skipped = 0;
  uint64_t reset_exceptions = 0;
  uint64_t settling_unpredicted = 0;
  uint64_t edge_dependent = 0;
};

struct Check {
  uint64_t passed = 0;
  uint64_t failed = 0;
  int printed = 0;
  bool required = true;
};

struct LossWatch {
  bool enabled = false;
  bool lines = false;       // line-level held and rejoined lines
  bool by_enable = false;   // CH_CONTROL.ENABLE = 0 instead of a clock stop
  bool by_soft_reset = false;  // CONTROL.CH_RESET, a loss to the rest of the channel
  int64_t held_frame = -1;  // newest camera frame ended before the stop
  int64_t stop_ps = -1;
  int64_t return_ps = -1;
  int64_t last_frame_before = -1;
  int64_t first_frame_after = -1;
  int64_t hold_ps = -1;
  int64_t rejoin_ps = -1;
  // First output frame without HOLD and LOST that shows a frame sent after the return, judged
  // against the case's bound in output lines (-1: not judged)
  double whole_bound_lines = -1.0;
  int64_t whole_rejoin_ps = -1;
  int whole_rejoin_out_frame = -1;
};

struct Channel {
  std::map<uint32_t, CameraFrame> frames;
  int64_t current_frame = -1;
  bool anchored = false;
  int offset = 0;  // camera frame index - seq, modulo 256
  int anchors = 0;
  OutputFrame frame;
  int64_t previous_shown = -1;
  int previous_shown_out_frame = -1;
  int previous_anchors = 0;
  int64_t newest_shown = -1;
  bool disturbed = false;
  int64_t settle_deadline_ps = -1;
  int64_t reanchor_until_ps = -1;
  int64_t disturb_start_ps = -1;
  int64_t undisturb_ps = -1;
  double report_low = 1e18;
  double report_high = -1e18;
  bool settled = false;
  bool allow_late = false;
  int clean_frames = 0;
  int output_frames = 0;
  double min_gap_lines = 1e9;
  bool gap_watch = false;
  int64_t max_delay_ps = 0;
  uint32_t max_latency = 0;
  LossWatch loss;
  std::unique_ptr<tbc_model::ChannelModel> model;
  std::map<int, PendingPrediction> predictions;  // by output frame number
  std::vector<CameraEvent> camera_events;
  bool long_frame = false;
  bool clock_returned = false;
  bool ln_enable = true;
  ModelTally tally;

  // Camera frames whose latency report a case requires, and those compared
  std::vector<uint32_t> latency_watch;
  std::vector<std::pair<uint32_t, int>> latency_compared;  // camera frame, its first line shown

  // First output frame after an output reset: its out_frame once seen, and the lines judged
  bool reset_frame_pending = false;
  int reset_frame_number = -1;
  int reset_frame_lines = 0;

  // Measured window of a long run: frames shown twice or skipped, and camera frame starts
  int repeats = 0;
  int drops = 0;
  int64_t window_starts = 0;
  int64_t first_start_ps = -1;
  int64_t last_start_ps = -1;
};

// Proc amp settings of one channel as its registers keep them, sign-extended
struct AmpSettings {
  std::array<int, 9> matrix{{0x400, 0, 0, 0, 0x400, 0, 0, 0, 0x400}};
  std::array<int, 3> offsets{{0, 0, 0}};
  bool operator==(const AmpSettings& other) const {
    return matrix == other.matrix && offsets == other.offsets;
  }
  bool operator<(const AmpSettings& other) const {
    return matrix != other.matrix ? matrix < other.matrix : offsets < other.offsets;
  }
};

// One proc amp register write (index 0 to 8 for M00 to M22, 9 to 11 for the offsets), or the
// return of every register to its reset value after a control reset (channel -1). arrival_ps is
// the out_clk edge that ends the cycle in which the bundle carrying it arrived.
struct AmpChange {
  int channel = -1;
  int index = 0;
  uint32_t value = 0;
  int64_t sent_ps = 0;
  int64_t arrival_ps = -1;
};

class Checker {
 public:
  void init(int active_words, int active_lines, int out_line_clocks, int out_total_lines,
            int first_active_ln, double out_clock_ps);
  void set_case(const std::string& name) { case_name_ = name; }
  void set_verbose(bool on) { verbose_ = on; }

  void camera_frame_start(int camera, uint32_t frame, int first_line, bool mid_frame, int64_t t,
                          int64_t line_ps = 0);
  // stored: the line reaches its place in the frame store (good codes, its own line number);
  // codes_good, line_number and crc_match are what the camera sent, for the model
  void camera_line(int camera, uint32_t frame, int line, bool stored, bool codes_good, int line_number,
                   bool crc_match, int64_t sav, int64_t pixel, int64_t end);
  void camera_frame_end(int camera, uint32_t frame, int how, bool crc_match, int64_t t);
  void camera_clock(int camera, bool running, int64_t t);
  void camera_code(int camera, bool eav, int xy, int64_t t);

  void out_frame_start(int port, int64_t t);
  void out_resync(int port, int64_t t);
  void out_decide(int64_t t, uint64_t cycle, int next_out_frame);
  void out_go(int64_t t, uint64_t cycle, int next_out_frame);
  void payload_byte(int port, int slot, int index, int value);
  void segment(int port, int slot, int channel, int line, int out_frame, int src_seq, int flags,
               uint32_t latency, int64_t sav_ps, int64_t payload_ps, bool well_formed);

  void disturb(int mask, int64_t t, bool allow_late);
  void undisturb(int mask, int64_t t, int settle_frames);
  void watch_gap(int mask) {
    for (int c = 0; c < CHANNELS; c++)
      if (mask & (1 << c)) channels_[c].gap_watch = true;
  }
  void watch_loss(int camera) {
    channels_[camera].loss.enabled = true;
    channels_[camera].loss.lines = true;
  }
  void watch_lines(int camera) { channels_[camera].loss.lines = true; }
  void watch_whole_rejoin(int camera, double bound_lines) {
    channels_[camera].loss.whole_bound_lines = bound_lines;
    check("whole rejoin");
  }
  void watch_latency(int camera, uint32_t frame) { channels_[camera].latency_watch.push_back(frame); }
  void control(int channel, bool soft_reset, bool enable, bool ln_enable, int guard, int band, int64_t t);
  // A genlock jam was requested: the next decide comes late, after the extended blanking
  void expect_late_decide() { late_decide_ = true; }
  void memory_reset(bool asserted, int64_t t);
  void output_reset(bool asserted, int64_t t);

  // Proc amp: register writes with the last SCK rising edge of their word, control resets,
  // settings bundle arrivals and frame_start cycles in the output domain
  void amp_write(int channel, int index, uint32_t value, int64_t sent_ps);
  void amp_reset(int64_t t);
  void amp_arrival(int64_t t);
  void amp_frame_start(int out_frame, int64_t t);
  void amp_fault(int kind) { amp_fault_ = kind; }

  void error(const std::string& check, const std::string& message);
  void pass(const std::string& check, uint64_t count = 1);
  void optional(const std::string& check);
  void info(const std::string& message);
  int finish(int64_t t);

  // Long runs: a measured window, and what it saw
  void open_window(int64_t t);
  void close_window(int64_t t);
  int slips(int channel) const { return channels_[channel].repeats + channels_[channel].drops; }
  void window_figures(int channel, int& repeats, int& drops, double& camera_bytes_per_us, uint32_t& max_latency) const;
  double port_bytes_per_us(int port) const;

  uint64_t failures(const std::string& name) const {
    auto found = checks_.find(name);
    return found == checks_.end() ? 0 : found->second.failed;
  }
  uint64_t passes(const std::string& name) const {
    auto found = checks_.find(name);
    return found == checks_.end() ? 0 : found->second.passed;
  }

  // Read access for the host checks
  const std::map<uint32_t, CameraFrame>& camera_frames(int c) const { return channels_[c].frames; }
  std::vector<uint32_t> predicted_latencies(int c, int out_frame) const;
  double out_clock_ps() const { return out_clock_ps_; }
  int active_lines() const { return active_lines_; }

 private:
  Check& check(const std::string& name);
  bool expected_line(int channel, uint32_t frame, int line, std::vector<uint8_t>& out);
  bool is_black(const std::vector<uint8_t>& payload) const;
  std::string identify(int channel, const std::vector<uint8_t>& payload, const AmpSettings& amp);
  int64_t map_seq(int channel, int seq) const;
  void close_output_frame(int channel);
  void judge_loss(int channel, const OutputFrame& frame);
  void judge_lines(int channel, const OutputFrame& frame);
  void judge_reset_frame(int channel, int line, int out_frame, int src_seq, int flags,
                         const std::vector<uint8_t>& payload, int64_t t);
  void start_loss(Channel& ch, int64_t t);
  void judge_model(int channel, const OutputFrame& frame);
  void camera_event(int channel, int64_t start_ps, int64_t end_ps, const char* what);
  void record_line(OutputFrame& frame, int line, int64_t source, bool substituted);
  AmpSettings amp_settings(int channel, int64_t t);
  void amp_apply(const AmpSettings& amp, std::vector<uint8_t>& bytes);
  void amp_bind(AmpChange& change, int64_t arrival);
  void amp_verify(const AmpSettings& amp);
  void amp_finish(int64_t t);
  bool expected_payload(int channel, uint32_t frame, int line, const AmpSettings& amp, std::vector<uint8_t>& out);
  double frame_ps() const { return out_total_lines_ * out_line_clocks_ * out_clock_ps_; }
  double line_ps() const { return out_line_clocks_ * out_clock_ps_; }

  std::string case_name_;
  bool verbose_ = false;
  int active_words_ = 0;
  int active_lines_ = 0;
  int out_line_clocks_ = 0;
  int out_total_lines_ = 0;
  int first_active_ln_ = 0;
  double out_clock_ps_ = 0;
  int64_t now_ps_ = 0;
  bool have_decide_ = false;
  uint64_t last_decide_cycle_ = 0;
  bool late_decide_ = false;
  int64_t memory_reset_ps_ = -1;
  Channel channels_[CHANNELS];
  std::vector<uint8_t> payload_[PORTS][2];
  bool window_open_ = false;
  int64_t window_start_ps_ = -1;
  int64_t window_end_ps_ = -1;
  int64_t window_segments_[PORTS] = {};
  std::map<std::string, Check> checks_;
  std::vector<std::string> check_order_;

  // Proc amp
  std::vector<AmpChange> amp_changes_;
  std::vector<int64_t> amp_arrivals_;
  std::vector<std::pair<int64_t, int>> amp_frame_starts_;
  std::map<AmpSettings, bool> amp_verified_;
  int amp_fault_ = 0;
  uint64_t amp_lines_[CHANNELS] = {};
  int64_t amp_delay_low_ = INT64_MAX;
  int64_t amp_delay_high_ = INT64_MIN;
  bool amp_unlinked_reported_ = false;
};

Checker& checker();

// Host checks (host_checks.cpp): every output frame as it closes, and output resets
void host_output_frame(int channel, const OutputFrame& frame, int64_t previous_shown, bool comparable);
void host_output_reset();

}  // namespace tb

#endif
