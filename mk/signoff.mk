# Timing sign-off beyond the nextpnr report

SIGNOFF_CHECK := python3 scripts/signoff/timing_check.py
SIGNOFF_SEEDS ?= $(SEED) $(FLOW_OTHER_SEEDS)
SIGNOFF_EXPORT_FILE = $(FLOW_DIR)/export_seed$(SEED).json
SIGNOFF_DIR = $(FLOW_DIR)/signoff_seed$(SEED)

.PHONY: setup-report signoff signoff-export signoff-hold signoff-crossings signoff-start signoff-flags signoff-seeds \
  signoff-selftest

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

# Every listed seed, whatever nextpnr said about its clock targets
# The verdict follows pnr-seeds: the committed seed and one other must pass.
signoff-seeds:
	@passed=0; committed=0; \
	for seed in $(SIGNOFF_SEEDS); do \
	  echo "signoff-seeds: checking seed $$seed"; \
	  rm -f $(FLOW_DIR)/signoff_seed$$seed/hold.txt $(FLOW_DIR)/signoff_seed$$seed/crossings.txt \
	    $(FLOW_DIR)/signoff_seed$$seed/start.txt $(FLOW_DIR)/signoff_seed$$seed/flags.txt; \
	  if $(MAKE) --no-print-directory signoff SEED=$$seed > $(FLOW_DIR)/signoff_seed$$seed.txt 2>&1; then \
	    verdict=PASS; \
	    if [ $$seed = $(SEED) ]; then committed=1; else passed=$$((passed + 1)); fi; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  for check in hold crossings start flags; do \
	    line=$$(grep -h "^$$check: \(PASS\|FAIL\)" $(FLOW_DIR)/signoff_seed$$seed/$$check.txt 2>/dev/null | tail -n 1 || true); \
	    echo "signoff-seeds: seed $$seed $${line:-$$check: FAIL: no result}"; \
	  done; \
	  grep -h '^signoff: FAIL' $(FLOW_DIR)/signoff_seed$$seed.txt | sort -u | sed "s/^/signoff-seeds: seed $$seed /" || true; \
	  echo "signoff-seeds: seed $$seed $$verdict"; \
	done; \
	[ $$committed -eq 1 ] || { echo "signoff-seeds: FAIL: committed seed $(SEED) fails or was not checked"; exit 1; }; \
	[ $$passed -ge 1 ] || { echo "signoff-seeds: FAIL: no seed other than $(SEED) passes sign-off"; exit 1; }; \
	echo "signoff-seeds: committed seed and $$passed of the other seeds pass sign-off"

# Planted faults the checks must catch
signoff-selftest:
	python3 scripts/signoff/selftest.py --work $(BUILD)/signoff/selftest
