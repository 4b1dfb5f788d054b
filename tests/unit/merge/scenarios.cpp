// Merge test scenarios

#include <algorithm>
#include <cmath>
#include <fstream>
#include <random>
#include <sstream>

#include "scenario.hpp"

namespace merge_test {

namespace {

constexpr uint64_t WORD_UNITS = 64;      // one link word, 80 ns
constexpr uint64_t MARKER_UNITS = 800;   // marker after 1 us without a word
constexpr uint64_t MICROSECOND = 800;

class Builder {
 public:
  Builder(const std::string &name, uint32_t seed, uint64_t time_base) : random_(seed) {
    scenario.name = name;
    scenario.seed = seed;
    scenario.time_base = time_base;
    for (int link = 0; link < LINKS; ++link) latency_[link] = 100 + random_() % 200;
  }

  Scenario scenario;

  uint64_t random(uint64_t limit) { return random_() % limit; }
  double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }

  void epoch(uint64_t cycle, unsigned number, uint64_t start) {
    scenario.epochs.push_back({cycle, number & 0xFFF, start & TIME_MASK});
  }

  // first cycle in which the merge time reaches an epoch time plus the link latency
  uint64_t cycle_of(int link, uint64_t start, uint64_t time) const {
    uint64_t target = start + time + latency_[link];
    if (target <= scenario.time_base) return 0;
    uint64_t steps = (target - scenario.time_base + 31) / 32;
    return 3 * steps;
  }

  // first cycle in which the merge time reaches an epoch time
  uint64_t cycle_at(uint64_t start, uint64_t time) const {
    uint64_t target = start + time;
    if (target <= scenario.time_base) return 0;
    return 3 * ((target - scenario.time_base + 31) / 32);
  }

  void put(int link, uint64_t cycle, uint64_t entry, int releases = 0) {
    cycle = std::max(cycle, last_cycle_[link]);
    if (gaps_ && (entry >> 33) != 0 && uniform() < 0.03) cycle += random(40);
    last_cycle_[link] = cycle;
    scenario.writes.push_back({cycle, link, entry, releases});
  }

  void up(int link, uint64_t cycle, unsigned epoch, int releases = 0) {
    put(link, cycle, entry_control(CONTROL_UP, epoch), releases);
    high_valid_[link] = false;
  }

  void epoch_entry(int link, uint64_t cycle, unsigned epoch, int releases = 0) {
    put(link, cycle, entry_control(CONTROL_EPOCH, epoch), releases);
    high_valid_[link] = false;
  }

  void down(int link, uint64_t cycle, int releases = 0) {
    put(link, cycle, entry_control(CONTROL_DOWN, 0), releases);
  }

  void stamp(int link, uint64_t cycle, uint64_t time, int releases) {
    uint64_t high = (time & TIME_MASK) >> 24;
    if (high_valid_[link] && high == high_[link]) return;
    put(link, cycle, entry_time_high(time), releases);
    high_[link] = high;
    high_valid_[link] = true;
  }

  void hit(int link, uint64_t cycle, uint64_t time, int releases = 0) {
    stamp(link, cycle, time, releases);
    put(link, cycle, entry_hit(random(16), random(128), time), releases);
  }

  void marker(int link, uint64_t cycle, uint64_t time, int releases = 0) {
    stamp(link, cycle, time, releases);
    put(link, cycle, entry_marker(time), releases);
  }

  struct Stream {
    double hits_per_us = 1.0;
    uint64_t grid = 16;         // hit times are multiples of this, so chips tie
    double duplicate = 0.05;    // two hits of one chip in the same unit
    double fault = 0.0;         // a hit earlier than the chip's previous hit
    int releases = 0;
  };

