SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF := signoff run signoff/pae_slice.toml
MODEL_BUILD := build/model

.PHONY: all ci bench mutants early check-targets check-final placed-netlist-checks model signoff clean

all: ci

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/mutants

# FLOW STAGES
include flow/flow.mk
include eco.mk

# CHECKS ON THE PLACED DESIGN
# CI takes the flow through global placement only, which is where the
# chains, spares and port pins are in.
early: $(GLOBAL_PLACED_ODB)
	$(SIGNOFF) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

check-targets: $(GLOBAL_PLACED_ODB)
	PAE_ODB=$(GLOBAL_PLACED_ODB) PAE_PLACEMENT=global PAE_FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -threads 4 scripts/check_targets.tcl

# MURPHI MODELS, OUTSIDE CI
# Each run must end with "No error found". The fold model has no deadlock
# detection, because a stream that has ended leaves no rule enabled; its
# deadlock check is an invariant on stall cycles instead.
model: $(MODEL_BUILD)/packets $(MODEL_BUILD)/fold
	$(MODEL_BUILD)/packets | tee $(MODEL_BUILD)/packets.log | tail -5
	grep -q "No error found" $(MODEL_BUILD)/packets.log
	$(MODEL_BUILD)/fold | tee $(MODEL_BUILD)/fold.log | tail -5
	grep -q "No error found" $(MODEL_BUILD)/fold.log

$(MODEL_BUILD)/packets: model/packets.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/fold: model/fold.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --threads 2 --pack-state off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# CHECKS ON THE FINAL DESIGN
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
include tests/netlist.mk
include tests/eco.mk

check-final: $(FINAL_ODB)
	PAE_ODB=$(FINAL_ODB) PAE_FLOW_CONFIG=flow/config.mk openroad -exit -no_init -threads 4 scripts/check_targets.tcl

# WHOLE SIGN-OFF, OUTSIDE CI
# Builds the base to GDS with its views, signs it off in both modes and runs
# the own checks on its final database and netlist, then does the same for
# ECO1 on the base's database and ECO2 on ECO1's. A failing step does not
# stop the later ones. Each step's result goes to the summary, and the
# target fails at the end if any step failed. The command's verdict is OPEN
# while items stand in signoff/pending, which still exits 0.
SIGNOFF_SUMMARY = build/signoff/summary.txt
LEVEL_RESULTS = $(FLOW_WORK)/results/asap7/pae_slice

define signoff_step
	if $(2); then echo "PASS  $(1)" >> $(SIGNOFF_SUMMARY); else echo "FAIL  $(1)" >> $(SIGNOFF_SUMMARY); fi
endef

define signoff_level
	$(call signoff_step,$(1) views,$(MAKE) views FLOW_VARIANT=$(1))
	$(call signoff_step,$(1) signoff run,signoff run signoff/$(2).toml --out build/signoff/$(1))
	$(call signoff_step,$(1) target check,PAE_ODB=$(LEVEL_RESULTS)/$(1)/6_final.odb PAE_FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -threads 4 scripts/check_targets.tcl)
	$(call signoff_step,$(1) netlist checks,$(MAKE) netlist-checks NETLIST=$(LEVEL_RESULTS)/$(1)/6_final.v \
	  SCAN_CHAINS=$(LEVEL_RESULTS)/$(1)/scan_chains.txt NETLIST_WORK=build/netlist_checks/$(1))
endef

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_SUMMARY)
	$(call signoff_step,base layout,$(MAKE) gds)
	$(call signoff_level,base,pae_slice)
	$(call signoff_step,eco1 layout,$(MAKE) eco1)
	$(call signoff_level,eco1,pae_slice_eco1)
	$(call signoff_step,eco2 layout,$(MAKE) eco2)
	$(call signoff_level,eco2,pae_slice_eco2)
	cat $(SIGNOFF_SUMMARY)
	! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# CONTINUOUS INTEGRATION
# The sign-off checks and the flow run side by side (make -j2 ci). The
# netlist simulations run on the globally placed netlist, which has the
# chains.
PLACED_NETLIST = $(NETLIST_WORK)/3_place.v

placed-netlist-checks: $(GLOBAL_PLACED_ODB)
	$(MAKE) netlist-placed NETLIST_PLACED_ODB=$(GLOBAL_PLACED_ODB)
	$(MAKE) scan-shift four-state NETLIST=$(PLACED_NETLIST)

ci: mutants early check-targets placed-netlist-checks

clean:
	rm -rf build/*
