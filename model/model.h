// Bit-exact reference model of one rotuman-tbc channel and of the genlock loop
#ifndef TBC_REF_MODEL_H
#define TBC_REF_MODEL_H

#include <array>
#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

namespace tbc_ref {

using Ps = int64_t;
constexpr Ps NEVER = INT64_MAX / 4;

// Raster parameters of tbc_top
struct Raster {
  int active_words = 1280;
  int active_lines = 720;
  int first_active_ln = 26;
  int burst_words = 256;
  int out_line_clocks = 3300;
  int out_total_lines = 750;
  int loss_timeout = 256;
  int rejoin_toggles = 64;
  int hyperram_reset_clocks = 200;
  int hyperram_wait_clocks = 15000;
  int guard_fetch = 1;

  static Raster full();
  static Raster ci();
};

// Cycle counts of the memory side, taken from the RTL. A burst lasts BURST_WORDS plus the
// overhead, counted from the PHY's command accept to its done pulse. slack bounds what the
// model does not know exactly (read strobe delays, clock phases), and read decisions closer
// than slack to a table change are listed as edge-dependent.
struct MemTiming {
  int write_overhead = 19;
  int read_overhead = 24;
  int slack = 64;
  // A camera word whose FIFO write falls less than this after a mem_clk edge may have been taken
  // at that edge, so a frame it opens has its status window widened by one cycle
  Ps token_margin_ps = 0;
};

// Switches between the RTL as it stands and the design it is being brought to
struct RuleSet {
  // The aligner takes the frame start of a mid-frame rejoin as arrival - event_line x Lo.
  // Off models a channel whose status event_line does not reach the aligner.
  bool status_event_line = true;
};

// Which end of a crossing window the model takes when nothing tells it otherwise
enum class Landing { Early, Late, Random };

struct ModelConfig {
  Raster raster;
  MemTiming mem;
  RuleSet rules;
  Ps mem_period_ps = 10000;
  // Time of a mem_clk rising edge, or -1 when the phase is not known (every crossing
  // into mem_clk then gets one more cycle of window)
  Ps mem_edge_ps = 0;
  Ps out_period_ps = 13468;
  Landing landing = Landing::Early;
  uint64_t random_seed = 1;
  // Inputs may arrive this late; the model keeps its own time this far behind the latest
  Ps horizon_ps = 200000;
  // Decisions closer than this to a window edge count as edge-dependent (out_clk cycles)
  int out_slack = 0;
  int checkpoints = 3;
  // Keeps the simulator's trace notes among the messages
  bool trace = false;
};

// Content of one camera line: who sent it, and its words when they are not the pattern
struct LineData {
  int camera = 0;
  int64_t frame = -1;
  int line = -1;
  std::shared_ptr<const std::vector<uint16_t>> words;
  bool valid() const { return frame >= 0 || words != nullptr; }
};

// Active-video byte k of stored line `line` of camera frame `frame` (the project's test
// pattern, in 0x01..0xFE)
uint8_t pattern_byte(int camera, uint32_t frame, int line, int k);
uint16_t line_word(const LineData& data, int index);

// One token of the camera stream, at the pins. ps is the cam_clk edge that sends the last
// byte of the token (the XY byte of a code, the second byte of a word).
struct CameraToken {
  enum Kind { CODE, WORD, DATA };
  Kind kind = DATA;
  Ps ps = 0;
  Ps cam_period_ps = 13468;
  uint8_t xy = 0x80;       // CODE: XY as received
  uint16_t word = 0x8010;  // WORD: the word as received
  bool crc_match = true;   // WORD at the CRC position: matches the CRC the core computes
  int count = 1;           // DATA: number of words
  LineData data;           // DATA: content of the active words
};

uint8_t timing_code(bool v, bool h);
uint16_t line_number_word(int line_number);

// Output raster position reported by the testbench: the out_clk edge that starts the
// cycle with h = 0 of line v, with the RTL's `now` and frame number in that cycle
struct RasterLine {
  Ps ps = 0;
  uint32_t now = 0;
  uint16_t frame = 0;
  int v = 0;
  bool frame_start = false;
  bool decide = false;
  bool go = false;
};

struct ProcAmpSettings {
  std::array<int16_t, 9> matrix{{0x400, 0, 0, 0, 0x400, 0, 0, 0, 0x400}};  // row major Y, Cb, Cr
  std::array<int16_t, 3> offsets{{0, 0, 0}};
};

// Output-domain settings of a channel as the aligner and proc amp see them
struct OutSettings {
  bool enable = true;
  int guard_lines = 10;
  int band_lines = 16;
  ProcAmpSettings amp;
};

// Memory-domain settings of a channel. CH_RESET and ENABLE = 0 hold the capture as a loss.
struct MemSettings {
  bool ln_enable = true;
  bool crc_enable = true;
  bool soft_reset = false;
  bool enable = true;
};

// Crossing events that the testbench can probe in the RTL, with the cycle in which the
// named signal is asserted
enum class Probe {
  STATUS_ARRIVAL,  // tbc_channel.status_valid_out, out_clk cycle (`now`)
  CLAIM_ARRIVAL,   // frame_store.claim_accepted, mem_clk cycle
  GRANT_ARRIVAL,   // tbc_channel.grant_valid_out, out_clk cycle
  GO_ARRIVAL,      // frame_store.go_accepted, mem_clk cycle
  LOST_RISE,       // camera_core.lost rises, mem_clk cycle
  LOST_FALL,       // camera_core.lost falls, mem_clk cycle
};

// Source of one output line
struct LineSource {
  bool black = false;
  bool late = false;
  bool substituted = false;
  uint8_t seq = 0;      // src_seq of the header
  int buffer = -1;      // frame buffer read, -1 for black
  int memory_line = -1;
  LineData data;        // camera line held at that memory line
  bool operator==(const LineSource& other) const;
};

// Everything the port sends for one segment, with the legal alternatives
struct SegmentPrediction {
  bool ready = false;
  int channel = 0;
  int line = 0;
  uint16_t out_frame = 0;
  uint8_t frame_flags = 0;  // {HOLD, DROP, REPEAT, LOST}
  uint32_t latency = 0;
  std::vector<uint32_t> latency_options;
  std::vector<LineSource> sources;  // first entry is the model's own choice
  ProcAmpSettings amp;
};

// One output frame of a channel as the aligner decided it
struct FramePrediction {
  bool ready = false;
  uint16_t out_frame = 0;
  bool valid = false;
  uint8_t seq = 0;
  uint8_t flags = 0;  // {HOLD, DROP, REPEAT, LOST}
  uint32_t latency = 0;
  uint32_t start_now = 0;
  bool claimed = false;
  bool claim_hold = false;
  uint8_t claim_seq = 0;
  bool granted = false;
  int dropped = 0;
  std::vector<uint32_t> latency_options;
};

// A decision whose inputs crossed a clock boundary near a synchronizer edge
struct Ambiguity {
  int id = 0;
  int channel = 0;
  Ps ps = 0;
  std::string kind;
  std::string text;
  std::vector<std::string> options;
  int chosen = 0;
  bool open = true;
  bool followed = false;
};

struct Verdict {
  bool legal = true;
  bool followed = false;
  std::string text;
};

struct Counters {
  uint64_t frames_in = 0;
  uint64_t lines_in = 0;
  uint64_t dropped_lines = 0;
  uint64_t repeated_lines = 0;
  uint64_t substituted_lines = 0;
  uint64_t dropped_frames = 0;
  uint64_t repeated_frames = 0;
  uint64_t code_errors = 0;
  uint64_t code_corrections = 0;
  uint64_t crc_errors = 0;
  uint64_t short_frames = 0;
  uint64_t long_frames = 0;
  uint64_t losses = 0;
  uint64_t frames_written = 0;
  uint64_t partial_frames = 0;
  int queue_peak = 0;
  uint64_t queue_overruns = 0;
  uint64_t late_lines = 0;
};

class ChannelSim;

// Model of every channel of the device sharing one output raster and one memory clock
struct LoggedInput;

class Model {
 public:
  explicit Model(const ModelConfig& config, int channels = 8);
  ~Model();
  Model(const Model&) = delete;
  Model& operator=(const Model&) = delete;

