// Top-level bench around the concentrator core

#pragma once

#include "chip.hpp"
#include "host.hpp"
#include "line.hpp"
#include "reference.hpp"
#include "sram.hpp"
#include "training_check.hpp"

#include <array>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

class Vconcentrator_core;
class VerilatedContext;
class VerilatedVcdC;

namespace tb {

struct Clock {
    const char* name;
    double period;          // nominal, fs
    double ppm = 0.0;       // fixed offset
    double wander_ppm = 0.0;
    double wander_period_ms = 1.0;
    bool locked = true;     // locked clocks keep exact multiples of the period
    bool running = false;
    Time origin = 0;
    uint64_t count = 0;
    Time next = 0;
    double next_exact = 0.0;
    uint8_t* port = nullptr;

    void start(Time first_rise);
    void advance();
};

struct BenchSettings {
    uint64_t seed = 1;
    // take the core's dwell from the build, so a full build runs full-dwell cases
#ifdef TB_DWELL
    int dwell = TB_DWELL;
#else
    int dwell = 64;
#endif
    double jitter_ps = 30.0;
    double drift_ps_per_ms = 5.0;
    double aperture_ps = 50.0;
    double tap_ps = 25.0;
    bool spread_phases = false;
    double bridge_ppm = 30.0;
    double bridge_wander_ppm = 20.0;
    double oscillator_ppm = 2000.0;
    double oscillator_wander_ppm = 5000.0;
    Time pll_lock_time = 20 * FS_PER_US;
    std::string trace;
    std::string corruption;
};

class Bench {
public:
    explicit Bench(const BenchSettings& settings);
    ~Bench();
    void write_coverage(const std::string& path);

    // time
    Time now() const { return now_; }
    void run(Time duration);
    bool run_until(const std::function<bool()>& done, Time timeout);

    // board events
    void reference(bool on);
    // The lock of one acquisition PLL (0 left, 1 right) falls at `from` for
    // `duration`, and every clock runs on
    void lock_loss(int pll, Time from, Time duration);
    void bridge_clock(bool on);
    void step_time(uint64_t units);
    bool time_step_pending() const { return time_step_at_ >= 0; }
    // the next power-up: oscillator edge shift and PLL lock time
    void power_up_settings(Time oscillator_shift, Time pll_lock_time);
    // reference cycle of the last release of the controlled start, from time 0
    int64_t start_release_cycle() const { return start_release_cycle_; }
    int access(int operation, uint16_t address, uint32_t data);
    bool wait_reply(int tag, Time timeout, RegisterReply& reply);

    // state for scenarios
    Chip& chip(int link) { return *chips_[link]; }
    Line& line(int link) { return *lines_[link]; }
    Host& host() { return host_; }
    Sram& sram() { return sram_; }
    Reference& reference_model() { return reference_; }
    TrainingCheck& training() { return training_; }
    int epoch() const { return epoch_; }
    bool trained(int link) const { return trained_[link]; }
    Time trained_at(int link) const { return trained_at_[link]; }
    int train_on_count(int link) const { return train_ons_[link]; }
    int train_off_count(int link) const { return train_offs_[link]; }
    Time last_train_on(int link) const { return last_train_on_[link]; }
    uint64_t side_cycle(int side) const { return side_cycle_[side]; }
    uint64_t records_written() const { return records_written_; }
    Time last_record_written() const { return last_record_written_; }
    Time record_written_after(Time from, uint64_t promise, int exclude_link) const;
    void note_record_writes(bool on) { keep_writes_ = on; }
    bool dropped_at_join(const Emitted& hit) const;
    uint32_t status_led() const;
    void conclude_training();
    // resets that the scenario requests change the epoch numbering
    void domain_reset(const std::string& domain);
    // times the controlled start has stopped the word clocks
    int controlled_starts() const { return controlled_starts_; }

