# Release gate self-test

# seeds-report and seeds-verdict on stand-in results with known verdicts
.PHONY: gate-selftest
gate-selftest:
	python3 scripts/flow/gate_selftest.py --cases tests/cases/gate --work $(BUILD)/gate_selftest
