// Receiver side testbench

#include "Vreceiver_side.h"
#include "Vreceiver_side___024root.h"
#include "training.hpp"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <deque>
#include <vector>

using namespace abiuret;

namespace {

constexpr int LINKS_PER_SIDE = 16;
constexpr uint32_t DATA_FLAG = 0x80000000u;
constexpr int OP_TRAIN_ON_CODE = 2;
constexpr int OP_TRAIN_OFF_CODE = 3;
constexpr size_t EYE_READ_LATENCY = 3;   // bridge-port read cycles of eye_memory

#ifndef TB_DWELL
#define TB_DWELL 64
#endif
#ifndef TB_RETRY_TICKS
#define TB_RETRY_TICKS 2
#endif
#ifndef TB_TICK_BITS
#define TB_TICK_BITS 14
#endif

enum class Kind { Normal, StuckLow, StuckHigh, NoTraining };

struct Link {
    int index = 0;
    Kind kind = Kind::Normal;
    LinkParams params;
    std::unique_ptr<Sampler> sampler;
    bool training = false;       // chip sends the training word
    uint64_t data_word = 0;      // next data word number
    std::mt19937_64 noise{1};

    // DELAYF
    int tap = 0;
    bool move_before = false;
    std::vector<std::pair<uint64_t, int>> tap_queue;  // cycle at which the tap takes effect

    // command unit
    bool done = false;
    int done_delay = -1;
    int drop_delay = -1;
    int opcode = 0;

    // one training as the RTL ran it
    uint64_t sweep_cycle = 0;
    uint64_t align_cycle = 0;
    Counts model_counts{};
    bool counts_ready = false;
    std::optional<int> report;
    bool in_full = false;
    int trainings = 0;
    int failures = 0;
    int aligned = 0;

    // words after link_ready
    bool ready_before = false;
    bool seen_data = false;
    uint32_t expected_data = 0;
    uint64_t words_checked = 0;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vreceiver_side> top;
    std::vector<Link> links;
    uint64_t cycle = 0;
    int delay_latency = 2;
    int failures = 0;
    int checks = 0;
    int calibrations = 0;
    int period_before = NOMINAL_PERIOD;
    bool busy_before = true;
    int rules[4] = {0, 0, 0, 0};
    double tap_ps = 25.0;
    std::mt19937_64 random{7};

    // eye-memory readback of one link at a time
    std::vector<int> eye_queue;
    int eye_link = -1;
    int eye_tap = -1;
    std::deque<std::pair<int, int>> eye_in_flight =
        std::deque<std::pair<int, int>>(EYE_READ_LATENCY, std::make_pair(-1, -1));

    // register port
    bool reg_busy = false;
    uint32_t reg_result = 0;
    bool reg_error = false;
    bool reg_finished = false;

    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        va_list args;
        va_start(args, format);
        std::printf("receiver-tb: FAIL cycle %llu: ", (unsigned long long)cycle);
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
        ++failures;
    }

    void check(bool ok, const char* what, int link)
    {
        ++checks;
        if (!ok)
            fail("link %d: %s", link, what);
    }
};

uint8_t link_bits(Bench& bench, Link& link)
{
    switch (link.kind) {
    case Kind::StuckLow: return 0x0;
    case Kind::StuckHigh: return 0xF;
    default: break;
    }

    // push the chip's words as the sampler needs them
    Sampler& sampler = *link.sampler;
    while (sampler.words_pushed() < sampler.words_needed(bench.cycle) + 1) {
        uint32_t word;
        if (link.kind == Kind::NoTraining)
            word = uint32_t(link.noise()) | DATA_FLAG;
        else if (link.training)
            word = WORD_TRAIN;
        else
            word = DATA_FLAG | uint32_t(link.data_word++ & 0x7FFFFFFF);
        sampler.push_word(word);
    }
    return sampler.sample(bench.cycle, link.tap);
}

uint32_t word_of(Vreceiver_side& top, int link) { return top.word[link]; }

// a field of a wide port
template <typename Wide>
int field(const Wide& wide, int lsb, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; ++bit)
        value |= uint64_t((wide[(lsb + bit) / 32] >> ((lsb + bit) % 32)) & 1) << bit;
    return int(value);
}

void start_eye_read(Bench& bench, int link) { bench.eye_queue.push_back(link); }

