# Top-level testbench

TB_BUILD       := build/tb
TB_FILELIST    := rtl/files.f
TB_MODEL       := model/training/sampler.cpp model/training/training.cpp
TB_HARNESS     := $(filter-out tests/tb/selftest.cpp,$(wildcard tests/tb/*.cpp))
TB_HEADERS     := $(wildcard tests/tb/*.hpp) $(wildcard model/training/*.hpp)
TB_REGISTERS   := tests/cases/tb/registers.map
TB_CONFIG      := tests/tb/public.vlt
TB_SHORT_CASES := $(sort $(wildcard tests/cases/tb/short/*.tb))
TB_FULL_CASES  := $(sort $(wildcard tests/cases/tb/full/*.tb))
TB_PLANTED     := swap:tests/cases/tb/short/traffic_steady.tb bitflip:tests/cases/tb/short/traffic_steady.tb
TB_SHORT_DWELL := 64
TB_FULL_DWELL  := 1024
TB_JOBS        ?= $(shell nproc)
TB_COVERAGE_TARGET := 90

# The core's sources, without the top level and its vendor primitives
TB_RTL = $(filter-out rtl/top/%,$(shell cat $(TB_FILELIST)))

# Verilate the core with the harness: $(1) folder, $(2) dwell, $(3) extra flags
define tb_verilate
	@test -s $(TB_FILELIST) || { echo "tb: $(TB_FILELIST) is missing or empty"; exit 1; }
	@mkdir -p $(1)
	verilator --cc --exe --build -j 0 --top-module concentrator_core -GDWELL=$(2) \
	  -Wno-fatal --x-assign unique --x-initial unique $(3) \
	  -CFLAGS "-O2 -std=c++17 -DTB_DWELL=$(2) -DTB_PROBES -I$(CURDIR)/model/training -I$(CURDIR)/tests/tb" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --Mdir $(1) -o abiuret_tb $(TB_CONFIG) $(TB_RTL) $(abspath $(TB_HARNESS) $(TB_MODEL))
endef

$(TB_BUILD)/short/abiuret_tb: $(TB_FILELIST) $(shell cat $(TB_FILELIST) 2>/dev/null) $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL) $(TB_CONFIG)
	$(call tb_verilate,$(TB_BUILD)/short,$(TB_SHORT_DWELL),)

$(TB_BUILD)/full/abiuret_tb: $(TB_FILELIST) $(shell cat $(TB_FILELIST) 2>/dev/null) $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL) $(TB_CONFIG)
	$(call tb_verilate,$(TB_BUILD)/full,$(TB_FULL_DWELL),)

$(TB_BUILD)/coverage/abiuret_tb: $(TB_FILELIST) $(shell cat $(TB_FILELIST) 2>/dev/null) $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL) $(TB_CONFIG)
	$(call tb_verilate,$(TB_BUILD)/coverage,$(TB_SHORT_DWELL),--coverage-line)

$(TB_BUILD)/selftest: tests/tb/selftest.cpp $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL)
	@mkdir -p $(TB_BUILD)
	g++ -O2 -std=c++17 -Imodel/training -Itests/tb -o $@ tests/tb/selftest.cpp \
	  $(filter-out tests/tb/main.cpp tests/tb/bench.cpp tests/tb/scenario.cpp tests/tb/sweep.cpp,$(TB_HARNESS)) $(TB_MODEL)

.PHONY: tb-build tb-short tb-full tb-coverage

tb-build: $(TB_BUILD)/short/abiuret_tb $(TB_BUILD)/selftest

# CI run: short dwell, stalls, link errors, domain resets and drifting clocks
tb-short: tb-build
	python3 tests/tb/run_tests.py --binary $(TB_BUILD)/short/abiuret_tb --registers $(TB_REGISTERS) \
	  --logs $(TB_BUILD)/logs/short --jobs $(TB_JOBS) --timeout 900 --selftest $(TB_BUILD)/selftest \
	  --known-misses tests/known_misses.txt $(addprefix --planted ,$(TB_PLANTED)) $(TB_SHORT_CASES)

# Full dwell and full-length runs, outside CI
tb-full: $(TB_BUILD)/full/abiuret_tb
	python3 tests/tb/run_tests.py --binary $(TB_BUILD)/full/abiuret_tb --registers $(TB_REGISTERS) \
	  --logs $(TB_BUILD)/logs/full --jobs $(TB_JOBS) --timeout 7200 $(TB_FULL_CASES)

# Line coverage of the core over the short set; the annotated sources land in the build folder
tb-coverage: $(TB_BUILD)/coverage/abiuret_tb
	rm -rf $(TB_BUILD)/coverage/data $(TB_BUILD)/coverage/annotated
	mkdir -p $(TB_BUILD)/coverage/data
	-TB_COVERAGE_DIR=$(TB_BUILD)/coverage/data python3 tests/tb/run_tests.py \
	  --binary $(TB_BUILD)/coverage/abiuret_tb --registers $(TB_REGISTERS) \
	  --logs $(TB_BUILD)/logs/coverage --jobs $(TB_JOBS) --timeout 1800 $(TB_SHORT_CASES)
	python3 tests/tb/coverage.py --target $(TB_COVERAGE_TARGET) --annotate $(TB_BUILD)/coverage/annotated \
	  $(TB_BUILD)/coverage/data
