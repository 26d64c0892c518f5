// Scoreboard and reference model lockstep

#include "scoreboard.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace tb {

Scoreboard &scoreboard() {
  static Scoreboard instance;
  return instance;
}

Scoreboard::Scoreboard() {}

void Scoreboard::problem(const std::string &category, const std::string &detail) {
  if (problems_[category]++ == 0)
    first_problem_[category] = detail;
  if (problems_[category] <= 5)
    fail(category + ": " + detail);
  else
    fail(category);
}

void Scoreboard::summary() const {
  for (const auto &entry : problems_)
    printf("  %-28s %8d  first: %s\n", entry.first.c_str(), entry.second,
           first_problem_.at(entry.first).c_str());
}

// ingress side

void Scoreboard::sent(const SentPacket &packet) {
  packets_[packet.tag.id] = packet;
  if (after_cut_ && packet.expect == Expect::MUST)
    packets_[packet.tag.id].expect = Expect::MAY;
  after_cut_ = false;
}

// The receiver reads a frame by its length, so the frame after a cut one
// can be taken as the rest of it and may be lost.
void Scoreboard::frame_end(uint32_t id, Time end, bool cut) {
  auto found = packets_.find(id);
  if (found == packets_.end())
    return;
  found->second.end = end;
  if (cut) {
    found->second.expect = Expect::NEVER_DELIVERED;
    after_cut_ = true;
  }
}

void Scoreboard::excuse_until(Time time, int beam) {
  for (auto &entry : packets_) {
    SentPacket &packet = entry.second;
    if (packet.start <= time && !packet.delivered && packet.expect == Expect::MUST &&
        (beam < 0 || packet.beam == beam))
      packet.expect = Expect::MAY;
  }
}

void Scoreboard::excuse_count(int beam, int count) { excused_count_[beam] += count; }

void Scoreboard::excuse_any(int count) { excused_any_ += count; }

// beam side

// TB_SELFTEST plants one fault in what the harness sees, to show that a check fires
static std::string selftest() {
  const char *mode = getenv("TB_SELFTEST");
  return mode ? mode : "";
}

void Scoreboard::delivered(int beam, std::vector<uint8_t> &payload, Time start, Time end) {
  static int count = 0;
  static std::vector<uint8_t> held;
  static int held_beam = -1;
  PacketTag probe;
  std::string unused_problem;
  if (read_payload(payload, probe, unused_problem))
    count++;
  bool planted = count == 10 && held_beam < 0 && !planted_;
  if (planted)
    planted_ = true;
  if (planted && selftest() == "payload")
    payload[20] ^= 1;
  if (planted && selftest() == "drop")
    return;
  if (planted && selftest() == "order") {
    held = payload;
    held_beam = beam;
    return;
  }
  if (planted && selftest() == "duplicate") {
    std::vector<uint8_t> copy = payload;
    accept(beam, copy, start, end);
  }
  accept(beam, payload, start, end);
  if (held_beam >= 0 && !planted) {
    PacketTag first, second;
    std::string unused;
    read_payload(held, first, unused);
    read_payload(payload, second, unused);
    if (first.terminal == second.terminal && first.class_id == second.class_id) {
      accept(held_beam, held, start, end);
      held_beam = -1;
    }
  }
}

void Scoreboard::accept(int beam, std::vector<uint8_t> &payload, Time start, Time end) {
  PacketTag tag;
  std::string reason;
  if (!read_payload(payload, tag, reason)) {
    problem("corrupt payload", format("beam %d: %s", beam, reason.c_str()));
    return;
  }
  auto found = packets_.find(tag.id);
  if (found == packets_.end()) {
    problem("unknown packet", format("beam %d: packet %u was never sent", beam, tag.id));
    return;
  }
  SentPacket &packet = found->second;
  if (packet.delivered) {
    problem("duplicate", format("beam %d: packet %u delivered twice", beam, tag.id));
    return;
  }
  packet.delivered = true;
  packet.delivered_at = end;
  delivered_total_++;
  if (packet.expect == Expect::NEVER_DELIVERED)
    problem("delivered a dropped packet",
            format("beam %d: packet %u had a bad CRC, a cut frame or no map entry", beam, tag.id));
  if (packet.beam != beam)
    problem("wrong beam", format("packet %u for terminal %d left on beam %d, expected %d", tag.id,
                                 tag.terminal, beam, packet.beam));

  // order within the queue
  int flow = tag.terminal * 4 + tag.class_id;
  auto last = last_flow_sequence_.find(flow);
  if (last != last_flow_sequence_.end() && tag.flow_sequence <= last->second)
    problem("order", format("terminal %d class %d: packet %u (sequence %u) after sequence %u",
                            tag.terminal, tag.class_id, tag.id, tag.flow_sequence, last->second));
  last_flow_sequence_[flow] = tag.flow_sequence;

  deliveries_[beam].push_back({start, tag.length, tag.terminal});
  beam_bytes_[beam] += tag.length;
}

