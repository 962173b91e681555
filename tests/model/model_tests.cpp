// Unit tests of the reference model against hand-worked figures of the specification
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <algorithm>
#include <functional>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include <sys/wait.h>

#include "camera_synth.h"
#include "genlock.h"
#include "model.h"
#include "model_interface.h"

using namespace tbc_ref;

namespace {

std::string driver_path;
std::string work_dir;
int passed = 0;
int failed = 0;
std::vector<std::string> missed;

// Result of one test: each check adds a line to `misses` when it fails
struct Result {
  std::vector<std::string> misses;

  template <typename A, typename B>
  void equal(const std::string& what, A actual, B expected) {
    if (static_cast<long long>(actual) != static_cast<long long>(expected)) {
      std::ostringstream text;
      text << what << ": expected " << static_cast<long long>(expected) << ", got "
           << static_cast<long long>(actual);
      misses.push_back(text.str());
    }
  }

  void within(const std::string& what, long long actual, long long low, long long high) {
    if (actual < low || actual > high) {
      std::ostringstream text;
      text << what << ": expected " << low << " to " << high << ", got " << actual;
      misses.push_back(text.str());
    }
  }

  void truth(const std::string& what, bool condition) {
    if (!condition)
      misses.push_back(what);
  }
};

void run_test(const std::string& name, const std::function<void(Result&)>& body) {
  Result result;
  body(result);
  if (result.misses.empty()) {
    ++passed;
    std::printf("%s pass\n", name.c_str());
    return;
  }
  ++failed;
  missed.push_back(name);
  std::printf("%s FAIL\n", name.c_str());
  for (const auto& miss : result.misses)
    std::printf("    %s\n", miss.c_str());
}

// Scenario driver output
struct FrameLine {
  bool valid = false;
  int seq = -1;
  std::string flags;
  long long latency = -1;
  int dropped = 0;
  std::string lines;  // the driver's runs of line sources, such as "0-14 seq 4, 15-23 seq 6 at -15"
};

struct DriverRun {
  int status = -1;
  std::map<int, FrameLine> frames;  // channel 0
  std::map<std::string, long long> counters;
  std::map<int, std::map<int, FrameLine>> channel_frames;
  std::map<int, std::map<std::string, long long>> channel_counters;
  std::string text;
};

DriverRun run_driver(const std::string& name, const std::string& scenario) {
  DriverRun run;
  std::string path = work_dir + "/" + name + ".scn";
  {
    std::ofstream file(path);
    file << scenario;
  }
  std::string command = driver_path + " " + path + " 2>&1";
  FILE* pipe = popen(command.c_str(), "r");
  if (!pipe)
    return run;
  char buffer[4096];
  while (std::fgets(buffer, sizeof buffer, pipe))
    run.text += buffer;
  int code = pclose(pipe);
  run.status = WIFEXITED(code) ? WEXITSTATUS(code) : -1;

  std::istringstream lines(run.text);
  std::string line;
  FrameLine* last_frame = nullptr;
  while (std::getline(lines, line)) {
    if (line.rfind("  lines ", 0) == 0 && last_frame) {
      last_frame->lines = line.substr(8);
      continue;
    }
    std::istringstream words(line);
    std::string word;
    words >> word;
    if (word == "frame") {
      int index = -1;
      std::string ch;
      int channel = -1;
      words >> index >> ch >> channel;
      FrameLine frame;
      std::string key;
      // The channel is printed as "0:", so the colon is left over as a word of its own
      words >> key;
      while (words >> key) {
        if (key == "seq") {
          std::string value;
          words >> value;
          if (value != "none") {
            frame.valid = true;
            frame.seq = std::atoi(value.c_str());
          }
        } else if (key == "flags") {
          words >> frame.flags;
        } else if (key == "latency" && frame.latency < 0) {
          words >> frame.latency;
        } else if (key == "dropped") {
          words >> frame.dropped;
        } else if (key == "claim") {
          break;
        }
      }
      run.channel_frames[channel][index] = frame;
      last_frame = &run.channel_frames[channel][index];
      if (channel == 0)
        run.frames[index] = frame;
    } else if (word == "counters") {
      std::string ch, channel;
      words >> ch >> channel;
      int number = std::atoi(channel.c_str());
      std::string key;
      long long value;
      while (words >> key >> value)
        run.channel_counters[number][key] = value;
      if (number == 0)
        run.counters = run.channel_counters[0];
    }
  }
  run.frames = run.channel_frames[0];
  return run;
}

bool ran(Result& result, const DriverRun& run, int frames) {
  result.equal("driver exit status", run.status, 0);
  result.truth("driver printed frames 0 to " + std::to_string(frames - 1),
               static_cast<int>(run.frames.size()) == frames);
  result.truth("driver printed the counters line", !run.counters.empty());
  return run.status == 0 && static_cast<int>(run.frames.size()) == frames;
}

bool has_flag(const FrameLine& frame, char flag) {
  return frame.flags.find(flag) != std::string::npos;
}

const char* kSteadyCi =
    "raster ci\n"
    "channels 1\n"
    "camera 0 line_clocks 300 start 0 line 1\n"
    "print nobytes\n";

// Camera at the output rate, first SAV of line 4 at cam_clk 3 x 300 + 220, so the stamp is
// about 1120 cycles after the output frame start and phase(W) = 9000 - 1120 - pipeline
constexpr long long kCiPhaseLow = 7830;
constexpr long long kCiPhaseHigh = 7880;

uint16_t word(int chroma, int luma) { return static_cast<uint16_t>((chroma << 8) | luma); }

void feed_pulses(GenlockModel& genlock, uint32_t& now, int& index, int last, int h) {
  for (; index <= last; ++index) {
    genlock.pulse(now, index % 750, h, index % 750 == 0);
    now += 3300;
  }
}

}  // namespace

// Testbench reports of one camera and the output raster on the reduced raster, fed to the
// testbench adapter as the checker would feed them. The camera runs at the output rate, its
// frame start (SAV of line number 4) 15 lines before an output frame start.
struct AdapterRun {
  static constexpr int64_t PERIOD = 13468;
  static constexpr int64_t LINE = 300 * PERIOD;
  static constexpr int64_t RELEASE = 2000000;
  tbc_model::Config config{80, 24, 4, 300, 30, 10, 16, true, static_cast<double>(PERIOD)};
  std::unique_ptr<tbc_model::ChannelModel> model;
  int64_t camera_origin = RELEASE + PERIOD + 12 * LINE - 217 * PERIOD;
  bool line_numbers = true;

  struct Event {
    int64_t ps;
    int order;
    std::function<void()> call;
  };
  std::vector<Event> events;
  std::map<int, tbc_model::Prediction> at_decide, at_go;

  void create() {
    config.ln_enable = line_numbers;
    model.reset(tbc_create_channel_model(0, config));
  }
  static int64_t edge(uint64_t cycle) { return RELEASE + static_cast<int64_t>(cycle + 1) * PERIOD; }
  int64_t eav(int64_t frame, int number, int64_t shift = 0) const {
    return camera_origin + shift + frame * 30 * LINE + (number - 1) * LINE;
  }
  void add(int64_t ps, std::function<void()> call, int order = 1) { events.push_back({ps, order, std::move(call)}); }

