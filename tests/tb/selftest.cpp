// Testbench model self-test

#include "host.hpp"
#include "line.hpp"
#include "reference.hpp"
#include "sram.hpp"
#include "training.hpp"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>

using namespace tb;

namespace {

int passed = 0;
int failed = 0;

void result(const char* name, bool ok, const char* detail = "")
{
    std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name, *detail ? ": " : "", detail);
    std::fflush(stdout);
    (ok ? passed : failed)++;
}

// Train one link as the RTL should, then deserialize its words
bool link_loop(uint64_t seed, double phase_ns, char* detail)
{
    Chip chip(0, seed, Time(phase_ns * FS_PER_NS));
    chip.set_rate(3e6);
    std::vector<uint32_t> sent;
    chip.on_hit = [&](const Emitted& emitted) { sent.push_back(emitted.word); };
    chip.train_on(0);

    abiuret::LinkParams params;
    params.jitter_rms_ps = 30.0;
    params.drift_ps_per_ms = 5.0;
    params.aperture_ps = 50.0;
    params.seed = seed;
    Line line(chip, params);
    line.restart(0);

    // sweep as the model states it
    abiuret::SweepTiming timing;
    timing.dwell = 64;
    uint64_t step = uint64_t(timing.settle + timing.dwell);
    uint64_t start = 100;
    uint64_t cycle = 0;
    auto clock = [&](bool load_n, bool move) {
        line.delay_controls(load_n, move, false, cycle);
        line.sample(cycle);
        ++cycle;
    };
    while (cycle < start)
        clock(true, false);
    for (int tap = 0; tap < abiuret::TAPS; ++tap) {
        for (uint64_t i = 0; i < step; ++i) {
            if (tap == 0 && i == 0)
                clock(false, false);
            else
                clock(true, tap > 0 && i == 0);
        }
    }
    abiuret::Counts counts = abiuret::sweep(line.sampler(), start, timing);
    abiuret::Choice choice = abiuret::choose_tap(counts, abiuret::NOMINAL_PERIOD);
    if (choice.rule == abiuret::Rule::Dead) {
        std::snprintf(detail, 200, "model found the link dead");
        return false;
    }

    // move to the chosen tap and align
    clock(false, false);
    for (int tap = 0; tap < choice.tap; ++tap) {
        clock(true, true);
        clock(true, false);
    }
    if (line.tap() != choice.tap) {
        std::snprintf(detail, 200, "delay model at tap %d, wanted %d", line.tap(), choice.tap);
        return false;
    }
    for (int i = 0; i < abiuret::TAP_SETTLE; ++i)
        clock(true, false);
    line.prefetch(cycle + 4000);
    abiuret::Alignment alignment = abiuret::align(line.sampler(), choice.tap, cycle);
    if (!alignment.aligned) {
        std::snprintf(detail, 200, "no alignment at tap %d", choice.tap);
        return false;
    }
    while (cycle <= alignment.end_cycle)
        clock(true, false);

    // leave training and deserialize with the model's strobe and slip
    chip.train_off(Time(cycle) * 10 * FS_PER_NS);
    size_t first_hit = sent.size();
    uint64_t history = 0;
    std::vector<uint32_t> received;
    for (int i = 0; i < 40000; ++i) {
        line.delay_controls(true, false, false, cycle);
        history = history << 4 | line.sample(cycle);
        if (cycle % abiuret::STROBE_CYCLES == abiuret::STROBE_CYCLES - 1) {
            uint32_t word = uint32_t(history >> alignment.slip);
            if (word >> 31)
                received.push_back(word);
        }
        ++cycle;
    }
    std::vector<uint32_t> expected(sent.begin() + long(first_hit), sent.end());
    size_t compare = std::min(expected.size(), received.size());
    if (compare + 4 < expected.size() || compare < 50) {
        std::snprintf(detail, 200, "%zu hits received of %zu sent", received.size(), expected.size());
        return false;
    }
    for (size_t i = 0; i < compare; ++i) {
        if (expected[i] != received[i]) {
            std::snprintf(detail, 200, "hit %zu received 0x%08x, sent 0x%08x (tap %d, slip %d)", i, received[i],
                          expected[i], choice.tap, alignment.slip);
            return false;
        }
    }
    std::snprintf(detail, 200, "tap %d (%s), slip %d, %zu hits", choice.tap, abiuret::rule_name(choice.rule),
                  alignment.slip, compare);
    return true;
}

