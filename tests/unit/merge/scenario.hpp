// Merge unit test scenarios

#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace merge_test {

constexpr int LINKS = 32;
constexpr uint64_t TIME_MASK = (uint64_t(1) << 48) - 1;
constexpr uint64_t FLOOR_LAG = uint64_t(1) << 30;
constexpr int END_QUIET_CYCLES = 200;

// build link FIFO entries
inline uint64_t entry_hit(unsigned channel, unsigned energy, uint64_t time) {
  return (uint64_t(1) << 35) | (uint64_t(channel & 0xF) << 31) | (uint64_t(energy & 0x7F) << 24) |
         (time & 0xFFFFFF);
}
inline uint64_t entry_marker(uint64_t time) { return (uint64_t(2) << 33) | (time & 0xFFFFFF); }
inline uint64_t entry_time_high(uint64_t time) { return (uint64_t(3) << 33) | ((time >> 24) & 0xFFFFFF); }

enum ControlKind { CONTROL_DOWN = 0, CONTROL_UP = 1, CONTROL_EPOCH = 2 };

inline uint64_t entry_control(ControlKind kind, unsigned epoch) {
  return (uint64_t(kind) << 30) | (epoch & 0xFF);
}

inline uint64_t make_record(uint64_t time, unsigned chip, unsigned channel, unsigned energy) {
  return ((time & TIME_MASK) << 16) | (uint64_t(chip & 31) << 11) | (uint64_t(channel & 15) << 7) |
         (energy & 127);
}

// compare timestamps over a half range, then chips
inline bool key_less(uint64_t a, uint64_t b) {
  uint64_t time_a = a >> 5, time_b = b >> 5;
  uint64_t difference = (time_a - time_b) & TIME_MASK;
  if (difference == 0) return (a & 31) < (b & 31);
  return (difference >> 47) & 1;
}

inline uint64_t record_key(uint64_t record) { return record >> 11; }

struct Write {
  uint64_t cycle;
  int link;
  uint64_t entry;
  int releases = 0;  // epoch releases the model lets pass before this entry is read
};

struct EpochEvent {
  uint64_t cycle;
  unsigned number;
  uint64_t start;
};

struct TimeJump {
  uint64_t cycle;
  uint64_t delta;
};

struct Item {
  bool boundary;
  uint64_t record;
  unsigned epoch;
  bool epoch_known;
};

struct Scenario {
  std::string name;
  uint64_t time_base = 0;
  std::vector<EpochEvent> epochs;
  std::vector<Write> writes;
  std::vector<TimeJump> jumps;
  std::vector<std::pair<uint64_t, uint64_t>> stalls;
  double ready_probability = 1.0;
  uint32_t seed = 1;
  uint64_t max_cycles = 200000;

  // expectations from a case file or the model
  std::vector<Item> expected;
  bool late_given = false;
  uint64_t late = 0;
  bool end_given = false;
  bool remaining_known = false;
  std::vector<size_t> remaining;  // entries left unread in each FIFO
  bool state_known = false;
  uint32_t present = 0;
  uint32_t done = 0;

  // domain reset in mid-traffic, with the output before it a prefix of this list
  uint64_t reset_cycle = 0;
  uint64_t reset_cycles = 0;
  std::vector<Item> before_reset;

  // bench measurements
  bool throughput_check = false;
  uint64_t throughput_window = 0;
  bool leave_check = false;
  int leave_link = -1;
  uint64_t leave_limit = 0;

  // check the floor rule instead of a list of items, so that no record is sent
  // more than floor_margin units below the floor of its read cycle
  bool floor_check = false;
  uint64_t floor_margin = 0;

  // give the unwrapped time base
  uint64_t time_at(uint64_t cycle) const {
    uint64_t value = time_base + 32 * (cycle / 3);
    for (const auto &jump : jumps)
      if (jump.cycle <= cycle) value += jump.delta;
    return value;
  }
};

struct ModelResult {
  std::vector<Item> items;
  uint64_t late = 0;
  bool all_flow = true;
  std::vector<size_t> remaining;
  uint32_t present = 0;
  uint32_t done = 0;
};

class ScenarioError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

ModelResult reference_merge(const Scenario &scenario);
void apply_model(Scenario &scenario);
Scenario read_case_file(const std::string &path);
Scenario generate(const std::string &test, uint32_t seed);
std::vector<std::string> generated_tests();

}  // namespace merge_test
