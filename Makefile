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
# Builds every stage to GDS and the hand-off views, runs the sign-off command
# in both modes and then the project's own checks. The command's verdict is
# OPEN while items stand in signoff/pending, which still exits 0.
signoff: gds
	$(MAKE) views
	$(SIGNOFF) --out build/signoff/full
	$(MAKE) check-final netlist-checks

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