// Feed the host model with blocks as the core would write them
struct HostFeed {
    Host host;
    Time now = 0;
    void idle(int cycles)
    {
        BridgePorts ports{0, false, 0xF, true, true, true};
        for (int i = 0; i < cycles; ++i)
            host.edge(ports, now += 10 * FS_PER_NS);
    }
    void send(const std::vector<uint32_t>& words)
    {
        for (uint32_t word : words) {
            BridgePorts ports{word, true, 0xF, false, true, true};
            host.edge(ports, now += 10 * FS_PER_NS);
        }
        idle(2);
    }
};

std::vector<uint32_t> make_block(int type, int epoch, int flags, uint32_t sequence, int loss,
                                 const std::vector<uint32_t>& payload)
{
    std::vector<uint32_t> words = {uint32_t(type) << 28 | uint32_t(epoch) << 16 | uint32_t(flags), sequence,
                                   uint32_t(loss) << 16 | uint32_t(payload.size())};
    words.insert(words.end(), payload.begin(), payload.end());
    words.push_back(crc32_words(words.data(), words.size()));
    return words;
}

// Hits of four chips over two epochs, delivered as ideal blocks
int checker_run(const std::string& corruption, const std::string& stream_fault)
{
    int before = console.misses();
    Reference reference;
    reference.set_corruption(corruption);
    reference.epoch_started(1, 0);
    reference.epoch_started(2, 1);
    std::vector<Emitted> hits;
    Random random(5);
    for (int epoch = 1; epoch <= 2; ++epoch) {
        for (int i = 0; i < 600; ++i) {
            Emitted emitted;
            emitted.link = random.below(4) * 9;
            emitted.epoch = epoch;
            emitted.stamp = uint64_t(i / 2) * 40 + uint64_t(random.below(3));
            emitted.channel = uint8_t(random.below(16));
            emitted.energy = uint8_t(random.below(127));
            emitted.sent = Time(i) * FS_PER_US;
            hits.push_back(emitted);
            reference.hit(emitted);
        }
    }
    std::vector<Emitted> order = hits;
    std::stable_sort(order.begin(), order.end(), [](const Emitted& a, const Emitted& b) {
        if (a.epoch != b.epoch)
            return a.epoch < b.epoch;
        return key_before(a.stamp, a.link, b.stamp, b.link);
    });

    HostFeed feed;
    feed.idle(20);
    feed.host.set_corruption(stream_fault);
    feed.host.on_block = [&](const Block& block) {
        if (block.type != 1)
            return;
        for (size_t i = 0; i + 1 < block.payload.size(); i += 2)
            reference.record(uint64_t(block.payload[i]) << 32 | block.payload[i + 1], block.epoch, block.received);
    };
    uint32_t sequence = 7;
    for (size_t i = 0; i < order.size();) {
        int epoch = order[i].epoch;
        std::vector<uint32_t> payload;
        while (i < order.size() && order[i].epoch == epoch && payload.size() < 2 * 510) {
            Record record{order[i].stamp, order[i].link, order[i].channel, order[i].energy};
            payload.push_back(uint32_t(record.encode() >> 32));
            payload.push_back(uint32_t(record.encode()));
            ++i;
        }
        feed.send(make_block(1, epoch - 1, 0, sequence++, 0, payload));
    }
    int tag = feed.host.access(1, 0x1004, 0, feed.now);
    feed.send(make_block(3, 0, 0, sequence++, 0, {uint32_t(tag) << 16 | 0x1004, 0x5A}));
    const RegisterReply* reply = feed.host.reply(tag);
    if (!reply || reply->status != 0 || reply->data != 0x5A)
        console.miss("host: register answer not matched to its request");
    ReferenceSummary summary = reference.finish(INT64_MAX, true);
    (void)summary;
    return console.misses() - before;
}

