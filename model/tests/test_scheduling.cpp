// Scheduling arithmetic tests

#include <cmath>

#include "test_framework.h"

namespace {

struct Expected {
  int slot;
  int class_id;
  int length;
};

void expect_sequence(int beam, const std::vector<Expected> &expected) {
  for (size_t k = 0; k < expected.size(); k++) {
    Sent sent = decide_and_return(beam);
    if (sent.slot != expected[k].slot || sent.class_id != expected[k].class_id ||
        sent.length != expected[k].length) {
      std::ostringstream text;
      text << "decision " << k + 1 << " sent (" << sent.slot << ", " << sent.class_id << ", "
           << sent.length << "), expected (" << expected[k].slot << ", " << expected[k].class_id
           << ", " << expected[k].length << ")";
      throw TestFailure{text.str()};
    }
  }
}

int class_deficit(int beam, int slot, int class_id) {
  int deficit = -1;
  hqos_queue_state(beam, slot, class_id, nullptr, nullptr, &deficit, nullptr);
  return deficit;
}

}  // namespace

TEST(drr_terminals_and_classes_hand_worked) {
  open_shaper(0);
  hqos_set_terminal(0, 3, 1, 0, 3000);
  hqos_set_terminal(0, 7, 1, 0, 1000);
  for (int k = 0; k < 4; k++) add_packet(0, 3, 1, 1500);
  for (int k = 0; k < 2; k++) add_packet(0, 3, 2, 1000);
  for (int k = 0; k < 2; k++) add_packet(0, 7, 1, 2000);
  for (int k = 0; k < 3; k++) add_packet(0, 7, 2, 700);

  // Worked by hand: A = slot 3 (quantum 3000), B = slot 7 (quantum 1000, effective 2048),
  // every class quantum effective 2048, links returned before the next decision.
  //  1 A fresh 3000, c1 fresh 2048: A1 1500, A 1500, c1 548
  //  2 c1 548 < 1500 passed, c2 fresh 2048: A2 1000, A 500, c2 1048
  //  3 A2 fits c2 but A 500 < 1000, A passed; B fresh 2048, c1 2048: B1 2000, B 48, c1 48
  //  4 B tries c2 700 > 48, B passed; A 3500, c2 1048: A2 1000, A 2500, c2 empties
  //  5 c1 548 + 2048: A1 1500, A 1000, c1 1096
  //  6 A needs 1500 > 1000, A passed; B 2096, c1 passed, c2 2048: B2 700, B 1396, c2 1348
  //  7 B2 700, B 696, c2 648
  //  8 c2 passed, c1 2096 needs 2000 > 696, B passed; A 4000, c1 3144: A1 1500, A 2500,
  //    c1 1644, and A keeps its turn because c1 still holds a packet
  //  9 c1 1644: A1 1500, c1 empties, A holds nothing so A deficit 0 and pointer 4
  // 10 B 2744, c2 648 < 700 passed, c1 2096: B1 2000, B 744, c1 empties
  // 11 c2 648 + 2048: B2 700, B holds nothing so B deficit 0 and pointer 8
  expect_sequence(0, {{3, 1, 1500}, {3, 2, 1000}});
  CHECK_EQ(terminal_deficit(0, 3), 500);
  CHECK_EQ(class_deficit(0, 3, 1), 548);
  CHECK_EQ(class_deficit(0, 3, 2), 1048);
  expect_sequence(0, {{7, 1, 2000}});
  CHECK_EQ(terminal_deficit(0, 3), 500);
  CHECK_EQ(terminal_deficit(0, 7), 48);
  expect_sequence(0, {{3, 2, 1000}});
  CHECK_EQ(terminal_deficit(0, 3), 2500);
  CHECK_EQ(class_deficit(0, 3, 2), 0);
  CHECK_EQ(class_deficit(0, 7, 1), 48);
  expect_sequence(0, {{3, 1, 1500}, {7, 2, 700}});
  CHECK_EQ(terminal_deficit(0, 7), 1396);
  CHECK_EQ(class_deficit(0, 7, 2), 1348);
  CHECK_EQ(class_deficit(0, 3, 1), 1096);
  expect_sequence(0, {{7, 2, 700}, {3, 1, 1500}});
  CHECK_EQ(terminal_deficit(0, 3), 2500);
  CHECK_EQ(class_deficit(0, 3, 1), 1644);
  CHECK_EQ(terminal_deficit(0, 7), 696);
  int current_valid = -1, current = -1, pointer = -1;
  hqos_group_state(0, 0, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 1);
  CHECK_EQ(current, 3);
  expect_sequence(0, {{3, 1, 1500}});
  CHECK_EQ(terminal_deficit(0, 3), 0);
  hqos_group_state(0, 0, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 0);
  CHECK_EQ(pointer, 4);
  expect_sequence(0, {{7, 1, 2000}});
  CHECK_EQ(terminal_deficit(0, 7), 744);
  expect_sequence(0, {{7, 2, 700}});
  CHECK_EQ(terminal_deficit(0, 3), 0);
  CHECK_EQ(terminal_deficit(0, 7), 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);

  hqos_group_state(0, 0, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 0);
  CHECK_EQ(pointer, 8);
  hqos_class_state(0, 3, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 0);
  CHECK_EQ(pointer, 2);
  hqos_class_state(0, 7, &current_valid, &current, &pointer);
  CHECK_EQ(pointer, 3);
}

