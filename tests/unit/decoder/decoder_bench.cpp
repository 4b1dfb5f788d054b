// Link decoder unit bench

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlink_decoder.h"
#include "decoder_model.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace decoder_test;

namespace {

constexpr uint64_t MICROSECOND = 100;        // word clock cycles
constexpr uint64_t SLOT = 8;                 // one link word every eight cycles
constexpr uint64_t WORD_LAG = 120;           // units from a chip stamp to the decoder
constexpr uint64_t COMMAND_DELAY = 20;       // units from the counter reset command to the chip
constexpr uint64_t EVENT_TO_START = 218;     // units from the SYNC event to the epoch start
constexpr uint64_t RETRAIN_TOLERANCE = 24;   // cycles between model and design retrain pulses

// model the chip side
struct Chip {
  enum Mode { NORMAL, TRAINING, QUIET, STOPPED, STUCK, STALLED };
  struct Word {
    enum Kind { HIT, ACK, RAW, COMPUTED } kind;
    uint32_t value;
    std::function<uint32_t(uint64_t)> compute;
  };

  Mode mode = TRAINING;
  std::deque<Word> queue;
  std::deque<Word> urgent;
  uint64_t zero = 0;           // time base value at the chip's last counter reset
  uint64_t last_item = 0;      // time base at the last hit or marker sent
  bool marker_first = false;
  uint32_t stuck_word = 0;
  uint64_t stall_time = 0;
  unsigned stall_channel = 0;
  bool last_hit_valid = false;
  uint32_t last_hit = 0;
  double hits_per_us = 0;

  // Clamp the stamp at 0, because a word formed just after a counter reset carries the new time.
  uint64_t chip_time(uint64_t time_base) const {
    uint64_t since = (time_base - zero) & TIME_MASK;
    return since < WORD_LAG ? 0 : since - WORD_LAG;
  }

  // queue a hit stamped now, never identical to the hit before it
  void add_hit(uint64_t time_base, std::mt19937_64 &random) {
    uint32_t word = 0x80000000u | (uint32_t(random() & 0x7FF) << 20) | (chip_time(time_base) & 0xFFFFF);
    if (last_hit_valid && word == last_hit) word ^= 1u << 27;
    last_hit = word;
    last_hit_valid = true;
    queue.push_back({Word::HIT, word, nullptr});
  }

  uint32_t marker(uint64_t time_base) const { return 0x40000000u | (chip_time(time_base) & 0x3FFFFFFF); }

  // send the word of one slot
  bool send(uint64_t time_base, uint32_t &word) {
    if (mode == STOPPED) return false;
    if (!urgent.empty()) {
      Word next = urgent.front();
      urgent.pop_front();
      word = next.kind == Word::COMPUTED ? next.compute(time_base) : next.value;
      return true;
    }
    switch (mode) {
      case TRAINING:
        word = WORD_TRAIN;
        return true;
      case QUIET:
        word = WORD_IDLE;
        return true;
      case STUCK:
        word = stuck_word;
        return true;
      case STALLED:
        stall_channel = (stall_channel + 1) & 15;
        word = 0x80000000u | (stall_channel << 27) | (5u << 20) | (stall_time & 0xFFFFF);
        return true;
      default:
        break;
    }
    if (marker_first) {
      marker_first = false;
      word = marker(time_base);
      last_item = time_base;
      return true;
    }
    if (!queue.empty()) {
      Word next = queue.front();
      queue.pop_front();
      word = next.kind == Word::ACK ? WORD_SYNC_ACK : next.value;
      if (next.kind == Word::HIT) last_item = time_base;
      return true;
    }
    if (time_base - last_item >= 800) {
      word = marker(time_base);
      last_item = time_base;
      return true;
    }
    word = WORD_IDLE;
    return true;
  }
};

struct Options {
  int delay = 5;
  int ready_delay = 1;
  std::string plant;
  uint32_t seed = 1;
  bool verbose = false;
};

class Bench {
 public:
  Bench(const std::string &name, const Options &options)
      : name_(name), options_(options), random_(options.seed * 104729u + 3), model_(options.delay) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vlink_decoder>(context_.get());
  }

  // set up a scenario
  uint64_t time_base(uint64_t cycle) const { return (time_start_ + 8 * cycle) & TIME_MASK; }
  uint64_t epoch_start() const { return epoch_start_; }
  void at(uint64_t cycle, std::function<void()> action) { actions_.insert({cycle, std::move(action)}); }
  void set_time(uint64_t start) { time_start_ = start; }
  void set_epoch(uint64_t start, unsigned number) {
    epoch_valid_ = true;
    epoch_start_ = start & TIME_MASK;
    epoch_number_ = number & 0xFFF;
  }
  void set_rate(double hits_per_us) { chip_.hits_per_us = hits_per_us; }
  void set_level(unsigned level) { level_ = level; }
  void set_full(bool full) { full_ = full; }
  void set_in_reset(bool in_reset) { in_reset_ = in_reset; }
  void set_epoch_valid(bool valid) { epoch_valid_ = valid; }
  void set_link_ready(bool ready) { link_ready_ = ready; }
  void set_retrain_cycles(uint64_t cycles) { retrain_cycles_ = cycles; }
  void set_tick_guard(bool guard) { tick_guard_ = guard; }
  void set_length(uint64_t cycles) { length_ = cycles; }
  void skip_count(Event event) { skipped_[event] = true; }
  void set_filter(unsigned mask, unsigned threshold) {
    channel_mask_ = mask & 0xFFFF;
    energy_threshold_ = threshold & 127;
  }
  unsigned energy_threshold() const { return energy_threshold_; }
  Chip &chip() { return chip_; }

