# Timing sign-off beyond the nextpnr report

SIGNOFF_CHECK := python3 scripts/signoff/timing_check.py
SIGNOFF_SEEDS ?= $(SEED) $(FLOW_OTHER_SEEDS)
SIGNOFF_SEQUENCER ?= (^|\.)(start|deserializer_start)\.

.PHONY: signoff signoff-hold signoff-crossings signoff-start signoff-seeds signoff-selftest

# Route the seed again with the export script and prove it is the flow's routing
$(FLOW_DIR)/signoff_seed%/export.json: $(FLOW_DIR)/abiuret_seed%.config scripts/signoff/export_routing.py
	@mkdir -p $(@D)
	@echo "signoff: routing seed $* again with the export script"
	SIGNOFF_EXPORT=$@.partial nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_DIR)/abiuret.json --lpf $(FLOW_LPF) \
	  --placer static --router router2 --seed $* --textcfg $(@D)/abiuret.config --pre-place scripts/flow/floorplan.py \
	  --post-route scripts/signoff/export_routing.py -q -l $(@D)/pnr.log
	@cmp -s $(@D)/abiuret.config $(FLOW_DIR)/abiuret_seed$*.config \
	  || { echo "signoff: FAIL: the export run routed seed $* differently from $(FLOW_DIR)"; exit 1; }
	@mv $@.partial $@
	@echo "signoff: export of seed $* matches the flow's configuration"

$(FLOW_DIR)/abiuret_seed%.config:
	@echo "signoff: FAIL: no routed design for seed $* in $(FLOW_DIR), run make pnr SEED=$*"; exit 1

# Checks on one seed
signoff-hold: $(FLOW_DIR)/signoff_seed$(SEED)/export.json
	$(SIGNOFF_CHECK) hold --export $< | tee $(FLOW_DIR)/signoff_seed$(SEED)/hold.txt

signoff-crossings: $(FLOW_DIR)/signoff_seed$(SEED)/export.json
	$(SIGNOFF_CHECK) crossings --export $< --lpf $(FLOW_LPF) --netlist $(FLOW_DIR)/abiuret.json \
	  | tee $(FLOW_DIR)/signoff_seed$(SEED)/crossings.txt

signoff-start: $(FLOW_DIR)/signoff_seed$(SEED)/export.json
	$(SIGNOFF_CHECK) start --export $< --sequencer '$(SIGNOFF_SEQUENCER)' | tee $(FLOW_DIR)/signoff_seed$(SEED)/start.txt

signoff:
	@status=0; \
	for check in hold crossings start; do \
	  $(MAKE) --no-print-directory signoff-$$check SEED=$(SEED) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: seed $(SEED) PASS"; else echo "signoff: seed $(SEED) FAIL"; fi; \
	exit $$status

# Committed seed and the others, with the same rule as pnr-seeds
signoff-seeds:
	@passed=0; committed=1; \
	for seed in $(SIGNOFF_SEEDS); do \
	  if $(MAKE) --no-print-directory signoff SEED=$$seed > $(FLOW_DIR)/signoff_seed$$seed.txt 2>&1; then \
	    echo "signoff-seeds: seed $$seed PASS"; [ $$seed = $(SEED) ] || passed=$$((passed + 1)); \
	  else \
	    echo "signoff-seeds: seed $$seed FAIL ($$(grep -h 'FAIL' $(FLOW_DIR)/signoff_seed$$seed.txt | head -n 1))"; \
	    [ $$seed != $(SEED) ] || committed=0; \
	  fi; \
	done; \
	[ $$committed -eq 1 ] || { echo "signoff-seeds: FAIL: committed seed $(SEED) fails sign-off"; exit 1; }; \
	[ $$passed -ge 1 ] || { echo "signoff-seeds: FAIL: none of seeds $(FLOW_OTHER_SEEDS) passes sign-off"; exit 1; }; \
	echo "signoff-seeds: committed seed and $$passed of the other seeds pass sign-off"

# Planted faults the checks must catch
signoff-selftest:
	python3 scripts/signoff/selftest.py --work $(BUILD)/signoff/selftest
