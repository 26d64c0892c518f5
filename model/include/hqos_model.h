// Scheduler reference model

#ifndef HQOS_MODEL_H
#define HQOS_MODEL_H

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace hqos {

// sizes
constexpr int BEAMS = 8;
constexpr int GROUPS = 16;
constexpr int SLOTS = 256;
constexpr int CLASSES = 4;
constexpr int TERMINALS = 2048;
constexpr int CELLS = 524288 / 11;
constexpr int CELL_BYTES = 64;
constexpr int MIN_LENGTH = 64;
constexpr int MAX_LENGTH = 2047;
constexpr int FIFO_WORDS = 512;
constexpr int MAX_LIST = 64;

// arithmetic limits
constexpr uint32_t MIN_QUANTUM = 2048;
constexpr uint32_t QUANTUM_LIMIT = 1u << 16;
constexpr uint32_t DEFICIT_LIMIT = 1u << 17;
constexpr int64_t BEAM_INCREMENT_LIMIT = int64_t(1) << 26;
constexpr int64_t BEAM_BURST_LIMIT = int64_t(1) << 16;
constexpr int64_t GROUP_INCREMENT_LIMIT = int64_t(1) << 28;
constexpr int64_t GROUP_BURST_LIMIT = int64_t(1) << 20;
constexpr int BEAM_FRACTION = 24;
constexpr int GROUP_FRACTION = 16;
constexpr int SERVICE_PERIOD = 4;  // beams of one engine group, served in turn

// defaults
constexpr int DEFAULT_BEAM_BURST = 4096;
constexpr int DEFAULT_RESERVE = 2048;
constexpr int DEFAULT_CREDITS = 64;

struct Packet {
  uint32_t id = 0;
  int length = 0;
  int cells = 0;
};

struct Queue {
  std::deque<Packet> packets;
  uint32_t bytes = 0;
  uint32_t deficit = 0;
  bool want_next = false;
};

struct Terminal {
  bool in_use = false;
  bool reserved = false;
  bool fenced = false;
  bool awaiting = false;
  int gate_beam = 0;
  uint16_t gate_sequence = 0;
  int parent = 0;
  uint32_t quantum = 0;
  uint32_t deficit = 0;
  uint32_t class_quantum[CLASSES] = {};
  bool class_current_valid = false;
  int class_current = 1;
  int class_pointer = 1;
  uint32_t cells = 0;
  bool dequeued = false;
  uint16_t last_sequence = 0;
  int terminal = -1;
  Queue queues[CLASSES];
};

struct Group {
  int64_t tokens = 0;
  int64_t increment = 0;
  int64_t burst = 0;
  bool current_valid = false;
  int current = 0;
  int pointer = 0;
  bool busy = false;
};

struct Beam {
  int64_t tokens = 0;
  int64_t decided_tokens = 0;  // taken by decisions since the last service
  int64_t cycle = 0;           // core cycles since the last reset
  bool first_service = true;   // the first service after a reset empties the bucket
  int64_t increment = 0;
  int64_t burst = DEFAULT_BEAM_BURST;
  int room_used = 0;
  uint16_t sequence = 0;
  uint16_t completed = 0;
  int committed_pointer = 0;
  int excess_pointer = 0;
  int64_t charge = 0;
  int64_t reserve = DEFAULT_RESERVE;
  int64_t maximum = CELLS;
  int64_t credit_initial = DEFAULT_CREDITS;
  int64_t credit_toggles = 0;
  int64_t credit_bytes = 0;
  Group groups[GROUPS];
  Terminal terminals[SLOTS];
};

struct HeldPacket {
  Packet packet;
  int class_id = 0;
  int charged_beam = 0;
};

struct MoveItem {
  int terminal = 0;
  int source_beam = 0;
  int source_slot = 0;
  int target_beam = 0;
  int target_slot = 0;
  int target_group = 0;
};

struct MoveRequest {
  std::vector<MoveItem> items;
  size_t next = 0;
  bool fenced = false;
  bool group_move = false;
  int source_beam = 0;
  int source_group = 0;
  int target_beam = 0;
  int target_group = 0;
};

struct MapEntry {
  bool mapped = false;
  int beam = 0;
  int slot = 0;
};

struct ClassChoice {
  int class_id = 0;
  int length = 0;
  int passed = -1;
  uint32_t deficit = 0;
};

struct Choice {
  int group = 0;
  bool committed = false;
  int slot = 0;
  int passed = -1;
  uint32_t deficit = 0;
  ClassChoice class_choice;
};

struct Decision {
  int slot = 0;
  int class_id = 0;
  int length = 0;
  int sequence = 0;
  int packet = 0;
};

class Model {
 public:
  Model() { reset(); }

  void reset();
  void core_reset();
  int set_beam(int beam, int64_t increment, int64_t burst);
  int set_group(int beam, int group, int64_t increment, int64_t burst);
  int set_terminal(int beam, int slot, bool in_use, int parent, int quantum);
  int set_class_quantum(int beam, int slot, int class_id, int quantum);
  int set_cell_limits(int beam, int64_t reserve, int64_t maximum);
  int set_credits(int beam, int64_t initial);
  int map_terminal(int terminal, int beam, int slot);

  int enqueue(int beam, int slot, int class_id, int length, int cells, int &packet);
  int link_return(int beam, int slot, int class_id, int &length);
  int advance(int beam, int64_t cycles);
  int refresh(int beam, int group);
  int decide(int beam, bool commit, Decision &decision);
  int words_consumed(int beam, int words);
  int completed(int beam, int count);

  int admit(int terminal, int length, int &beam);
  int release(int beam, int cells);
  int dispatch(int terminal, int class_id, int length, int cells, int charged_beam, int &beam,
               int &slot, int &packet);

  int list_add(int terminal, int target_beam, int target_group);
  int move_list();
  int move_group(int source_beam, int group, int target_beam, int target_group);
  int move_step();
  int move_run();

  int credit_toggle(int beam);
  int credit_start(int beam, int length);
  int64_t credit_balance(int beam) const;

  // state for queries
  const Beam &beam(int index) const { return beams_[index]; }
  const MapEntry &map(int terminal) const { return map_[terminal]; }
  size_t held_packets(int terminal) const { return hold_[terminal].size(); }
  bool queue_eligible(const Terminal &node, int class_id) const;
  bool terminal_active(const Terminal &node) const;
  bool terminal_holds_packets(const Terminal &node) const;
  bool group_waits(int beam, int group) const;
  bool group_active(int beam, int group) const;
  int error_count() const { return error_count_; }
  const std::string &last_error() const { return last_error_; }

 private:
  int error(const std::string &message);
  int choose_terminal(const Beam &state, int group, int start) const;
  ClassChoice choose_class(const Terminal &node) const;
  void commit_class(Terminal &node, const ClassChoice &choice);
  void push_packet(int beam, int slot, int class_id, const Packet &packet);
  int submit(std::vector<MoveItem> items, MoveRequest request, size_t limit);
  void transfer(const MoveItem &item);
  void open_gates(int beam);

  Beam beams_[BEAMS];
  MapEntry map_[TERMINALS];
  bool moving_[TERMINALS] = {};
  std::deque<HeldPacket> hold_[TERMINALS];
  std::deque<MoveRequest> requests_;
  std::vector<MoveItem> pending_list_;
  uint32_t next_packet_ = 0;
  int error_count_ = 0;
  std::string last_error_;
};

}  // namespace hqos

#endif