  // end training as TRAIN_OFF does
  void train_off(uint64_t cycle) {
    at(cycle, [this] { link_ready_ = true; });
    at(cycle + 30, [this] {
      chip_.mode = Chip::NORMAL;
      chip_.marker_first = true;
    });
  }

  // retrain from the receiver side
  void retrain(uint64_t cycle) {
    at(cycle, [this] { start_retrain(); });
  }

  // send a SYNC event, then reset the chip counter
  void sync(uint64_t cycle, bool silent, bool acknowledge) {
    at(cycle, [this, silent, acknowledge] {
      uint64_t start = (time_base(cycle_) + EVENT_TO_START) & TIME_MASK;
      event_pending_ = true;
      silent_ = silent;
      next_start_ = start;
      next_number_ = (epoch_number_ + 1) & 0xFFF;
      uint64_t zero_cycle = cycle_ + (EVENT_TO_START + COMMAND_DELAY) / 8;
      at(zero_cycle, [this, start, acknowledge] {
        chip_.zero = start + COMMAND_DELAY;
        if (chip_.mode != Chip::TRAINING && acknowledge) chip_.queue.push_back({Chip::Word::ACK, 0, nullptr});
      });
    });
  }

  // queue a burst of hits
  void burst(uint64_t cycle, int count, uint64_t spread) {
    for (int index = 0; index < count; ++index)
      at(cycle + spread * index / count, [this] { chip_.add_hit(time_base(cycle_), random_); });
  }

  void inject(uint64_t cycle, uint32_t word) {
    at(cycle, [this, word] { chip_.urgent.push_back({Chip::Word::RAW, word, nullptr}); });
  }

  // inject a word computed at its slot
  void inject_computed(uint64_t cycle, std::function<uint32_t(uint64_t)> compute) {
    at(cycle, [this, compute] { chip_.urgent.push_back({Chip::Word::COMPUTED, 0, compute}); });
  }

  void mode(uint64_t cycle, Chip::Mode mode) {
    at(cycle, [this, mode] {
      chip_.mode = mode;
      if (mode == Chip::STALLED) chip_.stall_time = chip_.chip_time(time_base(cycle_));
    });
  }

  bool run();

 private:
  void start_retrain() {
    link_ready_ = false;
    uint64_t begin = cycle_;
    at(begin + 10, [this] {
      chip_.mode = Chip::TRAINING;
      chip_.queue.clear();
      chip_.urgent.clear();
    });
    train_off(begin + retrain_cycles_);
  }

  Inputs inputs(uint64_t cycle);

  // count mismatches away from model changes
  static uint64_t steady_mismatches(const std::vector<uint64_t> &mismatches, const std::vector<uint64_t> &changes) {
    uint64_t count = 0;
    size_t next = 0;
    for (uint64_t cycle : mismatches) {
      while (next < changes.size() && changes[next] + 16 < cycle) ++next;
      bool near = next < changes.size() && changes[next] <= cycle + 16;
      if (!near) ++count;
    }
    return count;
  }
  void check_entries();
  void check_retrains();
  void check_counts();
  void check_filtered();

  template <typename... Args>
  void fail(const char *format, Args... args) {
    ++errors_;
    if (errors_ > 12) return;
    std::printf("decoder: %s error: ", name_.c_str());
    std::printf(format, args...);
    std::printf("\n");
  }

  std::string name_;
  Options options_;
  std::mt19937_64 random_;
  DecoderModel model_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vlink_decoder> top_;
  Chip chip_;
  std::multimap<uint64_t, std::function<void()>> actions_;

  uint64_t cycle_ = 0;
  uint64_t length_ = 20000;
  uint64_t time_start_ = 0x0000001000000000;
  bool epoch_valid_ = false;
  uint64_t epoch_start_ = 0;
  unsigned epoch_number_ = 0;
  bool event_pending_ = false;
  bool event_now_ = false;
  bool silent_ = false;
  uint64_t next_start_ = 0;
  unsigned next_number_ = 0;
  bool link_ready_ = false;
  std::deque<std::pair<bool, bool>> port_history_;
  unsigned level_ = 0;
  bool full_ = false;
  bool in_reset_ = false;
  uint64_t retrain_cycles_ = 2000;
  bool tick_guard_ = false;
  unsigned channel_mask_ = 0;
  unsigned energy_threshold_ = 0;
  uint64_t filtered_ = 0;

  std::vector<Written> written_;
  std::vector<uint64_t> retrains_;
  std::array<uint64_t, EVENTS> counts_{};
  std::array<bool, EVENTS> skipped_{};
  std::vector<uint64_t> up_mismatches_;
  std::vector<uint64_t> status_mismatches_;
  std::vector<uint64_t> status_changes_;
  bool last_waiting_ = false;
  unsigned last_epoch_ = 0;
  int errors_ = 0;
};