TEST(drr_unequal_quanta_several_rounds) {
  open_shaper(0);
  hqos_set_terminal(0, 0, 1, 0, 4096);
  hqos_set_terminal(0, 1, 1, 0, 0);
  for (int slot = 0; slot < 2; slot++) {
    for (int k = 0; k < 20; k++) add_packet(0, slot, 0, 1000);
    add_packet(0, slot, 1, 1500);
  }

  // X = slot 0 gets 4096 + 96 per round of which it sends 4000, Y = slot 1 gets 2048 + 48
  // and sends 2000, so five rounds give X 4 and Y 2 packets each. X then sends its class 1
  // packet and leaves, and Y sends its last ten class 0 packets and its class 1 packet.
  std::vector<Expected> expected;
  for (int round = 0; round < 5; round++) {
    for (int k = 0; k < 4; k++) expected.push_back({0, 0, 1000});
    for (int k = 0; k < 2; k++) expected.push_back({1, 0, 1000});
  }
  expected.push_back({0, 1, 1500});
  for (int k = 0; k < 10; k++) expected.push_back({1, 0, 1000});
  expected.push_back({1, 1, 1500});

  expect_sequence(0, {expected.begin(), expected.begin() + 4});
  CHECK_EQ(terminal_deficit(0, 0), 96);
  expect_sequence(0, {expected.begin() + 4, expected.begin() + 6});
  CHECK_EQ(terminal_deficit(0, 1), 48);
  expect_sequence(0, {expected.begin() + 6, expected.begin() + 12});
  CHECK_EQ(terminal_deficit(0, 0), 192);
  CHECK_EQ(terminal_deficit(0, 1), 96);
  expect_sequence(0, {expected.begin() + 12, expected.end()});
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);
}

TEST(class_zero_strict_priority) {
  open_shaper(0);
  hqos_set_terminal(0, 9, 1, 0, 0);
  add_packet(0, 9, 1, 1000);
  add_packet(0, 9, 1, 1000);
  add_packet(0, 9, 2, 800);
  add_packet(0, 9, 0, 500);
  add_packet(0, 9, 0, 500);

  // Class 0 goes first and leaves class state alone
  expect_sequence(0, {{9, 0, 500}, {9, 0, 500}});
  int current_valid = -1, current = -1, pointer = -1;
  hqos_class_state(0, 9, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 0);
  CHECK_EQ(pointer, 1);
  CHECK_EQ(class_deficit(0, 9, 1), 0);

  // Class 1 starts its turn with 2048
  expect_sequence(0, {{9, 1, 1000}});
  CHECK_EQ(class_deficit(0, 9, 1), 1048);

  // A late class 0 packet preempts the class 1 turn
  add_packet(0, 9, 0, 300);
  expect_sequence(0, {{9, 0, 300}});
  hqos_class_state(0, 9, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 1);
  CHECK_EQ(current, 1);
  CHECK_EQ(class_deficit(0, 9, 1), 1048);

  // Class 1 resumes, empties, class 2 follows
  expect_sequence(0, {{9, 1, 1000}});
  CHECK_EQ(class_deficit(0, 9, 1), 0);
  expect_sequence(0, {{9, 2, 800}});
}

TEST(class_drr_quanta) {
  open_shaper(0);
  hqos_set_terminal(0, 4, 1, 0, 60000);
  hqos_set_class_quantum(0, 4, 1, 4096);
  hqos_set_class_quantum(0, 4, 2, 0);
  hqos_set_class_quantum(0, 4, 3, 3000);
  for (int class_id = 1; class_id < 4; class_id++)
    for (int k = 0; k < 6; k++) add_packet(0, 4, class_id, 1000);

  // Worked by hand with 1000-byte packets: c1 4096 sends 4 (96 left), c2 2048 sends 2
  // (48 left), c3 3000 sends 3 (0 left), c1 4192 sends its last 2, c2 2096 sends 2 (96
  // left), c3 3000 sends its last 3, c2 2144 sends its last 2.
  std::vector<Expected> expected;
  int turns[][2] = {{1, 4}, {2, 2}, {3, 3}, {1, 2}, {2, 2}, {3, 3}, {2, 2}};
  for (auto &turn : turns)
    for (int k = 0; k < turn[1]; k++) expected.push_back({4, turn[0], 1000});
  expect_sequence(0, {expected.begin(), expected.begin() + 6});
  CHECK_EQ(class_deficit(0, 4, 1), 96);
  CHECK_EQ(class_deficit(0, 4, 2), 48);
  expect_sequence(0, {expected.begin() + 6, expected.end()});
  CHECK_EQ(terminal_deficit(0, 4), 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);
}

