// Camera token stream rebuilt from line-level camera events
#ifndef TBC_REF_CAMERA_SYNTH_H
#define TBC_REF_CAMERA_SYNTH_H

#include <algorithm>
#include <functional>
#include <vector>

#include "model.h"

namespace tbc_ref {

// The testbench reports frame starts, finished lines, frame ends and clock events. The
// synthesizer turns them into the tokens the camera core decodes, fills in the blanking
// lines from the measured line rhythm, and can continue the stream into the future for a
// forecast. It holds back a line's SAV until the line is reported, because only then is its
// code known to be good.
class CameraSynth {
 public:
  using Sink = std::function<void(const CameraToken&)>;
  using ClockSink = std::function<void(Ps, bool)>;

  CameraSynth(int camera, const Raster& raster, double out_period_ps);

  void frame_start(Ps sav_ps, int64_t frame, int first_line, const Sink& sink);
  // line_number is the number sent after the EAV that began the line (-1: its own number),
  // crc_match whether the CRC words after that EAV matched
  void line(Ps sav_ps, Ps end_ps, int64_t frame, int line, bool good, int line_number, bool crc_match,
            const Sink& sink);
  void frame_end(Ps eav_ps, int64_t frame, int lines_sent, int how, bool crc_match, const Sink& sink);
  void clock(Ps ps, bool running, const Sink& sink, const ClockSink& clock_sink);
  // A blanking code sent with a changed XY byte, which replaces the code the rhythm gives
  void code(Ps ps, bool eav, uint8_t xy) { codes_.push_back({ps, eav, xy}); }
  // Blanking codes whose time has come, while the camera is between frames
  void fill_blank(Ps until, const Sink& sink);
  // Tokens up to `until` as a regular camera would send them from here on
  void extrapolate(Ps until, const Sink& sink, const ClockSink& clock_sink) const;
  // Every token before this time has been emitted
  Ps confirmed() const;
  double line_period_ps() const { return period_ps_; }
  double cam_period_ps() const { return cam_period(); }
  int clocks_per_line() const { return line_clocks(); }
  // Latest time the caller knows of; a camera not heard from is quiet until then
  void note_time(Ps ps) { latest_ = std::max(latest_, ps); }

 private:
  enum Phase { UNKNOWN, ACTIVE, BLANK, RESTART, STOPPED };

  int line_clocks() const;
  double cam_period() const { return period_ps_ / line_clocks(); }
  Ps eav_to_sav() const;
  void emit_eav(Ps eav_ps, bool v, int line_number, bool crc_match, const Sink& sink) const;
  void emit_sav(Ps sav_ps, bool v, bool good, const LineData& data, const Sink& sink) const;
  // XY of a blanking code as sent: the reported one within a quarter line of its time, or
  // the regular code
  struct Code {
    Ps ps;
    bool eav;
    uint8_t xy;
  };
  const Code* reported_code(Ps ps, bool eav) const;
  uint8_t blank_xy(Ps ps, bool eav) const;
  // Blanking codes whose SAV, or whose line's SAV, comes before `until`
  void blank_before(Ps until, const Sink& sink);

  int camera_;
  Raster raster_;
  double nominal_cam_ps_;
  double period_ps_;
  Phase phase_ = UNKNOWN;
  int64_t frame_ = -1;
  int lines_in_frame_ = 0;
  int last_line_ = -1;
  Ps last_sav_ = -1;
  bool eav_pending_ = false;
  Ps eav_ps_ = 0;
  Ps frame_sav_ps_ = -1;  // SAV of the first line of the frame, not yet reported
  int first_line_ = 0;
  Ps blank_eav_ps_ = 0;    // EAV of the blanking line whose SAV comes next
  bool blank_sav_next_ = false;
  int blank_line_number_ = 0;
  // Blanking lines begun since the frame end, the frame end's own line counting as the first
  int blank_index_ = 0;
  Ps return_ps_ = -1;
  std::vector<Code> codes_;
  Ps emitted_ = 0;
  Ps latest_ = 0;
};

}  // namespace tbc_ref

#endif