// Hits of four filtered links, one of whose settings change mid-stream, as
// ideal blocks and final counter reads. The drops are decided here by the
// rule itself, not by the reference model.
int filter_run(const std::string& reference_fault, const std::string& stream_fault)
{
    int before = console.misses();
    Reference reference;
    reference.set_corruption(reference_fault);
    reference.epoch_started(1, 0);
    const int links[4] = {0, 9, 18, 27};
    const uint32_t first[4] = {0x000000F0, 20u << 16, 0x0000FFFF, 0};
    const uint32_t second[4] = {0x000000F0, 0x00000003 | 21u << 16, 0x0000FFFF, 0};
    const Time change_sent = 300 * FS_PER_US;
    const Time change_arrived = 302 * FS_PER_US;
    for (int i = 0; i < 4; ++i)
        reference.filter_write(links[i], 0, FS_PER_US / 2, first[i], true);
    reference.filter_write(9, change_sent, change_arrived, second[1], true);

    // the old settings judge hits in flight during the change
    auto drops = [](uint32_t setting, int channel, int energy) {
        return (setting >> channel & 1) != 0 || energy < int(setting >> 16 & 0x7F);
    };
    std::vector<Emitted> kept;
    uint64_t dropped[4] = {0, 0, 0, 0};
    Random random(9);
    for (int i = 0; i < 800; ++i) {
        int which = random.below(4);
        Emitted emitted;
        emitted.link = links[which];
        emitted.epoch = 1;
        emitted.stamp = uint64_t(i) * 40;
        emitted.channel = uint8_t(random.below(16));
        emitted.energy = uint8_t(which == 1 ? 19 + random.below(3) : random.below(128));
        emitted.sent = FS_PER_US + Time(i) * FS_PER_US;
        emitted.word = 0x80000000u | uint32_t(emitted.channel) << 27 | uint32_t(emitted.energy) << 20 |
                       uint32_t(emitted.stamp & 0xFFFFF);
        reference.hit(emitted);
        uint32_t setting = emitted.sent >= change_arrived ? second[which] : first[which];
        if (drops(setting, emitted.channel, emitted.energy))
            ++dropped[which];
        else
            kept.push_back(emitted);
    }

    // a planted leak delivers the first dropped hit of link 18
    if (stream_fault == "leak") {
        Emitted leak;
        leak.link = 18;
        leak.epoch = 1;
        for (const Emitted& emitted : reference.hits())
            if (emitted.link == 18) {
                leak = emitted;
                break;
            }
        kept.push_back(leak);
        std::stable_sort(kept.begin(), kept.end(),
                         [](const Emitted& a, const Emitted& b) { return key_before(a.stamp, a.link, b.stamp, b.link); });
    }

    HostFeed feed;
    feed.idle(20);
    feed.host.on_block = [&](const Block& block) {
        for (size_t i = 0; i + 1 < block.payload.size(); i += 2)
            reference.record(uint64_t(block.payload[i]) << 32 | block.payload[i + 1], block.epoch, block.received);
    };
    uint32_t sequence = 0;
    for (size_t i = 0; i < kept.size();) {
        std::vector<uint32_t> payload;
        while (i < kept.size() && payload.size() < 2 * 510) {
            Record record{kept[i].stamp, kept[i].link, kept[i].channel, kept[i].energy};
            payload.push_back(uint32_t(record.encode() >> 32));
            payload.push_back(uint32_t(record.encode()));
            ++i;
        }
        feed.send(make_block(1, 0, 0, sequence++, 0, payload));
    }

    // one read in mid-stream and one when every link is quiet
    Time end = 900 * FS_PER_US;
    for (int i = 0; i < 4; ++i) {
        uint64_t early = 0;
        for (const Emitted& emitted : reference.hits()) {
            uint32_t setting = emitted.sent >= change_arrived ? second[i] : first[i];
            if (emitted.link == links[i] && emitted.sent < 100 * FS_PER_US &&
                drops(setting, emitted.channel, emitted.energy))
                ++early;
        }
        uint64_t late = dropped[i] - early + (stream_fault == "count" && i == 2 ? 1 : 0);
        reference.filtered_read(links[i], uint32_t(early), 100 * FS_PER_US, 100 * FS_PER_US);
        reference.filtered_read(links[i], uint32_t(late), end, end + FS_PER_US);
    }
    reference.finish(INT64_MAX, true);
    return console.misses() - before;
}

bool sram_run(char* detail)
{
    int before = console.misses();
    Sram sram;
    SramPorts idle{0, 0, false, 0xF, true, true, false, false, false};
    std::vector<uint64_t> seen;
    Time now = 0;
    auto edge = [&](SramPorts ports) { seen.push_back(sram.edge(ports, false, now += 8 * FS_PER_NS)); };

    // show the reset state first
    SramPorts in_reset = idle;
    in_reset.output_enable_n = true;
    for (int cycle = 0; cycle < 20; ++cycle)
        edge(in_reset);
    seen.clear();

    // write 0x123 at 10 and read it back
    for (int cycle = 0; cycle < 30; ++cycle) {
        SramPorts ports = idle;
        if (cycle == 10) { ports.chip_enable_n = false; ports.write_n = false; ports.byte_write_n = 0; ports.address = 10; }
        if (cycle == 12) { ports.data_enable = true; ports.data_out = 0x123456789ull; }
        if (cycle == 13) { ports.chip_enable_n = false; ports.address = 10; }
        edge(ports);
    }
    // seen[k] is the input in cycle k + 1, so data of the read in cycle 13 is at index 12 + latency
    size_t index = size_t(12 + Sram::READ_LATENCY);
    bool latency_ok = seen[index] == 0x123456789ull && seen[index - 1] != 0x123456789ull;
    bool clean = console.misses() == before;

    // a read of a word never written, data without a write, and a write straight after a read
    for (int cycle = 0; cycle < 14; ++cycle) {
        SramPorts ports = idle;
        if (cycle == 1) { ports.chip_enable_n = false; ports.address = 99; }
        if (cycle == 5) ports.data_enable = true;
        if (cycle == 8) { ports.chip_enable_n = false; ports.address = 10; }
        if (cycle == 9) { ports.chip_enable_n = false; ports.write_n = false; ports.byte_write_n = 0; ports.address = 11; }
        if (cycle == 11) { ports.data_enable = true; ports.data_out = 0x1; }
        edge(ports);
    }
    int flagged = console.misses() - before;
    std::snprintf(detail, 200, "read latency %s, %d faults flagged of 3", latency_ok ? "right" : "wrong", flagged);
    return latency_ok && clean && flagged == 3;
}

