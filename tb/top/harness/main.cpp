// Top-level testbench harness

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>

#include "Vtb_top.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

#include "case_file.h"
#include "common.h"
#include "link_transmitter.h"
#include "modulator.h"
#include "registers.h"
#include "scoreboard.h"
#include "spi_host.h"

namespace tb {

namespace {
Time current_time = 0;
}

long long ingress_starts = 0, ingress_good = 0, descriptors = 0;
long long core_reset_end_cycle = -1, last_request_cycle = -1;
long long tx_resets_taken = 0;
Time core_reset_end_time = 0, last_request_time = 0;
long long engine_enqueues[8] = {}, engine_commits[8] = {};

// In the pins-only mode the harness drives and checks the top-level ports
// alone. The netlist build always runs in it, and +pins_only selects it in
// the RTL build, where every event from inside the design is then ignored.
bool pins_only = false, pins_only_build = false;

Time now() { return current_time; }

namespace reg = registers;

constexpr uint32_t SCRATCH_VALUE = 0x5CA1AB1E;

// SRAM and RAM hooks exported by the SystemVerilog side
extern "C" {
void sram_flip(int word_address, int bit_index);
void sram_arm_flip(int kind, long long mask);
void sram_lose_write(int kind);
void sram_last_injection(int *flipped, int *lost);
void sram_counts(int *write_count, int *read_count, int *lost, int *timing_violations);
void tb_flip_ram(int beam, int ram, int address, int bit_index);
void tb_force_unlock(int pll, int value);
void tb_clock_edges(long long *rx, long long *tx, long long *sram, long long *core);
int tb_contention();
int tb_pins_only();
int tb_pll_locked();
void tb_read_upset(int chip, int word_address, long long mask);
int tb_read_upset_pending();
}

class Bench {
 public:
  explicit Bench(const Case &setup, int argc, char **argv);
  ~Bench();
  int run();

 private:
  // simulation loop
  void step();
  void run_for(Time duration);
  bool wait_for(const std::function<bool()> &condition, Time timeout, const char *what);
  uint32_t read(uint32_t address);
  void write(uint32_t address, uint32_t value);
  void write_block(uint32_t address, const std::vector<uint32_t> &values);

  // phases
  bool bring_up();
  bool wait_link();
  bool recover();
  void configure();
  uint32_t beam_increment(int beam) const;
  void verify_configuration(const char *when);
  void start_traffic(Time origin);
  void schedule_actions(Time origin);
  void action(const Action &item);
  void check_backlog(const char *when);
  void reset_sweep(int count);
  void sample_alarm();
  void end_alarm_interval();
  void after_injection(int kind, int before, Time give_up, std::function<void(int)> then);
  void final_checks();
  void register_sweep();
  void expect_register(uint32_t address, uint32_t expected, const char *name);

  // traffic
  Frame *next_frame(Time time);
  int pick_size(Stream &stream);
  int class_dscp(int class_id);

  Case case_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  Scheduler scheduler_;
  std::unique_ptr<LinkTransmitter> link_;
  std::unique_ptr<SpiHost> spi_;
  std::vector<std::unique_ptr<Modulator>> modulators_;
  long long tx_resets_seen_ = 0;
  Random random_;
  uint8_t last_beam_clock_ = 0, last_beam_data_ = 0;
#if VM_TRACE
  std::unique_ptr<VerilatedFstC> trace_;
  Time trace_until_ = 0;
#endif

  // traffic state
  struct StreamState {
    Stream setup;
    double due = 0.0;  // ps
    uint64_t count = 0;
    size_t beam_turn = 0;
    std::map<int, size_t> slot_turn;
  };
  std::vector<StreamState> streams_;
  std::map<int, uint32_t> flow_sequence_;
  uint32_t next_id_ = 1;
  std::unique_ptr<Frame> frame_;
  Time traffic_origin_ = 0;
  uint8_t dscp_table_[64] = {};
  std::vector<int> dscp_of_class_[4];

  uint64_t sent_good_ = 0, sent_bad_crc_ = 0, sent_truncated_ = 0, sent_unmapped_ = 0;
  int injected_double_ = 0;
  int crc_burst_ = 0;             // frames still to send with a bad CRC
  int crc_burst_total_ = 0;
  bool disrupted_ = false;  // a reset or clock loss cut frames
  Time reconfigure_at_ = NEVER;   // board reset: bring up and program again
  Time verify_at_ = NEVER;        // read the configuration back after a reset
  Time pause_until_ = 0;          // the router sends only training words until then
  Time sweep_at_ = NEVER;         // run a reset sweep from the main loop
  int sweep_count_ = 0;
  Time reference_stop_from_ = NEVER, reference_stop_until_ = NEVER;

