// Reference model of the merged record stream

#include "reference.hpp"

#include <algorithm>
#include <climits>

namespace tb {

bool key_before(uint64_t time_a, int chip_a, uint64_t time_b, int chip_b)
{
    uint64_t difference = (time_a - time_b) & TIME_MASK;
    if (difference == 0)
        return chip_a < chip_b;
    return (difference >> 47) & 1;
}

void Reference::hit(const Emitted& emitted)
{
    ++summary_.emitted;
    max_epoch_ = std::max(max_epoch_, emitted.epoch);
    hits_.push_back(emitted);
    seen_.push_back(0);
    judged_.push_back(Judged::Unknown);
    by_link_[size_t(emitted.link)].push_back(hits_.size() - 1);

    // a hit with a flipped bit has no valid record
    if (emitted.flipped)
        return;
    Key key{emitted.epoch & 0xFFF, emitted.stamp & TIME_MASK, emitted.link, emitted.channel, emitted.energy};
    index_[key].push_back(hits_.size() - 1);
}

void Reference::allow_loss(int link, Time from, Time to, const std::string& reason)
{
    windows_.push_back({link, from, to, reason});
}

void Reference::close_windows(int link, Time at)
{
    for (LossWindow& window : windows_)
        if (window.link == link && window.to == INT64_MAX && window.from <= at)
            window.to = at;

    // the link takes no hit between a reset and its next TRAIN_ON
    bool closed = false;
    for (FilterChange& change : filter_changes_[size_t(link)]) {
        if (change.reset && change.arrived == INT64_MAX && change.sent <= at) {
            change.arrived = at;
            closed = true;
        }
    }
    if (closed)
        filter_changed();
}

// Dropped when the channel's mask bit is set or the energy is below the threshold
bool Reference::filter_drops(uint32_t setting, int channel, int energy) const
{
    int threshold = int(setting >> 16 & 0x7F);
    if (corruption_ == "filter_boundary")
        return (setting >> channel & 1) || energy <= threshold;
    return (setting >> channel & 1) || energy < threshold;
}

void Reference::filter_write(int link, Time sent, Time arrived, uint32_t value, bool applied)
{
    filter_changes_[size_t(link)].push_back({sent, arrived, value & FILTER_BITS, applied, false});
    if (applied) {
        filter_now_[size_t(link)] = value & FILTER_BITS;
        filter_written_[size_t(link)] = sent;
    }
    filter_changed();
}

void Reference::filter_reset(int link, Time at)
{
    filter_changes_[size_t(link)].push_back({at, INT64_MAX, 0, true, true});
    filter_now_[size_t(link)] = 0;
    counter_start_[size_t(link)] = at;
    counter_total_[size_t(link)] = 0;
    filter_changed();
}

void Reference::filter_counter_restart(int link, Time at)
{
    counter_start_[size_t(link)] = at;
    counter_total_[size_t(link)] = 0;
}

// Every setting that can have judged the hit. A change whose register block
// had arrived when the hit's word started is certain, one sent after the word
// had reached the decoder is not yet in force, and one in flight may be.
void Reference::possible_settings(const Emitted& emitted, std::vector<uint32_t>& settings) const
{
    settings.assign(1, 0);
    for (const FilterChange& change : filter_changes_[size_t(emitted.link)]) {
        if (change.arrived <= emitted.sent) {
            if (change.applied)
                settings.assign(1, change.value);
            continue;
        }
        if (emitted.sent + FILTER_DELIVERY <= change.sent)
            break;
        settings.push_back(change.value);
    }
}

// Judge a hit by the fields of the word on the line, which a flip may have changed
Judged Reference::judged(size_t index) const
{
    if (judged_[index] != Judged::Unknown)
        return judged_[index];
    const Emitted& emitted = hits_[index];
    Judged verdict = Judged::Kept;
    if (!filter_changes_[size_t(emitted.link)].empty()) {
        std::vector<uint32_t> settings;
        possible_settings(emitted, settings);
        int channel = int(emitted.word >> 27 & 15);
        int energy = int(emitted.word >> 20 & 127);
        bool drop = false, keep = false;
        for (uint32_t setting : settings)
            (filter_drops(setting, channel, energy) ? drop : keep) = true;
        verdict = drop && keep ? Judged::Either : drop ? Judged::Dropped : Judged::Kept;
    }
    judged_[index] = verdict;
    return verdict;
}

// Losses behind the decoder leave its filter and counter working; every
// other window may keep a hit from the decoder altogether
bool Reference::decoder_may_skip(const Emitted& emitted) const
{
    if (emitted.flipped)
        return true;
    for (const LossWindow& window : windows_) {
        if (window.link != emitted.link || emitted.sent < window.from || emitted.sent >= window.to)
            continue;
        if (window.reason != "merge reset" && window.reason != "output reset" && window.reason != "reference loss")
            return true;
    }
    return false;
}

// A read returns every drop before its request and leaves the rest to the
// next read, so the running total lies between the drops certain before the
// request and those possible before the answer
bool Reference::filtered_read(int link, uint32_t value, Time sent, Time answered)
{
    uint64_t& total = counter_total_[size_t(link)];
    total += value;
    uint64_t low = 0, high = 0;
    for (size_t index : by_link_[size_t(link)]) {
        const Emitted& emitted = hits_[index];
        if (emitted.sent < counter_start_[size_t(link)])
            continue;
        if (emitted.sent >= answered)
            break;
        Judged verdict = judged(index);
        if (verdict == Judged::Kept)
            continue;
        ++high;
        if (verdict == Judged::Dropped && !decoder_may_skip(emitted) && emitted.sent + FILTER_DELIVERY <= sent)
            ++low;
    }
    if (corruption_ == "filter_count")
        ++low, ++high;
    bool good = total >= low && total <= high;
    if (good)
        console.progress("filter: link %d counter read %u, %llu since %.1f us, reference %llu to %llu", link, value,
                         (unsigned long long)total, to_us(counter_start_[size_t(link)]), (unsigned long long)low,
                         (unsigned long long)high);
    else
        console.miss("filter: link %d counter read %u gives %llu drops since %.1f us, reference %llu to %llu", link,
                     value, (unsigned long long)total, to_us(counter_start_[size_t(link)]), (unsigned long long)low,
                     (unsigned long long)high);
    return good;
}

uint64_t Reference::filter_not_in_force(int link) const
{
    uint64_t count = 0;
    uint32_t now = filter_now_[size_t(link)];
    std::vector<uint32_t> settings;
    for (size_t index : by_link_[size_t(link)]) {
        const Emitted& emitted = hits_[index];
        if (emitted.sent < counter_start_[size_t(link)] || emitted.flipped || optional(emitted))
            continue;
        possible_settings(emitted, settings);
        if (settings.size() != 1 || settings[0] != now)
            ++count;
    }
    return count;
}

bool Reference::optional(const Emitted& emitted) const
{
    for (const LossWindow& window : windows_)
        if (window.link == emitted.link && emitted.sent >= window.from && emitted.sent < window.to)
            return true;
    return late_allowed && late_allowed(emitted);
}

void Reference::epoch_started(int index, int number)
{
    epochs_.push_back({index, number & 0xFFF});
}

// Epochs leave in order, so a new number in the stream is the next epoch that carries it
int Reference::resolve(int number)
{
    if (number == stream_number_)
        return epochs_[stream_epoch_].index;
    for (size_t next = stream_number_ < 0 ? 0 : stream_epoch_ + 1; next < epochs_.size(); ++next) {
        if (epochs_[next].number == number) {
            stream_epoch_ = next;
            stream_number_ = number;
            return epochs_[next].index;
        }
    }
    return -1;
}

void Reference::epoch_seen(int epoch)
{
    if (have_last_ && epoch == last_epoch_)
        return;
    if (finished_epochs_.count(epoch)) {
        ++summary_.order_errors;
        console.miss("reference: data of epoch %d after a later epoch had started", epoch);
    }
    if (last_epoch_ >= 0)
        finished_epochs_[last_epoch_] = true;
    last_epoch_ = epoch;
    have_last_ = false;
}

void Reference::record(uint64_t value, int epoch, Time when)
{
    // planted faults, to show that the checks catch them
    ++records_seen_;
    if (!corruption_.empty() && records_seen_ == 100) {
        if (corruption_ == "drop")
            return;
        if (corruption_ == "duplicate")
            check_record(value, epoch, when);
        if (corruption_ == "swap") {
            held_ = true;
            held_value_ = value;
            held_epoch_ = epoch;
            return;
        }
    }
    check_record(value, epoch, when);
    if (held_) {
        held_ = false;
        check_record(held_value_, held_epoch_, when);
    }
}

void Reference::check_record(uint64_t value, int number, Time)
{
    ++summary_.received;
    Record record = Record::decode(value);
    int epoch = resolve(number);
    if (epoch < 0) {
        ++summary_.unexpected;
        console.miss("reference: record t=0x%012llx chip %d carries epoch number %d, which follows no SYNC",
                     (unsigned long long)record.timestamp, record.chip, number);
        return;
    }
    epoch_seen(epoch);
    if (have_last_ && key_before(record.timestamp, record.chip, last_time_, last_chip_)) {
        ++summary_.order_errors;
        console.miss("reference: epoch %d record t=0x%012llx chip %d after t=0x%012llx chip %d", epoch,
                     (unsigned long long)record.timestamp, record.chip, (unsigned long long)last_time_,
                     last_chip_);
    }
    have_last_ = true;
    last_time_ = record.timestamp;
    last_chip_ = record.chip;

    Key key{epoch & 0xFFF, record.timestamp, record.chip, record.channel, record.energy};
    auto found = index_.find(key);
    if (found == index_.end()) {
        ++summary_.unexpected;
        int other = -1;
        for (int e = 0; e <= max_epoch_ && other < 0; ++e) {
            Key elsewhere = key;
            elsewhere.epoch = e & 0xFFF;
            if (e != epoch && index_.count(elsewhere))
                other = e;
        }
        if (other >= 0)
            console.miss("reference: record t=0x%012llx chip %d was sent in epoch %d, delivered in epoch %d",
                         (unsigned long long)record.timestamp, record.chip, other, epoch);
        else
            console.miss("reference: record t=0x%012llx chip %d channel %d energy %d in epoch %d was never sent",
                         (unsigned long long)record.timestamp, record.chip, record.channel, record.energy, epoch);
        return;
    }
    for (size_t index : found->second) {
        if (!seen_[index]) {
            seen_[index] = 1;
            ++found_;
            return;
        }
    }
    ++summary_.duplicates;
    console.miss("reference: record t=0x%012llx chip %d delivered twice", (unsigned long long)record.timestamp,
                 record.chip);
}

bool Reference::complete(Time sent_before) const
{
    for (size_t i = 0; i < hits_.size(); ++i)
        if (!seen_[i] && !hits_[i].flipped && hits_[i].sent < sent_before && judged(i) == Judged::Kept &&
            !optional(hits_[i]))
            return false;
    return true;
}

uint64_t Reference::expected_records(Time sent_before) const
{
    uint64_t count = 0;
    for (const Emitted& emitted : hits_)
        if (!emitted.flipped && emitted.sent < sent_before)
            ++count;
    return count;
}

// The core cannot have received a hit sent before its link was first trained
bool Reference::untrained(const Emitted& emitted) const
{
    for (const LossWindow& window : windows_)
        if (window.link == emitted.link && window.reason == UNTRAINED_REASON && emitted.sent >= window.from &&
            emitted.sent < window.to)
            return true;
    return false;
}

ReferenceSummary Reference::finish(Time sent_before, bool print)
{
    summary_.required_missing = 0;
    summary_.optional_missing = 0;
    summary_.untrained_missing = 0;
    summary_.filtered = 0;
    summary_.filter_either = 0;
    summary_.either_missing = 0;
    summary_.filtered_delivered = 0;
    int shown = 0, leaked = 0;
    for (size_t i = 0; i < hits_.size(); ++i) {
        const Emitted& emitted = hits_[i];
        Judged verdict = emitted.flipped ? Judged::Kept : judged(i);
        if (verdict == Judged::Either)
            ++summary_.filter_either;
        if (seen_[i] && verdict == Judged::Dropped) {
            ++summary_.filtered_delivered;
            std::vector<uint32_t> settings;
            possible_settings(emitted, settings);
            if (print && leaked++ < 10)
                console.miss("reference: hit of link %d, channel %d, energy %d, t=0x%012llx, sent at %.3f us was "
                             "dropped by filter 0x%06x, yet delivered",
                             emitted.link, emitted.channel, emitted.energy, (unsigned long long)emitted.stamp,
                             to_us(emitted.sent), settings[0]);
        }
        if (seen_[i] || emitted.flipped || emitted.sent >= sent_before)
            continue;
        if (verdict == Judged::Dropped) {
            ++summary_.filtered;
            continue;
        }
        if (verdict == Judged::Either) {
            ++summary_.either_missing;
            continue;
        }
        if (optional(emitted)) {
            ++summary_.optional_missing;
            if (untrained(emitted))
                ++summary_.untrained_missing;
            continue;
        }
        ++summary_.required_missing;
        if (print && shown++ < 10)
            console.miss("reference: hit of link %d, epoch %d, t=0x%012llx, sent at %.3f us never arrived",
                         emitted.link, emitted.epoch, (unsigned long long)emitted.stamp, to_us(emitted.sent));
    }
    if (print && summary_.filtered_delivered > 10)
        console.miss("reference: %llu hits dropped by their filter delivered in all",
                     (unsigned long long)summary_.filtered_delivered);
    if (print && summary_.required_missing > 10)
        console.miss("reference: %llu required records missing in all",
                     (unsigned long long)summary_.required_missing);
    return summary_;
}

}  // namespace tb
