# ECO REVISIONS
# Each revision patches a copy of the RTL, bench and fold model under
# build/eco/ecoN,
# synthesizes the copy into FLOW_VARIANT=ecoN, compares it with the final
# netlist of its start and edits the start's routed database. ECO1 starts
# from the base and ECO2 from ECO1. The base stages and stamps are not used
# here beyond the start database.
ECO_BUILD = build/eco
ECO_CORES ?= 4
ECO_ROUTE_CORES ?= 12
ECO1_START ?= base
ECO2_START ?= eco1
ECO_RESULTS_ROOT = $(FLOW_WORK)/results/asap7/pae_slice
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*)) design.json \
  scripts/eco_design.py flow/flow.sdc flow/config.mk

.PHONY: eco1 eco2

# PATCHED SOURCES
# The copy is rebuilt whole from the committed sources, so it never holds a
# stale patch.
define eco_sources
$(ECO_BUILD)/$(1)/sources.sha1: FORCE
	@mkdir -p $(ECO_BUILD)/$(1)
	@(cat $(ECO_SOURCE_INPUTS) $(2); echo '$(FLOW_DONT_USE)') | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_BUILD)/$(1)/rtl/pae_slice.sv: $(ECO_BUILD)/$(1)/sources.sha1
	rm -rf $(ECO_BUILD)/$(1)/rtl $(ECO_BUILD)/$(1)/tb $(ECO_BUILD)/$(1)/model $(ECO_BUILD)/$(1)/design.json
	cp -r rtl tb model design.json $(ECO_BUILD)/$(1)/
	$(foreach patch,$(2),patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/$(1) < $(patch) &&) true
	python3 scripts/eco_design.py $(ECO_BUILD)/$(1)/design.json $(ECO_BUILD)/$(1)
	touch $$@
endef

$(eval $(call eco_sources,eco1,eco/eco1_rtl.patch eco/eco1_bench.patch))
$(eval $(call eco_sources,eco2,eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch))

# STAGE KEYS
# As in the base flow, each stage is keyed on a hash of what it reads, so a
# change to the bench or the model alone renews the copy for sign-off and
# reruns no layout stage.
define eco_hash
$(ECO_BUILD)/$(1)/$(2).sha1: $(3)
	@mkdir -p $(ECO_BUILD)/$(1)
	@(cat $(4); echo '$(5)') | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO_EDIT_INPUTS = flow/eco.tcl flow/supplies.tcl
ECO_GUARD_INPUTS = flow/eco_slew_guard.tcl flow/corner_design.tcl flow/corner_libraries.tcl
ECO_ROUTE_INPUTS = flow/eco_route.tcl flow/detail_route_args.tcl flow/route_clear.tcl