  // send one chip's words between two epoch times, one word slot every 80 ns
  void stream(int link, uint64_t start, uint64_t begin, uint64_t end, const Stream &options) {
    std::vector<uint64_t> hits;
    double mean = options.hits_per_us > 0 ? MICROSECOND / options.hits_per_us : 0;
    std::exponential_distribution<double> gap(mean > 0 ? 1.0 / mean : 1.0);
    for (double time = begin; mean > 0;) {
      time += gap(random_);
      uint64_t stamped = uint64_t(time) / options.grid * options.grid;
      if (stamped >= end) break;
      hits.push_back(std::max(stamped, hits.empty() ? begin : hits.back()));
      if (uniform() < options.duplicate) hits.push_back(hits.back());
    }

    size_t next = 0;
    uint64_t last_word = begin;
    uint64_t last_hit = 0;
    bool hit_sent = false;
    for (uint64_t slot = begin + random(WORD_UNITS); slot < end; slot += WORD_UNITS) {
      uint64_t cycle = cycle_of(link, start, slot);
      if (next < hits.size() && hits[next] <= slot) {
        uint64_t time = hits[next++];
        if (hit_sent && uniform() < options.fault && time > last_hit)
          hit(link, cycle, last_hit - 1 - random(std::min<uint64_t>(last_hit, 400)), options.releases);
        hit(link, cycle, time, options.releases);
        last_hit = time;
        hit_sent = true;
        last_word = slot;
      } else if (slot - last_word >= MARKER_UNITS) {
        marker(link, cycle, slot, options.releases);
        last_word = slot;
      }
    }
  }

  void gaps(bool on) { gaps_ = on; }
  uint64_t latency(int link) const { return latency_[link]; }

