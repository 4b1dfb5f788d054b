// Link decoder every-cycle comparison
#include "Vevery_cycle_top.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>

static const uint64_t MASK48 = (uint64_t(1) << 48) - 1;
static const uint32_t IDLE = 0x2C5A93A5, TRAIN = 0x0F5AC3B1, ACK = 0x1B2D9CA7;

int main(int argc, char **argv) {
  uint64_t seed = argc > 1 ? strtoull(argv[1], 0, 0) : 1;
  uint64_t cycles = argc > 2 ? strtoull(argv[2], 0, 0) : 2000000;
  std::mt19937_64 rng(seed * 104729 + 3);
  auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; };
  auto range = [&](int64_t lo, int64_t hi) { return std::uniform_int_distribution<int64_t>(lo, hi)(rng); };

  // Every third seed keeps errors rare so that the link stays up, the others
  // send every kind of word and change the inputs more often
  bool steady = seed % 3 == 0;
  bool calm = seed % 3 == 2;
  double churn = steady ? 0.1 : calm ? 0.4 : 1.0;
  int tick_every = chance(0.5) ? 100 : 40;
  int interval_ticks = chance(0.5) ? 1000 : 30;

  VerilatedContext context;
  Vevery_cycle_top top(&context);

  uint64_t epoch = uint64_t(range(0, 1 << 20)) << 24;
  uint64_t time = (epoch + (uint64_t(range(1, 200)) << 24) - uint64_t(range(0, 3000000))) & MASK48;
  if (chance(0.3)) time = (epoch + range(0, 4000)) & MASK48;
  unsigned number = range(0, 4095);
  bool epoch_valid = false, link_ready = false, full = false, in_reset = false;
  bool event_now = false;
  uint64_t next_start = 0;
  unsigned next_number = 0, level = 0, mask = 0, threshold = 0;
  int reset_cycles = 4;
  int64_t last_word_cycle = -1000;
  uint32_t last_word = 0;

  long differences = 0;
  uint64_t words = 0, hits = 0, entries = 0, filtered = 0, retrains = 0, up_cycles = 0, rises = 0;
  uint64_t setting_changes = 0, resets = 0;
  bool was_up = false;

  for (uint64_t cycle = 0; cycle < cycles; ++cycle) {
    time = (time + 8) & MASK48;
    if (chance(0.000002 * churn)) time = (time + range(-(int64_t(1) << 26), int64_t(1) << 26)) & MASK48;
    bool tick = cycle % tick_every == uint64_t(tick_every - 1);
    bool interval = tick && (cycle / tick_every) % interval_ticks == uint64_t(interval_ticks - 1);

    // epochs, as the time base gives them: the new start a cycle after the event
    bool event = false;
    if (event_now) {
      event_now = false;
      epoch = next_start;
      number = next_number;
    }
    if (!epoch_valid && chance(0.002)) epoch_valid = true;
    else if (epoch_valid && chance(0.000005 * churn)) epoch_valid = false;
    else if (epoch_valid && chance(0.00005 * churn)) {
      event = true;
      event_now = true;
      next_start = (time + 384 - (chance(0.3) ? range(0, 1 << 20) : 0)) & MASK48;
      if (chance(0.2)) next_start = (time >> 24) << 24;
      next_number = (number + 1) & 0xFFF;
    }

    // receiver, FIFO and reset
    if (!link_ready && chance(0.001)) link_ready = true;
    else if (link_ready && chance(0.00002 * churn)) link_ready = false;
    if (chance(0.0002 * churn)) full = !full;
    if (full && chance(0.001)) full = false;
    if (chance(0.002)) level = chance(0.5) ? range(0, 15) : range(16, 4095);
    if (!in_reset && chance(0.00001 * churn)) in_reset = true;
    else if (in_reset && chance(0.02)) in_reset = false;
    bool reset = false;
    if (reset_cycles > 0) {
      reset = true;
      --reset_cycles;
    } else if (chance(0.00001 * churn)) {
      reset_cycles = range(1, 6);
      ++resets;
    }

    // filter settings, written at any time
    if (chance(0.0005 * (steady ? 0.5 : 1.0))) {
      int pick = range(0, 9);
      mask = pick < 4 ? 0 : pick < 7 ? 1u << range(0, 15) : pick < 9 ? unsigned(range(0, 0xFFFF)) : 0xFFFF;
      ++setting_changes;
    }
    if (chance(0.0005 * (steady ? 0.5 : 1.0))) {
      threshold = chance(0.4) ? 0 : chance(0.5) ? range(0, 127) : range(0, 20);
      ++setting_changes;
    }

    // words at least eight cycles apart, at any point of the other inputs
    bool word_valid = false;
    uint32_t word = 0;
    if (!reset && int64_t(cycle) - last_word_cycle >= 8 && chance(steady ? 0.3 : 0.15)) {
      uint64_t local = (time - epoch) & MASK48;
      int64_t offset;
      int pick = steady ? (chance(0.999) ? range(0, 29) : range(30, 99)) : range(0, calm ? 62 : 99);
      if (pick < 30) offset = -range(0, 4000);
      else if (pick < 40) offset = -range(0, (1 << 17) + 100);
      else if (pick < 48) offset = -(1 << 17) + range(-40, 40);
      else if (pick < 56) offset = (1 << 10) + range(-40, 40);
      else if (pick < 60) offset = range(-40, 40);
      else offset = range(-(int64_t(1) << 30), int64_t(1) << 30);
      uint64_t stamp = (local + offset) & MASK48;
      int kind = steady ? (chance(0.9995) ? range(0, 79) : range(80, 99))
                        : calm ? (chance(0.97) ? range(0, 79) : range(80, 99)) : range(0, 99);
      if (kind < 50) {
        word = 0x80000000u | (uint32_t(range(0, 15)) << 27) | (uint32_t(range(0, 127)) << 20) |
               uint32_t(stamp & 0xFFFFF);
        ++hits;
      } else if (kind < 80) word = 0x40000000u | uint32_t(stamp & 0x3FFFFFFF);
      else if (kind < 84) word = IDLE;
      else if (kind < 86) word = TRAIN;
      else if (kind < 89) word = ACK;
      else if (kind < 91) word = uint32_t(range(0, 0x3FFFFFFF));
      else if (kind < 93) word = chance(0.5) ? 0 : 0xFFFFFFFF;
      else word = last_word;
      word_valid = true;
      last_word_cycle = cycle;
      ++words;
      if ((word >> 30) != 0) last_word = word;
    }

    top.rst = reset;
    top.word_valid = word_valid;
    top.word = word;
    top.link_ready = link_ready;
    top.time_base = time;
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
    top.channel_mask = mask;
    top.energy_threshold = threshold;
    top.eval();

    // compare every output
    struct Pair { const char *name; uint64_t design, reference; } pairs[] = {
      {"write_enable", top.design_write_enable, top.reference_write_enable},
      {"write_data", top.design_write_data, top.reference_write_data},
      {"retrain_request", top.design_retrain, top.reference_retrain},
      {"filter_event", top.design_filter, top.reference_filter},
      {"link_up", top.design_up, top.reference_up},
      {"link_ack_pending", top.design_pending, top.reference_pending},
      {"link_epoch", top.design_epoch, top.reference_epoch},
      {"count_event", top.design_events, top.reference_events},
    };
    for (const auto &pair : pairs)
      if (pair.design != pair.reference && differences++ < 10)
        std::printf("every-cycle seed %llu cycle %llu: %s design %llx, reference %llx\n", (unsigned long long)seed,
                    (unsigned long long)cycle, pair.name, (unsigned long long)pair.design,
                    (unsigned long long)pair.reference);

    entries += top.design_write_enable && !(full || in_reset);
    filtered += top.design_filter;
    retrains += top.design_retrain;
    up_cycles += top.design_up;
    rises += top.design_up && !was_up;
    was_up = top.design_up;

    top.clk = 1; top.eval(); top.clk = 0; top.eval();
  }

  std::printf("every-cycle seed %llu: %llu cycles, %llu words, %llu hits, %llu entries, %llu filtered, "
              "%llu retrains, %llu link-ups, up %.0f %%, %llu setting changes, %llu resets, %ld differences: %s\n",
              (unsigned long long)seed, (unsigned long long)cycles, (unsigned long long)words,
              (unsigned long long)hits, (unsigned long long)entries, (unsigned long long)filtered,
              (unsigned long long)retrains, (unsigned long long)rises, 100.0 * up_cycles / cycles,
              (unsigned long long)setting_changes, (unsigned long long)resets, differences,
              differences ? "FAIL" : "PASS");
  return differences ? 1 : 0;
}