  // alarm_n against the por, board and pll resets, one report per interval
  int reset_edges_ = 0;
  Time alarm_high_from_ = NEVER;
  std::string alarm_high_cause_;
};


Bench::Bench(const Case &setup, int argc, char **argv)
    : case_(setup), context_(new VerilatedContext), random_(setup.seed) {
  context_->commandArgs(argc, argv);
  context_->timeunit(-12);
  context_->timeprecision(-12);
  top_.reset(new Vtb_top(context_.get(), "TOP"));
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  pins_only_build = tb_pins_only() != 0;
  pins_only = pins_only_build || context_->commandArgsPlusMatch("pins_only")[0] != '\0';
  link_.reset(new LinkTransmitter(scheduler_, &top_->rx_clock, &top_->rx_lane));
  spi_.reset(new SpiHost(scheduler_, &top_->spi_sck, &top_->spi_cs_n, &top_->spi_mosi,
                         &top_->spi_miso));
  for (int beam = 0; beam < 8; beam++)
    modulators_.emplace_back(new Modulator(scheduler_, beam, &top_->beam_credit));
#if VM_TRACE
  // TB_TRACE=file:microseconds writes a waveform of the first microseconds
  if (const char *request = getenv("TB_TRACE")) {
    std::string text = request;
    size_t colon = text.find(':');
    trace_until_ = colon == std::string::npos ? 100 * US : Time(std::stod(text.substr(colon + 1)) * 1e6);
    context_->traceEverOn(true);
    trace_.reset(new VerilatedFstC);
    top_->trace(trace_.get(), 99);
    trace_->open(text.substr(0, colon).c_str());
  }
#endif

  // DSCP table: class of code point d is (d / 3) % 4, so every class has many code points
  for (int dscp = 0; dscp < 64; dscp++) {
    dscp_table_[dscp] = uint8_t((dscp / 3) % 4);
    dscp_of_class_[dscp_table_[dscp]].push_back(dscp);
  }
}

Bench::~Bench() {
  top_->final();
#if VM_TRACE
  if (trace_)
    trace_->close();
#endif
#if VM_COVERAGE
  const char *coverage = getenv("TB_COVERAGE_FILE");
  if (coverage)
    context_->coveragep()->write(coverage);
#endif
}

// simulation loop

void Bench::step() {
  Time verilator_next = top_->eventsPending() ? Time(top_->nextTimeSlot()) : NEVER;
  Time harness_next = scheduler_.next_time();
  Time time = verilator_next < harness_next ? verilator_next : harness_next;
  if (time == NEVER) {
    fail("nothing left to simulate");
    exit(2);
  }
  current_time = time;
  context_->time(uint64_t(time));
  scheduler_.run_due(time);
  top_->eval();
#if VM_TRACE
  if (trace_ && time <= trace_until_)
    trace_->dump(uint64_t(time));
#endif

  // end frames in progress once a tx reset has reached the pins
  if (tx_resets_taken != tx_resets_seen_) {
    tx_resets_seen_ = tx_resets_taken;
    note("tx reset at the beam pins, modulators end frames in progress");
    for (int beam = 0; beam < 8; beam++)
      modulators_[beam]->resynchronize(time);
  }

  // hand beam pin changes to the modulators
  uint8_t clock = top_->beam_clock, data = top_->beam_data;
  uint8_t changed = uint8_t((clock ^ last_beam_clock_) | (data ^ last_beam_data_));
  if (changed) {
    for (int beam = 0; beam < 8; beam++)
      if (changed >> beam & 1)
        modulators_[beam]->observe(time, clock >> beam & 1, data >> beam & 1);
    last_beam_clock_ = clock;
    last_beam_data_ = data;
  }
}

void Bench::run_for(Time duration) {
  Time end = current_time + duration;
  scheduler_.at(end, [] {});
  while (current_time < end)
    step();
}

bool Bench::wait_for(const std::function<bool()> &condition, Time timeout, const char *what) {
  Time end = current_time + timeout;
  scheduler_.at(end, [] {});
  while (!condition()) {
    if (current_time >= end) {
      fail(format("timed out after %.1f us waiting for %s", timeout / 1e6, what));
      return false;
    }
    step();
  }
  return true;
}

uint32_t Bench::read(uint32_t address) {
  bool done = false;
  uint32_t value = 0;
  spi_->read(address, 1, [&](const std::vector<uint32_t> &words) {
    value = words[0];
    done = true;
  });
  wait_for([&] { return done; }, 100 * US, "an SPI read");
  return value;
}

void Bench::write(uint32_t address, uint32_t value) { write_block(address, {value}); }

void Bench::write_block(uint32_t address, const std::vector<uint32_t> &values) {
  spi_->write(address, values);
  wait_for([&] { return spi_->idle(); }, 100 * US * Time(values.size()), "an SPI write");
}

// phases

bool Bench::bring_up() {
  top_->reset_n = case_.power_up_reset > 0 ? 0 : 1;
  top_->spi_cs_n = 1;
  top_->spi_sck = 0;
  top_->spi_mosi = 0;
  top_->beam_credit = 0;
  top_->rx_clock = 0;
  top_->rx_lane = 0;
  top_->ref_clk = 0;

  // reference clock with its own drift
  double half = 20000.0 / (1.0 + case_.reference_ppm * 1e-6);
  static std::function<void(double)> reference;
  reference = [this, half](double exact) {
    Time time = Time(std::llround(exact));

    // a stopped reference holds low, then restarts with a whole period
    if (time >= reference_stop_from_ && time < reference_stop_until_) {
      top_->ref_clk = 0;
      double restart = double(reference_stop_until_) + half;
      scheduler_.at(Time(std::llround(restart)), [restart] { reference(restart); });
      return;
    }
    top_->ref_clk ^= 1;
    if (top_->ref_clk)
      sample_alarm();
    double next = exact + half;
    scheduler_.at(Time(std::llround(next)), [next] { reference(next); });
  };
  scheduler_.at(Time(std::llround(half)), [half] { reference(half); });

  // router link trains from the start
  link_->set_ppm(case_.link_ppm);
  link_->set_clock_phase(case_.link_phase);
  link_->set_transition(case_.link_transition);
  for (int lane = 0; lane < 4; lane++)
    link_->set_skew(lane, case_.skew[lane]);
  link_->source = [this](Time time) { return next_frame(time); };
  link_->on_start = [](Frame &frame) { (void)frame; };
  link_->on_end = [](Frame &frame, bool cut) {
    if (frame.tag.id)
      scoreboard().frame_end(frame.tag.id, frame.end, cut);
  };
  link_->start(case_.link_start);

  for (int beam = 0; beam < 8; beam++) {
    Modulator &modulator = *modulators_[beam];
    modulator.on_packet = [](int beam_index, std::vector<uint8_t> &payload, Time start,
                             Time end) {
      scoreboard().delivered(beam_index, payload, start, end);
    };
    modulator.on_bad_frame = [](int beam_index, Time end, const std::string &what) {
      scoreboard().bad_frame(beam_index, end, what);
    };
  }

  if (case_.power_up_reset > 0) {
    run_for(case_.power_up_reset);
    top_->reset_n = 1;
    note("board reset released");
  }

  // the register file answers once the PLLs lock and the core leaves reset
  uint32_t ident = 0;
  Time end = current_time + 2000 * US;
  while (current_time < end) {
    ident = read(reg::IDENT);
    if (ident == reg::IDENT_VALUE)
      break;
    run_for(5 * US);
  }
  if (ident != reg::IDENT_VALUE) {
    fail(format("identity register reads %08x, expected %08x", ident, reg::IDENT_VALUE));
    return false;
  }
  note("register file answers");

  for (const Action &item : case_.boot_actions)
    scheduler_.at(current_time + item.time, [this, item] { action(item); });
  return true;
}

// Sample alarm_n at each ref_clk rising edge. Once reset_n has been low or a
// PLL unlocked for 4 edges, alarm_n must be low until that ends.
void Bench::sample_alarm() {
  if (!case_.alarm_pin)
    return;
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  int locked = tb_pll_locked();
  if (locked < 0 || pins_only) {
    if (reset_edges_ == 0)
      scoreboard().problem("alarm pin", "the alarm check needs the PLL lock inside the RTL build");
    reset_edges_ = 1;
    return;
  }
  bool board = top_->reset_n == 0;
  bool in_reset = board || !locked;
  reset_edges_ = in_reset ? reset_edges_ + 1 : 0;
  bool wrong = reset_edges_ > 4 && top_->alarm_n;
  if (wrong && alarm_high_from_ == NEVER) {
    alarm_high_from_ = current_time;
    alarm_high_cause_ = board ? "with reset_n low" : "with a PLL unlocked";
  } else if (!wrong && alarm_high_from_ != NEVER) {
    end_alarm_interval();
  }
}

void Bench::end_alarm_interval() {
  if (alarm_high_from_ == NEVER)
    return;
  scoreboard().problem("alarm pin", format("alarm_n high %s from %.3f us to %.3f us",
                                           alarm_high_cause_.c_str(), alarm_high_from_ / 1e6,
                                           current_time / 1e6));
  alarm_high_from_ = NEVER;
}

// Wait for the armed SRAM injection of a kind to land, then hand on its word
// address. Chip 0 takes every injection.
void Bench::after_injection(int kind, int before, Time give_up,
                            std::function<void(int)> then) {
  svSetScope(svGetScopeFromName("TOP.tb_top.sram_0"));
  int flipped = -1, lost = -1;
  sram_last_injection(&flipped, &lost);
  if (flipped != before) {
    note(format("SRAM word %d (kind %d) written with the injection", flipped, kind));
    then(flipped);
    return;
  }
  if (current_time >= give_up) {
    scoreboard().problem("injection", format("no SRAM write of kind %d within 2 ms", kind));
    return;
  }
  scheduler_.at(current_time + 50 * NS, [this, kind, before, give_up, then] {
    after_injection(kind, before, give_up, then);
  });
}

// identity, configuration and link after a board reset
bool Bench::recover() {
  uint32_t ident = 0;
  Time end = current_time + 2000 * US;
  while (current_time < end && ident != reg::IDENT_VALUE) {
    ident = read(reg::IDENT);
    if (ident != reg::IDENT_VALUE)
      run_for(5 * US);
  }
  if (ident != reg::IDENT_VALUE) {
    scoreboard().problem("reset", "register file does not answer after the board reset");
    return false;
  }
  configure();
  return wait_link();
}

bool Bench::wait_link() {
  uint32_t status = 0;
  Time end = current_time + 2000 * US;
  while (current_time < end) {
    status = read(reg::STATUS);
    if (status & reg::STATUS_LINK_UP)
      break;
    if (getenv("TB_DEBUG")) {
      long long rx, tx, sram, core;
      svSetScope(svGetScopeFromName("TOP.tb_top"));
      tb_clock_edges(&rx, &tx, &sram, &core);
      note(format("status %08x, ingress status %08x, taps %08x, edges rx %lld tx %lld sram "
                  "%lld core %lld",
                  status, read(reg::INGRESS_STATUS), read(reg::region(1) | 0x01), rx, tx, sram,
                  core));
    }
    run_for(10 * US);
  }
  if (!(status & reg::STATUS_LINK_UP)) {
    scoreboard().problem("link", format("ingress link not up, status %08x; ingress status %08x, lane taps %08x, lane "
                "select %08x, retrains %u, CRC errors %u",
                status, read(reg::INGRESS_STATUS), read(reg::region(1) | 0x01),
                read(reg::region(1) | 0x02), read(reg::region(1) | 0x05),
                read(reg::INGRESS_CRC_ERRORS)));
    return false;
  }
  note(format("ingress link up, status %08x, lane taps %08x, lane select %08x", status,
              read(reg::region(1) | 0x01), read(reg::region(1) | 0x02)));
  return true;
}

// TB_SELFTEST=rate programs the first beam whose rate is checked 2% fast,
// while the rate check still expects the case's rate.
uint32_t Bench::beam_increment(int beam) const {
  double rate = case_.beams[beam].rate_mbps;
  const char *mode = getenv("TB_SELFTEST");
  if (mode && std::string(mode) == "rate") {
    int first = 0;
    while (first < 7 && !case_.beams[first].check_rate)
      first++;
    if (beam == first)
      rate *= 1.02;
  }
  return uint32_t(std::llround(rate * 1e6 / 8.0 / 90e6 * (1 << 24)));
}

void Bench::configure() {
  hqos::Model &model = scoreboard().model;

  // diagnosis only: hold the programming back, for example past the engine RAM clear
  if (const char *delay = context_->commandArgsPlusMatch("program_delay=")) {
    if (*delay) {
      double microseconds = std::atof(delay + std::strlen("+program_delay="));
      note(format("programming held back %.1f us", microseconds));
      run_for(Time(microseconds * US));
    }
  }

  // DSCP table, 16 code points a word
  std::vector<uint32_t> table(4, 0);
  for (int dscp = 0; dscp < 64; dscp++)
    table[dscp / 16] |= uint32_t(dscp_table_[dscp]) << (2 * (dscp % 16));
  write_block(reg::DSCP_CLASS, table);
  write(reg::SCRATCH, SCRATCH_VALUE);

  for (int beam = 0; beam < 8; beam++) {
    const BeamSetup &setup = case_.beams[beam];

    // shaper increment and burst sit at consecutive addresses
    write_block(reg::beam_increment(beam), {beam_increment(beam), uint32_t(setup.burst)});

    // committed rate of every group in use
    double group_bytes = setup.group_rate_mbps * 1e6 / 8.0 * 2048.0 / 90e6;
    uint32_t group_increment = uint32_t(std::llround(group_bytes * 65536.0));
    for (int group = 0; group < setup.groups; group++) {
      uint32_t increment = group_increment;
      int burst = setup.group_burst;
      if (group < int(setup.group_increment.size()) && setup.group_increment[group] >= 0)
        increment = uint32_t(setup.group_increment[group]);
      if (group < int(setup.group_burst_of.size()) && setup.group_burst_of[group] >= 0)
        burst = setup.group_burst_of[group];
      write_block(reg::group_field(beam, group, reg::GROUP_INCREMENT),
                  {increment, uint32_t(burst)});
      model.set_group(beam, group, increment, burst);
    }

    // terminals, global ID beam * 256 + slot, every field in one burst
    std::vector<uint32_t> entries;
    for (int slot = 0; slot < setup.terminals; slot++) {
      int terminal = beam * 256 + slot;
      int parent = setup.parent_of(slot);
      int quantum = setup.quantum_of(slot);
      write_block(reg::terminal_field(beam, slot, reg::TERMINAL_QUANTUM),
                  {uint32_t(quantum), uint32_t(parent), 1u, uint32_t(terminal),
                   uint32_t(setup.class_quantum[1]), uint32_t(setup.class_quantum[2]),
                   uint32_t(setup.class_quantum[3])});
      entries.push_back(1u << 31 | uint32_t(beam) << 8 | uint32_t(slot));
      model.set_terminal(beam, slot, true, parent, quantum);
      for (int c = 1; c < 4; c++)
        model.set_class_quantum(beam, slot, c, setup.class_quantum[c]);
      model.map_terminal(terminal, beam, slot);
    }
    if (!entries.empty())
      write_block(reg::map_entry(beam * 256), entries);

    write(reg::buffer_reserve(beam), uint32_t(setup.reserve));
    write(reg::buffer_maximum(beam), uint32_t(setup.maximum));
    model.set_cell_limits(beam, setup.reserve, setup.maximum);

    if (setup.credits != 64) {
      write(reg::framer(beam, reg::FRAMER_INITIAL_CREDITS), uint32_t(setup.credits));
      model.set_credits(beam, setup.credits);
    }
  }
  verify_configuration("after programming");
  note(format("configuration written in %llu SPI transfers", (unsigned long long)spi_->transfers()));
}

void Bench::verify_configuration(const char *when) {
  for (int beam = 0; beam < 8; beam++) {
    const BeamSetup &setup = case_.beams[beam];
    uint32_t expected = beam_increment(beam);
    uint32_t value = read(reg::beam_increment(beam));
    if (value != expected)
      scoreboard().problem("configuration", format("%s: beam %d increment reads %u, wrote %u",
                                                   when, beam, value, expected));
    if (setup.terminals > 0) {
      uint32_t quantum = read(reg::terminal_field(beam, 0, reg::TERMINAL_QUANTUM));
      if (quantum != uint32_t(setup.quantum_of(0)))
        scoreboard().problem("configuration", format("%s: beam %d slot 0 quantum reads %u, "
                                                     "wrote %d",
                                                     when, beam, quantum, setup.quantum_of(0)));
    }

    // reserve and maximum are configuration, which no run-time reset clears
    uint32_t reserve = read(reg::buffer_reserve(beam));
    uint32_t maximum = read(reg::buffer_maximum(beam));
    if (reserve != uint32_t(setup.reserve) || maximum != uint32_t(setup.maximum))
      scoreboard().problem("configuration", format("%s: beam %d reserve and maximum read %u and "
                                                   "%u, wrote %d and %d",
                                                   when, beam, reserve, maximum, setup.reserve,
                                                   setup.maximum));
  }
  std::vector<uint32_t> table(4, 0);
  for (int dscp = 0; dscp < 64; dscp++)
    table[dscp / 16] |= uint32_t(dscp_table_[dscp]) << (2 * (dscp % 16));
  uint32_t scratch = read(reg::SCRATCH);
  if (scratch != SCRATCH_VALUE)
    scoreboard().problem("configuration", format("%s: scratch reads %08x, wrote %08x", when,
                                                 scratch, SCRATCH_VALUE));
  for (int word = 0; word < 4; word++) {
    uint32_t value = read(reg::DSCP_CLASS + word);
    if (value != table[word])
      scoreboard().problem("configuration", format("%s: DSCP word %d reads %08x, wrote %08x",
                                                   when, word, value, table[word]));
  }
}

// traffic

int Bench::pick_size(Stream &stream) {
  if (!stream.sizes.empty())
    return stream.sizes[random_.range(0, int(stream.sizes.size()) - 1)];
  return random_.range(stream.size_low, stream.size_high);
}

int Bench::class_dscp(int class_id) {
  const std::vector<int> &choices = dscp_of_class_[class_id];
  return choices[random_.range(0, int(choices.size()) - 1)];
}

Frame *Bench::next_frame(Time time) {
  if (streams_.empty() || time >= traffic_origin_ + case_.duration || time < pause_until_)
    return nullptr;

  // the stream whose next packet is due first
  StreamState *chosen = nullptr;
  for (StreamState &state : streams_) {
    Time from = traffic_origin_ + state.setup.from;
    Time until = state.setup.until == NEVER ? NEVER : traffic_origin_ + state.setup.until;
    if (time < from || time >= until || state.due > double(time))
      continue;
    if (state.setup.count > 0 && state.count >= uint64_t(state.setup.count))
      continue;
    if (!chosen || state.due < chosen->due)
      chosen = &state;
  }
  if (!chosen)
    return nullptr;

  Stream &stream = chosen->setup;
  chosen->count++;
  int length = pick_size(stream);
  chosen->due += double(length) * 8.0 / stream.rate_mbps * 1e6;
  if (chosen->due < double(time) - 1e6)
    chosen->due = double(time);

  // destination, class and IP version
  int beam = stream.in_turn ? stream.beams[chosen->beam_turn++ % stream.beams.size()]
                            : stream.beams[random_.range(0, int(stream.beams.size()) - 1)];
  const BeamSetup &setup = case_.beams[beam];
  int terminals = stream.terminals > 0 ? stream.terminals : setup.terminals;
  int slot;
  if (!stream.slots.empty())
    slot = stream.in_turn ? stream.slots[chosen->slot_turn[beam]++ % stream.slots.size()]
                          : stream.slots[random_.range(0, int(stream.slots.size()) - 1)];
  else
    slot = stream.in_turn ? int(chosen->slot_turn[beam]++ % size_t(terminals))
                          : random_.range(0, terminals - 1);
  int terminal = beam * 256 + slot;
  bool unmapped = stream.unmapped_every && chosen->count % stream.unmapped_every == 0;
  if (unmapped) {
    slot = -1;
    terminal = beam * 256 + 255;
  }
  int wanted_class = stream.classes[random_.range(0, int(stream.classes.size()) - 1)];
  int dscp = class_dscp(wanted_class);
  int pick = random_.range(0, 9);
  int version = pick < 5 ? 4 : pick < 9 ? 6 : 5;
  int class_id = version == 5 ? dscp_table_[0] : dscp_table_[dscp];

  PacketTag tag;
  tag.terminal = terminal;
  tag.class_id = class_id;
  tag.flow_sequence = ++flow_sequence_[terminal * 4 + class_id];
  tag.id = next_id_++;
  tag.length = length;
  bool bad_crc = stream.crc_error_every && chosen->count % stream.crc_error_every == 0;
  if (crc_burst_ > 0) {
    bad_crc = true;
    crc_burst_--;
  }
  int truncate = 0;
  if (stream.truncate_every && chosen->count % stream.truncate_every == 0)
    truncate = random_.range(3, int((length + 1) / 2) + 4);

  frame_.reset(new Frame(build_frame(tag, make_payload(tag, version, dscp), bad_crc, truncate)));

  if (getenv("TB_DEBUG") && tag.id < 12)
    note(format("sent: packet %u terminal %d class %d length %d%s%s", tag.id, terminal, class_id,
                length, bad_crc ? " bad CRC" : "", truncate ? " cut" : ""));
  SentPacket record;
  record.tag = tag;
  record.beam = beam;
  record.slot = slot;
  record.start = time;
  record.expect = (bad_crc || truncate || unmapped) ? Expect::NEVER_DELIVERED : Expect::MUST;
  scoreboard().sent(record);
  if (bad_crc)
    sent_bad_crc_++;
  else if (truncate)
    sent_truncated_++;
  else if (unmapped)
    sent_unmapped_++;
  else
    sent_good_++;
  return frame_.get();
}

void Bench::start_traffic(Time origin) {
  traffic_origin_ = origin;
  for (const Stream &stream : case_.streams) {
    for (int beam : stream.beams)
      for (int slot : stream.slots)
        if (slot >= case_.beams[beam].terminals)
          throw std::runtime_error(format("slot %d is not in use on beam %d", slot, beam));
    StreamState state;
    state.setup = stream;
    state.due = double(origin + stream.from);
    streams_.push_back(state);
  }
}

// Core resets, each with a read of IDENT aimed one core cycle later than the
// last at the end of the reset. A read that reaches the core in reset must be
// flagged, and one that reaches it in the first cycle after must be answered.
void Bench::reset_sweep(int count) {
  const Time cycle = 11111;
  Time reset_length = 0, request_latency = 0;
  for (int step = 0; step <= count; step++) {
    write(reg::CONTROL, reg::CONTROL_CORE);
    run_for(2 * US);
    write(reg::CONTROL, 0);
    Time cleared = current_time;
    long long ends_before = core_reset_end_cycle;
    if (step == 0) {
      // measure the reset and the read latency first
      wait_for([&] { return core_reset_end_cycle != ends_before; }, 500 * US, "the core reset end");
      reset_length = core_reset_end_time - cleared;
      run_for(20 * US);
      Time start = current_time;
      long long requests_before = last_request_cycle;
      read(reg::IDENT);
      if (last_request_cycle == requests_before) {
        scoreboard().problem("reset", "no host request seen for an IDENT read");
        return;
      }
      request_latency = last_request_time - start;
      note(format("core reset ends %.3f us after the clear, a read reaches the core %.3f us "
                  "after it starts",
                  reset_length / 1e6, request_latency / 1e6));
      run_for(50 * US);
      continue;
    }
    Time aim = cleared + reset_length - request_latency + Time(step - 4) * cycle;
    if (aim <= current_time)
      aim = current_time + 1;
    bool done = false;
    uint32_t value = 0;
    long long requests_before = last_request_cycle;
    scheduler_.at(aim - 20 * NS, [&] {
      spi_->read(reg::IDENT, 1, [&](const std::vector<uint32_t> &words) {
        value = words[0];
        done = true;
      });
    });
    wait_for([&] { return done; }, 200 * US, "a read after the reset");
    if (last_request_cycle == requests_before) {
      scoreboard().problem("reset", "a read after the core reset never reached the core");
      run_for(50 * US);
      continue;
    }
    long long offset = last_request_cycle - core_reset_end_cycle;
    note(format("read reaching the core %lld cycles after the reset end returns %08x", offset,
                value));
    if (offset >= 0 && value != reg::IDENT_VALUE)
      scoreboard().problem("reset", format("a read %lld cycles after the core reset end returns "
                                           "%08x",
                                           offset, value));
    if (offset < 0 && value != reg::IDENT_VALUE && value != reg::READ_TIMEOUT_VALUE)
      scoreboard().problem("reset", format("a read in the core reset returns %08x", value));
    run_for(50 * US);
  }
}

// The rate check needs the beam backlogged, so the model's queues must hold
// packets at both ends of the window.
void Bench::check_backlog(const char *when) {
  const hqos::Model &model = scoreboard().model;
  if (pins_only) {
    scoreboard().problem("rate", format("the backlog check at the %s of the rate window needs the "
                                        "model in lockstep, which the pins-only mode leaves out",
                                        when));
    return;
  }
  for (int beam = 0; beam < 8; beam++) {
    if (!case_.beams[beam].check_rate || !scoreboard().in_lockstep(beam))
      continue;
    size_t packets = 0;
    for (const hqos::Terminal &node : model.beam(beam).terminals)
      for (const hqos::Queue &queue : node.queues)
        packets += queue.packets.size();
    if (packets == 0)
      scoreboard().problem("rate", format("beam %d is not backlogged at the %s of the rate window "
                                          "(%lld enqueues, %lld dequeues so far)",
                                          beam, when, scoreboard().enqueued[beam],
                                          scoreboard().committed[beam]));
    else
      note(format("beam %d holds %zu packets at the %s of the rate window", beam, packets, when));
  }
}

void Bench::schedule_actions(Time origin) {
  if (case_.rate_until > case_.rate_from) {
    scheduler_.at(origin + case_.rate_from, [this] { check_backlog("start"); });
    scheduler_.at(origin + case_.rate_until, [this] { check_backlog("end"); });
  }
  for (const Action &item : case_.actions)
    scheduler_.at(origin + item.time, [this, item] { action(item); });
}

// Case actions run inside a scheduler event, so they only arm things and
// schedule pin changes, never wait.
void Bench::action(const Action &item) {
  const std::vector<std::string> &words = item.words;
  const std::string &verb = words[0];
  auto word = [&](size_t index) -> std::string {
    if (index >= words.size())
      throw std::runtime_error("action '" + verb + "' needs more arguments");
    return words[index];
  };
  note("action: " + [&] {
    std::string text;
    for (const std::string &part : words)
      text += part + " ";
    return text;
  }());

  // These reach inside the design or need its internal events
  bool inside = verb == "ram" || verb == "reset_sweep" ||
                (verb == "reset" && words.size() > 1 && (words[1] == "pll" || words[1] == "tx"));
  if (pins_only && inside) {
    scoreboard().problem("pins-only", "action '" + verb + (words.size() > 1 ? " " + words[1] : "") +
                                          "' needs access inside the design");
    return;
  }

  if (verb == "stall") {
    // stall <beams> <microseconds>
    Time length = Time(std::stod(word(2)) * 1e6);
    for (int beam : parse_list(word(1), 0, 7))
      modulators_[beam]->stall(current_time, current_time + length);
  } else if (verb == "reset_sweep") {
    // reset_sweep count: core resets with a read aimed at the first cycles after each
    sweep_count_ = std::stoi(word(1));
    sweep_at_ = current_time;
    scoreboard().excuse_until(current_time, -1);
    disrupted_ = true;
  } else if (verb == "excuse_after") {
    // excuse_after [beams]: packets sent from now on may be refused
    std::string beams = words.size() > 1 ? words[1] : "";
    if (beams.empty())
      scoreboard().excuse_window(current_time, NEVER, -1);
    else
      for (int beam : parse_list(beams, 0, 7))
        scoreboard().excuse_window(current_time, NEVER, beam);
  } else if (verb == "crc_burst") {
    // crc_burst n: the next n frames carry a bad CRC, and the retrain they
    // start may lose the frames of the next 200 us
    crc_burst_ = std::stoi(word(1));
    crc_burst_total_ += crc_burst_;
    disrupted_ = true;
    scoreboard().excuse_window(current_time, current_time + 200 * US, -1);
  } else if (verb == "charge") {
    // charge beam low high: the beam's cell charge must read within the range
    int beam = std::stoi(word(1));
    int low = std::stoi(word(2)), high = std::stoi(word(3));
    spi_->read(reg::buffer_charge(beam), 1, [beam, low, high](const std::vector<uint32_t> &words) {
      int charge = int(words[0]);
      note(format("beam %d holds a charge of %d cells", beam, charge));
      if (charge < low || charge > high)
        scoreboard().problem("charge", format("beam %d charge %d cells, expected %d to %d", beam,
                                              charge, low, high));
    });
  } else if (verb == "link_ppm") {
    link_->set_ppm(std::stod(word(1)));
  } else if (verb == "modulator_ppm") {
    for (int beam : parse_list(word(1), 0, 7))
      modulators_[beam]->set_ppm(std::stod(word(2)));
  } else if (verb == "clock_loss") {
    disrupted_ = true;
    // clock_loss <microseconds>: the router clock stops, then training resumes
    Time length = Time(std::stod(word(1)) * 1e6);
    // The router sends training for the whole relock, which must end within
    // 1 ms of the clock's return, so every frame after that must arrive.
    link_->stop_clock(current_time, length);
    pause_until_ = current_time + length + 1000 * US;
    scoreboard().excuse_until(current_time, -1);
  } else if (verb == "reset") {
    disrupted_ = true;
    std::string domain = word(1);
    Time length = Time(std::stod(words.size() > 2 ? words[2] : "2") * 1e6);
    uint32_t bit = domain == "core" ? reg::CONTROL_CORE
                   : domain == "rx" ? reg::CONTROL_RX
                   : domain == "tx" ? reg::CONTROL_TX
                                    : 0;
    if (bit) {
      spi_->write(reg::CONTROL, {bit});
      scheduler_.at(current_time + length, [this] {
        // clear the reset, then an access at once behind it
        spi_->write(reg::CONTROL, {0});
        // Read back to back until the first answer: a read of a unit still in
        // reset is flagged, never answered wrongly, and the answers must come
        // within 200 us.
        Time give_up = current_time + 200 * US;
        auto next_read = std::make_shared<std::function<void(int)>>();
        *next_read = [this, give_up, next_read](int attempt) {
          spi_->read(reg::SCRATCH, 1, [this, give_up, next_read,
                                       attempt](const std::vector<uint32_t> &words) {
            bool flagged = words[0] == reg::READ_TIMEOUT_VALUE;
            if (words[0] != SCRATCH_VALUE && !flagged)
              scoreboard().problem("reset", format("read %d after the reset gives %08x", attempt,
                                                   words[0]));
            if (!flagged) {
              note(format("read %d after the reset is answered", attempt));
            } else if (current_time < give_up) {
              (*next_read)(attempt + 1);
            } else {
              scoreboard().problem("reset", format("reads still flagged %d reads after the reset",
                                                   attempt + 1));
            }
          });
        };
        (*next_read)(0);
      });
      verify_at_ = current_time + length + 100 * US;
      // The receiver keeps its lane delays through a core or rx reset and
      // realigns on the idle words between frames, so traffic goes on and
      // only packets sent up to 20 us after the reset may be lost.
      if (domain == "core" || domain == "rx") {
        scoreboard().excuse_until(current_time, -1);
        scoreboard().excuse_window(current_time, current_time + length + 20 * US, -1);
      } else {
        for (int beam = 0; beam < 8; beam++) {
          scoreboard().excuse_count(beam, 1);
          scoreboard().allow_bad_frames(beam, 1);
        }
      }
    } else if (domain == "board") {
      top_->reset_n = 0;
      scheduler_.at(current_time + length, [this] { top_->reset_n = 1; });
      reconfigure_at_ = current_time + length;
      scoreboard().excuse_until(current_time + length + 2000 * US, -1);
      for (int beam = 0; beam < 8; beam++) {
        scoreboard().allow_bad_frames(beam, 1);
      }
    } else if (domain == "pll") {
      svSetScope(svGetScopeFromName("TOP.tb_top"));
      tb_force_unlock(0, 1);
      scheduler_.at(current_time + length, [] {
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        tb_force_unlock(0, 0);
      });
      scoreboard().excuse_until(current_time, -1);
      scoreboard().excuse_window(current_time, current_time + length + 50 * US, -1);
      verify_at_ = current_time + length + 200 * US;
      for (int beam = 0; beam < 8; beam++) {
        scoreboard().allow_bad_frames(beam, 1);
      }
    } else if (domain == "spi") {
      // a write cut short by CS# high, then an access at once
      spi_->abort_after(20);
      spi_->read(reg::SCRATCH, 1, [](const std::vector<uint32_t> &) {});
    } else {
      throw std::runtime_error("unknown reset domain " + domain);
    }
  } else if (verb == "sram") {
    // sram <single|double|lost|read_single|read_double> <data|link1|link2|link3> [chip]
    std::vector<int> kinds;
    std::stringstream list(word(2));
    std::string kind_name;
    while (std::getline(list, kind_name, ',')) {
      if (kind_name != "data" && kind_name != "link1" && kind_name != "link2" && kind_name != "link3")
        throw std::runtime_error("unknown SRAM word kind " + kind_name);
      kinds.push_back(kind_name == "data" ? 0 : kind_name[4] - '0');
    }
    int kind = kinds.at(0);
    long long mask = word(1).find("single") != std::string::npos ? 1ll << 5 : 1ll << 5 | 1ll << 17;
    svSetScope(svGetScopeFromName("TOP.tb_top.sram_0"));
    int before = -1, unused = -1;
    sram_last_injection(&before, &unused);
    if (kinds.size() > 1 && word(1) != "single" && word(1) != "double")
      throw std::runtime_error("only a stored flip takes several copies");
    if (kinds.size() > 1) {
      // Flip the other copies of the same cell once they are written. The
      // copies of one link go out together, so 2 us is ample.
      sram_arm_flip(kind, mask);
      after_injection(kind, before, current_time + 2000 * US, [this, kinds, mask](int address) {
        scheduler_.at(current_time + 2 * US, [kinds, mask, address] {
          svSetScope(svGetScopeFromName("TOP.tb_top.sram_0"));
          for (size_t k = 1; k < kinds.size(); k++)
            for (int bit = 0; bit < 36; bit++)
              if (mask >> bit & 1)
                sram_flip(address + kinds[k] - kinds[0], bit);
          note(format("flipped the same bits in %zu more copies of that link", kinds.size() - 1));
        });
      });
      if (kind == 0 && word(1) == "double")
        injected_double_++;
    } else if (word(1) == "read_single" || word(1) == "read_double") {
      // The stored word stays good, and only its first read after the
      // write returns the flipped bits.
      sram_arm_flip(kind, 0);
      after_injection(kind, before, current_time + 2000 * US, [mask](int address) {
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        tb_read_upset(0, address, mask);
      });
      if (kind == 0 && word(1) == "read_double")
        injected_double_++;
    } else if (word(1) == "single") {
      sram_arm_flip(kind, 1ll << 5);
    } else if (word(1) == "double") {
      sram_arm_flip(kind, 1ll << 5 | 1ll << 17);
      if (kind == 0)
        injected_double_++;
    } else if (word(1) == "lost") {
      int chip = words.size() > 3 ? std::stoi(words[3]) : 1;
      svSetScope(svGetScopeFromName(chip ? "TOP.tb_top.sram_1" : "TOP.tb_top.sram_0"));
      sram_lose_write(kind);
    }
  } else if (verb == "beam_rate") {
    // beam_rate <beams> <mbps> [burst]: program the shaper, the rate check follows
    for (int beam : parse_list(word(1), 0, 7)) {
      BeamSetup &setup = case_.beams[beam];
      setup.rate_mbps = std::stod(word(2));
      if (words.size() > 3)
        setup.burst = std::stoi(words[3]);
      spi_->write(reg::beam_increment(beam), {beam_increment(beam), uint32_t(setup.burst)});
    }
  } else if (verb == "write") {
    // write <address> <value>
    spi_->write(uint32_t(std::stoul(word(1), nullptr, 0)), {uint32_t(std::stoul(word(2), nullptr, 0))});
  } else if (verb == "register") {
    // register <address> <value> [mask] [rule]
    uint32_t address = uint32_t(std::stoul(word(1), nullptr, 0));
    uint32_t value = uint32_t(std::stoul(word(2), nullptr, 0));
    uint32_t mask = words.size() > 3 ? uint32_t(std::stoul(words[3], nullptr, 0)) : 0xFFFFFFFFu;
    std::string rule = words.size() > 4 ? words[4] : "register";
    spi_->read(address, 1, [address, value, mask, rule](const std::vector<uint32_t> &answer) {
      uint32_t seen = answer[0];
      if ((seen & mask) != (value & mask))
        scoreboard().problem(rule, format("%06x reads %08x, expected %08x under mask %08x",
                                          address, seen, value & mask, mask));
      else
        note(format("%s: %06x reads %08x", rule.c_str(), address, seen));
    });
  } else if (verb == "pin") {
    // pin alarm_n <level> [rule]
    if (word(1) != "alarm_n")
      throw std::runtime_error("only alarm_n can be sampled");
    int level = std::stoi(word(2));
    std::string rule = words.size() > 3 ? words[3] : "pin";
    if (top_->alarm_n != level)
      scoreboard().problem(rule, format("alarm_n is %d, expected %d", top_->alarm_n, level));
    else
      note(format("%s: alarm_n is %d", rule.c_str(), level));
  } else if (verb == "fifo_idle") {
    // fifo_idle <beams>: every reserved framer FIFO word was consumed
    for (int beam : parse_list(word(1), 0, 7))
      spi_->read(reg::engine(beam) | 0x04, 1, [beam](const std::vector<uint32_t> &answer) {
        uint32_t reserved = answer[0] & 0xFFFF, consumed = answer[0] >> 16;
        if (reserved != consumed)
          scoreboard().problem("FIFO words at idle",
                               format("beam %d: FIFO_WORDS %08x, %u words reserved and %u consumed",
                                      beam, answer[0], reserved, consumed));
        else
          note(format("beam %d: FIFO_WORDS %08x at idle", beam, answer[0]));
      });
  } else if (verb == "error_last") {
    // error_last: the last correction is the buffer's, at the injected word
    svSetScope(svGetScopeFromName("TOP.tb_top.sram_0"));
    int flipped = -1, lost = -1;
    sram_last_injection(&flipped, &lost);
    uint32_t expected = 1u << 31 | 8u << 24 | uint32_t(flipped & 0xFFFFF);
    spi_->read(reg::ERROR_LAST, 1, [expected, flipped](const std::vector<uint32_t> &answer) {
      if (flipped < 0 || (answer[0] & 0x8F0FFFFF) != expected)
        scoreboard().problem("ERROR_LAST", format("reads %08x, expected %08x (buffer, SRAM word "
                                                  "%d)",
                                                  answer[0], expected, flipped));
      else
        note(format("ERROR_LAST reads %08x", answer[0]));
    });
  } else if (verb == "reference_stop") {
    // reference_stop <microseconds>: ref_clk stops, so both PLLs lose lock
    disrupted_ = true;
    Time length = Time(std::stod(word(1)) * 1e6);
    reference_stop_from_ = current_time;
    reference_stop_until_ = current_time + length;
    scoreboard().excuse_until(current_time, -1);
    scoreboard().excuse_window(current_time, current_time + length + 100 * US, -1);
    verify_at_ = current_time + length + 300 * US;
    for (int beam = 0; beam < 8; beam++)
      scoreboard().allow_bad_frames(beam, 1);
  } else if (verb == "ram") {
    // ram <beam> <queue|node|terminal|group|bitmap> <address> <single|double>
    // Node addresses 0 to 255 are terminal records and 256 to 271 group records.
    int beam = std::stoi(word(1));
    std::string kind = word(2);
    int address = std::stoi(word(3));
    if (kind == "node") {
      kind = address < 256 ? "terminal" : "group";
      if (address >= 256)
        address -= 256;
    }
    int ram = kind == "queue" ? 0 : kind == "terminal" ? 1 : kind == "bitmap" ? 2 : kind == "group" ? 3 : -1;
    if (ram < 0)
      throw std::runtime_error("unknown engine RAM " + word(2));
    note(format("flipping %s bit%s of beam %d %s RAM row %d", word(4) == "double" ? "two" : "one",
                word(4) == "double" ? "s" : "", beam, kind.c_str(), address));
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    tb_flip_ram(beam, ram, address, 3);
    if (word(4) == "double") {
      tb_flip_ram(beam, ram, address, 9);
      if (ram == 0)
        scoreboard().stop_serving(beam, address >> 2, address & 3);
      else
        scoreboard().stop_serving(beam, 0, -1);
    }
  } else {
    throw std::runtime_error("unknown action " + verb);
  }
}

void Bench::final_checks() {
  Scoreboard &board = scoreboard();
  board.excuse_any(injected_double_);
  board.check_no_loss();
  end_alarm_interval();
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  if (tb_read_upset_pending())
    board.problem("injection", "an armed SRAM read upset found no read of its word");
  if (board.link_failures() != case_.expect_link_failures && case_.expect_link_failures > 0)
    board.problem("failed link return", format("%d failed link returns, expected %d",
                                               board.link_failures(),
                                               case_.expect_link_failures));

  // terminal shares under deficit round robin
  for (const ShareCheck &share : case_.shares) {
    const BeamSetup &setup = case_.beams[share.beam];
    board.check_share(share.beam, share.slot_a, share.slot_b, setup.quantum_of(share.slot_a),
                      setup.quantum_of(share.slot_b), traffic_origin_ + share.from);
  }

  // beam rates over the window, against the programmed increment
  if (case_.rate_until > case_.rate_from) {
    double core_hz = 90e6 * (1.0 + case_.reference_ppm * 1e-6);
    for (int beam = 0; beam < 8; beam++) {
      const BeamSetup &setup = case_.beams[beam];
      if (!setup.check_rate)
        continue;
      double increment = std::llround(setup.rate_mbps * 1e6 / 8.0 / 90e6 * (1 << 24));
      double expected = increment / double(1 << 24) * 8.0 * core_hz / 1e6;
      board.check_rate(beam, traffic_origin_ + case_.rate_from,
                       traffic_origin_ + case_.rate_until, expected, 0.01);
    }
  }

  // counters seen through the host interface
  uint32_t crc_errors = read(reg::INGRESS_CRC_ERRORS);
  note(format("ingress CRC errors %u, bad frames sent %llu", crc_errors,
              (unsigned long long)sent_bad_crc_));
  if (sent_truncated_ == 0 && !disrupted_ && crc_errors != sent_bad_crc_)
    board.problem("ingress counters", format("CRC error count %u, sent %llu bad frames",
                                             crc_errors, (unsigned long long)sent_bad_crc_));
  if (int(crc_errors) < crc_burst_total_)
    board.problem("ingress counters", format("CRC error count %u, sent %d bad frames in bursts",
                                             crc_errors, crc_burst_total_));
  uint32_t retrains = read(reg::INGRESS_RETRAINS);
  if (int(retrains) < case_.expect_retrains)
    board.problem("ingress counters", format("%u retrains, expected at least %d", retrains,
                                             case_.expect_retrains));
  uint32_t truncated = read(reg::INGRESS_TRUNCATED);
  if (int(truncated) < case_.expect_truncated)
    board.problem("ingress counters", format("%u packets truncated, expected at least %d",
                                             truncated, case_.expect_truncated));
  note(format("ingress counters: packets %u, truncated %u, retrains %u, clock losses %u, length "
              "errors %u, gap errors %u, status %08x",
              read(reg::region(1) | 0x07), read(reg::region(1) | 0x04), read(reg::region(1) | 0x05),
              read(reg::region(1) | 0x06), read(reg::region(1) | 0x0A), read(reg::region(1) | 0x0B),
              read(reg::INGRESS_STATUS)));
  uint32_t corrected = read(reg::ERROR_CORRECTED);
  uint32_t doubles = read(reg::ERROR_DOUBLE);
  note(format("corrected errors %u, double errors %u", corrected, doubles));
  if (int(corrected) < case_.expect_corrected)
    board.problem("error counters", format("%u corrected errors, expected at least %d",
                                           corrected, case_.expect_corrected));
  if (int(doubles) < case_.expect_double)
    board.problem("error counters", format("%u double errors, expected at least %d", doubles,
                                           case_.expect_double));
  if (case_.expect_double == 0 && doubles != 0)
    board.problem("error counters", format("%u double errors without an injection", doubles));

  int writes = 0, reads = 0, lost = 0, violations = 0;
  for (int chip = 0; chip < 2; chip++) {
    int chip_writes, chip_reads, chip_lost, chip_violations;
    svSetScope(svGetScopeFromName(chip ? "TOP.tb_top.sram_1" : "TOP.tb_top.sram_0"));
    sram_counts(&chip_writes, &chip_reads, &chip_lost, &chip_violations);
    writes += chip_writes;
    reads += chip_reads;
    lost += chip_lost;
    violations += chip_violations;
  }
  if (violations)
    board.problem("pin timing", format("%d setup or hold violations on the SRAM buses", violations));
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  int contention = tb_contention();
  note(format("SRAM words written %d, read %d (both chips), timing violations %d, times "
              "both ends drove DQ %d",
              writes, reads, violations, contention));

  // credit accounting of each framer against its modulator, once the drain is over
  for (int beam = 0; beam < 8; beam++) {
    const Modulator &modulator = *modulators_[beam];
    uint32_t received = read(reg::framer(beam, reg::FRAMER_CREDITS_RECEIVED));
    int32_t balance = int32_t(read(reg::framer(beam, reg::FRAMER_CREDIT_BALANCE)));
    long long charged = modulator.buffered + modulator.freed();
    long long expected = modulator.capacity + 64ll * (long long)modulator.toggles - charged;
    if (received != modulator.toggles)
      board.problem("credits", format("beam %d: framer counted %u toggles, modulator sent %llu",
                                      beam, received, (unsigned long long)modulator.toggles));
    if (balance != expected)
      board.problem("credits", format("beam %d: byte balance %d, expected %lld (64 x %d initial "
                                      "+ 64 x %llu toggles - %lld bytes charged)",
                                      beam, balance, expected, int(modulator.capacity / 64),
                                      (unsigned long long)modulator.toggles, charged));
  }

  for (int beam = 0; beam < 8; beam++) {
    const Modulator &modulator = *modulators_[beam];
    note(format("beam %d: %llu frames, %llu bad, %llu credit toggles, most buffered %lld of %lld",
                beam, (unsigned long long)modulator.frames,
                (unsigned long long)modulator.crc_errors, (unsigned long long)modulator.toggles,
                (long long)modulator.most_buffered, (long long)modulator.capacity));
  }
  note(format("sent %llu good, %llu bad CRC, %llu cut, %llu unmapped; delivered %d; decisions "
              "checked %d",
              (unsigned long long)sent_good_, (unsigned long long)sent_bad_crc_,
              (unsigned long long)sent_truncated_, (unsigned long long)sent_unmapped_,
              board.delivered_count(), board.decisions()));
  if (!pins_only) {
    note(format("inside: %lld ingress starts, %lld good finishes, %lld descriptors", ingress_starts,
                ingress_good, descriptors));
    for (int beam = 0; beam < 8; beam++)
      note(format("inside: beam %d %lld enqueues, %lld dequeues", beam, engine_enqueues[beam],
                  engine_commits[beam]));
  }
  if (board.decisions() == 0 && case_.lockstep && !pins_only)
    board.problem("lockstep", "no dequeue decision was compared with the model");
  if (case_.register_sweep)
    register_sweep();
}

void Bench::expect_register(uint32_t address, uint32_t expected, const char *name) {
  uint32_t value = read(address);
  if (value != expected)
    scoreboard().problem("registers", format("%s at %06x reads %08x, expected %08x", name, address,
                                             value, expected));
}

// Read the registers of every unit once the design is quiet, and check each
// against what the harness wrote or counted. Only an undisturbed case can
// use it, because resets and errors change the counts.
void Bench::register_sweep() {
  note("register sweep");

  // Without the events inside the design, every good frame to a mapped
  // terminal must have become a descriptor, which the no-loss check backs.
  long long expected_descriptors = pins_only ? (long long)sent_good_ : descriptors;
  long long expected_good_frames = pins_only ? (long long)(sent_good_ + sent_unmapped_) : ingress_good;

  // global registers and the error log
  expect_register(reg::VERSION, reg::VERSION_VALUE, "VERSION");
  write(reg::ALARM_MASK, 0x15);
  expect_register(reg::ALARM_MASK, 0x15, "ALARM_MASK");
  write(reg::ALARM_MASK, 0);
  expect_register(reg::ALARM_EVENT, 0, "ALARM_EVENT");
  note(format("alarm status %08x, time-out address %08x, last error %08x, log head %08x",
              read(reg::ALARM_STATUS), read(reg::TIMEOUT_ADDRESS), read(reg::ERROR_LAST),
              read(reg::ERROR_LOG_HEAD)));
  expect_register(reg::ERROR_LOG_STATUS, 0, "ERROR_LOG_STATUS");
  write(reg::ERROR_LOG_POP, 1);
  write(reg::ERROR_CLEAR, 7);
  expect_register(reg::ERROR_CORRECTED, 0, "ERROR_CORRECTED after a clear");
  expect_register(reg::ERROR_DOUBLE, 0, "ERROR_DOUBLE after a clear");

  // terminal map and dispatcher
  expect_register(reg::MAP_STATUS, 1, "MAP_STATUS");
  expect_register(reg::DISPATCH_COUNT, uint32_t(expected_descriptors), "DISPATCH_COUNT");
  expect_register(reg::DROP_COUNT, 0, "DROP_COUNT");
  expect_register(reg::ENGINE_FIFO, 0, "ENGINE_FIFO");
  for (int beam = 0; beam < 8; beam++)
    if (case_.beams[beam].terminals > 0)
      expect_register(reg::map_entry(beam * 256), 1u << 31 | uint32_t(beam) << 8, "MAP_ENTRY");

  // Every cell is free, and all but the few in transit (the spare, fetch,
  // spill and hold registers, six at most) are in the cache, the lists or
  // the never-used range.
  uint32_t free_cells = read(reg::BUFFER_FREE_CELLS);
  uint32_t placed = 0;
  for (int index = 1; index <= 4; index++)
    placed += read(reg::BUFFER_FREE_CELLS + uint32_t(index));
  note(format("buffer: %u free cells, %u of them in the cache, lists and never-used range",
              free_cells, placed));
  if (free_cells != 47662 || placed > free_cells || free_cells - placed > 6)
    scoreboard().problem("registers", format("buffer: %u free cells, %u in the cache, lists and "
                                             "never-used range, expected 47662 and 47656 to 47662",
                                             free_cells, placed));
  for (int beam = 0; beam < 8; beam++)
    expect_register(reg::buffer_charge(beam), 0, "buffer charge");
  uint32_t admitted = read(reg::buffer_counter(0));
  uint32_t stored = read(reg::buffer_counter(1));
  uint32_t error_drops = read(reg::buffer_counter(4));
  if (stored != uint32_t(expected_descriptors) || admitted != stored + error_drops)
    scoreboard().problem("registers", format("buffer: %u admitted, %u stored, %u dropped by errors, "
                                             "%lld descriptors expected",
                                             admitted, stored, error_drops, expected_descriptors));
  expect_register(reg::buffer_counter(2), uint32_t(sent_unmapped_), "buffer unmapped drops");
  note(format("buffer: %u refused, SRAM %u corrected %u uncorrected, %u link votes, error "
              "address %05x, audit %08x %u %u",
              read(reg::buffer_counter(3)), read(reg::buffer_counter(5)),
              read(reg::buffer_counter(6)), read(reg::buffer_counter(7)),
              read(reg::buffer_counter(12)), read(reg::BUFFER_AUDIT), read(reg::BUFFER_AUDIT + 1),
              read(reg::BUFFER_AUDIT + 2)));

  // engines: idle state and the configuration read back
  for (int beam = 0; beam < 8; beam++) {
    const BeamSetup &setup = case_.beams[beam];
    expect_register(reg::beam_burst(beam), uint32_t(setup.burst), "BEAM_BURST");
    uint32_t groups = read(reg::engine(beam) | 0x02);
    if ((groups & 0xFFFF) != 0)
      scoreboard().problem("registers", format("beam %d: active groups %04x when idle", beam,
                                               groups & 0xFFFF));
    expect_register(reg::engine(beam) | 0x08, 0, "FAILED_GROUPS");
    uint32_t links = read(reg::engine(beam) | 0x06);
    if ((links & 0xFF7F) != 0)
      scoreboard().problem("registers", format("beam %d: LINKS %08x with link returns or writes "
                                               "outstanding when idle",
                                               beam, links));
    note(format("beam %d: sequence %08x, FIFO words %08x, scrub index %u", beam,
                read(reg::engine(beam) | 0x03), read(reg::engine(beam) | 0x04),
                read(reg::engine(beam) | 0x07)));

    // an idle shaper sits at its burst, and BEAM_TOKENS shows bits 40:9
    expect_register(reg::engine(beam) | 0x05, uint32_t(setup.burst) << 15, "BEAM_TOKENS");
    if (setup.terminals == 0)
      continue;
    uint32_t group_increment = uint32_t(
        std::llround(setup.group_rate_mbps * 1e6 / 8.0 * 2048.0 / 90e6 * 65536.0));
    expect_register(reg::group_field(beam, 0, reg::GROUP_INCREMENT), group_increment,
                    "GROUP_INCREMENT");
    expect_register(reg::group_field(beam, 0, reg::GROUP_BURST), uint32_t(setup.group_burst),
                    "GROUP_BURST");
    expect_register(reg::group_field(beam, 0, 4), 0, "GROUP_CHILDREN");
    note(format("beam %d group 0: tokens %08x, turn %08x", beam,
                read(reg::group_field(beam, 0, 2)), read(reg::group_field(beam, 0, 3))));
    int slot = setup.terminals - 1;
    expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_PARENT),
                    uint32_t(setup.parent_of(slot)), "TERMINAL_PARENT");
    expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_IN_USE), 1, "TERMINAL_IN_USE");
    expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_ID), uint32_t(beam * 256 + slot),
                    "TERMINAL_ID");
    for (int c = 1; c < 4; c++)
      expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_CLASS_QUANTUM + c - 1),
                      uint32_t(setup.class_quantum[c]), "TERMINAL_CLASS_QUANTUM");

    // A drained terminal and its queues read zero, which the pins-only mode
    // checks in place of the model's values.
    if (pins_only) {
      expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_DEFICIT), 0, "terminal deficit");
      expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_CELLS), 0, "terminal cells");
      for (int c = 0; c < 4; c++) {
        expect_register(reg::queue_field(beam, slot * 4 + c, reg::QUEUE_PACKETS), 0, "queue packets");
        expect_register(reg::queue_field(beam, slot * 4 + c, reg::QUEUE_DEFICIT), 0, "queue deficit");
      }
      continue;
    }

    // deficits, cell counts and queue records against the reference model
    if (!scoreboard().in_lockstep(beam))
      continue;
    const hqos::Terminal &node = scoreboard().model.beam(beam).terminals[slot];
    expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_DEFICIT), node.deficit,
                    "terminal deficit");
    expect_register(reg::terminal_field(beam, slot, reg::TERMINAL_CELLS), node.cells,
                    "terminal cells");
    note(format("beam %d slot %d: terminal state %08x", beam, slot,
                read(reg::terminal_field(beam, slot, reg::TERMINAL_STATE))));
    for (int c = 0; c < 4; c++) {
      int queue = slot * 4 + c;
      expect_register(reg::queue_field(beam, queue, reg::QUEUE_PACKETS),
                      uint32_t(node.queues[c].packets.size()), "queue packets");
      expect_register(reg::queue_field(beam, queue, reg::QUEUE_DEFICIT), node.queues[c].deficit,
                      "queue deficit");
    }
  }

  // framers against their modulators
  for (int beam = 0; beam < 8; beam++) {
    const Modulator &modulator = *modulators_[beam];
    expect_register(reg::framer(beam, reg::FRAMER_INITIAL_CREDITS),
                    uint32_t(case_.beams[beam].credits), "INITIAL_CREDITS");
    expect_register(reg::framer(beam, reg::FRAMER_PACKETS_SENT),
                    uint32_t(modulator.frames - modulator.crc_errors), "PACKETS_SENT");
    expect_register(reg::framer(beam, reg::FRAMER_BYTES_SENT),
                    uint32_t(modulator.buffered + modulator.freed()) & 0x3FFFFF, "BYTES_SENT");
    expect_register(reg::framer(beam, reg::FRAMER_PACKETS_DROPPED), 0, "PACKETS_DROPPED");
    expect_register(reg::framer(beam, reg::FRAMER_PACKETS_ABORTED), 0, "PACKETS_ABORTED");
    expect_register(reg::framer(beam, reg::FRAMER_CREDIT_TIMEOUT), 75000, "CREDIT_TIMEOUT");
    expect_register(reg::framer(beam, reg::FRAMER_STATUS), 0, "framer STATUS");
    write(reg::framer(beam, reg::FRAMER_STATUS), 0xE);
    expect_register(reg::framer(beam, reg::FRAMER_FRAME_ERRORS), 0, "FRAME_ERRORS");
    note(format("beam %d: framer words consumed %u", beam,
                read(reg::framer(beam, reg::FRAMER_WORDS_CONSUMED))));
  }

  // ingress counters of a clean link
  expect_register(reg::INGRESS_PACKETS, uint32_t(expected_good_frames), "ingress PACKETS");
  for (uint32_t index : {0x0Au, 0x0Bu, 0x0Cu, 0x0Eu})
    expect_register(reg::region(1) | index, 0, "ingress error counter");
  note(format("ingress: bytes %u (high %u), align failures %u", read(reg::region(1) | 0x08),
              read(reg::region(1) | 0x09), read(reg::region(1) | 0x0D)));

  // A read that no unit answers times out, names its address and raises
  // the read time-out alarm, which a write of 1 clears.
  const uint32_t nowhere = reg::region(12) | 0x123;
  expect_register(nowhere, reg::READ_TIMEOUT_VALUE, "unanswered read");
  expect_register(reg::TIMEOUT_ADDRESS, nowhere, "TIMEOUT_ADDRESS");
  if (!(read(reg::ALARM_STATUS) & reg::ALARM_READ_TIMEOUT))
    scoreboard().problem("registers", "no read time-out alarm after an unanswered read");
  write(reg::ALARM_STATUS, reg::ALARM_READ_TIMEOUT);
  if (read(reg::ALARM_STATUS) & reg::ALARM_READ_TIMEOUT)
    scoreboard().problem("registers", "the read time-out alarm stays set after its clear");
}

