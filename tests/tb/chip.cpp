// Readout chip model

#include "chip.hpp"

#include <algorithm>

namespace tb {

Chip::Chip(int link, uint64_t seed, Time word_phase)
    : link_(link), random_(seed), word_phase_(word_phase)
{
    for (int channel = 0; channel < 16; ++channel)
        channels_.push_back(uint8_t(channel));
    for (int energy = 0; energy < 128; ++energy)
        energies_.push_back(uint8_t(energy));
}

uint64_t Chip::first_word_after(Time t) const
{
    if (t <= word_phase_)
        return 0;
    return uint64_t((t - word_phase_ + WORD_PERIOD - 1) / WORD_PERIOD);
}

uint64_t Chip::counter(Time t) const
{
    Time since = t - zero_time_;
    if (since < 0)
        since = 0;
    return (zero_base_ + uint64_t(since / UNIT)) & TIME_MASK;
}

// The counter jumps ahead at a time base step and keeps its phase
void Chip::step_counter(Time at, uint64_t units)
{
    steps_.push_back({at, units});
}

void Chip::train_on(Time at) { modes_.push_back({at, true}); }
void Chip::train_off(Time at) { modes_.push_back({at, false}); }

void Chip::sync(Time at, int epoch)
{
    zeroings_.push_back({at + SYNC_LATENCY * REFERENCE_PERIOD, epoch});
}

void Chip::enqueue_hit(Time at)
{
    if (!powered_ || training_)
        return;
    Item item{};
    item.ack = false;
    item.stamp = counter(at);
    item.epoch = epoch_;
    item.channel = channels_[size_t(random_.below(int(channels_.size())))];
    item.energy = energies_[size_t(random_.below(int(energies_.size())))];
    item.stamped = at;

    // keep away from the all-ones word and from two equal hit words in a row
    auto hit_word = [&] {
        return 0x80000000u | uint32_t(item.channel) << 27 | uint32_t(item.energy) << 20 |
               uint32_t(item.stamp & 0xFFFFF);
    };
    if (hit_word() == 0xFFFFFFFFu)
        item.energy = 126;
    if (hit_word() == last_hit_word_)
        item.energy = item.energy == 127 ? 126 : uint8_t(item.energy ^ 1);
    if (hit_word() == 0xFFFFFFFFu)
        item.energy = 125;
    last_hit_word_ = hit_word();
    queue_.push_back(item);
}

// Run every event up to time t in time order
void Chip::advance(Time t)
{
    for (;;) {
        Time best = t + 1;
        int kind = -1;
        if (!zeroings_.empty() && zeroings_.front().at < best) {
            best = zeroings_.front().at;
            kind = 0;
        }
        if (!steps_.empty() && steps_.front().at < best) {
            best = steps_.front().at;
            kind = 1;
        }
        if (!modes_.empty() && modes_.front().at < best) {
            best = modes_.front().at;
            kind = 2;
        }
        if (rate_ > 0.0) {
            if (next_poisson_ < 0)
                next_poisson_ = std::max(generated_to_, Time(0)) +
                                Time(random_.exponential(1e15 / rate_));
            if (next_poisson_ < best) {
                best = next_poisson_;
                kind = 3;
            }
        }
        size_t burst_index = 0;
        for (size_t i = 0; i < bursts_.size(); ++i) {
            if (bursts_[i].count > 0 && bursts_[i].start < best) {
                best = bursts_[i].start;
                kind = 4;
                burst_index = i;
            }
        }
        if (kind < 0 || best > t)
            break;

        switch (kind) {
        case 0: {
            Zeroing zeroing = zeroings_.front();
            zeroings_.pop_front();
            zero_time_ = zeroing.at;
            zero_base_ = 0;
            epoch_ = zeroing.epoch;
            if (!training_ && powered_)
                queue_.push_back({true, 0, epoch_, 0, 0, zeroing.at});
            break;
        }
        case 1:
            zero_base_ = (zero_base_ + steps_.front().units) & TIME_MASK;
            steps_.pop_front();
            break;
        case 2:
            if (modes_.front().training) {
                training_ = true;
                queue_.clear();
            } else if (training_) {
                training_ = false;
                marker_due_ = true;
            }
            modes_.pop_front();
            break;
        case 3:
            enqueue_hit(best);
            next_poisson_ = best + std::max<Time>(1, Time(random_.exponential(1e15 / rate_)));
            break;
        case 4: {
            Burst& burst = bursts_[burst_index];
            enqueue_hit(best);
            burst.start += Time(burst.spacing) * UNIT;
            --burst.count;
            break;
        }
        }
        generated_to_ = best;
    }
    generated_to_ = std::max(generated_to_, t);
}

uint32_t Chip::word(uint64_t index)
{
    Time start = word_start(index);
    advance(start);
    next_word_ = index + 1;

    // a fault armed by an acknowledge
    if (fault_at_ >= 0 && start >= fault_at_) {
        fault_ = fault_pending_;
        fault_at_ = -1;
    }

    // pick the chip's own word; markers wait while the bench steps the time base
    bool held = start >= hold_from_ && start < hold_to_;
    uint32_t word = WORD_IDLE;
    bool is_hit = false;
    bool is_marker = false;
    Item hit{};
    if (training_) {
        word = WORD_TRAIN;
    } else if (marker_due_) {
        if (!held) {
            word = 0x40000000u | uint32_t(counter(start) & 0x3FFFFFFF);
            marker_due_ = false;
            last_timed_ = start;
            is_marker = true;
        }
    } else if (!queue_.empty()) {
        Item item = queue_.front();
        queue_.pop_front();
        if (item.ack) {
            word = WORD_SYNC_ACK;
            if (on_sync_ack && powered_ && fault_ == LineFault::None)
                on_sync_ack(link_, start, item.epoch);
            if (ack_fault_ != LineFault::None && powered_) {
                fault_pending_ = ack_fault_;
                fault_at_ = start + ack_fault_delay_;
                ack_fault_ = LineFault::None;
            }
        } else {
            word = 0x80000000u | uint32_t(item.channel) << 27 | uint32_t(item.energy) << 20 |
                   uint32_t(item.stamp & 0xFFFFF);
            hit = item;
            is_hit = true;
            last_timed_ = start;
        }
    } else if (start - last_timed_ >= marker_interval_ && !held) {
        word = 0x40000000u | uint32_t(counter(start) & 0x3FFFFFFF);
        last_timed_ = start;
    }

    // the line may not carry it
    if (!powered_ || fault_ == LineFault::Silent || fault_ == LineFault::StuckLow)
        return 0;
    if (fault_ == LineFault::StuckHigh)
        return 0xFFFFFFFFu;

    bool flipped = false;
    if (is_hit && flip_after_ >= 0 && start >= flip_after_) {
        word ^= 1u << flip_bit_;
        flipped = true;
        flip_after_ = -1;
    }
    if (is_hit && on_hit) {
        Emitted emitted;
        emitted.link = link_;
        emitted.epoch = hit.epoch;
        emitted.stamp = hit.stamp;
        emitted.channel = hit.channel;
        emitted.energy = hit.energy;
        emitted.stamped = hit.stamped;
        emitted.sent = start;
        emitted.word = word;
        emitted.flipped = flipped;
        on_hit(emitted);
    }
    if (is_marker && on_first_marker)
        on_first_marker(link_, start);
    return word;
}

uint16_t FrameDecoder::frame_bits(bool broadcast, int chip, int opcode)
{
    uint16_t head = uint16_t(1 << 7 | int(broadcast) << 6 | (chip & 7) << 3 | (opcode & 7));
    return uint16_t(head << 1 | __builtin_parity(head & 0x7F));
}

namespace {

std::string frame_name(uint16_t bits)
{
    int opcode = bits >> 1 & 7;
    if (opcode == OP_SYNC)
        return "SYNC";
    return std::string(opcode == OP_TRAIN_ON ? "TRAIN_ON" : "TRAIN_OFF") + " to chip " + std::to_string(bits >> 4 & 7);
}

}  // namespace

void FrameDecoder::requested(int chip, int opcode, Time at)
{
    if (!intent_) {
        for (auto& times : requested_)
            times[0] = times[1] = -REQUEST_SPAN - 1;
        intent_ = true;
    }
    if (opcode == OP_TRAIN_ON || opcode == OP_TRAIN_OFF)
        requested_[chip & 7][opcode - OP_TRAIN_ON] = at;
}

// The SYNC and every training frame requested shortly before the start bit
void FrameDecoder::candidates(Time at)
{
    open_.assign(1, frame_bits(true, 0, OP_SYNC));
    for (int chip = 0; chip < 8; ++chip)
        for (int opcode : {OP_TRAIN_ON, OP_TRAIN_OFF})
            if (at - requested_[chip][opcode - OP_TRAIN_ON] <= REQUEST_SPAN)
                open_.push_back(frame_bits(false, chip, opcode));
}

std::string FrameDecoder::expected(int bit) const
{
    std::string names;
    for (uint16_t bits : open_)
        if (bits >> (8 - bit) & 1)
            names += (names.empty() ? "" : " or ") + frame_name(bits);
    return names.empty() ? "no frame started" : names;
}

bool FrameDecoder::bit(int value, Time at, Frame& frame)
{
    // The outputs hold random values until the first reset reaches them, so
    // frames count only after the line has been idle for a while
    if (!armed_) {
        idle_run_ = value ? 0 : idle_run_ + 1;
        armed_ = idle_run_ >= 16;
        return false;
    }
    if (position_ < 0) {
        if (value == 0) {
            ++idle_run_;
            return false;
        }
        if (idle_run_ < 4)
            console.miss("board %d: frame starts after %d idle cycles, at least 4 are required", board_, idle_run_);
        position_ = 0;
        bits_[0] = 1;
        start_ = at;
        broken_ = false;
        if (intent_)
            candidates(at);
        return false;
    }

    // follow the frames that the bits so far allow
    bits_[++position_] = value;
    if (intent_ && !broken_) {
        std::vector<uint16_t> following;
        for (uint16_t bits : open_)
            if ((bits >> (8 - position_) & 1) == value)
                following.push_back(bits);
        if (following.empty()) {
            broken_ = true;
            if (value == 0)
                console.miss("board %d: frame cut, the line fell idle in bit %d of %s", board_, position_,
                             expected(position_).c_str());
            else
                console.miss("board %d: bit %d high in a frame that follows no request", board_, position_);
        }
        open_.swap(following);
    }
    if (position_ < 8)
        return false;
    position_ = -1;
    idle_run_ = 0;
    int parity = 0;
    for (int i = 1; i <= 8; ++i)
        parity ^= bits_[i];
    if (parity != 0) {
        ++bad_;
        console.miss("board %d: command frame with bad parity", board_);
        return false;
    }
    frame.broadcast = bits_[1] != 0;
    frame.chip = bits_[2] << 2 | bits_[3] << 1 | bits_[4];
    frame.opcode = bits_[5] << 2 | bits_[6] << 1 | bits_[7];
    frame.start = start_;
    frame.parity_time = at;
    return true;
}

// A chip's handling of a frame that its clock stop ended is not specified,
// so the model drops it and waits for the line to start the next one
void FrameDecoder::reference_lost(Time at)
{
    if (position_ >= 0)
        console.note("board %d: frame under way at %.3f us ends with the reference after bit %d", board_,
                     to_us(at), position_);
    position_ = -1;
    idle_run_ = 0;
    broken_ = false;
}

}  // namespace tb
