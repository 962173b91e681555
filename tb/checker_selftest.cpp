// Feeds the checker synthetic camera and port events, good and bad, and confirms that every
// output check passes the good stream and fails its own bad one
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "checker.h"
#include "model_interface.h"
#include "pattern.h"

extern "C" int tb_rtl_error_count() { return 0; }

namespace {

constexpr int WORDS = 4;
constexpr int LINES = 3;
constexpr int LINE_CLOCKS = 10;
constexpr int TOTAL_LINES = 5;
constexpr double CLOCK_PS = 1000.0;
constexpr int64_t FRAME_PS = static_cast<int64_t>(LINE_CLOCKS * TOTAL_LINES * CLOCK_PS);
constexpr int64_t DELAY_PS = FRAME_PS + FRAME_PS / 5;
constexpr int64_t LOSS_STOP_PS = 2 * FRAME_PS + 4 * FRAME_PS / 5;
constexpr int64_t LOSS_RETURN_PS = 4 * FRAME_PS + 7 * FRAME_PS / 10;
// Out frame 5 starts 7.5 lines after the return and out frame 6 12.5 lines after it
constexpr double WHOLE_REJOIN_LINES = 10.0;

struct Shown {
  int frame;                    // camera frame shown, -1 for black
  int flags = 0;
  int latency_error = 0;        // cycles added to the correct latency
  int64_t extra_delay_ps = 0;
  int drop_line = -1;           // a line left out
  int bad_byte_line = -1;       // a line with one payload byte changed
  int substituted_line = -1;    // a line sent SUBSTITUTED from `substitute_from`
  int substitute_from = -1;
  int black_line = -1;          // a black line without SUBSTITUTED
  int splice_line = -1;         // this line and the later ones carry `splice_from` under the same seq
  int splice_from = -1;
};

int64_t frame_start_ps(size_t index, const Shown& shown) {
  return static_cast<int64_t>(index) * FRAME_PS + DELAY_PS + shown.extra_delay_ps;
}

uint32_t frame_latency(size_t index, const Shown& shown) {
  return static_cast<uint32_t>((frame_start_ps(index, shown) - shown.frame * FRAME_PS) / CLOCK_PS) - 5 +
         shown.latency_error;
}

// Scripted reference model for channel 0: it predicts the frames of `frames`, which a case
// can change to plant a disagreement
struct Script {
  std::vector<Shown> frames;
  int missing_frame = -1;       // no prediction for this output frame
  int decide_jump_frame = -1;   // `now` jumps at this frame's decide, as after an output reset
} script;

class ScriptedModel : public tbc_model::ChannelModel {
 public:
  explicit ScriptedModel(int channel) : channel_(channel) {}
  void camera_frame_start(const tbc_model::CameraFrameStart&) override {}
  void camera_line(const tbc_model::CameraLine&) override {}
  void camera_frame_end(const tbc_model::CameraFrameEnd&) override {}
  void camera_clock(const tbc_model::ClockEvent&) override {}
  void camera_code(const tbc_model::CameraCode&) override {}
  void control(const tbc_model::ControlEvent&) override {}
  void memory_reset(const tbc_model::DomainReset&) override {}
  void output_reset(const tbc_model::DomainReset&) override {}
  void follow(uint16_t, int) override {}

  tbc_model::Prediction output_decide(const tbc_model::Decide& event) override {
    tbc_model::Prediction prediction{false, false, {}};
    size_t index = event.next_out_frame;
    if (channel_ != 0 || index >= script.frames.size() || static_cast<int>(index) == script.missing_frame ||
        static_cast<int>(index) == script.decide_jump_frame)
      return prediction;
    const Shown& shown = script.frames[index];
    tbc_model::Outcome outcome;
    outcome.seq = static_cast<uint8_t>(shown.frame < 0 ? 0 : shown.frame);
    outcome.hold = shown.flags & tb::FLAG_HOLD;
    outcome.drop = shown.flags & tb::FLAG_DROP;
    outcome.repeat = shown.flags & tb::FLAG_REPEAT;
    outcome.lost = shown.flags & tb::FLAG_LOST;
    outcome.latency_cycles = frame_latency(index, shown);
    for (int n = 0; n < LINES; n++) {
      int64_t source = shown.frame;
      bool substituted = shown.flags & tb::FLAG_SUBSTITUTED;
      if (n == shown.substituted_line) {
        source = shown.substitute_from;
        substituted = true;
      }
      if (n == shown.black_line || (shown.flags & tb::FLAG_LATE))
        source = -1;
      outcome.line_source.push_back(source < 0 ? -1 : source);
      outcome.line_substituted.push_back(substituted);
    }
    prediction.valid = true;
    prediction.outcomes.push_back(outcome);
    return prediction;
  }