TEST(class_turn_kept_while_link_pending) {
  open_shaper(0);
  hqos_set_terminal(0, 2, 1, 0, 60000);
  hqos_set_class_quantum(0, 2, 1, 10000);
  for (int k = 0; k < 3; k++) add_packet(0, 2, 1, 1000);
  add_packet(0, 2, 2, 600);
  add_packet(0, 2, 3, 400);

  // Class 1 keeps its turn while the link returns in time
  Sent sent = decide_one(0);
  CHECK_EQ(sent.class_id, 1);
  CHECK_EQ(class_deficit(0, 2, 1), 9000);
  int length = 0;
  CHECK_EQ(hqos_link_return(0, 2, 1, &length), HQOS_ACCEPTED);
  CHECK_EQ(length, 1000);
  sent = decide_one(0);
  CHECK_EQ(sent.class_id, 1);
  CHECK_EQ(class_deficit(0, 2, 1), 8000);

  // A link still pending keeps the class turn and its deficit, so classes 2 and 3 wait
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);
  CHECK_EQ(hqos_active_classes(0, 2), 12);
  CHECK_EQ(hqos_active_terminals(0, 0, 0), 0);
  CHECK_EQ(hqos_active_groups(0), 0);
  CHECK_EQ(class_deficit(0, 2, 1), 8000);
  int current_valid = -1, current = -1, pointer = -1;
  hqos_class_state(0, 2, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 1);
  CHECK_EQ(current, 1);
  CHECK_EQ(terminal_deficit(0, 2), 58000);

  // The last class 1 packet ends its turn, then classes 2 and 3 follow
  CHECK_EQ(hqos_link_return(0, 2, 1, &length), HQOS_ACCEPTED);
  sent = decide_one(0);
  CHECK_EQ(sent.class_id, 1);
  CHECK_EQ(class_deficit(0, 2, 1), 0);
  hqos_class_state(0, 2, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 0);
  CHECK_EQ(pointer, 2);
  CHECK_EQ(terminal_deficit(0, 2), 57000);
  sent = decide_one(0);
  CHECK_EQ(sent.class_id, 2);
  sent = decide_one(0);
  CHECK_EQ(sent.class_id, 3);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);
  CHECK_EQ(terminal_deficit(0, 2), 0);
}

TEST(terminal_turn_kept_while_link_pending) {
  open_shaper(0);
  hqos_set_terminal(0, 0, 1, 0, 4096);
  hqos_set_terminal(0, 1, 1, 0, 0);
  for (int slot = 0; slot < 2; slot++)
    for (int k = 0; k < 3; k++) add_packet(0, slot, 1, 1000);

  // A = slot 0 starts with 4096 and keeps its turn while its only queue waits
  Sent sent = decide_one(0);
  CHECK_EQ(sent.slot, 0);
  CHECK_EQ(terminal_deficit(0, 0), 3096);
  int current_valid = -1, current = -1, pointer = -1;
  hqos_group_state(0, 0, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 1);
  CHECK_EQ(current, 0);
  CHECK_EQ(hqos_active_terminals(0, 0, 0), 2);

  // B = slot 1 is active, but the group is not chosen until A's link returns
  CHECK_EQ(hqos_active_groups(0), 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);
  CHECK_EQ(terminal_deficit(0, 0), 3096);
  CHECK_EQ(terminal_deficit(0, 1), 0);

  // A goes on with 3096 and ends its turn when it is empty, then B takes two turns
  int length = 0;
  CHECK_EQ(hqos_link_return(0, 0, 1, &length), HQOS_ACCEPTED);
  CHECK_EQ(hqos_words_consumed(0, 125), HQOS_ACCEPTED);
  expect_sequence(0, {{0, 1, 1000}, {0, 1, 1000}});
  CHECK_EQ(terminal_deficit(0, 0), 0);
  hqos_group_state(0, 0, &current_valid, &current, &pointer);
  CHECK_EQ(current_valid, 0);
  CHECK_EQ(pointer, 1);
  expect_sequence(0, {{1, 1, 1000}, {1, 1, 1000}});
  CHECK_EQ(terminal_deficit(0, 1), 48);
  expect_sequence(0, {{1, 1, 1000}});
  CHECK_EQ(terminal_deficit(0, 1), 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);
}