void Scoreboard::bad_frame(int beam, Time, const std::string &what) {
  if (bad_allowance_[beam] > 0) {
    bad_allowance_[beam]--;
    return;
  }
  problem("bad beam " + what, format("beam %d: frame with a bad %s", beam, what.c_str()));
}

void Scoreboard::stop_serving(int beam, int slot, int class_id) {
  suspended_[beam] = true;
  if (class_id < 0)
    for (int s = 0; s < 256; s++)
      for (int c = 0; c < 4; c++)
        stopped_flows_.push_back({beam * 256 + s, c});
  else
    stopped_flows_.push_back({beam * 256 + slot, class_id});
}

// engine lockstep

void Scoreboard::advance(int beam, long long cycle) {
  if (cycle > last_cycle_[beam])
    model.advance(beam, cycle - last_cycle_[beam]);
  last_cycle_[beam] = cycle;
}

void Scoreboard::engine_config(int beam, long long cycle, int increment, int burst) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  model.set_beam(beam, increment, burst);
  configured_[beam] = true;
}

void Scoreboard::engine_enqueue(int beam, long long cycle, int slot, int class_id, int length,
                                int cells) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  enqueued[beam]++;
  int packet = 0;
  if (model.enqueue(beam, slot, class_id, length, cells, packet) == HQOS_ERROR)
    problem("model enqueue", format("beam %d slot %d class %d: %s", beam, slot, class_id,
                                    model.last_error().c_str()));
}

void Scoreboard::engine_link(int beam, long long cycle, int slot, int class_id, int length,
                             int failed) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  if (failed) {
    // The engine flushes the queue, which the model cannot do, so the beam
    // leaves the lockstep and the queue's packets may be lost.
    note(format("beam %d slot %d class %d: failed link return, the queue is flushed", beam, slot,
                class_id));
    if (link_failures_seen_++ < link_failures_allowed_) {
      // An injected failure drops the packet in flight and flushes the
      // queue, so none of the queue's packets sent so far may arrive.
      for (auto &entry : packets_) {
        SentPacket &packet = entry.second;
        if (packet.beam == beam && packet.slot == slot && packet.tag.class_id == class_id &&
            !packet.delivered && packet.start <= now())
          packet.expect = Expect::NEVER_DELIVERED;
      }
    } else {
      problem("failed link return", format("beam %d slot %d class %d", beam, slot, class_id));
    }
    stop_serving(beam, slot, class_id);
    return;
  }
  int expected = 0;
  if (model.link_return(beam, slot, class_id, expected) == HQOS_ERROR) {
    problem("model link return", format("beam %d slot %d class %d: %s", beam, slot, class_id,
                                        model.last_error().c_str()));
    return;
  }
  if (expected != length)
    problem("link return length", format("beam %d slot %d class %d: length %d, model %d", beam,
                                         slot, class_id, length, expected));
}

void Scoreboard::engine_refresh(int beam, long long cycle, int group) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  model.refresh(beam, group);
}

void Scoreboard::engine_counts(int beam, long long cycle, int consumed, int completed) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  uint16_t step = uint16_t(consumed - last_consumed_[beam]);
  last_consumed_[beam] = uint16_t(consumed);
  if (step)
    if (model.words_consumed(beam, step) == HQOS_ERROR)
      problem("model words consumed", format("beam %d: %s", beam, model.last_error().c_str()));
  if (model.completed(beam, completed) == HQOS_ERROR)
    problem("model completed", format("beam %d: %s", beam, model.last_error().c_str()));
}

