// Channel simulator: every unit of one channel, stepped in its own clock
#ifndef TBC_REF_CHANNEL_H
#define TBC_REF_CHANNEL_H

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "model.h"

namespace tbc_ref {

// The model places out_clk edges on straight lines between decides, and the steered VCXO's edges
// stray from them by a few hundred ps within a frame (176 ps seen in pll_lock). A crossing whose
// sampling edge is placed up to this far before its toggle may therefore already take the new
// level, and its window starts one cycle earlier.
constexpr Ps EDGE_TOLERANCE_PS = 500;

// Buffer table states and descriptor kinds, as in the RTL
enum : uint8_t { STATE_FREE = 0, STATE_WRITING = 1, STATE_COMPLETE = 2, STATE_PARTIAL = 3 };
enum : uint8_t { KIND_LINE = 0, KIND_OPEN = 1, KIND_CLOSE = 2, KIND_END = 3 };

// A crossing whose landing cycle lies in [lo, hi] of the destination clock
struct Window {
  int64_t lo = 0;
  int64_t hi = 0;
};

// Camera core outputs of one cycle
// A channel enters and leaves the memory reset one cycle after the logic the channels share
constexpr int64_t CHANNEL_RESET_DELAY = 1;

struct CorePulses {
  bool line_start = false;
  uint16_t line_number = 0;
  bool line_number_known = false;
  bool frame_start = false;
  // Line number counted from the first complete line after a release without line numbers
  bool provisional = false;
  bool line_end = false;
  bool line_complete = false;
  bool frame_end = false;
  // Lines counted in the frame that ends, valid with frame_end
  uint16_t frame_lines = 0;
  LineData data;
  // The token behind this line start reached the capture FIFO so close after a mem_clk edge that
  // the RTL may have taken it one cycle earlier
  bool early_possible = false;
};

struct CoreState {
  bool holding = true;
  bool lost = true;
  bool holding_last = true;
  bool expect_sav = true;
  bool active_line = false;
  uint16_t word_count = 0;
  uint16_t sample_count = 0;
  uint8_t eav_position = 0;
  bool line_v = true;
  bool last_v = true;
  bool v_known = false;
  bool in_frame = false;
  bool frame_seen_start = false;
  bool frame_pending = false;
  // Lines after a release into active video are numbered provisionally when line numbers are
  // not used, from the first complete line on
  bool provisional = false;
  // The provisional frame ends at the code after the EAV of its first line with V = 1
  bool finish_deferred = false;
  // Line-number word of index 0 after active lines of the open frame, then its CRC matched
  bool restart_number = false;
  bool restart_armed = false;
  uint16_t counted_index = 0x7FF;
  bool count_known = false;
  uint16_t lines_in_frame = 0;
  bool crc_armed = false;
  uint8_t sav_distance = 2;
  uint16_t line_period = 0;
  // Missing-line declaration: period_count of the RTL is (cycle - missing_ref)
  bool missing_armed = false;
  bool period_known = false;
  int64_t missing_ref = 0;
  bool missing_end = false;
  uint16_t line_number_reg = 0;
  // A line whose SAV ended an open line starts one cycle later
  bool start_deferred = false;
  bool deferred_known = false;
  // An SAV of active video was decoded in this cycle
  bool active_sav = false;
  LineData line_data;
  CorePulses out;  // visible in the next cycle
  bool pulses_pending = false;
  // counters
  uint64_t frames = 0, lines = 0, code_errors = 0, code_corrections = 0, crc_errors = 0;
  uint64_t short_frames = 0, long_frames = 0, losses = 0;
};

struct Descriptor {
  uint8_t kind = KIND_LINE;
  uint8_t slot = 0;
  uint16_t first_line = 0;
  uint16_t last_line = 0;
  bool repeated = false;
  bool release_valid = false;
  uint8_t release_slot = 0;
  bool provisional = false;
  // The open frame is provisional and is freed before this open
  bool cut = false;
  LineData data;
};

struct QueueState {
  std::array<bool, 4> slot_busy{{false, false, false, false}};
  std::array<LineData, 4> slot_data;
  bool filling = false;
  uint8_t filling_slot = 0;
  bool in_frame = false;
  bool frame_has_lines = false;
  bool previous_valid = false;
  uint8_t previous_slot = 0;
  uint16_t last_handed = 0;
  bool seen_valid = false;
  uint16_t last_seen = 0;
  bool frame_opened = false;
  // A provisionally numbered frame closed in the last cycle and is announced now
  bool provisional_closed = false;
  // Place of a provisional frame, carried by its close descriptor, and the last line seen ended
  // complete
  uint16_t tail_offset = 0;
  bool tail_complete = false;
  bool open_early_possible = false;
  bool open_provisional = false;
  uint8_t frame_seq = 0;
  bool announced_complete_valid = false;
  uint8_t announced_complete_seq = 0;
  uint16_t event_line = 0;
  bool frame_ended = false;
  bool close_due = false;
  bool pending = false;
  Descriptor pending_entry;
  std::deque<Descriptor> fifo;
  uint64_t dropped_lines = 0;
  uint64_t overruns = 0;
  int peak = 0;
};

struct WriterState {
  enum Step : uint8_t { IDLE, CLOSE_SETUP, CLOSE, OPEN, LINE_SETUP, BURST_REQUEST, BURST_WAIT, LINE_WRITTEN };
  Step step = IDLE;
  bool open_after_close = false;
  bool close_partial = false;
  uint8_t slot = 0;
  uint16_t line = 0;
  uint16_t last_line = 0;
  uint8_t seq = 0;
  bool provisional = false;
  bool repeated = false;
  int burst = 0;
  LineData data;
  uint64_t repeated_lines = 0;
};

// Buffer table fields the read engine and the claim service look at
struct TableView {
  std::array<uint8_t, 3> state{{0, 0, 0}};
  std::array<uint8_t, 3> seq{{0, 0, 0}};
  std::array<uint16_t, 3> first_line{{0, 0, 0}};
  std::array<uint16_t, 3> last_line{{0, 0, 0}};
  std::array<uint16_t, 3> lines_written{{0, 0, 0}};
  // Memory line of line n is n - line_offset; a provisionally numbered frame is stored from
  // memory line 0 and gets its offset when it closes
  std::array<uint16_t, 3> line_offset{{0, 0, 0}};
  std::array<bool, 3> provisional{{false, false, false}};
  std::array<uint8_t, 3> order{{2, 1, 0}};
  std::array<bool, 3> stale{{false, false, false}};
  bool writing_valid = false;
  uint8_t writing_buffer = 0;
  bool claimed_valid = false;
  uint8_t claimed_buffer = 0;
  // The claim was a granted hold claim
  bool claim_hold = false;
  // A granted hold claim moved to a provisionally numbered frame at its close
  bool claim_followed = false;
  bool newest_valid = false;
  uint8_t newest_buffer = 0;
};

struct TableState {
  TableView view;
  bool pick_found = false;
  uint8_t pick_candidate = 0;
  bool table_quiet = false;
  bool operation_done = false;
  bool table_settled = false;
  // grant visible in the next cycle
  bool grant_send = false;
  bool grant_granted = false;
  uint8_t grant_seq = 0;
  bool grant_complete = false;
  // A provisionally numbered frame was closed as complete, visible in the next cycle
  bool closed_provisional = false;
  std::array<std::vector<LineData>, 3> memory;
  uint64_t frames_written = 0;
  uint64_t partial_frames = 0;
};

struct ReaderState {
  enum Step : uint8_t { IDLE, SAMPLE, COMPARE, DECIDE, ADDRESS, BURST_REQUEST, BURST_WAIT, BLACK_LINE, FINISH };
  Step step = IDLE;
  bool active = false;
  bool go_pending = false;
  bool epoch_pending = false;
  bool epoch = false;
  uint16_t line = 0;
  int settle = 0;
  int burst = 0;
  int64_t black_done = 0;
  // sampled table fields
  bool frame_valid = false;
  uint8_t frame_buffer = 0;
  uint8_t frame_state = 0;
  uint16_t frame_first = 0;
  uint16_t frame_last = 0;
  bool frame_has_lines = false;
  bool second_pass = false;
  bool other_valid = false;
  uint8_t other_buffer = 0;
  TableView sampled;  // table as sampled, for the edge check
  int64_t sample_cycle = 0;
  // decision
  bool source_valid = false;
  uint8_t source_buffer = 0;
  uint16_t source_line = 0;
  bool substituted = false;
  bool black = false;
  uint8_t tag_seq = 0;
  LineData data;
  std::vector<LineSource> alternatives;
  uint64_t substituted_lines = 0;
};

struct SchedulerState {
  enum Phase : uint8_t { IDLE, COMMAND, BURST };
  Phase phase = IDLE;
  bool last_was_write = false;
  bool cmd_write = false;
};

struct PhyState {
  bool busy = false;
  bool write = false;
  int64_t done_cycle = 0;
};

// Writer status as the frame store builds it
struct Status {
  uint8_t seq = 0;
  uint16_t line_period = 0;
  bool lost = false;
  uint8_t complete_seq = 0;
  bool complete_valid = false;
  uint16_t event_line = 0;
  // what the model does not know exactly
  uint16_t period_lo = 0;
  uint16_t period_hi = 0;
  int ordinal = 0;
  bool early_possible = false;
};

struct StatusSource {
  bool lost_now = false;
  bool lost_before = false;
  // Statuses wait while a provisional frame closed by the queue is not yet complete in the
  // table; due is a status that waits
  bool held = false;
  bool due = false;
  bool send = false;
  Status fields;
  bool waiting = false;
  Status pending;
  int64_t busy_until = 0;  // mem cycle from which the bundle is free again
  int sent = 0;
};

// A transfer in flight to the output domain
struct OutArrival {
  int64_t cycle = 0;
  Window window;
  int kind = 0;  // 0 status, 1 grant, 2 output queue write pointer, 3 power-up level
  bool level = false;
  Status status;
  uint8_t pointer = 0;
  bool granted = false;
  uint8_t seq = 0;
  bool complete = false;
  int ordinal = 0;
};

// A transfer in flight to the memory domain
struct MemArrival {
  int64_t cycle = 0;
  Window window;
  int kind = 0;  // 0 claim, 1 go, 2 read pointer
  uint8_t seq = 0;
  bool hold = false;
  bool epoch = false;
  uint8_t pointer = 0;
  int ordinal = 0;
};

struct StampEntry {
  uint8_t seq = 0;
  bool valid = false;
  uint32_t time = 0;
  uint32_t lo = 0;
  uint32_t hi = 0;
  bool settled = false;
  // Virtual start of line 0, never held back, for the latency
  uint32_t virtual_time = 0;
  uint32_t virtual_lo = 0;
  uint32_t virtual_hi = 0;
  int ordinal = -1;
};

struct AlignerState {
  enum State : uint8_t { IDLE, SCALE, EXCESS, LINES, GUARD, BAND, CHOOSE, CLAIM, GRANT, ACCOUNT, LATENCY, CLIP };
  State state = IDLE;
  // Status pipeline: taken in, scaled, applied
  bool status_scaled = false;
  bool status_apply = false;
  Status incoming;
  uint16_t incoming_period_scaled = 0;
  uint32_t incoming_time = 0;
  uint32_t incoming_lo = 0;
  uint32_t incoming_hi = 0;
  // Arrived in the first 16 cycles after the channel's own output-reset release
  bool incoming_unstamped = false;
  uint32_t event_offset = 0;
  uint32_t stamp_headroom = 0;
  uint32_t previous_stamp = 0;
  uint8_t age_slot = 0;
  bool rejoin_since_decide = false;
  bool hold_armed = false;
  bool rerun = false;
  uint16_t line_period_scaled = 0;
  bool have_status = false;
  uint8_t writer_seq = 0;
  uint16_t line_period = 0;
  uint16_t period_lo = 0, period_hi = 0;
  bool period_settled = true;
  bool lost = false;
  uint8_t complete_seq = 0;
  bool complete_valid = false;
  bool lost_since_decide = false;
  bool resync = false;
  std::array<StampEntry, 4> stamps;
  int last_status_ordinal = -1;

