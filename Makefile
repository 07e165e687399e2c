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
# stop the later ones. Each step's result goes to the level's summary, and
# the target fails at the end if any step failed. The command's verdict is
# OPEN while items stand in signoff/pending, which still exits 0.
# Each level is a target of its own (signoff-base, signoff-eco1,
# signoff-eco2), since the three take about nine hours of this machine
# together: the base routes twice, each revision once, at about 55 minutes
# and 40 GB a route. The flow stages are keyed on their inputs' content, so
# a level started again in the same checkout goes on from its last finished
# stage; its views, sign-off run and own checks run again whole.
LEVEL_RESULTS = $(FLOW_WORK)/results/asap7/pae_slice
LEVEL_SUMMARY = build/signoff/summary-$(1).txt
SIGNOFF_SUMMARY = build/signoff/summary.txt

define signoff_step
	if $(3); then echo "PASS  $(2)" >> $(call LEVEL_SUMMARY,$(1)); else echo "FAIL  $(2)" >> $(call LEVEL_SUMMARY,$(1)); fi
endef

define signoff_level
.PHONY: signoff-$(1)
signoff-$(1):
	mkdir -p build/signoff
	rm -f $(call LEVEL_SUMMARY,$(1))
	date -u '+started %F %T UTC at commit '"$$$$(git rev-parse --short HEAD)" >> $(call LEVEL_SUMMARY,$(1))
	$(call signoff_step,$(1),$(1) layout,$(MAKE) $(3))
	$(call signoff_step,$(1),$(1) views,$(MAKE) views FLOW_VARIANT=$(1))
	$(call signoff_step,$(1),$(1) signoff run,$(LOCKED) signoff run signoff/$(2).toml --out build/signoff/$(1))
	$(call signoff_step,$(1),$(1) target check,PAE_ODB=$(LEVEL_RESULTS)/$(1)/6_final.odb PAE_FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_init -threads 4 scripts/check_targets.tcl)
	$(call signoff_step,$(1),$(1) netlist checks,$(MAKE) netlist-checks NETLIST=$(LEVEL_RESULTS)/$(1)/6_final.v \
	  SCAN_CHAINS=$(LEVEL_RESULTS)/$(1)/scan_chains.txt NETLIST_WORK=build/netlist_checks/$(1))
	date -u '+ended %F %T UTC' >> $(call LEVEL_SUMMARY,$(1))
	cat $(call LEVEL_SUMMARY,$(1))
	! grep -q '^FAIL' $(call LEVEL_SUMMARY,$(1))
endef

$(eval $(call signoff_level,base,pae_slice,gds))
$(eval $(call signoff_level,eco1,pae_slice_eco1,eco1))
$(eval $(call signoff_level,eco2,pae_slice_eco2,eco2))

signoff:
	-$(MAKE) signoff-base
	-$(MAKE) signoff-eco1
	-$(MAKE) signoff-eco2
	cat $(call LEVEL_SUMMARY,base) $(call LEVEL_SUMMARY,eco1) $(call LEVEL_SUMMARY,eco2) | tee $(SIGNOFF_SUMMARY)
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
