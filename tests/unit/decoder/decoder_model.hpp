// Link decoder reference model

#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace decoder_test {

constexpr uint64_t TIME_MASK = (uint64_t(1) << 48) - 1;
constexpr uint32_t WORD_IDLE = 0x2C5A93A5;
constexpr uint32_t WORD_TRAIN = 0x0F5AC3B1;
constexpr uint32_t WORD_SYNC_ACK = 0x1B2D9CA7;
constexpr int64_t WINDOW_BACK = int64_t(1) << 17;
constexpr int64_t WINDOW_FORWARD = int64_t(1) << 10;
constexpr unsigned MARKER_LEVEL = 16;
constexpr int SILENCE_TICKS = 5;
constexpr int STALL_TICKS = 9;
constexpr int ERROR_LIMIT = 8;
constexpr int SYNC_SETTLE = 7;
constexpr int VALID_SETTLE = 6;

// counter events, in counter address order
enum Event { HITS, MARKERS, COMPACTED, WINDOW, ILLEGAL, CONTROL, DOWNS, OVERFLOWS, EVENTS };

inline uint64_t entry_hit(uint32_t word, uint64_t time) {
  return (uint64_t(1) << 35) | (uint64_t((word >> 27) & 15) << 31) | (uint64_t((word >> 20) & 127) << 24) |
         (time & 0xFFFFFF);
}
inline uint64_t entry_marker(uint64_t time) { return (uint64_t(2) << 33) | (time & 0xFFFFFF); }
inline uint64_t entry_time_high(uint64_t time) { return (uint64_t(3) << 33) | ((time >> 24) & 0xFFFFFF); }
inline uint64_t entry_control(unsigned kind, unsigned epoch) { return (uint64_t(kind) << 30) | (epoch & 0xFF); }
constexpr unsigned CONTROL_DOWN = 0, CONTROL_UP = 1, CONTROL_EPOCH = 2;

std::string describe_entry(uint64_t entry);
bool extend_word(uint32_t word, uint64_t local, uint64_t &extended);

// channel filter: bit c of the mask drops channel c, and an energy below the threshold drops the hit
inline bool filter_drops(uint32_t word, unsigned channel_mask, unsigned energy_threshold) {
  unsigned channel = (word >> 27) & 15;
  unsigned energy = (word >> 20) & 127;
  return ((channel_mask >> channel) & 1) || energy < energy_threshold;
}

class ModelError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

// decoder inputs of one cycle
struct Inputs {
  bool word_valid = false;
  uint32_t word = 0;
  bool link_ready = false;
  uint64_t time_base = 0;
  bool tick_microsecond = false;
  bool tick_interval = false;
  bool epoch_valid = false;
  uint64_t epoch_start = 0;
  unsigned epoch_number = 0;
  bool epoch_event = false;
  bool epoch_silent = false;
  unsigned write_level = 0;
  bool write_full = false;
  bool write_in_reset = false;
  unsigned channel_mask = 0;
  unsigned energy_threshold = 0;
};

struct Written {
  uint64_t cycle;
  uint64_t entry;
};

class DecoderModel {
 public:
  explicit DecoderModel(int decision_delay) : decision_delay_(decision_delay) {}

  void step(uint64_t cycle, const Inputs &inputs);

  std::vector<Written> entries;
  std::vector<uint64_t> retrains;
  std::vector<std::pair<uint64_t, bool>> up_changes;
  std::array<uint64_t, EVENTS> counts{};
  uint64_t filtered = 0;
  bool up() const { return up_; }
  bool waiting() const { return waiting_; }
  unsigned link_epoch() const { return number_ & 0xFF; }

 private:
  struct Pending {
    uint64_t cycle;
    uint32_t word;
    bool judged = false;
    bool dropped = false;
  };

  void classify(uint64_t cycle, uint32_t word, const Inputs &inputs);
  bool extend(uint32_t word, uint64_t time_base, uint64_t &extended) const;
  void take_down(uint64_t cycle, bool retrain);
  void bring_up(uint64_t cycle, uint64_t extended, uint32_t word);
  bool write(uint64_t cycle, uint64_t entry, bool control);
  void write_timed(uint64_t cycle, uint64_t entry, uint64_t extended);
  void error(uint64_t cycle, Event kind);
  void count(Event kind) { ++counts[kind]; }
  void set_up(uint64_t cycle, bool value);

  int decision_delay_;
  std::vector<Pending> pipeline_;
  const Inputs *now_ = nullptr;

  bool up_ = false;
  bool waiting_ = false;
  uint64_t start_ = 0;
  unsigned number_ = 0;
  bool epoch_known_ = false;
  uint64_t settle_until_ = 0;
  bool was_in_reset_ = false;

  bool last_word_valid_ = false;
  uint32_t last_word_ = 0;
  bool latest_valid_ = false;
  uint32_t latest_ = 0;
  int silence_ticks_ = 0;
  int stall_ticks_ = 0;
  int errors_ = 0;

  bool filter_drop_ = false;
  bool held_ = false;
  uint64_t held_time_ = 0;
  bool high_valid_ = false;
  uint64_t high_ = 0;
};

}  // namespace decoder_test