Inputs Bench::inputs(uint64_t cycle) {
  Inputs in;
  in.time_base = time_base(cycle);
  in.tick_microsecond = cycle % MICROSECOND == MICROSECOND - 1;
  in.tick_interval = cycle % (1000 * MICROSECOND) == 1000 * MICROSECOND - 1;
  in.link_ready = link_ready_;
  in.write_level = level_;
  in.write_full = full_ || in_reset_;
  in.write_in_reset = in_reset_;
  in.channel_mask = channel_mask_;
  in.energy_threshold = energy_threshold_;

  // show the new epoch after the event
  if (event_now_) {
    event_now_ = false;
    epoch_start_ = next_start_;
    epoch_number_ = next_number_;
  }
  if (event_pending_) {
    event_pending_ = false;
    event_now_ = true;
    in.epoch_event = true;
  }
  in.epoch_silent = silent_;
  in.epoch_valid = epoch_valid_;
  in.epoch_start = epoch_start_;
  in.epoch_number = epoch_number_;

  // send one word per slot
  if (cycle % SLOT == 0) {
    uint64_t to_tick = (MICROSECOND - 1 - cycle % MICROSECOND) % MICROSECOND;
    bool near_tick = to_tick < 12 || to_tick > MICROSECOND - 12;
    if (tick_guard_ && near_tick && chip_.urgent.empty() &&
        (chip_.mode == Chip::NORMAL || chip_.mode == Chip::STALLED)) {
      in.word_valid = true;
      in.word = WORD_IDLE;
    } else {
      uint32_t word;
      in.word_valid = chip_.send(in.time_base, word);
      in.word = in.word_valid ? word : 0;
    }
  }

  // stamp new hits
  if (chip_.mode == Chip::NORMAL && chip_.hits_per_us > 0 &&
      std::uniform_real_distribution<double>(0, 1)(random_) < chip_.hits_per_us / MICROSECOND)
    chip_.add_hit(in.time_base, random_);
  return in;
}

bool Bench::run() {
  std::printf("decoder: %s: %" PRIu64 " cycles\n", name_.c_str(), length_);
  std::fflush(stdout);

  // apply reset
  top_->clk = 0;
  top_->rst = 1;
  top_->eval();
  for (int index = 0; index < 4; ++index) {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
  }
  top_->rst = 0;

  for (cycle_ = 0; cycle_ < length_; ++cycle_) {
    auto range = actions_.equal_range(cycle_);
    std::vector<std::function<void()>> due;
    for (auto it = range.first; it != range.second; ++it) due.push_back(it->second);
    for (auto &action : due) action();

    Inputs in = inputs(cycle_);
    top_->word_valid = in.word_valid;
    top_->word = in.word;
    top_->link_ready = in.link_ready;
    top_->time_base = in.time_base;
    top_->tick_microsecond = in.tick_microsecond;
    top_->tick_interval = in.tick_interval;
    top_->epoch_valid = in.epoch_valid;
    top_->epoch_start = in.epoch_start;
    top_->epoch_number = in.epoch_number;
    top_->epoch_event = in.epoch_event;
    top_->epoch_silent = in.epoch_silent;
    top_->write_level = in.write_level;
    top_->write_full = in.write_full;
    top_->write_in_reset = in.write_in_reset;
    top_->channel_mask = in.channel_mask;
    top_->energy_threshold = in.energy_threshold;
    top_->eval();

    // sample outputs before the edge
    if (top_->write_enable && !in.write_full && !in.write_in_reset) written_.push_back({cycle_, top_->write_data});
    if (top_->retrain_request) {
      retrains_.push_back(cycle_);
      if (link_ready_) start_retrain();
    }
    for (int event = 0; event < EVENTS; ++event) counts_[event] += (top_->count_event >> event) & 1;
    filtered_ += top_->filter_event;
    if (options_.verbose && top_->count_event)
      std::printf("  cycle %" PRIu64 ": design events %02x\n", cycle_, unsigned(top_->count_event));

    // The decoder takes link_ready and epoch_valid through registers, so the
    // model sees both one cycle late. The planted runs move that by a cycle.
    port_history_.push_back({in.link_ready, in.epoch_valid});
    Inputs seen = in;
    seen.link_ready = false;
    seen.epoch_valid = false;
    if (port_history_.size() > size_t(options_.ready_delay)) {
      seen.link_ready = port_history_.front().first;
      seen.epoch_valid = port_history_.front().second;
      port_history_.pop_front();
    }

    // compare status with the model
    auto before = model_.counts;
    model_.step(cycle_, seen);
    if (options_.verbose) {
      for (int event = 0; event < EVENTS; ++event)
        if (model_.counts[event] != before[event])
          std::printf("  cycle %" PRIu64 ": model event %d x%" PRIu64 "\n", cycle_, event,
                      model_.counts[event] - before[event]);
    }
    if (bool(top_->link_up) != model_.up()) up_mismatches_.push_back(cycle_);
    if (model_.waiting() != last_waiting_ || model_.link_epoch() != last_epoch_) {
      last_waiting_ = model_.waiting();
      last_epoch_ = model_.link_epoch();
      status_changes_.push_back(cycle_);
    }
    if (bool(top_->link_ack_pending) != model_.waiting() || unsigned(top_->link_epoch) != model_.link_epoch())
      status_mismatches_.push_back(cycle_);

    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    if (cycle_ % 100000 == 0 && cycle_)
      std::printf("decoder: %s cycle %" PRIu64 ", %zu entries\n", name_.c_str(), cycle_, written_.size());
  }

  if (!options_.plant.empty()) {
    if (model_.entries.size() < 4) fail("nothing to plant");
    model_.entries[model_.entries.size() / 2].entry ^= 1;
  }
  if (options_.verbose) {
    for (const auto &entry : model_.entries)
      std::printf("  model entry at cycle %" PRIu64 ": %s\n", entry.cycle, describe_entry(entry.entry).c_str());
    for (auto cycle : model_.retrains) std::printf("  model retrain at cycle %" PRIu64 "\n", cycle);
  }
  check_entries();
  check_retrains();
  check_counts();
  check_filtered();
#if VM_COVERAGE
  context_->coveragep()->write(("coverage_" + name_ + ".dat").c_str());
#endif
  std::vector<uint64_t> up_changes;
  for (const auto &change : model_.up_changes) up_changes.push_back(change.first);
  uint64_t up_steady = steady_mismatches(up_mismatches_, up_changes);
  uint64_t status_steady = steady_mismatches(status_mismatches_, status_changes_);
  if (up_steady) fail("link_up differs from the model in %" PRIu64 " steady cycles", up_steady);
  if (status_steady)
    fail("link_ack_pending or link_epoch differs from the model in %" PRIu64 " steady cycles", status_steady);
  std::printf("decoder: %s: %zu entries, %zu retrain requests, %" PRIu64 " hits, %" PRIu64 " markers\n",
              name_.c_str(), written_.size(), retrains_.size(), counts_[HITS], counts_[MARKERS]);
  return errors_ == 0;
}