TEST(waiting_terminal_keeps_turn_while_group_idle) {
  open_shaper(0);
  hqos_set_terminal(0, 0, 1, 0, 4096);
  hqos_set_terminal(0, 1, 1, 0, 0);
  hqos_set_terminal(0, 2, 1, 1, 3000);
  for (int k = 0; k < 20; k++) {
    add_packet(0, 0, 1, 1000);
    add_packet(0, 1, 1, 1000);
  }
  for (int k = 0; k < 40; k++) add_packet(0, 2, 1, 1000);

  // Worked by hand: A = slot 0 (quantum 4096) and B = slot 1 (2048) in group 0, C = slot 2
  // (3000) alone in group 1, one class each, 1000-byte packets. Every link returns right
  // after the decision that follows its own. Groups 0 and 1 take turns (committed for the
  // first two decisions, excess after), since C waits at every group 0 decision and
  // group 1 is then idle. C keeps its turn through those decisions and sends 3 per turn.
  // In group 0 every link is back by the group's next decision, so A sends 4 per turn
  // (4096 + 96 per round left over) and B 2 (2048 + 48).
  std::vector<int> group_zero;
  for (int round = 0; round < 3; round++)
    for (int slot : {0, 0, 0, 0, 1, 1}) group_zero.push_back(slot);

  int bytes[3] = {};
  Sent previous;
  for (int decision = 1; decision <= 36; decision++) {
    int expected = decision % 2 == 1 ? group_zero[(decision - 1) / 2] : 2;

    // C waits with 2000 left while group 1 is idle
    if (decision == 3) {
      CHECK_EQ(hqos_active_groups(0), 1);
      CHECK_EQ(terminal_deficit(0, 2), 2000);
      int current_valid = -1, current = -1;
      hqos_group_state(0, 1, &current_valid, &current, nullptr);
      CHECK_EQ(current_valid, 1);
      CHECK_EQ(current, 2);
    }

    hqos_advance(0, 1 << 16);
    Sent sent = decide_one(0);
    if (sent.slot != expected) {
      std::ostringstream text;
      text << "decision " << decision << " sent slot " << sent.slot << ", expected " << expected;
      throw TestFailure{text.str()};
    }
    CHECK_EQ(sent.length, 1000);
    bytes[sent.slot] += sent.length;
    hqos_words_consumed(0, 125);

    // Return the link left pending by the decision before
    int length = 0;
    if (decision > 1)
      CHECK_EQ(hqos_link_return(0, previous.slot, previous.class_id, &length), HQOS_ACCEPTED);
    previous = sent;

    // A kept its turn through the group 1 decision, C goes on from 2000
    if (decision == 2) CHECK_EQ(terminal_deficit(0, 0), 3096);
    if (decision == 4) CHECK_EQ(terminal_deficit(0, 2), 1000);
    if (decision == 12) {
      CHECK_EQ(terminal_deficit(0, 0), 96);
      CHECK_EQ(terminal_deficit(0, 1), 48);
    }
  }

  // Three rounds share group 0 by quantum
  CHECK_EQ(bytes[0], 12000);
  CHECK_EQ(bytes[1], 6000);
  CHECK_EQ(bytes[2], 18000);
  CHECK_EQ(terminal_deficit(0, 0), 288);
  CHECK_EQ(terminal_deficit(0, 1), 144);
  CHECK_EQ(terminal_deficit(0, 2), 0);
}

TEST(want_next_wait) {
  open_shaper(0);
  hqos_set_terminal(0, 12, 1, 5, 8000);
  add_packet(0, 12, 2, 100);
  add_packet(0, 12, 2, 200);
  add_packet(0, 12, 2, 300);

  // Dequeue leaves the queue waiting and every level inactive
  Sent sent = decide_one(0);
  CHECK_EQ(sent.length, 100);
  CHECK_EQ(sent.sequence, 1);
  int packets = 0, bytes = 0, deficit = 0, want_next = 0;
  hqos_queue_state(0, 12, 2, &packets, &bytes, &deficit, &want_next);
  CHECK_EQ(packets, 2);
  CHECK_EQ(bytes, 500);
  CHECK_EQ(want_next, 1);
  CHECK_EQ(hqos_active_classes(0, 12), 0);
  CHECK_EQ(hqos_active_terminals(0, 5, 0), 0);
  CHECK_EQ(hqos_active_summary(0, 5), 0);
  CHECK_EQ(hqos_active_groups(0), 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);

  // A waiting terminal that holds packets keeps its turn and its deficit
  CHECK_EQ(terminal_deficit(0, 12), 7900);
  int current_valid = -1, current = -1;
  hqos_group_state(0, 5, &current_valid, &current, nullptr);
  CHECK_EQ(current_valid, 1);
  CHECK_EQ(current, 12);

  // An enqueue behind a waiting head stays waiting
  add_packet(0, 12, 2, 400);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_IDLE);

  // Link return gives the next length and the active bits
  int length = 0;
  CHECK_EQ(hqos_link_return(0, 12, 2, &length), HQOS_ACCEPTED);
  CHECK_EQ(length, 200);
  CHECK_EQ(hqos_active_classes(0, 12), 4);
  CHECK_EQ(hqos_active_terminals(0, 5, 0), 1 << 12);
  CHECK_EQ(hqos_active_summary(0, 5), 1);
  CHECK_EQ(hqos_active_groups(0), 1 << 5);
  sent = decide_and_return(0);
  CHECK_EQ(sent.length, 200);
  sent = decide_and_return(0);
  CHECK_EQ(sent.length, 300);
  CHECK_EQ(terminal_deficit(0, 12), 7400);
  sent = decide_one(0);
  CHECK_EQ(sent.length, 400);
  CHECK_EQ(sent.sequence, 4);
  CHECK_EQ(terminal_deficit(0, 12), 0);
  hqos_group_state(0, 5, &current_valid, nullptr, nullptr);
  CHECK_EQ(current_valid, 0);

  // The last packet leaves nothing to wait for
  hqos_queue_state(0, 12, 2, &packets, &bytes, &deficit, &want_next);
  CHECK_EQ(packets, 0);
  CHECK_EQ(want_next, 0);
  add_packet(0, 12, 2, 500);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_DECIDED);

  // A link return nobody waits for is a protocol error
  CHECK_EQ(hqos_link_return(0, 12, 2, &length), HQOS_ERROR);
  expected_model_errors = 1;
}

