// Genlock checks: DAC words, loop states and jams against the model's genlock loop
#include <cinttypes>
#include <cstdio>
#include <deque>
#include <string>

#include "../model/genlock.h"
#include "checker.h"

namespace {

using tbc_ref::GenlockConfig;
using tbc_ref::GenlockEvent;
using tbc_ref::GenlockModel;
using tbc_ref::GenlockState;

// The RTL registers a state change one cycle after the model's pulse and a LOCKED step
// five cycles later, after its phase pipeline; a jam request comes six cycles after
const uint32_t STATE_SLACK = 8;

const char* state_name(int state) {
  static const char* names[] = {"NONE", "ACQUIRING", "LOCKED", "HOLDOVER"};
  return state >= 0 && state < 4 ? names[state] : "?";
}

struct Pending {
  uint32_t now;
  int value;
};

struct GenlockCheck {
  bool ready = false;
  GenlockConfig config;
  GenlockModel model{GenlockConfig{}};
  bool in_reset = true;

  std::deque<Pending> codes;          // DAC words predicted and not yet seen on the pins
  std::deque<Pending> model_states;   // model state changes not yet seen in the RTL
  std::deque<Pending> rtl_states;     // RTL state changes that the model has not made
  std::deque<Pending> model_jams;
  std::deque<Pending> rtl_jams;
  int irq_expected = 0;               // bit 0 REF_LOST, bit 1 REF_ACQUIRED

  uint16_t last_code = 0x8000;
  uint64_t words = 0;
  uint64_t updates = 0;
  uint64_t holdover_cycles = 0;
  int printed = 0;

  // Raster frames and jams
  bool have_frame = false;
  uint32_t last_frame_start = 0;
  bool jam_open = false;        // the model asked for a jam and the raster has not yet taken it
  bool jam_landing = false;     // the raster has taken it, the next frame start is judged
  uint32_t jam_reference = 0;   // cycle of the reference frame pulse that the jam targets
  uint32_t frame_clocks = 0;
  int jams_done = 0;
  int extended_frames = 0;
  uint32_t longest_extension = 0;

  tb::Checker& checker() { return tb::checker(); }

  void note(const char* text) {
    if (printed++ < 40)
      checker().info(std::string("genlock: ") + text);
  }

  void take_events() {
    char text[200];
    for (const GenlockEvent& event : model.take_events()) {
      switch (event.kind) {
        case GenlockEvent::CODE:
          codes.push_back({event.now, event.code});
          updates++;
          break;
        case GenlockEvent::STATE:
          std::snprintf(text, sizeof text, "model enters %s at cycle %u, code 0x%04x", state_name(int(event.state)),
                        event.now, event.code);
          note(text);
          if (event.state == GenlockState::ACQUIRING)
            irq_expected |= 2;
          if (event.state == GenlockState::HOLDOVER)
            irq_expected |= 1;
          model_states.push_back({event.now, int(event.state)});
          break;
        case GenlockEvent::REJECT:
          std::snprintf(text, sizeof text, "model rejects a pulse at cycle %u (%s)", event.now, event.text.c_str());
          note(text);
          break;
        case GenlockEvent::JAM:
          std::snprintf(text, sizeof text, "model asks for a jam at cycle %u, error %d", event.now, event.error);
          note(text);
          model_jams.push_back({event.now, event.error});
          jam_open = true;
          jam_reference = event.now;
          break;
      }
    }
    match_states();
    match_jams();
  }

  // Pairs model and RTL state changes in order; the RTL's may come up to STATE_SLACK later
  void match_states() {
    char text[200];
    while (!model_states.empty() && !rtl_states.empty()) {
      Pending m = model_states.front();
      Pending r = rtl_states.front();
      model_states.pop_front();
      rtl_states.pop_front();
      uint32_t lag = r.now - m.now;
      if (m.value != r.value || lag > STATE_SLACK) {
        std::snprintf(text, sizeof text, "RTL enters %s at cycle %u, model %s at cycle %u", state_name(r.value), r.now,
                      state_name(m.value), m.now);
        checker().error("genlock state", text);
      } else {
        checker().pass("genlock state");
      }
    }
  }

  void match_jams() {
    char text[200];
    while (!model_jams.empty() && !rtl_jams.empty()) {
      Pending m = model_jams.front();
      Pending r = rtl_jams.front();
      model_jams.pop_front();
      rtl_jams.pop_front();
      if (r.now - m.now > STATE_SLACK) {
        std::snprintf(text, sizeof text, "RTL asks for a jam at cycle %u, model at cycle %u", r.now, m.now);
        checker().error("genlock jam", text);
      } else {
        checker().pass("genlock jam");
      }
    }
  }

