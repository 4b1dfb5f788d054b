// Scenario files

#pragma once

#include "bench.hpp"

#include <map>
#include <memory>
#include <string>
#include <vector>

namespace tb {

struct Statement {
    int line = 0;
    std::vector<std::string> words;
};

class Scenario {
public:
    bool load(const std::string& path);
    bool load_registers(const std::string& path);
    // returns the number of misses, or -1 when the scenario could not run
    int run(const std::string& corruption);
    void write_coverage(const std::string& path)
    {
        if (bench_)
            bench_->write_coverage(path);
    }

private:
    void execute(const Statement& statement);
    void configure(const Statement& statement);
    Bench& bench();
    std::vector<int> links(const std::string& text) const;
    int address(const std::string& text) const;
    void access(const Statement& statement, bool write);
    void finish();
    void measure_merge_wait(int link, Time limit);
    std::vector<uint8_t> values(const std::string& text, int limit) const;
    int filter_address(int link, const char* left, const char* right) const;
    void write_filters(const Statement& statement);
    void check_filters(const std::vector<int>& wanted);
    void check_filtered(const std::vector<int>& wanted);
    void wait_out_of_reset(const Statement& statement);
    bool read_register(int target, uint32_t& value);
    void reset_probe(const Statement& statement);
    void reset_access(const Statement& statement);
    void reference_access(const Statement& statement);
    bool judge_timed_read(const std::string& domain, int read_tag, bool check_value, uint32_t expect,
                          uint32_t mask, int attempt);
    void measure_access_latency();
    void open_reset_windows(const std::string& domain);
    void check_training(const std::vector<int>& wanted);
    void check_eye(const std::vector<int>& wanted);
    void check_word_phase(const std::vector<int>& wanted);
    void lock_sweep(const Statement& statement);

    std::string path_;
    std::string title_;
    std::vector<Statement> statements_;
    std::map<std::string, int> registers_;
    BenchSettings settings_;
    std::unique_ptr<Bench> bench_;
    std::vector<bool> dead_ = std::vector<bool>(LINKS, false);
    std::vector<Time> fault_start_ = std::vector<Time>(LINKS, -1);
    std::vector<uint64_t> fault_promise_ = std::vector<uint64_t>(LINKS, 0);
    bool drained_ = false;
    int access_latency_ = -1;
    std::vector<int> word_boundary_ = std::vector<int>(LINKS, -1);
    int power_ups_checked_ = 0;
    uint64_t lost_at_check_ = 0;
    std::string corruption_;
};

// thrown when a statement cannot be carried out
struct ScenarioError {
    std::string message;
};

Time parse_time(const std::string& text);
double parse_number(const std::string& text);

}  // namespace tb
