// Link decoder reference model

#include "decoder_model.hpp"

#include <algorithm>
#include <cstdio>

namespace decoder_test {

std::string describe_entry(uint64_t entry) {
  char text[96];
  unsigned type = (entry >> 33) & 7;
  if (entry >> 35)
    std::snprintf(text, sizeof text, "hit ch %u en %u time %06x", unsigned(entry >> 31) & 15,
                  unsigned(entry >> 24) & 127, unsigned(entry) & 0xFFFFFF);
  else if (type == 2)
    std::snprintf(text, sizeof text, "marker %06x", unsigned(entry) & 0xFFFFFF);
  else if (type == 3)
    std::snprintf(text, sizeof text, "time-high %06x", unsigned(entry) & 0xFFFFFF);
  else if (type == 0) {
    static const char *kinds[] = {"link-down", "link-up", "epoch", "control 3", "control 4", "control 5",
                                  "control 6", "control 7"};
    std::snprintf(text, sizeof text, "%s epoch %u", kinds[(entry >> 30) & 7], unsigned(entry) & 0xFF);
  } else
    std::snprintf(text, sizeof text, "bad entry %09llx", (unsigned long long)entry);
  return text;
}

void DecoderModel::step(uint64_t cycle, const Inputs &inputs) {
  now_ = &inputs;

  // count ticks and error intervals
  if (inputs.tick_interval) errors_ = 0;
  if (inputs.tick_microsecond && up_) {
    ++silence_ticks_;
    ++stall_ticks_;
    if (silence_ticks_ >= SILENCE_TICKS || stall_ticks_ >= STALL_TICKS) take_down(cycle, true);
  }

  // follow the newest epoch while down and not waiting
  if (!up_ && !waiting_ && inputs.epoch_valid) {
    start_ = inputs.epoch_start & TIME_MASK;
    number_ = inputs.epoch_number & 0xFFF;
  }

  // A down link ignores markers for six cycles after it last saw no valid
  // epoch, because its local time settles on the new epoch as after a SYNC.
  if (!inputs.epoch_valid) settle_until_ = std::max(settle_until_, cycle + VALID_SETTLE);

  // act on a SYNC event
  if (inputs.epoch_event) {
    settle_until_ = cycle + SYNC_SETTLE;
    if (up_) {
      if (waiting_ || inputs.epoch_silent) {
        take_down(cycle, true);
        waiting_ = false;
      } else {
        waiting_ = true;
      }
    } else if (waiting_) {
      waiting_ = false;
      retrains.push_back(cycle);
    } else if (inputs.link_ready && !inputs.epoch_silent) {
      waiting_ = true;
    }
  }

  // judge each word by the filter settings of the cycle after its word_valid
  for (auto &pending : pipeline_) {
    if (pending.judged) continue;
    pending.judged = true;
    pending.dropped = filter_drops(pending.word, inputs.channel_mask, inputs.energy_threshold);
  }

  // classify words after a fixed delay
  if (inputs.word_valid) pipeline_.push_back({cycle + decision_delay_, inputs.word});
  while (!pipeline_.empty() && pipeline_.front().cycle <= cycle) {
    uint32_t word = pipeline_.front().word;
    filter_drop_ = pipeline_.front().dropped;
    pipeline_.erase(pipeline_.begin());
    classify(cycle, word, inputs);
  }

  // Drop the link without epoch or ready after the word, because a hit or
  // marker decided in the cycle that sees the change is still taken.
  if (!inputs.epoch_valid && up_) take_down(cycle, false);
  if (!inputs.link_ready) {
    if (up_) take_down(cycle, false);
    waiting_ = false;
  }

  // restart after a FIFO reset
  if (inputs.write_in_reset) {
    held_ = false;
    was_in_reset_ = true;
  } else if (was_in_reset_) {
    was_in_reset_ = false;
    if (up_) {
      write(cycle, entry_control(CONTROL_UP, number_), true);
      high_valid_ = false;
    }
  }

  // write a held marker
  if (held_ && inputs.write_level < MARKER_LEVEL) {
    held_ = false;
    write_timed(cycle, entry_marker(held_time_), held_time_);
  }
}

bool extend_word(uint32_t word, uint64_t local_time, uint64_t &extended) {
  int64_t local = int64_t(local_time & TIME_MASK);
  bool hit = word >> 31;
  int bits = hit ? 20 : 30;
  uint64_t value = hit ? (word & 0xFFFFF) : (word & 0x3FFFFFFF);
  uint64_t modulus = uint64_t(1) << bits;
  uint64_t difference = (value - uint64_t(local)) & (modulus - 1);
  int64_t offset = difference < modulus / 2 ? int64_t(difference) : int64_t(difference) - int64_t(modulus);
  if (offset < -WINDOW_BACK || offset >= WINDOW_FORWARD || local + offset < 0) return false;
  extended = uint64_t(local + offset) & TIME_MASK;
  return true;
}

bool DecoderModel::extend(uint32_t word, uint64_t time_base, uint64_t &extended) const {
  return extend_word(word, time_base - start_, extended);
}

void DecoderModel::classify(uint64_t cycle, uint32_t word, const Inputs &inputs) {
  bool stuck = word == 0 || word == 0xFFFFFFFF;
  bool hit = !stuck && (word >> 31);
  bool marker = !stuck && (word >> 30) == 1;

  // handle words while down
  if (!up_) {
    if (marker) {
      if (!inputs.link_ready || !inputs.epoch_valid || cycle <= settle_until_) return;
      uint64_t extended;
      if (extend(word, inputs.time_base, extended))
        bring_up(cycle, extended, word);
      else
        error(cycle, WINDOW);
    } else if (word == WORD_SYNC_ACK && waiting_ && inputs.link_ready) {
      waiting_ = false;
      start_ = inputs.epoch_start & TIME_MASK;
      number_ = inputs.epoch_number & 0xFFF;
    }
    return;
  }

  if (stuck) {
    count(ILLEGAL);
    take_down(cycle, true);
    return;
  }

  // extend hits and markers
  if (hit || marker) {
    if (last_word_valid_ && word == last_word_) {
      take_down(cycle, true);
      return;
    }
    last_word_valid_ = true;
    last_word_ = word;
    uint64_t extended;
    if (!extend(word, inputs.time_base, extended)) {
      error(cycle, WINDOW);
      return;
    }
    silence_ticks_ = 0;
    uint32_t low = extended & 0xFFFFFF;
    uint32_t step = (low - latest_) & 0xFFFFFF;
    if (!latest_valid_ || (step != 0 && step < 0x800000)) {
      latest_valid_ = true;
      latest_ = low;
      stall_ticks_ = 0;
    }
    if (held_) {
      held_ = false;
      count(COMPACTED);
    }
    // a dropped hit goes on as a marker with its extended time
    if (hit && filter_drop_) {
      ++filtered;
      hit = false;
    }
    if (hit)
      write_timed(cycle, entry_hit(word, extended), extended);
    else if (inputs.write_level < MARKER_LEVEL)
      write_timed(cycle, entry_marker(extended), extended);
    else {
      held_ = true;
      held_time_ = extended;
    }
    return;
  }

  // check control words
  if (word == WORD_IDLE) return;
  if (word == WORD_SYNC_ACK && waiting_) {
    waiting_ = false;
    if (held_) {
      held_ = false;
      count(COMPACTED);
    }
    start_ = inputs.epoch_start & TIME_MASK;
    number_ = inputs.epoch_number & 0xFFF;
    write(cycle, entry_control(CONTROL_EPOCH, number_), true);
    high_valid_ = false;
    latest_valid_ = false;
    return;
  }
  if (word == WORD_TRAIN || word == WORD_SYNC_ACK) {
    error(cycle, CONTROL);
    return;
  }
  error(cycle, ILLEGAL);
}

void DecoderModel::error(uint64_t cycle, Event kind) {
  count(kind);
  ++errors_;
  if (up_ && errors_ >= ERROR_LIMIT) take_down(cycle, true);
}

void DecoderModel::take_down(uint64_t cycle, bool retrain) {
  if (!up_) return;
  if (held_) {
    held_ = false;
    count(COMPACTED);
  }
  write(cycle, entry_control(CONTROL_DOWN, number_), true);
  count(DOWNS);
  set_up(cycle, false);
  if (retrain) retrains.push_back(cycle);
  last_word_valid_ = false;
  latest_valid_ = false;
  silence_ticks_ = 0;
  stall_ticks_ = 0;
}

void DecoderModel::bring_up(uint64_t cycle, uint64_t extended, uint32_t word) {
  set_up(cycle, true);
  write(cycle, entry_control(CONTROL_UP, number_), true);
  high_valid_ = false;
  write_timed(cycle, entry_marker(extended), extended);
  last_word_valid_ = true;
  last_word_ = word;
  latest_valid_ = true;
  latest_ = extended & 0xFFFFFF;
  silence_ticks_ = 0;
  stall_ticks_ = 0;
}

void DecoderModel::set_up(uint64_t cycle, bool value) {
  up_ = value;
  up_changes.push_back({cycle, value});
}

bool DecoderModel::write(uint64_t cycle, uint64_t entry, bool control) {
  if (now_->write_in_reset) {
    count(OVERFLOWS);
    return false;
  }
  if (now_->write_full) {
    if (control) throw ModelError("control entry meets a full FIFO, which the scenario must avoid");
    count(OVERFLOWS);
    return false;
  }
  entries.push_back({cycle, entry});
  return true;
}

void DecoderModel::write_timed(uint64_t cycle, uint64_t entry, uint64_t extended) {
  uint64_t high = (extended >> 24) & 0xFFFFFF;
  if (!high_valid_ || high != high_) {
    // a dropped time-high entry takes its hit or marker with it, and the pair counts once
    if (!write(cycle, entry_time_high(extended), false)) return;
    high_valid_ = true;
    high_ = high;
  }
  if (write(cycle, entry, false)) count(entry >> 35 ? HITS : MARKERS);
}

}  // namespace decoder_test