TEST(committed_groups_before_excess) {
  open_shaper(0);
  for (int group = 0; group < 3; group++) {
    hqos_set_terminal(0, group, 1, group, 0);
    for (int k = 0; k < 5; k++) add_packet(0, group, 0, 1000);
  }
  hqos_set_group(0, 1, 3000 << 16, 3000);
  hqos_refresh(0, 1);
  CHECK_EQ(hqos_group_tokens(0, 1), 3000LL << 16);

  // Worked by hand: tokens 0, 3000, 0 are all committed. Committed round robin serves
  // g0 (-1000), g1 (2000), g2 (-1000), then g1 alone until it is negative (1000, 0,
  // -1000). Excess round robin then serves g0, g1, g2, g0, g2, g0, g2, g0, g2.
  std::vector<Expected> expected;
  for (int group : {0, 1, 2, 1, 1, 1, 0, 1, 2, 0, 2, 0, 2, 0, 2})
    expected.push_back({group, 0, 1000});
  expect_sequence(0, {expected.begin(), expected.begin() + 6});
  int committed = -1, excess = -1;
  hqos_pointers(0, &committed, &excess);
  CHECK_EQ(committed, 2);
  CHECK_EQ(excess, 0);
  expect_sequence(0, {expected.begin() + 6, expected.end()});
  hqos_pointers(0, &committed, &excess);
  CHECK_EQ(committed, 2);
  CHECK_EQ(excess, 3);
  for (int group = 0; group < 3; group++)
    CHECK_EQ(hqos_group_tokens(0, group), -(1000LL << 16));
}

TEST(committed_round_robin) {
  open_shaper(0);
  for (int group : {2, 5, 9, 11}) {
    hqos_set_group(0, group, 100 << 16, 10000);
    for (int k = 0; k < 10; k++) hqos_refresh(0, group);
  }
  for (int group : {2, 5, 9}) {
    hqos_set_terminal(0, group * 10, 1, group, 0);
    for (int k = 0; k < 4; k++) add_packet(0, group * 10, 0, 64);
  }

  // Group 11 has tokens but no terminal
  std::vector<Expected> expected;
  for (int round = 0; round < 4; round++)
    for (int group : {2, 5, 9}) expected.push_back({group * 10, 0, 64});
  expect_sequence(0, expected);
  for (int group : {2, 5, 9}) CHECK_EQ(hqos_group_tokens(0, group), (1000LL - 256) << 16);
  CHECK_EQ(hqos_group_tokens(0, 11), 1000LL << 16);
  int committed = -1, excess = -1;
  hqos_pointers(0, &committed, &excess);
  CHECK_EQ(committed, 10);
  CHECK_EQ(excess, 0);
}

TEST(group_bucket_refresh_and_cap) {
  // 1.5 bytes per epoch, burst 3 bytes
  hqos_set_group(0, 4, 0x18000, 3);
  hqos_refresh(0, 4);
  CHECK_EQ(hqos_group_tokens(0, 4), 0x18000LL);
  hqos_refresh(0, 4);
  CHECK_EQ(hqos_group_tokens(0, 4), 0x30000LL);
  hqos_refresh(0, 4);
  CHECK_EQ(hqos_group_tokens(0, 4), 0x30000LL);

  // Committed service takes the group 61 bytes below zero
  open_shaper(0);
  hqos_set_terminal(0, 0, 1, 4, 0);
  hqos_set_terminal(0, 1, 1, 6, 0);
  hqos_set_group(0, 6, 0, 0);
  add_packet(0, 0, 0, 64);
  add_packet(0, 0, 1, 64);
  add_packet(0, 1, 0, 64);
  add_packet(0, 1, 1, 64);
  hqos_refresh(0, 6);
  expect_sequence(0, {{0, 0, 64}});
  CHECK_EQ(hqos_group_tokens(0, 4), -(61LL << 16));

  // Group 6 is still committed at exactly 0, then negative
  expect_sequence(0, {{1, 0, 64}});
  CHECK_EQ(hqos_group_tokens(0, 6), -(64LL << 16));

  // 40 refreshes leave 1 byte missing, the 41st makes group 4 committed again
  for (int k = 0; k < 40; k++) hqos_refresh(0, 4);
  CHECK_EQ(hqos_group_tokens(0, 4), -(1LL << 16));
  int committed = -1, excess = -1;
  hqos_pointers(0, &committed, &excess);
  CHECK_EQ(excess, 0);
  expect_sequence(0, {{0, 1, 64}});
  hqos_pointers(0, &committed, &excess);
  CHECK_EQ(excess, 5);
  hqos_refresh(0, 4);
  CHECK_EQ(hqos_group_tokens(0, 4), 0x8000LL);

  // The widest values saturate at the burst without wrapping
  hqos_set_group(0, 8, (1 << 28) - 1, (1 << 20) - 1);
  for (int k = 0; k < 300; k++) hqos_refresh(0, 8);
  CHECK_EQ(hqos_group_tokens(0, 8), ((1LL << 20) - 1) << 16);
  CHECK_EQ(hqos_set_group(0, 8, 1 << 28, 0), HQOS_ERROR);
  expected_model_errors = 1;
}

