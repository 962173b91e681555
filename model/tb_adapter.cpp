// Adapter from the testbench's per-frame model interface to the channel simulator
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cmath>
#include <map>
#include <memory>

#include "camera_synth.h"
#include "channel.h"
#include "model_interface.h"

namespace {

using tbc_ref::ChannelSim;
using tbc_ref::Ps;

// Delays of the testbench around its control calls: it reports a soft reset before the SPI
// write that sets it (the word's last bit is sampled 5.65 us later) and every other change
// after the write has finished (300 ns after the last bit).
constexpr Ps SPI_WRITE_PS = 5650000;
constexpr Ps SPI_AFTER_PS = 300000;

class TbChannel : public tbc_model::ChannelModel {
 public:
  TbChannel(int channel, const tbc_model::Config& config);

  void camera_frame_start(const tbc_model::CameraFrameStart& event) override;
  void camera_line(const tbc_model::CameraLine& event) override;
  void camera_frame_end(const tbc_model::CameraFrameEnd& event) override;
  void camera_clock(const tbc_model::ClockEvent& event) override;
  void camera_code(const tbc_model::CameraCode& event) override;
  void control(const tbc_model::ControlEvent& event) override;
  void memory_reset(const tbc_model::DomainReset& event) override;
  void output_reset(const tbc_model::DomainReset& event) override;
  tbc_model::Prediction output_decide(const tbc_model::Decide& event) override;
  tbc_model::Prediction output_go(const tbc_model::Go& event) override;
  void follow(uint16_t out_frame, int outcome_index) override;

 private:
  struct Key {
    bool force = false;
    bool take_writer = false;
    uint16_t out_frame = 0;
    bool valid = false;
    uint8_t seq = 0;
    uint32_t latency = 0;
    uint32_t start_now = 0;
  };

  tbc_ref::CameraSynth::Sink sink(ChannelSim& sim) {
    bool show = trace_;
    int channel = channel_;
    return [&sim, show, channel](const tbc_ref::CameraToken& token) {
      if (show)
        std::printf("model %d token kind %d ps %lld xy %02x count %d\n", channel, token.kind, static_cast<long long>(token.ps),
                    token.xy, token.count);
      sim.push_token(token);
    };
  }
  void push_raster(const tbc_model::Decide& event);
  void trace(const std::vector<std::string>& notes) {
    if (trace_)
      for (const std::string& note : notes)
        std::printf("model %s\n", note.c_str());
  }
  void apply_patch();
  bool forecast(const ChannelSim& base, uint16_t out_frame, Ps until, bool force, bool take_writer,
                std::vector<tbc_model::Outcome>& outcomes, std::vector<Key>& keys, bool& edge, bool& took_writer);
  tbc_model::Prediction predict(uint16_t out_frame);