// compare the RTL's eye counts with the model's as they are read back
void eye_readback(Bench& bench)
{
    Vreceiver_side& top = *bench.top;

    // the data of the address set EYE_READ_LATENCY cycles earlier
    auto [index, tap] = bench.eye_in_flight.front();
    bench.eye_in_flight.pop_front();
    if (index >= 0) {
        Link& link = bench.links[index];
        uint8_t rtl = top.eye_read_data;
        uint8_t model = (link.kind == Kind::Normal || link.kind == Kind::NoTraining) ? link.model_counts[tap] : 0;
        if (rtl != model)
            bench.fail("link %d: eye count at tap %d is %d, model %d", link.index, tap, rtl, model);
        ++bench.checks;
    }

    // start the next link
    if (bench.eye_link < 0 && !bench.eye_queue.empty()) {
        bench.eye_link = bench.eye_queue.front();
        bench.eye_queue.erase(bench.eye_queue.begin());
        bench.eye_tap = 0;
    }

    // set the next address
    if (bench.eye_link >= 0) {
        top.eye_read_address = uint16_t((bench.eye_link << 7) | bench.eye_tap);
        bench.eye_in_flight.emplace_back(bench.eye_link, bench.eye_tap);
        if (++bench.eye_tap == TAPS)
            bench.eye_link = -1;
    } else {
        bench.eye_in_flight.emplace_back(-1, -1);
    }
}

int rtl_period(Bench& bench) { return bench.top->rootp->receiver_side__DOT__period; }
int rtl_phase(Bench& bench) { return bench.top->rootp->receiver_side__DOT__phase; }

void observe(Bench& bench)
{
    Vreceiver_side& top = *bench.top;
    for (Link& link : bench.links) {
        int i = link.index;
        uint32_t bit = 1u << i;

        // DELAYF, controls of this cycle reach the samples delay_latency cycles later
        bool load_n = top.delay_load_n & bit;
        bool move = top.delay_move & bit;
        bool direction = top.delay_direction & bit;
        if (!load_n) {
            link.tap_queue.push_back({bench.cycle + bench.delay_latency, -1});
        } else if (move && !link.move_before) {
            link.tap_queue.push_back({bench.cycle + bench.delay_latency, direction ? -2 : -3});
        }
        link.move_before = move;
        while (!link.tap_queue.empty() && link.tap_queue.front().first <= bench.cycle) {
            int action = link.tap_queue.front().second;
            if (action == -1) link.tap = 0;
            if (action == -2) link.tap = std::max(0, link.tap - 1);
            if (action == -3) link.tap = std::min(TAPS - 1, link.tap + 1);
            link.tap_queue.erase(link.tap_queue.begin());
        }

        // command unit: raise done some time after the request, drop it after
        bool request = top.command_request & bit;
        if (request && !link.done) {
            if (link.done_delay < 0) {
                link.done_delay = 40 + int(bench.random() % 300);
                link.opcode = int((top.command_opcode >> (3 * i)) & 7);
            }
            if (--link.done_delay == 0) {
                link.done = true;
                link.done_delay = -1;
                if (link.opcode == OP_TRAIN_ON_CODE) {
                    link.training = true;
                } else if (link.opcode == OP_TRAIN_OFF_CODE) {
                    link.training = false;
                } else {
                    bench.fail("link %d: unknown opcode %d", i, link.opcode);
                }
            }
        } else if (!request && link.done) {
            if (link.drop_delay < 0)
                link.drop_delay = 5 + int(bench.random() % 20);
            if (--link.drop_delay == 0) {
                link.done = false;
                link.drop_delay = -1;
            }
        }

        // the sweep starts at the tap 0 load
        if (top.sweep_start & bit) {
            link.sweep_cycle = bench.cycle;
            link.counts_ready = false;
        }
        if (top.sweep_done & bit) {
            ++link.trainings;
            if (link.kind == Kind::Normal || link.kind == Kind::NoTraining) {
                link.model_counts = sweep(*link.sampler, link.sweep_cycle, SweepTiming{TAP_SETTLE, TB_DWELL});
            } else {
                link.model_counts.fill(0);
            }
            link.report = period_report(link.model_counts);
            link.counts_ready = true;
            start_eye_read(bench, i);
        }

        // the choice uses the counts and the period in force
        if (top.choice_done & bit) {
            Choice choice = choose_tap(link.model_counts, rtl_period(bench));
            int rule = (top.chosen_rule >> (2 * i)) & 3;
            int tap = field(top.chosen_tap, 7 * i, 7);
            bench.check(link.counts_ready, "choice without a finished sweep", i);
            bench.check(rule == int(choice.rule), "rule differs from the model", i);
            if (choice.rule != Rule::Dead)
                bench.check(tap == choice.tap, "tap differs from the model", i);
            if (rule != int(choice.rule) || (choice.rule != Rule::Dead && tap != choice.tap)) {
                std::printf("receiver-tb: link %d rtl rule %d tap %d, model rule %s tap %d, period %d\n", i,
                            rule, tap, rule_name(choice.rule), choice.tap, rtl_period(bench));
            }
            ++bench.rules[rule];
            if (choice.rule == Rule::Dead)
                ++link.failures;
        }
        if (top.align_start & bit) {
            link.align_cycle = bench.cycle;
            int tap = field(top.chosen_tap, 7 * i, 7);
            bench.check(link.tap == tap, "delay line is not at the chosen tap at the alignment", i);
        }
        if (top.align_done & bit) {
            int tap = field(top.chosen_tap, 7 * i, 7);
            bool ok = top.align_ok & bit;
            int slip = field(top.chosen_slip, 5 * i, 5);
            bool model_ok = false;
            int model_slip = 0;
            if (link.kind == Kind::Normal || link.kind == Kind::NoTraining) {
                Alignment model = align(*link.sampler, tap, link.align_cycle);
                model_ok = model.aligned;
                model_slip = model.slip;
                bench.check(model.end_cycle + 3 == bench.cycle, "alignment ends at another cycle than the model's", i);
                link.align_cycle = model.end_cycle;
            }
            bench.check(ok == model_ok, "alignment result differs from the model", i);
            bench.check(slip == model_slip, "slip differs from the model", i);
            if (ok) {
                ++link.aligned;
                if (link.kind == Kind::Normal) {
                    int expected = expected_slip(*link.sampler, tap, link.align_cycle);
                    bench.check(slip == expected, "slip differs from the sampling geometry", i);
                }
            } else {
                ++link.failures;
            }
        }

        // words: training words, then the chip's data words in order
        bool ready = top.link_ready & bit;
        if (ready && !link.ready_before) {
            link.seen_data = false;
            bench.check(link.kind == Kind::Normal, "a bad link came up", i);
        }
        link.ready_before = ready;
        if (top.word_valid & bit) {
            bench.check(ready, "word without link_ready", i);
            uint32_t word = word_of(top, i);
            if (!link.seen_data) {
                if (word != WORD_TRAIN) {
                    bench.check((word & DATA_FLAG) != 0, "first word after training is not data", i);
                    link.seen_data = true;
                    link.expected_data = word + 1;
                }
            } else {
                if (word != link.expected_data)
                    bench.fail("link %d: word %08x, expected %08x", i, word, link.expected_data);
                ++bench.checks;
                link.expected_data = word + 1;
                ++link.words_checked;
            }
        }
    }

    // a side calibration ends when the busy flag falls
    bool busy = bench.top->rootp->receiver_side__DOT__calibration_busy;
    if (bench.busy_before && !busy) {
        std::vector<std::optional<int>> reports;
        for (Link& link : bench.links)
            reports.push_back(link.report);
        int expected = calibrate(bench.period_before, reports);
        ++bench.calibrations;
        bench.check(rtl_period(bench) == expected, "calibrated period differs from the model", -1);
        std::printf("receiver-tb: calibration %d: period %d taps, model %d\n", bench.calibrations,
                    rtl_period(bench), expected);
    }
    if (!bench.busy_before && busy)
        bench.period_before = rtl_period(bench);
    bench.busy_before = busy;
}

