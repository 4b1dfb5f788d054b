// Scenario files

#include "scenario.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <unordered_map>

namespace tb {

namespace {

[[noreturn]] void fail(const Statement& statement, const std::string& message)
{
    throw ScenarioError{"line " + std::to_string(statement.line) + ": " + message};
}

const std::string& word(const Statement& statement, size_t index)
{
    if (index >= statement.words.size())
        fail(statement, "'" + statement.words[0] + "' needs more arguments");
    return statement.words[index];
}

constexpr int OPERATION_READ = 1;
constexpr int OPERATION_WRITE = 2;

}  // namespace

Time parse_time(const std::string& text)
{
    size_t used = 0;
    double value = 0.0;
    try {
        value = std::stod(text, &used);
    } catch (...) {
        throw ScenarioError{"bad time '" + text + "'"};
    }
    std::string unit = text.substr(used);
    double scale;
    if (unit == "ns") scale = double(FS_PER_NS);
    else if (unit == "us") scale = double(FS_PER_US);
    else if (unit == "ms") scale = double(FS_PER_MS);
    else if (unit == "s") scale = 1e15;
    else throw ScenarioError{"time '" + text + "' needs a unit (ns, us, ms or s)"};
    return Time(std::llround(value * scale));
}

double parse_number(const std::string& text)
{
    size_t used = 0;
    double value = 0.0;
    try {
        if (text.rfind("0x", 0) == 0)
            return double(std::stoull(text, &used, 16));
        value = std::stod(text, &used);
    } catch (...) {
        throw ScenarioError{"bad number '" + text + "'"};
    }
    std::string suffix = text.substr(used);
    if (suffix == "k") value *= 1e3;
    else if (suffix == "M") value *= 1e6;
    else if (!suffix.empty()) throw ScenarioError{"bad number '" + text + "'"};
    return value;
}

bool Scenario::load(const std::string& path)
{
    path_ = path;
    std::ifstream file(path);
    if (!file)
        return false;
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        ++number;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream stream(text);
        Statement statement;
        statement.line = number;
        std::string item;
        while (stream >> item)
            statement.words.push_back(item);
        if (statement.words.empty())
            continue;
        if (statement.words[0] == "title") {
            title_ = text.substr(text.find("title") + 6);
            continue;
        }
        statements_.push_back(statement);
    }
    return true;
}

bool Scenario::load_registers(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        return false;
    std::string text;
    while (std::getline(file, text)) {
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream stream(text);
        std::string name, value;
        if (!(stream >> name))
            continue;
        if (!(stream >> value))
            return false;
        registers_[name] = int(std::stoul(value, nullptr, 0));
    }
    return true;
}

Bench& Scenario::bench()
{
    if (!bench_) {
        bench_ = std::make_unique<Bench>(settings_);
        for (int link = 0; link < LINKS; ++link)
            if (dead_[link])
                bench_->chip(link).set_powered(false);
    }
    return *bench_;
}

std::vector<int> Scenario::links(const std::string& text) const
{
    std::vector<int> result;
    if (text == "all") {
        for (int i = 0; i < LINKS; ++i)
            result.push_back(i);
        return result;
    }
    if (text == "left" || text == "right") {
        int first = text == "left" ? 0 : LINKS_PER_SIDE;
        for (int i = first; i < first + LINKS_PER_SIDE; ++i)
            result.push_back(i);
        return result;
    }
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, ',')) {
        size_t dash = part.find('-');
        int low = 0, high = 0;
        try {
            low = std::stoi(part.substr(0, dash));
            high = dash == std::string::npos ? low : std::stoi(part.substr(dash + 1));
        } catch (...) {
            throw ScenarioError{"bad link list '" + text + "'"};
        }
        if (low < 0 || high >= LINKS || low > high)
            throw ScenarioError{"bad link list '" + text + "'"};
        for (int i = low; i <= high; ++i)
            result.push_back(i);
    }
    return result;
}

int Scenario::address(const std::string& text) const
{
    if (!text.empty() && std::isdigit(static_cast<unsigned char>(text[0])))
        return int(parse_number(text));
    auto found = registers_.find(text);
    if (found == registers_.end())
        throw ScenarioError{"register " + text + " has no address in the register map"};
    return found->second;
}

// Settings that must come before the bench is built
void Scenario::configure(const Statement& statement)
{
    const std::string& name = statement.words[0];
    if (bench_)
        fail(statement, "'" + name + "' must come before the first action");
    const std::string& value = word(statement, 1);
    if (name == "seed") settings_.seed = uint64_t(parse_number(value));
    else if (name == "dwell") {
        if (int(parse_number(value)) != settings_.dwell)
            fail(statement, "scenario needs DWELL " + value + ", the build has " + std::to_string(settings_.dwell));
    }
    else if (name == "phases") settings_.spread_phases = value == "spread";
    else if (name == "jitter") settings_.jitter_ps = parse_number(value);
    else if (name == "drift") settings_.drift_ps_per_ms = parse_number(value);
    else if (name == "aperture") settings_.aperture_ps = parse_number(value);
    else if (name == "tap_ps") settings_.tap_ps = parse_number(value);
    else if (name == "bridge_ppm") settings_.bridge_ppm = parse_number(value);
    else if (name == "bridge_wander") settings_.bridge_wander_ppm = parse_number(value);
    else if (name == "oscillator_ppm") settings_.oscillator_ppm = parse_number(value);
    else if (name == "pll_lock") settings_.pll_lock_time = parse_time(value);
    else if (name == "dead") {
        for (int link : links(value))
            dead_[link] = true;
    }
}

void Scenario::access(const Statement& statement, bool write)
{
    int target = address(word(statement, 1));
    uint32_t data = 0;
    size_t next = 2;
    if (write)
        data = uint32_t(parse_number(word(statement, next++)));
    int want_status = 0;
    bool check_value = false;
    uint32_t expect = 0, mask = 0xFFFFFFFF;
    bool check_max = false;
    uint32_t maximum = 0;
    Time timeout = 100 * FS_PER_US;
    bool answer_optional = false;
    for (; next < statement.words.size(); next += 2) {
        const std::string& key = statement.words[next];
        const std::string& value = word(statement, next + 1);
        if (key == "status") want_status = int(parse_number(value));
        else if (key == "expect") { check_value = true; expect = uint32_t(parse_number(value)); }
        else if (key == "mask") mask = uint32_t(parse_number(value));
        else if (key == "max") { check_max = true; maximum = uint32_t(parse_number(value)); }
        else if (key == "timeout") timeout = parse_time(value);
        else if (key == "answer" && value == "optional") answer_optional = true;
        else fail(statement, "unknown option '" + key + "'");
    }
    int tag = bench().access(write ? OPERATION_WRITE : OPERATION_READ, uint16_t(target), data);
    RegisterReply reply;
    if (!bench().wait_reply(tag, timeout, reply)) {
        if (answer_optional) {
            console.progress("register %s 0x%04x: no register block, allowed", write ? "write" : "read", target);
            return;
        }
        console.miss("register %s 0x%04x: no register block within %.0f us", write ? "write" : "read", target,
                     to_us(timeout));
        return;
    }
    console.progress("register %s 0x%04x: status %d, data 0x%08x, %.2f us", write ? "write" : "read", target,
                     reply.status, reply.data, to_us(reply.answered - reply.sent));
    if (reply.status != want_status)
        console.miss("register 0x%04x answered with status %d, expected %d", target, reply.status, want_status);
    if (check_value && (reply.data & mask) != (expect & mask))
        console.miss("register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", target, reply.data, expect,
                     mask);
    if (check_max) {
        console.progress("register 0x%04x: %u of at most %u", target, reply.data, maximum);
        if (reply.data > maximum)
            console.miss("register 0x%04x reads %u, above its limit %u", target, reply.data, maximum);
    }
}

