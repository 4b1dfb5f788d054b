// Readout PC and USB FIFO bridge model at the core ports

#include "host.hpp"

namespace tb {

bool Host::stalled(Time now) const
{
    for (const Window& window : stalls_)
        if (now >= window.from && now < window.to)
            return true;
    return false;
}

int Host::access(int operation, uint16_t address, uint32_t data, Time now)
{
    int tag = next_tag_;
    next_tag_ = next_tag_ % 4095 + 1;
    RegisterReply request;
    request.tag = tag;
    request.operation = operation;
    request.address = address;
    request.write_data = data;
    request.sent = now;
    pending_[tag] = request;
    answered_.erase(tag);
    to_core_.push_back(uint32_t(operation) << 28 | uint32_t(tag) << 16 | address);
    to_core_.push_back(data);
    return tag;
}

int Host::access_held(int operation, uint16_t address, uint32_t data, Time now)
{
    int tag = access(operation, address, data, now);
    held_word_ = to_core_.back();
    to_core_.pop_back();
    holding_ = true;
    return tag;
}

void Host::release_held()
{
    if (!holding_)
        return;
    to_core_.push_back(held_word_);
    holding_ = false;
}

const RegisterReply* Host::reply(int tag) const
{
    auto found = answered_.find(tag);
    return found == answered_.end() ? nullptr : &found->second;
}

void Host::reset_pins()
{
    pins_ = {0, false, 0xF, true, true, true};
    bridge_drives_ = false;
}

BridgeInputs Host::edge(const BridgePorts& core, Time now)
{
    BridgeInputs inputs;

    // The ports hold random values until the first reset reaches them, so
    // the bridge listens once the strobes have been high for a while
    if (!armed_) {
        bool quiet = core.write_n && core.read_n && core.output_enable_n;
        reset_cycles_ = quiet ? reset_cycles_ + 1 : 0;
        armed_ = reset_cycles_ >= 16;
        pins_ = {0, false, 0xF, true, true, true};
        txe_pin_ = stalled(now);
        rxf_pin_ = to_core_.empty();
        inputs.txe_n = txe_pin_;
        inputs.rxf_n = rxf_pin_;
        return inputs;
    }

    // data on the pins in the cycle that ends here
    uint32_t bus = 0x0BADBEEF;
    if (bridge_drives_ && pins_.data_enable)
        console.miss("bridge: core and bridge drive the data bus together");
    if (bridge_drives_)
        bus = to_core_.empty() ? 0xDEADDA7A : to_core_.front();
    else if (pins_.data_enable)
        bus = pins_.data_out;

    // bridge takes a written word
    if (!pins_.write_n) {
        if (!pins_.data_enable)
            console.miss("bridge: write strobe while the core does not drive the data bus");
        if (pins_.byte_enable != 0xF)
            console.miss("bridge: byte enables 0x%x on a write", pins_.byte_enable);
        if (txe_pin_ && ++writes_after_full_ > 3)
            console.miss("bridge: overrun, word %d after txe_n went high", writes_after_full_);
        uint32_t word = pins_.data_out;
        ++words_;
        last_word_ = now;
        if (!corruption_.empty() && !corrupted_ && words_ > 200) {
            if (corruption_ == "bitflip") {
                word ^= 0x00010000;
                corrupted_ = true;
            }
        }
        stream_.push_back(word);
    }
    if (!txe_pin_)
        writes_after_full_ = 0;

    // bridge gives up a word to the core
    if (!pins_.output_enable_n && !pins_.read_n && !rxf_pin_) {
        if (!bridge_drives_)
            console.miss("bridge: read strobe before the bridge drives the bus");
        else if (!to_core_.empty())
            to_core_.pop_front();
    }

    // core inputs for the next cycle come from the pins of this one
    inputs.data_in = bus;
    inputs.txe_n = txe_pin_;
    inputs.rxf_n = rxf_pin_;

    // pins of the next cycle
    bridge_drives_ = !pins_.output_enable_n;
    txe_pin_ = stalled(now);
    rxf_pin_ = to_core_.empty();
    pins_ = core;

    parse(now);
    return inputs;
}

bool Host::take_block(size_t& used, Block& block, std::string& fault)
{
    used = 0;
    if (stream_.size() < 3)
        return false;
    uint32_t header = stream_[0];
    block.type = int(header >> 28);
    block.epoch = int((header >> 16) & 0xFFF);
    block.flags = int(header & 0xFF);
    block.sequence = stream_[1];
    block.loss = int(stream_[2] >> 16);
    int length = int(stream_[2] & 0xFFFF);
    if (block.type < 1 || block.type > 3 || (header & 0xFF00) != 0 || length > 1020) {
        fault = "bad header";
        used = 1;
        return true;
    }
    if (stream_.size() < size_t(length) + 4)
        return false;
    uint32_t crc = crc32_words(stream_.data(), size_t(length) + 3);
    if (crc != stream_[size_t(length) + 3]) {
        char text[96];
        std::snprintf(text, sizeof text, "CRC 0x%08x, expected 0x%08x", stream_[size_t(length) + 3], crc);
        fault = text;
        used = 1;
        return true;
    }
    block.payload.assign(stream_.begin() + 3, stream_.begin() + 3 + length);
    used = size_t(length) + 4;
    return true;
}

void Host::parse(Time now)
{
    for (;;) {
        size_t used = 0;
        Block block;
        std::string fault;
        if (!take_block(used, block, fault))
            return;
        if (!fault.empty()) {
            if (restart_armed_) {
                cut_words_ += used;
                stream_.erase(stream_.begin(), stream_.begin() + used);
                continue;
            }
            if (!framing_lost_)
                console.miss("host: %s at block %llu, searching for the next block", fault.c_str(),
                             (unsigned long long)blocks_);
            framing_lost_ = true;
            stream_.erase(stream_.begin(), stream_.begin() + used);
            continue;
        }
        framing_lost_ = false;
        stream_.erase(stream_.begin(), stream_.begin() + used);
        block.received = now;
        ++blocks_;
        check_block(block);
        if (on_block)
            on_block(block);
    }
}

void Host::check_block(const Block& block)
{
    if (restart_armed_ && block.sequence == 0) {
        restart_armed_ = false;
        sequence_known_ = false;
        if (cut_words_ > 0)
            console.progress("host: restart after a bridge reset, %llu words of a cut block dropped",
                             (unsigned long long)cut_words_);
    }
    if (sequence_known_ && block.sequence != next_sequence_)
        console.miss("host: sequence number %u, expected %u", block.sequence, next_sequence_);
    sequence_known_ = true;
    next_sequence_ = block.sequence + 1;

    size_t length = block.payload.size();
    if (block.type == 1 && (length == 0 || length % 2 != 0 || length > 1020))
        console.miss("host: data block with %zu payload words", length);
    if (block.type == 2 && length == 0)
        console.miss("host: status block without an event code");
    if (block.type == 3) {
        if (block.epoch != 0 || block.flags != 0 || block.loss != 0)
            console.miss("host: register block header 0x%x epoch %d flags 0x%02x loss %d, expected all zero",
                         block.type, block.epoch, block.flags, block.loss);
        if (length != 2) {
            console.miss("host: register block with %zu payload words", length);
            return;
        }
        int tag = int((block.payload[0] >> 16) & 0xFFF);
        auto found = pending_.find(tag);
        if (found == pending_.end()) {
            console.miss("host: register block with unknown tag %d", tag);
            return;
        }
        RegisterReply reply = found->second;
        pending_.erase(found);
        reply.status = int(block.payload[0] >> 30);
        reply.data = block.payload[1];
        reply.answered = block.received;
        if ((block.payload[0] & 0xFFFF) != reply.address)
            console.miss("host: register block for tag %d carries address 0x%04x, sent 0x%04x", tag,
                         block.payload[0] & 0xFFFF, reply.address);
        if ((block.payload[0] >> 28 & 3) != 0)
            console.miss("host: register block bits 29:28 are not zero");
        if (reply.status != 0 && reply.data != 0)
            console.miss("host: register error answer carries data 0x%08x", reply.data);
        answered_[tag] = reply;
    }
}

}  // namespace tb