TEST(beam_shaper_rate_within_one_percent) {
  const double core_hz = 90e6;
  const long long window = 9000000;
  struct Case {
    double rate;
    long long increment;
    int length;
  };
  std::vector<Case> cases = {
      {200e6, std::llround(200e6 / 8 / core_hz * (1 << 24)), 64},
      {200e6, std::llround(0.27778 * (1 << 24)), 64},
      {200e6, std::llround(200e6 / 8 / core_hz * (1 << 24)), 1500},
      {50e6, std::llround(50e6 / 8 / core_hz * (1 << 24)), 2047},
      {1e6, std::llround(1e6 / 8 / core_hz * (1 << 24)), 64}};

  for (const Case &item : cases) {
    hqos_reset();
    CHECK_EQ(hqos_set_beam(0, int(item.increment), 4096), HQOS_ACCEPTED);
    hqos_set_terminal(0, 0, 1, 0, 0);
    add_packet(0, 0, 0, item.length);
    add_packet(0, 0, 1, item.length);

    // Decide whenever the shaper allows, with an idle framer
    long long cycle = 0;
    long long bytes = 0;
    while (cycle < window) {
      Sent sent;
      int result = hqos_decide(0, &sent.slot, &sent.class_id, &sent.length, &sent.sequence,
                               &sent.packet);
      if (result == HQOS_DECIDED) {
        bytes += sent.length;
        int length = 0;
        if (queue_packets(0, sent.slot, sent.class_id) > 0)
          hqos_link_return(0, sent.slot, sent.class_id, &length);
        hqos_words_consumed(0, (sent.length + 7) / 8);
        add_packet(0, sent.slot, sent.class_id, item.length);
        continue;
      }
      CHECK_EQ(result, HQOS_TOKENS);
      long long missing = -hqos_beam_tokens(0);
      long long wait = (missing + item.increment - 1) / item.increment;
      CHECK(wait > 0);
      hqos_advance(0, wait);
      cycle += wait;
    }
    double measured = double(bytes) * 8 / (double(cycle) / core_hz);
    double error = std::fabs(measured - item.rate) / item.rate;
    std::printf("\n    %.0f b/s programmed (increment %lld, %d bytes): %.1f b/s, error %.4f%%",
                item.rate, item.increment, item.length, measured, error * 100);
    CHECK(error < 0.01);
  }
  std::printf("\n%-44s ", "");
}

TEST(beam_shaper_cap_and_sign) {
  CHECK_EQ(hqos_set_beam(0, 4660338, 4096), HQOS_ACCEPTED);
  hqos_set_terminal(0, 0, 1, 0, 0);
  for (int k = 0; k < 80; k++) add_packet(0, 0, k % 2, 64);

  // Idle time saturates at the burst
  hqos_advance(0, 1000000);
  CHECK_EQ(hqos_beam_tokens(0), 4096LL << 24);

  // 4096 bytes allow 65 decisions, since the 65th starts at exactly 0
  int decided = 0;
  while (true) {
    Sent sent;
    int result = hqos_decide(0, &sent.slot, &sent.class_id, &sent.length, &sent.sequence,
                             &sent.packet);
    if (result != HQOS_DECIDED) {
      CHECK_EQ(result, HQOS_TOKENS);
      break;
    }
    decided++;
    int length = 0;
    if (queue_packets(0, sent.slot, sent.class_id) > 0)
      hqos_link_return(0, sent.slot, sent.class_id, &length);
    hqos_words_consumed(0, 8);
  }
  CHECK_EQ(decided, 65);
  CHECK_EQ(hqos_beam_tokens(0), -(64LL << 24));

  // The decisions fall in a service (cycle 1,000,000 of beam 0) with a full bucket, so its
  // four increments are capped away and 64 bytes take that many more services
  long long services = ((64LL << 24) + 4 * 4660338 - 1) / (4 * 4660338);
  hqos_advance(0, 1);
  CHECK_EQ(hqos_beam_tokens(0), -(64LL << 24));
  hqos_advance(0, 4 * services - 1);
  CHECK(hqos_beam_tokens(0) < 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_TOKENS);
  hqos_advance(0, 1);
  CHECK(hqos_beam_tokens(0) >= 0);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_DECIDED);

  // The widest burst and increment saturate without wrapping
  CHECK_EQ(hqos_set_beam(1, (1 << 26) - 1, 65535), HQOS_ACCEPTED);
  hqos_advance(1, 1LL << 40);
  CHECK_EQ(hqos_beam_tokens(1), 65535LL << 24);
  hqos_advance(1, 1);
  CHECK_EQ(hqos_beam_tokens(1), 65535LL << 24);
}