int Bench::run() {
  note(format("case %s: %s", case_.name.c_str(), case_.title.c_str()));
  if (pins_only)
    note("pins-only mode: no lockstep with the model, no access inside the design");
  scoreboard().expect_link_failures(case_.expect_link_failures);
  bool ready = bring_up();
  if (ready)
    configure();
  if (ready && wait_link()) {
    for (int beam = 0; beam < 8; beam++) {
      const BeamSetup &setup = case_.beams[beam];
      modulators_[beam]->start(current_time, setup.drain_mbps, setup.modulator_ppm,
                               setup.credits);
    }
    Time origin = current_time + 5 * US;
    start_traffic(origin);
    schedule_actions(origin);
    note("traffic starts");
    Time last_report = current_time;
    while (current_time < origin + case_.duration) {
      run_for(50 * US);
      if (current_time >= sweep_at_) {
        // every core reset of the sweep empties the queues, so packets sent
        // up to 20 us after the last one may be lost
        Time sweep_start = current_time;
        sweep_at_ = NEVER;
        reset_sweep(sweep_count_);
        scoreboard().excuse_until(current_time, -1);
        scoreboard().excuse_window(sweep_start, current_time + 20 * US, -1);
      }
      if (current_time >= verify_at_) {
        verify_at_ = NEVER;
        verify_configuration("after the reset");
      }
      if (current_time >= reconfigure_at_) {
        // a board reset clears the configuration, so program it again
        reconfigure_at_ = NEVER;
        scoreboard().model.reset();
        Time start = current_time;
        pause_until_ = NEVER;
        if (!recover())
          break;
        pause_until_ = 0;
        scoreboard().excuse_until(current_time, -1);
        note(format("reprogrammed after the board reset in %.1f us", (current_time - start) / 1e6));
      }
      if (current_time - last_report >= 100 * US) {
        note(format("progress: %d packets sent, %d delivered", scoreboard().sent_count(),
                    scoreboard().delivered_count()));
        last_report = current_time;
      }
    }
    streams_.clear();
    note("traffic stops, draining");
    Time drain_end = current_time + case_.drain;
    while (current_time < drain_end) {
      run_for(std::min<Time>(drain_end - current_time, 500 * US));
      if (current_time - last_report >= 1000 * US) {
        note(format("progress: %d packets delivered", scoreboard().delivered_count()));
        last_report = current_time;
      }
    }
    final_checks();
  }
  int failures = failure_count();
  printf("case %s: %s (%d failures, %.1f us simulated)\n", case_.name.c_str(),
         failures ? "FAIL" : "PASS", failures, current_time / 1e6);
  if (failures)
    scoreboard().summary();
  return failures ? 1 : 0;
}

}  // namespace tb

