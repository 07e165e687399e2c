SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF := signoff run signoff/pae_slice.toml
MODEL_BUILD := build/model

.PHONY: all ci bench mutants early check-targets model signoff clean

all: ci

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

# FLOW STAGES
include flow/flow.mk

# CHECKS ON THE PLACED DESIGN
early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

check-targets: place
	PAE_ODB=$(PLACED_ODB) PAE_FLOW_CONFIG=flow/config.mk openroad -exit -no_init -threads 4 scripts/check_targets.tcl

# MURPHI MODELS, OUTSIDE CI
model: $(MODEL_BUILD)/packets $(MODEL_BUILD)/fold
	$(MODEL_BUILD)/packets
	$(MODEL_BUILD)/fold

$(MODEL_BUILD)/%: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

# CONTINUOUS INTEGRATION
ci: mutants early check-targets

clean:
	rm -rf build/*
