# Timing sign-off beyond the nextpnr report

SIGNOFF_CHECK := python3 scripts/signoff/timing_check.py
SIGNOFF_SEEDS ?= $(SEED) $(FLOW_OTHER_SEEDS)
SIGNOFF_EXPORT_FILE = $(FLOW_DIR)/export_seed$(SEED).json
SIGNOFF_DIR = $(FLOW_DIR)/signoff_seed$(SEED)

.PHONY: setup-report signoff signoff-export signoff-hold signoff-crossings signoff-start signoff-flags signoff-seeds \
  seeds-verdict signoff-selftest

# Routed export of one seed, written by the pnr run itself
signoff-export:
	@test -f $(SIGNOFF_EXPORT_FILE) \
	  || { echo "signoff: FAIL: no routed export for seed $(SEED) in $(FLOW_DIR), run make pnr SEED=$(SEED)"; exit 1; }
	@test $(SIGNOFF_EXPORT_FILE) -nt $(FLOW_DIR)/abiuret.json \
	  || { echo "signoff: FAIL: the export of seed $(SEED) is older than the netlist, run make pnr SEED=$(SEED)"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: seed $(SEED) export $(SIGNOFF_EXPORT_FILE)"

# Checks on one seed
signoff-hold: signoff-export
	$(SIGNOFF_CHECK) hold --export $(SIGNOFF_EXPORT_FILE) | tee $(SIGNOFF_DIR)/hold.txt

signoff-crossings: signoff-export
	$(SIGNOFF_CHECK) crossings --export $(SIGNOFF_EXPORT_FILE) --lpf $(FLOW_LPF) --netlist $(FLOW_DIR)/abiuret.json \
	  | tee $(SIGNOFF_DIR)/crossings.txt

signoff-start: signoff-export
	$(SIGNOFF_CHECK) start --export $(SIGNOFF_EXPORT_FILE) --netlist $(FLOW_DIR)/abiuret.json \
	  | tee $(SIGNOFF_DIR)/start.txt

# Half-period path of each bridge flag, which nextpnr times as a whole period
signoff-flags: signoff-export
	python3 tests/unit/bridge/io_cells.py --label flags --export $(SIGNOFF_EXPORT_FILE) --lpf $(FLOW_LPF) \
	  | tee $(SIGNOFF_DIR)/flags.txt

# Every setup endpoint below the margin, grouped by launching and capturing unit
SETUP_MARGIN_NS ?= 1.0
setup-report: signoff-export
	python3 scripts/signoff/setup_report.py --export $(SIGNOFF_EXPORT_FILE) --lpf $(FLOW_LPF) \
	  --margin-ns $(SETUP_MARGIN_NS) --paths 2 > $(SIGNOFF_DIR)/setup.txt \
	  || { grep -h "^setup: FAIL" $(SIGNOFF_DIR)/setup.txt; awk '/unit pairs$$/ {on = 1} /^--/ {on = 0} on && shown++ < 40' $(SIGNOFF_DIR)/setup.txt; exit 1; }
	@grep -h "^setup: PASS" $(SIGNOFF_DIR)/setup.txt

signoff:
	@status=0; \
	for check in hold crossings start flags; do \
	  $(MAKE) --no-print-directory signoff-$$check SEED=$(SEED) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: seed $(SEED) PASS"; else echo "signoff: seed $(SEED) FAIL"; fi; \
	exit $$status

# Routed checks on every listed seed, whatever nextpnr said about its clock targets
signoff-seeds:
	@for seed in $(SIGNOFF_SEEDS); do \
	  echo "signoff-seeds: checking seed $$seed"; \
	  mkdir -p $(FLOW_DIR)/signoff_seed$$seed; \
	  rm -f $(FLOW_DIR)/signoff_seed$$seed/hold.txt $(FLOW_DIR)/signoff_seed$$seed/crossings.txt \
	    $(FLOW_DIR)/signoff_seed$$seed/start.txt $(FLOW_DIR)/signoff_seed$$seed/flags.txt \
	    $(FLOW_DIR)/signoff_seed$$seed/status.txt; \
	  status=0; $(MAKE) --no-print-directory signoff SEED=$$seed > $(FLOW_DIR)/signoff_seed$$seed.txt 2>&1 || status=$$?; \
	  echo $$status > $(FLOW_DIR)/signoff_seed$$seed/status.txt; \
	done
	@$(MAKE) --no-print-directory seeds-verdict

# Judge each seed on nextpnr's clocks and its routed checks together, from
# the files of pnr-seeds and signoff-seeds, so that the committed seed and one
# other seed must each pass both
seeds-verdict:
	python3 scripts/flow/seed_verdict.py verdict --flow-dir $(FLOW_DIR) --seed $(SEED) --others $(filter-out $(SEED),$(SIGNOFF_SEEDS)) \
	  --setup-rule $(PNR_SETUP_RULE)

# Planted faults the checks must catch
signoff-selftest:
	python3 scripts/signoff/selftest.py --work $(BUILD)/signoff/selftest