  uint8_t decide_seq = 0;
  uint32_t decide_time = 0;
  uint16_t decide_period = 0;
  bool decide_lost = false;
  bool decide_lost_after_go = false;
  uint8_t decide_complete_seq = 0;
  bool decide_complete_valid = false;
  bool decide_have_status = false;
  bool decide_resync = false;
  bool decide_writer_known = false;
  bool decide_complete_known = false;
  bool decide_enable = true;
  int decide_guard = 10;
  int decide_band = 16;
  uint32_t next_start = 0;
  uint32_t phase = 0;
  uint16_t period_out = 0;
  uint32_t accumulator = 0;
  uint32_t multiplicand = 0;
  uint32_t multiplier = 0;
  bool phase_safe = false;
  bool phase_banded = false;
  uint32_t latency_cycles = 0;

  bool granted = false;
  uint8_t granted_seq = 0;
  bool granted_complete = false;

  uint8_t cur_seq = 0;
  bool cur_valid = false;
  uint8_t next_seq = 0;
  bool next_valid = false;
  uint32_t next_time = 0;
  bool next_time_known = false;
  bool next_hold = false;
  bool next_lost = false;
  bool next_repeat = false;
  uint8_t next_drop = 0;
  uint32_t next_latency = 0x7FFFFF;
  int next_stamp_slot = -1;

