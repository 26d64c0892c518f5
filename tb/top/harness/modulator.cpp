// Beam modulator model

#include "modulator.h"

#include <cmath>
#include <cstdlib>
#include <string>

namespace tb {

Modulator::Modulator(Scheduler &scheduler, int beam, uint8_t *credit_pins)
    : scheduler_(scheduler), beam_(beam), credit_pins_(credit_pins) {}

void Modulator::start(Time time, double drain_mbps, double ppm, int initial_credits) {
  drain_mbps_ = drain_mbps;
  ppm_ = ppm;
  capacity = 64 * int64_t(initial_credits);
  if (getenv("TB_SELFTEST") && std::string(getenv("TB_SELFTEST")) == "capacity")
    capacity /= 8;
  scheduler_.at(time, [this, time] { tick(time); });
}

bool Modulator::stalled(Time time) const {
  for (const Window &window : stalls_)
    if (time >= window.from && time < window.until)
      return true;
  return false;
}

// Free one credit's worth of bytes per 64-byte time and toggle once per 64
// cumulative bytes freed.
void Modulator::tick(Time time) {
  if (!stalled(time) && buffered > 0) {
    int64_t amount = buffered < 64 ? buffered : 64;
    buffered -= amount;
    int64_t before = freed_ / 64;
    freed_ += amount;
    if (freed_ / 64 != before) {
      *credit_pins_ ^= uint8_t(1 << beam_);
      toggles++;
    }
  }
  double period = 512.0e6 / drain_mbps_ / (1.0 + ppm_ * 1e-6);
  // never faster than 64 periods of a nominal 25 MHz reference
  if (period < 2560000.0)
    period = 2560000.0;
  Time next = time + Time(std::llround(period));
  scheduler_.at(next, [this, next] { tick(next); });
}

// Complete each nibble at its last sample, not at the next rising edge, because
// a flush stops the clock right after the last nibble on the pins.
static const double BIT_TIME = 3333.333;

static Time sample_offset(int bit) { return Time(std::llround((bit + 0.5) * BIT_TIME)); }

// End a cut frame as if every nibble after the cut were zero, as the pins show
// it in a tx reset, so a partly received length field is still taken. A nibble
// still being sampled is decoded first, because it can be the last one sent.
void Modulator::resynchronize(Time time) {
  complete_nibble(time);
  if (nibble_open_)
    cut_pending_ = true;
  else
    end_cut_frame();
}

void Modulator::end_cut_frame() {
  cut_pending_ = false;
  if (phase_ == Phase::LENGTH) {
    int length = frame_bytes_.empty() ? 0 : frame_bytes_[0];
    if (!low_nibble_)
      length |= frame_bytes_.empty() ? low_value_ : low_value_ << 8;
    bool in_range = length >= 64 && length <= 2047;
    if (in_range)
      take(length);
    note(format("beam %d: frame cut after %d of its 4 length nibbles, %d bytes taken", beam_,
                2 * int(frame_bytes_.size()) + (low_nibble_ ? 0 : 1), in_range ? length : 0));
  }
  if (phase_ != Phase::HUNT)
    aborted++;
  phase_ = Phase::HUNT;
  recent_nibbles_ = 0;
  low_nibble_ = true;
  frame_bytes_.clear();
  idle_nibbles_ = 1000;
}

void Modulator::observe(Time time, int clock, int data) {
  if (data != last_data_)
    changes_.push_back({time, data});
  complete_nibble(time);

  // open a nibble at each rising edge
  if (clock && !last_clock_) {
    if (nibble_open_) {
      fail(format("beam %d: word clock rose %.3f ns after the last rising edge", beam_,
                  (time - last_rise_) / 1e3));
      nibble_open_ = false;
    }
    nibble_open_ = true;
    last_rise_ = time;
    level_at_rise_ = data;
    changes_.clear();
  }
  last_clock_ = clock;
  last_data_ = data;
}

void Modulator::complete_nibble(Time time) {
  if (!nibble_open_ || time < last_rise_ + sample_offset(3))
    return;
  int value = 0;
  for (int bit = 0; bit < 4; bit++) {
    Time sample = last_rise_ + sample_offset(bit);
    int level = level_at_rise_;
    for (const auto &change : changes_)
      if (change.first <= sample)
        level = change.second;
    value |= level << bit;
  }
  nibble_open_ = false;
  nibble(last_rise_ + Time(std::llround(4 * BIT_TIME)), value);
  if (cut_pending_)
    end_cut_frame();
}

void Modulator::nibble(Time time, int value) {
  if (phase_ == Phase::HUNT) {
    if (value == 0 && recent_nibbles_ == 0) {
      idle_nibbles_++;
      return;
    }

    // A preamble that stops short on a zero nibble is what a tx reset leaves
    // of a frame it mutes there, so it is a bad frame and not a framing error.
    if (value == 0) {
      note(format("beam %d: preamble %x cut short, nothing taken", beam_, recent_nibbles_));
      recent_nibbles_ = 0;
      idle_nibbles_ = 1;
      if (on_bad_frame)
        on_bad_frame(beam_, time, "preamble");
      return;
    }

    recent_nibbles_ = (recent_nibbles_ << 4 | uint32_t(value)) & 0xFFFF;
    static const uint32_t prefixes[4] = {0x5, 0x55, 0x555, 0x555D};
    int count = 0;
    for (uint32_t probe = recent_nibbles_; probe; probe >>= 4)
      count++;
    if (count == 1)
      frame_start_ = time;
    if (count > 4 || recent_nibbles_ != prefixes[count - 1]) {
      fail(format("beam %d: nibble sequence %x on an idle line", beam_, recent_nibbles_));
      recent_nibbles_ = 0;
      idle_nibbles_ = 0;
      return;
    }
    if (count == 4) {
      if (idle_nibbles_ < 8)
        fail(format("beam %d: only %d idle nibbles before a frame", beam_, idle_nibbles_));
      phase_ = Phase::LENGTH;
      frame_bytes_.clear();
      low_nibble_ = true;
      recent_nibbles_ = 0;
    }
    return;
  }
  if (low_nibble_) {
    low_value_ = value;
    low_nibble_ = false;
  } else {
    low_nibble_ = true;
    byte(time, uint8_t(low_value_ | value << 4));
  }
}

void Modulator::byte(Time time, uint8_t value) {
  frame_bytes_.push_back(value);
  if (phase_ == Phase::LENGTH && frame_bytes_.size() == 2) {
    length_ = frame_bytes_[0] | frame_bytes_[1] << 8;
    if (length_ < 64 || length_ > 2047) {
      note(format("beam %d: frame length %d out of range, nothing taken", beam_, length_));
      phase_ = Phase::HUNT;
      recent_nibbles_ = 0;
      idle_nibbles_ = 0;
      if (on_bad_frame)
        on_bad_frame(beam_, time, "length");
      return;
    }
    take(length_);
    phase_ = Phase::PAYLOAD;
  } else if (phase_ == Phase::PAYLOAD && int(frame_bytes_.size()) == 2 + length_) {
    phase_ = Phase::CRC;
  } else if (phase_ == Phase::CRC && int(frame_bytes_.size()) == 6 + length_) {
    finish_frame(time);
  }
}

void Modulator::take(int length) {
  if (buffered + length > capacity)
    fail(format("beam %d: %d-byte frame with %lld of %lld buffer bytes in use", beam_, length,
                (long long)buffered, (long long)capacity));
  buffered += length;
  if (buffered > most_buffered)
    most_buffered = buffered;
}

void Modulator::finish_frame(Time time) {
  uint32_t expected = crc32(frame_bytes_.data(), 2 + size_t(length_));
  uint32_t received = 0;
  for (int k = 0; k < 4; k++)
    received |= uint32_t(frame_bytes_[2 + length_ + k]) << (8 * k);
  frames++;
  phase_ = Phase::HUNT;
  idle_nibbles_ = 0;
  if (expected != received) {
    crc_errors++;
    if (on_bad_frame)
      on_bad_frame(beam_, time, "CRC");
    return;
  }
  std::vector<uint8_t> payload(frame_bytes_.begin() + 2, frame_bytes_.begin() + 2 + length_);
  if (on_packet)
    on_packet(beam_, payload, frame_start_, time);
}

}  // namespace tb