using namespace tb;

// SystemVerilog to C++ events
extern "C" {

void harness_failure(const char *message) { scoreboard().problem("pin timing", message); }

void tb_engine_problem(const char *message) {
  if (tb::pins_only && !tb::pins_only_build)
    return;
  scoreboard().problem("engine watch", message);
}

static bool core_in_reset = true;


void tb_core_cycle(long long cycle, svBit in_reset) {
  if (tb::pins_only)
    return;
  if (core_in_reset && !in_reset)
    scoreboard().core_reset(cycle);
  core_in_reset = in_reset;
}

void tb_engine_config(int beam, long long cycle, int increment, int burst) {
  if (tb::pins_only)
    return;
  scoreboard().engine_config(beam, cycle, increment, burst);
}

void tb_engine_enqueue(int beam, long long cycle, int slot, int class_id, int length, int cells) {
  if (tb::pins_only)
    return;
  engine_enqueues[beam]++;
  scoreboard().engine_enqueue(beam, cycle, slot, class_id, length, cells);
}

void tb_engine_link(int beam, long long cycle, int slot, int class_id, int length, int failed) {
  if (tb::pins_only)
    return;
  scoreboard().engine_link(beam, cycle, slot, class_id, length, failed);
}

void tb_engine_refresh(int beam, long long cycle, int group) {
  if (tb::pins_only)
    return;
  scoreboard().engine_refresh(beam, cycle, group);
}

void tb_engine_counts(int beam, long long cycle, int consumed, int completed) {
  if (tb::pins_only)
    return;
  scoreboard().engine_counts(beam, cycle, consumed, completed);
}

void tb_engine_decision(int beam, long long cycle, long long tokens) {
  if (tb::pins_only)
    return;
  scoreboard().engine_decision_start(beam, cycle, tokens);
}

void tb_engine_commit(int beam, long long cycle, int slot, int class_id, int length,
                      int sequence_number, int want_next) {
  if (tb::pins_only)
    return;
  engine_commits[beam]++;
  scoreboard().engine_commit(beam, cycle, slot, class_id, length, sequence_number, want_next);
}

void tb_engine_no_send(int beam, long long cycle, int room_wait) {
  if (tb::pins_only)
    return;
  scoreboard().engine_no_send(beam, cycle, room_wait);
}

void tb_tx_reset_taken() {
  if (!tb::pins_only)
    tb::tx_resets_taken++;
}

void tb_core_reset_end(long long cycle) {
  if (tb::pins_only)
    return;
  tb::core_reset_end_cycle = cycle;
  tb::core_reset_end_time = tb::now();
}

void tb_host_request(long long cycle, int, int) {
  if (tb::pins_only)
    return;
  tb::last_request_cycle = cycle;
  tb::last_request_time = tb::now();
}

void tb_reset_event(const char *message, int violation) {
  if (tb::pins_only)
    return;
  if (violation)
    scoreboard().problem("reset port", message);
  else
    note(message);
}

void tb_ingress_beat(long long, int start, int finish, int good, int terminal, int class_id,
                     int length) {
  if (tb::pins_only)
    return;
  if (getenv("TB_DEBUG") && ingress_starts < 12)
    note(format("ingress beat: start %d finish %d good %d terminal %d class %d length %d", start,
                finish, good, terminal, class_id, length));
  ingress_starts += start;
  ingress_good += finish && good;
}

void tb_descriptor(long long, int, int, int, int, int) {
  if (!tb::pins_only)
    descriptors++;
}
}

int main(int argc, char **argv) {
  const char *path = nullptr;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+' && argv[i][0] != '-')
      path = argv[i];
  if (!path) {
    fprintf(stderr, "usage: %s case-file\n", argv[0]);
    return 2;
  }
  Case setup;
  std::string error;
  if (!read_case(path, setup, error)) {
    fprintf(stderr, "%s\n", error.c_str());
    return 2;
  }
  try {
    Bench bench(setup, argc, argv);
    return bench.run();
  } catch (const std::exception &problem) {
    printf("case %s: FAIL (harness error: %s)\n", setup.name.c_str(), problem.what());
    return 2;
  }
}