void step(Bench& bench)
{
    Vreceiver_side& top = *bench.top;
    if (rtl_phase(bench) != int(bench.cycle % 16))
        bench.fail("phase %d does not follow the cycle count", rtl_phase(bench));

    observe(bench);
    eye_readback(bench);

    // samples and handshakes of this cycle
    uint64_t samples = 0;
    uint32_t done = 0;
    for (Link& link : bench.links) {
        samples |= uint64_t(link_bits(bench, link) & 0xF) << (4 * link.index);
        if (link.done)
            done |= 1u << link.index;
    }
    top.link_sample = samples;
    top.command_done = done;

    // register result
    bench.reg_finished = false;
    if (bench.reg_busy && top.reg_done) {
        bench.reg_busy = false;
        bench.reg_finished = true;
        bench.reg_result = top.reg_read_data;
        bench.reg_error = top.reg_address_error;
    }

    top.clk = 0;
    top.eye_clk = 0;
    top.eval();
    top.clk = 1;
    top.eye_clk = 1;
    top.eval();
    ++bench.cycle;

    top.reg_request = 0;
    top.retrain_request = 0;
    top.full_retrain_request = 0;
}

void run(Bench& bench, uint64_t cycles)
{
    for (uint64_t i = 0; i < cycles && !Verilated::gotFinish(); ++i)
        step(bench);
}