void Bench::check_entries() {
  const auto &expected = model_.entries;
  size_t count = std::max(expected.size(), written_.size());
  for (size_t index = 0; index < count; ++index) {
    bool have = index < written_.size(), want = index < expected.size();
    if (have && want && written_[index].entry == expected[index].entry) continue;
    fail("entry %zu: wrote %s at cycle %" PRIu64 ", expected %s (model cycle %" PRIu64 ")", index,
         have ? describe_entry(written_[index].entry).c_str() : "nothing", have ? written_[index].cycle : 0,
         want ? describe_entry(expected[index].entry).c_str() : "nothing", want ? expected[index].cycle : 0);
    for (size_t back = index >= 3 ? index - 3 : 0; back < index; ++back)
      std::printf("  entry %zu: %s\n", back, describe_entry(expected[back].entry).c_str());
    return;
  }
}

void Bench::check_retrains() {
  const auto &expected = model_.retrains;
  if (expected.size() != retrains_.size()) {
    fail("%zu retrain requests, expected %zu", retrains_.size(), expected.size());
    for (auto cycle : retrains_) std::printf("  design retrain at cycle %" PRIu64 "\n", cycle);
    for (auto cycle : expected) std::printf("  model retrain at cycle %" PRIu64 "\n", cycle);
    return;
  }
  for (size_t index = 0; index < expected.size(); ++index) {
    int64_t difference = int64_t(retrains_[index]) - int64_t(expected[index]);
    if (difference < -int64_t(RETRAIN_TOLERANCE) || difference > int64_t(RETRAIN_TOLERANCE))
      fail("retrain request %zu at cycle %" PRIu64 ", model at %" PRIu64, index, retrains_[index], expected[index]);
  }
}

void Bench::check_counts() {
  static const char *names[] = {"hits", "markers", "compacted", "window errors", "illegal words",
                                "control errors", "link downs", "overflows"};
  for (int event = 0; event < EVENTS; ++event)
    if (!skipped_[event] && counts_[event] != model_.counts[event])
      fail("%s counted %" PRIu64 ", expected %" PRIu64, names[event], counts_[event], model_.counts[event]);
}

void Bench::check_filtered() {
  if (filtered_ != model_.filtered)
    fail("filtered hits counted %" PRIu64 ", expected %" PRIu64, filtered_, model_.filtered);
  if (model_.filtered) std::printf("decoder: %s: %" PRIu64 " hits filtered\n", name_.c_str(), filtered_);
}

// test scenarios

constexpr uint64_t EPOCH0_START = 0x0000000FF0000000;

// bring the link up at cycle 200
void start_link(Bench &bench, double rate) {
  bench.set_epoch(EPOCH0_START, 0);
  bench.chip().zero = EPOCH0_START + COMMAND_DELAY;
  bench.set_rate(rate);
  bench.train_off(200);
}

void classify(Bench &bench) {
  start_link(bench, 2.0);
  bench.set_length(40000);
  bench.inject(5000, WORD_IDLE);
  bench.inject(6000, WORD_TRAIN);
  bench.inject(7000, 0x12345678);
  bench.inject(8000, WORD_SYNC_ACK);
  bench.inject(9000, 0x00000001);
  bench.inject(12000, 0x3FFFFFFF);
}