  // Camera frame with line numbers from..to (4..27 for a whole frame), ended at the EAV of the
  // line after it, moved by shift from the rhythm
  void frame(int64_t index, int from = 4, int64_t shift = 0, int to = 27) {
    int64_t start = eav(index, from, shift) + 218 * PERIOD;
    add(start, [this, index, from, start] { model->camera_frame_start({start, static_cast<uint32_t>(index), from - 4}); });
    for (int number = from; number <= to; number++) {
      int64_t sav = eav(index, number, shift) + 218 * PERIOD;
      int64_t end = eav(index, number + 1, shift);
      int ln = line_numbers ? number : -1;
      add(end, [this, index, number, sav, end, ln] {
        model->camera_line({sav, end, static_cast<uint32_t>(index), number - 4, true, ln, true});
      });
    }
    int64_t end = eav(index, to + 1, shift);
    add(end, [this, index, from, to, end] {
      model->camera_frame_end({end, static_cast<uint32_t>(index), to + 1 - from, 0, true});
    }, 2);
  }
  void clock(int64_t ps, bool running) { add(ps, [this, ps, running] { model->camera_clock({ps, running}); }, 0); }

  // Output frames 1 to frames: decide at now 7201 + 9000 (k - 1), go 600 cycles later
  void raster(int frames) {
    add(1000000, [this] { model->memory_reset({1000000, false}); }, 0);
    add(RELEASE, [this] { model->output_reset({RELEASE, false}); }, 0);
    for (int k = 1; k <= frames; k++) {
      uint64_t decide = 7201 + 9000 * static_cast<uint64_t>(k - 1);
      add(edge(decide), [this, k, decide] {
        at_decide[k] = model->output_decide({edge(decide), decide, static_cast<uint16_t>(k)});
      });
      add(edge(decide + 600), [this, k, decide] {
        at_go[k] = model->output_go({edge(decide + 600), decide + 600, static_cast<uint16_t>(k)});
      });
      if (k > 1)
        add(edge(decide + 1800), [this, k] { model->follow(static_cast<uint16_t>(k - 1), 0); }, 3);
    }
  }
  void run() {
    std::stable_sort(events.begin(), events.end(),
                     [](const Event& a, const Event& b) { return a.ps != b.ps ? a.ps < b.ps : a.order < b.order; });
    for (const Event& event : events)
      event.call();
  }
  // The prediction the checker judges the frame by: the one made at go when it is valid
  const tbc_model::Prediction* judged(int k) const {
    auto go = at_go.find(k);
    if (go != at_go.end() && go->second.valid)
      return &go->second;
    auto decide = at_decide.find(k);
    return decide != at_decide.end() && decide->second.valid ? &decide->second : nullptr;
  }
};