  const ModelConfig& config() const { return config_; }
  int channels() const { return static_cast<int>(sims_.size()); }

  // Domain resets at the cycle in which the synchronized reset changes
  void mem_reset(Ps ps, bool asserted);
  void out_reset(Ps ps, bool asserted);

  // Camera inputs of channel ch
  void camera_token(int ch, const CameraToken& token);
  // Clock stopped after its last edge, or returned at its first edge. toggle_ps is a
  // heartbeat toggle edge near the event when the testbench knows it, else -1.
  void camera_clock(int ch, Ps ps, bool running, Ps toggle_ps = -1);
  // Every camera token and clock event of the channel before ps has been given. advance() then
  // keeps the channel before ps, which a caller that sends whole camera lines must tell it.
  void camera_known(int ch, Ps ps);
  void mem_settings(int ch, Ps ps, const MemSettings& settings);

  // Output raster and settings
  void raster(const RasterLine& line);
  void out_settings(int ch, uint32_t from_now, const OutSettings& settings);

  // Probed crossing in the RTL: forces the landing of the matching crossing
  void observe(int ch, Probe probe, int64_t cycle);

  // Runs the model up to the latest raster line (or input, before the first raster line)
  // less the horizon, or to ps
  void advance();
  void run_to(Ps ps);

