// Readout chip model

#pragma once

#include "common.hpp"

#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace tb {

// A hit as it left the chip on its line
struct Emitted {
    int link = 0;
    int epoch = 0;           // zeroings seen by the chip before the hit was stamped
    uint64_t stamp = 0;      // chip time in 1.25 ns units, 48 bits
    uint8_t channel = 0;
    uint8_t energy = 0;
    Time stamped = 0;        // when the hit happened
    Time sent = 0;           // start of its word on the line
    uint32_t word = 0;
    bool flipped = false;    // a timestamp bit was flipped on the line
};

enum class LineFault { None, StuckHigh, StuckLow, Silent };

struct Burst {
    Time start = 0;
    int count = 0;
    int spacing = 1;         // units between stamps
};

class Chip {
public:
    Chip(int link, uint64_t seed, Time word_phase);

    // settings
    void set_rate(double hits_per_second) { rate_ = hits_per_second; next_poisson_ = -1; }
    void set_marker_interval(Time interval) { marker_interval_ = interval; }
    void add_burst(const Burst& burst) { bursts_.push_back(burst); }
    void set_fault(LineFault fault) { fault_ = fault; }
    void fault_after_next_ack(LineFault fault, Time delay) { ack_fault_ = fault; ack_fault_delay_ = delay; }
    LineFault fault() const { return fault_; }
    void flip_next_hit(Time after, int bit) { flip_after_ = after; flip_bit_ = bit; }
    void set_powered(bool on) { powered_ = on; }
    void step_counter(Time at, uint64_t units);
    void hold_markers(Time from, Time to) { hold_from_ = from; hold_to_ = to; }
    // values that new hits draw their channel and energy from, uniformly
    void set_channels(const std::vector<uint8_t>& values) { channels_ = values; }
    void set_energies(const std::vector<uint8_t>& values) { energies_ = values; }
    double rate() const { return rate_; }

    // commands, at the reference edge where the parity bit was taken
    void train_on(Time at);
    void train_off(Time at);
    void sync(Time at, int epoch);

    // the word that starts at word index w, generated in order
    uint32_t word(uint64_t index);
    Time word_start(uint64_t index) const { return word_phase_ + Time(index) * WORD_PERIOD; }
    uint64_t first_word_after(Time t) const;

    uint64_t counter(Time t) const;
    bool training() const { return training_; }
    int epoch() const { return epoch_; }
    size_t queued() const { return queue_.size(); }
    int link() const { return link_; }

    std::function<void(const Emitted&)> on_hit;
    std::function<void(int link, Time sent, int epoch)> on_sync_ack;
    std::function<void(int link, Time sent)> on_first_marker;

private:
    struct Item {
        bool ack;
        uint64_t stamp;
        int epoch;
        uint8_t channel;
        uint8_t energy;
        Time stamped;
    };
    struct Zeroing {
        Time at;
        int epoch;
    };

    void advance(Time t);
    void enqueue_hit(Time at);
    void take_commands(Time t);

    int link_;
    Random random_;
    Time word_phase_;
    double rate_ = 0.0;
    Time marker_interval_ = 920 * FS_PER_NS;
    Time next_poisson_ = -1;
    std::vector<Burst> bursts_;
    std::vector<uint8_t> channels_;
    std::vector<uint8_t> energies_;
    std::deque<Item> queue_;
    Time generated_to_ = 0;

    // counter: value = base + (t - zero) / UNIT
    Time zero_time_ = 0;
    uint64_t zero_base_ = 0;
    std::deque<Zeroing> zeroings_;
    struct Step {
        Time at;
        uint64_t units;
    };
    std::deque<Step> steps_;
    Time hold_from_ = -1;
    Time hold_to_ = -1;
    int epoch_ = 0;

    // commands take effect from the first word that starts after their time
    struct Mode {
        Time at;
        bool training;
    };
    std::deque<Mode> modes_;
    bool training_ = false;
    bool marker_due_ = false;
    Time last_timed_ = 0;
    uint32_t last_hit_word_ = 0;

    LineFault fault_ = LineFault::None;
    LineFault ack_fault_ = LineFault::None;
    Time ack_fault_delay_ = 0;
    LineFault fault_pending_ = LineFault::None;
    Time fault_at_ = -1;
    bool powered_ = true;
    Time flip_after_ = -1;
    int flip_bit_ = 19;
    uint64_t next_word_ = 0;
};

// Command frame receiver of one board: one bit per reference cycle
class FrameDecoder {
public:
    struct Frame {
        bool broadcast;
        int chip;
        int opcode;
        Time start;         // edge that took the start bit
        Time parity_time;
    };

    explicit FrameDecoder(int board) : board_(board) {}
    // returns true with a frame when the parity bit completes a good one
    bool bit(int value, Time at, Frame& frame);
    // A receiver of the board holds a request for a training frame. Once
    // requests are given, a frame must follow one of them bit by bit.
    void requested(int chip, int opcode, Time at);
    // the chips' clock stops with the reference, so a frame under way ends there
    void reference_lost(Time at);
    int bad_frames() const { return bad_; }
    bool in_frame() const { return position_ >= 0; }

    // frames that may start: SYNC, and the training frames requested in this span
    static constexpr Time REQUEST_SPAN = 16 * REFERENCE_PERIOD;
    static uint16_t frame_bits(bool broadcast, int chip, int opcode);

private:
    void candidates(Time at);
    std::string expected(int bit) const;

    int board_;
    int position_ = -1;
    int bits_[9] = {};
    int idle_run_ = 0;
    bool armed_ = false;
    int bad_ = 0;
    Time start_ = 0;

    bool intent_ = false;
    Time requested_[8][2] = {};
    std::vector<uint16_t> open_;
    bool broken_ = false;
};

}  // namespace tb