  bool go_pending = false;
  bool recheck_armed = false;
  // The hold claim of the loss check at go, which arms no re-run
  bool recheck_claim = false;
  bool claim_send = false;
  bool claim_hold = false;
  uint8_t claim_seq = 0;
  bool go_send = false;
  int64_t claim_free = 0;  // out cycle from which the claim bundle is free
  int claims_sent = 0;
  int gos_sent = 0;

  uint8_t shown_seq = 0;
  bool shown_valid = false;
  uint8_t frame_flags = 0;
  // The frame shown now was flagged HOLD
  bool cur_held = false;
  uint32_t latency = 0x7FFFFF;
  int latency_stamp_slot = -1;
  uint64_t dropped_frames = 0;
  uint64_t repeated_frames = 0;

  // frame being decided, for the prediction
  FramePrediction pending;
};

// Output line queue of one channel
struct OutQueueSlot {
  uint16_t frame = 0;
  uint16_t line = 0;
  bool epoch = false;
  bool substituted = false;
  uint8_t seq = 0;
  LineSource source;
  std::vector<LineSource> alternatives;
};

struct OutQueueState {
  uint8_t write_pointer = 0;
  uint8_t read_pointer = 0;
  uint8_t read_pointer_mem = 0;   // read pointer as the memory side sees it
  uint8_t write_pointer_out = 0;  // write pointer as the output side sees it
  std::array<OutQueueSlot, 4> slots;
  bool serving = false;
  bool late_pending = false;
  uint16_t wanted = 0;
  bool wanted_valid = false;
  // Toggle level of the last go sent, which is never reset, and whether lines of that go are
  // taken: not after an output reset, nor from a memory reset to its power-up, until the next go
  bool go_level = false;
  bool epoch_valid = false;
  bool powerup_out = false;
  uint64_t late_lines = 0;
  uint64_t discarded = 0;
};

// Camera clock and heartbeat as the model tracks them
struct CameraClock {
  bool running = true;
  Ps period_ps = 13468;
  Ps stop_ps = -1;
  Ps toggle_ps = -1;  // a known heartbeat toggle, or -1
  bool toggle_known = false;
};

struct PendingInput {
  Ps ps;
  uint64_t order;
  int kind;  // 0 token, 1 clock, 2 mem settings, 3 raster, 4 mem reset, 5 out reset
  CameraToken token;
  bool running = false;
  Ps toggle_ps = -1;
  MemSettings mem;
  RasterLine raster;
  bool asserted = false;
};

// Edge-dependent decision found by the simulator
struct EdgeCase {
  enum Code { PHASE, READ };
  Code code = PHASE;
  uint16_t out_frame = 0;
  int line = -1;
  Ps ps = 0;
  std::string kind;
  std::string text;
  std::vector<std::string> options;
  int chosen = 0;
};

class ChannelSim {
 public:
  ChannelSim(const ModelConfig& config, int index);