TEST(beam_tokens_full_bucket_at_decision) {
  // 1.5 bytes a cycle, 6 a service, burst 100 bytes, one terminal with 64-byte packets
  const long long increment = 3LL << 23;
  CHECK_EQ(hqos_set_beam(0, int(increment), 100), HQOS_ACCEPTED);
  hqos_set_terminal(0, 0, 1, 0, 0);
  for (int k = 0; k < 2; k++) add_packet(0, 0, 0, 64);
  hqos_advance(0, 1000);
  CHECK_EQ(hqos_beam_tokens(0), 100LL << 24);

  // Worked by hand, in bytes: the service of the decision (cycle 1,000) ends with
  // min(100 + 6, 100) - 64 = 36, not min(100 - 64 + 6, 100) = 42, and nothing changes
  // until the next service four cycles later gives 42
  Sent sent = decide_one(0);
  CHECK_EQ(sent.length, 64);
  int length = 0;
  CHECK_EQ(hqos_link_return(0, 0, 0, &length), HQOS_ACCEPTED);
  hqos_advance(0, 1);
  CHECK_EQ(hqos_beam_tokens(0), 36LL << 24);
  hqos_advance(0, 3);
  CHECK_EQ(hqos_beam_tokens(0), 36LL << 24);
  hqos_advance(0, 1);
  CHECK_EQ(hqos_beam_tokens(0), 42LL << 24);

  // Bucket not full: a decision in the service of cycle 1,008 gives 42 + 6 - 64 = -16,
  // then three services to 2
  hqos_advance(0, 3);
  decide_one(0);
  hqos_advance(0, 1);
  CHECK_EQ(hqos_beam_tokens(0), -(16LL << 24));
  hqos_advance(0, 12);
  CHECK_EQ(hqos_beam_tokens(0), 2LL << 24);

  // A burst write stored in the service of a decision (cycle 1,024) takes effect after
  // it, so that service still caps at 100: 2 + 6 - 64 = -56, not min(2 + 6, 1) - 64 = -63.
  // Ten services later the new burst caps -56 + 60 at 1.
  add_packet(0, 0, 0, 64);
  hqos_advance(0, 3);
  decide_one(0);
  hqos_advance(0, 1);
  CHECK_EQ(hqos_beam_tokens(0), -(56LL << 24));
  CHECK_EQ(hqos_set_beam(0, int(increment), 1), HQOS_ACCEPTED);
  hqos_advance(0, 40);
  CHECK_EQ(hqos_beam_tokens(0), 1LL << 24);
}

TEST(beam_tokens_only_at_service) {
  // One byte a cycle, so four bytes a service
  for (int beam : {0, 1, 3, 5})
    CHECK_EQ(hqos_set_beam(beam, 1 << 24, 4096), HQOS_ACCEPTED);

  // Beam 1 is served in cycles 1, 5, 9, ..., and its first service after a reset gives 0
  hqos_advance(1, 1);
  CHECK_EQ(hqos_beam_tokens(1), 0);
  hqos_advance(1, 1);
  CHECK_EQ(hqos_beam_tokens(1), 0);
  hqos_advance(1, 3);
  CHECK_EQ(hqos_beam_tokens(1), 0);
  hqos_advance(1, 1);
  CHECK_EQ(hqos_beam_tokens(1), 4LL << 24);
  hqos_advance(1, 3);
  CHECK_EQ(hqos_beam_tokens(1), 4LL << 24);
  hqos_advance(1, 1);
  CHECK_EQ(hqos_beam_tokens(1), 8LL << 24);

  // Over cycles 0 to 9, beams 0 and 5 get three services and beam 3 two
  hqos_advance(0, 10);
  hqos_advance(3, 10);
  hqos_advance(5, 10);
  CHECK_EQ(hqos_beam_tokens(0), 8LL << 24);
  CHECK_EQ(hqos_beam_tokens(3), 4LL << 24);
  CHECK_EQ(hqos_beam_tokens(5), 8LL << 24);

  // A decision takes its length at once and the next service adds four increments
  hqos_set_terminal(1, 0, 1, 0, 0);
  add_packet(1, 0, 0, 64);
  hqos_advance(1, 3);
  decide_one(1);
  CHECK_EQ(hqos_beam_tokens(1), -(56LL << 24));
  hqos_advance(1, 1);
  CHECK_EQ(hqos_beam_tokens(1), -(52LL << 24));

  // A core reset restarts the count at cycle 0 and empties the bucket at the next service
  hqos_advance(0, 20000);
  CHECK_EQ(hqos_beam_tokens(0), 4096LL << 24);
  hqos_core_reset();
  hqos_advance(0, 1);
  CHECK_EQ(hqos_beam_tokens(0), 0);
  hqos_advance(0, 4);
  CHECK_EQ(hqos_beam_tokens(0), 4LL << 24);
}