void Scenario::execute(const Statement& statement)
{
    const std::string& name = statement.words[0];
    static const char* settings[] = {"seed", "dwell", "phases", "jitter", "drift", "aperture", "tap_ps",
                                     "bridge_ppm", "bridge_wander", "oscillator_ppm", "pll_lock", "dead"};
    for (const char* setting : settings)
        if (name == setting)
            return configure(statement);

    Bench& b = bench();
    if (name == "run") {
        Time duration = parse_time(word(statement, 1));
        console.progress("run %.1f us", to_us(duration));
        b.run(duration);
    } else if (name == "chip") {
        for (int link : links(word(statement, 1))) {
            const std::string& what = word(statement, 2);
            if (what == "rate") b.chip(link).set_rate(parse_number(word(statement, 3)));
            else if (what == "quiet") b.chip(link).set_rate(0.0);
            else if (what == "marker") b.chip(link).set_marker_interval(parse_time(word(statement, 3)));
            else if (what == "channel") b.chip(link).set_channels(values(word(statement, 3), 16));
            else if (what == "energy") b.chip(link).set_energies(values(word(statement, 3), 128));
            else fail(statement, "unknown chip setting '" + what + "'");
        }
    } else if (name == "wait") {
        const std::string& what = word(statement, 1);
        Time timeout = parse_time(word(statement, 2));
        if (what == "trained") {
            std::vector<int> wanted = statement.words.size() > 3 ? links(statement.words[3]) : links("all");
            auto all_trained = [&] {
                for (int link : wanted)
                    if (!dead_[link] && !b.trained(link))
                        return false;
                return true;
            };
            Time start = b.now();
            if (b.run_until(all_trained, timeout)) {
                console.progress("every live link trained after %.1f us", to_us(b.now() - start));
            } else {
                std::string missing;
                for (int link : wanted)
                    if (!dead_[link] && !b.trained(link))
                        missing += " " + std::to_string(link);
                console.miss("links not trained within %.0f us:%s", to_us(timeout), missing.c_str());
            }
        } else if (what == "drained") {
            Time cutoff = b.now();
            if (!b.run_until([&] { return b.reference_model().complete(cutoff); }, timeout))
                console.miss("records sent before %.1f us still missing after %.0f us", to_us(cutoff),
                             to_us(timeout));
        } else if (what == "out_of_reset") {
            wait_out_of_reset(statement);
        } else {
            fail(statement, "unknown wait '" + what + "'");
        }
    } else if (name == "write" || name == "read") {
        access(statement, name == "write");
    } else if (name == "filter") {
        write_filters(statement);
    } else if (name == "sync") {
        Statement write{statement.line, {"write", "SYNC", "1"}};
        access(write, true);
    } else if (name == "retrain") {
        uint32_t masks[2] = {0, 0};
        for (int link : links(word(statement, 1))) {
            b.reference_model().allow_loss(link, b.now(), INT64_MAX, "retrain");
            masks[link / LINKS_PER_SIDE] |= 1u << (link % LINKS_PER_SIDE);
        }
        for (int side = 0; side < 2; ++side) {
            if (!masks[side])
                continue;
            Statement write{statement.line, {"write", side ? "RIGHT_RETRAIN" : "LEFT_RETRAIN", std::to_string(masks[side])}};
            access(write, true);
        }
    } else if (name == "full_retrain") {
        for (int link = 0; link < LINKS; ++link)
            b.reference_model().allow_loss(link, b.now(), INT64_MAX, "full retrain");
        for (const char* control : {"LEFT_CONTROL", "RIGHT_CONTROL"}) {
            Statement write{statement.line, {"write", control, "1"}};
            access(write, true);
        }
    } else if (name == "check") {
        const std::string& what = word(statement, 1);
        if (what == "training")
            check_training(links(word(statement, 2)));
        else if (what == "word_phase")
            check_word_phase(links(word(statement, 2)));
        else if (what == "eye")
            check_eye(links(word(statement, 2)));
        else if (what == "filter")
            check_filters(links(word(statement, 2)));
        else if (what == "filtered")
            check_filtered(links(word(statement, 2)));
        else
            fail(statement, "unknown check '" + what + "'");
    } else if (name == "burst") {
        int count = int(parse_number(word(statement, 2)));
        int spacing = statement.words.size() > 3 ? int(parse_number(statement.words[3])) : 1;
        Time delay = statement.words.size() > 4 ? parse_time(statement.words[4]) : 2 * FS_PER_US;
        for (int link : links(word(statement, 1)))
            b.chip(link).add_burst({b.now() + delay, count, spacing});
    } else if (name == "stall") {
        Time duration = parse_time(word(statement, 1));
        Time delay = statement.words.size() > 2 ? parse_time(statement.words[2]) : 0;
        b.host().stall(b.now() + delay, b.now() + delay + duration);
        console.progress("host stalls for %.1f us", to_us(duration));
    } else if (name == "fault") {
        const std::string& what = word(statement, 2);
        LineFault fault = LineFault::None;
        if (what == "stuck_high") fault = LineFault::StuckHigh;
        else if (what == "stuck_low") fault = LineFault::StuckLow;
        else if (what == "silent") fault = LineFault::Silent;
        else if (what != "none") fail(statement, "unknown fault '" + what + "'");
        for (int link : links(word(statement, 1))) {
            b.chip(link).set_fault(fault);
            if (fault != LineFault::None) {
                fault_start_[link] = b.now();
                b.reference_model().allow_loss(link, b.now(), INT64_MAX, what);
            }
        }
        console.progress("links %s: line %s", word(statement, 1).c_str(), what.c_str());
    } else if (name == "fault_after_ack") {
        const std::string& what = word(statement, 2);
        LineFault fault = LineFault::None;
        if (what == "stuck_high") fault = LineFault::StuckHigh;
        else if (what == "stuck_low") fault = LineFault::StuckLow;
        else if (what == "silent") fault = LineFault::Silent;
        else fail(statement, "unknown fault '" + what + "'");
        Time delay = parse_time(word(statement, 3));
        for (int link : links(word(statement, 1))) {
            b.chip(link).fault_after_next_ack(fault, delay);
            b.reference_model().allow_loss(link, b.now(), INT64_MAX, what + " after the acknowledge");
        }
        console.progress("links %s: line %s %.2f us after the next acknowledge", word(statement, 1).c_str(),
                         what.c_str(), to_us(delay));
    } else if (name == "flip") {
        for (int link : links(word(statement, 1)))
            b.chip(link).flip_next_hit(b.now(), int(parse_number(word(statement, 2))));
    } else if (name == "reset") {
        // one write selects every domain named
        int selected = 0;
        bool bridge = false;
        std::string names;
        for (size_t index = 1; index < std::max<size_t>(statement.words.size(), 2); ++index) {
            std::string domain = word(statement, index);
            std::transform(domain.begin(), domain.end(), domain.begin(), ::toupper);
            selected |= address("RESET_" + domain);
            bridge |= domain == "BRIDGE";
            names += (names.empty() ? "" : " and ") + word(statement, index);
            open_reset_windows(domain);
        }
        Statement write{statement.line, {"write", "DOMAIN_RESET", std::to_string(selected)}};
        // The bridge reset can start before the write's register block leaves,
        // so the scenario goes on at once and places its next access itself.
        if (bridge)
            write.words.insert(write.words.end(), {"answer", "optional", "timeout", "0us"});
        if (statement.words.size() > 2)
            console.progress("reset of the %s domains together", names.c_str());
        else
            console.progress("reset of the %s domain alone", names.c_str());
        access(write, true);
    } else if (name == "reference") {
        // stop the reference while a command frame is under way
        if (word(statement, 1) == "off" && statement.words.size() > 2 && statement.words[2] == "in_frame") {
            auto in_frame = [&] {
                for (int board = 0; board < BOARDS; ++board)
                    if (b.board_in_frame(board))
                        return true;
                return false;
            };
            if (!b.step_until(in_frame, 100 * FS_PER_US))
                console.miss("reference: no command frame under way within 100 us");
        }
        b.reference(word(statement, 1) == "on");
    } else if (name == "lock_loss") {
        const std::string& pll = word(statement, 1);
        if (pll != "left" && pll != "right")
            fail(statement, "'lock_loss' takes the left or right PLL");
        Time duration = statement.words.size() > 2 ? parse_time(statement.words[2]) : FS_PER_US;
        b.lock_loss(pll == "right", b.now(), duration);
    } else if (name == "lock_sweep") {
        lock_sweep(statement);
    } else if (name == "bridge_clock") {
        b.bridge_clock(word(statement, 1) == "on");
    } else if (name == "power_cycle") {
        Time shift = parse_time(word(statement, 1));
        Time lock = parse_time(word(statement, 2));
        Time off = statement.words.size() > 3 ? parse_time(statement.words[3]) : 20 * FS_PER_US;
        b.reference(false);
        b.run(off);
        b.power_up_settings(shift, lock);
        b.reference(true);
    } else if (name == "step_time") {
        uint64_t units = 0;
        try {
            units = std::stoull(word(statement, 1), nullptr, 0);
        } catch (...) {
            fail(statement, "bad step '" + word(statement, 1) + "'");
        }
        for (int link = 0; link < LINKS; ++link)
            if (b.chip(link).rate() > 0.0 || b.chip(link).queued() > 0)
                fail(statement, "the time base steps only while every chip is quiet, link " +
                                    std::to_string(link) + " is not");
        b.step_time(units);
        b.run(3 * FS_PER_US);
        if (b.time_step_pending())
            console.miss("time base step not taken within 3 us");
    } else if (name == "allow_loss") {
        Time before = statement.words.size() > 2 ? parse_time(statement.words[2]) : 0;
        Time length = statement.words.size() > 3 ? parse_time(statement.words[3]) : INT64_MAX;
        for (int link : links(word(statement, 1)))
            b.reference_model().allow_loss(link, b.now() - before,
                                           length == INT64_MAX ? INT64_MAX : b.now() + length, "scenario");
    } else if (name == "drain") {
        Time timeout = parse_time(word(statement, 1));
        for (int link = 0; link < LINKS; ++link)
            b.chip(link).set_rate(0.0);
        Time cutoff = b.now();
        console.progress("drain: hits stop, waiting for every record sent so far");
        if (!b.run_until([&] { return b.reference_model().complete(cutoff); }, timeout))
            console.miss("drain: records still missing after %.0f us", to_us(timeout));
        b.run(150 * FS_PER_US);
        drained_ = true;
    } else if (name == "expect") {
        const std::string& what = word(statement, 1);
        if (what == "trained" || what == "untrained") {
            for (int link : links(word(statement, 2)))
                if (b.trained(link) != (what == "trained"))
                    console.miss("link %d is %s", link, b.trained(link) ? "trained" : "not trained");
        } else if (what == "merge_wait") {
            int link = links(word(statement, 2))[0];
            Time limit = parse_time(word(statement, 3));
            measure_merge_wait(link, limit);
        } else if (what == "filter_in_force") {
            for (int link : links(word(statement, 2))) {
                uint64_t count = b.reference_model().filter_not_in_force(link);
                console.progress("filter: link %d, %llu hits since the last reset not judged by setting 0x%06x",
                                 link, (unsigned long long)count, b.reference_model().filter_setting(link));
                if (count > 0)
                    console.miss("filter: %llu hits of link %d after it came up were not judged by setting 0x%06x",
                                 (unsigned long long)count, link, b.reference_model().filter_setting(link));
            }
        } else if (what == "filter_latency") {
            if (!b.probes())
                fail(statement, "'expect filter_latency' needs the RTL bench, which reads the words at the decoders");
            Time limit = parse_time(word(statement, 2));
            const Bench::Latency& latency = b.filter_latency();
            if (latency.count == 0) {
                console.miss("filter latency: no hit word was seen at a decoder");
            } else {
                console.progress("filter latency: %llu hit words judged %.1f to %.1f ns after they started on the "
                                 "line, longest on link %d, limit %.1f ns",
                                 (unsigned long long)latency.count, double(latency.lowest) / FS_PER_NS,
                                 double(latency.highest) / FS_PER_NS, latency.highest_link,
                                 double(limit) / FS_PER_NS);
                if (latency.highest > limit)
                    console.miss("filter latency %.1f ns on link %d, limit %.1f ns",
                                 double(latency.highest) / FS_PER_NS, latency.highest_link,
                                 double(limit) / FS_PER_NS);
            }
        } else if (what == "status_block") {
            uint32_t code = uint32_t(parse_number(word(statement, 2)));
            bool seen = false;
            for (const Block& block : b.status_blocks())
                seen |= !block.payload.empty() && block.payload[0] == code;
            if (!seen)
                console.miss("no status block with event 0x%x", code);
        } else if (what == "losses_reported") {
            // hits sent before a link's first training never reached the core, so no block reports them
            ReferenceSummary summary = b.reference_model().finish(b.now() - 150 * FS_PER_US, false);
            // a missing hit judged while its filter changed may have been dropped or lost
            uint64_t lost = summary.optional_missing - summary.untrained_missing;
            uint64_t either = summary.either_missing;
            console.progress("losses: %llu records lost after the first training (%llu more sent before it, %llu "
                             "judged while a filter changed), %llu reported in blocks",
                             (unsigned long long)lost, (unsigned long long)summary.untrained_missing,
                             (unsigned long long)either, (unsigned long long)summary.reported_loss);
            if (summary.reported_loss < lost || summary.reported_loss > lost + either)
                console.miss("%llu records lost but %llu reported", (unsigned long long)lost,
                             (unsigned long long)summary.reported_loss);
        } else if (what == "records_accounted") {
            if (!b.probes())
                fail(statement, "'expect records_accounted' needs the RTL bench, which counts the records handed "
                                "to the burst writer");
            uint64_t least = statement.words.size() > 2 ? uint64_t(parse_number(statement.words[2])) : 0;
            auto accounted = [&] { return b.records_received() + b.reference_model().summary().reported_loss; };
            b.run_until([&] { return accounted() >= b.records_handed(); }, FS_PER_MS);
            b.run(200 * FS_PER_US);
            uint64_t handed = b.records_handed();
            uint64_t received = b.records_received();
            uint64_t reported = b.reference_model().summary().reported_loss;
            uint64_t lost = handed > received ? handed - received : 0;
            console.progress("accounting: %llu records handed to the burst writer, %llu delivered, %llu never "
                             "arrived (%llu since the last check), %llu reported lost",
                             (unsigned long long)handed, (unsigned long long)received, (unsigned long long)lost,
                             (unsigned long long)(lost - lost_at_check_), (unsigned long long)reported);
            if (received + reported != handed)
                console.miss("%llu records handed to the burst writer never arrived, but the blocks report %llu lost",
                             (unsigned long long)lost, (unsigned long long)reported);
            if (lost - lost_at_check_ < least)
                console.miss("%llu records lost since the last check, the case needs at least %llu",
                             (unsigned long long)(lost - lost_at_check_), (unsigned long long)least);
            lost_at_check_ = lost;
        } else if (what == "writer_buffer" || what == "output_blocks") {
            if (!b.probes())
                fail(statement, "'expect " + what + "' needs the RTL bench, which reads the buffers from the core");
            int least = int(parse_number(word(statement, 2)));
            bool writer = what == "writer_buffer";
            int found = writer ? b.writer_buffer_at_reset() : b.output_blocks_at_reset();
            if (found < 0)
                console.miss("no %s reset seen", writer ? "merge" : "bridge");
            else if (found < least)
                console.miss("%d %s at the last %s reset, the case needs at least %d", found,
                             writer ? "items in the burst writer's buffer" : "finished blocks in the output FIFO",
                             writer ? "merge" : "bridge", least);
        } else if (what == "lost_at_bridge") {
            if (!b.probes())
                fail(statement, "'expect lost_at_bridge' needs the RTL bench, which follows the framer's blocks");
            const std::string& kind = word(statement, 2);
            if (kind != "loss" && kind != "status" && kind != "epoch_start")
                fail(statement, "unknown kind of lost block '" + kind + "'");
            int least = int(parse_number(word(statement, 3)));
            int found = b.lost_at_bridge(kind);
            console.progress("bridge: %d blocks of kind %s lost since the last check", found, kind.c_str());
            if (found < least)
                console.miss("%d blocks of kind %s lost at the bridge, the case needs at least %d", found, kind.c_str(),
                             least);
        } else if (what == "peak_rate") {
            double wanted = parse_number(word(statement, 2));
            Time window = parse_time(word(statement, 3));
            const std::vector<Bench::Written>& writes = b.writes();
            size_t best = 0;
            for (size_t first = 0, last = 0; last < writes.size(); ++last) {
                while (writes[last].at - writes[first].at > window)
                    ++first;
                best = std::max(best, last - first + 1);
            }
            double rate = double(best) / (double(window) / 1e15);
            console.progress("merge output: peak %.1f M records/s into the SRAM over %.0f us, %zu records written",
                             rate / 1e6, to_us(window), writes.size());
            if (rate < wanted)
                console.miss("peak merge output %.1f M/s, below %.1f M/s", rate / 1e6, wanted / 1e6);
        } else if (what == "status_blocks") {
            size_t wanted = size_t(parse_number(word(statement, 2)));
            if (b.status_blocks().size() < wanted)
                console.miss("%zu status blocks received, expected at least %zu", b.status_blocks().size(), wanted);
        } else if (what == "shortest_block") {
            int wanted = int(parse_number(word(statement, 2)));
            if (b.shortest_block() > wanted)
                console.miss("shortest data block has %d records, expected %d or fewer", b.shortest_block(), wanted);
        } else if (what == "controlled_starts") {
            int wanted = int(parse_number(word(statement, 2)));
            console.progress("controlled starts since power-up: %d", b.controlled_starts());
            if (b.controlled_starts() != wanted)
                console.miss("the controlled start ran %d times, expected %d", b.controlled_starts(), wanted);
        } else if (what == "fifo_peak") {
            // the peak registers clear on read, so this covers the run since the last one
            int limit = int(parse_number(word(statement, 3)));
            int highest = -1, highest_link = -1;
            std::string levels;
            for (int link : links(word(statement, 2))) {
                uint32_t value = 0;
                int base = address(link < LINKS_PER_SIDE ? "LEFT_FIFO_PEAK" : "RIGHT_FIFO_PEAK");
                if (!read_register(base + link % LINKS_PER_SIDE, value))
                    continue;
                levels += " " + std::to_string(value);
                if (int(value) > highest) {
                    highest = int(value);
                    highest_link = link;
                }
            }
            console.progress("link FIFO peaks:%s", levels.c_str());
            console.progress("link FIFO peak: %d of 2048 entries on link %d, limit %d", highest, highest_link, limit);
            if (highest > limit)
                console.miss("link FIFO %d reached %d entries, limit %d", highest_link, highest, limit);
        } else if (what == "burst_fifo_peak") {
            int limit = int(parse_number(word(statement, 2)));
            uint32_t value = 0;
            if (read_register(address("BURST_FIFO_PEAK"), value)) {
                console.progress("burst FIFO peak: %u of 4096 records, limit %d", value, limit);
                if (int(value) > limit)
                    console.miss("burst FIFO reached %u records, limit %d", value, limit);
            }
        } else if (what == "led") {
            uint32_t value = uint32_t(parse_number(word(statement, 2)));
            uint32_t mask = statement.words.size() > 3 ? uint32_t(parse_number(statement.words[3])) : 0xF;
            if ((b.status_led() & mask) != (value & mask))
                console.miss("status LEDs 0x%x, expected 0x%x under mask 0x%x", b.status_led(), value, mask);
        } else {
            fail(statement, "unknown expectation '" + what + "'");
        }
    } else if (name == "reset_probe") {
        reset_probe(statement);
    } else if (name == "reset_access") {
        reset_access(statement);
    } else if (name == "reference_access") {
        reference_access(statement);
    } else if (name == "not_run") {
        std::string reason;
        for (size_t i = 1; i < statement.words.size(); ++i)
            reason += (i > 1 ? " " : "") + statement.words[i];
        console.miss("not run: %s", reason.c_str());
    } else {
        fail(statement, "unknown statement '" + name + "'");
    }
}

