// Readout PC and USB FIFO bridge model at the core ports

#pragma once

#include "common.hpp"

#include <deque>
#include <functional>
#include <map>
#include <vector>

namespace tb {

struct BridgePorts {
    uint32_t data_out;
    bool data_enable;
    uint8_t byte_enable;
    bool write_n;
    bool read_n;
    bool output_enable_n;
};

struct BridgeInputs {
    uint32_t data_in = 0;
    bool txe_n = true;
    bool rxf_n = true;
};

struct Block {
    int type = 0;
    int epoch = 0;
    int flags = 0;
    uint32_t sequence = 0;
    int loss = 0;
    std::vector<uint32_t> payload;
    Time received = 0;
};

struct RegisterReply {
    int tag = 0;
    int operation = 0;
    uint16_t address = 0;
    uint32_t write_data = 0;
    int status = -1;
    uint32_t data = 0;
    Time sent = 0;
    Time answered = 0;
};

class Host {
public:
    // one bridge clock edge: core outputs from the cycle that ends here, and
    // the core inputs for the cycle that starts here
    BridgeInputs edge(const BridgePorts& core, Time now);
    void reset_pins();

    void stall(Time from, Time to) { stalls_.push_back({from, to}); }
    bool stalled(Time now) const;
    int access(int operation, uint16_t address, uint32_t data, Time now);
    // a register command whose second word waits for release_held
    int access_held(int operation, uint16_t address, uint32_t data, Time now);
    void release_held();
    bool holding() const { return holding_; }
    bool command_waiting() const { return !to_core_.empty(); }
    bool pending(int tag) const { return pending_.count(tag) != 0; }
    const RegisterReply* reply(int tag) const;
    // a bridge reset may cut the block in flight, and the next block carries sequence 0
    void expect_restart() { restart_armed_ = true; }
    uint64_t cut_words() const { return cut_words_; }
    void set_corruption(const std::string& kind) { corruption_ = kind; }

    std::function<void(const Block&)> on_block;
    uint64_t words() const { return words_; }
    uint64_t blocks() const { return blocks_; }
    Time last_word_time() const { return last_word_; }
    size_t buffered() const { return stream_.size(); }

private:
    void parse(Time now);
    bool take_block(size_t& used, Block& block, std::string& fault);
    void check_block(const Block& block);

    struct Window {
        Time from, to;
    };
    std::vector<Window> stalls_;
    std::deque<uint32_t> to_core_;
    bool holding_ = false;
    uint32_t held_word_ = 0;
    std::map<int, RegisterReply> pending_;
    std::map<int, RegisterReply> answered_;
    int next_tag_ = 1;

    // pins of the cycle in progress
    BridgePorts pins_{0, false, 0xF, true, true, true};
    bool txe_pin_ = true;
    bool rxf_pin_ = true;
    bool bridge_drives_ = false;
    int writes_after_full_ = 0;
    int reset_cycles_ = 0;
    bool armed_ = false;

    std::vector<uint32_t> stream_;
    uint64_t words_ = 0;
    uint64_t blocks_ = 0;
    Time last_word_ = 0;
    bool sequence_known_ = false;
    uint32_t next_sequence_ = 0;
    bool framing_lost_ = false;
    bool restart_armed_ = false;
    uint64_t cut_words_ = 0;
    std::string corruption_;
    bool corrupted_ = false;
};

}  // namespace tb
