// Terminal fairness tests

#include <deque>

#include "test_framework.h"

namespace {

struct Pending {
  int slot;
  int class_id;
  int request;
};

struct Share {
  int bytes[2] = {};
  int requests = 0;
  double worst_gap = 0.0;
  int worst_request = -1;
};

constexpr int SLOT_LOW = 5;
constexpr int SLOT_HIGH = 6;
constexpr int QUANTUM_LOW = 2048;
constexpr int QUANTUM_HIGH = 8192;
constexpr int PACKETS = 200;
constexpr int LONGEST = 127;

// Each link return arrives only once `delay` further decisions have been
// asked for, as when the beam decides faster than the read side returns the
// next head. A request that finds nothing to send still counts.
Share share_with_late_returns(int delay) {
  hqos_reset();
  open_shaper(0);
  CHECK_EQ(hqos_set_group(0, 1, (1 << 28) - 1, (1 << 20) - 1), HQOS_ACCEPTED);
  CHECK_EQ(hqos_set_terminal(0, SLOT_LOW, 1, 1, QUANTUM_LOW), HQOS_ACCEPTED);
  CHECK_EQ(hqos_set_terminal(0, SLOT_HIGH, 1, 1, QUANTUM_HIGH), HQOS_ACCEPTED);

  // enqueue alternately, 64 to 127 bytes
  unsigned seed = 12345;
  for (int k = 0; k < PACKETS; k++)
    for (int slot : {SLOT_LOW, SLOT_HIGH}) {
      seed = seed * 1103515245u + 12345u;
      add_packet(0, slot, 0, 64 + int((seed >> 16) % 64));
    }

  Share share;
  std::deque<Pending> pending;
  while (queue_packets(0, SLOT_LOW, 0) > 0 && queue_packets(0, SLOT_HIGH, 0) > 0) {
    if (share.requests == 20 * PACKETS) throw TestFailure{"no progress in 4,000 decision requests"};

    // keep group 1 committed
    CHECK_EQ(hqos_refresh(0, 1), HQOS_ACCEPTED);
    CHECK(hqos_group_tokens(0, 1) >= 0);

    // ask for one decision
    hqos_advance(0, 1 << 16);
    int slot = -1, class_id = -1, length = 0, sequence = 0, packet = -1;
    int status = hqos_decide(0, &slot, &class_id, &length, &sequence, &packet);
    if (status == HQOS_DECIDED) {
      CHECK(slot == SLOT_LOW || slot == SLOT_HIGH);
      share.bytes[slot == SLOT_HIGH] += length;
      CHECK_EQ(hqos_words_consumed(0, (length + 7) / 8), HQOS_ACCEPTED);
      if (queue_packets(0, slot, class_id) > 0) pending.push_back({slot, class_id, share.requests});
    } else {
      CHECK(status == HQOS_IDLE || status == HQOS_WAITING);
    }

    // Count each terminal's bytes in its own quanta. A finished turn leaves
    // less than one longest packet of deficit and an open turn adds at most
    // one quantum, so the two counts differ by at most one round plus one
    // longest packet over the smaller quantum.
    double gap = double(share.bytes[0]) / QUANTUM_LOW - double(share.bytes[1]) / QUANTUM_HIGH;
    if (gap < 0) gap = -gap;
    if (gap > share.worst_gap) {
      share.worst_gap = gap;
      share.worst_request = share.requests;
    }

    // return the links that are due
    while (!pending.empty() && pending.front().request <= share.requests - delay) {
      int head = 0;
      CHECK_EQ(hqos_link_return(0, pending.front().slot, pending.front().class_id, &head),
               HQOS_ACCEPTED);
      pending.pop_front();
    }
    share.requests++;
  }
  return share;
}

}  // namespace

// Deficit round robin gives backlogged terminals bytes in proportion to their
// quanta, here 1 to 4, whatever the delay of the link returns.
TEST(terminal_drr_ratio_with_late_link_returns) {
  const double bound = 1.0 + double(LONGEST) / QUANTUM_LOW;
  std::ostringstream text;
  bool fair = true;
  for (int delay : {0, 1, 2}) {
    Share share = share_with_late_returns(delay);
    double ratio = share.bytes[0] > 0 ? double(share.bytes[1]) / share.bytes[0] : 0.0;
    text << "\n    delay " << delay << ": terminal " << SLOT_LOW << " sent " << share.bytes[0]
         << " bytes, terminal " << SLOT_HIGH << " " << share.bytes[1] << ", ratio 1 to " << ratio
         << ", rounds apart by up to " << share.worst_gap << " (request " << share.worst_request
         << "), allowed " << bound;
    if (share.worst_gap > bound) fair = false;
  }
  if (!fair) throw TestFailure{"terminal shares leave the DRR bound" + text.str()};
}
