// Scoreboard and reference model lockstep

#ifndef TB_SCOREBOARD_H
#define TB_SCOREBOARD_H

#include <map>
#include <set>
#include <string>

#include "common.h"
#include "hqos_model.h"
#include "hqos_model_dpi.h"

namespace tb {

enum class Expect { MUST, MAY, NEVER_DELIVERED };

struct SentPacket {
  PacketTag tag;
  int beam = -1;
  int slot = -1;
  Expect expect = Expect::MUST;
  Time start = 0;
  Time end = 0;
  bool delivered = false;
  Time delivered_at = 0;
};

struct Delivery {
  Time start;
  int length;
  int terminal;
};

class Scoreboard {
 public:
  Scoreboard();

  hqos::Model model;

  // failure categories, so a report shows each kind once with a count
  void problem(const std::string &category, const std::string &detail);
  void summary() const;

  // ingress side
  void sent(const SentPacket &packet);
  void frame_end(uint32_t id, Time end, bool cut);
  void excuse_until(Time time, int beam);  // packets sent before time may be lost
  void excuse_count(int beam, int count);   // up to count packets of a beam may be lost
  void excuse_any(int count);
  // packets of a beam (-1: any beam) sent from one time until another may be lost
  void excuse_window(Time from, Time until, int beam) { excuse_windows_.push_back({from, until, beam}); }
  // a double error stops the engine serving a queue (class -1: the whole beam)
  void stop_serving(int beam, int slot, int class_id);
  bool in_lockstep(int beam) const { return !suspended_[beam]; }
  long long enqueued[8] = {}, committed[8] = {};

  // beam side
  void delivered(int beam, std::vector<uint8_t> &payload, Time start, Time end);
  void bad_frame(int beam, Time end, const std::string &what);
  void allow_bad_frames(int beam, int count) { bad_allowance_[beam] += count; }

  // engine events in core cycles, in the order the sequencer takes them
  void engine_config(int beam, long long cycle, int increment, int burst);
  void engine_enqueue(int beam, long long cycle, int slot, int class_id, int length, int cells);
  void engine_link(int beam, long long cycle, int slot, int class_id, int length, int failed);
  void engine_refresh(int beam, long long cycle, int group);
  void engine_counts(int beam, long long cycle, int consumed, int completed);
  void engine_decision_start(int beam, long long cycle, long long tokens);
  void engine_commit(int beam, long long cycle, int slot, int class_id, int length, int sequence,
                     int want_next);
  void engine_no_send(int beam, long long cycle, int room_wait);
  void core_reset(long long cycle);

  // end of run checks
  void check_no_loss();
  void check_rate(int beam, Time from, Time until, double expected_mbps, double tolerance);
  void check_share(int beam, int slot_a, int slot_b, int quantum_a, int quantum_b, Time from);
  // failed link returns that a case injects, each flushing its queue
  void expect_link_failures(int count) { link_failures_allowed_ = count; }
  int link_failures() const { return link_failures_seen_; }
  int delivered_count() const { return delivered_total_; }
  int sent_count() const { return int(packets_.size()); }
  int decisions() const { return decisions_; }
  long long beam_bytes(int beam) const { return beam_bytes_[beam]; }

 private:
  void advance(int beam, long long cycle);
  void accept(int beam, std::vector<uint8_t> &payload, Time start, Time end);

  std::map<uint32_t, SentPacket> packets_;
  std::map<int, uint32_t> last_flow_sequence_;
  std::vector<Delivery> deliveries_[8];
  std::map<std::string, int> problems_;
  std::map<std::string, std::string> first_problem_;
  long long last_cycle_[8] = {};
  bool configured_[8] = {};
  int excused_count_[8] = {};
  int excused_any_ = 0;
  struct Window {
    Time from, until;
    int beam;
  };
  std::vector<Window> excuse_windows_;
  bool after_cut_ = false;
  bool planted_ = false;
  bool suspended_[8] = {};
  std::vector<std::pair<int, int>> stopped_flows_;
  int bad_allowance_[8] = {};
  int decisions_ = 0;
  int delivered_total_ = 0;
  long long beam_bytes_[8] = {};
  uint16_t last_consumed_[8] = {};
  int link_failures_allowed_ = 0;
  int link_failures_seen_ = 0;
  bool decision_open_[8] = {};
};

Scoreboard &scoreboard();

}  // namespace tb

#endif