// test the window edges with a 64-unit margin
void window(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(30000);
  const uint64_t delay = 5 * 8;
  auto local = [&bench, delay](uint64_t time_base) { return (time_base + delay - bench.epoch_start()) & TIME_MASK; };
  auto hit_at = [local](int64_t offset) {
    return [local, offset](uint64_t time_base) {
      return 0x80000000u | (0x3u << 27) | uint32_t((local(time_base) + offset) & 0xFFFFF);
    };
  };
  auto marker_at = [local](int64_t offset) {
    return [local, offset](uint64_t time_base) { return 0x40000000u | uint32_t((local(time_base) + offset) & 0x3FFFFFFF); };
  };
  bench.inject_computed(3000, hit_at(WINDOW_FORWARD - 64));
  bench.inject_computed(4000, hit_at(WINDOW_FORWARD + 64));
  bench.inject_computed(5000, hit_at(-WINDOW_BACK + 64));
  bench.inject_computed(6000, hit_at(-WINDOW_BACK - 64));
  bench.inject_computed(7000, marker_at(WINDOW_FORWARD + 100));
  bench.inject_computed(8000, marker_at(-(int64_t(1) << 29)));

  // send stamps near a new epoch start
  bench.sync(10005, false, true);
  bench.inject(10100, 0x800FFF00);
  bench.inject(10108, 0x80100080);
}

// cross a 2^24 boundary with a backlog
void time_high(Bench &bench) {
  start_link(bench, 3.0);
  bench.set_length(30000);
  uint64_t boundary = EPOCH0_START + 0x0000000004000000;
  bench.set_time(boundary - 8 * 15000);
  bench.burst(14000, 200, 800);

  // send a marker, then an older hit
  bench.inject_computed(16000, [&bench](uint64_t time_base) { return bench.chip().marker(time_base); });
  bench.inject_computed(16001, [&bench](uint64_t time_base) {
    return 0x80000000u | (0x2u << 27) | ((bench.chip().chip_time(time_base) - 9000) & 0xFFFFF);
  });
}

// flip single timestamp bits
void flipped_bit(Bench &bench) {
  start_link(bench, 2.0);
  bench.set_length(30000);
  int bits[] = {19, 18, 17, 16, 12, 3};
  uint64_t cycle = 3000;
  for (int bit : bits) {
    bench.inject_computed(cycle, [&bench, bit](uint64_t time_base) {
      return (0x80000000u | (0x9u << 27) | (bench.chip().chip_time(time_base) & 0xFFFFF)) ^ (1u << bit);
    });
    cycle += 2000;
  }
  int marker_bits[] = {29, 24, 20};
  for (int bit : marker_bits) {
    bench.inject_computed(cycle, [&bench, bit](uint64_t time_base) {
      return bench.chip().marker(time_base) ^ (1u << bit);
    });
    cycle += 2000;
  }
}

// retrain for longer than 1.31 ms
void retrain_long(Bench &bench) {
  start_link(bench, 2.0);
  bench.set_retrain_cycles(140000);
  bench.retrain(5000);
  bench.set_length(160000);
}

// toggle the FIFO level under markers
void compaction(Bench &bench) {
  start_link(bench, 0.3);
  bench.set_length(60000);
  for (uint64_t cycle = 2006; cycle < 40000; cycle += 4000) {
    bench.at(cycle, [&bench] { bench.set_level(40); });
    bench.at(cycle + 1500, [&bench] { bench.set_level(16); });
    bench.at(cycle + 2500, [&bench] { bench.set_level(3); });
  }

  // take the link down with a marker held
  bench.at(45006, [&bench] { bench.set_level(100); });
  bench.mode(46000, Chip::QUIET);
}

// bring the link up after a marker outside the window
void link_up(Bench &bench) {
  bench.set_epoch(EPOCH0_START, 0);
  bench.chip().zero = EPOCH0_START + COMMAND_DELAY;
  bench.set_rate(1.0);
  bench.set_length(20000);
  bench.train_off(4000);
  bench.inject_computed(4025, [&bench](uint64_t time_base) { return bench.chip().marker(time_base) + 5000; });
}

// send a SYNC 20 us into a 1,000-hit burst
void sync_750(Bench &bench) {
  start_link(bench, 0.5);
  bench.set_length(40000);
  bench.burst(5000, 1000, 1000);
  bench.sync(5000 + 2000 + 5, false, true);
}

// send a SYNC while the chip trains
void sync_training(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_retrain_cycles(4000);
  bench.set_length(20000);
  bench.retrain(5000);
  bench.sync(6005, true, true);
}

// end training just before a SYNC
void sync_after_training(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_retrain_cycles(1000);
  bench.set_length(20000);
  bench.retrain(5000);
  bench.sync(6005, false, true);
}

// Send a marker of the new epoch in the cycle of a silent SYNC to a trained link
// that is down. Its decision falls while the local time still shows the old
// epoch, so it must be ignored rather than counted as a window error.
void sync_settle(Bench &bench) {
  start_link(bench, 0.0);
  bench.set_length(12000);
  bench.mode(231, Chip::QUIET);
  bench.sync(4000, true, false);
  bench.inject_computed(4000, [](uint64_t time_base) {
    return 0x40000000u | uint32_t((time_base + EVENT_TO_START + COMMAND_DELAY - 64) & 0x3FFFFFFF);
  });
  bench.mode(4400, Chip::NORMAL);
}

