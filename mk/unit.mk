# Unit tests of the merge tree, the link decoder and the receiver side

UNIT_BUILD    := build/unit
UNIT_TIMEOUT  := 300
UNIT_RECEIVER_TIMEOUT := 900
UNIT_VERILATE := verilator --cc --exe --build -j 0 -Wno-fatal --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

UNIT_MERGE_RTL     = rtl/abiuret_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/merge/*.sv))
UNIT_MERGE_SOURCES := $(addprefix tests/unit/merge/,bench.cpp reference.cpp scenarios.cpp)
UNIT_MERGE_HEADERS := tests/unit/merge/scenario.hpp
UNIT_MERGE_CASES    = $(sort $(filter-out %.md %.rst tests/cases/merge/README%,$(wildcard tests/cases/merge/*)))
UNIT_MERGE_TESTS   := random_ties:1 random_ties:2 random_backpressure:3 random_backpressure:4 random_wrap:5 \
  quiet_links:6 quiet_links:7 link_down_queued:8 link_down_queued:9 link_leave:10 sync_barrier:11 \
  sync_barrier:12 link_up_epoch_change:13 link_up_epoch_change:14 behind_link:15 fifty_hours:16 throughput:17 \
  merge_reset:18 floor_run:19 floor_run:20

UNIT_DECODER_RTL     = rtl/abiuret_pkg.sv rtl/link/link_decoder.sv
UNIT_DECODER_SOURCES := $(addprefix tests/unit/decoder/,decoder_bench.cpp decoder_model.cpp)
UNIT_DECODER_HEADERS := tests/unit/decoder/decoder_model.hpp

$(UNIT_BUILD)/merge/merge_bench: $(UNIT_MERGE_RTL) $(UNIT_MERGE_SOURCES) $(UNIT_MERGE_HEADERS)
	@test -f rtl/merge/merge_tree.sv || { echo "unit: rtl/merge/merge_tree.sv is missing"; exit 1; }
	$(UNIT_VERILATE) --top-module merge_tree --Mdir $(UNIT_BUILD)/merge -o merge_bench \
	  -CFLAGS "-I$(CURDIR)/tests/unit/merge" $(UNIT_MERGE_RTL) $(abspath $(UNIT_MERGE_SOURCES))

$(UNIT_BUILD)/decoder/decoder_bench: $(UNIT_DECODER_RTL) $(UNIT_DECODER_SOURCES) $(UNIT_DECODER_HEADERS)
	$(UNIT_VERILATE) --top-module link_decoder --Mdir $(UNIT_BUILD)/decoder -o decoder_bench \
	  -CFLAGS "-I$(CURDIR)/tests/unit/decoder" $(UNIT_DECODER_RTL) $(abspath $(UNIT_DECODER_SOURCES))

.PHONY: unit-test unit-merge-bench unit-decoder-bench

unit-merge-bench: $(UNIT_BUILD)/merge/merge_bench
unit-decoder-bench: $(UNIT_BUILD)/decoder/decoder_bench

# Each run is one line in the tally. A planted run spoils the expectations and
# must fail, so that a bench which cannot see a difference is caught.
# A run listed in tests/known_misses.txt as unit/NAME must fail, and is
# reported with its cause; once it passes it fails the tally until removed.
unit-test:
	@mkdir -p $(UNIT_BUILD)/logs
	@test -f tests/known_misses.txt || { echo "unit: tests/known_misses.txt is missing"; echo "0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; listed=0; \
	reason() { awk -v name="unit/$$1" '$$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print; exit }' tests/known_misses.txt; }; \
	record() { cause=$$(reason "$$2"); \
	  if [ -n "$$cause" ]; then \
	    if [ "$$1" = 0 ]; then failed=$$((failed + 1)); echo "unit: PASS? $$2 passes now; remove it from the list of misses"; \
	    else listed=$$((listed + 1)); echo "unit: MISS $$2 (log $$3), listed: $$cause"; fi; \
	  elif [ "$$1" = 0 ]; then passed=$$((passed + 1)); echo "unit: PASS $$2"; \
	  else failed=$$((failed + 1)); echo "unit: FAIL $$2 (log $$3)"; tail -n 4 "$$3" | sed 's/^/  /'; fi; }; \
	run() { name=$$1; shift; log=$(UNIT_BUILD)/logs/$$name.log; status=0; \
	  timeout $(UNIT_TIMEOUT) "$$@" > "$$log" 2>&1 || status=$$?; record $$status "$$name" "$$log"; }; \
	planted() { name=$$1; shift; log=$(UNIT_BUILD)/logs/$$name.log; status=0; \
	  timeout $(UNIT_TIMEOUT) "$$@" > "$$log" 2>&1 || status=$$?; \
	  if [ $$status = 1 ] && grep -q '^FAIL' "$$log"; then record 0 "$$name (failed as it must)" "$$log"; \
	  else record 1 "$$name (did not fail)" "$$log"; fi; }; \
	echo "unit: building the merge bench"; \
	if $(MAKE) --no-print-directory unit-merge-bench > $(UNIT_BUILD)/logs/merge_build.log 2>&1; then \
	  merge=$(UNIT_BUILD)/merge/merge_bench; \
	  for test in $(UNIT_MERGE_TESTS); do \
	    run merge_$${test%%:*}_$${test##*:} $$merge --test $${test%%:*} --seed $${test##*:}; \
	  done; \
	  cases="$(UNIT_MERGE_CASES)"; \
	  if [ -z "$$cases" ]; then record 1 "merge case files (none in tests/cases/merge)" /dev/null; fi; \
	  for file in $$cases; do run merge_case_$$(basename $$file) $$merge --case $$file; done; \
	  planted merge_planted_swap $$merge --test random_ties --seed 1 --plant swap; \
	  planted merge_planted_late $$merge --test link_down_queued --seed 8 --plant late; \
	else \
	  record 1 "merge bench build" $(UNIT_BUILD)/logs/merge_build.log; \
	fi; \
	echo "unit: building and running the burst writer bench"; \
	run merge_writer tests/unit/merge/writer.sh; \
	echo "unit: building the decoder bench"; \
	if $(MAKE) --no-print-directory unit-decoder-bench > $(UNIT_BUILD)/logs/decoder_build.log 2>&1; then \
	  decoder=$(UNIT_BUILD)/decoder/decoder_bench; \
	  tests=$$($$decoder --list || true); \
	  if [ -z "$$tests" ]; then record 1 "decoder test list" /dev/null; fi; \
	  for test in $$tests; do run decoder_$$test $$decoder --test $$test; done; \
	  planted decoder_planted $$decoder --test classify --plant entry; \
	else \
	  record 1 "decoder bench build" $(UNIT_BUILD)/logs/decoder_build.log; \
	fi; \
	echo "unit: running the receiver side against the training model"; \
	log=$(UNIT_BUILD)/logs/receiver_side.log; status=0; \
	timeout $(UNIT_RECEIVER_TIMEOUT) tests/unit/receiver/run.sh > "$$log" 2>&1 || status=$$?; \
	record $$status "receiver side, every training against the model" "$$log"; \
	if [ $$listed != 0 ]; then echo "$$listed listed misses ran and failed as listed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