  // Inputs, in time order within the horizon
  void push_token(const CameraToken& token);
  void push_clock(Ps ps, bool running, Ps toggle_ps);
  void push_mem_settings(Ps ps, const MemSettings& settings);
  void push_raster(const RasterLine& line);
  void push_out_settings(uint32_t from_now, const OutSettings& settings);
  void push_mem_reset(Ps ps, bool asserted);
  void push_out_reset(Ps ps, bool asserted);
  void force_landing(Probe probe, int64_t cycle);

  void run_until(Ps ps);
  Ps time() const { return time_ps_; }

  // Predictions
  const FramePrediction* frame(uint16_t out_frame) const;
  const SegmentPrediction* segment(uint16_t out_frame, int line) const;
  const FramePrediction& deciding() const { return aligner_.pending; }
  Counters counters() const;
  bool lost() const { return core_.lost; }

  const AlignerState& aligner() const { return aligner_; }
  AlignerState& aligner() { return aligner_; }
  void patch_stamp(uint8_t seq, uint32_t value, bool settle);
  // The RTL reported this latency for the current output frame
  bool follow_latency(uint16_t out_frame, uint32_t latency);
  // Takes the other side of an edge-dependent phase decision for that output frame
  void force_phase(uint16_t out_frame, bool take_writer) { forced_phase_[out_frame] = take_writer; }