void Scenario::measure_merge_wait(int link, Time limit)
{
    Bench& b = bench();
    Time from = std::max(fault_start_[link], b.reference_model().filter_written(link));
    if (from < 0) {
        console.miss("merge wait: link %d has no fault or filter write to measure from", link);
        return;
    }
    const char* cause = from == fault_start_[link] ? "fault" : "filter write";

    // when each record of the other links reached the SRAM
    std::unordered_map<uint64_t, Time> written;
    for (const Bench::Written& write : b.writes())
        written.emplace(write.record, write.at);

    // The merge waits when it writes nothing although hits of live links are
    // already in their FIFOs. Take a hit as queued 1 us after its word was sent,
    // which covers the receiver, decoder and FIFO crossing.
    constexpr Time QUEUED = FS_PER_US;
    auto longest_stall = [&](Time from, Time to) {
        std::vector<Time> queued, stored;
        for (const Emitted& emitted : b.reference_model().hits()) {
            if (emitted.link == link || emitted.flipped)
                continue;
            Record record{emitted.stamp & TIME_MASK, emitted.link, emitted.channel, emitted.energy};
            auto found = written.find(record.encode());
            if (found == written.end() || found->second < from || emitted.sent + QUEUED > to)
                continue;
            queued.push_back(std::max(from, emitted.sent + QUEUED));
            stored.push_back(found->second);
        }
        Time worst = 0;
        std::vector<Time> writes;
        for (const Bench::Written& write : b.writes())
            if (write.at >= from && write.at <= to)
                writes.push_back(write.at);
        for (size_t i = 0; i < queued.size(); ++i) {
            auto next = std::lower_bound(writes.begin(), writes.end(), queued[i]);
            Time previous = next == writes.begin() ? from : std::max(from, *(next - 1));
            Time begin = std::max(previous, queued[i]);
            Time end = next == writes.end() ? std::min(stored[i], to) : std::min(*next, stored[i]);
            worst = std::max(worst, end - begin);
        }
        return std::make_pair(worst, queued.size());
    };

    auto [worst, counted] = longest_stall(from, b.now());
    auto [baseline, before] = longest_stall(from - 40 * FS_PER_US, from);
    if (counted == 0) {
        console.miss("merge wait: no hits of other links queued after the %s on link %d", cause, link);
        return;
    }
    console.progress("merge wait: link %d %s, longest stall of the merge with %zu hits of other links queued "
                     "%.2f us (%.2f us in the 40 us before it), limit %.1f us",
                     link, cause, counted, to_us(worst), to_us(baseline), to_us(limit));
    if (worst >= limit)
        console.miss("merge wait %.2f us after the %s on link %d, limit %.1f us", to_us(worst), cause, link,
                     to_us(limit));
    (void)before;
}