  int channel_;
  tbc_model::Config tb_;
  tbc_ref::ModelConfig config_;
  std::unique_ptr<ChannelSim> sim_;
  tbc_ref::CameraSynth synth_;
  double out_period_ps_;
  Ps last_decide_ps_ = 0;
  // out_clk follows the genlock loop, so its period is taken from the last two decides
  bool have_decide_ = false;
  Ps previous_decide_time_ = 0;
  uint64_t previous_decide_cycle_ = 0;
  Ps forecast_until_ = 0;
  bool decided_ = false;
  uint16_t decided_frame_ = 0;
  // The raster restarted after an output reset. Its first decide is anchored by the raster lines
  // themselves, because the channel takes the new cycle count only when it reaches the release.
  bool raster_restarted_ = false;
  // Keys of each frame's latest prediction, kept until the checker reports the outcome taken
  std::map<uint16_t, std::vector<Key>> keys_;
  // Frames whose phase decision can go either way, by the start of their decide. The channel
  // stays before that decide until the frame is followed, or for two more frames at most.
  std::map<uint16_t, Ps> unforced_;
  Ps run_limit(Ps decide_ps) const {
    Ps limit = decide_ps - 1;
    for (const auto& entry : unforced_)
      limit = std::min(limit, entry.second - 1);
    return limit;
  }
  bool patch_valid_ = false;
  uint8_t patch_seq_ = 0;
  uint32_t patch_value_ = 0;
  tbc_ref::OutSettings out_settings_;
  tbc_ref::MemSettings mem_settings_;
  // Camera clock edges counted since its start, which gives the heartbeat phase
  bool clock_started_ = false;
  Ps edge_anchor_ps_ = 0;
  int64_t edge_anchor_count_ = 0;
  int64_t edges_at(Ps ps) const {
    return edge_anchor_count_ + std::llround((ps - edge_anchor_ps_) / synth_.cam_period_ps());
  }
  void start_clock(Ps first_edge);
  // Reported times that all fall on whole nanoseconds were truncated; the middle of the
  // nanosecond is the better guess until a finer time is seen
  Ps camera_time(Ps ps) {
    if (ps % 1000 != 0)
      coarse_times_ = false;
    return coarse_times_ ? ps + 500 : ps;
  }
  bool coarse_times_ = true;
  // Output clock: phase of cycle 0 known to lie in [phase_lo_, phase_hi_)
  bool phase_known_ = false;
  double phase_lo_ = 0, phase_hi_ = 0;
  Ps decide_start(const tbc_model::Decide& event);
  // TBC_MODEL_TRACE=<channel> prints the model's inputs and decisions for that channel, and
  // TBC_MODEL_LINES the source of every output line the channel has recorded
  bool trace_ = false;
  bool print_lines_ = std::getenv("TBC_MODEL_LINES") != nullptr;
  int printed_frame_ = -1;
  int printed_line_ = -1;
};

tbc_ref::ModelConfig model_config(const tbc_model::Config& tb) {
  tbc_ref::ModelConfig config;
  tbc_ref::Raster& r = config.raster;
  r.active_words = tb.active_words;
  r.active_lines = tb.active_lines;
  r.first_active_ln = tb.first_active_ln;
  r.out_line_clocks = tb.out_line_clocks;
  r.out_total_lines = tb.out_total_lines;
  r.burst_words = std::max(1, tb.active_words / 5);
  r.hyperram_wait_clocks = tb.active_lines < 720 ? 300 : 15000;
  config.out_period_ps = static_cast<Ps>(std::llround(tb.out_clock_ps));
  // The testbench's memory clock has its rising edges on the 10 ns grid of the oscillator
  config.mem_edge_ps = 0;
  // Camera times are known to about half a nanosecond
  config.mem.token_margin_ps = 600;
  // TBC_MODEL_EVENT_LINE=0 models a channel whose aligner does not receive event_line
  const char* event_line = std::getenv("TBC_MODEL_EVENT_LINE");
  if (event_line)
    config.rules.status_event_line = std::atoi(event_line) != 0;
  config.landing = tbc_ref::Landing::Early;
  return config;
}

TbChannel::TbChannel(int channel, const tbc_model::Config& config)
    : channel_(channel), tb_(config), config_(model_config(config)),
      sim_(new ChannelSim(config_, channel)),
      synth_(channel, config_.raster, config.out_clock_ps),
      // The simulator rounds each half period to a picosecond
      out_period_ps_(2.0 * std::round(config.out_clock_ps / 2.0)) {
  // The memory domain starts in reset, and the testbench reports its release
  sim_->push_mem_reset(0, true);
  out_settings_.guard_lines = config.guard_lines;
  out_settings_.band_lines = config.band_lines;
  sim_->push_out_settings(0, out_settings_);
  mem_settings_.ln_enable = config.ln_enable;
  sim_->push_mem_settings(0, mem_settings_);
  // No camera clock until the camera is heard from
  sim_->push_clock(0, false, -1);
  const char* trace = std::getenv("TBC_MODEL_TRACE");
  trace_ = trace && std::atoi(trace) == channel;
}

// A camera's first event without a clock event before it: the camera was started at the first
// line of that frame (or at the reported line, for a frame joined in the middle), and its heartbeat
// counter, which has no reset, toggles at every 16th rising edge from there
void TbChannel::start_clock(Ps first_edge) {
  clock_started_ = true;
  first_edge = std::max<Ps>(first_edge, 1);
  edge_anchor_ps_ = first_edge;
  edge_anchor_count_ = 1;
  Ps period = static_cast<Ps>(std::llround(synth_.cam_period_ps()));
  sim_->push_clock(first_edge, true, first_edge + 15 * period);
}

void TbChannel::camera_frame_start(const tbc_model::CameraFrameStart& event) {
  if (!clock_started_) {
    double t = synth_.cam_period_ps();
    int clocks = synth_.clocks_per_line();
    double before = (event.first_line == 0 ? (config_.raster.first_active_ln - 1) * clocks : 0) +
                    (clocks - config_.raster.active_words - 1) + 0.5;
    start_clock(camera_time(event.time_ps) - static_cast<Ps>(std::llround(before * t)));
  }
  if (trace_)
    std::printf("model %d frame start %lld frame %u first %d period %.1f\n", channel_, static_cast<long long>(event.time_ps),
                event.frame_index, event.first_line, synth_.line_period_ps());
  synth_.frame_start(camera_time(event.time_ps), event.frame_index, event.first_line, sink(*sim_));
}

void TbChannel::camera_line(const tbc_model::CameraLine& event) {
  synth_.line(camera_time(event.sav_time_ps), camera_time(event.end_time_ps), event.frame_index, event.line,
              event.good, event.line_number, event.crc_match, sink(*sim_));
}

void TbChannel::camera_frame_end(const tbc_model::CameraFrameEnd& event) {
  if (trace_)
    std::printf("model %d frame end %lld frame %u lines %d how %d\n", channel_, static_cast<long long>(event.time_ps),
                event.frame_index, event.lines_sent, event.how);
  synth_.frame_end(camera_time(event.time_ps), event.frame_index, event.lines_sent, event.how, event.crc_match,
                   sink(*sim_));
}

void TbChannel::camera_code(const tbc_model::CameraCode& event) {
  if (trace_)
    std::printf("model %d code %s %02x at %lld\n", channel_, event.eav ? "EAV" : "SAV", event.xy,
                static_cast<long long>(event.time_ps));
  synth_.code(camera_time(event.time_ps), event.eav, event.xy);
}

// The testbench reports a stop after the last falling edge and a return at the first rising edge
void TbChannel::camera_clock(const tbc_model::ClockEvent& event_in) {
  tbc_model::ClockEvent event = event_in;
  event.time_ps = camera_time(event.time_ps);
  ChannelSim& sim = *sim_;
  Ps period = static_cast<Ps>(std::llround(synth_.cam_period_ps()));
  Ps toggle = -1;
  if (!event.running && clock_started_) {
    Ps last_rise = event.time_ps - period / 2;
    int64_t edges = edges_at(last_rise);
    edge_anchor_ps_ = last_rise;
    edge_anchor_count_ = edges;
    toggle = last_rise - (edges % 16) * period;
  } else if (event.running && clock_started_) {
    int64_t edges = edge_anchor_count_ + 1;
    edge_anchor_ps_ = event.time_ps;
    edge_anchor_count_ = edges;
    toggle = event.time_ps + ((16 - edges % 16) % 16) * period;
  } else if (event.running) {
    clock_started_ = true;
    edge_anchor_ps_ = event.time_ps;
    edge_anchor_count_ = 1;
    toggle = event.time_ps + 15 * period;
  }
  synth_.clock(event.time_ps, event.running, sink(sim),
               [&sim, toggle](Ps ps, bool running) { sim.push_clock(ps, running, toggle); });
}

// ENABLE holds the capture as a loss in the memory domain, and the aligner reads it at decide
void TbChannel::control(const tbc_model::ControlEvent& event) {
  Ps effect = event.soft_reset && !mem_settings_.soft_reset ? event.time_ps + SPI_WRITE_PS
                                                           : event.time_ps - SPI_AFTER_PS;
  mem_settings_.soft_reset = event.soft_reset;
  mem_settings_.enable = event.enable;
  mem_settings_.ln_enable = event.ln_enable;
  sim_->push_mem_settings(std::max<Ps>(0, effect), mem_settings_);
  if (event.guard_lines != out_settings_.guard_lines || event.band_lines != out_settings_.band_lines ||
      event.enable != out_settings_.enable) {
    out_settings_.enable = event.enable;
    out_settings_.guard_lines = event.guard_lines;
    out_settings_.band_lines = event.band_lines;
    int64_t index = sim_->out_anchored() ? sim_->out_after(effect) : 0;
    sim_->push_out_settings(sim_->now_of(index), out_settings_);
  }
}

// Memory reset of the shared logic, as the DUT's own reset net shows it. A PLL lock loss
// comes in the same way as a board reset.
void TbChannel::memory_reset(const tbc_model::DomainReset& event) {
  if (trace_)
    std::printf("model %d memory reset %s at %lld\n", channel_, event.asserted ? "asserted" : "released",
                static_cast<long long>(event.time_ps));
  sim_->push_mem_reset(event.time_ps, event.asserted);
}

// The release edge starts the cycle with now = 0. The new raster's first frame starts one cycle
// later, and its lines up to the first decide are given with that decide, because the decide
// reports give only the lines from each decide on.
void TbChannel::output_reset(const tbc_model::DomainReset& event) {
  if (trace_)
    std::printf("model %d output reset %s at %lld\n", channel_, event.asserted ? "asserted" : "released",
                static_cast<long long>(event.time_ps));
  sim_->push_out_reset(event.time_ps, event.asserted);
  phase_known_ = false;
  raster_restarted_ = !event.asserted;
  decided_ = false;
  keys_.clear();
  unforced_.clear();
}

// Output lines from this decide to the next: the blanking lines, then the next frame

// The testbench reports decide at the edge that ends the decide cycle
Ps TbChannel::decide_start(const tbc_model::Decide& event) {
  double period = out_period_ps_;
  double grain = event.time_ps % 1000 == 0 ? 1000.0 : 1.0;
  double edge = static_cast<double>(event.out_cycle + 1) * period;
  double lo = event.time_ps - edge;
  double hi = lo + grain;
  if (phase_known_ && lo < phase_hi_ && hi > phase_lo_) {
    phase_lo_ = std::max(phase_lo_, lo);
    phase_hi_ = std::min(phase_hi_, hi);
  } else {
    phase_lo_ = lo;
    phase_hi_ = hi;
    phase_known_ = true;
  }
  return static_cast<Ps>(std::llround((phase_lo_ + phase_hi_) / 2 + event.out_cycle * period));
}

void TbChannel::push_raster(const tbc_model::Decide& event) {
  const tbc_ref::Raster& r = config_.raster;
  if (have_decide_ && !raster_restarted_ && event.out_cycle > previous_decide_cycle_)
    out_period_ps_ = static_cast<double>(event.time_ps - previous_decide_time_) /
                     static_cast<double>(event.out_cycle - previous_decide_cycle_);
  have_decide_ = true;
  previous_decide_time_ = event.time_ps;
  previous_decide_cycle_ = event.out_cycle;
  Ps decide_ps = decide_start(event);
  last_decide_ps_ = decide_ps;
  if (raster_restarted_) {
    // The lines are placed back from this decide at the nominal period, as the decide
    // anchors are between decides
    for (int v = 0; v < r.active_lines; v++) {
      tbc_ref::RasterLine line;
      uint64_t now = 1 + static_cast<uint64_t>(v) * r.out_line_clocks;
      line.ps = decide_ps - static_cast<Ps>(std::llround(static_cast<double>(event.out_cycle - now) * out_period_ps_));
      line.now = static_cast<uint32_t>(now);
      line.v = v;
      line.frame = static_cast<uint16_t>(event.next_out_frame - 1);
      line.frame_start = v == 0;
      sim_->push_raster(line);
    }
  } else {
    sim_->add_anchor(decide_ps, sim_->index_of_now(static_cast<uint32_t>(event.out_cycle)));
  }
  raster_restarted_ = false;
  if (trace_)
    std::printf("model %d decide now %llu at %lld period %.4f\n", channel_,
                static_cast<unsigned long long>(event.out_cycle), static_cast<long long>(decide_ps), out_period_ps_);
  for (int j = 0; j < r.out_total_lines; j++) {
    int v = (r.active_lines + j) % r.out_total_lines;
    tbc_ref::RasterLine line;
    uint64_t now = event.out_cycle + static_cast<uint64_t>(j) * r.out_line_clocks;
    line.ps = decide_ps + static_cast<Ps>(std::llround(static_cast<double>(j) * r.out_line_clocks * out_period_ps_));
    line.now = static_cast<uint32_t>(now);
    line.v = v;
    line.frame = static_cast<uint16_t>(v >= r.active_lines ? event.next_out_frame - 1 : event.next_out_frame);
    line.frame_start = v == 0;
    line.decide = v == r.active_lines;
    line.go = v == r.out_total_lines - 4;
    sim_->push_raster(line);
  }
}

void TbChannel::apply_patch() {
  if (!patch_valid_)
    return;
  const tbc_ref::StampEntry& stamp = sim_->aligner().stamps[patch_seq_ & 3];
  if (stamp.valid && stamp.seq == patch_seq_) {
    sim_->patch_stamp(patch_seq_, patch_value_, true);
    patch_valid_ = false;
  }
}

// Runs a copy of the channel with the camera forecast to the end of the decided frame and
// turns what it shows into outcomes
bool TbChannel::forecast(const ChannelSim& base, uint16_t out_frame, Ps until, bool force, bool take_writer,
                         std::vector<tbc_model::Outcome>& outcomes, std::vector<Key>& keys, bool& edge,
                         bool& took_writer) {
  const tbc_ref::Raster& r = config_.raster;
  ChannelSim fork(base);
  if (force)
    fork.force_phase(out_frame, take_writer);
  bool show = trace_;
  synth_.extrapolate(until,
                     [&fork, show](const tbc_ref::CameraToken& token) {
                       if (show)
                         std::printf("model forecast token kind %d ps %lld xy %02x count %d\n", token.kind,
                                     static_cast<long long>(token.ps), token.xy, token.count);
                       fork.push_token(token);
                     },
                     [&fork](Ps ps, bool running) { fork.push_clock(ps, running, -1); });
  fork.run_until(until);
  if (trace_)
    for (const std::string& note : fork.take_notes())
      std::printf("model forecast %s\n", note.c_str());
  const tbc_ref::FramePrediction* frame = fork.frame(out_frame);
  if (!frame)
    return false;
  for (const tbc_ref::EdgeCase& entry : fork.take_edge_cases())
    if (entry.code == tbc_ref::EdgeCase::PHASE && entry.out_frame == out_frame && !force) {
      edge = true;
      took_writer = entry.chosen == 0;
    }

  tbc_model::Outcome base_outcome;
  base_outcome.seq = frame->seq;
  base_outcome.hold = frame->flags & 8;
  base_outcome.drop = frame->flags & 4;
  base_outcome.repeat = frame->flags & 2;
  base_outcome.lost = frame->flags & 1;
  base_outcome.line_source.assign(r.active_lines, -1);
  base_outcome.line_substituted.assign(r.active_lines, true);
  for (int v = 0; v < r.active_lines; v++) {
    const tbc_ref::SegmentPrediction* segment = fork.segment(out_frame, v);
    if (!segment || segment->sources.empty())
      continue;
    const tbc_ref::LineSource& source = segment->sources[0];
    base_outcome.line_substituted[v] = source.substituted || source.late;
    base_outcome.line_source[v] = (source.black || source.late) ? -1 : source.data.frame;
  }
  std::vector<uint32_t> latencies = frame->latency_options;
  if (latencies.empty())
    latencies.push_back(frame->latency);
  std::sort(latencies.begin(), latencies.end());
  latencies.erase(std::unique(latencies.begin(), latencies.end()), latencies.end());
  // The earlier arrival gives the larger latency, and the interface lists it first
  std::reverse(latencies.begin(), latencies.end());
  for (uint32_t latency : latencies) {
    tbc_model::Outcome outcome = base_outcome;
    outcome.latency_cycles = latency;
    outcomes.push_back(outcome);
    Key key;
    key.force = force;
    key.take_writer = take_writer;
    key.out_frame = out_frame;
    key.valid = frame->valid;
    key.seq = frame->seq;
    key.latency = latency;
    key.start_now = frame->start_now;
    keys.push_back(key);
  }
  return true;
}

tbc_model::Prediction TbChannel::output_decide(const tbc_model::Decide& event) {
  const tbc_ref::Raster& r = config_.raster;
  push_raster(event);
  synth_.note_time(event.time_ps);
  synth_.fill_blank(event.time_ps, sink(*sim_));

  // The channel runs only as far as the camera is known
  Ps decide_ps = last_decide_ps_;
  for (auto it = unforced_.begin(); it != unforced_.end();)
    it = static_cast<uint16_t>(event.next_out_frame - it->first) > 2 ? unforced_.erase(it) : std::next(it);
  sim_->run_until(std::min(run_limit(decide_ps), synth_.confirmed()));
  apply_patch();
  sim_->take_edge_cases();
  trace(sim_->take_notes());
  if (print_lines_) {
    // Lines of the frames before this decide, as the channel itself recorded them
    for (int back = 2; back >= 1; back--) {
      uint16_t frame = static_cast<uint16_t>(event.next_out_frame - back);
      for (int v = 0; v < r.active_lines; v++) {
        const tbc_ref::SegmentPrediction* segment = sim_->segment(frame, v);
        if (!segment || segment->sources.empty() || printed_frame_ > frame ||
            (printed_frame_ == frame && printed_line_ >= v))
          continue;
        const tbc_ref::LineSource& source = segment->sources[0];
        std::printf("MODELLINE ch %d frame %u line %d seq %u subst %d late %d alternatives %zu\n", channel_, frame, v,
                    source.late ? 0 : source.seq, source.substituted || source.late, source.late,
                    segment->sources.size() - 1);
        printed_frame_ = frame;
        printed_line_ = v;
      }
    }
  }

  forecast_until_ = decide_ps + static_cast<Ps>(std::llround(
                                 (r.out_total_lines - r.active_lines + r.active_lines + 1) * r.out_line_clocks *
                                 out_period_ps_));
  decided_ = true;
  decided_frame_ = event.next_out_frame;
  return predict(event.next_out_frame);
}

// The aligner checks again at go, for a loss since decide and for a rejoin after a hold
// decision. The channel itself stays before decide, so that a phase decision that the RTL
// takes the other way can still be forced, and the forecast starts from there again with
// the camera reports that came in since decide.
tbc_model::Prediction TbChannel::output_go(const tbc_model::Go& event) {
  if (!decided_ || event.next_out_frame != decided_frame_)
    return tbc_model::Prediction{false, false, {}};
  synth_.note_time(event.time_ps);
  synth_.fill_blank(event.time_ps, sink(*sim_));
  sim_->run_until(std::min(run_limit(last_decide_ps_), synth_.confirmed()));
  apply_patch();
  sim_->take_edge_cases();
  trace(sim_->take_notes());
  if (trace_)
    std::printf("model %d go now %llu at %lld\n", channel_, static_cast<unsigned long long>(event.out_cycle),
                static_cast<long long>(event.time_ps));
  // Without a new prediction the checker keeps the one made at decide, and follow() its keys
  std::vector<Key> kept = keys_[event.next_out_frame];
  tbc_model::Prediction prediction = predict(event.next_out_frame);
  if (!prediction.valid)
    keys_[event.next_out_frame] = kept;
  return prediction;
}

tbc_model::Prediction TbChannel::predict(uint16_t out_frame) {
  Ps until = forecast_until_;
  tbc_model::Prediction prediction;
  prediction.valid = false;
  prediction.edge_dependent = false;
  std::vector<Key>& keys = keys_[out_frame];
  keys.clear();
  for (auto it = keys_.begin(); it != keys_.end();)
    it = static_cast<uint16_t>(out_frame - it->first) > 4 ? keys_.erase(it) : std::next(it);
  bool edge = false;
  bool took_writer = false;
  if (!forecast(*sim_, out_frame, until, false, false, prediction.outcomes, keys, edge, took_writer))
    return prediction;
  if (edge) {
    // The other side of the phase decision, whichever way the forecast went
    std::vector<tbc_model::Outcome> more;
    std::vector<Key> more_keys;
    bool unused = false, unused_writer = false;
    if (forecast(*sim_, out_frame, until, true, !took_writer, more, more_keys, unused, unused_writer)) {
      for (size_t i = 0; i < more.size(); i++) {
        prediction.outcomes.push_back(more[i]);
        keys.push_back(more_keys[i]);
      }
    }
  }
  if (edge)
    unforced_[out_frame] = last_decide_ps_;
  else
    unforced_.erase(out_frame);
  prediction.valid = !prediction.outcomes.empty();
  prediction.edge_dependent = prediction.outcomes.size() > 1;
  return prediction;
}

// The checker follows a frame after the next frame's decide, so the channel waits before the
// decide of a frame whose phase decision can go either way, and takes the RTL's side from here
void TbChannel::follow(uint16_t out_frame, int outcome_index) {
  auto found = keys_.find(out_frame);
  if (found == keys_.end() || outcome_index < 0 || outcome_index >= static_cast<int>(found->second.size()))
    return;
  const Key key = found->second[outcome_index];
  keys_.erase(found);
  unforced_.erase(out_frame);
  if (trace_)
    std::printf("model %d follow frame %u outcome %d: seq %u latency %u start %u\n", channel_, key.out_frame,
                outcome_index, key.seq, key.latency, key.start_now);
  if (key.force)
    sim_->force_phase(key.out_frame, key.take_writer);
  if (key.valid && key.latency != 0x7FFFFF) {
    patch_valid_ = true;
    patch_seq_ = key.seq;
    patch_value_ = key.start_now - key.latency;
    apply_patch();
  }
}

}  // namespace

tbc_model::ChannelModel* tbc_create_channel_model(int channel, const tbc_model::Config& config) {
  return new TbChannel(channel, config);
}

void tbc_model_proc_amp(const tbc_model::ProcAmp& amp, const uint8_t* in, uint8_t* out, int bytes) {
  tbc_ref::ProcAmpSettings settings;
  for (int k = 0; k < 9; k++)
    settings.matrix[k] = amp.matrix[k];
  for (int k = 0; k < 3; k++)
    settings.offsets[k] = amp.offsets[k];
  for (int k = 0; k + 3 < bytes; k += 4) {
    uint16_t first = static_cast<uint16_t>(in[k] << 8 | in[k + 1]);
    uint16_t second = static_cast<uint16_t>(in[k + 2] << 8 | in[k + 3]);
    tbc_ref::proc_amp_pair(settings, first, second, first, second);
    out[k] = static_cast<uint8_t>(first >> 8);
    out[k + 1] = static_cast<uint8_t>(first);
    out[k + 2] = static_cast<uint8_t>(second >> 8);
    out[k + 3] = static_cast<uint8_t>(second);
  }
}
