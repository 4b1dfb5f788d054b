// Synchronous SRAM model at the core ports

#include "sram.hpp"

namespace tb {

Sram::Sram() : memory_(WORDS, 0), written_(WORDS, 0)
{
    for (int i = 0; i < WRITE_LATENCY; ++i)
        commands_.push_back({false, false, 0});
    for (int i = 0; i < READ_LATENCY - WRITE_LATENCY - 1; ++i)
        read_data_.push_back(0);
}

uint64_t Sram::edge(const SramPorts& ports, bool in_reset, Time now)
{
    ++cycle_;
    constexpr uint64_t UNDRIVEN = 0xA5A5A5A5Aull;

    // The ports hold random values until the first reset reaches them, so
    // checks start once the output enable has been high for a while
    if (!armed_) {
        reset_cycles_ = ports.output_enable_n ? reset_cycles_ + 1 : 0;
        armed_ = reset_cycles_ >= 16;
        return UNDRIVEN;
    }

    // take this cycle's command
    Command command{!ports.chip_enable_n, !ports.write_n, ports.address & (WORDS - 1)};
    if (command.active) {
        if (ports.advance_load)
            console.miss("SRAM: burst advance used at address 0x%06x", command.address);
        if (command.write && ports.byte_write_n != 0)
            console.miss("SRAM: write with byte writes 0x%x, all four must be asserted", ports.byte_write_n);
        if (!command.write && ports.output_enable_n)
            console.miss("SRAM: read at 0x%06x with the output enable high", command.address);
    }
    if (ports.clock_enable_n && !in_reset && !ports.output_enable_n)
        console.miss("SRAM: clock enable deasserted");
    if (command.active && !command.write && commands_.back().active && commands_.back().write)
        console.miss("SRAM: read at 0x%06x in the cycle after a write, no deselect between them", command.address);
    if (command.active && command.write && commands_.back().active && !commands_.back().write)
        console.miss("SRAM: write at 0x%06x in the cycle after a read, no deselect between them", command.address);
    commands_.push_back(command);

    // the command two cycles back owns the data slot of this cycle
    Command slot = commands_.front();
    commands_.pop_front();
    uint64_t result = UNDRIVEN;
    bool write_slot = slot.active && slot.write;
    if (ports.data_enable && !write_slot)
        console.miss("SRAM: core drives data with no write two cycles before%s",
                     slot.active ? " (read and write data conflict)" : "");
    // a reset of the SRAM domain after the command leaves the bus undriven, so
    // the word holds no data and must not be read before it is written again
    if (write_slot && !ports.data_enable && ports.output_enable_n) {
        console.note("SRAM: write to 0x%06x cut off by the SRAM domain reset", slot.address);
        written_[slot.address] = 0;
        if (pending_low_address_ == (slot.address & ~1u))
            pending_low_address_ = 0xFFFFFFFF;
        write_slot = false;
    } else if (write_slot && !ports.data_enable) {
        console.miss("SRAM: write to 0x%06x without data two cycles later", slot.address);
    }
    if (write_slot && ports.data_enable) {
        uint64_t value = ports.data_out & 0xFFFFFFFFFull;
        memory_[slot.address] = value;
        written_[slot.address] = 1;
        ++writes_;
        if ((slot.address & 1) == 0) {
            pending_low_address_ = slot.address;
            pending_low_ = value;
        } else if (pending_low_address_ == slot.address - 1) {
            if (on_record)
                on_record(slot.address - 1, pending_low_, value, now);
            pending_low_address_ = 0xFFFFFFFF;
        }
    } else if (slot.active && !slot.write) {
        if (!written_[slot.address])
            console.miss("SRAM: read of 0x%06x, never written", slot.address);
        result = memory_[slot.address];
        ++reads_;
    } else {
        ++idle_;
    }

    // hand read data to the core in the cycle the read latency gives
    read_data_.push_back(result);
    uint64_t out = read_data_.front();
    read_data_.pop_front();
    return out;
}

}  // namespace tb