define eco_keys
$(call eco_hash,$(1),synth,$(ECO_BUILD)/$(1)/rtl/pae_slice.sv,$(ECO_BUILD)/$(1)/rtl/*.sv flow/flow.sdc flow/config.mk,$(FLOW_DONT_USE))
$(call eco_hash,$(1),patch,FORCE,scripts/eco_patch.py,$(ECO_PATCH_ARGS) $($(1)_PATCH_EXTRA))
$(call eco_hash,$(1),guard,FORCE,$(ECO_GUARD_INPUTS),$($(1)_SLEW_GUARD))
$(call eco_hash,$(1),edit,FORCE,$(ECO_EDIT_INPUTS),$($(1)_SLEW_MARGIN) $(ECO_CELL_LIMIT) $(ECO_CELL_RESERVE) $(ECO_GUARD_BUFFER) $(ECO_GUARD_HOLD) $($(1)_HOLD_MARGIN))
$(call eco_hash,$(1),route,FORCE,$(ECO_ROUTE_INPUTS),$(ECO_ROUTE_CORES))
$(call eco_hash,$(1),trim,FORCE,$(FLOW_TRIM_INPUTS),PAE_TRIM_LAUNCH_CLOCK=0)
endef

# SYNTHESIS OF THE PATCHED RTL
# The base's synthesis settings, on the copy's file list in the order that
# flow/config.mk gives.
define eco_synth
$(ECO_RESULTS_ROOT)/$(1)/1_2_yosys.v: $(ECO_BUILD)/$(1)/synth.sha1
	$(ORFS) FLOW_VARIANT=$(1) ASAP7_USE_VT="LVT RVT" \
	  VERILOG_FILES="$(CURDIR)/$(ECO_BUILD)/$(1)/rtl/pae_pkg.sv $$$$(ls $(CURDIR)/$(ECO_BUILD)/$(1)/rtl/*.sv | grep -v /pae_pkg.sv | xargs)" \
	  do-yosys-canonicalize do-yosys
endef

$(eval $(call eco_synth,eco1))
$(eval $(call eco_synth,eco2))

# NETLIST PATCH
ECO_PATCH_LIBRARIES = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_PATCH_LIBERTY = $(foreach lib,$(ECO_PATCH_LIBRARIES),--liberty $(lib))

# The final report of a start writes its netlist beside its database.
$(ECO_RESULTS_ROOT)/$(ECO1_START)/6_final.v: $(ECO_RESULTS_ROOT)/$(ECO1_START)/6_final.odb
	test -s $@

# The IDENT revision bits of the read answer took more than 12
# counterexample rounds to settle against r18 (r19), so the patch search
# may take up to 60.
ECO_PATCH_ARGS ?= --cec-rounds 60

# Revision 3 adds its held drop to the pending events that hold commands
# back, which reaches every configuration register's write enable. Copying
# those enables from the new netlist took 702 gates (r24); joining the held
# drop at one net of the base's pending logic first leaves a small patch.
# Its counterexample rounds keep the last 16 counterexamples in the words,
# since with only the latest one two rounds undid each other's fix, and
# build a read-answer bit or a count bit as a gate on its base twin and a
# small new term where that is cheaper than a copy of the new cone. Each
# such gate is then merged into the one gate that reads it where one cell
# has the merged function (--absorb-joins): in r26 the AND2 of the 0x16
# term sat between revision 2's AND4 and AOI21 on u_regs.rsp_data[0], which
# missed setup by 12.8 ps, and AND2 into AOI21 is one AOI22. ECO1's search
# keeps the last 16 counterexamples too: against the base with reset gates
# (r47), with only the latest one kept its rounds alternated between
# u_regs.rsp_data[8] and [9] for 8 rounds without an end; with 16 kept it
# ended at round 12 with 171 gates and 13 flops, proved by ABC cec.
eco1_PATCH_EXTRA = --cec-keep 16
# ECO2's search draws its random words from seed 2: against ECO1's final
# netlist on r47 (r48), seed 1 reached ABC cec round 7 at
# u_regs.rsp_data[16] and did not settle within its 12 iterations, though the
# endpoint check and ABC cec of that round both passed; seed 2 ended at round
# 7 with 202 gates and 19 flops, proved by ABC cec.
eco2_PATCH_EXTRA = --rectify-register u_regs.drop_held --cec-keep 16 --join-endpoints --absorb-joins --seed 2

# Slew margin (percent) of the edit's design repair. Placement parasitics
# read the net into u_regs.drop_held's D pin at 293 ps in r26's edit, and the
# route gave 327.1 ps, 12% more, against the 320 ps limit. With 20% the edit
# buffers that net (28 ps at the edit, r27). ECO1 had none up to release
# 1.0. On the base of release 1.1 its edit placed the INVx1 eco1_g188
# 93 um from its one load, eco1_g189/B2, and the route gave that pin
# 327.8 ps at SS (sign-off of r39's first build), so ECO1 takes the same
# margin.
eco1_SLEW_MARGIN = 20
# ECO2 on ECO1 of r48 has no room for that margin: its patch is 248 gates
# and 19 flops, and the margin's 29 buffers on 13 nets took the edit to 308
# cells added (r49); with no margin the edit adds 292 and moves 6.
eco2_SLEW_MARGIN = 0

# Slew guard (flow/eco_slew_guard.tcl, and SLEW GUARD in flow/eco.tcl). The
# ECO route gives every signal net new wires, and between the base of r37
# and ECO1's second build of r39 the worst pin slew of nets that no change
# touched rose by up to 14.4% (net13888, 280.4 to 320.8 ps at SS, over the
# 320 ps limit), with a 99th percentile of 12.9%. The edit splits the
# start's nets above the limit less 12% at SS or FF on the start's own
# extraction, the nearest to the limit first, within the specification's
# 300 cells added or moved per revision, less a reserve of 10 for cells
# that legalization moves (ECO2 moved 5 in r39's trial edit).
eco1_SLEW_GUARD = 12
eco2_SLEW_GUARD = 12
ECO_CELL_LIMIT = 300
ECO_CELL_RESERVE = 10
ECO_GUARD_BUFFER = BUFx12f_ASAP7_75t_L
# Loads of a guarded net below this hold slack (ps, on the start's
# extraction at SS or FF) go behind the buffer with the far loads. On r41's
# first guarded build, g_bank[2].u_port.write_data[199], left beside the
# driver of the split net bank_wr_data[199], went from +32.7 ps of hold at
# FF in the base to -0.61 ps in the revision's trim: the split took 33 ps
# off its arrival.
ECO_GUARD_HOLD = 60
# Hold margin (ps) of the D pins of the revision's new flops in the edit,
# on placement parasitics (HOLD MARGIN OF THE NEW FLOPS in flow/eco.tcl).
# With only the tree stage's 10 ps, ECO1's first build on the base of the
# mended registers (r48) left the new flop u_fold.row_low[1] at -17.2 ps of
# hold after the route and -4.1 ps after the trim, on a path from
# g_bank[6].u_port.rd_data[218] through an AND4, the revision's AND5 and the
# edit's one hold buffer: the route took about 27 ps off the edit's view.
eco1_HOLD_MARGIN = 30
eco2_HOLD_MARGIN = 30

ECO1_PATCH ?= $(ECO_BUILD)/eco1/PATCH.json
ECO2_PATCH ?= $(ECO_BUILD)/eco2/PATCH.json

define eco_patch
$(ECO_BUILD)/$(1)/PATCH.json: $(ECO_RESULTS_ROOT)/$(1)/1_2_yosys.v $(ECO_RESULTS_ROOT)/$(2)/6_final.v \
  $(ECO_BUILD)/$(1)/patch.sha1
	python3 scripts/eco_patch.py --base $(ECO_RESULTS_ROOT)/$(2)/6_final.v --new $(ECO_RESULTS_ROOT)/$(1)/1_2_yosys.v \
	  $(ECO_PATCH_LIBERTY) $(foreach cell,$(FLOW_DONT_USE),--dont-use '$(cell)') \
	  $(ECO_PATCH_ARGS) $($(1)_PATCH_EXTRA) --out $$@.new --report $(ECO_BUILD)/$(1)/patch_report.txt --prefix $(1)_
	mv $$@.new $$@
endef

$(eval $(call eco_patch,eco1,$(ECO1_START)))
$(eval $(call eco_patch,eco2,$(ECO2_START)))

# LAYOUT
# The edit session runs on ECO_CORES threads. Detailed routing has a session
# of its own on ECO_ROUTE_CORES threads. The final report and the GDS are the
# flow's own stages on the revision's variant.
# The slew guard's list of one corner: revision, start, corner, the other
# corner's list.
define eco_guard_list
test -s $(ECO_RESULTS_ROOT)/$(2)/6_final.spef
	PAE_CORNER=$(3) PAE_ODB=$(ECO_RESULTS_ROOT)/$(2)/6_final.odb PAE_SPEF=$(ECO_RESULTS_ROOT)/$(2)/6_final.spef \
	PAE_SDC=$(ECO_RESULTS_ROOT)/$(2)/6_final.sdc PAE_GUARD_MARGIN=$($(1)_SLEW_GUARD) PAE_GUARD_ALSO=$(4) \
	PAE_GUARD_OUT=$(ECO_BUILD)/$(1)/slew_guard_$(3).txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(ECO_CORES) flow/eco_slew_guard.tcl > $(ECO_BUILD)/$(1)/slew_guard_$(3).log 2>&1
	test -s $(ECO_BUILD)/$(1)/slew_guard_$(3).txt
endef

define eco_layout
$(ECO_BUILD)/$(1)/slew_guard_SS.txt: $(ECO_RESULTS_ROOT)/$(2)/6_final.odb $(ECO_BUILD)/$(1)/guard.sha1
	$(call eco_guard_list,$(1),$(2),SS,)

$(ECO_BUILD)/$(1)/slew_guard_FF.txt: $(ECO_BUILD)/$(1)/slew_guard_SS.txt
	$(call eco_guard_list,$(1),$(2),FF,$(ECO_BUILD)/$(1)/slew_guard_SS.txt)

$(ECO_RESULTS_ROOT)/$(1)/6_0_eco.odb: $(3) $(ECO_RESULTS_ROOT)/$(2)/6_final.odb $(ECO_BUILD)/$(1)/edit.sha1 \
  $(ECO_BUILD)/$(1)/slew_guard_SS.txt $(ECO_BUILD)/$(1)/slew_guard_FF.txt
	mkdir -p $(ECO_RESULTS_ROOT)/$(1)
	cp $(ECO_RESULTS_ROOT)/$(2)/6_final.sdc $(ECO_RESULTS_ROOT)/$(1)/6_1_fill.sdc
	PAE_ECO_START=$(CURDIR)/$(ECO_RESULTS_ROOT)/$(2)/6_final.odb \
	PAE_ECO_SDC=$(CURDIR)/$(ECO_RESULTS_ROOT)/$(2)/6_final.sdc \
	PAE_ECO_START_CHAINS=$(CURDIR)/$(ECO_RESULTS_ROOT)/$(2)/scan_chains.txt \
	PAE_ECO_PATCH=$(CURDIR)/$(3) PAE_ECO_SLEW_MARGIN=$($(1)_SLEW_MARGIN) \
	PAE_ECO_GUARD_FILES="$(CURDIR)/$(ECO_BUILD)/$(1)/slew_guard_SS.txt $(CURDIR)/$(ECO_BUILD)/$(1)/slew_guard_FF.txt" \
	PAE_ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) PAE_ECO_CELL_RESERVE=$(ECO_CELL_RESERVE) PAE_ECO_GUARD_BUFFER=$(ECO_GUARD_BUFFER) PAE_ECO_GUARD_HOLD=$(ECO_GUARD_HOLD) PAE_ECO_HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
	  $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS_ROOT)/$(1)/6_0_eco_route.odb: $(ECO_RESULTS_ROOT)/$(1)/6_0_eco.odb $(ECO_BUILD)/$(1)/route.sha1
	/usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' $(LOCKED) \
	  $(ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route
	test -s $$@
# The base's threshold-voltage trim, on the routed revision. The revision
# keeps its start's clock tree, so its leaf buffers keep their masters.
$(ECO_RESULTS_ROOT)/$(1)/6_1_fill.odb: $(ECO_RESULTS_ROOT)/$(1)/6_0_eco_route.odb $(ECO_BUILD)/$(1)/trim.sha1
	rm -f $(ECO_RESULTS_ROOT)/$(1)/6_0_eco_trim.spef $$@
	PAE_EXTRACT_ODB=6_0_eco_route.odb PAE_EXTRACT_SDC=6_1_fill.sdc PAE_EXTRACT_SPEF=6_0_eco_trim.spef \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	test -s $(ECO_RESULTS_ROOT)/$(1)/6_0_eco_trim.spef
	PAE_TRIM_ODB=6_0_eco_route.odb \
	  PAE_TRIM_SPEF=$(CURDIR)/$(ECO_RESULTS_ROOT)/$(1)/6_0_eco_trim.spef PAE_TRIM_OUT=6_1_fill.odb PAE_TRIM_LAUNCH_CLOCK=0 \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/route_trim.tcl RUN_LOG_NAME_STEM=6_0_eco_trim
	test -s $$@

$(ECO_RESULTS_ROOT)/$(1)/6_final.odb: $(ECO_RESULTS_ROOT)/$(1)/6_1_fill.odb
	cp $(ECO_RESULTS_ROOT)/$(1)/6_1_fill.sdc $(ECO_RESULTS_ROOT)/$(1)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(1) do-6_report

$(ECO_RESULTS_ROOT)/$(1)/6_final.v: $(ECO_RESULTS_ROOT)/$(1)/6_final.odb
	test -s $$@

$(ECO_RESULTS_ROOT)/$(1)/6_final.gds: $(ECO_RESULTS_ROOT)/$(1)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(1) do-gds
endef

$(eval $(call eco_keys,eco1))
$(eval $(call eco_keys,eco2))
$(eval $(call eco_layout,eco1,$(ECO1_START),$(ECO1_PATCH)))
$(eval $(call eco_layout,eco2,$(ECO2_START),$(ECO2_PATCH)))

eco1: $(ECO_RESULTS_ROOT)/eco1/6_final.gds
eco2: $(ECO_RESULTS_ROOT)/eco2/6_final.gds
