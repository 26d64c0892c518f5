// Scheduler reference model

#include "hqos_model.h"

#include <algorithm>

#include "hqos_model_dpi.h"

namespace hqos {

namespace {

uint32_t effective_quantum(uint32_t quantum) { return std::max(quantum, MIN_QUANTUM); }

// Saturate at the 17-bit field, since a moved terminal carries its deficit into a new turn
uint32_t add_quantum(uint32_t deficit, uint32_t quantum) {
  return std::min(deficit + effective_quantum(quantum), DEFICIT_LIMIT - 1);
}

int next_class(int class_id) { return class_id >= 3 ? 1 : class_id + 1; }

int fifo_words(int length) { return (length + 7) / 8; }

int packet_cells(int length) { return (length + CELL_BYTES - 1) / CELL_BYTES; }

bool serial_reached(uint16_t count, uint16_t sequence) {
  return uint16_t(count - sequence) < 0x8000;
}

bool valid_beam(int beam) { return beam >= 0 && beam < BEAMS; }
bool valid_group(int group) { return group >= 0 && group < GROUPS; }
bool valid_slot(int slot) { return slot >= 0 && slot < SLOTS; }
bool valid_class(int class_id) { return class_id >= 0 && class_id < CLASSES; }
bool valid_terminal(int terminal) { return terminal >= 0 && terminal < TERMINALS; }
bool valid_length(int length) { return length >= MIN_LENGTH && length <= MAX_LENGTH; }

}  // namespace

int Model::error(const std::string &message) {
  error_count_++;
  last_error_ = message;
  return HQOS_ERROR;
}

void Model::reset() {
  for (Beam &state : beams_) state = Beam();
  for (int t = 0; t < TERMINALS; t++) {
    map_[t] = MapEntry();
    moving_[t] = false;
    hold_[t].clear();
  }
  requests_.clear();
  pending_list_.clear();
  next_packet_ = 0;
  error_count_ = 0;
  last_error_.clear();
}

void Model::core_reset() {
  requests_.clear();
  pending_list_.clear();
  for (int t = 0; t < TERMINALS; t++) {
    moving_[t] = false;
    hold_[t].clear();
  }

  // Keep what the host wrote, clear the rest
  for (Beam &state : beams_) {
    state.tokens = 0;
    state.decided_tokens = 0;
    state.cycle = 0;
    state.first_service = true;
    state.room_used = 0;
    state.sequence = 0;
    state.completed = 0;
    state.committed_pointer = 0;
    state.excess_pointer = 0;
    state.charge = 0;
    for (Group &group : state.groups) {
      group.tokens = 0;
      group.current_valid = false;
      group.pointer = 0;
      group.busy = false;
    }
    for (Terminal &node : state.terminals) {
      Terminal fresh;
      fresh.in_use = node.in_use;
      fresh.parent = node.parent;
      fresh.quantum = node.quantum;
      for (int c = 0; c < CLASSES; c++) fresh.class_quantum[c] = node.class_quantum[c];
      fresh.terminal = node.terminal;
      node = fresh;
    }
  }
}

// Configuration

int Model::set_beam(int beam, int64_t increment, int64_t burst) {
  if (!valid_beam(beam)) return error("set_beam: bad beam");
  if (increment < 0 || increment >= BEAM_INCREMENT_LIMIT) return error("set_beam: increment");
  if (burst < 0 || burst >= BEAM_BURST_LIMIT) return error("set_beam: burst");
  beams_[beam].increment = increment;
  beams_[beam].burst = burst;
  return HQOS_ACCEPTED;
}

int Model::set_group(int beam, int group, int64_t increment, int64_t burst) {
  if (!valid_beam(beam) || !valid_group(group)) return error("set_group: bad index");
  if (increment < 0 || increment >= GROUP_INCREMENT_LIMIT) return error("set_group: increment");
  if (burst < 0 || burst >= GROUP_BURST_LIMIT) return error("set_group: burst");
  Group &node = beams_[beam].groups[group];
  if (node.busy) return error("set_group: group is moving");
  node.increment = increment;
  node.burst = burst;
  return HQOS_ACCEPTED;
}

int Model::set_terminal(int beam, int slot, bool in_use, int parent, int quantum) {
  if (!valid_beam(beam) || !valid_slot(slot) || !valid_group(parent))
    return error("set_terminal: bad index");
  if (quantum < 0 || uint32_t(quantum) >= QUANTUM_LIMIT) return error("set_terminal: quantum");
  Beam &state = beams_[beam];
  Terminal &node = state.terminals[slot];
  if (node.reserved || node.fenced || (node.terminal >= 0 && moving_[node.terminal]))
    return error("set_terminal: slot is moving");
  for (const Queue &queue : node.queues)
    if (!in_use && !queue.packets.empty()) return error("set_terminal: slot still holds packets");
  if (state.groups[parent].busy || (node.in_use && state.groups[node.parent].busy))
    return error("set_terminal: group is moving");

  // Leave the old group's round
  Group &old_group = state.groups[node.parent];
  if (old_group.current_valid && old_group.current == slot &&
      (!in_use || parent != node.parent))
    old_group.current_valid = false;

  // Clear a released slot
  if (node.in_use && !in_use) {
    int terminal = node.terminal;
    node = Terminal();
    node.terminal = terminal;
  }

  node.in_use = in_use;
  node.parent = parent;
  node.quantum = uint32_t(quantum);
  return HQOS_ACCEPTED;
}

int Model::set_class_quantum(int beam, int slot, int class_id, int quantum) {
  if (!valid_beam(beam) || !valid_slot(slot) || class_id < 1 || class_id >= CLASSES)
    return error("set_class_quantum: bad index");
  if (quantum < 0 || uint32_t(quantum) >= QUANTUM_LIMIT)
    return error("set_class_quantum: quantum");
  beams_[beam].terminals[slot].class_quantum[class_id] = uint32_t(quantum);
  return HQOS_ACCEPTED;
}

int Model::set_cell_limits(int beam, int64_t reserve, int64_t maximum) {
  if (!valid_beam(beam)) return error("set_cell_limits: bad beam");
  if (reserve < 0 || reserve > CELLS || maximum < 0 || maximum > CELLS)
    return error("set_cell_limits: limit");
  beams_[beam].reserve = reserve;
  beams_[beam].maximum = maximum;
  return HQOS_ACCEPTED;
}

int Model::set_credits(int beam, int64_t initial) {
  if (!valid_beam(beam) || initial < 0) return error("set_credits: bad argument");
  beams_[beam].credit_initial = initial;
  beams_[beam].credit_toggles = 0;
  beams_[beam].credit_bytes = 0;
  return HQOS_ACCEPTED;
}

int Model::map_terminal(int terminal, int beam, int slot) {
  if (!valid_terminal(terminal)) return error("map_terminal: bad terminal");
  if (moving_[terminal]) return error("map_terminal: terminal is moving");
  if (beam >= 0 && (!valid_beam(beam) || !valid_slot(slot)))
    return error("map_terminal: bad slot");
  if (beam >= 0 && beams_[beam].terminals[slot].terminal >= 0 &&
      beams_[beam].terminals[slot].terminal != terminal)
    return error("map_terminal: slot mapped to another terminal");

  MapEntry &entry = map_[terminal];
  if (entry.mapped) beams_[entry.beam].terminals[entry.slot].terminal = -1;
  entry = MapEntry();
  if (beam >= 0) {
    entry.mapped = true;
    entry.beam = beam;
    entry.slot = slot;
    beams_[beam].terminals[slot].terminal = terminal;
  }
  return HQOS_ACCEPTED;
}

// Eligibility

bool Model::queue_eligible(const Terminal &node, int class_id) const {
  const Queue &queue = node.queues[class_id];
  return !queue.packets.empty() && !queue.want_next;
}

// A current class that waits for its link return keeps its turn, so classes 1 to 3 are
// not eligible until it returns. Class 0 still goes.
bool Model::terminal_active(const Terminal &node) const {
  if (!node.in_use || node.fenced || node.awaiting) return false;
  if (queue_eligible(node, 0)) return true;
  if (node.class_current_valid) return queue_eligible(node, node.class_current);
  for (int c = 1; c < CLASSES; c++)
    if (queue_eligible(node, c)) return true;
  return false;
}

bool Model::terminal_holds_packets(const Terminal &node) const {
  for (const Queue &queue : node.queues)
    if (!queue.packets.empty()) return true;
  return false;
}

// The current terminal keeps its turn while it holds packets but is not active, and its
// group is not chosen meanwhile.
bool Model::group_waits(int beam, int group) const {
  const Beam &state = beams_[beam];
  const Group &node = state.groups[group];
  if (!node.current_valid) return false;
  const Terminal &current = state.terminals[node.current];
  return terminal_holds_packets(current) && !terminal_active(current);
}

bool Model::group_active(int beam, int group) const {
  if (group_waits(beam, group)) return false;
  const Beam &state = beams_[beam];
  for (const Terminal &node : state.terminals)
    if (node.in_use && node.parent == group && terminal_active(node)) return true;
  return false;
}

// Engine events

void Model::push_packet(int beam, int slot, int class_id, const Packet &packet) {
  Terminal &node = beams_[beam].terminals[slot];
  Queue &queue = node.queues[class_id];
  queue.packets.push_back(packet);
  queue.bytes += uint32_t(packet.length);
  node.cells += uint32_t(packet.cells);
}

int Model::enqueue(int beam, int slot, int class_id, int length, int cells, int &packet) {
  if (!valid_beam(beam) || !valid_slot(slot) || !valid_class(class_id))
    return error("enqueue: bad index");
  if (!valid_length(length)) return error("enqueue: bad length");
  if (cells != packet_cells(length)) return error("enqueue: cells do not match length");
  const Terminal &node = beams_[beam].terminals[slot];
  if (!node.in_use) return error("enqueue: slot not in use");
  if (node.fenced) return error("enqueue: slot fenced for a move");

  Packet entry;
  entry.id = next_packet_++;
  entry.length = length;
  entry.cells = cells;
  push_packet(beam, slot, class_id, entry);
  packet = int(entry.id);
  return HQOS_ACCEPTED;
}

int Model::link_return(int beam, int slot, int class_id, int &length) {
  if (!valid_beam(beam) || !valid_slot(slot) || !valid_class(class_id))
    return error("link_return: bad index");
  Queue &queue = beams_[beam].terminals[slot].queues[class_id];
  if (!queue.want_next) return error("link_return: queue is not waiting");
  queue.want_next = false;
  length = queue.packets.front().length;
  return HQOS_ACCEPTED;
}

int Model::advance(int beam, int64_t cycles) {
  if (!valid_beam(beam) || cycles < 0) return error("advance: bad argument");
  Beam &state = beams_[beam];
  if (cycles == 0) return HQOS_ACCEPTED;

  // Beam b is served in the cycles b, b + 4, ... after a reset, and only there
  int64_t start = state.cycle;
  state.cycle += cycles;
  int64_t first = start + ((beam % SERVICE_PERIOD - start % SERVICE_PERIOD) + SERVICE_PERIOD) % SERVICE_PERIOD;
  if (first >= state.cycle) return HQOS_ACCEPTED;
  int64_t services = (state.cycle - 1 - first) / SERVICE_PERIOD + 1;

  // The first service adds and caps before it takes off the lengths decided since the last
  // one, and after a reset it starts from an empty bucket
  __int128 cap = __int128(state.burst) << BEAM_FRACTION;
  __int128 step = __int128(state.increment) * SERVICE_PERIOD;
  __int128 before = state.first_service ? 0 : __int128(state.tokens) + state.decided_tokens + step;
  __int128 after = std::min(before, cap) - state.decided_tokens;
  state.decided_tokens = 0;
  state.first_service = false;

  // Saturate once for the rest, the closed form of the per-service min
  __int128 sum = after + __int128(services - 1) * step;
  state.tokens = int64_t(std::min(sum, cap));
  return HQOS_ACCEPTED;
}

int Model::refresh(int beam, int group) {
  if (!valid_beam(beam) || !valid_group(group)) return error("refresh: bad index");
  Group &node = beams_[beam].groups[group];
  node.tokens = std::min(node.tokens + node.increment, node.burst << GROUP_FRACTION);
  return HQOS_ACCEPTED;
}

int Model::words_consumed(int beam, int words) {
  if (!valid_beam(beam) || words < 0) return error("words_consumed: bad argument");
  Beam &state = beams_[beam];
  if (words > state.room_used) return error("words_consumed: more words than reserved");
  state.room_used -= words;
  return HQOS_ACCEPTED;
}

void Model::open_gates(int beam) {
  uint16_t count = beams_[beam].completed;
  for (Beam &state : beams_)
    for (Terminal &node : state.terminals)
      if (node.awaiting && node.gate_beam == beam && serial_reached(count, node.gate_sequence))
        node.awaiting = false;
}

int Model::completed(int beam, int count) {
  if (!valid_beam(beam) || count < 0 || count > 0xffff) return error("completed: bad argument");
  Beam &state = beams_[beam];
  uint16_t step = uint16_t(uint16_t(count) - state.completed);
  uint16_t outstanding = uint16_t(state.sequence - state.completed);
  if (step > outstanding) return error("completed: count passes the last sequence number");
  state.completed = uint16_t(count);
  open_gates(beam);
  return HQOS_ACCEPTED;
}

// Decision

int Model::choose_terminal(const Beam &state, int group, int start) const {
  for (int k = 0; k < SLOTS; k++) {
    int slot = (start + k) % SLOTS;
    const Terminal &node = state.terminals[slot];
    if (node.in_use && node.parent == group && terminal_active(node)) return slot;
  }
  return -1;
}

ClassChoice Model::choose_class(const Terminal &node) const {
  ClassChoice choice;

  // Class 0 first
  if (queue_eligible(node, 0)) {
    choice.class_id = 0;
    choice.length = node.queues[0].packets.front().length;
    return choice;
  }

  // Keep the current class while its deficit lasts
  int start = node.class_pointer;
  if (node.class_current_valid) {
    int current = node.class_current;
    const Queue &queue = node.queues[current];
    int length = queue.packets.front().length;
    if (queue.deficit >= uint32_t(length)) {
      choice.class_id = current;
      choice.length = length;
      choice.deficit = queue.deficit;
      return choice;
    }
    choice.passed = current;
    start = next_class(current);
  }

  // Pick the next class and grant its quantum
  for (int k = 0; k < 3; k++) {
    int class_id = (start - 1 + k) % 3 + 1;
    if (queue_eligible(node, class_id)) {
      const Queue &queue = node.queues[class_id];
      choice.class_id = class_id;
      choice.length = queue.packets.front().length;
      choice.deficit = add_quantum(queue.deficit, node.class_quantum[class_id]);
      return choice;
    }
  }
  choice.class_id = -1;
  return choice;
}

void Model::commit_class(Terminal &node, const ClassChoice &choice) {
  if (choice.class_id == 0) return;
  if (choice.passed >= 0) node.class_pointer = next_class(choice.passed);
  node.class_current_valid = true;
  node.class_current = choice.class_id;
  node.queues[choice.class_id].deficit = choice.deficit - uint32_t(choice.length);
}

int Model::decide(int beam, bool commit, Decision &decision) {
  if (!valid_beam(beam)) return error("decide: bad beam");
  Beam &state = beams_[beam];

  // Find active groups, leaving out those whose current terminal waits
  bool active[GROUPS] = {};
  for (const Terminal &node : state.terminals)
    if (terminal_active(node)) active[node.parent] = true;
  for (int g = 0; g < GROUPS; g++)
    if (group_waits(beam, g)) active[g] = false;
  bool any_active = false;
  bool any_committed = false;
  for (int g = 0; g < GROUPS; g++) {
    any_active |= active[g];
    any_committed |= active[g] && state.groups[g].tokens >= 0;
  }
  if (!any_active) return HQOS_IDLE;
  if (state.tokens < 0) return HQOS_TOKENS;

  // Choose the group
  Choice choice;
  choice.committed = any_committed;
  int group_start = any_committed ? state.committed_pointer : state.excess_pointer;
  for (int k = 0; k < GROUPS; k++) {
    int g = (group_start + k) % GROUPS;
    if (active[g] && (!any_committed || state.groups[g].tokens >= 0)) {
      choice.group = g;
      break;
    }
  }
  const Group &group = state.groups[choice.group];

  // Try the current terminal
  int start = group.pointer;
  bool chosen = false;
  if (group.current_valid) {
    const Terminal &node = state.terminals[group.current];
    if (!node.in_use || node.parent != choice.group || !terminal_active(node))
      return error("decide: current terminal not in the group or not active");
    ClassChoice class_choice = choose_class(node);
    if (node.deficit >= uint32_t(class_choice.length)) {
      choice.slot = group.current;
      choice.deficit = node.deficit;
      choice.class_choice = class_choice;
      chosen = true;
    } else {
      choice.passed = group.current;
      start = (group.current + 1) % SLOTS;
    }
  }

  // Pick the next terminal and grant its quantum
  if (!chosen) {
    int slot = choose_terminal(state, choice.group, start);
    if (slot < 0) return error("decide: no active terminal in the chosen group");
    const Terminal &node = state.terminals[slot];
    choice.slot = slot;
    choice.deficit = add_quantum(node.deficit, node.quantum);
    choice.class_choice = choose_class(node);
  }

  // Check FIFO room
  int length = choice.class_choice.length;
  int words = fifo_words(length);
  if (FIFO_WORDS - state.room_used < words) return HQOS_ROOM;

  decision.slot = choice.slot;
  decision.class_id = choice.class_choice.class_id;
  decision.length = length;
  if (!commit) return HQOS_DECIDED;

  // Commit the group
  Group &chosen_group = state.groups[choice.group];
  if (choice.committed) {
    state.committed_pointer = (choice.group + 1) % GROUPS;
    chosen_group.tokens -= int64_t(length) << GROUP_FRACTION;
  } else {
    state.excess_pointer = (choice.group + 1) % GROUPS;
  }

  // Commit the terminal
  if (choice.passed >= 0) {
    chosen_group.pointer = (choice.passed + 1) % SLOTS;
    chosen_group.current_valid = false;
  }
  Terminal &node = state.terminals[choice.slot];
  node.deficit = choice.deficit - uint32_t(length);
  chosen_group.current_valid = true;
  chosen_group.current = choice.slot;
  commit_class(node, choice.class_choice);

  // Dequeue the head
  int class_id = choice.class_choice.class_id;
  Queue &queue = node.queues[class_id];
  Packet packet = queue.packets.front();
  queue.packets.pop_front();
  queue.bytes -= uint32_t(length);
  queue.want_next = !queue.packets.empty();
  node.cells -= uint32_t(packet.cells);

  // End the class turn
  if (class_id != 0 && queue.packets.empty()) {
    queue.deficit = 0;
    node.class_pointer = next_class(class_id);
    node.class_current_valid = false;
  }

  // End the terminal turn once it holds nothing
  if (!terminal_holds_packets(node)) {
    node.deficit = 0;
    chosen_group.pointer = (choice.slot + 1) % SLOTS;
    chosen_group.current_valid = false;
  }

  // Charge shaper and FIFO
  state.tokens -= int64_t(length) << BEAM_FRACTION;
  state.decided_tokens += int64_t(length) << BEAM_FRACTION;
  state.room_used += words;
  state.sequence++;
  node.dequeued = true;
  node.last_sequence = state.sequence;

  decision.sequence = state.sequence;
  decision.packet = int(packet.id);
  return HQOS_DECIDED;
}

// Buffer and dispatcher

int Model::admit(int terminal, int length, int &beam) {
  if (!valid_terminal(terminal) || !valid_length(length)) return error("admit: bad argument");
  const MapEntry &entry = map_[terminal];
  if (!entry.mapped) return HQOS_UNMAPPED;
  beam = entry.beam;

  int64_t cells = packet_cells(length);
  int64_t charged = 0;
  int64_t reserved = 0;
  int64_t shared_used = 0;
  for (const Beam &state : beams_) {
    charged += state.charge;
    reserved += state.reserve;
    shared_used += std::max<int64_t>(0, state.charge - state.reserve);
  }
  int64_t shared_limit = CELLS - reserved;
  Beam &state = beams_[beam];
  int64_t after = state.charge + cells;
  int64_t from_shared = cells - std::max<int64_t>(0, state.reserve - state.charge);

  bool admitted = CELLS - charged >= cells && after <= state.maximum &&
                  (after <= state.reserve || shared_used + from_shared <= shared_limit);
  if (!admitted) return HQOS_REFUSED;
  state.charge = after;
  return HQOS_ACCEPTED;
}

int Model::release(int beam, int cells) {
  if (!valid_beam(beam) || cells < 0) return error("release: bad argument");
  if (cells > beams_[beam].charge) return error("release: more cells than charged");
  beams_[beam].charge -= cells;
  return HQOS_ACCEPTED;
}

int Model::dispatch(int terminal, int class_id, int length, int cells, int charged_beam,
                    int &beam, int &slot, int &packet) {
  if (!valid_terminal(terminal) || !valid_class(class_id) || !valid_length(length) ||
      !valid_beam(charged_beam))
    return error("dispatch: bad argument");
  if (cells != packet_cells(length)) return error("dispatch: cells do not match length");
  const MapEntry &entry = map_[terminal];
  if (!entry.mapped) return error("dispatch: terminal not mapped");
  beam = entry.beam;
  slot = entry.slot;
  const Terminal &node = beams_[beam].terminals[slot];
  if (!node.in_use) return error("dispatch: mapped slot not in use");

  Packet item;
  item.id = next_packet_++;
  item.length = length;
  item.cells = cells;
  packet = int(item.id);

  // Hold while fenced
  if (node.fenced) {
    HeldPacket held;
    held.packet = item;
    held.class_id = class_id;
    held.charged_beam = charged_beam;
    hold_[terminal].push_back(held);
    return HQOS_HELD;
  }

  beams_[charged_beam].charge -= cells;
  beams_[beam].charge += cells;
  push_packet(beam, slot, class_id, item);
  return HQOS_ACCEPTED;
}

// Remap

int Model::list_add(int terminal, int target_beam, int target_group) {
  MoveItem item;
  item.terminal = terminal;
  item.target_beam = target_beam;
  item.target_group = target_group;
  pending_list_.push_back(item);
  return HQOS_ACCEPTED;
}

int Model::submit(std::vector<MoveItem> items, MoveRequest request, size_t limit) {
  bool seen[TERMINALS] = {};

  // Check every terminal
  if (items.size() > limit) return HQOS_REFUSED;
  for (MoveItem &item : items) {
    if (!valid_terminal(item.terminal) || !valid_beam(item.target_beam) ||
        !valid_group(item.target_group))
      return HQOS_REFUSED;
    const MapEntry &entry = map_[item.terminal];
    if (!entry.mapped || moving_[item.terminal] || seen[item.terminal]) return HQOS_REFUSED;
    seen[item.terminal] = true;
    const Terminal &node = beams_[entry.beam].terminals[entry.slot];
    if (!node.in_use) return HQOS_REFUSED;
    if (beams_[entry.beam].groups[node.parent].busy ||
        beams_[item.target_beam].groups[item.target_group].busy)
      return HQOS_REFUSED;
    item.source_beam = entry.beam;
    item.source_slot = entry.slot;
  }

  // Reserve target slots for the whole request
  int next_free[BEAMS] = {};
  for (MoveItem &item : items) {
    const Beam &target = beams_[item.target_beam];
    int &slot = next_free[item.target_beam];
    while (slot < SLOTS && (target.terminals[slot].in_use || target.terminals[slot].reserved))
      slot++;
    if (slot == SLOTS) return HQOS_REFUSED;
    item.target_slot = slot++;
  }
  for (const MoveItem &item : items) {
    Terminal &target = beams_[item.target_beam].terminals[item.target_slot];
    target.reserved = true;
    target.parent = item.target_group;
    moving_[item.terminal] = true;
  }

  request.items = items;
  requests_.push_back(request);
  return HQOS_ACCEPTED;
}

int Model::move_list() {
  std::vector<MoveItem> items;
  items.swap(pending_list_);
  if (items.empty()) return HQOS_REFUSED;
  return submit(items, MoveRequest(), MAX_LIST);
}

int Model::move_group(int source_beam, int group, int target_beam, int target_group) {
  if (!valid_beam(source_beam) || !valid_group(group) || !valid_beam(target_beam) ||
      !valid_group(target_group))
    return HQOS_REFUSED;
  if (source_beam == target_beam && group == target_group) return HQOS_REFUSED;
  Group &source = beams_[source_beam].groups[group];
  Group &target = beams_[target_beam].groups[target_group];
  if (source.busy || target.busy) return HQOS_REFUSED;

  // Require an empty target group
  for (const Terminal &node : beams_[target_beam].terminals)
    if ((node.in_use || node.reserved) && node.parent == target_group) return HQOS_REFUSED;

  std::vector<MoveItem> items;
  for (int slot = 0; slot < SLOTS; slot++) {
    const Terminal &node = beams_[source_beam].terminals[slot];
    if (!node.in_use || node.parent != group) continue;
    if (node.terminal < 0) return HQOS_REFUSED;
    MoveItem item;
    item.terminal = node.terminal;
    item.target_beam = target_beam;
    item.target_group = target_group;
    items.push_back(item);
  }
  MoveRequest request;
  request.group_move = true;
  request.source_beam = source_beam;
  request.source_group = group;
  request.target_beam = target_beam;
  request.target_group = target_group;

  // Move an empty group at once
  if (items.empty()) {
    target.tokens = source.tokens;
    target.increment = source.increment;
    target.burst = source.burst;
    target.current_valid = false;
    target.pointer = 0;
    source = Group();
    return HQOS_ACCEPTED;
  }

  int result = submit(items, request, SLOTS);
  if (result != HQOS_ACCEPTED) return result;

  // Serve arrivals as excess until the group node follows its last terminal
  source.busy = true;
  target.busy = true;
  target.tokens = -1;
  target.increment = 0;
  target.burst = 0;
  target.current_valid = false;
  target.pointer = 0;
  return HQOS_ACCEPTED;
}

void Model::transfer(const MoveItem &item) {
  Beam &source_beam = beams_[item.source_beam];
  Beam &target_beam = beams_[item.target_beam];
  Terminal &source = source_beam.terminals[item.source_slot];
  Terminal &target = target_beam.terminals[item.target_slot];

  // Export the gate
  bool gate = false;
  int gate_beam = 0;
  uint16_t gate_sequence = 0;
  if (source.dequeued) {
    uint16_t offset = uint16_t(source.last_sequence - source_beam.completed);
    uint16_t outstanding = uint16_t(source_beam.sequence - source_beam.completed);
    if (offset >= 1 && offset <= outstanding) {
      gate = true;
      gate_beam = item.source_beam;
      gate_sequence = source.last_sequence;
    }
  }
  if (!gate && source.awaiting) {
    gate = true;
    gate_beam = source.gate_beam;
    gate_sequence = source.gate_sequence;
  }

  // Import node and records
  target = source;
  target.in_use = true;
  target.reserved = false;
  target.fenced = false;
  target.parent = item.target_group;
  target.dequeued = false;
  target.last_sequence = 0;
  target.awaiting = gate && !serial_reached(beams_[gate_beam].completed, gate_sequence);
  target.gate_beam = gate_beam;
  target.gate_sequence = gate_sequence;
  target.terminal = item.terminal;
  source_beam.charge -= source.cells;
  target_beam.charge += source.cells;
  source = Terminal();

  // Switch the map
  map_[item.terminal].beam = item.target_beam;
  map_[item.terminal].slot = item.target_slot;
  moving_[item.terminal] = false;

  // Release held packets
  for (const HeldPacket &held : hold_[item.terminal]) {
    beams_[held.charged_beam].charge -= held.packet.cells;
    target_beam.charge += held.packet.cells;
    push_packet(item.target_beam, item.target_slot, held.class_id, held.packet);
  }
  hold_[item.terminal].clear();
}

int Model::move_step() {
  if (requests_.empty()) return HQOS_IDLE;
  MoveRequest &request = requests_.front();
  const MoveItem &item = request.items[request.next];
  Beam &source_beam = beams_[item.source_beam];
  Terminal &source = source_beam.terminals[item.source_slot];

  // Fence the terminal
  if (!request.fenced) {
    source.fenced = true;
    Group &group = source_beam.groups[source.parent];
    if (group.current_valid && group.current == item.source_slot) group.current_valid = false;
    request.fenced = true;
    return HQOS_HELD;
  }

  // Wait for link returns
  for (const Queue &queue : source.queues)
    if (queue.want_next) return HQOS_WAITING;

  transfer(item);
  request.fenced = false;
  request.next++;

  // Move the group node after its last terminal
  if (request.next == request.items.size()) {
    if (request.group_move) {
      Group &from = beams_[request.source_beam].groups[request.source_group];
      Group &to = beams_[request.target_beam].groups[request.target_group];
      to.tokens = from.tokens;
      to.increment = from.increment;
      to.burst = from.burst;
      to.busy = false;
      from = Group();
    }
    requests_.pop_front();
  }
  return HQOS_MOVED;
}

int Model::move_run() {
  while (true) {
    int result = move_step();
    if (result == HQOS_IDLE || result == HQOS_WAITING) break;
  }
  int pending = 0;
  for (const MoveRequest &request : requests_) pending += int(request.items.size() - request.next);
  return pending;
}

// Framer credits

int Model::credit_toggle(int beam) {
  if (!valid_beam(beam)) return error("credit_toggle: bad beam");
  beams_[beam].credit_toggles++;
  return HQOS_ACCEPTED;
}

int64_t Model::credit_balance(int beam) const {
  const Beam &state = beams_[beam];
  return CELL_BYTES * (state.credit_initial + state.credit_toggles) - state.credit_bytes;
}

int Model::credit_start(int beam, int length) {
  if (!valid_beam(beam) || !valid_length(length)) return error("credit_start: bad argument");
  if (credit_balance(beam) < length) return HQOS_REFUSED;
  beams_[beam].credit_bytes += length;
  return HQOS_ACCEPTED;
}

}  // namespace hqos