  // Every state change is matched within the slack, and none is left over
  void age(uint32_t now) {
    char text[200];
    if (!model_states.empty() && now - model_states.front().now > 4 * STATE_SLACK) {
      std::snprintf(text, sizeof text, "model enters %s at cycle %u and the RTL does not follow",
                    state_name(model_states.front().value), model_states.front().now);
      checker().error("genlock state", text);
      model_states.pop_front();
    }
    if (!rtl_states.empty() && now - rtl_states.front().now > 4 * STATE_SLACK) {
      std::snprintf(text, sizeof text, "RTL enters %s at cycle %u without the model",
                    state_name(rtl_states.front().value), rtl_states.front().now);
      checker().error("genlock state", text);
      rtl_states.pop_front();
    }
    if (!model_jams.empty() && now - model_jams.front().now > 4 * STATE_SLACK) {
      std::snprintf(text, sizeof text, "model asks for a jam at cycle %u and the RTL does not", model_jams.front().now);
      checker().error("genlock jam", text);
      model_jams.pop_front();
    }
    if (!rtl_jams.empty() && now - rtl_jams.front().now > 4 * STATE_SLACK) {
      std::snprintf(text, sizeof text, "RTL asks for a jam at cycle %u without the model", rtl_jams.front().now);
      checker().error("genlock jam", text);
      rtl_jams.pop_front();
    }
  }
};

GenlockCheck state;

}  // namespace