  std::vector<EdgeCase> take_edge_cases();
  std::vector<std::string> take_notes();

  // Clock conversions
  Ps mem_ps(int64_t cycle) const;
  int64_t mem_after(Ps ps) const;
  Ps out_ps(int64_t index) const;
  int64_t out_after(Ps ps) const;
  uint32_t now_of(int64_t index) const { return static_cast<uint32_t>(index - now_base_); }
  int64_t index_of_now(uint32_t now) const;
  bool out_anchored() const { return !anchors_.empty(); }
  void add_anchor(Ps ps, int64_t index);

  int index() const { return index_; }

 private:
  // Scheduling
  int64_t next_mem_event() const;
  void take_input(const PendingInput& input);
  void push_input(PendingInput& input);
  void wake_mem(int64_t cycle) { if (cycle < mem_wake_) mem_wake_ = cycle; }
  void wake_out(int64_t cycle) { if (cycle < out_wake_) out_wake_ = cycle; }
  int64_t choose(Window window, Probe probe, int ordinal);

  // Memory domain
  void mem_step(int64_t cycle);
  void apply_levels(int64_t cycle);
  void send_powerup_level(int64_t cycle, bool level);
  void core_token(int64_t cycle, const CameraToken& token);
  void core_holding(int64_t cycle);
  void schedule_token(const CameraToken& token);
  void camera_stop(Ps ps, Ps toggle_ps);
  void camera_start(Ps ps, Ps toggle_ps);
  void plan_release(int64_t cycle, bool after_stop);
  bool soft_reset_input() const;
  void set_holding(int64_t cycle);
  void mem_reset_enter(int64_t cycle);
  bool table_step(int64_t cycle, bool claim_valid, const MemArrival& claim, bool reader_deciding,
                  bool reader_source_valid, uint8_t reader_source_buffer, bool operation_valid, uint8_t operation,
                  uint8_t operation_seq, uint16_t operation_line, bool& operation_done, bool& pick);
  bool take_from(const TableView& view, uint8_t buffer, uint16_t line, int& memory_line) const;
  LineSource decide_source(const TableView& view, uint16_t line, bool frame_valid, uint8_t frame_buffer,
                           bool other_valid, uint8_t other_buffer) const;
  void note_table_change(int64_t cycle, const TableView& before);
  void send_status(int64_t cycle);
  void send_grant(int64_t cycle);

  // Output domain
  void out_step(int64_t index);
  void out_reset_enter();
  void aligner_step(int64_t index, uint32_t now, bool frame_start, bool decide, bool go, bool status_valid,
                    const OutArrival* status, bool grant_valid, const OutArrival* grant);
  void queue_request(int64_t index, uint16_t out_frame, int v);
  void queue_release(int64_t index);
  OutSettings out_settings_at(uint32_t now) const;
  void decide_alternatives(int64_t index);

 public:
  static std::string describe_source(const LineSource& source);

 private:
  ModelConfig config_;
  int index_;
  int words_;
  int lines_;
  int bursts_per_line_;
  std::mt19937_64 random_;

