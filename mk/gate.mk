# Four-state reset run and netlist smoke test

GATE_BUILD := build/gate

.PHONY: fourstate netlist-smoke netlist-build netlist-model-check

# Icarus on the core from power-up, with a planted reset fault
fourstate:
	python3 tests/fourstate/run.py --work $(GATE_BUILD)/fourstate

# The netlist is synthesized with the short-dwell testbench's DWELL, because
# the netlist keeps no parameter.
NETLIST_BUILD    := $(GATE_BUILD)/netlist
NETLIST_DWELL    := 64
NETLIST_CELLS    := scripts/flow/ecp5_cells.sv
NETLIST_SCENARIO := tests/cases/tb/short/traffic_steady.tb
NETLIST_CORE      = $(filter-out rtl/top/%,$(shell cat rtl/files.f))
NETLIST_HARNESS   = $(filter-out tests/tb/selftest.cpp,$(wildcard tests/tb/*.cpp)) \
                    model/training/sampler.cpp model/training/training.cpp
NETLIST_HEADERS   = $(wildcard tests/tb/*.hpp) $(wildcard model/training/*.hpp)
YOSYS_ECP5        = $(shell yosys-config --datdir)/ecp5
NETLIST_MODELS   := tests/netlist/netlist_cells.v tests/netlist/dp16kd_model.v

# Synthesize the core as the flow does, then write a copy with bridge_data_out[0]
# stuck at zero for the planted-fault run.
$(NETLIST_BUILD)/concentrator_core.v: rtl/files.f $(NETLIST_CORE) $(NETLIST_CELLS)
	@mkdir -p $(NETLIST_BUILD)
	@echo "netlist-smoke: synthesizing the core with DWELL $(NETLIST_DWELL)"
	rm -f $@
	yosys -q -l $(NETLIST_BUILD)/synth.log -p "read_slang $(NETLIST_CELLS) $(NETLIST_CORE) \
	    --top concentrator_core -G DWELL=$(NETLIST_DWELL); \
	  synth_ecp5 -nowidelut -top concentrator_core; \
	  tee -q -o $(NETLIST_BUILD)/synth_stat.txt stat; \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@
	@sed -n '/ cells$$/,/^$$/p' $(NETLIST_BUILD)/synth_stat.txt | sed 's/^/netlist-smoke: /'

$(NETLIST_BUILD)/planted.v: $(NETLIST_BUILD)/concentrator_core.v
	@echo "netlist-smoke: planting bridge_data_out[0] stuck at zero"
	yosys -q -l $(NETLIST_BUILD)/plant.log -p "read_verilog -lib -I$(YOSYS_ECP5) $(YOSYS_ECP5)/cells_sim.v; \
	  read_verilog $<; connect -set bridge_data_out[0] 1'0; write_verilog -noattr $@"

# Verilate a netlist with the cell models and the testbench: $(1) netlist, $(2) folder
define netlist_verilate
	@echo "netlist-smoke: verilating $(1)"
	verilator --cc --exe --build -j 0 --top-module concentrator_core \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -I$(YOSYS_ECP5) \
	  -CFLAGS "-O2 -std=c++17 -DTB_DWELL=$(NETLIST_DWELL) -I$(CURDIR)/model/training -I$(CURDIR)/tests/tb" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --Mdir $(2) -o abiuret_tb $(1) $(NETLIST_MODELS) $(abspath $(NETLIST_HARNESS)) \
	  > $(2).log 2>&1 || { echo "netlist-smoke: verilator failed, see $(2).log"; tail -20 $(2).log; exit 1; }
endef

$(NETLIST_BUILD)/clean/abiuret_tb: $(NETLIST_BUILD)/concentrator_core.v $(NETLIST_MODELS) $(NETLIST_HARNESS) $(NETLIST_HEADERS)
	$(call netlist_verilate,$<,$(NETLIST_BUILD)/clean)

$(NETLIST_BUILD)/planted/abiuret_tb: $(NETLIST_BUILD)/planted.v $(NETLIST_MODELS) $(NETLIST_HARNESS) $(NETLIST_HEADERS)
	$(call netlist_verilate,$<,$(NETLIST_BUILD)/planted)

netlist-build: $(NETLIST_BUILD)/clean/abiuret_tb $(NETLIST_BUILD)/planted/abiuret_tb

# Check the block RAM mapping and model on a link FIFO (one bank) and on the
# burst FIFO (two banks) against each FIFO's own netlist
NETLIST_FIFO := rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv rtl/lib/logic_cut.sv
NETLIST_FIFO_SIZES := 36:11 72:12

netlist-model-check:
	@mkdir -p $(NETLIST_BUILD)/model
	@for size in $(NETLIST_FIFO_SIZES); do \
	  width=$${size%%:*}; bits=$${size##*:}; out=$(NETLIST_BUILD)/model/fifo_$${width}; \
	  echo "netlist-smoke: synthesizing a $$((1 << bits)) x $$width FIFO for the block RAM model check"; \
	  yosys -q -l $$out.synth.log -p "read_slang $(NETLIST_CELLS) $(NETLIST_FIFO) \
	      --top async_fifo -G WIDTH=$$width -G ADDRESS_BITS=$$bits; \
	    synth_ecp5 -nowidelut -top async_fifo; rename async_fifo fifo_netlist; \
	    write_verilog -noattr $$out.netlist.v" || exit 1; \
	  iverilog -g2012 -I$(YOSYS_ECP5) -s dp16kd_check -P dp16kd_check.WIDTH=$$width \
	    -P dp16kd_check.ADDRESS_BITS=$$bits -o $$out.vvp \
	    tests/netlist/dp16kd_check.sv $(NETLIST_FIFO) $$out.netlist.v $(NETLIST_MODELS) \
	    2> $$out.compile.log || { echo "netlist-smoke: FAIL: iverilog, see $$out.compile.log"; exit 1; }; \
	  vvp -n $$out.vvp | tee $$out.check.log | grep -v '$$finish'; \
	  grep -q "^dp16kd-check: PASS" $$out.check.log || exit 1; \
	done

# One testbench scenario on the netlist, then on the planted copy
netlist-smoke: netlist-model-check netlist-build
	tests/netlist/run.sh --work $(NETLIST_BUILD) --scenario $(NETLIST_SCENARIO) \
	  --registers tests/cases/tb/registers.map
