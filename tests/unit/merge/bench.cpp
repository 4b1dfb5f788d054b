// Merge tree unit bench

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <type_traits>

#include "Vmerge_tree.h"
#include "scenario.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace merge_test;

namespace {

struct Queued {
  uint64_t cycle;
  uint64_t entry;
};

template <typename Port>
void set_entry(Port &port, int link, uint64_t value) {
  if constexpr (std::is_same_v<Port, VlWide<36>>) {
    for (int bit = 0; bit < 36; ++bit) {
      int index = link * 36 + bit;
      uint32_t mask = 1u << (index % 32);
      if ((value >> bit) & 1)
        port[index / 32] |= mask;
      else
        port[index / 32] &= ~mask;
    }
  } else {
    port[link] = value;
  }
}

class Bench {
 public:
  Bench(const Scenario &scenario) : scenario_(scenario), random_(scenario.seed * 7919u + 17) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vmerge_tree>(context_.get());
    for (const auto &write : scenario.writes) fifos_[write.link].push_back({write.cycle, write.entry});
    for (const auto &write : scenario.writes) last_write_ = std::max(last_write_, write.cycle);
  }

  bool run() {
    std::printf("merge: %s seed %u: %zu entries, %zu items expected\n", scenario_.name.c_str(), scenario_.seed,
                scenario_.writes.size(), scenario_.expected.size());
    std::fflush(stdout);
    reset();

    uint64_t quiet_until = 0;
    for (cycle_ = 0;; ++cycle_) {
      step();
      if (errors_ >= 10) break;
      bool complete = received_ >= scenario_.expected.size() && cycle_ >= last_write_;
      if (scenario_.floor_check) {
        bool drained = true;
        for (const auto &fifo : fifos_) drained &= fifo.empty();
        if (!drained) drained_at_ = 0;
        else if (drained_at_ == 0) drained_at_ = cycle_;
        if (drained_at_ && cycle_ >= drained_at_ + END_QUIET_CYCLES && cycle_ >= last_transfer_ + END_QUIET_CYCLES)
          break;
      } else {
        if (complete && quiet_until == 0) quiet_until = cycle_ + END_QUIET_CYCLES;
        if (quiet_until && cycle_ >= quiet_until) break;
      }
      if (cycle_ >= scenario_.max_cycles) {
        fail("time-out at cycle %" PRIu64 " with %zu of %zu items received", cycle_, received_,
             scenario_.expected.size());
        break;
      }
      if (cycle_ % 50000 == 0 && cycle_)
        std::printf("merge: %s cycle %" PRIu64 ", %zu items\n", scenario_.name.c_str(), cycle_, received_);
    }
    finish();
#if VM_COVERAGE
    context_->coveragep()->write(("coverage_" + scenario_.name + "_" + std::to_string(scenario_.seed) + ".dat").c_str());
#endif
    return errors_ == 0;
  }

 private:
  template <typename... Args>
  void fail(const char *format, Args... args) {
    ++errors_;
    if (errors_ > 10) return;
    std::printf("merge: %s error: ", scenario_.name.c_str());
    std::printf(format, args...);
    std::printf("\n");
  }

  void clock() {
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
  }

  void reset() {
    top_->clk = 0;
    top_->reset = 1;
    top_->out_ready = 0;
    top_->fifo_empty = 0xFFFFFFFF;
    top_->epoch_next_valid = 0;
    top_->time_base = scenario_.time_base & TIME_MASK;
    top_->eval();
    for (int index = 0; index < 8; ++index) {
      clock();
      if (top_->out_valid || top_->fifo_read) fail("out_valid or fifo_read high during reset");
    }
    top_->reset = 0;
    top_->eval();
  }