 private:
  std::mt19937_64 random_;
  uint64_t latency_[LINKS];
  uint64_t last_cycle_[LINKS] = {};
  bool high_valid_[LINKS] = {};
  uint64_t high_[LINKS] = {};
  bool gaps_ = true;
};

// bring every link up at cycle 0 in the first epoch
void all_up(Builder &builder, unsigned epoch) {
  for (int link = 0; link < LINKS; ++link) builder.up(link, 0, epoch);
}

// send a closing marker on every listed link so that every record can leave
void close_links(Builder &builder, uint64_t start, uint64_t time, uint32_t links, int releases = 0) {
  for (int link = 0; link < LINKS; ++link)
    if ((links >> link) & 1) builder.marker(link, builder.cycle_of(link, start, time), time, releases);
}

Scenario random_streams(const std::string &name, uint32_t seed, uint64_t time_base, uint64_t start,
                        double ready, uint32_t quiet) {
  Builder builder(name, seed, time_base);
  unsigned epoch = builder.random(4096);
  builder.epoch(0, epoch, start);
  all_up(builder, epoch);

  uint64_t begin = (time_base - start) & TIME_MASK;
  uint64_t end = begin + 60 * MICROSECOND;
  for (int link = 0; link < LINKS; ++link) {
    Builder::Stream options;
    options.hits_per_us = (quiet >> link) & 1 ? 0.0 : 0.2 + builder.uniform() * 3.0;
    options.grid = 16 << builder.random(3);
    options.fault = (quiet >> link) & 1 ? 0.0 : 0.01;
    builder.stream(link, start, begin + 400, end, options);
  }
  close_links(builder, start, end + 100, 0xFFFFFFFF);
  builder.scenario.ready_probability = ready;
  return builder.scenario;
}

// take a link down with hits queued behind a stalled output, then rejoin it
Scenario link_down_queued(uint32_t seed) {
  Builder builder("link_down_queued", seed, 0x0000123400000000);
  uint64_t start = 0x0000123300000000;
  builder.epoch(0, 7, start);
  all_up(builder, 7);

  uint64_t begin = builder.scenario.time_base - start;
  uint64_t fail = begin + 20 * MICROSECOND;
  uint64_t back = begin + 45 * MICROSECOND;
  uint64_t end = begin + 70 * MICROSECOND;
  Builder::Stream busy;
  busy.hits_per_us = 4.0;
  for (int link = 0; link < LINKS; ++link) {
    Builder::Stream options;
    options.hits_per_us = link == 7 ? 12.0 : 0.5 + builder.uniform() * 1.5;
    if (link == 7) {
      builder.stream(link, start, begin + 400, fail, options);
      builder.down(link, builder.cycle_of(link, start, fail));

      // write hits while absent
      for (int extra = 0; extra < 3; ++extra)
        builder.hit(link, builder.cycle_of(link, start, fail + 100 + extra * 64), fail + 100 + extra * 64);

      builder.up(link, builder.cycle_of(link, start, back), 7);
      builder.marker(link, builder.cycle_of(link, start, back), back);
      builder.stream(link, start, back + 2 * MICROSECOND, end, busy);
    } else {
      builder.stream(link, start, begin + 400, end, options);
    }
  }
  close_links(builder, start, end + 100, 0xFFFFFFFF);

  // hold the output so that link 7's hits are still queued when it fails
  uint64_t stall_first = builder.cycle_of(7, start, begin + 5 * MICROSECOND);
  builder.scenario.stalls.push_back({stall_first, builder.cycle_of(7, start, fail + 10 * MICROSECOND)});
  return builder.scenario;
}

// take a silent link down while the tree waits on it
Scenario link_leave(uint32_t seed) {
  Builder builder("link_leave", seed, 0x0000000400000000);
  builder.gaps(false);
  uint64_t start = 0x0000000300000000;
  builder.epoch(0, 1, start);
  all_up(builder, 1);

  uint64_t begin = builder.scenario.time_base - start;
  uint64_t silent = begin + 5 * MICROSECOND;
  uint64_t end = begin + 30 * MICROSECOND;
  Builder::Stream options;
  options.hits_per_us = 1.0;
  options.duplicate = 0.0;
  for (int link = 0; link < LINKS; ++link) {
    if (link == 13) {
      builder.marker(link, builder.cycle_of(link, start, begin + 40), begin + 40);
      builder.marker(link, builder.cycle_of(link, start, silent), silent);
      builder.down(link, builder.cycle_of(link, start, silent + 12 * MICROSECOND));
    } else {
      builder.stream(link, start, begin + 400, end, options);
    }
  }
  close_links(builder, start, end + 100, ~(1u << 13));
  builder.scenario.leave_check = true;
  builder.scenario.leave_link = 13;
  builder.scenario.leave_limit = 7;
  return builder.scenario;
}

struct SyncPlan {
  unsigned epoch;
  uint64_t start_old;
  uint64_t start_new;
  uint64_t sync_cycle;
};

// run every chip through one SYNC, acknowledge behind its old hits
SyncPlan sync_streams(Builder &builder, uint32_t skip, double rate) {
  SyncPlan plan;
  plan.epoch = 0x0FF;
  plan.start_old = 0x0000020000000000 - 0x40000;
  builder.epoch(0, plan.epoch, plan.start_old);
  all_up(builder, plan.epoch);

  uint64_t begin = builder.scenario.time_base - plan.start_old;
  uint64_t sync_time = begin + 30 * MICROSECOND;
  plan.start_new = plan.start_old + sync_time;
  plan.sync_cycle = builder.cycle_at(plan.start_old, sync_time) + 10;
  builder.epoch(plan.sync_cycle, plan.epoch + 1, plan.start_new);

  for (int link = 0; link < LINKS; ++link) {
    if ((skip >> link) & 1) continue;
    Builder::Stream options;
    options.hits_per_us = rate * (0.5 + builder.uniform());
    builder.stream(link, plan.start_old, begin + 400, sync_time, options);
    uint64_t acknowledge = builder.cycle_of(link, plan.start_old, sync_time + 64);
    builder.epoch_entry(link, acknowledge, (plan.epoch + 1) & 0xFF);
    builder.stream(link, plan.start_new, 64, 40 * MICROSECOND, options);
  }
  return plan;
}

// send a SYNC while old records are still queued
Scenario sync_barrier(uint32_t seed) {
  Builder builder("sync_barrier", seed, 0x0000020000000000);
  SyncPlan plan = sync_streams(builder, 0, 2.0);
  close_links(builder, plan.start_new, 40 * MICROSECOND + 100, 0xFFFFFFFF);
  builder.scenario.stalls.push_back({plan.sync_cycle - 1000, plan.sync_cycle + 400});
  builder.scenario.ready_probability = 0.8;
  return builder.scenario;
}

// retrain a link through the SYNC, up in the new epoch during the drain
Scenario link_up_epoch_change(uint32_t seed) {
  Builder builder("link_up_epoch_change", seed, 0x0000020000000000);
  SyncPlan plan = sync_streams(builder, 1u << 5, 2.0);
  uint64_t begin = builder.scenario.time_base - plan.start_old;
  Builder::Stream options;
  options.hits_per_us = 2.0;

  // take link 5 down before the SYNC
  builder.stream(5, plan.start_old, begin + 400, begin + 10 * MICROSECOND, options);
  builder.down(5, builder.cycle_of(5, plan.start_old, begin + 14 * MICROSECOND));

  // bring it up 20 us after the acknowledges
  uint64_t up_time = 20 * MICROSECOND;
  builder.up(5, builder.cycle_of(5, plan.start_new, up_time), (plan.epoch + 1) & 0xFF);
  builder.marker(5, builder.cycle_of(5, plan.start_new, up_time), up_time);
  builder.stream(5, plan.start_new, up_time + 2 * MICROSECOND, 40 * MICROSECOND, options);
  close_links(builder, plan.start_new, 40 * MICROSECOND + 100, 0xFFFFFFFF);

  // hold the drain until link 5 is up
  builder.scenario.stalls.push_back({plan.sync_cycle - 500, builder.cycle_of(5, plan.start_new, up_time) + 300});
  return builder.scenario;
}

// bring a link up in the old epoch after the release, behind until its epoch entry
Scenario behind_link(uint32_t seed) {
  Builder builder("behind_link", seed, 0x0000020000000000);
  SyncPlan plan = sync_streams(builder, 1u << 9, 1.0);
  uint64_t begin = builder.scenario.time_base - plan.start_old;
  Builder::Stream options;
  options.hits_per_us = 2.0;
  builder.stream(9, plan.start_old, begin + 400, begin + 10 * MICROSECOND, options);
  builder.down(9, builder.cycle_of(9, plan.start_old, begin + 14 * MICROSECOND));

  // send hits while behind
  uint64_t up_time = 25 * MICROSECOND;
  uint64_t up_cycle = builder.cycle_of(9, plan.start_new, up_time);
  builder.up(9, up_cycle, plan.epoch & 0xFF, 1);
  for (int index = 0; index < 5; ++index)
    builder.hit(9, up_cycle + 8 * index, plan.start_new + up_time - plan.start_old + index * 64, 1);
  builder.epoch_entry(9, up_cycle + 60, (plan.epoch + 1) & 0xFF, 1);
  builder.marker(9, up_cycle + 60, up_time + 600, 1);
  options.releases = 1;
  builder.stream(9, plan.start_new, up_time + 3 * MICROSECOND, 40 * MICROSECOND, options);
  close_links(builder, plan.start_new, 40 * MICROSECOND + 100, 0xFFFFFFFF, 1);
  return builder.scenario;
}

// send only markers from two chips of node 0 for more than 2^47 units
Scenario fifty_hours(uint32_t seed) {
  Builder builder("fifty_hours", seed, uint64_t(1) << 20);
  builder.gaps(false);
  builder.epoch(0, 3, 0);
  all_up(builder, 3);

  // set node 0's last key
  uint64_t now = builder.scenario.time_base;
  for (int link = 0; link < LINKS; ++link) {
    builder.hit(link, 20, now - 50 + link);
    builder.marker(link, 24, now + 10);
  }

  // step the time base 160 times by 2^40 units
  const uint64_t step = uint64_t(1) << 40;
  uint64_t cycle = 200;
  for (int index = 0; index < 160; ++index) {
    builder.scenario.jumps.push_back({cycle, step});
    uint64_t merge_time = builder.scenario.time_at(cycle + 3);
    for (int link = 0; link < LINKS; ++link) {
      if (link >= 2 && builder.uniform() < 0.3)
        builder.hit(link, cycle + 3, merge_time - 300 + builder.random(100));
      builder.marker(link, cycle + 6, merge_time - 100);
    }
    cycle += 80;
  }

  // send the final hits of links 0 and 1
  uint64_t merge_time = builder.scenario.time_at(cycle);
  for (int link = 0; link < LINKS; ++link) {
    if (link < 4) builder.hit(link, cycle, merge_time - 40 + link);
    builder.marker(link, cycle + 4, merge_time + 10);
  }
  builder.scenario.max_cycles = cycle + 5000;
  return builder.scenario;
}

// load 100 hits of equal times on every link
Scenario throughput(uint32_t seed) {
  Builder builder("throughput", seed, 0x0000001000000000);
  builder.gaps(false);
  builder.epoch(0, 2, 0x0000000F00000000);
  uint64_t base = 0x0000000100000000 - 5000;
  for (int link = 0; link < LINKS; ++link) {
    builder.up(link, 0, 2);
    for (int index = 0; index < 100; ++index) builder.hit(link, 20, base + 4 * index);
    builder.marker(link, 20, base + 1000);
  }
  builder.scenario.throughput_check = true;
  builder.scenario.throughput_window = 64;
  return builder.scenario;
}

// send a run of equal hits that the floor overtakes while the root sends one a cycle
Scenario floor_run(uint32_t seed) {
  Builder builder("floor_run", seed, FLOOR_LAG + (uint64_t(1) << 20));
  builder.gaps(false);
  builder.epoch(0, 4, 0);
  builder.up(0, 0, 4);

  // start 100 units above the floor, which passes the run after about ten reads
  const uint64_t first = 300;
  const uint64_t time = builder.scenario.time_at(first) - FLOOR_LAG + 100;
  builder.stamp(0, 0, time, 0);
  for (unsigned index = 0; index < 1000; ++index)
    builder.put(0, first, entry_hit(index >> 7, index & 127, time));
  builder.marker(0, first, time + 20000);

  // with an even seed, hold the output until the floor is far past the run
  if (seed % 2 == 0) builder.scenario.stalls.push_back({first - 10, first + 1100});

  builder.scenario.floor_check = true;
  builder.scenario.floor_margin = 256;
  builder.scenario.max_cycles = 20000;
  return builder.scenario;
}

uint64_t parse_number(const std::string &text, const std::string &where) {
  size_t used = 0;
  uint64_t value = 0;
  try {
    value = std::stoull(text, &used, 0);
  } catch (const std::exception &) {
    used = 0;
  }
  if (used != text.size() || text.empty() || (text.size() > 1 && text[0] == '0' && text[1] != 'x' && text[1] != 'X'))
    throw ScenarioError(where + ": bad number '" + text + "'");
  return value;
}

// reset the merge domain in mid-traffic, then bring every link up again
Scenario merge_reset(uint32_t seed) {
  Builder builder("merge_reset", seed, 0x0000004400000000);
  uint64_t start = 0x0000000400000000;
  builder.epoch(0, 9, start);
  all_up(builder, 9);

  uint64_t begin = builder.scenario.time_base - start;
  uint64_t reset_time = begin + 25 * MICROSECOND;
  Builder::Stream options;
  options.hits_per_us = 2.0;
  for (int link = 0; link < LINKS; ++link) builder.stream(link, start, begin + 400, reset_time, options);
  uint64_t reset_cycle = builder.cycle_at(start, reset_time);

  // keep the writes before the reset as a scenario of their own
  Scenario before = builder.scenario;
  before.writes.clear();
  for (const auto &write : builder.scenario.writes)
    if (write.cycle < reset_cycle) before.writes.push_back(write);
  std::stable_sort(before.writes.begin(), before.writes.end(),
                   [](const Write &a, const Write &b) { return a.link < b.link; });
  ModelResult prefix = reference_merge(before);

  // write link-up and time-high first when the FIFOs leave reset
  Builder after("merge_reset", seed + 1000, builder.scenario.time_base);
  after.scenario.epochs = builder.scenario.epochs;
  uint64_t restart = reset_cycle + 30;
  for (int link = 0; link < LINKS; ++link) {
    after.up(link, restart, 9);
    after.marker(link, restart, reset_time + 100);
    after.stream(link, start, reset_time + 1200, reset_time + 30 * MICROSECOND, options);
  }
  close_links(after, start, reset_time + 30 * MICROSECOND + 100, 0xFFFFFFFF);
  after.scenario.stalls.push_back({reset_cycle - 300, reset_cycle - 100});
  after.scenario.ready_probability = 0.8;

  Scenario scenario = after.scenario;
  scenario.writes = before.writes;
  scenario.writes.insert(scenario.writes.end(), after.scenario.writes.begin(), after.scenario.writes.end());
  scenario.seed = seed;
  scenario.reset_cycle = reset_cycle;
  scenario.reset_cycles = 12;
  scenario.before_reset = prefix.items;
  return scenario;
}

}  // namespace

