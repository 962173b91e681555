// Command-line driver: runs a scenario file through the model and prints its predictions
#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "genlock.h"
#include "model.h"
#include "scenario.h"

using namespace tbc_ref;

namespace {

struct Scenario {
  ModelConfig config;
  int channels = 1;
  Ps out_start_ps = 0;
  double out_period_ps = 1.0e6 / 74.25;
  int frames = 4;
  std::vector<CameraPlan> cameras;
  std::vector<bool> camera_used;
  struct Setting {
    int channel;
    uint32_t from_now;
    OutSettings settings;
  };
  std::vector<Setting> out_settings;
  struct MemSetting {
    int channel;
    Ps ps;
    MemSettings settings;
  };
  std::vector<MemSetting> mem_settings;
  std::vector<std::pair<Ps, bool>> mem_resets;
  bool print_notes = false;
  bool print_bytes = true;

  // Genlock scenario: reference pulses against an output raster on a DAC-steered VCXO
  bool genlock = false;
  GenlockConfig genlock_config;
  double vcxo_ppm = 0;          // VCXO offset at mid-scale
  double pull_ppm = 50;         // pull over half the DAC range
  double reference_ppm = 0;     // reference offset against nominal
  Ps reference_start_ps = 0;    // time of the first reference frame pulse
  std::vector<std::pair<Ps, Ps>> reference_gaps;  // no pulses in [from, to)
  std::vector<Ps> reference_runts;                // extra pulses
};

[[noreturn]] void fail(const std::string& file, int line, const std::string& text) {
  std::fprintf(stderr, "%s:%d: %s\n", file.c_str(), line, text.c_str());
  std::exit(2);
}

Scenario parse(const std::string& path) {
  std::ifstream in(path);
  if (!in)
    fail(path, 0, "cannot open");
  Scenario s;
  s.config.raster = Raster::ci();
  s.cameras.resize(8);
  s.camera_used.assign(8, false);
  std::string text;
  int number = 0;
  std::vector<OutSettings> current(8);
  std::vector<MemSettings> mem_current(8);
  while (std::getline(in, text)) {
    number++;
    size_t hash = text.find('#');
    if (hash != std::string::npos)
      text.erase(hash);
    std::istringstream words(text);
    std::string command;
    if (!(words >> command))
      continue;
    auto need_channel = [&](int c) {
      if (c < 0 || c >= 8)
        fail(path, number, "channel out of range");
      return c;
    };
    auto number_of = [&](const std::string& word) -> int64_t {
      char* end = nullptr;
      long long value = std::strtoll(word.c_str(), &end, 0);
      if (word.empty() || *end != 0)
        fail(path, number, "not a number: " + word);
      return value;
    };
    auto next_number = [&]() -> int64_t {
      std::string word;
      if (!(words >> word))
        fail(path, number, "missing value after " + command);
      return number_of(word);
    };
    if (command == "raster") {
      std::string which;
      words >> which;
      if (which == "ci")
        s.config.raster = Raster::ci();
      else if (which == "full")
        s.config.raster = Raster::full();
      else
        fail(path, number, "raster is ci or full");
    } else if (command == "channels") {
      s.channels = static_cast<int>(next_number());
      if (s.channels < 1 || s.channels > 8)
        fail(path, number, "channels is 1 to 8");
    } else if (command == "mem_period") {
      s.config.mem_period_ps = next_number();
    } else if (command == "mem_edge") {
      std::string word;
      words >> word;
      s.config.mem_edge_ps = word == "unknown" ? -1 : number_of(word);
    } else if (command == "out_period") {
      std::string word;
      words >> word;
      s.out_period_ps = std::atof(word.c_str());
      if (s.out_period_ps <= 0)
        fail(path, number, "out_period must be positive");
      s.config.out_period_ps = static_cast<Ps>(s.out_period_ps + 0.5);
    } else if (command == "out_start") {
      s.out_start_ps = next_number();
    } else if (command == "landing") {
      std::string word;
      words >> word;
      if (word == "early")
        s.config.landing = Landing::Early;
      else if (word == "late")
        s.config.landing = Landing::Late;
      else if (word == "random") {
        s.config.landing = Landing::Random;
        std::string seed;
        if (words >> seed)
          s.config.random_seed = static_cast<uint64_t>(number_of(seed));
      } else
        fail(path, number, "landing is early, late or random");
    } else if (command == "slack") {
      s.config.mem.slack = static_cast<int>(next_number());
    } else if (command == "burst") {
      s.config.mem.write_overhead = static_cast<int>(next_number());
      s.config.mem.read_overhead = static_cast<int>(next_number());
    } else if (command == "rule") {
      std::string name;
      words >> name;
      int64_t value = next_number();
      if (name == "status_event_line")
        s.config.rules.status_event_line = value != 0;
      else
        fail(path, number, "unknown rule " + name);
    } else if (command == "mem_reset") {
      Ps from = next_number();
      Ps to = next_number();
      s.mem_resets.push_back({from, true});
      s.mem_resets.push_back({to, false});
    } else if (command == "camera") {
      int c = need_channel(static_cast<int>(next_number()));
      CameraPlan& plan = s.cameras[c];
      s.camera_used[c] = true;
      std::string key;
      while (words >> key) {
        if (key == "line_clocks")
          plan.line_clocks = static_cast<int>(next_number());
        else if (key == "ppm") {
          std::string word;
          words >> word;
          plan.ppm = std::atof(word.c_str());
        } else if (key == "start")
          plan.start_ps = next_number();
        else if (key == "line")
          plan.start_line = static_cast<int>(next_number());
        else if (key == "ln")
          plan.send_ln = next_number() != 0;
        else if (key == "jitter")
          plan.jitter_ps = static_cast<int>(next_number());
        else if (key == "resume")
          plan.resume_line = static_cast<int>(next_number());
        else
          fail(path, number, "unknown camera key " + key);
      }
    } else if (command == "short" || command == "frame") {
      int c = need_channel(static_cast<int>(next_number()));
      int64_t frame = next_number();
      s.cameras[c].frame_lines[frame] = static_cast<int>(next_number());
    } else if (command == "restart") {
      int c = need_channel(static_cast<int>(next_number()));
      int64_t frame = next_number();
      s.cameras[c].restart_after[frame] = static_cast<int>(next_number());
    } else if (command == "code") {
      int c = need_channel(static_cast<int>(next_number()));
      int64_t frame = next_number();
      int line = static_cast<int>(next_number());
      std::string which;
      words >> which;
      if (which != "sav" && which != "eav")
        fail(path, number, "code is sav or eav");
      s.cameras[c].code_masks[{frame, line, which == "eav" ? 1 : 0}] = static_cast<int>(next_number());
    } else if (command == "stop") {
      int c = need_channel(static_cast<int>(next_number()));
      Ps stop = next_number();
      Ps back = next_number();
      s.cameras[c].stops.push_back({stop, back});
    } else if (command == "soft_reset") {
      int c = need_channel(static_cast<int>(next_number()));
      Ps from = next_number();
      Ps to = next_number();
      MemSettings on = mem_current[c];
      on.soft_reset = true;
      MemSettings off = mem_current[c];
      s.mem_settings.push_back({c, from, on});
      s.mem_settings.push_back({c, to, off});
    } else if (command == "ln") {
      int c = need_channel(static_cast<int>(next_number()));
      Ps at = next_number();
      mem_current[c].ln_enable = next_number() != 0;
      s.mem_settings.push_back({c, at, mem_current[c]});
    } else if (command == "settings") {
      int c = need_channel(static_cast<int>(next_number()));
      uint32_t from = static_cast<uint32_t>(next_number());
      std::string key;
      while (words >> key) {
        if (key == "guard")
          current[c].guard_lines = static_cast<int>(next_number());
        else if (key == "band")
          current[c].band_lines = static_cast<int>(next_number());
        else if (key == "enable") {
          current[c].enable = next_number() != 0;
          // The memory domain sees ENABLE at the same time, as a hold of the capture
          mem_current[c].enable = current[c].enable;
          Ps at = s.out_start_ps + static_cast<Ps>(from * s.out_period_ps);
          s.mem_settings.push_back({c, at, mem_current[c]});
        } else
          fail(path, number, "unknown settings key " + key);
      }
      s.out_settings.push_back({c, from, current[c]});
    } else if (command == "amp") {
      int c = need_channel(static_cast<int>(next_number()));
      uint32_t from = static_cast<uint32_t>(next_number());
      for (int k = 0; k < 9; k++)
        current[c].amp.matrix[k] = static_cast<int16_t>(next_number());
      for (int k = 0; k < 3; k++)
        current[c].amp.offsets[k] = static_cast<int16_t>(next_number());
      s.out_settings.push_back({c, from, current[c]});
    } else if (command == "genlock") {
      s.genlock = true;
      std::string key;
      while (words >> key) {
        int64_t value = next_number();
        if (key == "kp")
          s.genlock_config.kp = static_cast<int>(value);
        else if (key == "p_shift")
          s.genlock_config.p_shift = static_cast<int>(value);
        else if (key == "ki")
          s.genlock_config.ki = static_cast<int>(value);
        else if (key == "i_shift")
          s.genlock_config.i_shift = static_cast<int>(value);
        else if (key == "window")
          s.genlock_config.window = static_cast<int>(value);
        else if (key == "jam")
          s.genlock_config.jam_enable = value != 0;
        else
          fail(path, number, "unknown genlock key " + key);
      }
    } else if (command == "vcxo") {
      std::string key, word;
      while (words >> key >> word) {
        if (key == "ppm")
          s.vcxo_ppm = std::atof(word.c_str());
        else if (key == "pull")
          s.pull_ppm = std::atof(word.c_str());
        else
          fail(path, number, "vcxo takes ppm and pull");
      }
    } else if (command == "reference") {
      std::string key;
      while (words >> key) {
        if (key == "ppm") {
          std::string word;
          words >> word;
          s.reference_ppm = std::atof(word.c_str());
        } else if (key == "start") {
          s.reference_start_ps = next_number();
        } else if (key == "gap") {
          Ps from = next_number();
          s.reference_gaps.push_back({from, next_number()});
        } else if (key == "runt") {
          s.reference_runts.push_back(next_number());
        } else {
          fail(path, number, "unknown reference key " + key);
        }
      }
    } else if (command == "run") {
      s.frames = static_cast<int>(next_number());
    } else if (command == "print") {
      std::string what;
      while (words >> what) {
        if (what == "notes") {
          s.print_notes = true;
          s.config.trace = true;
        }
        else if (what == "nobytes")
          s.print_bytes = false;
        else
          fail(path, number, "print takes notes or nobytes");
      }
    } else {
      fail(path, number, "unknown command " + command);
    }
  }
  for (int c = 0; c < s.channels; c++)
    if (!s.camera_used[c])
      s.cameras[c].line_clocks = s.config.raster.out_line_clocks;
  for (auto& camera : s.cameras)
    if (camera.line_clocks <= s.config.raster.active_words + 8)
      fail(path, 0, "line_clocks too short for the active words");
  return s;
}

uint32_t crc32_update(uint32_t crc, const std::vector<uint8_t>& bytes) {
  for (uint8_t byte : bytes) {
    crc ^= byte;
    for (int k = 0; k < 8; k++)
      crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return crc;
}

std::string flag_letters(uint8_t flags) {
  std::string text = "----";
  if (flags & 8) text[0] = 'H';
  if (flags & 4) text[1] = 'D';
  if (flags & 2) text[2] = 'R';
  if (flags & 1) text[3] = 'L';
  return text;
}

// One line's source as a short word; runs of lines with the same word are merged
std::string source_word(const LineSource& source, int line, bool alternatives) {
  char text[64];
  if (source.late)
    return "late";
  if (source.black)
    std::snprintf(text, sizeof text, "black");
  else if (source.memory_line != line)
    std::snprintf(text, sizeof text, "seq %u%s at %+d", source.seq, source.substituted ? " subst" : "",
                  source.memory_line - line);
  else
    std::snprintf(text, sizeof text, "seq %u%s", source.seq, source.substituted ? " subst" : "");
  std::string word = text;
  if (alternatives)
    word += " (or other)";
  return word;
}

void print_frame(Model& model, const Scenario& s, int ch, uint16_t out_frame) {
  FramePrediction frame = model.frame(ch, out_frame);
  const Raster& r = s.config.raster;
  std::printf("frame %u ch %d: ", out_frame, ch);
  if (!frame.ready) {
    std::printf("no prediction\n");
    return;
  }
  if (frame.valid)
    std::printf("seq %u", frame.seq);
  else
    std::printf("seq none");
  std::printf(" flags %s latency %u", flag_letters(frame.flags).c_str(), frame.latency);
  if (frame.dropped)
    std::printf(" dropped %d", frame.dropped);
  if (frame.claimed)
    std::printf(" claim %s%u %s", frame.claim_hold ? "hold " : "seq ", frame.claim_seq,
                frame.granted ? "granted" : "refused");

  // Line sources as runs
  std::string run_word;
  int run_start = 0;
  uint32_t crc = 0xFFFFFFFFu;
  std::vector<std::string> runs;
  bool complete = true;
  for (int v = 0; v <= r.active_lines; v++) {
    std::string word;
    if (v < r.active_lines) {
      SegmentPrediction segment = model.segment(ch, out_frame, v);
      if (!segment.ready) {
        complete = false;
        word = "?";
      } else {
        word = source_word(segment.sources[0], v, segment.sources.size() > 1);
        if (segment.latency_options.size() > 1 && v == 0)
          std::printf(" (latency %zu options)", segment.latency_options.size());
        crc = crc32_update(crc, model.segment_bytes(segment));
      }
    }
    if (v == r.active_lines || word != run_word) {
      if (v > 0) {
        char range[32];
        if (v - 1 == run_start)
          std::snprintf(range, sizeof range, "%d", run_start);
        else
          std::snprintf(range, sizeof range, "%d-%d", run_start, v - 1);
        runs.push_back(std::string(range) + " " + run_word);
      }
      run_word = word;
      run_start = v;
    }
  }
  std::printf("\n  lines");
  for (size_t i = 0; i < runs.size(); i++)
    std::printf("%s %s", i ? "," : "", runs[i].c_str());
  std::printf("\n");
  if (s.print_bytes && complete)
    std::printf("  bytes %08x\n", ~crc);
}

}  // namespace

// The output raster runs on the VCXO, whose frequency follows the last DAC code; the reference
// gives a line pulse every line and a frame pulse with every first line
int run_genlock(const Scenario& s, const char* name) {
  const Raster& r = s.config.raster;
  GenlockConfig config = s.genlock_config;
  config.out_line_clocks = r.out_line_clocks;
  config.out_total_lines = r.out_total_lines;
  GenlockModel genlock(config);
  const double nominal_ps = 1.0e6 / 74.25;
  const double line_ps = r.out_line_clocks * nominal_ps / (1.0 + s.reference_ppm * 1.0e-6);
  std::printf("genlock scenario %s: %d output frames\n", name, s.frames);

  // Output clock edge times, stepped cycle by cycle in blocks between reference pulses
  double out_ps = 0;
  uint64_t now = 0;
  int64_t reference_line = 0;
  std::vector<Ps> runts = s.reference_runts;
  std::sort(runts.begin(), runts.end());
  size_t runt_next = 0;
  GenlockState last_state = genlock.state();
  int last_frame_printed = -1;
  // Raster position is (now - raster_origin) within the frame; a jam moves the origin
  const uint64_t frame_clocks = static_cast<uint64_t>(r.out_line_clocks) * r.out_total_lines;
  uint64_t raster_origin = 0;
  for (;;) {
    Ps reference_ps = s.reference_start_ps + static_cast<Ps>(std::llround(reference_line * line_ps));
    Ps pulse_ps = reference_ps;
    bool runt = false;
    if (runt_next < runts.size() && runts[runt_next] < reference_ps) {
      pulse_ps = runts[runt_next++];
      runt = true;
    }
    bool missing = false;
    for (const auto& gap : s.reference_gaps)
      missing |= !runt && pulse_ps >= gap.first && pulse_ps < gap.second;
    // Advance the output clock to the pulse, with the VCXO at the current code
    double period = nominal_ps / (1.0 + (s.vcxo_ppm + (genlock.code() - 0x8000) / 32768.0 * s.pull_ppm) * 1.0e-6);
    uint64_t cycles = pulse_ps > out_ps ? static_cast<uint64_t>((pulse_ps - out_ps) / period) + 1 : 0;
    out_ps += cycles * period;
    now += cycles;
    // Two synchronizer stages and the edge detect
    uint64_t detect = now + 2;
    int frame = static_cast<int>(detect / (static_cast<uint64_t>(r.out_line_clocks) * r.out_total_lines));
    if (frame >= s.frames)
      break;
    genlock.tick(static_cast<uint32_t>(detect));
    if (!missing) {
      uint64_t in_frame = (detect - raster_origin) % frame_clocks;
      int v = static_cast<int>(in_frame / r.out_line_clocks);
      int h = static_cast<int>(in_frame % r.out_line_clocks);
      bool frame_pulse = !runt && reference_line % r.out_total_lines == 0;
      genlock.pulse(static_cast<uint32_t>(detect), v, h, frame_pulse);
    }
    if (!runt)
      reference_line++;
    // The output timing holds the raster until the reference frame position: the next
    // frame start falls on it, which for the loop is a new raster origin
    if (genlock.jam_pending()) {
      raster_origin = detect;
      genlock.jam_done();
    }
    for (const GenlockEvent& event : genlock.take_events()) {
      if (event.kind == GenlockEvent::STATE)
        std::printf("  now %u: state %d, code 0x%04x\n", event.now, static_cast<int>(event.state), event.code);
      else if (event.kind == GenlockEvent::REJECT)
        std::printf("  now %u: pulse rejected (%s), code 0x%04x held\n", event.now, event.text.c_str(), event.code);
      else if (event.kind == GenlockEvent::JAM)
        std::printf("  now %u: jam requested, error %d\n", event.now, event.error);
    }
    if (frame != last_frame_printed && (frame % 10 == 0 || genlock.state() != last_state)) {
      std::printf("frame %d: state %d code 0x%04x error %d integrator %lld rejected %u\n", frame,
                  static_cast<int>(genlock.state()), genlock.code(), genlock.last_error(),
                  static_cast<long long>(genlock.integrator()), genlock.rejected());
      last_frame_printed = frame;
      last_state = genlock.state();
    }
  }
  std::printf("final: state %d code 0x%04x error %d integrator %lld rejected %u\n", static_cast<int>(genlock.state()),
              genlock.code(), genlock.last_error(), static_cast<long long>(genlock.integrator()), genlock.rejected());
  return 0;
}

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: %s scenario-file\n", argv[0]);
    return 2;
  }
  Scenario s = parse(argv[1]);
  std::string name = argv[1];
  if (name.find_last_of('/') != std::string::npos)
    name = name.substr(name.find_last_of('/') + 1);
  if (s.genlock)
    return run_genlock(s, name.c_str());
  Model model(s.config, s.channels);
  const Raster& r = s.config.raster;

  for (const auto& reset : s.mem_resets)
    model.mem_reset(reset.first, reset.second);
  for (const auto& setting : s.out_settings)
    if (setting.channel < s.channels)
      model.out_settings(setting.channel, setting.from_now, setting.settings);

  std::vector<std::unique_ptr<CameraGenerator>> cameras;
  for (int c = 0; c < s.channels; c++)
    cameras.emplace_back(new CameraGenerator(c, r, s.cameras[c], s.config.random_seed));
  RasterGenerator raster(r, s.out_start_ps, s.out_period_ps);
  size_t mem_setting_next = 0;
  std::vector<Scenario::MemSetting> mem_settings = s.mem_settings;
  std::stable_sort(mem_settings.begin(), mem_settings.end(),
                   [](const Scenario::MemSetting& a, const Scenario::MemSetting& b) { return a.ps < b.ps; });

  std::printf("scenario %s: %d channel%s, %s raster, %d output frames\n", name.c_str(), s.channels,
              s.channels > 1 ? "s" : "", r.active_lines == 720 ? "full" : "reduced", s.frames);
  int printed_frames = 0;
  while (printed_frames < s.frames) {
    Ps until = raster.next_time();
    while (mem_setting_next < mem_settings.size() && mem_settings[mem_setting_next].ps < until) {
      const auto& m = mem_settings[mem_setting_next++];
      if (m.channel < s.channels)
        model.mem_settings(m.channel, m.ps, m.settings);
    }
    for (int c = 0; c < s.channels; c++) {
      cameras[c]->run(until, [&](const CameraToken& token) { model.camera_token(c, token); },
                      [&](Ps ps, bool running) { model.camera_clock(c, ps, running); });
      // The generator sends whole lines, so the line it holds back bounds the channel
      model.camera_known(c, cameras[c]->next_time());
    }
    RasterLine line = raster.next();
    model.raster(line);
    model.advance();
    if (s.print_notes)
      for (const std::string& note : model.take_messages())
        std::printf("  note: %s\n", note.c_str());
    // A frame is printed once the next one has started
    if (line.v == 1 && line.frame > 0) {
      for (int c = 0; c < s.channels; c++)
        print_frame(model, s, c, static_cast<uint16_t>(line.frame - 1));
      printed_frames++;
    }
  }

  std::printf("edge-dependent cases: %zu\n", model.ambiguities().size());
  for (const Ambiguity& a : model.ambiguities()) {
    std::printf("case %d ch %d %s: %s; options", a.id, a.channel, a.kind.c_str(), a.text.c_str());
    for (size_t i = 0; i < a.options.size(); i++)
      std::printf("%s %s", i ? " |" : "", a.options[i].c_str());
    std::printf("; model takes %d\n", a.chosen);
  }
  for (int c = 0; c < s.channels; c++) {
    Counters n = model.counters(c);
    std::printf("counters ch %d: frames_in %" PRIu64 " lines_in %" PRIu64 " dropped_lines %" PRIu64
                " repeated_lines %" PRIu64 " substituted_lines %" PRIu64 " dropped_frames %" PRIu64
                " repeated_frames %" PRIu64 " code_errors %" PRIu64 " code_corrections %" PRIu64
                " crc_errors %" PRIu64 " short_frames %" PRIu64 " long_frames %" PRIu64 " losses %" PRIu64
                " queue_peak %d overruns %" PRIu64 " late_lines %" PRIu64 " frames_written %" PRIu64
                " partial_frames %" PRIu64 "\n",
                c, n.frames_in, n.lines_in, n.dropped_lines, n.repeated_lines, n.substituted_lines,
                n.dropped_frames, n.repeated_frames, n.code_errors, n.code_corrections, n.crc_errors,
                n.short_frames, n.long_frames, n.losses, n.queue_peak, n.queue_overruns, n.late_lines,
                n.frames_written, n.partial_frames);
  }
  int mismatches = model.mismatches();
  for (const std::string& text : model.take_messages())
    if (text.rfind("MISMATCH", 0) == 0)
      std::printf("%s\n", text.c_str());
  return mismatches ? 1 : 0;
}