// Reset one domain again and again, and read one of its registers at a delay
// that steps through the reset's start and end. Every read must be answered,
// with status 0 or, while the domain is in reset, status 1.
void Scenario::reset_probe(const Statement& statement)
{
    Bench& b = bench();
    std::string domain = word(statement, 1);
    int target = address(word(statement, 2));
    Time first = parse_time(word(statement, 3));
    Time last = parse_time(word(statement, 4));
    Time step = parse_time(word(statement, 5));
    std::string upper = domain;
    std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
    int value = address("RESET_" + upper);
    int answers[4] = {0, 0, 0, 0};
    int hung = 0;
    console.progress("reset probe: %s domain, register 0x%04x read %.2f to %.2f us after each reset write",
                     domain.c_str(), target, to_us(first), to_us(last));
    for (Time delay = first; delay <= last; delay += step) {
        open_reset_windows(upper);
        int write_tag = b.access(OPERATION_WRITE, uint16_t(address("DOMAIN_RESET")), uint32_t(value));
        b.run(delay);
        int read_tag = b.access(OPERATION_READ, uint16_t(target), 0);
        RegisterReply reply;
        RegisterReply written;
        if (!b.wait_reply(write_tag, 100 * FS_PER_US, written) || written.status != 0)
            console.miss("reset probe: reset write not answered with status 0");
        if (!b.wait_reply(read_tag, 100 * FS_PER_US, reply)) {
            ++hung;
            console.miss("reset probe: read %.2f us after the reset write was never answered", to_us(delay));
            continue;
        }
        ++answers[reply.status & 3];
        if (reply.status == 2 || reply.status == 3)
            console.miss("reset probe: read %.2f us after the reset write answered with status %d", to_us(delay),
                         reply.status);

        // let the domain settle before the next round
        b.run(5 * FS_PER_US);
    }
    console.progress("reset probe: %s, %d answered done, %d in reset, %d timed out, %d address errors, %d hung",
                     domain.c_str(), answers[0], answers[1], answers[2], answers[3], hung);
    if (answers[1] == 0)
        console.miss("reset probe: no read of the %s domain met its reset", domain.c_str());
    if (answers[0] == 0)
        console.miss("reset probe: no read of the %s domain was done", domain.c_str());
}

