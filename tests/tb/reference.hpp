// Reference model of the merged record stream

#pragma once

#include "chip.hpp"

#include <array>
#include <functional>
#include <string>
#include <map>
#include <unordered_map>
#include <vector>

namespace tb {

struct Record {
    uint64_t timestamp;
    int chip;
    int channel;
    int energy;
    static Record decode(uint64_t value)
    {
        return {value >> 16, int(value >> 11 & 31), int(value >> 7 & 15), int(value & 127)};
    }
    uint64_t encode() const
    {
        return timestamp << 16 | uint64_t(chip) << 11 | uint64_t(channel) << 7 | uint64_t(energy);
    }
};

// a before b: timestamp modulo 2^48 over a half range, then chip
bool key_before(uint64_t time_a, int chip_a, uint64_t time_b, int chip_b);

// reason of the window that every link has until its first TRAIN_ON
inline const std::string UNTRAINED_REASON = "before the first training";

// Link filter register: bits 15:0 channel mask, bits 22:16 energy threshold
constexpr uint32_t FILTER_BITS = 0x7FFFFF;

// The decoder takes its filter decision on a hit within this time of the
// word's start on the line (Channel filter, Decision latency). The RTL bench
// measures every hit against it.
constexpr Time FILTER_DELIVERY = 200 * FS_PER_NS;

enum class Judged : uint8_t { Unknown, Kept, Dropped, Either };

struct FilterChange {
    Time sent;     // command queued at the host, or reset requested
    Time arrived;  // register block at the host, INT64_MAX while a reset waits for the link's TRAIN_ON
    uint32_t value;
    bool applied;  // false when the write may only have been performed before a reset
    bool reset;
};

struct LossWindow {
    int link;
    Time from;
    Time to;  // open until the link's next TRAIN_ON when INT64_MAX
    std::string reason;
};

struct ReferenceSummary {
    uint64_t emitted = 0;
    uint64_t received = 0;
    uint64_t required_missing = 0;
    uint64_t optional_missing = 0;
    uint64_t untrained_missing = 0;  // optional misses sent before their link's first training
    uint64_t unexpected = 0;
    uint64_t duplicates = 0;
    uint64_t order_errors = 0;
    uint64_t reported_loss = 0;
    uint64_t filtered = 0;            // dropped by their link's filter
    uint64_t filter_either = 0;       // judged while the settings changed, so kept or dropped
    uint64_t either_missing = 0;      // of those, not received
    uint64_t filtered_delivered = 0;  // dropped by the filter, yet received
};

class Reference {
public:
    Reference() { filter_written_.fill(-1); }
    void hit(const Emitted& emitted);
    void allow_loss(int link, Time from, Time to, const std::string& reason);
    void close_windows(int link, Time at);
    void record(uint64_t value, int epoch, Time when);
    void reported_loss(uint64_t count) { summary_.reported_loss += count; }
    void epoch_seen(int epoch);
    // epoch index as the chips count SYNCs, and the number its blocks must carry
    void epoch_started(int index, int number);

    // every required hit sent before the cutoff has arrived
    bool complete(Time sent_before) const;
    ReferenceSummary finish(Time sent_before, bool print);
    const ReferenceSummary& summary() const { return summary_; }
    uint64_t found() const { return found_; }
    uint64_t expected_records(Time sent_before) const;

    const std::vector<Emitted>& hits() const { return hits_; }

    // channel filter
    bool filter_drops(uint32_t setting, int channel, int energy) const;
    void filter_write(int link, Time sent, Time arrived, uint32_t value, bool applied);
    // a domain-reset write of the word domain: settings and counter back to 0
    void filter_reset(int link, Time at);
    // a reset that the design starts by itself: the counter restarts, the settings stay
    void filter_counter_restart(int link, Time at);
    uint32_t filter_setting(int link) const { return filter_now_[size_t(link)]; }
    Time filter_written(int link) const { return filter_written_[size_t(link)]; }
    Judged judged(size_t index) const;
    // add one counter read and check the running total; false on a miss
    bool filtered_read(int link, uint32_t value, Time sent, Time answered);
    // hits since the last reset outside the loss windows not judged by the settings now in force
    uint64_t filter_not_in_force(int link) const;
    // drops that the merge's ordering rules allow, judged by the bench
    std::function<bool(const Emitted&)> late_allowed;
    void set_corruption(const std::string& kind) { corruption_ = kind; }

private:
    struct Key {
        int epoch;
        uint64_t timestamp;
        int chip, channel, energy;
        bool operator==(const Key& other) const
        {
            return epoch == other.epoch && timestamp == other.timestamp && chip == other.chip &&
                   channel == other.channel && energy == other.energy;
        }
    };
    struct KeyHash {
        size_t operator()(const Key& key) const
        {
            uint64_t x = key.timestamp * 0x9E3779B97F4A7C15ull ^ uint64_t(key.chip) << 48 ^
                         uint64_t(key.epoch) << 32 ^ uint64_t(key.channel) << 8 ^ uint64_t(key.energy);
            return size_t(x ^ (x >> 29));
        }
    };
    bool optional(const Emitted& emitted) const;
    bool untrained(const Emitted& emitted) const;
    bool decoder_may_skip(const Emitted& emitted) const;
    void possible_settings(const Emitted& emitted, std::vector<uint32_t>& settings) const;
    void filter_changed() { std::fill(judged_.begin(), judged_.end(), Judged::Unknown); }
    void check_record(uint64_t value, int epoch, Time when);

    std::vector<Emitted> hits_;
    std::vector<int> seen_;
    std::array<std::vector<size_t>, LINKS> by_link_;
    std::array<std::vector<FilterChange>, LINKS> filter_changes_;
    std::array<uint32_t, LINKS> filter_now_{};
    std::array<Time, LINKS> filter_written_{};
    std::array<Time, LINKS> counter_start_{};
    std::array<uint64_t, LINKS> counter_total_{};
    mutable std::vector<Judged> judged_;
    std::unordered_map<Key, std::vector<size_t>, KeyHash> index_;
    std::vector<LossWindow> windows_;
    ReferenceSummary summary_;
    uint64_t found_ = 0;
    int max_epoch_ = 0;
    struct EpochName {
        int index;
        int number;
    };
    std::vector<EpochName> epochs_;
    size_t stream_epoch_ = 0;
    int stream_number_ = -1;
    int resolve(int number);

    // order within the current epoch
    bool have_last_ = false;
    int last_epoch_ = -1;
    uint64_t last_time_ = 0;
    int last_chip_ = 0;
    std::map<int, bool> finished_epochs_;
    std::string corruption_;
    uint64_t records_seen_ = 0;
    bool held_ = false;
    uint64_t held_value_ = 0;
    int held_epoch_ = 0;
};

}  // namespace tb