 private:
  int channel_;
};

struct Run {
  tb::Checker checker;
  int64_t end_ps = 0;

  Run() {
    checker.init(WORDS, LINES, LINE_CLOCKS, TOTAL_LINES, 4, CLOCK_PS);
    checker.disturb(0xFF, 0, false);
    checker.undisturb(0x01, 0, 3);
  }

  // A camera frame `mid_frame` > 0 starts at line 1 after a clock return
  void camera_frames(int count, int mid_frame = -1) {
    int64_t line_ps = LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS);
    for (int f = 0; f < count; f++) {
      int64_t start = f * FRAME_PS;
      int first = f == mid_frame ? 1 : 0;
      if (first) {
        checker.camera_clock(0, false, start - FRAME_PS / 2);
        checker.camera_clock(0, true, start - FRAME_PS / 4);
      }
      checker.camera_frame_start(0, f, first, first > 0, start + first * line_ps, line_ps);
      for (int n = first; n < LINES; n++) {
        int64_t sav = start + n * LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS);
        checker.camera_line(0, f, n, true, true, 4 + n, true, sav, sav + 100, sav + 9000);
      }
      checker.camera_frame_end(0, f, 0, true, start + LINES * LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS));
    }
  }

  // Frames 0 to 2 and 5 to 7: the clock stops after frame 2 and returns just before frame 5
  void camera_frames_with_loss() {
    checker.watch_loss(0);
    checker.watch_whole_rejoin(0, WHOLE_REJOIN_LINES);
    for (int f = 0; f < 8; f++) {
      int64_t start = f * FRAME_PS;
      if (f == 3)
        checker.camera_clock(0, false, LOSS_STOP_PS);
      if (f == 5)
        checker.camera_clock(0, true, LOSS_RETURN_PS);
      if (f == 3 || f == 4)
        continue;
      checker.camera_frame_start(0, f, 0, false, start);
      for (int n = 0; n < LINES; n++) {
        int64_t sav = start + n * LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS);
        checker.camera_line(0, f, n, true, true, 4 + n, true, sav, sav + 100, sav + 9000);
      }
      checker.camera_frame_end(0, f, 0, true, start + LINES * LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS));
    }
  }

  // Each output frame is decided at its predecessor's line LINES, two lines before it starts
  void output(const std::vector<Shown>& frames) {
    for (size_t j = 0; j < frames.size(); j++) {
      const Shown& shown = frames[j];
      int64_t start = frame_start_ps(j, shown);
      int64_t decide = start - (TOTAL_LINES - LINES) * LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS);
      uint64_t cycle = static_cast<uint64_t>(decide / CLOCK_PS);
      // An output reset drops the port's lock, so the frame it cut is never closed
      if (static_cast<int>(j) == script.decide_jump_frame)
        checker.out_resync(0, decide);
      if (script.decide_jump_frame >= 0 && static_cast<int>(j) >= script.decide_jump_frame)
        cycle += 7;
      checker.out_decide(decide, cycle, static_cast<int>(j));
      checker.out_frame_start(0, start);
      uint32_t latency = frame_latency(j, shown);
      for (int n = 0; n < LINES; n++) {
        if (n == shown.drop_line)
          continue;
        int source = shown.frame;
        int flags = shown.flags;
        if (n == shown.substituted_line) {
          source = shown.substitute_from;
          flags |= tb::FLAG_SUBSTITUTED;
        }
        int content = shown.splice_line >= 0 && n >= shown.splice_line ? shown.splice_from : source;
        for (int k = 0; k < 2 * WORDS; k++) {
          int value = (source < 0 || n == shown.black_line) ? tb::black_byte(k) : tb::pattern_byte(0, content, n, k);
          if (n == shown.bad_byte_line && k == 3)
            value = value == 0xFE ? 0x01 : value + 1;
          checker.payload_byte(0, 0, k, value);
        }
        int64_t sav = start + n * LINE_CLOCKS * static_cast<int64_t>(CLOCK_PS);
        checker.segment(0, 0, 0, n, static_cast<int>(j), source < 0 ? 0 : source, flags, latency, sav, sav + 200, true);
      }
      end_ps = start + FRAME_PS;
    }
    checker.out_frame_start(0, end_ps);
  }
};