// Bridge clock edges from the host's second command word to the register hub
// sampling the access, measured on a read of the identification register
void Scenario::measure_access_latency()
{
    Bench& b = bench();
    Bench::ResetWatch& watch = b.watch();
    int tag = b.access_held(OPERATION_READ, 0x0000, 0);
    if (!b.step_until([&] { return !b.host_command_waiting(); }, 100 * FS_PER_US))
        throw ScenarioError{"reset access: the bridge did not take the first command word within 100 us"};
    b.run(200 * FS_PER_NS);
    watch = {};
    watch.domain = -1;
    watch.release_edge = b.bridge_edges() + 1;
    watch.active = true;
    b.step_until([&] { return watch.access_edge != 0; }, 10 * FS_PER_US);
    watch.active = false;
    RegisterReply reply;
    if (watch.access_edge == 0 || !b.wait_reply(tag, 100 * FS_PER_US, reply) || reply.status != 0)
        throw ScenarioError{"reset access: the latency read of the identification register failed"};
    access_latency_ = int(watch.access_edge - watch.release_edge);
    console.progress("reset access: the hub samples a command %d bridge clock cycles after its second word",
                     access_latency_);
}

// Reset one domain alone and read one of its registers so that the read
// reaches the register hub in the first bridge clock cycle in which the hub
// sees the domain out of reset. For the bridge domain the read waits at the
// bridge's receive port, so the bridge starts it in its first cycle. A try
// that misses the cycle (a register block on its way out can delay the
// bridge) is repeated, up to the given number of attempts.
void Scenario::reset_access(const Statement& statement)
{
    Bench& b = bench();
    std::string domain = word(statement, 1);
    std::string upper = domain;
    std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
    static const std::map<std::string, int> hub_index = {{"COMMAND", 1},   {"MERGE", 2},     {"SRAM", 3},
                                                         {"WORD_LEFT", 4}, {"WORD_RIGHT", 5}, {"BRIDGE", 6}};
    auto found = hub_index.find(upper);
    if (found == hub_index.end())
        fail(statement, "the " + domain + " domain cannot be reset alone");
    if (!b.probes())
        fail(statement, "'reset_access' needs the RTL bench, which reads the reset timing from the core");
    int index = found->second;
    bool bridge = index == 6;
    int target = address(word(statement, 2));
    bool check_value = false;
    uint32_t expect = 0, mask = 0xFFFFFFFF;
    int attempts = 4;
    for (size_t next = 3; next < statement.words.size(); next += 2) {
        const std::string& key = statement.words[next];
        const std::string& value = word(statement, next + 1);
        if (key == "expect") { check_value = true; expect = uint32_t(parse_number(value)); }
        else if (key == "mask") mask = uint32_t(parse_number(value));
        else if (key == "attempts") attempts = int(parse_number(value));
        else fail(statement, "unknown option '" + key + "'");
    }
    if (!bridge && access_latency_ < 0)
        measure_access_latency();

    console.progress("reset access: %s domain, register 0x%04x read in the first cycle after the reset ends",
                     domain.c_str(), target);
    Bench::ResetWatch& watch = b.watch();
    bool landed = false;
    for (int attempt = 1; attempt <= attempts && !landed; ++attempt) {
        open_reset_windows(upper);
        watch = {};
        watch.domain = index;
        watch.latency = access_latency_;
        int write_tag = b.access(OPERATION_WRITE, uint16_t(address("DOMAIN_RESET")),
                                 uint32_t(address("RESET_" + upper)));
        int read_tag;
        if (bridge) {
            watch.active = true;
            if (!b.step_until([&] { return b.bridge_in_reset(); }, 20 * FS_PER_US)) {
                watch.active = false;
                console.miss("reset access: the bridge domain reset did not start within 20 us");
                return;
            }
            read_tag = b.access(OPERATION_READ, uint16_t(target), 0);
        } else {
            read_tag = b.access_held(OPERATION_READ, uint16_t(target), 0);
            watch.active = true;
        }
        b.step_until([&] { return watch.access_edge != 0; }, 20 * FS_PER_US);
        if (b.host_holding()) {
            console.miss("reset access: the %s domain reset was not seen, the read was never handed over",
                         domain.c_str());
            b.release_held();
        }
        RegisterReply written;
        if (!bridge && (!b.wait_reply(write_tag, 100 * FS_PER_US, written) || written.status != 0))
            console.miss("reset access: reset write not answered with status 0");

        landed = judge_timed_read(domain, read_tag, check_value, expect, mask, attempt);
        if (!landed)
            b.run(5 * FS_PER_US);
    }
    if (!landed)
        console.miss("reset access: no read reached the %s domain in the first cycle after its reset in %d attempts",
                     domain.c_str(), attempts);
}