// send two SYNCs to a trained link that has sent no marker yet
void sync_down_waiting(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_retrain_cycles(1000);
  bench.set_length(20000);
  bench.retrain(5000);
  bench.mode(6031, Chip::QUIET);
  bench.sync(6105, false, true);
  bench.sync(6305, false, true);
}

// hold a marker when the acknowledge arrives
void sync_held_marker(Bench &bench) {
  start_link(bench, 0.0);
  bench.set_length(20000);
  bench.at(4006, [&bench] { bench.set_level(100); });
  bench.sync(5005, false, true);
  bench.at(5206, [&bench] { bench.set_level(0); });
}

// send an unannounced acknowledge
void ack_unexpected(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(10000);
  bench.inject(5000, WORD_SYNC_ACK);
}

// lose an acknowledge before the next SYNC
void sync_no_ack(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(30000);
  bench.sync(5005, false, false);
  bench.mode(5010, Chip::QUIET);
  bench.sync(5205, false, true);
}

// send a marker, then go quiet or stall
void pause(Bench &bench, uint64_t cycle, Chip::Mode mode, uint64_t cycles) {
  bench.inject_computed(cycle, [&bench](uint64_t time_base) { return bench.chip().marker(time_base); });
  bench.mode(cycle + 1, mode);
  bench.mode(cycle + 1 + cycles, Chip::NORMAL);
}

void down_silence(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_tick_guard(true);
  bench.set_length(30000);
  pause(bench, 5000, Chip::QUIET, 390);
  pause(bench, 10000, Chip::QUIET, 510);
}

void down_stopped(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  bench.mode(5000, Chip::STOPPED);
}

void down_stall(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_tick_guard(true);
  bench.set_length(30000);
  pause(bench, 5000, Chip::STALLED, 790);
  pause(bench, 10000, Chip::STALLED, 910);
}

void down_errors(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(220000);
  for (int index = 0; index < 7; ++index) bench.inject(5000 + 200 * index, 0x12345678 + index);
  for (int index = 0; index < 8; ++index) bench.inject(105000 + 200 * index, 0x12345678 + index);
}

// send one word twice in consecutive slots
void send_twice(Bench &bench, uint64_t cycle, std::function<uint32_t(uint64_t)> compute) {
  bench.at(cycle, [&bench, cycle, compute] {
    uint32_t word = compute(bench.time_base(cycle));
    bench.chip().urgent.push_back({Chip::Word::RAW, word, nullptr});
    bench.chip().urgent.push_back({Chip::Word::RAW, word, nullptr});
  });
}

void down_identical_hit(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  send_twice(bench, 5000, [&bench](uint64_t time_base) {
    return 0x80000000u | (0x7u << 27) | (bench.chip().chip_time(time_base) & 0xFFFFF);
  });
}

void down_identical_marker(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  send_twice(bench, 5000, [&bench](uint64_t time_base) { return bench.chip().marker(time_base); });
}

void down_identical_outside(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  send_twice(bench, 5000, [&bench](uint64_t time_base) {
    return 0x80000000u | (0x7u << 27) | ((bench.chip().chip_time(time_base) + 0x40000) & 0xFFFFF);
  });
}

// send the extension table's first row
void extension_table(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(10000);
  bench.set_time(EPOCH0_START + 0x000003000100 - 8 * 5003);
  bench.inject(5000, 0x800FFF80);
}

void down_stuck_zero(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  bench.at(5000, [&bench] { bench.chip().stuck_word = 0; });
  bench.mode(5000, Chip::STUCK);
}

void down_stuck_one(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  bench.at(5000, [&bench] { bench.chip().stuck_word = 0xFFFFFFFF; });
  bench.mode(5000, Chip::STUCK);
}

void down_ready(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_retrain_cycles(3000);
  bench.set_length(20000);
  bench.retrain(5003);
}

void down_epoch_invalid(Bench &bench) {
  start_link(bench, 1.0);
  bench.set_length(20000);
  bench.at(5003, [&bench] { bench.set_epoch_valid(false); });
  bench.at(6003, [&bench] { bench.set_epoch_valid(true); });
}

// Sweep a port change across the eight cycles around the decision of a word.
// Hits go out in four slots from a slot cycle, the second is decided 13
// cycles after the first slot, and each pass moves the change one cycle on.
// A decoder that acts on the change a cycle early or late takes a different
// hit last.
constexpr uint64_t SWEEP_START = 2000;
constexpr uint64_t SWEEP_PASS = 1000;
constexpr uint64_t SECOND_DECISION = 8 + 5;

void fall_sweep(Bench &bench, std::function<void(Bench &, bool)> set_port) {
  start_link(bench, 0.0);
  bench.set_length(SWEEP_START + 8 * SWEEP_PASS + 1000);
  for (uint64_t offset = 0; offset < 8; ++offset) {
    uint64_t base = SWEEP_START + SWEEP_PASS * offset;
    bench.burst(base, 4, 32);
    bench.at(base + SECOND_DECISION + offset - 4, [&bench, set_port] { set_port(bench, false); });
    bench.at(base + 500, [&bench, set_port] { set_port(bench, true); });
  }
}