std::vector<Shown> good_frames() {
  return {{0}, {1}, {2}, {3}, {4}, {5}};
}

// Output frames 3 and 4 hold camera frame 2, and frame 5 rejoins with camera frame 5
std::vector<Shown> loss_frames() {
  int held = tb::FLAG_HOLD | tb::FLAG_REPEAT | tb::FLAG_LOST;
  return {{0}, {1}, {2}, {2, held}, {2, held}, {5, tb::FLAG_DROP}, {6}};
}

int failures = 0;

// Line-level hold and rejoin on the loss stream: `check` must fail after `edit`, or with no
// edit both line checks must pass
void expect_loss(const std::string& what, const std::function<void(std::vector<Shown>&)>& edit,
                 const std::string& check) {
  Run run;
  run.camera_frames_with_loss();
  std::vector<Shown> frames = loss_frames();
  if (edit)
    edit(frames);
  script = Script();
  script.frames = frames;
  run.output(frames);
  std::printf("--- %s\n", what.c_str());
  run.checker.finish(run.end_ps);
  bool ok;
  if (edit) {
    ok = run.checker.failures(check) > 0;
    std::printf("%s: %s %s\n", what.c_str(), check.c_str(), ok ? "caught" : "MISSED");
  } else {
    ok = true;
    for (const char* name : {"held lines", "rejoined lines", "whole rejoin"})
      ok = ok && run.checker.failures(name) == 0 && run.checker.passes(name) > 0;
    std::printf("%s: held lines, rejoined lines and whole rejoin %s\n", what.c_str(),
                ok ? "accepted" : "MISSED (failed)");
  }
  if (!ok)
    failures++;
}

// A stream edit that must fail `check`; `model` then plants the fault in the prediction
// instead, with the stream left as edited
void expect(const std::string& what, const std::function<void(std::vector<Shown>&, Run&)>& edit,
            const std::string& check, const std::function<void(Script&)>& model = nullptr) {
  Run run;
  run.camera_frames(8);
  std::vector<Shown> frames = good_frames();
  edit(frames, run);
  script = Script();
  script.frames = frames;
  if (model)
    model(script);
  run.output(frames);
  std::printf("--- %s\n", what.c_str());
  run.checker.finish(run.end_ps);
  bool caught = run.checker.failures(check) > 0;
  std::printf("%s: %s %s\n", what.c_str(), check.c_str(), caught ? "caught" : "MISSED");
  if (!caught)
    failures++;
}

// A departure that `check` must accept
void allow(const std::string& what, const std::function<void(Run&)>& edit, const std::string& check,
           const std::function<void(Script&)>& model) {
  Run run;
  run.camera_frames(8);
  script = Script();
  script.frames = good_frames();
  model(script);
  edit(run);
  run.output(good_frames());
  std::printf("--- %s\n", what.c_str());
  run.checker.finish(run.end_ps);
  bool accepted = run.checker.failures(check) == 0 && run.checker.passes(check) > 0;
  std::printf("%s: %s %s\n", what.c_str(), check.c_str(), accepted ? "accepted" : "MISSED (failed)");
  if (!accepted)
    failures++;
}

// A stream edit that `check` must accept
void allow_frames(const std::string& what, const std::function<void(std::vector<Shown>&)>& edit,
                  const std::string& check) {
  Run run;
  run.camera_frames(8);
  std::vector<Shown> frames = good_frames();
  edit(frames);
  script = Script();
  script.frames = frames;
  run.output(frames);
  std::printf("--- %s\n", what.c_str());
  run.checker.finish(run.end_ps);
  bool accepted = run.checker.failures(check) == 0 && run.checker.passes(check) > 0;
  std::printf("%s: %s %s\n", what.c_str(), check.c_str(), accepted ? "accepted" : "MISSED (failed)");
  if (!accepted)
    failures++;
}

}  // namespace

tbc_model::ChannelModel* tbc_create_channel_model(int channel, const tbc_model::Config&) {
  return new ScriptedModel(channel);
}