void Scoreboard::engine_decision_start(int beam, long long cycle, long long tokens) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  if (selftest() == "tokens" && decisions_ == 5)
    tokens += 1;
  decision_open_[beam] = true;
  long long expected = model.beam(beam).tokens;
  if (tokens != expected)
    problem("beam tokens", format("beam %d cycle %lld: tokens %lld, model %lld (2^-24 bytes)",
                                  beam, cycle, tokens, expected));
}

void Scoreboard::engine_commit(int beam, long long cycle, int slot, int class_id, int length,
                               int sequence, int want_next) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  decision_open_[beam] = false;
  decisions_++;
  committed[beam]++;
  if (selftest() == "decision" && decisions_ == 5)
    length += 1;
  hqos::Decision decision;
  int status = model.decide(beam, true, decision);
  if (status != HQOS_DECIDED) {
    problem("decision", format("beam %d cycle %lld: RTL sent slot %d class %d length %d, model "
                               "status %d %s",
                               beam, cycle, slot, class_id, length, status,
                               status == HQOS_ERROR ? model.last_error().c_str() : ""));
    return;
  }
  if (decision.slot != slot || decision.class_id != class_id || decision.length != length)
    problem("decision", format("beam %d cycle %lld: RTL slot %d class %d length %d, model slot "
                               "%d class %d length %d",
                               beam, cycle, slot, class_id, length, decision.slot,
                               decision.class_id, decision.length));
  if (uint16_t(decision.sequence) != uint16_t(sequence))
    problem("sequence number", format("beam %d: RTL %d, model %d", beam, sequence,
                                      decision.sequence));
  const hqos::Queue &queue = model.beam(beam).terminals[slot].queues[class_id];
  if (bool(want_next) != queue.want_next)
    problem("want_next", format("beam %d slot %d class %d: RTL %d, model %d", beam, slot,
                                class_id, want_next, int(queue.want_next)));
}

void Scoreboard::engine_no_send(int beam, long long cycle, int room_wait) {
  if (suspended_[beam])
    return;
  advance(beam, cycle);
  decision_open_[beam] = false;
  hqos::Decision decision;
  int status = model.decide(beam, false, decision);
  if (room_wait && status != HQOS_ROOM)
    problem("decision", format("beam %d cycle %lld: RTL waited for FIFO room, model status %d",
                               beam, cycle, status));
  if (!room_wait && status == HQOS_DECIDED)
    problem("decision", format("beam %d cycle %lld: RTL sent nothing, model slot %d class %d",
                               beam, cycle, decision.slot, decision.class_id));
}

void Scoreboard::core_reset(long long cycle) {
  model.core_reset();
  for (int beam = 0; beam < 8; beam++) {
    last_cycle_[beam] = cycle;
    last_consumed_[beam] = 0;
    decision_open_[beam] = false;
  }
}

// end of run

void Scoreboard::check_no_loss() {
  for (auto &entry : packets_) {
    SentPacket &packet = entry.second;
    if (packet.expect != Expect::MUST || packet.delivered)
      continue;
    bool excused = false;
    for (const Window &window : excuse_windows_)
      excused |= packet.start >= window.from && packet.start < window.until &&
                 (window.beam < 0 || window.beam == packet.beam);
    if (excused)
      continue;
    bool stopped = false;
    for (const auto &flow : stopped_flows_)
      stopped |= flow.first == packet.tag.terminal && flow.second == packet.tag.class_id;
    if (stopped)
      continue;
    int beam = packet.beam < 0 ? 0 : packet.beam;
    if (excused_count_[beam] > 0) {
      excused_count_[beam]--;
      continue;
    }
    if (excused_any_ > 0) {
      excused_any_--;
      continue;
    }
    problem("lost", format("packet %u terminal %d class %d length %d sent at %.3f us was not "
                           "delivered on beam %d",
                           packet.tag.id, packet.tag.terminal, packet.tag.class_id,
                           packet.tag.length, packet.start / 1e6, packet.beam));
  }
}

