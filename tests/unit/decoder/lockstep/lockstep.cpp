// Link decoder lockstep comparison
#include "Vlockstep_top.h"
#include "verilated.h"
#include <cstdio>
#include <cstdlib>
#include <cstdint>
#include <random>
#include <vector>
#include <string>

static const uint64_t MASK48 = (uint64_t(1) << 48) - 1;
static const uint32_t IDLE = 0x2C5A93A5, TRAIN = 0x0F5AC3B1, ACK = 0x1B2D9CA7;

struct Change { uint64_t cycle; unsigned value; };

int main(int argc, char **argv) {
  uint64_t seed = argc > 1 ? strtoull(argv[1], 0, 0) : 1;
  uint64_t cycles = argc > 2 ? strtoull(argv[2], 0, 0) : 2000000;
  std::mt19937_64 rng(seed * 7919 + 17);
  auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; };
  auto range = [&](int64_t lo, int64_t hi) { return std::uniform_int_distribution<int64_t>(lo, hi)(rng); };

  VerilatedContext context;
  Vlockstep_top top(&context);

  // time base close below a 2^24 boundary of local time, new epochs near others
  uint64_t epoch = uint64_t(range(0, 1 << 20)) << 24;
  uint64_t time0 = (epoch + (uint64_t(range(1, 200)) << 24) - uint64_t(range(0, 3000000))) & MASK48;
  if (chance(0.3)) time0 = (epoch + range(0, 4000)) & MASK48;
  unsigned number = range(0, 4095);
  bool epoch_valid = false, link_ready = false, full = false, in_reset = false, event_now = false;
  unsigned level = 0;
  uint64_t next_start = 0;
  unsigned next_number = 0;
  int64_t last_word_cycle = -1000, last_change_cycle = -1000;
  uint32_t last_word = 0;
  uint64_t quiet_until = 0;
  // Seeds from 1000 on keep the link up for millions of cycles, every third
  // seed keeps errors rare, and the other even seeds send fewer bad words.
  bool endless = seed >= 1000;
  bool steady = endless || seed % 3 == 0;
  bool calm = !steady && seed % 2 == 0;
  double rare = endless ? 0.0001 : steady ? 0.01 : 1.0;
  int tick_every = steady || chance(0.5) ? 100 : 40;
  int interval_ticks = steady || chance(0.5) ? 1000 : 30;

  top.rst = 1; top.clk = 0; top.eval();
  for (int i = 0; i < 4; ++i) { top.clk = 1; top.eval(); top.clk = 0; top.eval(); }
  top.rst = 0;

  std::vector<uint64_t> design_entries, reference_entries;
  uint64_t design_counts[8] = {}, reference_counts[8] = {}, design_retrains = 0, reference_retrains = 0;
  std::vector<Change> changes[2][3];
  unsigned last_status[2][3] = {};
  long errors = 0, quiet_checks = 0;
  auto fail = [&](uint64_t cycle, const char *what) {
    if (errors++ < 10) std::printf("lockstep seed %llu cycle %llu: %s\n", (unsigned long long)seed,
                                   (unsigned long long)cycle, what);
  };

  for (uint64_t cycle = 0; cycle < cycles; ++cycle) {
    uint64_t time_base = (time0 + 8 * cycle) & MASK48;
    bool tick = cycle % tick_every == uint64_t(tick_every - 1);
    bool interval = tick && (cycle / tick_every) % interval_ticks == uint64_t(interval_ticks - 1);
    bool quiet = int64_t(cycle) - last_word_cycle >= 12;

    // The two versions decide on a word some cycles apart, so the inputs that
    // meet a decision (ticks, link_ready, epoch, FIFO state) change only while
    // no word is in either pipeline.
    bool event = false;
    if (event_now) {
      event_now = false;
      epoch = next_start;
      number = next_number;
    }
    if (quiet && !tick) {
      bool changed = true;
      if (!epoch_valid && chance(0.01)) epoch_valid = true;
      else if (epoch_valid && chance(0.00002 * rare)) epoch_valid = false;
      else if (!link_ready && chance(0.002)) link_ready = true;
      else if (link_ready && chance(0.0001 * rare)) link_ready = false;
      else if (epoch_valid && chance(0.0002 * rare)) {
        event = true;
        event_now = true;
        next_start = (time_base + 384 - (chance(0.3) ? range(0, 1 << 20) : 0)) & MASK48;
        if (chance(0.2)) next_start = (time_base >> 24) << 24;
        // Send no word until the new epoch has started, because the two
        // versions clear young from a wrapped local time in different cycles.
        quiet_until = std::max(time_base, next_start) + 512;
        next_number = (number + 1) & 0xFFF;
      } else if (chance(0.0005 * (endless ? 0.0004 : steady ? 0.1 : 1.0))) full = !full;
      else if (chance(0.002)) level = chance(0.5) ? range(0, 15) : range(16, 4095);
      else if (!in_reset && chance(0.00005 * rare)) in_reset = true;
      else if (in_reset && chance(0.05)) in_reset = false;
      else changed = false;
      if (changed) last_change_cycle = cycle;
    }
    if (full && chance(endless ? 0.0000005 : 0.00005) && quiet) full = false;

    // words at least eight cycles apart, none just ahead of a tick or change
    bool word_valid = false;
    uint32_t word = 0;
    int64_t to_tick = (tick_every - 1 - int64_t(cycle % tick_every)) % tick_every;
    bool near_tick = to_tick <= 9;
    if (int64_t(cycle) - last_word_cycle >= 8 && !near_tick && !event && !event_now &&
        int64_t(cycle) > last_change_cycle && time_base >= quiet_until && chance(0.15)) {
      uint64_t local = (time_base - epoch) & MASK48;
      int64_t offset;
      int pick = steady ? (chance(0.999) ? range(0, 29) : range(30, 99)) : range(0, calm ? 62 : 99);
      if (pick < 30) offset = -range(0, 4000);
      else if (pick < 40) offset = -range(0, (1 << 17) + 100);
      else if (pick < 48) offset = -(1 << 17) + range(-40, 40);
      else if (pick < 56) offset = (1 << 10) + range(-40, 40);
      else if (pick < 60) offset = range(-40, 40);
      else offset = range(-(int64_t(1) << 30), int64_t(1) << 30);
      uint64_t stamp = (local + offset) & MASK48;
      int kind = calm ? (chance(0.97) ? range(0, 79) : range(80, 99)) : range(0, 99);
      if (steady) kind = chance(0.9995) ? range(0, 79) : range(80, 99);
      if (endless) {
        kind = range(0, 79);
        offset = -range(0, 4000);
        stamp = (local + offset) & MASK48;
      }
      if (kind < 45) word = 0x80000000u | (uint32_t(range(0, 2047)) << 20) | uint32_t(stamp & 0xFFFFF);
      else if (kind < 80) word = 0x40000000u | uint32_t(stamp & 0x3FFFFFFF);
      else if (kind < 84) word = IDLE;
      else if (kind < 86) word = TRAIN;
      else if (kind < 89) word = ACK;
      else if (kind < 91) word = uint32_t(range(0, 0x3FFFFFFF)) & 0x3FFFFFFF;
      else if (kind < 93) word = chance(0.5) ? 0 : 0xFFFFFFFF;
      else word = last_word;
      word_valid = true;
      last_word_cycle = cycle;
      if ((word >> 30) != 0) last_word = word;
    }

    top.word_valid = word_valid;
    top.word = word;
    top.link_ready = link_ready;
    top.time_base = time_base;
    top.tick_microsecond = tick;
    top.tick_interval = interval;
    top.epoch_valid = epoch_valid;
    top.epoch_start = epoch;
    top.epoch_number = number;
    top.epoch_event = event;
    top.epoch_silent = event && chance(0.3);
    top.write_level = level;
    top.write_full = full || in_reset;
    top.write_in_reset = in_reset;
    top.eval();

    // collect entries, events and status changes
    bool taken = !(full || in_reset);
    if (top.design_write_enable && taken) design_entries.push_back(top.design_write_data);
    if (top.reference_write_enable && taken) reference_entries.push_back(top.reference_write_data);
    for (int e = 0; e < 8; ++e) {
      design_counts[e] += (top.design_events >> e) & 1;
      reference_counts[e] += (top.reference_events >> e) & 1;
    }
    design_retrains += top.design_retrain;
    reference_retrains += top.reference_retrain;
    unsigned status[2][3] = {{top.design_up, top.design_pending, top.design_epoch},
                             {top.reference_up, top.reference_pending, top.reference_epoch}};
    for (int d = 0; d < 2; ++d)
      for (int s = 0; s < 3; ++s)
        if (status[d][s] != last_status[d][s]) {
          changes[d][s].push_back({cycle, status[d][s]});
          last_status[d][s] = status[d][s];
        }

    // compare totals and status at a quiet point
    if (int64_t(cycle) - last_word_cycle == 11 && int64_t(cycle) - last_change_cycle > 11) {
      ++quiet_checks;
      for (int e = 0; e < 8; ++e)
        if (design_counts[e] != reference_counts[e]) { fail(cycle, ("event total " + std::to_string(e)).c_str()); break; }
      if (design_retrains != reference_retrains) fail(cycle, "retrain requests");
      if (design_entries.size() != reference_entries.size()) fail(cycle, "entry count");
      for (int s = 0; s < 3; ++s)
        if (status[0][s] != status[1][s]) fail(cycle, "status");
    }

    top.clk = 1; top.eval(); top.clk = 0; top.eval();
  }

  // entries in order
  size_t common = std::min(design_entries.size(), reference_entries.size());
  for (size_t i = 0; i < common; ++i)
    if (design_entries[i] != reference_entries[i]) {
      char text[128];
      std::snprintf(text, sizeof text, "entry %zu differs: design %09llx, reference %09llx", i,
                    (unsigned long long)design_entries[i], (unsigned long long)reference_entries[i]);
      fail(cycles, text);
      break;
    }
  if (design_entries.size() != reference_entries.size()) fail(cycles, "entry totals differ");
  for (int e = 0; e < 8; ++e)
    if (design_counts[e] != reference_counts[e]) fail(cycles, ("final event total " + std::to_string(e)).c_str());

  // status changes in the same order, the design's 0 to 2 cycles later
  for (int s = 0; s < 3; ++s) {
    if (changes[0][s].size() != changes[1][s].size()) { fail(cycles, "status change count"); continue; }
    for (size_t i = 0; i < changes[0][s].size(); ++i) {
      int64_t lag = int64_t(changes[0][s][i].cycle) - int64_t(changes[1][s][i].cycle);
      if (changes[0][s][i].value != changes[1][s][i].value || lag < 0 || lag > 2) {
        fail(changes[0][s][i].cycle, ("status change " + std::to_string(s)).c_str());
        break;
      }
    }
  }
  std::printf("lockstep seed %llu: %llu cycles, %zu entries, events", (unsigned long long)seed,
              (unsigned long long)cycles, design_entries.size());
  for (int e = 0; e < 8; ++e) std::printf(" %llu", (unsigned long long)design_counts[e]);
  std::printf(", %llu retrains, %zu up changes, %ld quiet checks: %s\n", (unsigned long long)design_retrains,
              changes[0][0].size(), quiet_checks, errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
