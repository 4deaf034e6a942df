# murphi targets

MURPHI_MODELS  := messages pipeline
MURPHI_BUILD   ?= build/murphi
MURPHI_TIMEOUT ?= 300

.PHONY: model
model:
	@bash murphi/run.sh $(MURPHI_BUILD) $(MURPHI_TIMEOUT) $(MURPHI_MODELS)
