// Top-level bench around the concentrator core

#include "bench.hpp"

#include "Vconcentrator_core.h"
#include "verilated.h"
#ifdef TB_PROBES
#include "Vconcentrator_core___024root.h"
#endif

#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdlib>

namespace tb {

void Clock::start(Time first_rise)
{
    origin = first_rise;
    count = 0;
    next = first_rise;
    next_exact = double(first_rise);
    running = true;
}

void Clock::advance()
{
    ++count;
    if (locked) {
        next_exact = double(origin) + double(count) * period;
    } else {
        double phase = 2.0 * M_PI * next_exact / (wander_period_ms * double(FS_PER_MS));
        next_exact += period * (1.0 + (ppm + wander_ppm * std::sin(phase)) * 1e-6);
    }
    next = Time(std::llround(next_exact));
}

namespace {

// SECDED (72,64) check bits as the specification places them
uint8_t ecc_check_bits(uint64_t data)
{
    int position_of[64];
    int position = 1, bit = 0;
    while (bit < 64) {
        if ((position & (position - 1)) != 0)
            position_of[bit++] = position;
        ++position;
    }
    uint8_t check = 0;
    for (int j = 0; j < 7; ++j) {
        int parity = 0;
        for (int i = 0; i < 64; ++i)
            if (position_of[i] >> j & 1)
                parity ^= int(data >> i & 1);
        check |= uint8_t(parity << j);
    }
    int overall = __builtin_parityll(data) ^ __builtin_parity(check & 0x7F);
    return uint8_t(check | overall << 7);
}

}  // namespace

Bench::Bench(const BenchSettings& settings)
    : settings_(settings), training_(settings.dwell), acquisition_lock_time_(settings.pll_lock_time)
{
    trace_frames_ = std::getenv("TB_TRACE_FRAMES") != nullptr;
    trace_blocks_ = std::getenv("TB_TRACE_BLOCKS") != nullptr;
    context_ = std::make_unique<VerilatedContext>();
    // Start every flip-flop at 0, as the device's global set/reset leaves the
    // registers that have no reset, so that the supervisor's resets rise at
    // its first oscillator edge and are asserted asynchronously everywhere
    context_->randReset(0);
    top_ = std::make_unique<Vconcentrator_core>(context_.get());
    Random random(settings.seed * 7919 + 3);

    // clocks
    clocks_[WORD_LEFT] = {"word_left", 10.0 * FS_PER_NS};
    clocks_[WORD_RIGHT] = {"word_right", 10.0 * FS_PER_NS};
    clocks_[MERGE] = {"merge", 40.0 * FS_PER_NS / 3.0};
    clocks_[COMMAND] = {"command", 20.0 * FS_PER_NS};
    clocks_[SRAM] = {"sram", 8.0 * FS_PER_NS, settings.bridge_ppm, settings.bridge_wander_ppm, 3.0, false};
    clocks_[BRIDGE] = {"bridge", 10.0 * FS_PER_NS, settings.bridge_ppm, settings.bridge_wander_ppm, 3.0, false};
    clocks_[OSCILLATOR] = {"oscillator", 1e15 / 38.75e6, settings.oscillator_ppm, settings.oscillator_wander_ppm,
                           2.0, false};
    clocks_[WORD_LEFT].port = &top_->clk_word_left;
    clocks_[WORD_RIGHT].port = &top_->clk_word_right;
    clocks_[MERGE].port = &top_->clk_merge;
    clocks_[COMMAND].port = &top_->clk_command;
    clocks_[SRAM].port = &top_->clk_sram;
    clocks_[BRIDGE].port = &top_->clk_bridge;
    clocks_[OSCILLATOR].port = &top_->clk_oscillator;
    side_phase_[0] = Time(random.range(0.0, 10.0) * FS_PER_NS);
    side_phase_[1] = Time(random.range(0.0, 10.0) * FS_PER_NS);
    merge_phase_ = Time(random.range(0.0, 13.0) * FS_PER_NS);

    // start every other clock after the oscillator has asserted the domain resets
    Time wake = FS_PER_US;
    clocks_[WORD_LEFT].start(wake + side_phase_[0] + 10 * FS_PER_NS);
    clocks_[WORD_RIGHT].start(wake + side_phase_[1] + 10 * FS_PER_NS);
    clocks_[MERGE].start(wake + merge_phase_ + 40 * FS_PER_NS);
    clocks_[COMMAND].start(wake + REFERENCE_PERIOD);
    Time bridge_phase = Time(random.range(0.0, 10.0) * FS_PER_NS);
    clocks_[BRIDGE].start(wake + bridge_phase + 10 * FS_PER_NS);
    clocks_[SRAM].start(wake + bridge_phase + 12 * FS_PER_NS);
    clocks_[OSCILLATOR].start(Time(random.range(1.0, 25.0) * FS_PER_NS));

    // chips and their lines
    int bit_slot = random.below(LINKS);
    for (int link = 0; link < LINKS; ++link) {
        Time phase;
        if (settings.spread_phases) {
            int slot = (link * 13 + bit_slot) % LINKS;
            phase = Time(double(slot) * 2500.0 / LINKS * FS_PER_PS) + Time(random.below(32)) * 2500 * FS_PER_PS;
        } else {
            phase = Time(random.range(0.0, 80.0) * FS_PER_NS);
        }
        chips_.push_back(std::make_unique<Chip>(link, settings.seed * 1000 + uint64_t(link), phase));
        abiuret::LinkParams params;
        params.jitter_rms_ps = settings.jitter_ps;
        params.drift_ps_per_ms = settings.drift_ps_per_ms * (random.uniform() < 0.5 ? -1.0 : 1.0) *
                                 random.range(0.5, 1.0);
        params.aperture_ps = settings.aperture_ps;
        params.tap_ps = settings.tap_ps;
        params.seed = settings.seed * 100 + uint64_t(link) + 17;
        lines_.push_back(std::make_unique<Line>(*chips_.back(), params));
        line_pointers_[link] = lines_.back().get();
        chips_.back()->on_hit = [this](const Emitted& emitted) {
            reference_.hit(emitted);

            // keep the words of the last 50 us for the latency check
            auto& words = in_flight_[size_t(emitted.link)];
            while (!words.empty() && words.front().second < emitted.sent - 50 * FS_PER_US)
                words.pop_front();
            words.emplace_back(emitted.word, emitted.sent);
        };

        // a link carries nothing before its first training
        reference_.allow_loss(link, 0, INT64_MAX, UNTRAINED_REASON);
    }
    for (int board = 0; board < BOARDS; ++board)
        decoders_.emplace_back(board);
    host_.on_block = [this](const Block& received) { block(received); };
    reference_.late_allowed = [this](const Emitted& hit) { return dropped_at_join(hit); };
    host_.set_corruption(settings.corruption);
    reference_.set_corruption(settings.corruption);
    sram_.on_record = [this](uint32_t address, uint64_t low, uint64_t high, Time at) {
        uint64_t record = (low & 0xFFFFFFFF) | (high & 0xFFFFFFFF) << 32;
        uint8_t check = uint8_t((low >> 32 & 0xF) | (high >> 32 & 0xF) << 4);
        if (check != ecc_check_bits(record))
            console.miss("SRAM: record at 0x%06x has check bits 0x%02x, expected 0x%02x", address, check,
                         ecc_check_bits(record));
        ++records_written_;
        last_record_written_ = at;
        if (keep_writes_)
            writes_.push_back({at, record});
    };

    // quiet inputs
    for (int i = 0; i < 4; ++i)
        top_->link_sample[i] = 0;
    top_->reference_toggle = 0;
    top_->pll_left_lock = 0;
    top_->pll_right_lock = 0;
    top_->pll_sram_lock = 0;
    top_->sram_data_in = 0;
    top_->bridge_data_in = 0;
    top_->bridge_txe_n = 1;
    top_->bridge_rxf_n = 1;
    top_->test_time_step_valid = 0;
    top_->test_time_step = 0;
    for (Clock& clock : clocks_)
        *clock.port = 0;
    top_->eval();
}

Bench::~Bench()
{
    top_->final();
}

void Bench::write_coverage(const std::string& path)
{
#if VM_COVERAGE
    context_->coveragep()->write(path.c_str());
#else
    (void)path;
#endif
}

void Bench::domain_reset(const std::string& domain)
{
    // a restart of the burst FIFO crossing leaves a mark in the record sequence
    if (domain == "MERGE" || domain == "SRAM")
        restarts_.push_back(now_);
}

// Judge the last sweep of every link that has not been trained since
void Bench::conclude_training()
{
    for (int link = 0; link < LINKS; ++link) {
        int side = link / LINKS_PER_SIDE;
        if (!trained_[link] && !side_stopped_[side])
            training_.evaluate(link, line_pointers_, side_cycle_[side], false);
    }
}

uint32_t Bench::status_led() const { return top_->status_led; }

void Bench::run(Time duration)
{
    Time end = now_ + duration;
    for (;;) {
        Time next = LLONG_MAX;
        for (const Clock& clock : clocks_)
            if (clock.running)
                next = std::min(next, clock.next);
        if (next > end)
            break;
        step();
    }
    now_ = end;
    console.set_time(now_);
}

bool Bench::run_until(const std::function<bool()>& done, Time timeout)
{
    Time end = now_ + timeout;
    while (now_ < end) {
        if (done())
            return true;
        run(std::min<Time>(200 * FS_PER_NS, end - now_));
    }
    return done();
}

void Bench::step()
{
    Time next = LLONG_MAX;
    for (const Clock& clock : clocks_)
        if (clock.running)
            next = std::min(next, clock.next);
    now_ = next;
    console.set_time(now_);

    std::array<bool, CLOCKS> rising{};
    for (int i = 0; i < CLOCKS; ++i) {
        rising[i] = clocks_[i].running && clocks_[i].next == now_;
        if (rising[i])
            *clocks_[i].port = 0;
    }
    top_->eval();

    // models see the outputs of the cycle that ends at this edge
    if (rising[MERGE])
        watch_merge_edge(true);
    if (rising[WORD_LEFT])
        word_edge(0);
    if (rising[WORD_RIGHT])
        word_edge(1);
    if (rising[COMMAND])
        command_edge();
    if (rising[SRAM])
        sram_edge();
    if (rising[BRIDGE])
        bridge_edge();
    if (reference_on_)
        top_->reference_toggle = uint8_t((now_ / REFERENCE_PERIOD) & 1);
    bool acquisition_locked = reference_on_ && now_ >= reference_since_ + acquisition_lock_time_;
    top_->pll_left_lock = acquisition_locked && !(now_ >= unlock_from_[0] && now_ < unlock_to_[0]);
    top_->pll_right_lock = acquisition_locked && !(now_ >= unlock_from_[1] && now_ < unlock_to_[1]);
    top_->pll_sram_lock = bridge_on_ && now_ >= bridge_since_ + settings_.pll_lock_time;

    for (int i = 0; i < CLOCKS; ++i)
        if (rising[i])
            *clocks_[i].port = 1;
    top_->eval();
    if (rising[MERGE])
        watch_merge_edge(false);
    if (rising[OSCILLATOR])
        watch_command_reset();

    // inputs for the cycle that starts here
    for (int side = 0; side < 2; ++side) {
        if (!samples_due_[side])
            continue;
        samples_due_[side] = false;
        for (int w = side * 2; w < side * 2 + 2; ++w)
            top_->link_sample[w] = pending_samples_[w];
    }
    if (sram_due_) {
        sram_due_ = false;
        top_->sram_data_in = sram_pending_data_;
    }
    if (bridge_due_) {
        bridge_due_ = false;
        top_->bridge_data_in = bridge_pending_.data_in;
        top_->bridge_txe_n = bridge_pending_.txe_n;
        top_->bridge_rxf_n = bridge_pending_.rxf_n;
    }

    for (int i = 0; i < CLOCKS; ++i)
        if (rising[i])
            clocks_[i].advance();

    // clocks that come back after their PLL locks
    if (reference_on_ && !clocks_[COMMAND].running && now_ >= reference_since_ + acquisition_lock_time_) {
        Time grid = (now_ / (2 * REFERENCE_PERIOD) + 1) * 2 * REFERENCE_PERIOD;
        clocks_[COMMAND].start(grid + REFERENCE_PERIOD);
        clocks_[MERGE].start(grid + merge_phase_);
        for (auto& chip : chips_)
            chip->set_powered(true);
        if (!eclk_stop_) {
            restart_word_clock(0, grid);
            restart_word_clock(1, grid);
        }
    }
    if (bridge_on_ && !clocks_[BRIDGE].running && now_ >= bridge_since_) {
        clocks_[BRIDGE].start(now_ + 10 * FS_PER_NS);
        clocks_[SRAM].start(now_ + 12 * FS_PER_NS);
    }

    if (watch_.active && !watch_.reset_seen)
        watch_reset();
}

bool Bench::step_until(const std::function<bool()>& done, Time timeout)
{
    Time end = now_ + timeout;
    while (now_ < end) {
        if (done())
            return true;
        step();
    }
    return done();
}

int Bench::access_held(int operation, uint16_t address, uint32_t data)
{
    return host_.access_held(operation, address, data, now_);
}

#ifdef TB_PROBES
bool Bench::probes() const { return true; }

bool Bench::bridge_in_reset() const { return top_->rootp->concentrator_core__DOT__rst_bridge_copy >> 1 & 1; }

namespace {

// the supervisor's reset of a domain, by the register hub's index
bool supervisor_reset(const Vconcentrator_core& top, int domain)
{
    const auto* root = top.rootp;
    switch (domain) {
    case 1: return root->concentrator_core__DOT__supervisor_command;
    case 2: return root->concentrator_core__DOT__supervisor_merge;
    case 3: return root->concentrator_core__DOT__supervisor_sram;
    case 4: return root->concentrator_core__DOT__supervisor_word_left;
    case 5: return root->concentrator_core__DOT__supervisor_word_right;
    case 6: return root->concentrator_core__DOT__supervisor_bridge;
    default: return false;
    }
}

}  // namespace

// The supervisor holds a register reset for exactly 64 oscillator cycles,
// and it releases the word domains on the fourth oscillator edge after the
// controlled start reports done (two synchronizer stages, the sequence state
// and the reset register). The hub sees the domain status through two bridge
// clock flip-flops. Either event therefore gives the bridge edge at which the
// hub first samples the domain out of reset. Hand the held word over the
// measured latency ahead of that edge.
void Bench::watch_reset()
{
    if (watch_.domain < 0 || watch_.domain > 5)
        return;
    int edges = 64;
    if (watch_.after_start) {
        bool done = top_->rootp->concentrator_core__DOT__start_done;
        bool rose = done && !watch_.last_start_done;
        watch_.last_start_done = done;
        if (!rose)
            return;
        edges = 4;
    } else if (!supervisor_reset(*top_, watch_.domain)) {
        return;
    }
    watch_.reset_seen = true;
    Clock oscillator = clocks_[OSCILLATOR];
    for (int cycle = 1; cycle < edges; ++cycle)
        oscillator.advance();
    Time release = oscillator.next;
    Clock bridge = clocks_[BRIDGE];
    uint64_t edge = bridge_edges_ + 1;
    while (bridge.next <= release) {
        bridge.advance();
        ++edge;
    }
    uint64_t first = edge + 2;
    watch_.release_edge = first - uint64_t(watch_.latency);
    console.note("reset watch: domain %d reset seen, release predicted at %.3f us, hub out of reset at bridge "
                 "edge %llu, held word handed over at edge %llu",
                 watch_.domain, to_us(release), (unsigned long long)first,
                 (unsigned long long)watch_.release_edge);
}

// Values that the hub and the bridge sample at this bridge edge
void Bench::watch_bridge_edge()
{
    const auto* root = top_->rootp;
    if (!watch_.released && watch_.release_edge != 0 && bridge_edges_ == watch_.release_edge) {
        host_.release_held();
        watch_.released = true;
    }
    if (watch_.domain == 6) {
        bool in_reset = root->concentrator_core__DOT__rst_bridge_copy >> 1 & 1;
        if (watch_.first_edge != 0 && bridge_edges_ == watch_.first_edge + 1)
            watch_.read_started = !top_->bridge_output_enable_n;
        if (watch_.last_in_reset && !in_reset && watch_.first_edge == 0) {
            watch_.first_edge = bridge_edges_;
            watch_.command_ready = !top_->bridge_rxf_n;
        }
        watch_.last_in_reset = in_reset;
        if (watch_.first_edge != 0 && root->concentrator_core__DOT__access_valid && watch_.access_edge == 0)
            watch_.access_edge = bridge_edges_;
        return;
    }
    if (watch_.domain >= 0) {
        bool in_reset = root->concentrator_core__DOT__register_hub__DOT__in_reset >> watch_.domain & 1;
        if (watch_.reset_seen && watch_.last_in_reset && !in_reset && watch_.first_edge == 0)
            watch_.first_edge = bridge_edges_;
        watch_.last_in_reset = in_reset;
        if (watch_.released && (root->concentrator_core__DOT__target_request >> watch_.domain & 1))
            ++watch_.requests;
    }
    if (watch_.released && root->concentrator_core__DOT__access_valid && watch_.access_edge == 0)
        watch_.access_edge = bridge_edges_;
}

// Count every record that the merge hands to the burst writer before the
// edge, and keep the writer's buffer fill after it, which a merge reset
// clears without an edge
void Bench::watch_merge_edge(bool before_edge)
{
    const auto* root = top_->rootp;
    if (!before_edge) {
        writer_held_ = root->concentrator_core__DOT__burst_writer__DOT__held;
        return;
    }
    if (root->concentrator_core__DOT__merge_valid && root->concentrator_core__DOT__merge_ready &&
        !root->concentrator_core__DOT__merge_boundary)
        ++records_handed_;
    bool in_reset = root->concentrator_core__DOT__burst_writer__DOT__local_reset;
    if (in_reset && !writer_in_reset_) {
        writer_buffer_at_reset_ = writer_held_;
        console.progress("burst writer: merge reset with %d items in the input buffer", writer_held_);
    }
    writer_in_reset_ = in_reset;
}

// Keep the finished blocks waiting in the output FIFO, which a bridge reset empties at once
void Bench::watch_output_fifo()
{
    const auto* root = top_->rootp;
    bool in_reset = root->concentrator_core__DOT__rst_bridge_copy & 1;
    if (in_reset && !output_in_reset_) {
        output_blocks_at_reset_ = output_blocks_;
        console.progress("output FIFO: bridge reset with %d finished blocks waiting", output_blocks_);
    }
    output_in_reset_ = in_reset;
    int finished = root->concentrator_core__DOT__output_fifo__DOT__block_count;
    int read = root->concentrator_core__DOT__output_fifo__DOT__blocks_read;
    output_blocks_ = in_reset ? 0 : (finished - read) & 0xFFF;
}

// Keep every block that the framer ends, from the words it writes into the
// output FIFO. A block that an SRAM domain reset cuts off never ends.
void Bench::watch_framer()
{
    const auto* root = top_->rootp;
    if (root->concentrator_core__DOT__rst_sram_copy != 0) {
        framing_.clear();
        return;
    }
    if (!root->concentrator_core__DOT__output_write_enable)
        return;
    framing_.push_back(root->concentrator_core__DOT__output_write_data);
    if (!root->concentrator_core__DOT__output_block_end)
        return;

    size_t length = framing_.size() >= 3 ? framing_[2] & 0xFFFF : 0;
    if (framing_.size() < 3 || framing_.size() != length + 3) {
        console.miss("framer: block of %zu words ends, its header gives %zu payload words", framing_.size(), length);
    } else {
        Framed framed;
        framed.type = int(framing_[0] >> 28);
        framed.epoch = int(framing_[0] >> 16 & 0xFFF);
        framed.loss = int(framing_[2] >> 16);
        framed.payload.assign(framing_.begin() + 3, framing_.end());
        if (trace_blocks_)
            console.note("framer: block ends, type %d, epoch %d, flags 0x%02x, loss count %d, %zu words", framed.type,
                         framed.epoch, framing_[0] & 0xFF, framed.loss, framing_.size());
        framed_.push_back(std::move(framed));
    }
    framing_.clear();
}

// The supervisor's command domain and start resets. Once either asserts,
// the first frame that starts after the command unit has entered its reset
// must be the startup SYNC.
void Bench::watch_command_reset()
{
    const auto* root = top_->rootp;
    bool level = root->concentrator_core__DOT__supervisor_command || root->concentrator_core__DOT__supervisor_start;
    if (level == command_reset_)
        return;
    command_reset_ = level;
    if (level) {
        startup_due_ = true;
        reset_edge_ = command_edges_;
    }
    if (on_command_reset)
        on_command_reset(level, now_);
}

// Every receiver's request for a training frame, as the command unit sees it
void Bench::watch_requests()
{
    const auto* root = top_->rootp;
    uint32_t requests = root->concentrator_core__DOT__command_request;
    const auto& opcodes = root->concentrator_core__DOT__command_opcode;
    for (int link = 0; link < LINKS; ++link) {
        int opcode = 0;
        for (int bit = 0; bit < 3; ++bit) {
            int index = link * 3 + bit;
            opcode |= int(opcodes[size_t(index / 32)] >> (index % 32) & 1) << bit;
        }
        int previous = request_opcode_[size_t(link)];
        request_opcode_[size_t(link)] = (requests >> link & 1) ? opcode : 0;
        if (!(requests >> link & 1))
            continue;
        decoders_[size_t(link / 8)].requested(link % 8, opcode, now_);
        if (previous != opcode && on_request)
            on_request(link, opcode, now_);
    }
}

// A hit word at a decoder's port is judged by the filter settings in the
// next cycle, which ends one word clock period after this edge
void Bench::watch_words(int side)
{
    const auto* root = top_->rootp;
    uint32_t valid = side ? root->concentrator_core__DOT__link_side__BRA__1__KET____DOT__word_valid
                          : root->concentrator_core__DOT__link_side__BRA__0__KET____DOT__word_valid;
    if (!valid)
        return;
    const auto& words = side ? root->concentrator_core__DOT__link_side__BRA__1__KET____DOT__word
                             : root->concentrator_core__DOT__link_side__BRA__0__KET____DOT__word;
    Time decision = now_ + Time(clocks_[side == 0 ? WORD_LEFT : WORD_RIGHT].period);
    for (int index = 0; index < LINKS_PER_SIDE; ++index) {
        if (!(valid >> index & 1) || !(words[size_t(index)] >> 31))
            continue;
        int link = side * LINKS_PER_SIDE + index;
        auto& queue = in_flight_[size_t(link)];
        auto found = std::find_if(queue.begin(), queue.end(),
                                  [&](const std::pair<uint32_t, Time>& item) { return item.first == words[size_t(index)]; });
        if (found == queue.end())
            continue;
        Time latency = decision - found->second;
        queue.erase(queue.begin(), found + 1);
        ++latency_.count;
        latency_.lowest = std::min(latency_.lowest, latency);
        if (latency > latency_.highest) {
            latency_.highest = latency;
            latency_.highest_link = link;
        }
        if (latency > FILTER_DELIVERY && latency_misses_++ < 8)
            console.miss("filter: hit word 0x%08x of link %d judged %.1f ns after it started on the line, the filter "
                         "checks assume at most %.1f ns",
                         words[size_t(index)], link, double(latency) / FS_PER_NS, double(FILTER_DELIVERY) / FS_PER_NS);
    }
}
#else
bool Bench::probes() const { return false; }
void Bench::watch_framer() {}
void Bench::watch_command_reset() {}
void Bench::watch_requests() {}
void Bench::watch_words(int) {}
bool Bench::bridge_in_reset() const { return false; }
void Bench::watch_reset() {}
void Bench::watch_bridge_edge() {}
void Bench::watch_merge_edge(bool) {}
void Bench::watch_output_fifo() {}
#endif

void Bench::restart_word_clock(int side, Time at)
{
    Time grid = (at / (10 * FS_PER_NS) + 1) * 10 * FS_PER_NS;
    Clock& clock = clocks_[side == 0 ? WORD_LEFT : WORD_RIGHT];
    clock.start(grid + 10 * FS_PER_NS + side_phase_[side]);
    side_cycle_[side] = 0;
    side_stopped_[side] = false;
}

void Bench::stop_word_clocks()
{
    for (int side = 0; side < 2; ++side) {
        Clock& clock = clocks_[side == 0 ? WORD_LEFT : WORD_RIGHT];
        clock.running = false;
        *clock.port = 0;
        side_stopped_[side] = true;
        stopped_at_[side] = now_;
    }
}

void Bench::word_edge(int side)
{
    watch_words(side);
    uint64_t cycle = side_cycle_[side]++;
    int first = side * LINKS_PER_SIDE;
    if (cycle == 0) {
        for (int link = first; link < first + LINKS_PER_SIDE; ++link) {
            lines_[link]->restart(now_);
            lines_[link]->clear_taps();
            training_.forget(link);
        }
    }

    uint32_t load_n = top_->delay_load_n;
    uint32_t move = top_->delay_move;
    uint32_t direction = top_->delay_direction;
    bool in_reset = top_->deserializer_reset;
    uint32_t words[2] = {0, 0};
    for (int link = first; link < first + LINKS_PER_SIDE; ++link) {
        Line& line = *lines_[link];
        line.delay_controls(load_n >> link & 1, move >> link & 1, direction >> link & 1, cycle);
        uint32_t sample = in_reset ? 0 : line.sample(cycle);
        int offset = link - first;
        words[offset / 8] |= sample << (4 * (offset % 8));
    }
    pending_samples_[side * 2] = words[0];
    pending_samples_[side * 2 + 1] = words[1];
    samples_due_[side] = true;
}

void Bench::command_edge()
{
    // controlled start: the edge and word clocks stop while either is asserted
    bool stop = top_->eclk_stop || top_->divider_reset;
    if (stop && !eclk_stop_) {
        stop_word_clocks();
        ++controlled_starts_;
    }
    if (!stop && eclk_stop_ && reference_on_) {
        restart_word_clock(0, now_);
        restart_word_clock(1, now_);
        start_release_cycle_ = now_ / REFERENCE_PERIOD;
        console.progress("board: controlled start releases the word clocks in reference cycle %lld",
                         (long long)start_release_cycle_);
    }
    eclk_stop_ = stop;

    // step the time base and every chip counter at the same edge
    top_->test_time_step_valid = 0;
    if (time_step_at_ >= 0 && now_ >= time_step_at_) {
        top_->test_time_step = time_step_units_;
        top_->test_time_step_valid = 1;
        for (auto& chip : chips_)
            chip->step_counter(now_, time_step_units_);
        console.progress("time base: steps by 0x%012llx units (%.3f s)", (unsigned long long)time_step_units_,
                         double(time_step_units_) * 1.25e-9);
        time_step_at_ = -1;
    }

    ++command_edges_;
    watch_requests();
    uint8_t bits = top_->command_out;
    std::array<FrameDecoder::Frame, BOARDS> frames;
    std::array<bool, BOARDS> complete{};
    int syncs = 0;
    bool startup_seen = false;
    for (int board = 0; board < BOARDS; ++board) {
        FrameDecoder& decoder = decoders_[size_t(board)];
        bool before = decoder.in_frame();
        complete[board] = decoder.bit(bits >> board & 1, now_, frames[board]);
        bool after = decoder.in_frame();
        if (!before && after) {
            frame_start_[board] = now_;
            frame_start_edge_[board] = command_edges_;
            last_launch_[board] = now_ - REFERENCE_PERIOD;
            if (on_frame)
                on_frame({board, false, false, last_launch_[board], 0, 0});
        }
        if (before && !after) {
            const FrameDecoder::Frame& frame = frames[board];
            bool sync = complete[board] && frame.opcode == OP_SYNC;

            // Frames that start within two edges of a command domain reset
            // go out whole; the next one must be the startup SYNC
            if (startup_due_ && frame_start_edge_[board] > reset_edge_ + 3) {
                if (sync)
                    startup_seen = true;
                else if (complete[board])
                    console.miss("command: the first frame on board %d after the command domain reset is opcode %d "
                                 "to chip %d, not the startup SYNC",
                                 board, frame.opcode, frame.chip);
                else
                    console.miss("command: the first frame on board %d after the command domain reset is not a "
                                 "whole startup SYNC",
                                 board);
            }
            if (on_frame)
                on_frame({board, true, complete[board], frame_start_[board] - REFERENCE_PERIOD,
                          complete[board] ? frame.opcode : -1, complete[board] ? frame.chip : -1});
        }
        if (complete[board] && frames[board].opcode == OP_SYNC)
            ++syncs;
    }
    if (startup_seen)
        startup_due_ = false;
    if (syncs > 0) {
        if (syncs != BOARDS)
            console.miss("command: SYNC on %d of the four outputs in one cycle", syncs);

        // number every SYNC on from the last, through any domain reset
        ++epoch_;
        epoch_number_ = numbered_ ? (epoch_number_ + 1) & 0xFFF : 0;
        numbered_ = true;
        reference_.epoch_started(epoch_, epoch_number_);
        console.progress("command: SYNC, epoch %d starts at the chips, numbered %d in the blocks", epoch_,
                         epoch_number_);
        for (auto& chip : chips_)
            chip->sync(now_, epoch_);
    }
    for (int board = 0; board < BOARDS; ++board) {
        if (!complete[board])
            continue;
        const FrameDecoder::Frame& frame = frames[board];
        if (frame.opcode == OP_SYNC) {
            if (!frame.broadcast)
                console.miss("command: SYNC to board %d is not a broadcast", board);
            continue;
        }
        if (frame.opcode != OP_TRAIN_ON && frame.opcode != OP_TRAIN_OFF) {
            console.miss("command: unknown opcode %d to board %d", frame.opcode, board);
            continue;
        }
        for (int chip = 0; chip < 8; ++chip) {
            if (!frame.broadcast && chip != frame.chip)
                continue;
            int link = board * 8 + chip;
            int side = link / LINKS_PER_SIDE;
            Time effect = now_ + 2 * REFERENCE_PERIOD;
            if (trace_frames_)
                console.note("command: %s to link %d", frame.opcode == OP_TRAIN_ON ? "TRAIN_ON" : "TRAIN_OFF", link);
            if (frame.opcode == OP_TRAIN_ON) {
                // a sweep that ended without TRAIN_OFF was a failed training
                if (!side_stopped_[side] && !trained_[link])
                    training_.evaluate(link, line_pointers_, side_cycle_[side], false);
                chips_[link]->train_on(effect);
                training_.started(link);
                ++train_ons_[link];
                last_train_on_[link] = now_;
                trained_[link] = false;
                // the chip still sends data until the word after the switch
                reference_.close_windows(link, effect + 2 * WORD_PERIOD);
            } else {
                chips_[link]->train_off(effect);
                train_off_times_[link].push_back(effect);
                ++train_offs_[link];
                trained_[link] = true;
                trained_at_[link] = now_;
                // A frame that started before the start reset stopped the word clock, or on
                // one of the two edges after it, goes out whole
                if (side_stopped_[side] && frame.start - REFERENCE_PERIOD > stopped_at_[side] + REFERENCE_PERIOD)
                    console.miss("command: TRAIN_OFF to link %d while its word clock is stopped", link);
                else if (side_stopped_[side])
                    console.progress("command: TRAIN_OFF to link %d ends after its word clock stopped, the training "
                                     "is not compared",
                                     link);
                else
                    training_.evaluate(link, line_pointers_, side_cycle_[side], true);
            }
        }
    }
}

void Bench::sram_edge()
{
    SramPorts ports;
    ports.address = top_->sram_address;
    ports.data_out = top_->sram_data_out;
    ports.data_enable = top_->sram_data_enable;
    ports.byte_write_n = top_->sram_byte_write_n;
    ports.write_n = top_->sram_write_n;
    ports.chip_enable_n = top_->sram_chip_enable_n;
    ports.advance_load = top_->sram_advance_load;
    ports.output_enable_n = top_->sram_output_enable_n;
    ports.clock_enable_n = top_->sram_clock_enable_n;
    watch_framer();
    sram_pending_data_ = sram_.edge(ports, ports.output_enable_n, now_);
    sram_due_ = true;
}

void Bench::bridge_edge()
{
    BridgePorts ports;
    ports.data_out = top_->bridge_data_out;
    ports.data_enable = top_->bridge_data_enable;
    ports.byte_enable = top_->bridge_byte_enable_out;
    ports.write_n = top_->bridge_write_n;
    ports.read_n = top_->bridge_read_n;
    ports.output_enable_n = top_->bridge_output_enable_n;
    ++bridge_edges_;
    watch_output_fifo();
    if (watch_.active)
        watch_bridge_edge();
    bridge_pending_ = host_.edge(ports, now_);
    bridge_due_ = true;
}

// Find a received block among those that the framer ended. The blocks ahead
// of it were lost at the bridge, and the first data block received whole after
// them must count their records, their loss counts and their event data.
void Bench::follow_block(const Block& received)
{
    auto same = [&](const Framed& framed) {
        return framed.type == received.type && framed.epoch == received.epoch && framed.payload == received.payload;
    };
    auto found = std::find_if(framed_.begin(), framed_.end(), same);
    if (found == framed_.end()) {
        console.miss("host: block %u of type %d, epoch %d matches no block that the framer ended", received.sequence,
                     received.type, received.epoch);
        return;
    }

    // account for the lost blocks
    for (auto lost = framed_.begin(); lost != found; ++lost) {
        if (lost->type == 1) {
            int records = int(lost->payload.size() / 2);
            bool epoch_start = lost->epoch != last_data_epoch_;
            lost_account_ += uint64_t(records) + uint64_t(lost->loss);
            lost_loss_ += lost->loss > 0;
            lost_epoch_start_ += epoch_start;
            console.progress("bridge: data block of epoch %d lost, %d records, loss count %d%s", lost->epoch, records,
                             lost->loss, epoch_start ? ", first of its epoch" : "");
        } else {
            uint32_t code = lost->payload.empty() ? 0 : lost->payload[0];
            uint32_t data = lost->payload.size() > 1 ? lost->payload[1] : 0;
            lost_account_ += data;
            lost_status_ += code == 2 && data > 0;
            console.progress("bridge: status block of epoch %d lost, event %u, data %u", lost->epoch, code, data);
        }
    }
    int framer_loss = found->loss;
    if (trace_blocks_)
        console.note("host: block %u received whole, type %d, epoch %d, flags 0x%02x, loss count %d, %zu words",
                     received.sequence, received.type, received.epoch, received.flags, received.loss,
                     received.payload.size());
    framed_.erase(framed_.begin(), found + 1);

    // check the loss count of the block
    if (received.type != 1) {
        if (received.loss != 0)
            console.miss("host: status block %u has loss count %d, expected 0", received.sequence, received.loss);
        return;
    }
    uint64_t expected = std::min<uint64_t>(65535, uint64_t(framer_loss) + lost_account_);
    if (uint64_t(received.loss) != expected)
        console.miss("host: data block %u has loss count %d, expected %llu (%d from the framer, %llu for the blocks "
                     "lost at the bridge)",
                     received.sequence, received.loss, (unsigned long long)expected, framer_loss,
                     (unsigned long long)lost_account_);
    else if (lost_account_ > 0)
        console.progress("host: data block %u counts %llu for the blocks lost at the bridge", received.sequence,
                         (unsigned long long)lost_account_);
    lost_account_ = 0;
}

int Bench::lost_at_bridge(const std::string& kind)
{
    int* count = kind == "loss" ? &lost_loss_ : kind == "status" ? &lost_status_ : &lost_epoch_start_;
    int found = *count;
    *count = 0;
    return found;
}

void Bench::block(const Block& received)
{
    if (probes() && (received.type == 1 || received.type == 2))
        follow_block(received);
    if (received.type == 2) {
        status_blocks_.push_back(received);
        uint32_t code = received.payload.empty() ? 0 : received.payload[0];
        uint32_t data = received.payload.size() > 1 ? received.payload[1] : 0;
        console.progress("host: status block, event %u, data %u, epoch %d, flags 0x%02x", code, data,
                         received.epoch, received.flags);
        if (received.payload.size() != 2)
            console.miss("host: status block with %zu payload words, expected 2", received.payload.size());
        if (code == 2 && data != 0 && data_blocks_ == 0 && records_written_ == 0)
            console.miss("host: status block %u reports %u records discarded before any record was stored",
                         received.sequence, data);
        if (code == 2) {
            reference_.reported_loss(data);
            discarded_reported_ += data;
        } else if (code == 1) {
            reference_lost_block(received);
        } else {
            console.miss("host: status block with unknown event %u", code);
        }
    }
    if (received.loss > 0)
        reference_.reported_loss(uint64_t(received.loss));
    if (((received.flags >> 1) & 1) != (received.loss > 0))
        console.miss("host: block %u has loss %d with loss flag %d", received.sequence, received.loss,
                     (received.flags >> 1) & 1);
    if (received.type != 1)
        return;

    // data block
    ++data_blocks_;
    int records = int(received.payload.size() / 2);
    shortest_block_ = std::min(shortest_block_, records);
    if (records <= 510)
        ++block_lengths_[records];
    if (reference_reported_ && !reference_on_)
        console.miss("host: data block %u after the reference-lost status block, while the reference is lost",
                     received.sequence);
    bool first_of_epoch = received.epoch != last_data_epoch_;
    if (first_of_epoch != bool(received.flags & 1))
        console.miss("host: data block %u of epoch %d has the epoch start flag %d, expected %d", received.sequence,
                     received.epoch, received.flags & 1, int(first_of_epoch));
    if (last_boundary_ && !first_of_epoch)
        console.miss("host: data block %u follows a boundary block but stays in epoch %d", received.sequence,
                     received.epoch);

    // a short block ends at a mark, by the timeout or while the reference is lost
    // a restart of the crossing is a mark that shows in no header when it lost nothing
    constexpr Time MARK_SPAN = 300 * FS_PER_US;
    bool restarted = std::any_of(restarts_.begin(), restarts_.end(),
                                 [&](Time at) { return at >= short_received_ - MARK_SPAN; });
    if (short_unexplained_ && !(received.flags & 2) && !first_of_epoch && !restarted)
        console.miss("host: data block %u before block %u has fewer than 510 records, no flag and no mark after it",
                     short_sequence_, received.sequence);
    short_unexplained_ = records < 510 && !(received.flags & (1 << 5 | 1 << 6 | 1 << 2));
    short_sequence_ = received.sequence;
    short_received_ = received.received;
    last_boundary_ = received.flags & (1 << 6);
    last_data_epoch_ = received.epoch;
    records_received_ += uint64_t(records);
    for (int i = 0; i < records; ++i) {
        uint64_t value = uint64_t(received.payload[2 * i]) << 32 | received.payload[2 * i + 1];
        reference_.record(value, received.epoch, received.received);
    }
}

// The reference-lost status block follows every record stored before the loss and is sent once
void Bench::reference_lost_block(const Block& received)
{
    if (!(received.flags & 1 << 2))
        console.miss("host: reference-lost status block %u without the reference-lost flag", received.sequence);
    if (reference_on_)
        return;
    if (reference_reported_)
        console.miss("host: second reference-lost status block %u in one reference loss", received.sequence);
    reference_reported_ = true;
    uint64_t accounted = records_received_ + discarded_reported_;
    if (accounted < written_at_loss_)
        console.miss("host: reference-lost status block %u arrived with %llu of the %llu records stored before "
                     "the loss not delivered",
                     received.sequence, (unsigned long long)(written_at_loss_ - accounted),
                     (unsigned long long)written_at_loss_);
    else
        console.progress("host: reference-lost status block after all %llu records stored before the loss",
                         (unsigned long long)written_at_loss_);
}

int Bench::access(int operation, uint16_t address, uint32_t data)
{
    return host_.access(operation, address, data, now_);
}

bool Bench::wait_reply(int tag, Time timeout, RegisterReply& reply)
{
    bool answered = run_until([&] { return host_.reply(tag) != nullptr; }, timeout);
    if (answered)
        reply = *host_.reply(tag);
    return answered;
}

void Bench::reference(bool on)
{
    if (on == reference_on_)
        return;
    reference_on_ = on;
    if (!on) {
        console.progress("board: reference clock stops");
        written_at_loss_ = records_written_;
        reference_reported_ = false;
        restarts_.push_back(now_);

        // the merge domain reset loses what the link FIFOs and the tree hold, as a merge reset does
        for (int link = 0; link < LINKS; ++link) {
            reference_.allow_loss(link, now_ - 200 * FS_PER_US, now_, "reference loss");
            reference_.allow_loss(link, now_, now_ + 2 * WORD_PERIOD, "reference stop");
            reference_.filter_counter_restart(link, now_);
        }
        for (FrameDecoder& decoder : decoders_)
            decoder.reference_lost(now_);
        clocks_[COMMAND].running = false;
        clocks_[MERGE].running = false;
        *clocks_[COMMAND].port = 0;
        *clocks_[MERGE].port = 0;
        stop_word_clocks();
        for (auto& chip : chips_)
            chip->set_powered(false);
    } else {
        console.progress("board: reference clock returns");
        reference_since_ = now_;
        for (int link = 0; link < LINKS; ++link)
            reference_.allow_loss(link, now_, INT64_MAX, "reference return");
    }
}

// The supervisor holds the acquisition side in reset as for a reference loss,
// with the reference and every clock running on. The settings of the link
// filters stay, and their counters restart with the word domains.
void Bench::lock_loss(int pll, Time from, Time duration)
{
    unlock_from_[size_t(pll)] = from;
    unlock_to_[size_t(pll)] = from + duration;
    console.progress("board: %s acquisition PLL loses lock at %.3f us for %.2f us", pll ? "right" : "left",
                     to_us(from), to_us(duration));
    restarts_.push_back(from);
    for (int link = 0; link < LINKS; ++link) {
        reference_.allow_loss(link, from - 200 * FS_PER_US, INT64_MAX, "lock loss");
        reference_.filter_counter_restart(link, from);
    }
}

std::vector<Time> Bench::oscillator_edges(int count) const
{
    std::vector<Time> edges;
    Clock oscillator = clocks_[OSCILLATOR];
    for (int i = 0; i < count; ++i) {
        edges.push_back(oscillator.next);
        oscillator.advance();
    }
    return edges;
}

Time Bench::command_edge_after(Time at) const
{
    const Clock& clock = clocks_[COMMAND];
    if (at <= clock.origin)
        return clock.origin;
    double cycles = std::ceil(double(at - clock.origin) / clock.period);
    return clock.origin + Time(std::llround(cycles * clock.period));
}

bool Bench::requesting(int link, int& opcode) const
{
    opcode = request_opcode_[size_t(link)];
    return opcode != 0;
}

// Chips send no marker from the request until 1.5 us after the step, so that
// no word is extended while the copies of the time base reload.
void Bench::step_time(uint64_t units)
{
    Time at = now_ + 400 * FS_PER_NS;
    for (auto& chip : chips_)
        chip->hold_markers(now_, at + 1500 * FS_PER_NS);
    time_step_at_ = at;
    time_step_units_ = units & TIME_MASK;
}

void Bench::power_up_settings(Time oscillator_shift, Time pll_lock_time)
{
    Clock& oscillator = clocks_[OSCILLATOR];
    oscillator.start(oscillator.next + oscillator_shift);
    acquisition_lock_time_ = pll_lock_time;
    console.progress("board: oscillator edges shifted by %.2f ns, PLL lock after %.1f us",
                     double(oscillator_shift) / FS_PER_NS, to_us(pll_lock_time));
}

void Bench::bridge_clock(bool on)
{
    if (on == bridge_on_)
        return;
    bridge_on_ = on;
    if (!on) {
        console.progress("board: bridge clock stops");
        restarts_.push_back(now_);
        clocks_[BRIDGE].running = false;
        clocks_[SRAM].running = false;
        *clocks_[BRIDGE].port = 0;
        *clocks_[SRAM].port = 0;
        host_.reset_pins();
        host_.expect_restart();
    } else {
        console.progress("board: bridge clock returns");
        bridge_since_ = now_;
    }
}

Time Bench::record_written_after(Time from, uint64_t promise, int exclude_link) const
{
    for (const Written& written : writes_) {
        if (written.at < from)
            continue;
        Record record = Record::decode(written.record);
        if (record.chip == exclude_link)
            continue;
        if (key_before(promise & TIME_MASK, exclude_link, record.timestamp, record.chip))
            return written.at;
    }
    return -1;
}

// Ordering rule 3b: a link that joins the merge may lose the hits it sent
// just after TRAIN_OFF whose keys are below a record of another link that the
// merge read before the join. Take the join as the link's first record stored
// after TRAIN_OFF, and allow a drop only when such a record of another link,
// with a larger key, was stored ahead of it.
bool Bench::dropped_at_join(const Emitted& hit) const
{
    constexpr Time JOIN_SPAN = 2 * FS_PER_US;
    const std::vector<Time>& offs = train_off_times_[size_t(hit.link)];
    auto after = std::upper_bound(offs.begin(), offs.end(), hit.sent);
    if (after == offs.begin())
        return false;
    Time joined = *(after - 1);
    if (hit.sent >= joined + JOIN_SPAN)
        return false;

    auto first = std::lower_bound(writes_.begin(), writes_.end(), joined,
                                  [](const Written& written, Time at) { return written.at < at; });
    for (auto it = first; it != writes_.end(); ++it) {
        Record record = Record::decode(it->record);
        if (record.chip == hit.link)
            return false;
        if (key_before(hit.stamp & TIME_MASK, hit.link, record.timestamp, record.chip))
            return true;
    }
    return false;
}

}  // namespace tb