// one register access, waiting at most 16 cycles for done
uint32_t access(Bench& bench, bool write, int address, uint32_t data, bool* error = nullptr)
{
    Vreceiver_side& top = *bench.top;
    top.reg_request = 1;
    top.reg_write = write;
    top.reg_address = uint16_t(address);
    top.reg_write_data = data;
    bench.reg_busy = true;
    for (int i = 0; i <= 17; ++i) {
        step(bench);
        if (bench.reg_finished) {
            if (i > 16)
                bench.fail("register %03x answered after %d cycles", address, i);
            if (error)
                *error = bench.reg_error;
            else if (bench.reg_error)
                bench.fail("register %03x answered with an address error", address);
            return bench.reg_result;
        }
    }
    bench.fail("register %03x gave no answer", address);
    bench.reg_busy = false;
    return 0;
}

bool all_settled(Bench& bench)
{
    for (int i = 0; i < LINKS_PER_SIDE; ++i) {
        uint32_t state = access(bench, false, 0x010 + i, 0) & 7;
        if (state != 4 && state != 5)
            return false;
    }
    return true;
}

void wait_settled(Bench& bench, const char* what, uint64_t limit)
{
    uint64_t start = bench.cycle;
    while (!all_settled(bench)) {
        run(bench, 1000);
        if (bench.cycle - start > limit) {
            bench.fail("%s: links still training after %llu cycles", what, (unsigned long long)limit);
            return;
        }
    }
    std::printf("receiver-tb: %s: settled after %llu cycles\n", what, (unsigned long long)(bench.cycle - start));
}

void print_states(Bench& bench)
{
    std::printf("receiver-tb: states:");
    for (int i = 0; i < LINKS_PER_SIDE; ++i) {
        uint32_t status = access(bench, false, 0x010 + i, 0);
        std::printf(" %d/%u/%u", i, status & 7, (status >> 8) & 0x7F);
    }
    std::printf("\n");
}

}  // namespace