// One board's frame receiver on a TRAIN_OFF to chip 1 that a reset cuts
// after `last` bits, with the receiver's request given when `requested`, and
// the next frame `gap` idle cycles after it; returns the misses
int frame_run(int last, bool requested, int gap, char* detail)
{
    int before = console.misses();
    FrameDecoder decoder(0);
    Time now = 0;
    int frames = 0, opcode = -1;
    auto send = [&](int value) {
        now += REFERENCE_PERIOD;
        FrameDecoder::Frame frame;
        if (requested)
            decoder.requested(1, OP_TRAIN_OFF, now);
        if (decoder.bit(value, now, frame) && frames++ == 0)
            opcode = frame.opcode;
    };
    for (int cycle = 0; cycle < 20; ++cycle)
        send(0);
    uint16_t bits = FrameDecoder::frame_bits(false, 1, OP_TRAIN_OFF);
    for (int bit = 0; bit < 9; ++bit)
        send(bit < last ? bits >> (8 - bit) & 1 : 0);
    for (int cycle = 0; cycle < gap; ++cycle)
        send(0);
    for (int bit = 0; bit < 9; ++bit)
        send(bits >> (8 - bit) & 1);
    for (int cycle = 0; cycle < 8; ++cycle)
        send(0);
    std::snprintf(detail, 200, "%d frames taken, the first with opcode %d, %d misses", frames, opcode,
                  console.misses() - before);
    return console.misses() - before;
}

}  // namespace

int main()
{
    // CRC against zlib.crc32 of the same words
    uint32_t words[3] = {0x12345678, 0x9ABCDEF0, 0x0F5AC3B1};
    result("crc32 matches zlib", crc32_words(words, 3) == 0x3e5347f3);

    // link loops over the bit period
    char detail[200];
    for (int i = 0; i < 8; ++i) {
        double phase = 3.0 + i * 10.3125;
        bool ok = link_loop(uint64_t(11 + i), phase, detail);
        char name[80];
        std::snprintf(name, sizeof name, "link loop, word phase %.3f ns", phase);
        result(name, ok, detail);
    }

    result("SRAM latencies and fault flags", sram_run(detail), detail);

    // checkers on good and bad streams
    std::printf("-- checker runs: misses printed below are expected on the planted faults\n");
    int clean = checker_run("", "");
    result("checker passes an ideal stream", clean == 0);
    for (const char* fault : {"swap", "drop", "duplicate"}) {
        char name[80];
        std::snprintf(name, sizeof name, "checker catches a %s record", fault);
        result(name, checker_run(fault, "") > 0);
    }
    result("checker catches a flipped bit on the bridge", checker_run("", "bitflip") > 0);

    // channel filter in the reference and in the stream
    std::printf("-- filter runs: misses printed below are expected on the planted faults\n");
    result("filter checks pass an ideal stream", filter_run("", "") == 0);
    result("filter checks catch a dropped hit delivered", filter_run("", "leak") > 0);
    result("filter checks catch a counter one high", filter_run("", "count") > 0);
    result("filter checks catch a reference that drops at the threshold", filter_run("filter_boundary", "") > 0);
    result("filter checks catch a reference counter one off", filter_run("filter_count", "") > 0);

    // command frames: a TRAIN_OFF cut after bit 6 reads as a TRAIN_ON with good parity
    std::printf("-- frame runs: misses printed below are expected on the planted faults\n");
    result("frame receiver passes a whole TRAIN_OFF", frame_run(9, true, 4, detail) == 0, detail);
    result("frame receiver catches a TRAIN_OFF cut after bit 6", frame_run(7, true, 8, detail) == 1, detail);
    result("frame receiver catches a TRAIN_OFF cut after bit 2", frame_run(3, true, 8, detail) > 0, detail);
    result("frame receiver catches a frame three cycles after the last", frame_run(9, true, 3, detail) == 1, detail);
    result("without requests the cut TRAIN_OFF reads as a TRAIN_ON", frame_run(7, false, 8, detail) == 0, detail);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