void Scoreboard::check_rate(int beam, Time from, Time until, double expected_mbps,
                            double tolerance) {
  // Each frame start follows its dequeue decision by a fixed latency, and a
  // decision waits for the tokens of the packet before it. The bytes of
  // every packet but the last over the time from the first start to the
  // last therefore measure the shaper, whatever the sizes at the ends.
  const Delivery *first = nullptr;
  const Delivery *last = nullptr;
  long long bytes = 0;
  int count = 0;
  for (const Delivery &delivery : deliveries_[beam]) {
    if (delivery.start < from || delivery.start > until)
      continue;
    if (last) {
      bytes += last->length;
      count++;
    }
    if (!first)
      first = &delivery;
    last = &delivery;
  }
  if (count < 20) {
    problem("rate", format("beam %d: %d packets in the window, too few to measure", beam, count));
    return;
  }
  double seconds = double(last->start - first->start) * 1e-12;
  double mbps = double(bytes) * 8.0 / seconds / 1e6;
  double error = mbps / expected_mbps - 1.0;
  note(format("beam %d rate %.3f Mb/s over %d packets, programmed %.3f Mb/s, error %+.3f%%", beam,
              mbps, count, expected_mbps, error * 100.0));
  if (std::fabs(error) > tolerance)
    problem("rate", format("beam %d: %.3f Mb/s against %.3f Mb/s programmed", beam, mbps,
                           expected_mbps));
}

// Deficit round robin between two terminals that hold packets all through
// the window, which ends at the last packet of the first one to empty. Each
// terminal's bytes must stay within its quantum plus one largest packet of
// its share of the bytes of both.
void Scoreboard::check_share(int beam, int slot_a, int slot_b, int quantum_a, int quantum_b,
                             Time from) {
  int terminal_a = beam * 256 + slot_a, terminal_b = beam * 256 + slot_b;
  Time last_a = -1, last_b = -1;
  for (const Delivery &delivery : deliveries_[beam]) {
    if (delivery.start < from)
      continue;
    if (delivery.terminal == terminal_a)
      last_a = std::max(last_a, delivery.start);
    if (delivery.terminal == terminal_b)
      last_b = std::max(last_b, delivery.start);
  }
  if (last_a < 0 || last_b < 0) {
    problem("share", format("beam %d: no packet of slot %d or %d after %.1f us", beam, slot_a,
                            slot_b, from / 1e6));
    return;
  }
  Time until = std::min(last_a, last_b);
  long long bytes_a = 0, bytes_b = 0;
  int packets = 0, largest = 0;
  for (const Delivery &delivery : deliveries_[beam]) {
    if (delivery.start < from || delivery.start > until)
      continue;
    if (delivery.terminal != terminal_a && delivery.terminal != terminal_b)
      continue;
    (delivery.terminal == terminal_a ? bytes_a : bytes_b) += delivery.length;
    largest = std::max(largest, delivery.length);
    packets++;
    if (getenv("TB_DEBUG") && packets % 20 == 0)
      note(format("share: %d packets to %.1f us, slots %d and %d at %lld and %lld bytes", packets,
                  delivery.start / 1e6, slot_a, slot_b, bytes_a, bytes_b));
  }
  double effective_a = std::max(quantum_a, 2048), effective_b = std::max(quantum_b, 2048);
  double total = double(bytes_a + bytes_b);
  double share_a = total * effective_a / (effective_a + effective_b);
  double share_b = total - share_a;
  note(format("beam %d: slots %d and %d sent %lld and %lld bytes in %d packets from %.1f to "
              "%.1f us, ratio 1 to %.2f, quanta 1 to %.2f",
              beam, slot_a, slot_b, bytes_a, bytes_b, packets, from / 1e6, until / 1e6,
              bytes_a ? double(bytes_b) / double(bytes_a) : 0.0, effective_b / effective_a));
  if (std::fabs(double(bytes_a) - share_a) > effective_a + largest ||
      std::fabs(double(bytes_b) - share_b) > effective_b + largest)
    problem("share", format("beam %d: slots %d and %d sent %lld and %lld bytes, shares %.0f and "
                            "%.0f, allowed %.0f and %.0f bytes off",
                            beam, slot_a, slot_b, bytes_a, bytes_b, share_a, share_b,
                            effective_a + largest, effective_b + largest));
}

}  // namespace tb