  void drive_inputs() {
    top_->time_base = scenario_.time_at(cycle_) & TIME_MASK;

    // drive the newest epoch that has arrived
    const EpochEvent *event = nullptr;
    for (const auto &candidate : scenario_.epochs)
      if (candidate.cycle <= cycle_) event = &candidate;
    top_->epoch_next_valid = event != nullptr;
    top_->epoch_next_number = event ? event->number : 0;
    top_->epoch_next_start = event ? event->start : 0;

    // drive the FIFO heads, with junk behind an empty flag
    uint32_t empty = 0;
    for (int link = 0; link < LINKS; ++link) {
      bool visible = !fifos_[link].empty() && fifos_[link].front().cycle <= cycle_;
      if (!visible) empty |= 1u << link;
      set_entry(top_->fifo_data, link, visible ? fifos_[link].front().entry : (random_() & 0xFFFFFFFFFull));
    }
    top_->fifo_empty = empty;

    bool stalled = false;
    for (const auto &stall : scenario_.stalls) stalled |= cycle_ >= stall.first && cycle_ <= stall.second;
    bool ready = !stalled && std::uniform_real_distribution<double>(0, 1)(random_) < scenario_.ready_probability;
    top_->out_ready = ready;
  }

  void step() {
    drive_inputs();

    // reset the domain in mid-traffic, which also empties the link FIFOs
    bool in_reset = scenario_.reset_cycle && cycle_ >= scenario_.reset_cycle &&
                    cycle_ < scenario_.reset_cycle + scenario_.reset_cycles;
    top_->reset = in_reset;
    if (in_reset) {
      if (cycle_ == scenario_.reset_cycle) {
        std::printf("merge: %s: reset at cycle %" PRIu64 " after %zu items\n", scenario_.name.c_str(), cycle_,
                    before_count_);
        for (auto &fifo : fifos_)
          while (!fifo.empty() && fifo.front().cycle < cycle_ + scenario_.reset_cycles) fifo.pop_front();
        held_ = false;
      }
      top_->eval();
      if (top_->out_valid || top_->fifo_read) fail("out_valid or fifo_read high during reset at cycle %" PRIu64, cycle_);
      clock();
      return;
    }
    top_->eval();

    // check that out_valid does not follow out_ready
    bool ready = top_->out_ready;
    bool valid = top_->out_valid;
    top_->out_ready = !ready;
    top_->eval();
    if (bool(top_->out_valid) != valid) fail("out_valid depends on out_ready at cycle %" PRIu64, cycle_);
    top_->out_ready = ready;
    top_->eval();

    consume_reads();
    check_output(ready);
    clock();
  }

  void consume_reads() {
    uint32_t read = top_->fifo_read;
    for (int link = 0; link < LINKS; ++link) {
      if (!((read >> link) & 1)) continue;
      if ((top_->fifo_empty >> link) & 1) {
        fail("fifo_read[%d] while empty at cycle %" PRIu64, link, cycle_);
        continue;
      }
      uint64_t entry = fifos_[link].front().entry;
      fifos_[link].pop_front();
      if (scenario_.floor_check && (entry >> 35)) {
        reads_[link].push_back({cycle_, (entry >> 24) & 0x7FF});
        ++hits_read_;
      }
      if (link == scenario_.leave_link && (entry >> 33) == 0 && ((entry >> 30) & 7) == CONTROL_DOWN) {
        leave_read_ = cycle_;
        leave_seen_ = true;
        waiting_at_leave_ = !top_->out_valid;
      }
    }
  }

  void check_output(bool ready) {
    bool valid = top_->out_valid;
    Item offered{bool(top_->out_boundary), top_->out_record, unsigned(top_->out_epoch), true};

    // check that offered items hold
    if (held_ && (!valid || offered.boundary != held_item_.boundary || offered.record != held_item_.record ||
                  offered.epoch != held_item_.epoch))
      fail("offered item changed before it was taken at cycle %" PRIu64, cycle_);
    held_ = valid && !ready;
    held_item_ = offered;

    if (valid && leave_seen_ && !leave_measured_) {
      leave_measured_ = true;
      leave_latency_ = cycle_ - leave_read_;
    }
    if (!valid || !ready) return;
    if (offered.boundary && offered.record != 0) fail("boundary item with a non-zero record");
    transfers_.push_back(cycle_);
    last_transfer_ = cycle_;
    if (scenario_.floor_check && !offered.boundary) {
      check_floor(offered.record);
      return;
    }

    // match items before a reset against the sorted stream of that time
    if (scenario_.reset_cycle && cycle_ < scenario_.reset_cycle) {
      const auto &prefix = scenario_.before_reset;
      if (before_count_ >= prefix.size() || prefix[before_count_].record != offered.record ||
          prefix[before_count_].boundary != offered.boundary)
        fail("item %zu before the reset at cycle %" PRIu64 " is out of order: %016" PRIx64, before_count_, cycle_,
             offered.record);
      ++before_count_;
      return;
    }

    if (received_ >= scenario_.expected.size()) {
      fail("unexpected %s %016" PRIx64 " epoch %u at cycle %" PRIu64, offered.boundary ? "boundary" : "record",
           offered.record, offered.epoch, cycle_);
      ++received_;
      return;
    }
    const Item &expected = scenario_.expected[received_];
    bool match = offered.boundary == expected.boundary && offered.record == expected.record &&
                 (!expected.epoch_known || offered.epoch == expected.epoch);
    if (!match)
      fail("item %zu at cycle %" PRIu64 ": got %s %016" PRIx64 " epoch %u, expected %s %016" PRIx64 " epoch %u",
           received_, cycle_, offered.boundary ? "boundary" : "record", offered.record, offered.epoch,
           expected.boundary ? "boundary" : "record", expected.record, expected.epoch);
    ++received_;
  }