int main(int argc, char** argv)
{
    Bench bench;
    uint64_t seed = 1;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--seed") && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 10);
        else if (!std::strcmp(argv[i], "--latency") && i + 1 < argc)
            bench.delay_latency = std::atoi(argv[++i]);
        else if (!std::strcmp(argv[i], "--tap-ps") && i + 1 < argc)
            bench.tap_ps = std::atof(argv[++i]);
        else {
            std::printf("usage: receiver_tb [--seed N] [--latency CYCLES] [--tap-ps PS]\n");
            return 2;
        }
    }
    std::printf("receiver-tb: seed %llu, dwell %d, delay latency %d cycles, tap %.1f ps\n",
                (unsigned long long)seed, TB_DWELL, bench.delay_latency, bench.tap_ps);

    bench.context = std::make_unique<VerilatedContext>();
    bench.top = std::make_unique<Vreceiver_side>(bench.context.get());
    bench.random.seed(seed);

    // links with their own phase, drift and jitter, and three bad ones
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    bench.links.resize(LINKS_PER_SIDE);
    for (int i = 0; i < LINKS_PER_SIDE; ++i) {
        Link& link = bench.links[i];
        link.index = i;
        link.params.phase_ps = unit(bench.random) * 32 * BIT_PS;
        link.params.drift_ps_per_ms = (2 * unit(bench.random) - 1) * 5.0;
        link.params.jitter_rms_ps = 30.0;
        link.params.aperture_ps = 50.0;
        link.params.tap_ps = bench.tap_ps;
        link.params.seed = bench.random();
        link.noise.seed(bench.random());
        link.sampler = std::make_unique<Sampler>(link.params);
    }
    bench.links[3].kind = Kind::StuckLow;
    bench.links[7].kind = Kind::StuckHigh;
    bench.links[11].kind = Kind::NoTraining;

    // reset
    Vreceiver_side& top = *bench.top;
    top.rst = 1;
    top.phase_reset = 1;
    for (int i = 0; i < 4; ++i) {
        top.clk = 0;
        top.eye_clk = 0;
        top.eval();
        top.clk = 1;
        top.eye_clk = 1;
        top.eval();
    }
    top.rst = 0;
    top.phase_reset = 0;
    top.clk = 0;
    top.eval();

    // first word clock edge after the controlled start, which begins cycle 0
    top.clk = 1;
    top.eye_clk = 1;
    top.eval();
    top.clk = 0;
    top.eye_clk = 0;
    top.eval();

    uint64_t full_limit = 128ull * (TAP_SETTLE + TB_DWELL) + 20000;

    // power-up training of the whole side
    std::printf("receiver-tb: power-up training\n");
    wait_settled(bench, "power-up", full_limit);
    print_states(bench);
    run(bench, 2000);

    // decoder takes link 5 down
    std::printf("receiver-tb: retrain request from the decoder on link 5\n");
    uint64_t words_before = bench.links[0].words_checked;
    top.retrain_request = 1u << 5;
    step(bench);
    run(bench, 2000);
    wait_settled(bench, "decoder retrain", full_limit);
    bench.check(bench.links[0].words_checked > words_before, "link 0 stopped while link 5 retrained", 0);

    // retrain links 2 and 9 from the register
    std::printf("receiver-tb: retrain command for links 2 and 9\n");
    access(bench, true, 0x002, (1u << 2) | (1u << 9));
    run(bench, 2000);
    wait_settled(bench, "link retrain", full_limit);

    // counters clear on read
    std::printf("receiver-tb: counters\n");
    for (int i = 0; i < LINKS_PER_SIDE; ++i) {
        uint32_t trainings = access(bench, false, 0x020 + i, 0);
        uint32_t failures = access(bench, false, 0x030 + i, 0);
        bench.check(trainings == uint32_t(bench.links[i].trainings), "training count", i);
        bench.check(failures == uint32_t(bench.links[i].failures), "failure count", i);
        if (trainings != uint32_t(bench.links[i].trainings) || failures != uint32_t(bench.links[i].failures))
            std::printf("receiver-tb: link %d counts %u/%u, expected %d/%d\n", i, trainings, failures,
                        bench.links[i].trainings, bench.links[i].failures);
        bench.check(access(bench, false, 0x020 + i, 0) == 0, "training count not cleared", i);
        bench.links[i].trainings = 0;
        bench.links[i].failures = 0;
    }

    // address errors and the period register
    bool error = false;
    access(bench, false, 0x040, 0, &error);
    bench.check(error, "no address error at 0x040", -1);
    access(bench, true, 0x010, 0, &error);
    bench.check(error, "no address error for a status write", -1);
    access(bench, true, 0x001, 97);
    bench.check(access(bench, false, 0x001, 0) == 97, "period write", -1);

    // full retrain from the register, with calibration
    std::printf("receiver-tb: full retrain\n");
    access(bench, true, 0x000, 1);
    run(bench, 100);
    bench.check((access(bench, false, 0x000, 0) & 1) == 1, "calibration not busy during a full retrain", -1);
    wait_settled(bench, "full retrain", full_limit);
    print_states(bench);

    // the dead links retry on their own
    std::printf("receiver-tb: dead link retry\n");
    uint64_t retry = uint64_t(TB_RETRY_TICKS + 1) << TB_TICK_BITS;
    run(bench, retry + full_limit);
    wait_settled(bench, "retry", full_limit);
    for (int link : {3, 7, 11})
        bench.check(bench.links[link].failures >= 2, "dead link did not retry", link);

    // reset the word domain alone in mid-traffic, then read at once
    std::printf("receiver-tb: word domain reset\n");
    run(bench, 3000);
    top.rst = 1;
    run(bench, 5);
    bench.check(top.link_ready == 0 && top.command_request == 0, "outputs active in reset", -1);
    top.rst = 0;
    for (Link& link : bench.links) {
        link.trainings = 0;
        link.failures = 0;
    }
    bench.check(access(bench, false, 0x020, 0) == 0, "training count survives the reset", 0);
    bench.check(access(bench, false, 0x001, 0) == uint32_t(NOMINAL_PERIOD), "period survives the reset", -1);
    wait_settled(bench, "after reset", full_limit);
    print_states(bench);

    // drain the eye readback
    run(bench, 4000);

    // summary
    uint64_t words = 0;
    int aligned = 0;
    for (Link& link : bench.links) {
        words += link.words_checked;
        aligned += link.aligned;
        if (link.kind == Kind::Normal)
            bench.check(link.ready_before, "good link not ready at the end", link.index);
    }
    std::printf("receiver-tb: rules: dead %d, full eye %d, truncated eye %d, longest run %d\n", bench.rules[0],
                bench.rules[1], bench.rules[2], bench.rules[3]);
    std::printf("receiver-tb: %llu cycles, %d calibrations, %d alignments, %llu words checked, %d checks\n",
                (unsigned long long)bench.cycle, bench.calibrations, aligned, (unsigned long long)words,
                bench.checks);
    if (bench.calibrations < 3)
        bench.fail("expected three calibrations, saw %d", bench.calibrations);
    std::printf("receiver-tb: %s, %d failures\n", bench.failures ? "FAIL" : "PASS", bench.failures);
    return bench.failures ? 1 : 0;
}
