// Genlock loop: reference qualification, phase detector, PI filter and DAC code
#ifndef TBC_REF_GENLOCK_H
#define TBC_REF_GENLOCK_H

#include <cstdint>
#include <string>
#include <vector>

namespace tbc_ref {

struct GenlockConfig {
  int out_line_clocks = 3300;
  int out_total_lines = 750;
  int window = 16;  // line pulse spacing tolerance, out_clk cycles
  int kp = 157;
  int p_shift = 2;
  int ki = 254;
  int i_shift = 16;
  bool loop_enable = true;
  bool dac_manual = false;
  uint16_t manual_code = 0x8000;
  bool jam_enable = true;
  int jam_limit = 32;    // |e| at entry above which the raster is jammed
  int lock_limit = 16;   // |e| at four consecutive frame pulses for LOCKED
  int lock_frames = 4;
  int unlock_limit = 64;  // |e| at a frame pulse that drops LOCKED back to ACQUIRING
};

enum class GenlockState { NONE = 0, ACQUIRING = 1, LOCKED = 2, HOLDOVER = 3 };

struct GenlockEvent {
  enum Kind { CODE, STATE, REJECT, JAM };
  Kind kind = CODE;
  uint32_t now = 0;
  uint16_t code = 0;
  GenlockState state = GenlockState::NONE;
  int32_t error = 0;
  std::string text;
};

class GenlockModel {
 public:
  explicit GenlockModel(const GenlockConfig& config);
  void reset();
  void configure(const GenlockConfig& config);

  // A reference line pulse detected in out_clk cycle `now` (the cycle after the two-flop
  // synchronizer shows its rising edge), with the output raster at line v, clock h in that
  // cycle. frame is set when the frame pulse came with it.
  void pulse(uint32_t now, int v, int h, bool frame);
  // Declares every line pulse missing whose window has closed by `now`
  void tick(uint32_t now);
  // The output timing reached the jam target (output_timing.jam_done); the loop starts
  void jam_done() { jam_pending_ = false; }

  uint16_t code() const { return code_; }
  GenlockState state() const { return state_; }
  int32_t last_error() const { return last_error_; }
  int64_t integrator() const { return acc_; }
  bool clamped() const { return clamped_; }
  uint16_t rejected() const { return rejected_; }
  bool jam_pending() const { return jam_pending_; }
  // Raster position (line, clock) that the output raster must take at `now` for a jam
  void jam_target(int& line, int& clock) const {
    line = jam_line_;
    clock = jam_clock_;
  }
  std::vector<GenlockEvent> take_events();

 private:
  int32_t wrap(int64_t value) const;
  void reject(uint32_t now, const char* why);
  void enter(GenlockState state, uint32_t now);
  void loop(uint32_t now, int32_t error);

  GenlockConfig config_;
  GenlockState state_ = GenlockState::NONE;
  int64_t acc_ = 0;
  uint16_t code_ = 0x8000;
  int32_t last_error_ = 0;
  bool clamped_ = false;
  uint16_t rejected_ = 0;

  bool have_pulse_ = false;
  bool previous_accepted_ = false;
  uint32_t last_pulse_ = 0;
  bool counting_ = false;  // an accepted frame pulse started the line count
  int lines_since_frame_ = 0;
  int consecutive_frames_ = 0;
  int locked_frames_ = 0;
  bool jam_pending_ = false;
  int jam_line_ = 0;
  int jam_clock_ = 0;
  std::vector<GenlockEvent> events_;
};

// Closed loop of the model with a VCXO and a house reference, for lock times at any raster.
// The VCXO follows each code at once, and a jam puts the raster on the reference frame
// position at the reference's line active_lines after the jam request.
struct GenlockLoopPlan {
  GenlockConfig config;
  int active_lines = 720;
  double nominal_hz = 74.25e6;
  double vcxo_ppm = 0;             // VCXO offset at mid-scale
  double pull_ppm = 50;            // pull over half the DAC range
  double reference_ppm = 0;        // reference offset against nominal
  double raster_lead_clocks = 0;   // raster ahead of the reference at the start
  double seconds = 4;
};

struct GenlockLoopResult {
  double acquiring_s = -1;  // first entry into ACQUIRING
  double locked_s = -1;     // first entry into LOCKED
  double settled_s = -1;    // last entry into LOCKED, when the loop stays LOCKED to the end
  int lock_entries = 0;
  int peak_error = 0;       // largest |e| from the first entry on
  int jams = 0;
  int final_error = 0;
  uint16_t final_code = 0x8000;
  GenlockState final_state = GenlockState::NONE;
};

GenlockLoopResult run_genlock_loop(const GenlockLoopPlan& plan);

}  // namespace tbc_ref

#endif