extern "C" {

void genlock_check_init(int out_line_clocks, int out_total_lines) {
  state.config.out_line_clocks = out_line_clocks;
  state.config.out_total_lines = out_total_lines;
  state.frame_clocks = static_cast<uint32_t>(out_line_clocks * out_total_lines);
  state.model.configure(state.config);
  state.model.reset();
  state.ready = true;
  tb::checker().optional("genlock jam");
}

// Output domain reset: the loop starts again from NONE, and the DAC sends 0x8000 once
void genlock_check_reset(int asserted, long long) {
  if (asserted) {
    state.in_reset = true;
    state.model.configure(state.config);
    state.model.reset();
    state.codes.clear();
    state.model_states.clear();
    state.rtl_states.clear();
    state.model_jams.clear();
    state.rtl_jams.clear();
    state.codes.push_back({0, 0x8000});
    state.have_frame = false;
    state.jam_open = false;
    state.jam_landing = false;
  } else {
    state.in_reset = false;
  }
}

// GENLOCK_CONTROL, GENLOCK_WINDOW and DAC_MANUAL as the output domain holds them
void genlock_check_config(int control, int window, int manual) {
  GenlockConfig& c = state.config;
  c.loop_enable = control & 1;
  c.jam_enable = (control >> 2) & 1;
  c.p_shift = (control >> 4) & 0xF;
  c.kp = (control >> 8) & 0xFF;
  c.ki = (control >> 16) & 0xFF;
  c.i_shift = (control >> 24) & 0x1F;
  c.window = window & 0xFF;
  c.dac_manual = (manual >> 16) & 1;
  c.manual_code = static_cast<uint16_t>(manual & 0xFFFF);
  state.model.configure(c);

  // With DAC_MANUAL.ENABLE set the DAC takes CODE, sent whenever it changes
  int last = state.codes.empty() ? state.last_code : state.codes.back().value;
  if (c.dac_manual && c.manual_code != last)
    state.codes.push_back({0, c.manual_code});
}

// One out_clk cycle outside the output reset, with the raster position and the testbench's own
// detection of a reference line pulse in it
void genlock_check_cycle(int now, int v, int h, int line_pulse, int frame_level) {
  if (!state.ready || state.in_reset)
    return;
  uint32_t cycle = static_cast<uint32_t>(now);
  if (line_pulse)
    state.model.pulse(cycle, v, h, frame_level != 0);
  else
    state.model.tick(cycle);
  if (state.model.state() == GenlockState::HOLDOVER)
    state.holdover_cycles++;
  state.take_events();
  state.age(cycle);
}

void genlock_check_state(int rtl_state, int now) {
  state.rtl_states.push_back({static_cast<uint32_t>(now), rtl_state});
  state.match_states();
}

void genlock_check_jam_request(int now) {
  tb::checker().expect_late_decide();
  state.rtl_jams.push_back({static_cast<uint32_t>(now), 0});
  state.match_jams();
}

// The raster has taken the jam target (output_timing's jam_done); called before the cycle's
// pulse, since the RTL measures a pulse in that cycle with the loop running
void genlock_check_jam_done(int now) {
  state.model.jam_done();
  if (!state.jam_open) {
    char text[120];
    std::snprintf(text, sizeof text, "raster takes a jam at cycle %d that the model did not ask for", now);
    tb::checker().error("genlock jam", text);
    return;
  }
  state.jam_open = false;
  state.jam_landing = true;
  state.jams_done++;
}

// Frame starts of the raster: no frame is shorter than the nominal one, a frame is longer only
// when a jam ends in it, and the frame start after a jam falls on the reference frame position
void genlock_check_frame_start(int now) {
  char text[200];
  uint32_t cycle = static_cast<uint32_t>(now);
  if (state.have_frame) {
    uint32_t length = cycle - state.last_frame_start;
    if (length < state.frame_clocks) {
      std::snprintf(text, sizeof text, "frame of %u cycles ends at cycle %u", length, cycle);
      tb::checker().error("raster frames", text);
    } else if (length > state.frame_clocks) {
      uint32_t extension = length - state.frame_clocks;
      state.extended_frames++;
      if (extension > state.longest_extension)
        state.longest_extension = extension;
      std::snprintf(text, sizeof text, "frame ending at cycle %u extended by %u cycles", cycle, extension);
      state.note(text);
      if (!state.jam_landing || extension >= state.frame_clocks) {
        std::snprintf(text, sizeof text, "frame of %u cycles ends at cycle %u without a jam", length, cycle);
        tb::checker().error("raster frames", text);
      } else {
        tb::checker().pass("raster frames");
      }
    } else {
      tb::checker().pass("raster frames");
    }
  }
  if (state.jam_landing) {
    state.jam_landing = false;
    uint32_t offset = (cycle - state.jam_reference) % state.frame_clocks;
    if (offset != 0) {
      std::snprintf(text, sizeof text, "frame start after the jam at cycle %u is %u cycles past the reference frame "
                    "position (cycle %u)", cycle, offset, state.jam_reference);
      tb::checker().error("genlock jam", text);
    } else {
      tb::checker().pass("genlock jam");
    }
  }
  state.have_frame = true;
  state.last_frame_start = cycle;
}

// A word loaded by the DAC, decoded from its pins by the VCXO model
void genlock_check_dac(int code, long long t) {
  char text[200];
  state.words++;
  if (state.codes.empty()) {
    std::snprintf(text, sizeof text, "DAC word 0x%04x at %.3f us without a predicted update", code, t / 1e6);
    tb::checker().error("genlock dac", text);
    return;
  }
  Pending expected = state.codes.front();
  state.codes.pop_front();
  if (expected.value != code) {
    std::snprintf(text, sizeof text, "DAC word 0x%04x at %.3f us, model 0x%04x from the pulse at cycle %u", code,
                  t / 1e6, expected.value, expected.now);
    tb::checker().error("genlock dac", text);
  } else {
    tb::checker().pass("genlock dac");
  }
  state.last_code = static_cast<uint16_t>(code);
}

// REF_LOST (bit 0) and REF_ACQUIRED (bit 1) raised by the model since the last clear
int genlock_expected_irq(int clear) {
  int bits = state.irq_expected;
  if (clear)
    state.irq_expected = 0;
  return bits;
}

int genlock_model_state() { return static_cast<int>(state.model.state()); }
int genlock_model_code() { return state.model.code(); }
int genlock_model_rejected() { return state.model.rejected(); }
int genlock_model_error() { return state.model.last_error(); }
int genlock_extended_frames() { return state.extended_frames; }
int genlock_jams_done() { return state.jams_done; }
int genlock_jam_open() { return state.jam_open ? 1 : 0; }

void genlock_check_finish() {
  char text[240];
  if (!state.ready)
    return;
  // One update may still be on its way to the pins
  if (state.codes.size() > 1) {
    std::snprintf(text, sizeof text, "%zu predicted DAC words never sent, the first from cycle %u", state.codes.size(),
                  state.codes.front().now);
    tb::checker().error("genlock dac", text);
  }
  if (!state.model_states.empty() || !state.rtl_states.empty()) {
    std::snprintf(text, sizeof text, "%zu model and %zu RTL state changes unmatched at the end", state.model_states.size(),
                  state.rtl_states.size());
    tb::checker().error("genlock state", text);
  }
  std::snprintf(text, sizeof text,
                "genlock: %" PRIu64 " DAC words, %" PRIu64 " loop updates, state %s, code 0x%04x, error %d, "
                "integrator %lld, %u rejected pulses, %d jams, %d extended frames (longest %u cycles)",
                state.words, state.updates, state_name(int(state.model.state())), state.model.code(),
                state.model.last_error(), static_cast<long long>(state.model.integrator()), state.model.rejected(),
                state.jams_done, state.extended_frames, state.longest_extension);
  tb::checker().info(text);
}

}  // extern "C"