// Check a read timed by the reset watch once it has been answered; true when
// it reached the domain in the first cycle after the reset ended
bool Scenario::judge_timed_read(const std::string& domain, int read_tag, bool check_value, uint32_t expect,
                                uint32_t mask, int attempt)
{
    Bench& b = bench();
    Bench::ResetWatch& watch = b.watch();
    RegisterReply reply;
    bool answered = b.wait_reply(read_tag, 100 * FS_PER_US, reply);
    watch.active = false;
    bool landed;
    if (watch.domain == 6) {
        landed = watch.first_edge != 0 && watch.command_ready && watch.read_started;
        console.progress("reset access: attempt %d, read %s at the bridge's first cycle out of reset", attempt,
                         landed ? "started" : "not started");
    } else {
        long long offset = (long long)watch.access_edge - (long long)watch.first_edge;
        landed = watch.first_edge != 0 && watch.access_edge != 0 && offset == 0;
        console.progress("reset access: attempt %d, read sampled by the hub %lld bridge clock cycles after the "
                         "first cycle out of reset, %d request%s to the domain",
                         attempt, offset, watch.requests, watch.requests == 1 ? "" : "s");
        if (landed && watch.requests != 1)
            console.miss("reset access: the read raised %d requests to the %s domain, expected 1", watch.requests,
                         domain.c_str());
    }
    if (!answered) {
        console.miss("reset access: the read after the %s domain reset was never answered", domain.c_str());
        return landed;
    }
    if (reply.status != 0)
        console.miss("reset access: the read after the %s domain reset answered with status %d", domain.c_str(),
                     reply.status);
    else if (check_value && (reply.data & mask) != (expect & mask))
        console.miss("reset access: register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", reply.address,
                     reply.data, expect, mask);
    return landed;
}

// Bring the reference back and read a word domain register in the first
// cycle after that domain leaves the reset it was held in through the
// controlled start, which stops and restarts its word clock
void Scenario::reference_access(const Statement& statement)
{
    Bench& b = bench();
    if (!b.probes())
        fail(statement, "'reference_access' needs the RTL bench, which reads the reset timing from the core");
    int target = address(word(statement, 1));
    int index = target >> 12 == 5 ? 4 : target >> 12 == 6 ? 5 : -1;
    if (index < 0)
        fail(statement, "'reference_access' reads a register of a word clock domain");
    bool check_value = false;
    uint32_t expect = 0, mask = 0xFFFFFFFF;
    for (size_t next = 2; next < statement.words.size(); next += 2) {
        const std::string& key = statement.words[next];
        const std::string& value = word(statement, next + 1);
        if (key == "expect") { check_value = true; expect = uint32_t(parse_number(value)); }
        else if (key == "mask") mask = uint32_t(parse_number(value));
        else fail(statement, "unknown option '" + key + "'");
    }
    if (access_latency_ < 0)
        measure_access_latency();
    std::string domain = index == 4 ? "word_left" : "word_right";
    console.progress("reference access: register 0x%04x read in the first cycle after the %s domain leaves reset",
                     target, domain.c_str());
    Bench::ResetWatch& watch = b.watch();
    watch = {};
    watch.domain = index;
    watch.latency = access_latency_;
    watch.after_start = true;
    watch.last_in_reset = true;
    int read_tag = b.access_held(OPERATION_READ, uint16_t(target), 0);
    watch.active = true;
    b.reference(true);
    b.step_until([&] { return watch.access_edge != 0; }, 2 * FS_PER_MS);
    if (b.host_holding()) {
        console.miss("reference access: the controlled start was not seen, the read was never handed over");
        b.release_held();
    }
    if (!judge_timed_read(domain, read_tag, check_value, expect, mask, 1))
        console.miss("reference access: the read did not reach the %s domain in the first cycle after its reset",
                     domain.c_str());
}

// Hits that a reset of one domain may lose
void Scenario::open_reset_windows(const std::string& domain)
{
    Bench& b = bench();
    Time now = b.now();
    if (domain == "BRIDGE")
        b.host().expect_restart();
    b.domain_reset(domain);
    for (int link = 0; link < LINKS; ++link) {
        int side = link / LINKS_PER_SIDE;
        if ((domain == "WORD_LEFT" && side == 0) || (domain == "WORD_RIGHT" && side == 1)) {
            b.reference_model().allow_loss(link, now - 30 * FS_PER_US, INT64_MAX, "word domain reset");
            b.reference_model().filter_reset(link, now);
        }
        else if (domain == "MERGE")
            b.reference_model().allow_loss(link, now - 200 * FS_PER_US, now + 20 * FS_PER_US, "merge reset");
        else if (domain == "COMMAND")
            b.reference_model().allow_loss(link, now - 30 * FS_PER_US, now + 300 * FS_PER_US, "command reset");
        else if (domain == "SRAM" || domain == "BRIDGE")
            b.reference_model().allow_loss(link, now - FS_PER_MS, now + 20 * FS_PER_US, "output reset");
    }
}