  // Time
  Ps time_ps_ = 0;
  int64_t mem_wake_ = 0;
  int64_t out_wake_ = NEVER;
  int64_t mem_cycle_ = -1;   // last mem cycle evaluated
  int64_t out_index_ = -1;   // last out cycle evaluated
  std::vector<std::pair<Ps, int64_t>> anchors_;
  int64_t now_base_ = 0;
  bool out_in_reset_ = false;
  // Output reset of the shared logic, from the asserting cycle to the release cycle (now = 0)
  int64_t out_reset_from_ = NEVER;
  int64_t out_reset_until_ = NEVER;
  bool mem_in_reset_ = false;
  int64_t powerup_cycle_ = 0;

  // Inputs
  std::vector<PendingInput> inputs_;
  size_t input_next_ = 0;
  bool inputs_unsorted_ = false;
  uint64_t input_order_ = 0;
  std::vector<CameraToken> tokens_;
  std::multimap<int64_t, size_t> mem_tokens_;
  std::multimap<int64_t, MemArrival> mem_arrivals_;
  std::multimap<int64_t, OutArrival> out_arrivals_;
  std::map<int64_t, int> mem_level_events_;  // cycle -> 1 loss, 2 release, 3 lost clear
  std::map<uint32_t, OutSettings> out_settings_;
  std::vector<std::pair<Ps, MemSettings>> mem_settings_;
  MemSettings mem_now_;
  std::map<int64_t, RasterLine> raster_;  // by out index
  std::map<std::pair<int, int>, std::deque<int64_t>> observed_;
  std::map<int, int> ordinals_;

  // Units
  CameraClock camera_;
  CoreState core_;
  QueueState queue_;
  WriterState writer_;
  TableState table_;
  ReaderState reader_;
  SchedulerState scheduler_;
  PhyState phy_;
  StatusSource status_;
  bool powerup_done_ = false;
  int64_t powerup_seen_cycle_ = 0;
  bool stopped_ = false;
  int64_t pending_release_ = NEVER;
  int64_t return_clear_cycle_ = -1;
  Ps capture_open_ps_ = -NEVER;
  int loss_ordinal_ = 0;
  int release_ordinal_ = 0;
  CorePulses core_visible_;
  // Register stage between the camera core and the frame store
  CorePulses core_staged_;
  uint16_t period_before_core_ = 0;
  int64_t core_step_ = -2;
  bool q_frame_opened_ = false;
  bool q_opened_provisional_ = false;
  bool q_provisional_closed_ = false;
  uint8_t queue_seq_visible_ = 0;
  uint8_t complete_seq_visible_ = 0;
  bool complete_valid_visible_ = false;
  uint16_t event_line_visible_ = 0;
  bool write_line_pending_ = false;
  OutQueueSlot pending_line_;
  bool substitute_valid_ = false;
  uint8_t substitute_buffer_ = 0;
  int64_t substitute_cycle_ = -2;
  bool substitute_seen_valid_ = false;
  uint8_t substitute_seen_buffer_ = 0;
  int64_t aligner_claim_free_ = 0;
  int grants_sent_ = 0;
  std::vector<uint32_t> latency_options_current_;
  std::vector<uint32_t> latency_options_next_;
  std::map<uint16_t, bool> forced_phase_;
  AlignerState aligner_;
  OutQueueState out_queue_;

  // Edge check of the read engine against the writer
  std::deque<std::pair<int64_t, TableView>> table_history_;
  struct RecentRead {
    int64_t cycle;
    uint16_t out_frame;
    uint16_t line;
    TableView view;
    bool frame_valid;
    uint8_t frame_buffer;
    bool other_valid;
    uint8_t other_buffer;
    LineSource chosen;
  };
  std::deque<RecentRead> recent_reads_;
  uint16_t reading_frame_ = 0;
  std::map<std::pair<uint16_t, uint16_t>, std::vector<LineSource>> read_alternatives_;

  // Output
  uint16_t current_frame_number_ = 0;
  int current_v_ = -1;
  int64_t current_line_index_ = 0;
  std::map<uint16_t, FramePrediction> frames_;
  std::map<std::pair<uint16_t, int>, SegmentPrediction> segments_;
  ProcAmpSettings amp_frame_;
  std::vector<EdgeCase> edge_cases_;
  std::vector<std::string> notes_;
};

}  // namespace tbc_ref

#endif
