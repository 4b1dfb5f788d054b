// Losses of lock aimed at command frames

#include "scenario.hpp"

#include <array>
#include <set>

namespace tb {

namespace {

// The supervisor takes a lock through two synchronizer stages, and its
// registered hold and reset outputs follow, so the resets assert on the
// fourth oscillator edge that samples the lock low
constexpr int RESET_EDGE = 3;

constexpr Time LOSS_LENGTH = FS_PER_US;
constexpr Time QUIET_LIMIT = 20 * FS_PER_US;

// a TRAIN_OFF follows its request by the request synchronizer when the board is free
constexpr Time OFF_DELAY = 3 * REFERENCE_PERIOD;
constexpr Time FREE_SPAN = 40 * REFERENCE_PERIOD;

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

const char* kind_name(int opcode)
{
    return opcode == OP_SYNC ? "SYNC" : opcode == OP_TRAIN_ON ? "TRAIN_ON" : "TRAIN_OFF";
}

struct Aim {
    bool active = false;
    Time launch = 0;   // predicted start bit
    Time edge = 0;     // oscillator edge predicted to assert the resets
    int board = 0;
    int chip = -1;     // -1 for a SYNC, which every board sends
    Time landed = -1;
    int landed_bit = -1;
};

// clear the bench's frame hooks when the sweep ends
struct Hooks {
    Bench& bench;
    ~Hooks()
    {
        bench.on_frame = nullptr;
        bench.on_request = nullptr;
        bench.on_command_reset = nullptr;
    }
};

}  // namespace

// Lose the lock of one acquisition PLL so that the supervisor's resets
// assert in a chosen bit of a frame, once for every bit asked for. The frame
// is predicted from the line, the requests and the reset release, and a loss
// counts for its bit only when the predicted frame then arrives whole.
void Scenario::lock_sweep(const Statement& statement)
{
    Bench& b = bench();
    if (!b.probes())
        fail(statement, "'lock_sweep' needs the RTL bench, which reads the requests and resets from the core");
    const std::string& pll_name = word(statement, 1);
    if (pll_name != "left" && pll_name != "right")
        fail(statement, "'lock_sweep' takes the left or right PLL");
    int pll = pll_name == "right";
    const std::string& kind_text = word(statement, 2);
    int kind = OP_TRAIN_OFF;
    if (kind_text == "sync")
        kind = OP_SYNC;
    else if (kind_text == "train_on")
        kind = OP_TRAIN_ON;
    else if (kind_text != "train_off")
        fail(statement, "'lock_sweep' aims at sync, train_on or train_off frames");
    std::set<int> wanted;
    for (uint8_t bit : values(word(statement, 3), 9))
        wanted.insert(bit);
    Time budget = statement.words.size() > 4 ? parse_time(statement.words[4]) : 20 * FS_PER_MS;

    console.progress("lock sweep: %s PLL, losses of lock aimed at bits %s of %s frames", pll_name.c_str(),
                     word(statement, 3).c_str(), kind_name(kind));
    std::set<int> covered;
    Aim aim;
    bool recovering = false;
    Time released = b.now();
    Time release_edge = -1;
    Time sync_delay = -1;
    int losses = 0, aimed = 0;
    size_t turn = 0;
    std::vector<int> order(wanted.begin(), wanted.end());

    // outcome of the losses that landed in each bit: whole, cut or changed, no frame
    std::vector<std::array<int, 3>> outcomes(9, {0, 0, 0});
    std::vector<Time> off_seen(LINKS, -1);
    Time off_delay = OFF_DELAY;

    // place a loss so that its resets land in a bit still wanted, taking the bits in turn
    auto try_aim = [&](Time launch, int board, int chip) {
        if (aim.active || recovering)
            return;
        std::vector<Time> edges = b.oscillator_edges(48);
        for (size_t step = 0; step < order.size(); ++step) {
            int bit = order[(turn + step) % order.size()];
            if (covered.count(bit))
                continue;
            Time from = launch + bit * REFERENCE_PERIOD + FS_PER_NS;
            Time to = launch + (bit + 1) * REFERENCE_PERIOD - FS_PER_NS;
            for (size_t i = 0; i + RESET_EDGE < edges.size(); ++i) {
                if (edges[i] <= b.now() || edges[i + RESET_EDGE] <= from || edges[i + RESET_EDGE] >= to)
                    continue;
                aim = Aim{};
                aim.active = true;
                aim.launch = launch;
                aim.edge = edges[i + RESET_EDGE];
                aim.board = board;
                aim.chip = chip;
                recovering = true;
                turn = (turn + step + 1) % order.size();
                ++losses;
                ++aimed;
                console.progress("lock sweep: aim at bit %d of the %s%s launched at %.3f us on board %d", bit,
                                 kind_name(kind), chip < 0 ? "" : (" to chip " + std::to_string(chip)).c_str(),
                                 to_us(launch), board);
                b.lock_loss(pll, edges[i], LOSS_LENGTH);
                return;
            }
        }
    };

    Hooks hooks{b};
    b.on_command_reset = [&](bool asserted, Time at) {
        if (asserted) {
            if (aim.active && aim.landed < 0) {
                aim.landed = at;
                aim.landed_bit = int((at - aim.launch) / REFERENCE_PERIOD);
                if (at != aim.edge)
                    console.note("lock sweep: resets asserted at %.4f us, predicted %.4f us", to_us(at),
                                 to_us(aim.edge));
            }
            return;
        }
        recovering = false;
        released = at;
        release_edge = b.command_edge_after(at);
        if (kind == OP_SYNC && sync_delay >= 0)
            try_aim(release_edge + sync_delay, 0, -1);
    };
    b.on_request = [&](int link, int opcode, Time seen) {
        if (opcode != OP_TRAIN_OFF || kind != OP_TRAIN_OFF)
            return;
        int board = link / 8;
        int other = 0;
        for (int chip = 0; chip < 8; ++chip) {
            int pending = 0;
            if (board * 8 + chip != link && b.requesting(board * 8 + chip, pending))
                ++other;
        }
        if (other > 0 || b.board_in_frame(board) || b.last_launch(board) + FREE_SPAN > seen) {
            off_seen[size_t(link)] = -1;
            return;
        }
        off_seen[size_t(link)] = seen;
        try_aim(seen + off_delay, board, link % 8);
    };
    b.on_frame = [&](const Bench::FrameEvent& frame) {
        if (!frame.complete)
            return;

        // learn the delays from what the line shows
        if (frame.valid && frame.opcode == OP_SYNC && frame.board == 0 && release_edge >= 0) {
            sync_delay = frame.launched - release_edge;
            release_edge = -1;
        }
        if (frame.valid && frame.opcode == OP_TRAIN_OFF && off_seen[size_t(frame.board * 8 + frame.chip)] >= 0) {
            off_delay = frame.launched - off_seen[size_t(frame.board * 8 + frame.chip)];
            off_seen[size_t(frame.board * 8 + frame.chip)] = -1;
        }

        // judge the aimed frame
        if (aim.active && frame.board == aim.board && frame.launched == aim.launch) {
            aim.active = false;
            bool whole = frame.valid && frame.opcode == kind && (aim.chip < 0 || frame.chip == aim.chip);
            if (aim.landed < 0 || aim.landed_bit < 0 || aim.landed_bit > 8) {
                console.progress("lock sweep: the resets did not land in the aimed frame, not counted");
            } else if (whole) {
                ++outcomes[size_t(aim.landed_bit)][0];
                if (wanted.count(aim.landed_bit))
                    covered.insert(aim.landed_bit);
                console.progress("lock sweep: resets in bit %d, the %s arrived whole", aim.landed_bit,
                                 kind_name(kind));
            } else {
                ++outcomes[size_t(aim.landed_bit)][1];
                console.progress("lock sweep: resets in bit %d, the frame launched there arrived as %s", aim.landed_bit,
                                 frame.valid ? ("opcode " + std::to_string(frame.opcode) + " to chip " +
                                                std::to_string(frame.chip)).c_str()
                                             : "a frame with bad parity");
            }
        }

        // a TRAIN_ON with two more waiting on its board is followed by two more, back to back
        if (kind == OP_TRAIN_ON && frame.valid && frame.opcode == OP_TRAIN_ON) {
            int waiting = 0;
            for (int chip = 0; chip < 8; ++chip) {
                int opcode = 0;
                if (chip != frame.chip && b.requesting(frame.board * 8 + chip, opcode) && opcode == OP_TRAIN_ON)
                    ++waiting;
            }
            if (waiting >= 2)
                try_aim(frame.launched + 26 * REFERENCE_PERIOD, frame.board, -1);
        }
    };

    // start from a loss of lock, whose release brings a SYNC and a retrain
    Time start = b.now();
    recovering = true;
    ++losses;
    b.lock_loss(pll, b.now() + REFERENCE_PERIOD, LOSS_LENGTH);
    while (covered.size() < wanted.size() && b.now() - start < budget) {
        b.run(FS_PER_US);
        if (aim.active && b.now() > aim.launch + 40 * REFERENCE_PERIOD) {
            if (aim.landed_bit >= 0 && aim.landed_bit <= 8)
                ++outcomes[size_t(aim.landed_bit)][2];
            console.progress("lock sweep: no frame launched at %.3f us on board %d, not counted", to_us(aim.launch),
                             aim.board);
            aim.active = false;
        }
        if (recovering || aim.active)
            continue;

        // start again from a loss when no frame of the kind is coming
        bool trained = true;
        for (int link = 0; link < LINKS; ++link)
            trained &= dead_[link] || b.trained(link);
        bool quiet = kind == OP_TRAIN_OFF ? trained : true;
        if (quiet && b.now() - released > QUIET_LIMIT) {
            recovering = true;
            ++losses;
            b.lock_loss(pll, b.now() + REFERENCE_PERIOD, LOSS_LENGTH);
        }
    }

    // wait for the last release before the scenario goes on
    b.run_until([&] { return !recovering; }, FS_PER_MS);
    std::string missing;
    for (int bit : wanted) {
        if (!covered.count(bit))
            missing += " " + std::to_string(bit);
        console.progress("lock sweep: %s PLL, %s bit %d: %d losses with the frame whole, %d with it cut or changed, "
                         "%d with no frame",
                         pll_name.c_str(), kind_name(kind), bit, outcomes[size_t(bit)][0], outcomes[size_t(bit)][1],
                         outcomes[size_t(bit)][2]);
    }
    console.progress("lock sweep: %s PLL, %d losses of lock, %d aimed, %zu of %zu bits of the %s reached in %.1f us",
                     pll_name.c_str(), losses, aimed, covered.size(), wanted.size(), kind_name(kind),
                     to_us(b.now() - start));
    if (!missing.empty())
        console.miss("lock sweep: no loss of lock of the %s PLL counted in bits%s of a %s within %.0f us",
                     pll_name.c_str(), missing.c_str(), kind_name(kind), to_us(budget));
}

}  // namespace tb