// Read one register, quietly; returns false when it gave no good answer
bool Scenario::read_register(int target, uint32_t& value)
{
    int tag = bench().access(OPERATION_READ, uint16_t(target), 0);
    RegisterReply reply;
    if (!bench().wait_reply(tag, 100 * FS_PER_US, reply)) {
        console.miss("register read 0x%04x: no register block within 100 us", target);
        return false;
    }
    if (reply.status != 0) {
        console.miss("register read 0x%04x: status %d", target, reply.status);
        return false;
    }
    value = reply.data;
    return true;
}

// Tap and slip from the link status registers, period from the side registers
void Scenario::check_training(const std::vector<int>& wanted)
{
    Bench& b = bench();
    int checked = 0;
    for (int link : wanted) {
        if (dead_[link])
            continue;
        const TrainingResult* result = b.training().last(link);
        if (!result) {
            console.miss("training: link %d has no training to compare", link);
            continue;
        }
        int side = link / LINKS_PER_SIDE;
        uint32_t status = 0;
        if (!read_register(address(side ? "RIGHT_STATUS" : "LEFT_STATUS") + link % LINKS_PER_SIDE, status))
            continue;
        int tap = int(status >> 8 & 0x7F);
        int slip = int(status >> 16 & 0x1F);
        if (tap != result->model_tap || slip != result->model_slip)
            console.miss("training: link %d status register gives tap %d slip %d, model tap %d slip %d", link, tap,
                         slip, result->model_tap, result->model_slip);
        ++checked;
    }
    for (int side = 0; side < 2; ++side) {
        uint32_t period = 0;
        if (read_register(address(side ? "RIGHT_PERIOD" : "LEFT_PERIOD"), period) &&
            int(period & 0x7F) != b.training().side_period(side))
            console.miss("training: %s period register %u, model %d", side ? "right" : "left", period & 0x7F,
                         b.training().side_period(side));
    }
    console.progress("training: status registers of %d links compared with the model", checked);
}

// The slip of every link after each power-up. The chips' word framing does not
// move, so a release one reference cycle (8 bits) later must raise the slip by
// 8 modulo 32, and the slip less 8 bits per release cycle must stay the same.
void Scenario::check_word_phase(const std::vector<int>& wanted)
{
    Bench& b = bench();
    int64_t cycle = b.start_release_cycle();
    if (cycle < 0) {
        console.miss("word phase: no controlled start has released the word clocks");
        return;
    }
    int shift = int(cycle % 4) * 8;
    ++power_ups_checked_;
    std::string raw, normal;
    int compared = 0, differ = 0;
    for (int link : wanted) {
        if (dead_[link])
            continue;
        uint32_t status = 0;
        if (!read_register(address(link < LINKS_PER_SIDE ? "LEFT_STATUS" : "RIGHT_STATUS") + link % LINKS_PER_SIDE,
                           status))
            continue;
        if ((status & 7) != 4) {
            console.miss("word phase: link %d is not ready (state %u)", link, status & 7);
            continue;
        }
        int slip = int(status >> 16 & 0x1F);
        int boundary = (slip - shift + 32) % 32;
        raw += " " + std::to_string(slip);
        normal += " " + std::to_string(boundary);
        if (word_boundary_[size_t(link)] < 0) {
            word_boundary_[size_t(link)] = boundary;
        } else {
            ++compared;
            if (boundary != word_boundary_[size_t(link)] && differ++ < 8)
                console.miss("word phase: link %d slip %d after release cycle %lld gives boundary %d, first "
                             "power-up gave %d",
                             link, slip, (long long)cycle, boundary, word_boundary_[size_t(link)]);
        }
    }
    console.progress("word phase: power-up %d, release in reference cycle %lld (%lld mod 4), slips:%s",
                     power_ups_checked_, (long long)cycle, (long long)(cycle % 4), raw.c_str());
    console.progress("word phase: power-up %d, slips less 8 bits per release cycle:%s", power_ups_checked_,
                     normal.c_str());
    if (power_ups_checked_ > 1)
        console.progress("word phase: %d links compared with the first power-up, %d differ", compared, differ);
}

// Eye-scan memory against the model's counts of the last sweep
void Scenario::check_eye(const std::vector<int>& wanted)
{
    Bench& b = bench();
    for (int link : wanted) {
        const TrainingResult* result = b.training().last(link);
        if (!result) {
            console.miss("eye scan: link %d has no sweep to compare", link);
            continue;
        }
        int base = address(link < LINKS_PER_SIDE ? "EYE_LEFT" : "EYE_RIGHT") + (link % LINKS_PER_SIDE) * 128;
        int differ = 0;
        for (int tap = 0; tap < abiuret::TAPS; ++tap) {
            uint32_t count = 0;
            if (!read_register(base + tap, count))
                return;
            if (count != result->counts[size_t(tap)] && differ++ < 4)
                console.miss("eye scan: link %d tap %d reads %u, model counts %d", link, tap, count,
                             result->counts[size_t(tap)]);
        }
        console.progress("eye scan: link %d, %d of 128 taps differ from the model", link, differ);
    }
}

// Channel or energy values: uniform, a number, a range (0-3) or a list (1,5,9)
std::vector<uint8_t> Scenario::values(const std::string& text, int limit) const
{
    std::vector<uint8_t> result;
    if (text == "uniform") {
        for (int value = 0; value < limit; ++value)
            result.push_back(uint8_t(value));
        return result;
    }
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, ',')) {
        size_t dash = part.find('-');
        int low = 0, high = 0;
        try {
            low = std::stoi(part.substr(0, dash));
            high = dash == std::string::npos ? low : std::stoi(part.substr(dash + 1));
        } catch (...) {
            throw ScenarioError{"bad value list '" + text + "'"};
        }
        if (low < 0 || high >= limit || low > high)
            throw ScenarioError{"bad value list '" + text + "', values run from 0 to " + std::to_string(limit - 1)};
        for (int value = low; value <= high; ++value)
            result.push_back(uint8_t(value));
    }
    return result;
}

int Scenario::filter_address(int link, const char* left, const char* right) const
{
    return address(link < LINKS_PER_SIDE ? left : right) + link % LINKS_PER_SIDE;
}