// Send markers in four slots while the port is low and raise it in one of
// the eight cycles around the second decision, so that the link comes up on
// the second or the third marker.
void rise_sweep(Bench &bench, std::function<void(Bench &, bool)> set_port) {
  start_link(bench, 0.0);
  bench.set_length(SWEEP_START + 8 * SWEEP_PASS + 1000);
  for (uint64_t offset = 0; offset < 8; ++offset) {
    uint64_t base = SWEEP_START + SWEEP_PASS * offset;
    bench.at(base, [&bench, set_port] { set_port(bench, false); });
    uint64_t first = base + 400;
    for (uint64_t slot = 0; slot < 4; ++slot)
      bench.inject_computed(first + 8 * slot, [&bench](uint64_t time_base) { return bench.chip().marker(time_base); });
    bench.at(first + SECOND_DECISION + offset - 4, [&bench, set_port] { set_port(bench, true); });
  }
}

void set_ready(Bench &bench, bool value) { bench.set_link_ready(value); }
void set_valid(Bench &bench, bool value) { bench.set_epoch_valid(value); }

void ready_fall(Bench &bench) { fall_sweep(bench, set_ready); }
void ready_rise(Bench &bench) { rise_sweep(bench, set_ready); }
void epoch_fall(Bench &bench) { fall_sweep(bench, set_valid); }
void epoch_rise(Bench &bench) { rise_sweep(bench, set_valid); }

// fill and reset the FIFO under traffic
void fifo_drops(Bench &bench) {
  start_link(bench, 4.0);
  bench.set_length(30000);
  bench.set_time(EPOCH0_START + 0x0000000003FFFFFF - 8 * 6000);
  bench.at(5008, [&bench] { bench.set_full(true); });
  bench.at(7008, [&bench] { bench.set_full(false); });
  bench.at(12008, [&bench] { bench.set_in_reset(true); });
  bench.at(13008, [&bench] { bench.set_in_reset(false); });
}

// Check the overflow counter in its own test, so that a count mismatch leaves the entry checks visible.
void fifo_full(Bench &bench) {
  fifo_drops(bench);
  bench.skip_count(OVERFLOWS);
}

void fifo_overflow_count(Bench &bench) { fifo_drops(bench); }

// channel filter scenarios

// a hit of one channel and energy, stamped now
uint32_t filter_hit(Bench &bench, uint64_t time_base, unsigned channel, unsigned energy) {
  return 0x80000000u | ((channel & 15) << 27) | ((energy & 127) << 20) | (bench.chip().chip_time(time_base) & 0xFFFFF);
}

// Change the settings at random between words and in the cycles next to
// them, and send hits at threshold - 1, threshold and threshold + 1.
void filter_random(Bench &bench) {
  start_link(bench, 3.0);
  bench.set_length(120000);
  std::mt19937 random(7);
  const unsigned thresholds[] = {0, 127, 1, 126, 64};
  uint64_t cycle = 300;
  while (cycle < 110000) {
    unsigned mask = 0;
    switch (random() % 4) {
      case 0: mask = 0; break;
      case 1: mask = 0xFFFF; break;
      default: mask = random() & random() & 0xFFFF; break;
    }
    unsigned threshold = random() % 3 ? thresholds[random() % 5] : random() % 128;
    bench.at(cycle, [&bench, mask, threshold] { bench.set_filter(mask, threshold); });
    cycle += 1 + random() % 23;
  }
  for (uint64_t slot = 1000; slot < 110000; slot += 40 + random() % 60) {
    int step = int(random() % 3) - 1;
    unsigned channel = random() % 16;
    bench.inject_computed(slot, [&bench, step, channel](uint64_t time_base) {
      int energy = int(bench.energy_threshold()) + step;
      energy = energy < 0 ? 0 : energy > 127 ? 127 : energy;
      return filter_hit(bench, time_base, channel, unsigned(energy));
    });
  }

  // hold markers and dropped hits at a high FIFO level
  for (uint64_t level_cycle = 20006; level_cycle < 100000; level_cycle += 20000) {
    bench.at(level_cycle, [&bench] { bench.set_level(40); });
    bench.at(level_cycle + 3000, [&bench] { bench.set_level(2); });
  }
  bench.sync(60005, false, true);
}

// mask every channel through a burst, so that only dropped hits and markers arrive
void filter_all_masked(Bench &bench) {
  start_link(bench, 0.5);
  bench.set_length(60000);
  bench.at(2000, [&bench] { bench.set_filter(0xFFFF, 0); });
  bench.burst(3000, 1000, 1000);
  bench.at(9006, [&bench] { bench.set_level(100); });
  bench.at(12006, [&bench] { bench.set_level(0); });
  bench.at(20000, [&bench] { bench.set_filter(0, 127); });
  bench.burst(21000, 500, 2000);
  bench.at(30000, [&bench] { bench.set_filter(0, 0); });
  bench.burst(31000, 300, 2000);
}

