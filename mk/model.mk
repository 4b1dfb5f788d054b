# Murphi models of the merge and the register crossing

MODEL_RUNNER := model/murphi/run-model
MODEL_DIR    := model/murphi
MODEL_BUILD  := build/model
MODELS       := merge_protocol merge_pipeline register_crossing

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%:
	$(MODEL_RUNNER) $(MODEL_DIR)/$*.m $(MODEL_BUILD)

# Planted breaks of the crossing model, each of which must fail
.PHONY: model-breaks

model-breaks:
	model/murphi/plant-breaks $(MODEL_DIR)/register_crossing.m $(MODEL_BUILD)/breaks