int main(int argc, char** argv) {
  bool self_check = false;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--self-check"))
      self_check = true;
    else if (!std::strcmp(argv[i], "--driver") && i + 1 < argc)
      driver_path = argv[++i];
    else if (!std::strcmp(argv[i], "--work") && i + 1 < argc)
      work_dir = argv[++i];
    else {
      std::fprintf(stderr, "usage: model_tests --driver PATH --work DIR [--self-check]\n");
      return 2;
    }
  }
  if (driver_path.empty() || work_dir.empty()) {
    std::fprintf(stderr, "model_tests: --driver and --work are required\n");
    return 2;
  }

  // Line period conversion
  run_test("lo_30fps", [](Result& r) { r.equal("Lo of Lm 4444", line_period_out(4444), 3299); });

  // The self-check runs this test beside a copy of it with the nominal 0.7425 rounded up, and
  // passes only when that copy is the one failure, whatever the other tests would give
  if (self_check) {
    run_test("self_check_planted_miss", [](Result& r) { r.equal("Lo of Lm 4444", line_period_out(4444), 3300); });
    bool only_planted = passed == 1 && failed == 1 && missed[0] == "self_check_planted_miss";
    std::printf("self-check: %s\n", only_planted ? "the planted miss is the only failure" : "unexpected result");
    std::printf("%d passed, %d failed\n", passed, failed);
    return only_planted ? 0 : 1;
  }

  run_test("lo_25fps", [](Result& r) { r.equal("Lo of Lm 5333", line_period_out(5333), 3959); });
  run_test("lo_range", [](Result& r) {
    r.equal("Lo of Lm 5387", line_period_out(5387), 3999);
    r.equal("Lo of Lm 4489", line_period_out(4489), 3333);
    r.equal("Lo of Lm 4400", line_period_out(4400), 3266);
    r.equal("Lo of Lm 65535", line_period_out(65535), 48659);
  });

  // Safe phase with the default guard of 10 lines
  run_test("safe_phase_30fps", [](Result& r) { r.equal("S at Lo 3299", safe_phase(3299, 10, 720, 3300), 33000); });
  run_test("safe_phase_25fps", [](Result& r) { r.equal("S at Lo 3959", safe_phase(3959, 10, 720, 3300), 506821); });
  run_test("safe_phase_24_75fps", [](Result& r) { r.equal("S at Lo 3999", safe_phase(3999, 10, 720, 3300), 535581); });
  run_test("safe_phase_fast_camera", [](Result& r) {
    r.equal("S at Lo 3266", safe_phase(3266, 10, 720, 3300), 33000);
    r.equal("S at Lo 3300", safe_phase(3300, 10, 720, 3300), 33000);
  });
  run_test("seq_newer_wraps", [](Result& r) {
    r.truth("2 newer than 254", seq_newer(2, 254));
    r.truth("254 not newer than 2", !seq_newer(254, 2));
    r.truth("7 not newer than 7", !seq_newer(7, 7));
    r.truth("8 newer than 7", seq_newer(8, 7));
  });

  // Decisions through the scenario driver (reduced raster: 300 x 30, 24 active lines)
  run_test("decide_w_when_phase_above_s", [](Result& r) {
    DriverRun run = run_driver("decide_w", std::string(kSteadyCi) + "settings 0 0 guard 25\nrun 6\n");
    if (!ran(r, run, 6))
      return;
    for (int k = 1; k < 6; ++k) {
      const FrameLine& frame = run.frames[k];
      std::string at = "frame " + std::to_string(k);
      r.equal(at + " seq", frame.seq, k);
      r.truth(at + " flags ---- (got " + frame.flags + ")", frame.flags == "----");
      r.within(at + " latency = phase(W)", frame.latency, kCiPhaseLow, kCiPhaseHigh);
    }
  });

  run_test("decide_repeat_then_c_when_phase_below_s", [](Result& r) {
    // Guard 27 lines from frame 3: S = 8100 is above phase(W), and C = cur
    DriverRun run = run_driver("decide_repeat", std::string(kSteadyCi) + "settings 0 27000 guard 27\nrun 8\n");
    if (!ran(r, run, 8))
      return;
    r.equal("frame 3 seq", run.frames[3].seq, 3);
    r.equal("frame 4 seq (repeat)", run.frames[4].seq, 3);
    r.truth("frame 4 REPEAT (got " + run.frames[4].flags + ")", run.frames[4].flags == "--R-");
    long long phase = run.frames[3].latency;
    r.within("frame 3 latency", phase, kCiPhaseLow, kCiPhaseHigh);
    r.equal("frame 4 latency", run.frames[4].latency, phase + 9000);
    for (int k = 5; k < 8; ++k) {
      std::string at = "frame " + std::to_string(k);
      r.equal(at + " seq (C)", run.frames[k].seq, k - 1);
      r.truth(at + " flags ---- (got " + run.frames[k].flags + ")", run.frames[k].flags == "----");
      r.equal(at + " dropped", run.frames[k].dropped, 0);
      r.equal(at + " latency", run.frames[k].latency, phase + 9000);
    }
    r.equal("dropped_frames", run.counters["dropped_frames"], 0);
    r.equal("repeated_frames", run.counters["repeated_frames"], 1);
  });

  // The soft reset of soft_reset_holds_like_loss with guard 2 (S = 600): frame 4 holds the
  // frame that frame 3 showed, and at the decide of frame 5 W is three ahead of it (the PARTIAL
  // frame and the one-line frame opened at stored line 23 lie between) with a phase of about
  // 7,870 cycles, so rule 2 needs max(600, 1,800) + BAND
  auto skip_scenario = [](int band) {
    return std::string(kSteadyCi) + "settings 0 0 guard 2 band " + std::to_string(band) +
           "\nsoft_reset 0 440000000 452000000\nrun 8\n";
  };
  run_test("decide_skip_takes_w_above_band", [&](Result& r) {
    // 1800 + 10 x 300 = 4800 <= phase(W)
    DriverRun run = run_driver("decide_skip_w", skip_scenario(10));
    if (!ran(r, run, 8))
      return;
    int held = run.frames[3].seq;
    r.equal("frame 4 seq (hold)", run.frames[4].seq, held);
    r.truth("frame 4 H-RL (got " + run.frames[4].flags + ")", run.frames[4].flags == "H-RL");
    r.equal("frame 5 seq (W)", run.frames[5].seq, held + 3);
    r.truth("frame 5 DROP (got " + run.frames[5].flags + ")", run.frames[5].flags == "-D--");
    r.equal("frame 5 dropped", run.frames[5].dropped, 2);
    r.within("frame 5 latency", run.frames[5].latency, kCiPhaseLow, kCiPhaseHigh);
    r.equal("frame 6 seq", run.frames[6].seq, held + 4);
  });
  run_test("decide_skip_takes_c_below_blanking_band", [&](Result& r) {
    // 1800 + 21 x 300 = 8100 > phase(W), while S + BAND = 6900 alone would pass. C, the
    // one-line frame, starts with the frame that the loss cut, one camera frame before W, and
    // the camera then stays one frame behind.
    DriverRun run = run_driver("decide_skip_c", skip_scenario(21));
    if (!ran(r, run, 8))
      return;
    int held = run.frames[3].seq;
    r.equal("frame 5 seq (C)", run.frames[5].seq, held + 2);
    r.truth("frame 5 DROP (got " + run.frames[5].flags + ")", run.frames[5].flags == "-D--");
    r.equal("frame 5 dropped", run.frames[5].dropped, 1);
    r.within("frame 5 latency", run.frames[5].latency, kCiPhaseLow + 9000 - 50, kCiPhaseHigh + 9000);
    r.equal("frame 6 seq", run.frames[6].seq, held + 3);
    r.truth("frame 6 flags ---- (got " + run.frames[6].flags + ")", run.frames[6].flags == "----");
    r.within("frame 6 latency", run.frames[6].latency, kCiPhaseLow + 9000, kCiPhaseHigh + 9000);
    r.equal("dropped_frames", run.counters["dropped_frames"], 1);
  });

  // Soft reset from 440 us to 470 us, released at 483.8 us in the vertical blanking, so no frame
  // opens in mid-frame. At the decide of frame 5, W is two ahead of the held frame with a phase
  // of about 7,870 cycles, below max(3,000, 1,800) + 21 x 300 = 9,300, and C is the held frame
  // itself: rule 4 repeats it and keeps HOLD, without LOST. At frame 6 C = W of frame 5 has a
  // known start time and is claimed, which clears HOLD.
  run_test("decide_repeat_keeps_hold", [](Result& r) {
    DriverRun run = run_driver("repeat_keeps_hold", std::string(kSteadyCi) +
                                                        "settings 0 0 band 21\nsoft_reset 0 440000000 470000000\nrun 8\n");
    if (!ran(r, run, 8))
      return;
    int held = run.frames[3].seq;
    r.truth("frame 4 H-RL (got " + run.frames[4].flags + ")", run.frames[4].flags == "H-RL");
    r.equal("frame 5 seq", run.frames[5].seq, held);
    r.truth("frame 5 H-R- (got " + run.frames[5].flags + ")", run.frames[5].flags == "H-R-");
    r.equal("frame 5 latency", run.frames[5].latency, run.frames[4].latency + 9000);
    r.equal("frame 6 seq", run.frames[6].seq, held + 2);
    r.truth("frame 6 -D-- (got " + run.frames[6].flags + ")", run.frames[6].flags == "-D--");
    r.equal("frame 6 dropped", run.frames[6].dropped, 1);
    r.equal("losses", run.counters["losses"], 1);
  });

  // Latency saturation at full size: ENABLE = 0 from frame 2 holds the capture as a loss and
  // the aligner repeats without a claim. The repeated frame ages by 2,475,000 cycles per output
  // frame, so from about 2,390,470 it reaches 4,865,470 and 7,340,470 and then passes
  // 2^23 - 1 at the third repeat, from which on the repeat is flagged HOLD
  run_test("latency_saturates", [](Result& r) {
    DriverRun run = run_driver("latency_saturates",
                               "raster full\nchannels 1\ncamera 0 line_clocks 3300 start 0 line 1\n"
                               "settings 0 2475000 enable 0\nprint nobytes\nrun 7\n");
    if (!ran(r, run, 7))
      return;
    long long first = run.frames[1].latency;
    // Line 26 SAV at 25 x 3300 + 2020 = 84,520 cycles, plus the stamp pipeline
    r.within("frame 1 latency", first, 2475000 - 84520 - 100, 2475000 - 84520);
    r.equal("frame 2 latency", run.frames[2].latency, first + 2475000);
    r.equal("frame 3 latency", run.frames[3].latency, first + 2 * 2475000);
    for (int k = 4; k < 7; ++k)
      r.equal("frame " + std::to_string(k) + " latency (saturated)", run.frames[k].latency, 8388607);
    for (int k = 2; k < 4; ++k)
      r.truth("frame " + std::to_string(k) + " --RL (got " + run.frames[k].flags + ")", run.frames[k].flags == "--RL");
    for (int k = 4; k < 7; ++k)
      r.truth("frame " + std::to_string(k) + " H-RL (got " + run.frames[k].flags + ")", run.frames[k].flags == "H-RL");
    r.equal("frame 6 seq", run.frames[6].seq, 1);
    r.equal("losses (ENABLE = 0)", run.counters["losses"], 1);
  });

  // Proc amp
  run_test("procamp_identity", [](Result& r) {
    ProcAmpSettings amp;
    uint16_t first = 0, second = 0;
    proc_amp_pair(amp, word(0x80, 0x10), word(0x80, 0x10), first, second);
    r.equal("black first", first, 0x8010);
    r.equal("black second", second, 0x8010);
    proc_amp_pair(amp, word(0x5A, 0xC3), word(0xA7, 0x3C), first, second);
    r.equal("pass first", first, 0x5AC3);
    r.equal("pass second", second, 0xA73C);
    proc_amp_pair(amp, word(0x00, 0xFF), word(0xFF, 0x00), first, second);
    r.equal("clip first", first, 0x01FE);
    r.equal("clip second", second, 0xFE01);
  });
  run_test("procamp_saturation_example", [](Result& r) {
    ProcAmpSettings amp;
    amp.matrix[4] = 0x500;
    amp.matrix[8] = 0x500;
    uint16_t first = 0, second = 0;
    proc_amp_pair(amp, word(0xC0, 0x10), word(0x80, 0x10), first, second);
    r.equal("Cb 0xC0 at 1.25", first, 0xD010);
    r.equal("Cr 0x80 at 1.25", second, 0x8010);
  });
  run_test("procamp_matrix_clip", [](Result& r) {
    // Cb 0x30, Y0 0xF0, Cr 0xD0, Y1 0x08: cb = -80, cr = 80
    // Y0' = (1152 x 240 + 64 x -80 - 128 x 80 + 512 - 16 x 1024) >>> 10 = 239
    // Y1' = (1152 x 8 - 15360 + 512 - 16384) >>> 10 = -22, clipped to 1
    // Cb' = (-64 x 248 + 2 (1280 x -80 + 32 x 80) + 1024 + 133 x 2048) >>> 11 = 28
    // Cr' = (48 x 248 + 2 (-32 x -80 + 1792 x 80) + 1024 + 125 x 2048) >>> 11 = 273, clipped to 254
    ProcAmpSettings amp;
    amp.matrix = {{1152, 64, -128, -64, 1280, 32, 48, -32, 1792}};
    amp.offsets = {{-16, 5, -3}};
    uint16_t first = 0, second = 0;
    proc_amp_pair(amp, word(0x30, 0xF0), word(0xD0, 0x08), first, second);
    r.equal("{Cb', Y0'}", first, 0x1CEF);
    r.equal("{Cr', Y1'}", second, 0xFE01);
  });

  // Segment header
  auto header_check = [](Result& r, const std::array<uint8_t, 12>& actual, const std::array<uint8_t, 12>& expected) {
    for (int k = 0; k < 12; ++k)
      r.equal("header byte " + std::to_string(k), actual[k], expected[k]);
  };
  run_test("header_example", [&](Result& r) {
    header_check(r, header_bytes(5, 17, 0x1234, 0x56, 0x02, 2500000),
                 {{0x68, 0x48, 0x62, 0x51, 0x68, 0x6B, 0x41, 0x49, 0x62, 0x56, 0x60, 0x4C}});
  });
  run_test("header_all_fields_full", [&](Result& r) {
    // Groups 0x3D, 0x27, then nine of 0x3F; check 0x3D ^ 0x27 ^ 0x3F = 0x25
    header_check(r, header_bytes(7, 719, 0xFFFF, 0xFF, 0x3F, 8388607),
                 {{0x7D, 0x67, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x7F, 0x65}});
  });

  // Genlock PI loop: 1601 pulses at e = 0 take the loop out of NONE with acc = 0
  run_test("genlock_pulse_and_holdover", [](Result& r) {
    GenlockModel genlock{GenlockConfig{}};
    uint32_t now = 1000;
    int index = 0;
    feed_pulses(genlock, now, index, 1600, 0);
    r.truth("state ACQUIRING or LOCKED after three frames",
            genlock.state() == GenlockState::ACQUIRING || genlock.state() == GenlockState::LOCKED);
    r.equal("code with e = 0", genlock.code(), 0x8000);
    r.equal("integrator with e = 0", genlock.integrator(), 0);

    // e = +10: acc = 254 x 10 = 2540, code = 32768 - (1570 >>> 2) - (2540 >>> 16) = 32376
    genlock.pulse(now, index % 750, 10, false);
    r.equal("error +10", genlock.last_error(), 10);
    r.equal("integrator +10", genlock.integrator(), 2540);
    r.equal("code +10", genlock.code(), 32376);
    now += 3300;
    ++index;

    // e = -10: acc = 0, code = 32768 - (-1570 >>> 2) = 32768 + 393 = 33161
    genlock.pulse(now, (index - 1) % 750, 3290, false);
    r.equal("error -10", genlock.last_error(), -10);
    r.equal("integrator -10", genlock.integrator(), 0);
    r.equal("code -10", genlock.code(), 33161);
    now += 3300;
    ++index;

    genlock.pulse(now, index % 750, 10, false);
    r.equal("code +10 again", genlock.code(), 32376);

    // Runt 1000 cycles later: holdover keeps 32376, and so do the rejected pulse after it
    // and an accepted pulse with e = 50
    uint32_t last = now;
    genlock.pulse(last + 1000, index % 750, 1000, false);
    r.truth("state HOLDOVER after the runt", genlock.state() == GenlockState::HOLDOVER);
    genlock.pulse(last + 3300, (index + 1) % 750, 10, false);
    genlock.pulse(last + 6600, (index + 2) % 750, 50, false);
    r.equal("rejected pulses", genlock.rejected(), 2);
    r.equal("held code", genlock.code(), 32376);
    r.truth("still HOLDOVER", genlock.state() == GenlockState::HOLDOVER);
  });

  // Closed loop with the VCXO: the production constants on the full raster, 40 ppm between the
  // VCXO and the reference, must stay LOCKED within the specification's 2.1 s of entering
  // ACQUIRING, with a peak error near 0.46 df / wn = 435 cycles
  run_test("genlock_lock_time_production", [](Result& r) {
    GenlockLoopPlan plan;
    plan.vcxo_ppm = 20;
    plan.reference_ppm = -20;
    plan.seconds = 4;
    GenlockLoopResult result = run_genlock_loop(plan);
    std::printf("    full raster: ACQUIRING at %.3f s, LOCKED from %.3f s (%d entries), peak error %d, code 0x%04x\n",
                result.acquiring_s, result.settled_s, result.lock_entries, result.peak_error, result.final_code);
    r.truth("ACQUIRING entered", result.acquiring_s >= 0);
    r.truth("LOCKED at the end", result.settled_s >= 0);
    r.within("lock time after ACQUIRING (ms)", std::llround((result.settled_s - result.acquiring_s) * 1000), 1, 2100);
    r.within("peak phase error", result.peak_error, 390, 480);
    // -40 ppm needs 26,214 codes below mid-scale, 0x8000 - 0x6666 = 0x1999 (6553), and the
  // error still rings by a few codes at 4 s
    r.within("final code", result.final_code, 0x1999 - 16, 0x1999 + 16);
  });

  // The same loop on the reduced raster with KI / 2^I_SHIFT scaled by 300 / 3300 (185 / 2^19):
  // the same peak error and a lock time inside the same 2.1 s
  run_test("genlock_lock_time_reduced_scaled", [](Result& r) {
    GenlockLoopPlan plan;
    plan.config.out_line_clocks = 300;
    plan.config.out_total_lines = 30;
    plan.config.ki = 185;
    plan.config.i_shift = 19;
    plan.active_lines = 24;
    plan.vcxo_ppm = 20;
    plan.reference_ppm = -20;
    plan.seconds = 4;
    GenlockLoopResult result = run_genlock_loop(plan);
    std::printf("    reduced raster: ACQUIRING at %.4f s, LOCKED from %.3f s (%d entries), peak error %d\n",
                result.acquiring_s, result.settled_s, result.lock_entries, result.peak_error);
    r.truth("LOCKED at the end", result.settled_s >= 0);
    r.within("lock time after ACQUIRING (ms)", std::llround((result.settled_s - result.acquiring_s) * 1000), 1, 2100);
    r.within("peak phase error", result.peak_error, 390, 480);
  });

  // Channel scenarios
  run_test("channel_steady_30fps", [](Result& r) {
    DriverRun run = run_driver("channel_steady", std::string(kSteadyCi) + "run 13\n");
    if (!ran(r, run, 13))
      return;
    for (int k = 2; k < 13; ++k) {
      r.equal("frame " + std::to_string(k) + " seq", run.frames[k].seq, run.frames[k - 1].seq + 1);
      r.truth("frame " + std::to_string(k) + " flags ---- (got " + run.frames[k].flags + ")",
              run.frames[k].flags == "----");
    }
    r.equal("dropped_frames", run.counters["dropped_frames"], 0);
    r.equal("repeated_frames", run.counters["repeated_frames"], 0);
    r.equal("overruns", run.counters["overruns"], 0);
  });
  run_test("channel_25_into_30", [](Result& r) {
    DriverRun run = run_driver("channel_25_into_30",
                               "raster ci\nchannels 1\ncamera 0 line_clocks 360 start 0 line 1\n"
                               "print nobytes\nrun 13\n");
    if (!ran(r, run, 13))
      return;
    std::vector<int> repeats;
    for (int k = 2; k < 13; ++k) {
      const FrameLine& frame = run.frames[k];
      bool repeat = has_flag(frame, 'R');
      if (repeat)
        repeats.push_back(k);
      r.equal("frame " + std::to_string(k) + " seq", frame.seq, run.frames[k - 1].seq + (repeat ? 0 : 1));
      r.truth("frame " + std::to_string(k) + " no DROP or HOLD", !has_flag(frame, 'D') && !has_flag(frame, 'H'));
    }
    r.equal("repeats in frames 2 to 12", repeats.size(), 2);
    if (repeats.size() == 2)
      r.equal("frames between repeats", repeats[1] - repeats[0], 6);
    r.equal("dropped_frames", run.counters["dropped_frames"], 0);
    r.equal("overruns", run.counters["overruns"], 0);
  });

  // Full size, camera 1 at 25 frames/s beside camera 0 at 30. With Lm 5333, Lo 3959 and
  // S = 506,821 every shown frame obeys latency <= Tc + max(S, 30 lines) + BAND =
  // 2,970,000 + 506,821 + 52,800 = 3,529,621, and camera 1 gives the same frames as it
  // does alone, because channels share nothing
  run_test("channel_25_into_30_full_beside_30", [](Result& r) {
    const std::string camera = "camera 0 line_clocks 3960 start 0 line 1\n";
    DriverRun alone = run_driver("channel_25_alone",
                                 "raster full\nchannels 1\n" + camera + "print nobytes\nrun 14\n");
    DriverRun pair = run_driver("channel_25_beside_30",
                                "raster full\nchannels 2\ncamera 0 line_clocks 3300 start 0 line 1\n"
                                "camera 1 line_clocks 3960 start 0 line 1\nprint nobytes\nrun 14\n");
    r.equal("driver exit status (alone)", alone.status, 0);
    r.equal("driver exit status (pair)", pair.status, 0);
    auto& beside = pair.channel_frames[1];
    r.equal("frames printed (alone)", alone.frames.size(), 14);
    r.equal("frames printed (channel 1)", beside.size(), 14);
    if (alone.frames.size() != 14 || beside.size() != 14)
      return;
    std::vector<int> repeats;
    for (int k = 1; k < 14; ++k) {
      std::string at = "frame " + std::to_string(k);
      r.within(at + " latency alone", alone.frames[k].latency, 0, 3529621);
      r.within(at + " latency channel 1", beside[k].latency, 0, 3529621);
      r.equal(at + " seq channel 1 against alone", beside[k].seq, alone.frames[k].seq);
      if (has_flag(alone.frames[k], 'R'))
        repeats.push_back(k);
    }
    r.equal("repeats in frames 1 to 13 alone", repeats.size(), 2);
    if (repeats.size() == 2)
      r.equal("frames between repeats", repeats[1] - repeats[0], 6);
    r.equal("dropped_frames channel 1", pair.channel_counters[1]["dropped_frames"], 0);
  });

  // Soft reset as a loss, reduced raster, camera at the output rate with line numbers. Camera
  // frame k starts (SAV of stored line 0) at 15.1 + 121.2 k us. The soft reset from 440 us to
  // 452 us covers the decide of output frame 4 at 460.6 us only with its 64-toggle release
  // (13.8 us, to 465.8 us), so the aligner sees lost at that decide: frame 4 holds the newest
  // complete frame, the one frame 3 showed (HOLD, LOST and REPEAT). The frame being written
  // (camera frame 3) closes as PARTIAL. The second SAV after the release is that of stored
  // line 23 at 471.6 us, which opens a one-line frame, so at the decide of frame 5 (581.8 us)
  // W is three ahead of the shown frame with a phase of 106 us, over max(S, 6 lines) + BAND,
  // and W is taken with two frames dropped.
  run_test("soft_reset_holds_like_loss", [](Result& r) {
    DriverRun run = run_driver("soft_reset_loss", std::string(kSteadyCi) + "soft_reset 0 440000000 452000000\nrun 9\n");
    if (!ran(r, run, 9))
      return;
    const FrameLine& held = run.frames[4];
    r.truth("frame 4 flags H-RL (got " + held.flags + ")", held.flags == "H-RL");
    r.equal("frame 4 seq", held.seq, run.frames[3].seq);
    r.equal("partial_frames", run.counters["partial_frames"], 1);
    const FrameLine& rejoined = run.frames[5];
    r.equal("frame 5 seq", rejoined.seq, run.frames[3].seq + 3);
    r.truth("frame 5 flags -D-- (got " + rejoined.flags + ")", rejoined.flags == "-D--");
    r.equal("frame 5 dropped", rejoined.dropped, 2);
    for (int k = 6; k < 9; ++k) {
      r.equal("frame " + std::to_string(k) + " seq", run.frames[k].seq, run.frames[k - 1].seq + 1);
      r.truth("frame " + std::to_string(k) + " flags ---- (got " + run.frames[k].flags + ")",
              run.frames[k].flags == "----");
    }
  });

  // Rejoin without line numbers. The clock stops at 520 us and returns at 700 us at camera
  // line 16 (stored line 12), and the capture is released 64 toggles later, at 713.6 us,
  // during stored line 14. The EAV before stored line 15 came before the release, so the first
  // good EAV with V = 0 is the one that ends stored line 15, and stored line 16 is q = 0. The
  // frame closes at the first code after the EAV of its first line with V = 1 with m = 8,
  // first_line = line_offset = 24 - 8 = 16 (printed "at -16"). Frames: seq h held (the last
  // complete before the stop), h + 1 closed PARTIAL by the loss, h + 2 the rejoined one. The
  // close falls in output frame 6, whose hold claim follows the rejoined frame from its next
  // line fetch: its last lines come from h + 2 with their own seq and are not substituted,
  // while the frame keeps the flags of the held frame. The decide of frame 7 claims h + 2 by
  // rule 3 with one frame dropped and lines 0 to 15 substituted. Its start time is the
  // arrival less 24 x Lo, so its latency is within a line of that of the next frame.
  const std::string rejoin_base = "raster ci\nchannels 1\ncamera 0 line_clocks 300 start 0 line 1 "
                                  "resume 16 ln 0\nln 0 0 0\nstop 0 520000000 700000000\nprint nobytes\n";
  run_test("rejoin_without_line_numbers_numbers_backwards", [&](Result& r) {
    DriverRun run = run_driver("rejoin_noln", rejoin_base + "run 10\n");
    if (!ran(r, run, 10))
      return;
    const FrameLine& switching = run.frames[6];
    int held = switching.seq;
    std::string rejoined = "seq " + std::to_string(held + 2);
    r.truth("frame 6 holds (got " + switching.flags + ")", has_flag(switching, 'H'));
    r.truth("frame 6 begins with the held frame (got " + switching.lines + ")",
            switching.lines.rfind("0-", 0) == 0 && switching.lines.find("seq " + std::to_string(held)) == 4);
    std::string tail = "16-23 " + rejoined + " at -16";
    r.truth("frame 6 ends with " + tail + ", not substituted (got " + switching.lines + ")",
            switching.lines.size() >= tail.size() &&
                switching.lines.compare(switching.lines.size() - tail.size(), tail.size(), tail) == 0 &&
                switching.lines.find("subst") == std::string::npos);
    const FrameLine& claimed = run.frames[7];
    r.equal("frame 7 seq", claimed.seq, held + 2);
    r.truth("frame 7 flags -D-- (got " + claimed.flags + ")", claimed.flags == "-D--");
    r.equal("frame 7 dropped", claimed.dropped, 1);
    r.truth("frame 7 lines 0 to 15 substituted and " + tail + " (got " + claimed.lines + ")",
            claimed.lines.find("subst, " + tail) != std::string::npos);
    r.within("frame 7 latency against frame 8", claimed.latency - run.frames[8].latency, -300, 300);
    r.equal("partial_frames", run.counters["partial_frames"], 1);
    for (int k = 8; k < 10; ++k)
      r.truth("frame " + std::to_string(k) + " flags ---- (got " + run.frames[k].flags + ")",
              run.frames[k].flags == "----");
  });

  // The same rejoin with the SAV of q = 0 (camera line 20 of camera frame 5) sent
  // uncorrectable: the line is counted but not written, so m stays 8 and line_offset 16, and
  // first_line is memory line 1 + 16 = 17
  run_test("rejoin_unwritten_first_line", [&](Result& r) {
    DriverRun run = run_driver("rejoin_unwritten", rejoin_base + "code 0 5 20 sav 12\nrun 9\n");
    if (!ran(r, run, 9))
      return;
    int held = run.frames[6].seq;
    std::string tail = "17-23 seq " + std::to_string(held + 2) + " at -16";
    r.truth("frame 6 ends with " + tail + " (got " + run.frames[6].lines + ")",
            run.frames[6].lines.find(tail) != std::string::npos);
    r.truth("frame 7 lines 0 to 16 substituted (got " + run.frames[7].lines + ")",
            run.frames[7].lines.find("subst, " + tail) != std::string::npos);
  });

  // A second stop from 735 us to 760 us comes before the provisional frame closes. That frame
  // is freed, not closed PARTIAL, the loss status carries seq h + 1, the last one announced,
  // and the frame opened after the second return takes seq h + 2 again, so the aligner sees
  // consecutive seqs and frame 7 drops only the PARTIAL frame of the first loss
  run_test("provisional_freed_by_loss_reuses_seq", [&](Result& r) {
    DriverRun run = run_driver("provisional_freed", rejoin_base + "stop 0 735000000 760000000\nprint notes\nrun 10\n");
    if (!ran(r, run, 10))
      return;
    int held = run.frames[6].seq;
    std::string announced = "status seq " + std::to_string(held + 1) + " lost 1";
    size_t first = run.text.find(announced);
    r.truth("two loss statuses with seq h + 1",
            first != std::string::npos && run.text.find(announced, first + 1) != std::string::npos);
    r.truth("no status with seq h + 3",
            run.text.find("status seq " + std::to_string(held + 3) + " ") == std::string::npos ||
                run.text.find("status seq " + std::to_string(held + 3) + " ") >
                    run.text.find("writer opens seq " + std::to_string(held + 3)));
    r.equal("frame 7 seq", run.frames[7].seq, held + 2);
    r.equal("frame 7 dropped", run.frames[7].dropped, 1);
    r.equal("frame 8 seq", run.frames[8].seq, held + 3);
    r.equal("partial_frames", run.counters["partial_frames"], 1);
    r.equal("losses", run.counters["losses"], 2);
  });

  // Frame counts of a hold claim granted two frames past cur (specification, Frame counts). The
  // rejoin above closes the provisional frame h + 2 in output frame 6, whose hold claim follows
  // it while cur stays h. A second stop at 800 us is declared before the decide of frame 7 at
  // 824 us, so that decide claims hold and is granted h + 2, the newest complete frame: frame 7
  // shows h + 2 with HOLD, DROP and LOST, and h + 1, closed PARTIAL by the first loss, counts
  // as dropped, exactly as a claim of W or C would count it.
  run_test("hold_claim_two_past_cur_counts_drop", [&](Result& r) {
    DriverRun run = run_driver("hold_two_past", rejoin_base + "stop 0 800000000 1100000000\nrun 9\n");
    if (!ran(r, run, 9))
      return;
    int held = run.frames[6].seq;
    const FrameLine& granted = run.frames[7];
    r.equal("frame 7 seq", granted.seq, held + 2);
    r.truth("frame 7 flags HD-L (got " + granted.flags + ")", granted.flags == "HD-L");
    r.equal("frame 7 dropped", granted.dropped, 1);
    r.equal("dropped_frames", run.counters["dropped_frames"], 1);
  });

  // Camera frame 3 restarts its raster after 10 active lines, with line numbers and a
  // matching CRC. The cut frame h + 1 closes as a short COMPLETE frame and counts as short, so
  // at the decide of frame 4 it is the newest complete frame and is claimed by rule 3: its
  // lines 10 to 23 repeat its line 9. Frame 5 takes the restarted frame h + 2 with nothing
  // dropped, 20 lines (6,000 cycles) later in the camera raster, so within 2 x 9,000 cycles.
  // With the CRC word after the line number 0 in error (a corrected EAV), the restart is not
  // seen: the lines numbered 0 to 9 are dropped, the rest go into the old frame, which closes
  // COMPLETE and counts as long.
  run_test("restart_without_blanking_closes_short", [](Result& r) {
    DriverRun run = run_driver("restart", std::string(kSteadyCi) + "restart 0 3 10\nrun 8\n");
    if (!ran(r, run, 8))
      return;
    int cut = run.frames[3].seq + 1;
    std::string name = "seq " + std::to_string(cut);
    r.equal("frame 4 seq (cut frame)", run.frames[4].seq, cut);
    r.truth("frame 4 ---- (got " + run.frames[4].flags + ")", run.frames[4].flags == "----");
    r.truth("frame 4 lines 0-9 " + name + " and a tail ending 23 " + name + " at -14 (got " + run.frames[4].lines + ")",
            run.frames[4].lines.rfind("0-9 " + name + ", 10 " + name + " at -1", 0) == 0 &&
                run.frames[4].lines.find("23 " + name + " at -14") != std::string::npos &&
                run.frames[4].lines.find("subst") == std::string::npos);
    r.equal("frame 5 seq", run.frames[5].seq, cut + 1);
    r.truth("frame 5 ---- (got " + run.frames[5].flags + ")", run.frames[5].flags == "----");
    r.within("frame 5 latency", run.frames[5].latency, kCiPhaseLow + 6000, kCiPhaseHigh + 6000);
    r.equal("partial_frames", run.counters["partial_frames"], 0);
    r.equal("frames_written", run.counters["frames_written"], 8);
    r.equal("short_frames", run.counters["short_frames"], 1);
    r.equal("long_frames", run.counters["long_frames"], 0);
    r.equal("frames_in", run.counters["frames_in"], 8);
  });
  run_test("restart_needs_crc_match", [](Result& r) {
    DriverRun run = run_driver("restart_crc", std::string(kSteadyCi) + "restart 0 3 10\ncode 0 4 4 eav 1\nrun 8\n");
    if (!ran(r, run, 8))
      return;
    r.equal("frame 4 seq", run.frames[4].seq, run.frames[3].seq + 1);
    r.equal("partial_frames", run.counters["partial_frames"], 0);
    r.equal("short_frames", run.counters["short_frames"], 0);
    r.equal("long_frames", run.counters["long_frames"], 1);
    r.equal("crc_errors", run.counters["crc_errors"], 1);
    r.equal("frames_in", run.counters["frames_in"], 7);
  });

  // The testbench adapter's synthesizer passes on what the camera sent. A restart reported with
  // a failed CRC gives crc_match = 0 on the CRC word after the line number of index 0 (line 4),
  // a line with a changed line number carries it, and the blanking EAV and SAV reported with a
  // changed XY replace the codes of the rhythm. The line before that EAV, reported bad only
  // because of it, keeps a good SAV.
  run_test("synth_passes_sent_words_and_codes", [](Result& r) {
    Raster raster = Raster::ci();
    const double period = 13468.0;
    const Ps line_ps = static_cast<Ps>(raster.out_line_clocks * period);
    CameraSynth synth(0, raster, period);
    std::vector<CameraToken> tokens;
    auto sink = [&tokens](const CameraToken& token) { tokens.push_back(token); };
    Ps sav = 10 * line_ps;
    synth.frame_start(sav, 0, 0, sink);
    for (int n = 0; n < 3; n++) {
      Ps end = sav + line_ps - 20 * static_cast<Ps>(period);
      synth.line(sav, end, 0, n, true, n == 2 ? 4 : -1, n != 2, sink);
      sav += line_ps;
    }
    Ps restart = sav - 20 * static_cast<Ps>(period);
    synth.frame_end(restart, 0, 3, 1, false, sink);
    auto word_after = [&tokens](Ps code_ps, int offset) -> const CameraToken* {
      for (size_t i = 0; i < tokens.size(); i++)
        if (tokens[i].kind == CameraToken::CODE && tokens[i].ps == code_ps && i + offset < tokens.size())
          return &tokens[i + offset];
      return nullptr;
    };
    const CameraToken* crc = word_after(restart, 2);
    r.truth("restart CRC word with crc_match = 0", crc && crc->kind == CameraToken::WORD && !crc->crc_match);
    const CameraToken* number = word_after(sav - line_ps - 20 * static_cast<Ps>(period), 1);
    r.truth("line 2 begins with the line number 4 as sent",
            number && number->kind == CameraToken::WORD && number->word == line_number_word(4));

    tokens.clear();
    CameraSynth blank(1, raster, period);
    sav = 10 * line_ps;
    blank.frame_start(sav, 0, 0, sink);
    Ps end = 0;
    for (int n = 0; n < raster.active_lines; n++) {
      end = sav + line_ps - 20 * static_cast<Ps>(period);
      if (n == raster.active_lines - 1) {
        blank.code(end, true, 0x97);
        blank.code(end + line_ps - static_cast<Ps>((raster.active_words + 1) * period), false, 0xAA ^ 0x21);
      }
      blank.line(sav, end, 0, n, n != raster.active_lines - 1, -1, true, sink);
      sav += line_ps;
    }
    blank.frame_end(end, 0, raster.active_lines, 0, false, sink);
    blank.fill_blank(end + 3 * line_ps, sink);
    int changed = 0;
    bool last_sav_good = false;
    for (const CameraToken& token : tokens) {
      if (token.kind != CameraToken::CODE)
        continue;
      if (token.xy == 0x97 || token.xy == (0xAA ^ 0x21))
        changed++;
      if (token.ps < end && token.ps > end - line_ps && token.xy == timing_code(false, false))
        last_sav_good = true;
    }
    r.equal("blanking codes replaced", changed, 2);
    r.truth("last active line keeps a good SAV", last_sav_good);
  });

  // ENABLE = 0 from now 30,000 holds the capture as a loss, and the memory reset from 440 us
  // to 442 us restarts the writer, whose first status (seq 0) does not follow the shown seq 3.
  // The decide of frame 4 finds cur not valid and, with ENABLE = 0, claims nothing: cur stays
  // not valid, so frames 4 and 5 show no frame, with no REPEAT, a saturated latency and
  // therefore HOLD, and LOST from the writer. ENABLE = 1 from now 48,000 lets the decide of
  // frame 6 claim W, and the granted claim of a camera frame clears HOLD and LOST.
  run_test("cur_not_valid_stays_until_grant", [](Result& r) {
    DriverRun run = run_driver("cur_not_valid",
                               std::string(kSteadyCi) + "settings 0 30000 enable 0\nsettings 0 48000 enable 1\n"
                                                        "mem_reset 440000000 442000000\nrun 8\n");
    if (!ran(r, run, 8))
      return;
    r.equal("frame 3 seq", run.frames[3].seq, 3);
    for (int k = 4; k < 6; ++k) {
      std::string at = "frame " + std::to_string(k);
      r.truth(at + " shows no frame", !run.frames[k].valid);
      r.truth(at + " H--L (got " + run.frames[k].flags + ")", run.frames[k].flags == "H--L");
      r.equal(at + " latency (saturated)", run.frames[k].latency, 8388607);
      r.truth(at + " lines black (got " + run.frames[k].lines + ")", run.frames[k].lines == "0-23 black");
    }
    r.equal("frame 6 seq", run.frames[6].seq, 1);
    r.truth("frame 6 ---- (got " + run.frames[6].flags + ")", run.frames[6].flags == "----");
    r.equal("frame 7 seq", run.frames[7].seq, 2);
    r.equal("repeated_frames", run.counters["repeated_frames"], 0);
    r.equal("losses (ENABLE = 0)", run.counters["losses"], 1);
  });

  // Full raster. The decide of frame 3 (now 7,326,000) comes before the clock stop at
  // 98.7 ms, so it claims W = h + 1 without HOLD. The loss status lands at about now
  // 7,328,660, and the clock returns at 98.9 ms at camera line 300, so the rejoined frame
  // opens at stored line 275 and its status (lost = 0) lands at about now 7,348,660, both
  // before go at now 7,411,800. The first check at go claims hold, and that hold claim does not
  // arm the second check, so frame 3 stays held (H-RL) although the camera is back. Frame 4
  // takes the newest frame with the PARTIAL and the rejoined frame dropped.
  run_test("hold_claim_at_go_does_not_arm_rerun", [](Result& r) {
    DriverRun run = run_driver("hold_at_go",
                               "raster full\nchannels 1\ncamera 0 line_clocks 3300 start 0 line 1 resume 300\n"
                               "stop 0 98700000000 98900000000\nprint notes\nrun 6\n");
    if (!ran(r, run, 6))
      return;
    int held = run.frames[2].seq;
    r.truth("hold claimed at go", run.text.find("loss after decide, hold claimed again at go") != std::string::npos);
    r.truth("no re-run at go", run.text.find("decided again at go") == std::string::npos);
    r.equal("frame 3 seq (held)", run.frames[3].seq, held);
    r.truth("frame 3 H-RL (got " + run.frames[3].flags + ")", run.frames[3].flags == "H-RL");
    r.equal("frame 4 seq", run.frames[4].seq, held + 3);
    r.truth("frame 4 -D-- (got " + run.frames[4].flags + ")", run.frames[4].flags == "-D--");
    r.equal("frame 4 dropped", run.frames[4].dropped, 2);
    r.truth("frame 5 ---- (got " + run.frames[5].flags + ")", run.frames[5].flags == "----");
  });

  // Testbench adapter, reduced raster. Output frame k starts at now 1 + 9000 (k - 1), its
  // decide is at now 7201 + 9000 (k - 2) and its go 600 cycles (8.08 us) later. The camera
  // stops 1 us after the decide of frame 6, in its frame 4 (line 12), so the loss is
  // declared about 3.8 us after that decide, before go. The decide claims W without a flag,
  // and the re-check at go claims hold, so frame 6 is H-RL with the frame shown in frame 5.
  run_test("adapter_loss_between_decide_and_go", [](Result& r) {
    AdapterRun run;
    run.create();
    for (int f = 0; f < 4; f++)
      run.frame(f);
    int64_t stop = AdapterRun::edge(7201 + 9000 * 5) + 1000000;
    run.frame(4);
    run.events.erase(std::remove_if(run.events.begin(), run.events.end(),
                                    [stop](const AdapterRun::Event& e) { return e.ps > stop; }),
                     run.events.end());
    run.clock(stop, false);
    run.add(stop, [&run, stop] { run.model->camera_frame_end({stop, 4, 8, 2, true}); }, 2);
    run.raster(7);
    run.run();
    const tbc_model::Prediction* decide = run.at_decide.count(6) ? &run.at_decide[6] : nullptr;
    const tbc_model::Prediction* judged = run.judged(6);
    const tbc_model::Prediction* before = run.judged(5);
    if (!decide || !decide->valid || !judged || !before) {
      r.truth("predictions for frames 5 and 6", false);
      return;
    }
    r.truth("decide of frame 6 has no HOLD (the loss comes after it)", !decide->outcomes[0].hold);
    const tbc_model::Outcome& outcome = judged->outcomes[0];
    r.truth("frame 6 HOLD", outcome.hold);
    r.truth("frame 6 LOST", outcome.lost);
    r.truth("frame 6 REPEAT", outcome.repeat);
    r.equal("frame 6 seq (the frame shown in frame 5)", outcome.seq, before->outcomes[0].seq);
  });

  // Without line numbers. The camera stops in the blanking after its frame 2 and returns in
  // its frame 5 at line number 10. That frame is short: it ends after line number 19, 1 us
  // after the decide of frame 8, which finds the camera lost and holds. The forecast at decide
  // expects lines up to 27 and a close after go, but the provisionally numbered frame closes
  // at the EAV of line 20, and its status (lost = 0, event_line 24) arrives before go. The
  // choice runs again at go and claims the rejoined frame, one after the held one, with
  // phase(W) about 29 lines against S = 10 lines, so frame 8 shows it without HOLD and LOST.
  run_test("adapter_close_between_decide_and_go", [](Result& r) {
    AdapterRun run;
    run.line_numbers = false;
    run.create();
    for (int f = 0; f < 3; f++)
      run.frame(f);
    run.clock(run.eav(2, 29) + AdapterRun::PERIOD, false);
    int64_t close = AdapterRun::edge(7201 + 9000 * 7) + 1000000;
    int64_t shift = close - run.eav(5, 20);
    run.clock(run.eav(5, 10, shift) - AdapterRun::PERIOD, true);
    run.frame(5, 10, shift, 19);
    run.raster(9);
    run.run();
    const tbc_model::Prediction* decide = run.at_decide.count(8) ? &run.at_decide[8] : nullptr;
    const tbc_model::Prediction* judged = run.judged(8);
    const tbc_model::Prediction* held = run.judged(7);
    if (!decide || !decide->valid || !judged || !held) {
      r.truth("predictions for frames 7 and 8", false);
      return;
    }
    r.truth("frame 7 held (H-RL)", held->outcomes[0].hold && held->outcomes[0].lost);
    r.truth("decide of frame 8 has HOLD and LOST (the close comes after it)",
            decide->outcomes[0].hold && decide->outcomes[0].lost);
    const tbc_model::Outcome& outcome = judged->outcomes[0];
    r.truth("frame 8 HOLD clear", !outcome.hold);
    r.truth("frame 8 LOST clear", !outcome.lost);
    r.equal("frame 8 seq (one after the held frame)", outcome.seq, static_cast<uint8_t>(held->outcomes[0].seq + 1));
  });

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
