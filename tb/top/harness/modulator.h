// Beam modulator model

#ifndef TB_MODULATOR_H
#define TB_MODULATOR_H

#include <functional>
#include <string>

#include "common.h"

namespace tb {

class Modulator {
 public:
  Modulator(Scheduler &scheduler, int beam, uint8_t *credit_pins);

  // drain at the programmed beam rate of its own clock
  void start(Time time, double drain_mbps, double ppm, int initial_credits);
  void stall(Time from, Time until) { stalls_.push_back({from, until}); }
  void set_ppm(double ppm) { ppm_ = ppm; }
  // a tx reset or flush has reached the pins: end the cut frame and hunt again
  void resynchronize(Time time);

  // called after every evaluation in which the beam pins changed
  void observe(Time time, int clock, int data);

  std::function<void(int beam, std::vector<uint8_t> &payload, Time start, Time end)> on_packet;
  std::function<void(int beam, Time end, const std::string &what)> on_bad_frame;

  uint64_t frames = 0;
  uint64_t crc_errors = 0;
  uint64_t aborted = 0;
  uint64_t toggles = 0;
  int64_t freed() const { return freed_; }
  int64_t buffered = 0;
  int64_t capacity = 0;
  int64_t most_buffered = 0;

 private:
  void complete_nibble(Time time);
  void end_cut_frame();
  void nibble(Time time, int value);
  void byte(Time time, uint8_t value);
  void take(int length);
  void finish_frame(Time time);
  void tick(Time time);
  bool stalled(Time time) const;

  struct Window {
    Time from, until;
  };

  Scheduler &scheduler_;
  int beam_;
  uint8_t *credit_pins_;
  double drain_mbps_ = 200.0;
  double ppm_ = 0.0;
  std::vector<Window> stalls_;
  int64_t freed_ = 0;

  // pin history since the last rising clock edge
  int last_clock_ = 0;
  int last_data_ = 0;
  bool nibble_open_ = false;
  bool cut_pending_ = false;
  Time last_rise_ = 0;
  int level_at_rise_ = 0;
  std::vector<std::pair<Time, int>> changes_;

  // frame decoder
  enum class Phase { HUNT, LENGTH, PAYLOAD, CRC };
  Phase phase_ = Phase::HUNT;
  uint32_t recent_nibbles_ = 0;
  bool low_nibble_ = true;
  int low_value_ = 0;
  int length_ = 0;
  Time frame_start_ = 0;
  std::vector<uint8_t> frame_bytes_;
  int idle_nibbles_ = 1000;
};

}  // namespace tb

#endif