// Send masked hits to a down link, outside the window, and twice in a row.
// None of them is counted as filtered.
void filter_edges(Bench &bench) {
  bench.set_filter(0x00FF, 100);
  bench.set_epoch(EPOCH0_START, 0);
  bench.chip().zero = EPOCH0_START + COMMAND_DELAY;
  bench.set_rate(1.0);
  bench.set_length(30000);
  bench.inject_computed(100, [&bench](uint64_t time_base) { return filter_hit(bench, time_base, 3, 5); });
  bench.inject_computed(150, [&bench](uint64_t time_base) { return filter_hit(bench, time_base, 12, 120); });
  bench.train_off(200);
  bench.inject_computed(3000, [&bench](uint64_t time_base) {
    return filter_hit(bench, time_base, 2, 1) ^ 0x40000;
  });
  bench.inject_computed(4000, [&bench](uint64_t time_base) { return filter_hit(bench, time_base, 9, 99); });
  bench.retrain(6000);
  bench.inject_computed(6100, [&bench](uint64_t time_base) { return filter_hit(bench, time_base, 1, 0); });
  send_twice(bench, 12000, [&bench](uint64_t time_base) { return filter_hit(bench, time_base, 4, 10); });
}

const std::map<std::string, std::function<void(Bench &)>> &scenarios() {
  static const std::map<std::string, std::function<void(Bench &)>> table = {
      {"classify", classify},
      {"window", window},
      {"time_high", time_high},
      {"flipped_bit", flipped_bit},
      {"retrain_long", retrain_long},
      {"compaction", compaction},
      {"link_up", link_up},
      {"sync_750", sync_750},
      {"sync_training", sync_training},
      {"sync_after_training", sync_after_training},
      {"ack_unexpected", ack_unexpected},
      {"sync_down_waiting", sync_down_waiting},
      {"sync_settle", sync_settle},
      {"sync_held_marker", sync_held_marker},
      {"sync_no_ack", sync_no_ack},
      {"down_silence", down_silence},
      {"down_stopped", down_stopped},
      {"down_stall", down_stall},
      {"down_errors", down_errors},
      {"down_identical_hit", down_identical_hit},
      {"down_identical_marker", down_identical_marker},
      {"down_identical_outside", down_identical_outside},
      {"extension_table", extension_table},
      {"down_stuck_zero", down_stuck_zero},
      {"down_stuck_one", down_stuck_one},
      {"down_ready", down_ready},
      {"down_epoch_invalid", down_epoch_invalid},
      {"ready_fall", ready_fall},
      {"ready_rise", ready_rise},
      {"epoch_fall", epoch_fall},
      {"epoch_rise", epoch_rise},
      {"fifo_full", fifo_full},
      {"fifo_overflow_count", fifo_overflow_count},
      {"filter_random", filter_random},
      {"filter_all_masked", filter_all_masked},
      {"filter_edges", filter_edges},
  };
  return table;
}

// check the model against the extension table
bool model_selftest() {
  struct Row {
    uint64_t local;
    uint32_t word;
    bool inside;
    uint64_t result;
  };
  const Row rows[] = {{0x000003000100, 0x800FFF80, true, 0x000002FFFF80},
                      {0x000003000100, 0x80000500, false, 0},
                      {0x000000000100, 0x800FFF00, false, 0},
                      {0x000000000100, 0x80000080, true, 0x000000000080}};
  bool good = true;
  for (const auto &row : rows) {
    uint64_t result = 0;
    bool inside = extend_word(row.word, row.local, result);
    if (inside != row.inside || (inside && result != row.result)) {
      std::printf("decoder: model disagrees with the extension table for word %08x\n", row.word);
      good = false;
    }
  }
  return good;
}

int usage() {
  std::printf("usage: decoder_bench --test NAME [--seed N] [--delay CYCLES] [--ready-delay CYCLES] [--plant entry] [--verbose] | --list\n");
  return 2;
}

}  // namespace

int main(int argc, char **argv) {
  Options options;
  std::string test;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument == "--list") {
      for (const auto &entry : scenarios()) std::printf("%s\n", entry.first.c_str());
      return 0;
    }
    if (argument == "--verbose") {
      options.verbose = true;
      continue;
    }
    if (index + 1 >= argc) return usage();
    if (argument == "--test")
      test = argv[++index];
    else if (argument == "--seed")
      options.seed = std::strtoul(argv[++index], nullptr, 0);
    else if (argument == "--delay")
      options.delay = std::atoi(argv[++index]);
    else if (argument == "--ready-delay")
      options.ready_delay = std::atoi(argv[++index]);
    else if (argument == "--plant")
      options.plant = argv[++index];
    else
      return usage();
  }
  auto found = scenarios().find(test);
  if (found == scenarios().end() || (!options.plant.empty() && options.plant != "entry")) return usage();

  bool passed = false;
  if (!model_selftest()) {
    std::printf("FAIL %s\n", test.c_str());
    return 1;
  }
  try {
    Bench bench(test, options);
    found->second(bench);
    passed = bench.run();
  } catch (const ModelError &error) {
    std::printf("decoder: %s: model error: %s\n", test.c_str(), error.what());
  }
  std::printf("%s %s\n", passed ? "PASS" : "FAIL", test.c_str());
  return passed ? 0 : 1;
}
