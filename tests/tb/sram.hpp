// Synchronous SRAM model at the core ports

#pragma once

#include "common.hpp"

#include <deque>
#include <functional>
#include <vector>

namespace tb {

struct SramPorts {
    uint32_t address;
    uint64_t data_out;
    bool data_enable;
    uint8_t byte_write_n;
    bool write_n;
    bool chip_enable_n;
    bool advance_load;
    bool output_enable_n;
    bool clock_enable_n;
};

class Sram {
public:
    static constexpr uint32_t WORDS = 1u << 21;
    static constexpr int WRITE_LATENCY = 2;
    static constexpr int READ_LATENCY = 8;

    Sram();

    // ports driven in the cycle that ends at this edge; returns the
    // value for sram_data_in in the cycle that starts at this edge
    uint64_t edge(const SramPorts& ports, bool in_reset, Time now);
    void flip_bit(uint32_t address, int bit) { memory_[address] ^= uint64_t(1) << bit; }

    // every record written, as the core stored it
    std::function<void(uint32_t address, uint64_t low, uint64_t high, Time now)> on_record;
    uint64_t writes() const { return writes_; }
    uint64_t reads() const { return reads_; }
    uint64_t idle_cycles() const { return idle_; }
    void restart_statistics() { writes_ = reads_ = idle_ = 0; }

private:
    struct Command {
        bool active;
        bool write;
        uint32_t address;
    };
    std::vector<uint64_t> memory_;
    std::vector<uint8_t> written_;
    std::deque<Command> commands_;   // the last WRITE_LATENCY + 1 cycles
    std::deque<uint64_t> read_data_; // values for the coming cycles
    uint64_t cycle_ = 0;
    uint64_t writes_ = 0, reads_ = 0, idle_ = 0;
    uint32_t pending_low_address_ = 0xFFFFFFFF;
    uint64_t pending_low_ = 0;
    int reset_cycles_ = 0;
    bool armed_ = false;
};

}  // namespace tb