TEST(group_tokens_full_bucket_at_decision) {
  // 600 bytes an epoch, burst 1000 bytes, refreshed to full
  open_shaper(0);
  hqos_set_group(0, 3, 600 << 16, 1000);
  hqos_set_terminal(0, 5, 1, 3, 0);
  for (int k = 0; k < 2; k++) add_packet(0, 5, 0, 700);
  hqos_refresh(0, 3);
  hqos_refresh(0, 3);
  CHECK_EQ(hqos_group_tokens(0, 3), 1000LL << 16);

  // Worked by hand, in bytes: a refresh and a committed debit are never in one engine
  // step, so each starts from the tokens the other left. The debit leaves
  // 1000 - 700 = 300 with no cap, and the refresh then gives min(300 + 600, 1000) = 900.
  decide_and_return(0);
  CHECK_EQ(hqos_group_tokens(0, 3), 300LL << 16);
  hqos_refresh(0, 3);
  CHECK_EQ(hqos_group_tokens(0, 3), 900LL << 16);
  decide_and_return(0);
  CHECK_EQ(hqos_group_tokens(0, 3), 200LL << 16);
}

TEST(fifo_room_stops_decisions) {
  open_shaper(0);
  hqos_set_terminal(0, 0, 1, 0, 0);
  hqos_set_terminal(0, 1, 1, 1, 0);
  for (int k = 0; k < 3; k++) add_packet(0, 0, 0, 2041);
  add_packet(0, 1, 0, 64);
  CHECK_EQ(hqos_room(0), 512);

  // ceil(2041 / 8) = 256 words each
  Sent sent = decide_one(0);
  CHECK_EQ(sent.slot, 0);
  CHECK_EQ(hqos_room(0), 256);
  int length = 0;
  hqos_link_return(0, 0, 0, &length);
  sent = decide_one(0);
  CHECK_EQ(sent.slot, 1);
  CHECK_EQ(hqos_room(0), 248);

  // No room: no decision and no state change
  int committed = -1, excess = -1;
  hqos_pointers(0, &committed, &excess);
  long long tokens = hqos_beam_tokens(0);
  int sequence = hqos_sequence(0);
  CHECK_EQ(hqos_decide(0, nullptr, nullptr, nullptr, nullptr, nullptr), HQOS_ROOM);
  CHECK_EQ(hqos_peek(0, nullptr, nullptr, nullptr), HQOS_ROOM);
  int committed_after = -1, excess_after = -1;
  hqos_pointers(0, &committed_after, &excess_after);
  CHECK_EQ(committed_after, committed);
  CHECK_EQ(excess_after, excess);
  CHECK_EQ(hqos_beam_tokens(0), tokens);
  CHECK_EQ(hqos_sequence(0), sequence);
  CHECK_EQ(queue_packets(0, 0, 0), 2);

  // Seven words short, then enough
  CHECK_EQ(hqos_words_consumed(0, 1), HQOS_ACCEPTED);
  CHECK_EQ(hqos_decide(0, nullptr, nullptr, nullptr, nullptr, nullptr), HQOS_ROOM);
  CHECK_EQ(hqos_words_consumed(0, 7), HQOS_ACCEPTED);
  sent = decide_one(0);
  CHECK_EQ(sent.slot, 0);
  CHECK_EQ(hqos_room(0), 0);

  // Returning more words than reserved is a protocol error
  CHECK_EQ(hqos_words_consumed(0, 513), HQOS_ERROR);
  expected_model_errors = 1;
}

TEST(peek_changes_nothing) {
  open_shaper(0);
  hqos_set_terminal(0, 0, 1, 0, 0);
  hqos_set_terminal(0, 1, 1, 0, 0);
  add_packet(0, 0, 1, 1500);
  add_packet(0, 0, 1, 1500);
  add_packet(0, 1, 2, 900);
  for (int k = 0; k < 3; k++) {
    int slot = -1, class_id = -1, length = -1;
    CHECK_EQ(hqos_peek(0, &slot, &class_id, &length), HQOS_DECIDED);
    CHECK_EQ(slot, 0);
    CHECK_EQ(length, 1500);
  }
  CHECK_EQ(terminal_deficit(0, 0), 0);
  CHECK_EQ(hqos_sequence(0), 0);
  expect_sequence(0, {{0, 1, 1500}, {1, 2, 900}, {0, 1, 1500}});
}

TEST(enqueue_checks) {
  hqos_set_terminal(0, 0, 1, 0, 0);
  int packet = -1;
  CHECK_EQ(hqos_enqueue(0, 1, 0, 64, 1, &packet), HQOS_ERROR);
  CHECK_EQ(hqos_enqueue(0, 0, 0, 63, 1, &packet), HQOS_ERROR);
  CHECK_EQ(hqos_enqueue(0, 0, 0, 2048, 32, &packet), HQOS_ERROR);
  CHECK_EQ(hqos_enqueue(0, 0, 0, 65, 1, &packet), HQOS_ERROR);
  CHECK_EQ(hqos_enqueue(0, 0, 4, 64, 1, &packet), HQOS_ERROR);
  CHECK_EQ(hqos_enqueue(0, 0, 0, 2047, 32, &packet), HQOS_ACCEPTED);
  int flags = 0, parent = 0, deficit = 0, cells = 0;
  hqos_terminal_state(0, 0, &flags, &parent, &deficit, &cells);
  CHECK_EQ(cells, 32);
  CHECK_EQ(flags, HQOS_IN_USE);
  CHECK_EQ(hqos_set_terminal(0, 0, 0, 0, 0), HQOS_ERROR);
  expected_model_errors = 6;
}