std::vector<std::string> generated_tests() {
  return {"random_ties", "random_backpressure", "random_wrap", "quiet_links", "link_down_queued",
          "link_leave", "sync_barrier", "link_up_epoch_change", "behind_link", "fifty_hours", "throughput",
          "merge_reset", "floor_run"};
}

Scenario generate(const std::string &test, uint32_t seed) {
  Scenario scenario;
  if (test == "random_ties")
    scenario = random_streams(test, seed, 0x0000004500FF8000, 0x0000000500000000, 0.9, 0);
  else if (test == "random_backpressure")
    scenario = random_streams(test, seed, 0x0000004500FF8000, 0x0000000500000000, 0.35, 0);
  else if (test == "random_wrap")
    scenario = random_streams(test, seed, TIME_MASK - 20000, 0, 0.7, 0);
  else if (test == "quiet_links")
    scenario = random_streams(test, seed, 0x0000004500000000, 0x0000000500000000, 0.9, 0x0000F0F3);
  else if (test == "link_down_queued")
    scenario = link_down_queued(seed);
  else if (test == "link_leave")
    scenario = link_leave(seed);
  else if (test == "sync_barrier")
    scenario = sync_barrier(seed);
  else if (test == "link_up_epoch_change")
    scenario = link_up_epoch_change(seed);
  else if (test == "behind_link")
    scenario = behind_link(seed);
  else if (test == "fifty_hours")
    scenario = fifty_hours(seed);
  else if (test == "throughput")
    scenario = throughput(seed);
  else if (test == "merge_reset")
    scenario = merge_reset(seed);
  else if (test == "floor_run")
    scenario = floor_run(seed);
  else
    throw ScenarioError("unknown test '" + test + "'");

  std::stable_sort(scenario.writes.begin(), scenario.writes.end(),
                   [](const Write &a, const Write &b) { return a.link < b.link; });
  if (scenario.floor_check) return scenario;
  if (scenario.reset_cycle) {
    Scenario after = scenario;
    after.writes.clear();
    for (const auto &write : scenario.writes)
      if (write.cycle >= scenario.reset_cycle) after.writes.push_back(write);
    apply_model(after);
    auto before = scenario.before_reset;
    auto writes = scenario.writes;
    scenario = after;
    scenario.writes = writes;
    scenario.before_reset = before;
  } else {
    apply_model(scenario);
  }
  return scenario;
}