  // find the read cycle of a sent record and compare it with the floor of that cycle
  void check_floor(uint64_t record) {
    if (sent_ && key_less(record_key(record), record_key(last_sent_)))
      fail("record %016" PRIx64 " after %016" PRIx64 " is out of order", record, last_sent_);
    last_sent_ = record;
    ++sent_;
    ++received_;

    auto &reads = reads_[(record >> 11) & 31];
    while (!reads.empty() && reads.front().second != (record & 0x7FF)) reads.pop_front();
    if (reads.empty()) {
      fail("record %016" PRIx64 " was never read", record);
      return;
    }
    uint64_t read_cycle = reads.front().first;
    reads.pop_front();
    uint64_t floor = scenario_.time_at(read_cycle) - scenario_.epochs.front().start - FLOOR_LAG;
    uint64_t below = (floor - (record >> 16)) & TIME_MASK;
    if (below >> 47 || below <= scenario_.floor_margin) return;
    ++below_floor_;
    if (below > worst_below_) worst_below_ = below;
  }

  void finish() {
    uint64_t late = top_->late_count;
    if (scenario_.floor_check) {
      std::printf("merge: %s: %zu hits read, %zu records sent, late_count %" PRIu64
                  ", %zu sent more than %" PRIu64 " units below the floor of their read, worst %" PRIu64 "\n",
                  scenario_.name.c_str(), hits_read_, sent_, late, below_floor_, scenario_.floor_margin,
                  worst_below_);
      if (sent_ + late != hits_read_)
        fail("%zu sent and %" PRIu64 " counted late of %zu hits read", sent_, late, hits_read_);
      if (below_floor_)
        fail("%zu records entered below the floor and were sent, up to %" PRIu64 " units below it",
             below_floor_, worst_below_);
    }
    if (scenario_.late_given && late != scenario_.late)
      fail("late_count %" PRIu64 ", expected %" PRIu64, late, scenario_.late);

    // compare unread entries and leaf states
    if (scenario_.remaining_known) {
      for (int link = 0; link < LINKS; ++link)
        if (fifos_[link].size() != scenario_.remaining[link])
          fail("link %d has %zu entries unread, expected %zu", link, fifos_[link].size(), scenario_.remaining[link]);
    }
    if (scenario_.state_known) {
      if (top_->link_present != scenario_.present)
        fail("link_present %08x, expected %08x", unsigned(top_->link_present), scenario_.present);
      if (top_->link_done != scenario_.done)
        fail("link_done %08x, expected %08x", unsigned(top_->link_done), scenario_.done);
    }

    // check one record per cycle
    if (scenario_.throughput_check) {
      size_t window = scenario_.throughput_window;
      size_t gaps = 0;
      for (size_t index = window; index + window + 1 < transfers_.size(); ++index)
        if (transfers_[index + 1] - transfers_[index] != 1) ++gaps;
      double rate = transfers_.size() > 1
                        ? double(transfers_.size() - 1) / double(transfers_.back() - transfers_.front())
                        : 0.0;
      std::printf("merge: %s: %zu records in %" PRIu64 " cycles, %.3f records per cycle, %zu gaps\n",
                  scenario_.name.c_str(), transfers_.size(),
                  transfers_.empty() ? 0 : transfers_.back() - transfers_.front() + 1, rate, gaps);
      if (transfers_.size() < 2 * window + 2) fail("too few records for the throughput window");
      if (gaps) fail("%zu cycles without a record at the root in steady state", gaps);
    }

    // measure the leave time
    if (scenario_.leave_check) {
      if (!leave_seen_)
        fail("link %d's link-down entry was never read", scenario_.leave_link);
      else if (!waiting_at_leave_)
        fail("the tree was not waiting on link %d when it left", scenario_.leave_link);
      else if (!leave_measured_)
        fail("no item after link %d left", scenario_.leave_link);
      else {
        std::printf("merge: %s: output %" PRIu64 " cycles after the link-down entry was read\n",
                    scenario_.name.c_str(), leave_latency_);
        if (leave_latency_ > scenario_.leave_limit)
          fail("leave time %" PRIu64 " cycles, limit %" PRIu64, leave_latency_, scenario_.leave_limit);
      }
    }
    std::printf("merge: %s: %zu items, late_count %" PRIu64 ", %" PRIu64 " cycles\n", scenario_.name.c_str(),
                received_, late, cycle_);
  }