    // Register access timed against a domain reset. The bench reads a few core
    // signals for this, which only the RTL build exposes.
    bool probes() const;
    bool step_until(const std::function<bool()>& done, Time timeout);
    int access_held(int operation, uint16_t address, uint32_t data);
    bool host_holding() const { return host_.holding(); }
    void release_held() { host_.release_held(); }
    bool host_command_waiting() const { return host_.command_waiting(); }
    uint64_t bridge_edges() const { return bridge_edges_; }
    bool bridge_in_reset() const;
    struct ResetWatch {
        bool active = false;
        int domain = -1;           // hub index 0 to 5, 6 for the bridge, -1 to measure the latency
        bool after_start = false;  // the reset ends after the controlled start, not after a pulse
        bool last_start_done = true;
        int latency = 0;           // bridge edges from handing over the held word to the hub taking it
        bool reset_seen = false;
        uint64_t release_edge = 0; // edge at which the held word is handed over
        bool released = false;
        bool last_in_reset = false;
        uint64_t first_edge = 0;   // first edge at which the domain is sampled out of reset
        uint64_t access_edge = 0;  // edge at which the hub samples access_valid
        int requests = 0;          // requests the hub raised to the domain
        bool command_ready = false;  // bridge domain: rxf_n low at the first edge
        bool read_started = false;   // bridge domain: the bridge reads in its first cycle
    };
    ResetWatch& watch() { return watch_; }

    // Command frames and the resets around them, for cases that aim a loss
    // of lock at a frame. Times are those of command clock edges.
    struct FrameEvent {
        int board;
        bool complete;  // parity bit taken, else start bit
        bool valid;     // good parity
        Time launched;  // edge that drove the start bit
        int opcode;
        int chip;
    };
    std::function<void(const FrameEvent&)> on_frame;
    std::function<void(int link, int opcode, Time seen)> on_request;
    std::function<void(bool asserted, Time at)> on_command_reset;
    bool requesting(int link, int& opcode) const;
    bool board_in_frame(int board) const { return decoders_[size_t(board)].in_frame(); }
    Time last_launch(int board) const { return last_launch_[size_t(board)]; }
    std::vector<Time> oscillator_edges(int count) const;
    Time command_edge_after(Time at) const;

    // hit words from the start on the line to the decoder's filter decision
    struct Latency {
        uint64_t count = 0;
        Time lowest = INT64_MAX;
        Time highest = 0;
        int highest_link = -1;
    };
    const Latency& filter_latency() const { return latency_; }
    std::vector<Block>& status_blocks() { return status_blocks_; }
    // records handed to the burst writer, and what the last resets found buffered, from the core probes
    uint64_t records_handed() const { return records_handed_; }
    uint64_t records_received() const { return records_received_; }
    int writer_buffer_at_reset() const { return writer_buffer_at_reset_; }
    int output_blocks_at_reset() const { return output_blocks_at_reset_; }
    // blocks of a kind lost at the bridge since the last call: "loss", "status" or "epoch_start"
    int lost_at_bridge(const std::string& kind);
    int data_blocks() const { return data_blocks_; }
    int shortest_block() const { return shortest_block_; }
    std::array<int, 511>& block_lengths() { return block_lengths_; }

    struct Written {
        Time at;
        uint64_t record;
    };
    const std::vector<Written>& writes() const { return writes_; }

private:
    void step();
    void word_edge(int side);
    void command_edge();
    void sram_edge();
    void bridge_edge();
    void block(const Block& block);
    void reference_lost_block(const Block& received);
    void stop_word_clocks();
    void restart_word_clock(int side, Time at);
    void watch_reset();
    void watch_bridge_edge();
    void watch_merge_edge(bool before_edge);
    void watch_output_fifo();
    void watch_framer();
    void follow_block(const Block& received);
    void watch_command_reset();
    void watch_requests();
    void watch_words(int side);

    BenchSettings settings_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vconcentrator_core> top_;
    VerilatedVcdC* trace_ = nullptr;
    Time now_ = 0;