int main() {
  {
    Run run;
    run.camera_frames(8);
    script = Script();
    script.frames = good_frames();
    run.output(good_frames());
    std::printf("--- good stream\n");
    run.checker.finish(run.end_ps);
    for (const char* name : {"segment payload", "complete frames", "frame order", "latency bound", "line delay bound",
                             "latency report", "quiet channels", "settle", "late lines", "repeat and drop flags",
                             "model agreement"}) {
      if (run.checker.failures(name) > 0) {
        std::printf("good stream: %s failed\n", name);
        failures++;
      }
    }
  }

  expect("changed payload byte", [](std::vector<Shown>& f, Run&) { f[3].bad_byte_line = 1; }, "segment payload");
  expect("black line without SUBSTITUTED", [](std::vector<Shown>& f, Run&) { f[3].black_line = 2; }, "segment payload");
  expect("substituted from a newer frame", [](std::vector<Shown>& f, Run&) {
    f[3].substituted_line = 1;
    f[3].substitute_from = 4;
  }, "segment payload");
  expect("frame spliced from two camera frames while disturbed", [](std::vector<Shown>& f, Run& run) {
    run.checker.disturb(0x01, 2 * FRAME_PS, false);
    f[3].splice_line = 1;
    f[3].splice_from = 4;
  }, "segment payload");
  expect("missing line", [](std::vector<Shown>& f, Run&) { f[3].drop_line = 1; }, "complete frames");
  expect("frame going back", [](std::vector<Shown>& f, Run&) { f[4].frame = 2; }, "frame order");
  expect("hold going back two frames", [](std::vector<Shown>& f, Run&) {
    f[4].frame = 1;
    f[4].flags = tb::FLAG_HOLD | tb::FLAG_LOST;
  }, "frame order");
  expect("repeat without REPEAT", [](std::vector<Shown>& f, Run&) { f[4].frame = 3; }, "repeat and drop flags");
  expect("skip without DROP", [](std::vector<Shown>& f, Run&) { f[4].frame = 5; f[5].frame = 6; }, "repeat and drop flags");
  expect("latency over two frames", [](std::vector<Shown>& f, Run&) { f[4].latency_error = 200; }, "latency bound");
  expect("latency report off", [](std::vector<Shown>& f, Run&) { f[4].latency_error = 30; }, "latency report");
  expect("watched frame shown only from its line 0", [](std::vector<Shown>&, Run& run) { run.checker.watch_latency(0, 3); },
         "latency report");
  {
    Run run;
    run.camera_frames(8, 3);
    std::vector<Shown> frames = good_frames();
    frames[3].substituted_line = 0;
    frames[3].substitute_from = 2;
    frames[3].latency_error = 30;
    script = Script();
    script.frames = frames;
    run.output(frames);
    std::printf("--- latency report off on a frame started in mid-frame\n");
    run.checker.finish(run.end_ps);
    bool caught = run.checker.failures("latency report") > 0;
    std::printf("latency report off on a frame started in mid-frame: latency report %s\n", caught ? "caught" : "MISSED");
    if (!caught)
      failures++;
  }
  for (bool late : {true, false}) {
    Run run;
    run.camera_frames(8);
    run.checker.output_reset(true, 0);
    run.checker.output_reset(false, 1000);
    std::vector<Shown> frames = good_frames();
    if (late)
      frames[0] = {-1, tb::FLAG_LATE | tb::FLAG_SUBSTITUTED};
    script = Script();
    script.frames = frames;
    run.output(frames);
    const char* what = late ? "first frame after an output reset LATE" : "line without LATE after an output reset";
    std::printf("--- %s\n", what);
    run.checker.finish(run.end_ps);
    bool ok = late ? run.checker.failures("reset frame") == 0 && run.checker.passes("reset frame") > 0
                   : run.checker.failures("reset frame") > 0;
    std::printf("%s: reset frame %s\n", what, ok ? (late ? "accepted" : "caught") : (late ? "MISSED (failed)" : "MISSED"));
    if (!ok)
      failures++;
  }
  expect("line delay over two frames", [](std::vector<Shown>& f, Run&) {
    for (Shown& s : f) s.frame = s.frame > 1 ? s.frame - 1 : s.frame;
    f[5].frame = 3;
    f[5].flags = tb::FLAG_REPEAT;
  }, "line delay bound");
  expect("substituted line in a quiet channel", [](std::vector<Shown>& f, Run&) {
    f[4].substituted_line = 2;
    f[4].substitute_from = 3;
  }, "quiet channels");
  expect("channel never clean", [](std::vector<Shown>& f, Run&) {
    for (Shown& s : f) {
      s.substituted_line = 0;
      s.substitute_from = s.frame - 1;
    }
  }, "settle");
  expect("late line", [](std::vector<Shown>& f, Run&) {
    f[4].substituted_line = 0;
    f[4].substitute_from = -1;
    f[4].flags = tb::FLAG_LATE;
  }, "late lines");
  expect("no hold after a loss", [](std::vector<Shown>&, Run& run) {
    run.checker.watch_loss(0);
    run.checker.camera_clock(0, false, 2 * FRAME_PS);
    run.checker.camera_clock(0, true, 3 * FRAME_PS);
  }, "hold time");
  expect("last line substituted while chasing", [](std::vector<Shown>& f, Run& run) {
    run.checker.watch_gap(0x01);
    f[3].substituted_line = LINES - 1;
    f[3].substitute_from = 2;
  }, "chase gap");
  expect("last line too close to the writer", [](std::vector<Shown>& f, Run& run) {
    run.checker.watch_gap(0x01);
    for (Shown& s : f) s.extra_delay_ps = -FRAME_PS / 2;
  }, "chase gap");

  // Line-level hold and rejoin
  expect_loss("hold and rejoin", nullptr, "");
  expect_loss("black line while held", [](std::vector<Shown>& f) {
    f[3].substituted_line = 1;
    f[3].substitute_from = -1;
  }, "held lines");
  expect_loss("held frame without HOLD", [](std::vector<Shown>& f) { f[3].flags = tb::FLAG_REPEAT; }, "held lines");
  expect_loss("held line from an older frame", [](std::vector<Shown>& f) {
    f[3].substituted_line = 1;
    f[3].substitute_from = 1;
  }, "held lines");
  expect_loss("line from before the stop after the rejoin limit", [](std::vector<Shown>& f) {
    f[6].substituted_line = 0;
    f[6].substitute_from = 2;
  }, "rejoined lines");
  expect_loss("first rejoined frame still flagged LOST", [](std::vector<Shown>& f) {
    f[5].flags = tb::FLAG_DROP | tb::FLAG_LOST;
  }, "whole rejoin");

  // Model agreement
  auto unchanged = [](std::vector<Shown>&, Run&) {};
  expect("frame flag against the prediction", unchanged, "model agreement",
         [](Script& s) { s.frames[3].flags = tb::FLAG_REPEAT; });
  expect("line from another camera frame than predicted", unchanged, "model agreement", [](Script& s) {
    s.frames[3].substituted_line = 1;
    s.frames[3].substitute_from = 2;
  });
  expect("missing prediction", unchanged, "model agreement", [](Script& s) { s.missing_frame = 4; });
  allow_frames("hold one frame older than the newest shown (BO-4)", [](std::vector<Shown>& f) {
    f[4].frame = 2;
    f[4].flags = tb::FLAG_HOLD | tb::FLAG_LOST;
  }, "frame order");
  allow("no prediction after an output reset", [](Run&) {}, "model agreement",
        [](Script& s) { s.decide_jump_frame = 4; });
  allow("line forecast broken by a clock stop", [](Run& run) {
    run.checker.camera_clock(0, false, 3 * FRAME_PS + DELAY_PS - FRAME_PS / 4);
    run.checker.camera_clock(0, true, 3 * FRAME_PS + DELAY_PS - FRAME_PS / 4 + 1000);
  }, "model agreement", [](Script& s) {
    s.frames[3].substituted_line = 1;
    s.frames[3].substitute_from = 2;
  });

  allow("line forecast broken by a memory reset", [](Run& run) {
    run.checker.memory_reset(true, 3 * FRAME_PS + DELAY_PS - FRAME_PS / 4);
    run.checker.memory_reset(false, 3 * FRAME_PS + DELAY_PS - FRAME_PS / 4 + 2000);
  }, "model agreement", [](Script& s) {
    s.frames[3].substituted_line = 1;
    s.frames[3].substitute_from = 2;
  });

  std::printf("%d passed, %d failed\n", failures == 0 ? 1 : 0, failures);
  return failures == 0 ? 0 : 1;
}
