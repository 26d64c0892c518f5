// Test case description

#ifndef TB_CASE_FILE_H
#define TB_CASE_FILE_H

#include <string>
#include <vector>

#include "common.h"

namespace tb {

struct BeamSetup {
  double rate_mbps = 200.0;
  int burst = 4096;
  int credits = 64;
  double drain_mbps = 200.0;
  double modulator_ppm = 0.0;
  int terminals = 4;     // slots 0 .. terminals-1 in use
  int groups = 1;        // slot s hangs from group s % groups
  int quantum = 2048;
  int class_quantum[4] = {0, 2048, 2048, 2048};
  double group_rate_mbps = 0.0;
  int group_burst = 0;
  bool check_rate = false;
  int reserve = 2048;
  int maximum = 47662;
  std::vector<int> slot_quantum;   // per slot, -1 takes quantum
  std::vector<int> slot_group;     // per slot, -1 takes slot % groups
  std::vector<long long> group_increment;  // per group, -1 takes group_rate
  std::vector<int> group_burst_of;         // per group, -1 takes group_burst

  int quantum_of(int slot) const;
  int parent_of(int slot) const;
};

struct Stream {
  double rate_mbps = 0.0;
  std::vector<int> sizes;       // picked uniformly
  int size_low = 0, size_high = 0;
  std::vector<int> beams;
  std::vector<int> classes = {0, 1, 2, 3};
  int terminals = 0;            // 0: every terminal of the beam
  std::vector<int> slots;       // slots to pick from, in place of terminals
  bool in_turn = false;         // beams and slots taken in turn, not at random
  long long count = 0;          // 0: no limit
  Time from = 0, until = NEVER;
  int crc_error_every = 0;
  int truncate_every = 0;
  int unmapped_every = 0;
};

struct Action {
  Time time = 0;
  std::vector<std::string> words;
};

// a DRR share between two terminals of one beam
struct ShareCheck {
  int beam = 0;
  int slot_a = 0, slot_b = 0;
  Time from = 0;
};

struct Case {
  std::string name;
  std::string title;
  uint64_t seed = 1;
  Time duration = 200 * US;   // traffic time
  Time drain = 200 * US;      // quiet time for the no-loss check
  Time rate_from = 0, rate_until = 0;
  double link_ppm = 0.0;
  double link_phase = 0.25;
  Time link_transition = 300;
  double reference_ppm = 0.0;
  Time skew[4] = {0, 0, 0, 0};
  Time link_start = 3000;       // ps after power-up
  Time power_up_reset = 2 * US; // reset_n low at power-up
  bool alarm_pin = false;       // alarm_n low through por, board and pll resets
  BeamSetup beams[8];
  std::vector<Stream> streams;
  std::vector<Action> actions;
  std::vector<Action> boot_actions;  // timed from the first register file answer
  std::vector<ShareCheck> shares;
  bool lockstep = true;
  bool register_sweep = false;  // read every unit's registers at the end
  int expect_corrected = 0;    // at least this many corrected errors
  int expect_double = 0;       // at least this many double errors
  int expect_retrains = 0;     // at least this many ingress retrains
  int expect_truncated = 0;    // at least this many packets cut at the ingress
  int expect_link_failures = 0;  // exactly this many failed link returns
  std::vector<std::string> excused_checks;
};

bool read_case(const std::string &path, Case &result, std::string &error);
std::vector<int> parse_list(const std::string &text, int low, int high);

}  // namespace tb

#endif