    enum { WORD_LEFT, WORD_RIGHT, MERGE, COMMAND, SRAM, BRIDGE, OSCILLATOR, CLOCKS };
    std::array<Clock, CLOCKS> clocks_;
    std::array<Time, 2> side_phase_{};
    Time merge_phase_ = 0;
    std::array<uint64_t, 2> side_cycle_{};
    std::array<bool, 2> side_stopped_{};
    std::array<Time, 2> stopped_at_{};
    std::array<uint32_t, 4> pending_samples_{};
    std::array<bool, 2> samples_due_{};

    bool reference_on_ = true;
    Time reference_since_ = 0;
    Time reference_stopped_at_ = 0;
    bool bridge_on_ = true;
    Time bridge_since_ = 0;

    std::vector<std::unique_ptr<Chip>> chips_;
    std::vector<std::unique_ptr<Line>> lines_;
    std::array<Line*, LINKS> line_pointers_{};
    std::vector<FrameDecoder> decoders_;
    Sram sram_;
    Host host_;
    Reference reference_;
    TrainingCheck training_;
    Time acquisition_lock_time_;
    std::array<Time, 2> unlock_from_{{-1, -1}};
    std::array<Time, 2> unlock_to_{{-1, -1}};

    int epoch_ = 0;
    int epoch_number_ = 0;
    bool numbered_ = false;
    std::array<bool, LINKS> trained_{};
    std::array<Time, LINKS> trained_at_{};
    std::array<int, LINKS> train_ons_{};
    std::array<int, LINKS> train_offs_{};
    std::array<Time, LINKS> last_train_on_{};
    std::array<std::vector<Time>, LINKS> train_off_times_{};

    uint64_t sram_pending_data_ = 0;
    bool sram_due_ = false;
    BridgeInputs bridge_pending_{};
    bool bridge_due_ = false;
    bool eclk_stop_ = false;
    int controlled_starts_ = 0;
    uint64_t bridge_edges_ = 0;
    ResetWatch watch_;
    int64_t start_release_cycle_ = -1;
    Time time_step_at_ = -1;
    uint64_t time_step_units_ = 0;
    bool trace_frames_ = false;
    bool trace_blocks_ = false;

    // command resets, requests and frame starts
    uint64_t command_edges_ = 0;
    bool command_reset_ = false;
    bool startup_due_ = false;
    uint64_t reset_edge_ = 0;
    std::array<Time, BOARDS> last_launch_{};
    std::array<Time, BOARDS> frame_start_{};
    std::array<uint64_t, BOARDS> frame_start_edge_{};
    std::array<int, LINKS> request_opcode_{};  // 0 while no request

    // hit words on their way to the decoders
    std::array<std::deque<std::pair<uint32_t, Time>>, LINKS> in_flight_;
    Latency latency_;
    int latency_misses_ = 0;

    uint64_t records_written_ = 0;
    uint64_t records_received_ = 0;
    uint64_t records_handed_ = 0;
    bool writer_in_reset_ = true;
    int writer_held_ = 0;
    int writer_buffer_at_reset_ = -1;
    bool output_in_reset_ = true;
    int output_blocks_ = 0;
    int output_blocks_at_reset_ = -1;
    uint64_t discarded_reported_ = 0;
    uint64_t written_at_loss_ = 0;
    bool reference_reported_ = false;
    Time last_record_written_ = 0;
    bool keep_writes_ = true;
    std::vector<Written> writes_;
    std::vector<Block> status_blocks_;
    int data_blocks_ = 0;
    int last_data_epoch_ = -1;
    bool last_boundary_ = false;
    bool short_unexplained_ = false;
    uint32_t short_sequence_ = 0;
    std::vector<Time> restarts_;
    Time short_received_ = 0;
    int shortest_block_ = 1000;
    std::array<int, 511> block_lengths_{};

    // blocks that the framer ended and the host has not received whole
    struct Framed {
        int type;
        int epoch;
        int loss;
        std::vector<uint32_t> payload;
    };
    std::vector<uint32_t> framing_;
    std::deque<Framed> framed_;
    uint64_t lost_account_ = 0;
    int lost_loss_ = 0;
    int lost_status_ = 0;
    int lost_epoch_start_ = 0;
};

}  // namespace tb