// One register write per link. A write answered with status 0 is in force
// from its register block on, and one answered with status 1 or 2 may have
// been performed before the reset that cut it off.
void Scenario::write_filters(const Statement& statement)
{
    Bench& b = bench();
    uint32_t value = 0;
    size_t next = 3;
    if (word(statement, 2) == "raw") {
        value = uint32_t(parse_number(word(statement, 3)));
        next = 4;
    } else {
        uint32_t mask = uint32_t(parse_number(word(statement, 2)));
        uint32_t threshold = uint32_t(parse_number(word(statement, 3)));
        if (mask > 0xFFFF || threshold > 127)
            fail(statement, "a filter takes a 16-bit mask and a threshold of 0 to 127");
        value = mask | threshold << 16;
        next = 4;
    }
    int want_status = 0;
    for (; next < statement.words.size(); next += 2) {
        if (statement.words[next] != "status")
            fail(statement, "unknown option '" + statement.words[next] + "'");
        want_status = int(parse_number(word(statement, next + 1)));
    }
    std::vector<int> wanted = links(word(statement, 1));
    console.progress("filter: links %s set to 0x%08x (mask 0x%04x, threshold %u)", word(statement, 1).c_str(),
                     value, value & 0xFFFF, value >> 16 & 0x7F);
    for (int link : wanted) {
        int target = filter_address(link, "LEFT_FILTER", "RIGHT_FILTER");
        Time sent = b.now();
        int tag = b.access(OPERATION_WRITE, uint16_t(target), value);
        RegisterReply reply;
        if (!b.wait_reply(tag, 100 * FS_PER_US, reply)) {
            console.miss("filter: write of link %d (0x%04x) not answered within 100 us", link, target);
            b.reference_model().filter_write(link, sent, b.now(), value, false);
            continue;
        }
        if (reply.status != want_status)
            console.miss("filter: write of link %d (0x%04x) answered with status %d, expected %d", link, target,
                         reply.status, want_status);
        // The reference keeps to the specification after a wrong answer, so a
        // write refused with status 3 still leaves the hits judged by its settings.
        if (reply.status == 0 || (reply.status == 3 && want_status == 0))
            b.reference_model().filter_write(link, sent, reply.answered, value, true);
        else if (reply.status != 3)
            b.reference_model().filter_write(link, sent, reply.answered, value, false);
    }
}

// Read back every filter register against the settings the reference holds
void Scenario::check_filters(const std::vector<int>& wanted)
{
    Bench& b = bench();
    int differ = 0, read = 0;
    for (int link : wanted) {
        uint32_t value = 0;
        if (!read_register(filter_address(link, "LEFT_FILTER", "RIGHT_FILTER"), value))
            continue;
        ++read;
        uint32_t expect = b.reference_model().filter_setting(link);
        if (value != expect && differ++ < 8)
            console.miss("filter: link %d register reads 0x%08x, expected 0x%08x", link, value, expect);
    }
    console.progress("filter: settings of %d of %zu links read back, %d differ", read, wanted.size(), differ);
}

// Read every filtered-hit counter and check its running total
void Scenario::check_filtered(const std::vector<int>& wanted)
{
    Bench& b = bench();
    int wrong = 0;
    for (int link : wanted) {
        int target = filter_address(link, "LEFT_FILTERED", "RIGHT_FILTERED");
        Time sent = b.now();
        int tag = b.access(OPERATION_READ, uint16_t(target), 0);
        RegisterReply reply;
        if (!b.wait_reply(tag, 100 * FS_PER_US, reply)) {
            console.miss("filter: counter read of link %d (0x%04x) not answered within 100 us", link, target);
            ++wrong;
            continue;
        }
        if (reply.status != 0) {
            console.miss("filter: counter read of link %d (0x%04x) answered with status %d", link, target,
                         reply.status);
            ++wrong;
            continue;
        }
        wrong += !b.reference_model().filtered_read(link, reply.data, sent, reply.answered);
    }
    console.progress("filter: counters of %zu links read, %d wrong", wanted.size(), wrong);
}

// Poll the domain status until it shows the domain out of reset
void Scenario::wait_out_of_reset(const Statement& statement)
{
    Bench& b = bench();
    std::string domain = word(statement, 3);
    std::string upper = domain;
    std::transform(upper.begin(), upper.end(), upper.begin(), ::toupper);
    static const std::map<std::string, int> bits = {{"COMMAND", 2},   {"MERGE", 3},      {"SRAM", 4},
                                                    {"WORD_LEFT", 5}, {"WORD_RIGHT", 6}};
    auto found = bits.find(upper);
    if (found == bits.end())
        fail(statement, "'wait out_of_reset' takes a domain that the domain status shows");
    Time timeout = parse_time(word(statement, 2));
    Time start = b.now();
    int polls = 0;

    // the reset starts 32 oscillator cycles after its write, so see it begin first
    bool seen = false;
    while (b.now() - start < timeout) {
        uint32_t status = 0;
        ++polls;
        if (!read_register(address("DOMAIN_STATUS"), status))
            return;
        bool in_reset = status >> found->second & 1;
        if (in_reset && !seen)
            console.progress("domain status: %s in reset after %.2f us", domain.c_str(), to_us(b.now() - start));
        seen |= in_reset;
        if (seen && !in_reset) {
            console.progress("domain status: %s out of reset after %.2f us, %d reads", domain.c_str(),
                             to_us(b.now() - start), polls);
            return;
        }
    }
    console.miss("domain status: %s %s within %.0f us", domain.c_str(),
                 seen ? "did not leave reset" : "never showed a reset", to_us(timeout));
}

void Scenario::finish()
{
    Bench& b = bench();
    if (!drained_) {
        Statement drain{0, {"drain", "2ms"}};
        execute(drain);
    }
    ReferenceSummary summary = b.reference_model().finish(b.now() - 150 * FS_PER_US, true);
    console.progress("records: %llu hits sent, %llu records received, %llu required missing, %llu allowed losses, "
                     "%llu unexpected, %llu duplicates, %llu order errors, %llu losses reported in headers",
                     (unsigned long long)summary.emitted, (unsigned long long)summary.received,
                     (unsigned long long)summary.required_missing, (unsigned long long)summary.optional_missing,
                     (unsigned long long)summary.unexpected, (unsigned long long)summary.duplicates,
                     (unsigned long long)summary.order_errors, (unsigned long long)summary.reported_loss);
    console.progress("filters: %llu hits dropped, %llu judged while their filter changed, %llu dropped hits delivered",
                     (unsigned long long)summary.filtered, (unsigned long long)summary.filter_either,
                     (unsigned long long)summary.filtered_delivered);
    console.progress("blocks: %llu received, %d data blocks, shortest %d records, %llu records written to the SRAM",
                     (unsigned long long)b.host().blocks(), b.data_blocks(), b.shortest_block(),
                     (unsigned long long)b.records_written());
    b.conclude_training();
    b.training().summary();
    if (summary.emitted > 0 && summary.received == 0)
        console.miss("no record reached the host");
}

int Scenario::run(const std::string& corruption)
{
    corruption_ = corruption;
    settings_.corruption = corruption;
    console.progress("scenario %s:%s", path_.c_str(), title_.c_str());
    try {
        for (const Statement& statement : statements_)
            execute(statement);
        finish();
    } catch (const ScenarioError& error) {
        console.miss("scenario stopped, %s", error.message.c_str());
        return -1;
    } catch (const std::exception& error) {
        console.miss("scenario stopped by an exception: %s", error.what());
        return -1;
    }
    return console.misses();
}

}  // namespace tb