  const Scenario &scenario_;
  std::mt19937_64 random_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vmerge_tree> top_;
  std::deque<Queued> fifos_[LINKS];
  uint64_t last_write_ = 0;
  uint64_t cycle_ = 0;
  size_t received_ = 0;
  size_t before_count_ = 0;
  int errors_ = 0;
  bool held_ = false;
  Item held_item_{};
  std::vector<uint64_t> transfers_;
  bool leave_seen_ = false;
  bool leave_measured_ = false;
  bool waiting_at_leave_ = false;
  uint64_t leave_read_ = 0;
  uint64_t leave_latency_ = 0;
  uint64_t last_transfer_ = 0;
  uint64_t drained_at_ = 0;
  std::deque<std::pair<uint64_t, uint64_t>> reads_[LINKS];
  size_t hits_read_ = 0;
  size_t sent_ = 0;
  uint64_t last_sent_ = 0;
  size_t below_floor_ = 0;
  uint64_t worst_below_ = 0;
};

// spoil the expectations so that a working bench must fail
void plant(Scenario &scenario, const std::string &kind) {
  if (kind == "late") {
    scenario.late_given = true;
    scenario.late += 1;
    return;
  }
  if (kind == "swap") {
    for (size_t index = 0; index + 1 < scenario.expected.size(); ++index) {
      Item &a = scenario.expected[index];
      Item &b = scenario.expected[index + 1];
      if (!a.boundary && !b.boundary && a.record != b.record) {
        std::swap(a, b);
        return;
      }
    }
  }
  throw ScenarioError("cannot plant '" + kind + "'");
}

int usage() {
  std::printf("usage: merge_bench --test NAME [--seed N] [--plant swap|late] | --case FILE | --list\n");
  return 2;
}

}  // namespace

int main(int argc, char **argv) {
  std::string test, case_file, planted;
  uint32_t seed = 1;
  for (int index = 1; index < argc; ++index) {
    std::string argument = argv[index];
    if (argument == "--list") {
      for (const auto &name : generated_tests()) std::printf("%s\n", name.c_str());
      return 0;
    }
    if (index + 1 >= argc) return usage();
    if (argument == "--test")
      test = argv[++index];
    else if (argument == "--case")
      case_file = argv[++index];
    else if (argument == "--seed")
      seed = std::strtoul(argv[++index], nullptr, 0);
    else if (argument == "--plant")
      planted = argv[++index];
    else
      return usage();
  }
  if (test.empty() == case_file.empty()) return usage();

  Scenario scenario;
  try {
    scenario = case_file.empty() ? generate(test, seed) : read_case_file(case_file);
    if (!planted.empty()) plant(scenario, planted);
  } catch (const ScenarioError &error) {
    std::printf("FAIL %s: %s\n", test.empty() ? case_file.c_str() : test.c_str(), error.what());
    return 1;
  }

  Bench bench(scenario);
  bool passed = bench.run();
  std::printf("%s %s seed %u\n", passed ? "PASS" : "FAIL", scenario.name.c_str(), scenario.seed);
  return passed ? 0 : 1;
}
