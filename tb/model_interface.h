// Interface between the testbench checker and a reference model of one channel
#ifndef TB_MODEL_INTERFACE_H
#define TB_MODEL_INTERFACE_H

#include <cstdint>
#include <vector>

namespace tbc_model {

// Raster and register settings of the run. Times are in picoseconds of simulation time,
// output times also in out_clk cycles counted from the release of the output reset (the
// RTL's `now`).
struct Config {
  int active_words;
  int active_lines;
  int first_active_ln;
  int out_line_clocks;
  int out_total_lines;
  int guard_lines;
  int band_lines;
  bool ln_enable;
  double out_clock_ps;
};

// Camera frame start: the SAV of the first active line as it leaves the camera pins.
// first_line is 0 for a whole frame and the stored index of the first line sent for a
// frame that the camera resumed in the middle.
struct CameraFrameStart {
  int64_t time_ps;
  uint32_t frame_index;
  int first_line;
};

// One active line, reported when its ending EAV has left the camera pins. good is false
// when its SAV or ending EAV was sent uncorrectable. line_number and crc_match describe the
// words after the EAV that began the line: the line number as sent (-1 when the camera sends
// no line-number words) and whether its CRC words match the bytes they cover.
struct CameraLine {
  int64_t sav_time_ps;
  int64_t end_time_ps;
  uint32_t frame_index;
  int line;
  bool good;
  int line_number;
  bool crc_match;
};

// End of a camera frame: how = 0 at the EAV of the first blanking line, 1 when the next
// frame restarted without blanking, 2 when the clock stopped inside the frame. crc_match
// tells whether the CRC words after that EAV match (for how = 1 those of the restart line).
struct CameraFrameEnd {
  int64_t time_ps;
  uint32_t frame_index;
  int lines_sent;
  int how;
  bool crc_match;
};

// A timing code of a blanking line sent with a changed XY byte, reported as the byte leaves
// the pins. The EAV that ends a frame is reported before its frame end.
struct CameraCode {
  int64_t time_ps;
  bool eav;
  uint8_t xy;
};

// Camera clock stopped (running = false) at its last edge, or returned at its first edge
struct ClockEvent {
  int64_t time_ps;
  bool running;
};

// Channel control written over SPI and the per-channel soft reset. A soft reset is reported
// before its write, a change of CH_CONTROL (ENABLE, LN_ENABLE, guard or band lines) after it.
struct ControlEvent {
  int64_t time_ps;
  bool soft_reset;
  bool enable;
  bool ln_enable;
  int guard_lines;
  int band_lines;
};

// Memory or output domain reset of the DUT, asserted or released, at the time its shared
// reset net changes (the release falls on the clock edge that starts the first cycle out
// of reset, which for the output domain is the cycle with `now` = 0)
struct DomainReset {
  int64_t time_ps;
  bool asserted;
};

// Output decide (v = ACTIVE_LINES, h = 0) of the output frame out_frame + 1
struct Decide {
  int64_t time_ps;
  uint64_t out_cycle;
  uint16_t next_out_frame;
};

// Output go (v = OUT_TOTAL_LINES - 4, h = 0) of the same output frame, reported like decide
struct Go {
  int64_t time_ps;
  uint64_t out_cycle;
  uint16_t next_out_frame;
};

// What one output frame of the channel shows. seq follows the writer's numbering (0 at
// reset, one per camera frame start, modulo 256). line_source[n] gives for output line n:
// -1 black, otherwise the camera frame index whose line fills it; line_substituted[n] is
// the SUBSTITUTED flag expected on it.
struct Outcome {
  uint8_t seq;
  bool hold;
  bool drop;
  bool repeat;
  bool lost;
  uint32_t latency_cycles;
  std::vector<int64_t> line_source;
  std::vector<bool> line_substituted;
};

// A prediction lists every outcome the RTL may legally choose. edge_dependent is set when
// an input of the decision crosses a clock boundary close enough to a synchronizer edge
// that more than one outcome is possible; the first outcome is then the one with the
// earlier arrival.
struct Prediction {
  bool valid;
  bool edge_dependent;
  std::vector<Outcome> outcomes;
};

// Proc amp settings of one channel: M00 to M22 row major, then OFFSET_Y, OFFSET_CB and OFFSET_CR,
// each sign-extended from the bits its register keeps
struct ProcAmp {
  int16_t matrix[9];
  int16_t offsets[3];
};

class ChannelModel {
 public:
  virtual ~ChannelModel() = default;
  virtual void camera_frame_start(const CameraFrameStart& event) = 0;
  virtual void camera_line(const CameraLine& event) = 0;
  virtual void camera_frame_end(const CameraFrameEnd& event) = 0;
  virtual void camera_clock(const ClockEvent& event) = 0;
  virtual void camera_code(const CameraCode& event) = 0;
  virtual void control(const ControlEvent& event) = 0;
  virtual void memory_reset(const DomainReset& event) = 0;
  virtual void output_reset(const DomainReset& event) = 0;
  virtual Prediction output_decide(const Decide& event) = 0;
  // The prediction again at go, with the camera known up to go, because the aligner checks
  // once more at go. A model that predicts at decide only returns an invalid prediction, and
  // the one made at decide stands.
  virtual Prediction output_go(const Go& event) {
    (void)event;
    return Prediction{false, false, {}};
  }
  // The outcome the RTL took for an output frame (index into the outcomes of that frame's
  // latest prediction, the one made at go when it was valid), so that the model follows the
  // RTL after an edge-dependent decision. It comes when the frame has left the port, which is
  // after the next frame's decide.
  virtual void follow(uint16_t out_frame, int outcome_index) = 0;
};

}  // namespace tbc_model

// Factory provided by the model library. It is declared weak: when no model is linked the
// pointer is null and the checker runs its own checks alone.
extern "C++" tbc_model::ChannelModel* tbc_create_channel_model(int channel, const tbc_model::Config& config)
    __attribute__((weak));

// The model's proc amp on a run of payload bytes in port order (Cb, Y0, Cr, Y1, ...), weak like
// the factory. in and out may be the same buffer.
extern "C++" void tbc_model_proc_amp(const tbc_model::ProcAmp& amp, const uint8_t* in, uint8_t* out, int bytes)
    __attribute__((weak));

#endif