Scenario read_case_file(const std::string &path) {
  std::ifstream file(path);
  if (!file) throw ScenarioError(path + ": cannot open");
  Scenario scenario;
  scenario.name = path.substr(path.find_last_of('/') + 1);
  bool time_given = false;
  int line_number = 0;
  for (std::string line; std::getline(file, line);) {
    ++line_number;
    std::string where = path + ":" + std::to_string(line_number);
    line = line.substr(0, line.find('#'));
    std::istringstream words(line);
    std::vector<std::string> fields;
    for (std::string field; words >> field;) fields.push_back(field);
    if (fields.empty()) continue;

    // match one statement of the case file format
    auto need = [&](size_t count) {
      if (fields.size() != count) throw ScenarioError(where + ": expected " + std::to_string(count) + " fields");
    };
    const std::string &statement = fields[0];
    if (statement == "time_base") {
      need(2);
      scenario.time_base = parse_number(fields[1], where) & TIME_MASK;
      time_given = true;
    } else if (statement == "epoch") {
      need(4);
      scenario.epochs.push_back({parse_number(fields[1], where), unsigned(parse_number(fields[2], where)) & 0xFFF,
                                 parse_number(fields[3], where) & TIME_MASK});
    } else if (statement == "write") {
      need(4);
      uint64_t link = parse_number(fields[2], where);
      uint64_t entry = parse_number(fields[3], where);
      if (link >= LINKS || entry >> 36) throw ScenarioError(where + ": link or entry out of range");
      scenario.writes.push_back({parse_number(fields[1], where), int(link), entry, 0});
    } else if (statement == "jump") {
      need(3);
      scenario.jumps.push_back({parse_number(fields[1], where), parse_number(fields[2], where)});
    } else if (statement == "stall") {
      need(3);
      scenario.stalls.push_back({parse_number(fields[1], where), parse_number(fields[2], where)});
    } else if (statement == "expect" && fields.size() >= 2 && fields[1] == "record") {
      need(3);
      scenario.expected.push_back({false, parse_number(fields[2], where), 0, false});
    } else if (statement == "expect" && fields.size() >= 2 && fields[1] == "boundary") {
      need(3);
      scenario.expected.push_back({true, 0, unsigned(parse_number(fields[2], where)) & 0xFFF, true});
    } else if (statement == "expect" && fields.size() >= 2 && fields[1] == "late") {
      need(3);
      scenario.late_given = true;
      scenario.late = parse_number(fields[2], where);
    } else if (statement == "expect" && fields.size() >= 2 && fields[1] == "end") {
      need(2);
      scenario.end_given = true;
    } else {
      throw ScenarioError(where + ": unknown statement '" + line + "'");
    }
  }
  if (!time_given) throw ScenarioError(path + ": no time_base statement");
  if (scenario.expected.empty() && !scenario.late_given && !scenario.end_given)
    throw ScenarioError(path + ": no expect statement");
  std::stable_sort(scenario.writes.begin(), scenario.writes.end(),
                   [](const Write &a, const Write &b) { return a.link < b.link; });
  return scenario;
}

}  // namespace merge_test