  // Predictions
  FramePrediction frame(int ch, uint16_t out_frame);
  SegmentPrediction segment(int ch, uint16_t out_frame, int line);
  std::vector<uint8_t> segment_bytes(const SegmentPrediction& prediction, int choice = 0) const;

  // Check of a segment received from the port: header and payload. On a mismatch that
  // another outcome of an open ambiguity explains, the model takes that outcome.
  Verdict check_segment(int ch, const uint8_t* bytes, size_t size);

  // Reports of the RTL's choice at a listed ambiguity
  Verdict report_choice(int id, int option);

  const std::vector<Ambiguity>& ambiguities() const { return ambiguities_; }
  std::vector<std::string> take_messages();
  Counters counters(int ch) const;
  bool lost(int ch) const;
  int mismatches() const { return mismatches_; }

  // Access for the testbench adapter
  ChannelSim& sim(int ch) { return *sims_[ch]; }

 private:
  struct Impl;
  void run_channels(const std::vector<Ps>& targets);
  void collect(int ch);
  void message(const std::string& text, bool mismatch);
  void accept(int ch, const LoggedInput& input);
  bool replay(int ch, uint16_t out_frame, bool take_writer);

  ModelConfig config_;
  std::vector<std::unique_ptr<ChannelSim>> sims_;
  std::unique_ptr<Impl> impl_;
  std::vector<Ambiguity> ambiguities_;
  std::vector<std::string> messages_;
  int mismatches_ = 0;
  Ps latest_ps_ = 0;
  Ps latest_raster_ps_ = -1;
  std::vector<Ps> camera_known_;
};

// Bit-exact proc amp on one pixel pair {Cb, Y0}, {Cr, Y1}
void proc_amp_pair(const ProcAmpSettings& amp, uint16_t first_in, uint16_t second_in, uint16_t& first_out,
                   uint16_t& second_out);

// Header bytes of a segment
std::array<uint8_t, 12> header_bytes(int channel, int line, uint16_t out_frame, uint8_t src_seq, uint8_t flags6,
                                     uint32_t latency);

// Aligner arithmetic of aligner_math.svh
uint16_t line_period_out(uint16_t period);
uint32_t safe_phase(uint16_t period_out, int guard, int active_lines, int out_line_clocks);
bool seq_newer(uint8_t seq, uint8_t reference);

}  // namespace tbc_ref

#endif
