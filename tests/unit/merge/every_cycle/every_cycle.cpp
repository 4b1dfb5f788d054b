// Merge tree every-cycle comparison

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>

#include "Vevery_cycle_top.h"
#include "scenario.hpp"
#include "verilated.h"

using namespace merge_test;

namespace {

struct Queued {
  uint64_t cycle;
  uint64_t entry;
};

void set_entry(VlWide<36> &port, int link, uint64_t value) {
  for (int bit = 0; bit < 36; ++bit) {
    int index = link * 36 + bit;
    uint32_t mask = 1u << (index % 32);
    if ((value >> bit) & 1)
      port[index / 32] |= mask;
    else
      port[index / 32] &= ~mask;
  }
}

int usage() {
  std::printf("usage: every_cycle --test NAME --seed N\n");
  return 2;
}

}  // namespace

int main(int argc, char **argv) {
  std::string test;
  uint32_t seed = 1;
  for (int index = 1; index + 1 < argc; index += 2) {
    std::string argument = argv[index];
    if (argument == "--test") test = argv[index + 1];
    else if (argument == "--seed") seed = std::strtoul(argv[index + 1], nullptr, 0);
    else return usage();
  }
  if (test.empty() || argc % 2 == 0) return usage();

  Scenario scenario;
  try {
    scenario = generate(test, seed);
  } catch (const ScenarioError &error) {
    std::printf("FAIL %s: %s\n", test.c_str(), error.what());
    return 1;
  }

  // Odd seeds take a readiness of their own, and every fourth seed adds
  // domain resets at random cycles on top of the scenario's
  uint64_t stream = seed * 6364136223846793005ull + 1442695040888963407ull;
  for (char letter : test) stream = stream * 31 + uint8_t(letter);
  std::mt19937_64 random(stream);
  auto uniform = [&]() { return std::uniform_real_distribution<double>(0.0, 1.0)(random); };
  double ready_probability = seed % 2 ? 0.1 + 0.9 * uniform() : scenario.ready_probability;
  bool extra_resets = seed % 4 == 3;

  std::deque<Queued> fifos[LINKS];
  uint64_t last_write = 0;
  for (const auto &write : scenario.writes) {
    fifos[write.link].push_back({write.cycle, write.entry});
    last_write = std::max(last_write, write.cycle);
  }

  VerilatedContext context;
  Vevery_cycle_top top(&context);
  auto clock = [&]() {
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();
  };

  long differences = 0;
  uint64_t records = 0, boundaries = 0, reads = 0, resets = 0, drained_at = 0, cycle = 0;
  int reset_left = 8;

  for (cycle = 0; cycle < scenario.max_cycles; ++cycle) {
    // reset at the start, in the scenario's window, and at random cycles
    bool reset = false;
    if (scenario.reset_cycle && cycle == scenario.reset_cycle) {
      reset_left = scenario.reset_cycles;
      for (auto &fifo : fifos)
        while (!fifo.empty() && fifo.front().cycle < cycle + scenario.reset_cycles) fifo.pop_front();
    } else if (extra_resets && reset_left == 0 && uniform() < 0.0003) {
      reset_left = 1 + random() % 12;
      ++resets;
    }
    if (reset_left > 0) {
      reset = true;
      --reset_left;
    }

    top.reset = reset;
    top.time_base = scenario.time_at(cycle) & TIME_MASK;
    const EpochEvent *event = nullptr;
    for (const auto &candidate : scenario.epochs)
      if (candidate.cycle <= cycle) event = &candidate;
    top.epoch_next_valid = event != nullptr;
    top.epoch_next_number = event ? event->number : 0;
    top.epoch_next_start = event ? event->start : 0;

    // FIFO heads, with junk behind an empty flag
    uint32_t empty = 0;
    for (int link = 0; link < LINKS; ++link) {
      bool visible = !fifos[link].empty() && fifos[link].front().cycle <= cycle;
      if (!visible) empty |= 1u << link;
      set_entry(top.fifo_data, link, visible ? fifos[link].front().entry : (random() & 0xFFFFFFFFFull));
    }
    top.fifo_empty = empty;

    bool stalled = false;
    for (const auto &stall : scenario.stalls) stalled |= cycle >= stall.first && cycle <= stall.second;
    top.out_ready = !stalled && uniform() < ready_probability;
    top.eval();

    // compare every output
    struct Pair { const char *name; uint64_t design, reference; } pairs[] = {
      {"fifo_read", top.design_fifo_read, top.reference_fifo_read},
      {"out_valid", top.design_out_valid, top.reference_out_valid},
      {"out_boundary", top.design_out_boundary, top.reference_out_boundary},
      {"out_record", top.design_out_record, top.reference_out_record},
      {"out_epoch", top.design_out_epoch, top.reference_out_epoch},
      {"epoch_number", top.design_epoch_number, top.reference_epoch_number},
      {"late_count", top.design_late_count, top.reference_late_count},
      {"link_present", top.design_link_present, top.reference_link_present},
      {"link_done", top.design_link_done, top.reference_link_done},
    };
    for (const auto &pair : pairs)
      if (pair.design != pair.reference && differences++ < 10)
        std::printf("every-cycle %s seed %u cycle %" PRIu64 ": %s design %" PRIx64 ", reference %" PRIx64 "\n",
                    test.c_str(), seed, cycle, pair.name, pair.design, pair.reference);

    // take the reads and the output as the design gives them
    for (int link = 0; link < LINKS; ++link)
      if ((top.design_fifo_read >> link) & 1 && !((empty >> link) & 1)) {
        fifos[link].pop_front();
        ++reads;
      }
    if (top.design_out_valid && top.out_ready) {
      if (top.design_out_boundary) ++boundaries;
      else ++records;
    }
    clock();

    // stop a while after the last entry has been read
    bool drained = cycle >= last_write;
    for (const auto &fifo : fifos) drained &= fifo.empty();
    if (!drained) drained_at = 0;
    else if (drained_at == 0) drained_at = cycle;
    if (drained_at && cycle >= drained_at + 2000) break;
  }

  std::printf("every-cycle %s seed %u: %" PRIu64 " cycles, %" PRIu64 " reads, %" PRIu64 " records, %" PRIu64
              " boundaries, late_count %u, readiness %.2f, %" PRIu64 " added resets, %ld differences: %s\n",
              test.c_str(), seed, cycle, reads, records, boundaries, unsigned(top.design_late_count),
              ready_probability, resets, differences, differences ? "FAIL" : "PASS");
  return differences ? 1 : 0;
}
