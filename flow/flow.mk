FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_ROUTE_CORES ?= 12
FLOW_VARIANT ?= base
FLOW_SDC ?= constraints/func.sdc
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pae_slice/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pae_slice/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The cell bars go on the command line, because the platform config
# overwrites DONT_USE_CELLS. DFFHQx4 has Q and no scan twin. The scan flops
# stay barred after the swap as well: with SDFH free to resize, repair_design
# in timing-driven placement ran 27 minutes without finishing a pass.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs its steps one at a time, also under make -j.
ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A detailed route peaks at about 40 GB and a sign-off run at about 20 GB.
# Where several builds share a machine, FLOW_LOCK names a lock file that
# each of these steps holds while it runs (flock), so that no two of them
# meet. Empty by default: the steps then run as they are.
FLOW_LOCK ?=
LOCKED = $(if $(FLOW_LOCK),flock $(FLOW_LOCK)) env

# Each stage is keyed on a hash of the files it reads and of the settings
# that this file gives it. A file that is only touched reruns nothing, and a
# changed one reruns its stage and the later ones, each from the database
# that the stage before it saved.
# Synthesis reads only the SDC wrapper, which the floorplan stage then runs,
# so the constraints key the floorplan.
FLOW_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/flow.sdc flow/config.mk flow/scan_replace.tcl flow/synth_names.tcl flow/reset_gates.v
FLOW_FLOORPLAN_INPUTS = flow/config.mk $(sort $(wildcard constraints/*.sdc)) flow/geometry.tcl flow/pins.tcl \
  flow/macros.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS = flow/config.mk flow/global_place_post.tcl flow/resize_pre.tcl flow/port_buffers.tcl \
  flow/supplies.tcl
FLOW_CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_enable.tcl flow/supplies.tcl
FLOW_ROUTE_INPUTS = flow/route.mk flow/global_route_pre.tcl flow/supplies.tcl
FLOW_REPAIR_INPUTS = flow/route.mk flow/route_extract.tcl flow/load_database.tcl flow/route_repair_start.tcl flow/route_repair.tcl \
  flow/route_clear.tcl flow/route_repair_detail.tcl flow/detail_route_args.tcl flow/global_route_pre.tcl flow/supplies.tcl
FLOW_TRIM_INPUTS = flow/route_extract.tcl flow/load_database.tcl flow/route_trim.tcl flow/vt_trim.tcl flow/global_route_pre.tcl flow/flow.sdc \
  constraints/shift.sdc
FLOW_FINAL_INPUTS = flow/route.mk flow/final_report_pre.tcl

# The tree stage's metrics report takes minutes at this size and is skipped.
# The clock report and the later stages' reports stand in.
FLOW_CTS_SETTINGS = SKIP_REPORT_METRICS=1

# Global routing repairs slew 20% below the limit. Its estimate read the
# slew a median 19% under the extraction of run r10 on the long nets across
# the bank rows: of the 179 pins over the limit after detailed routing, it
# had 14 over and 155 more within 20% of it (flow/slew_views.tcl).
FLOW_ROUTE_SETTINGS = SLEW_MARGIN=20

define flow_hash
$(FLOW_STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@(cat $(2); echo '$(3)') | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_hash,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE)))
$(eval $(call flow_hash,floorplan,$(FLOW_FLOORPLAN_INPUTS)))
$(eval $(call flow_hash,place,$(FLOW_PLACE_INPUTS)))
$(eval $(call flow_hash,cts,$(FLOW_CTS_INPUTS),$(FLOW_CTS_SETTINGS)))
$(eval $(call flow_hash,route,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTE_SETTINGS)))
$(eval $(call flow_hash,repair,$(FLOW_REPAIR_INPUTS)))
$(eval $(call flow_hash,trim,$(FLOW_TRIM_INPUTS),PAE_TRIM_LAUNCH_CLOCK=1))
$(eval $(call flow_hash,final,$(FLOW_FINAL_INPUTS),FLOW_ROUTE_REPAIR=$(FLOW_ROUTE_REPAIR)))

.PHONY: synth floorplan global-place place cts grt route repair trim final gds units place-report cts-report final-image FORCE
FORCE:

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(GLOBAL_PLACED_ODB)
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
repair: $(FLOW_RESULTS)/5_4_route_repair.odb
trim: $(FLOW_RESULTS)/5_5_route_trim.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# Yosys maps to LVT and RVT only. The database is then built with SLVT
# masters as well, so that repair can swap critical cells to SLVT, whose
# share is measured at placement against the 32% limit.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha1
	$(ORFS) ASAP7_USE_VT="LVT RVT" do-yosys-canonicalize do-yosys
	$(ORFS) do-1_synth
	PAE_ODB=$@ openroad -exit -no_init flow/scan_replace.tcl > $(FLOW_WORK)/logs/asap7/pae_slice/$(FLOW_VARIANT)/1_3_scan_replace.log 2>&1

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha1
	$(ORFS) do-floorplan

# Global placement is a target of its own, since CI stops there. It
# already holds the scan chains and the spares.
$(GLOBAL_PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha1
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(GLOBAL_PLACED_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha1
	$(ORFS) $(FLOW_CTS_SETTINGS) do-cts

# Global routing repairs timing once more on its own parasitics; detailed
# routing, antenna repair and fill follow.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha1
	$(ORFS) $(FLOW_ROUTE_SETTINGS) do-grt

# Detailed routing runs on FLOW_ROUTE_CORES threads, as in r18; its result
# depends on the thread count.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(LOCKED) $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ROUTED REPAIR
# Slew and timing are repaired once more on extracted parasitics, and the
# changed nets are routed again. ORFS's 'run' target hides the tool's exit
# code behind tee, so each step's output file stands in for it.
$(FLOW_RESULTS)/5_4_route_repair.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/repair.sha1
	rm -f $(FLOW_RESULTS)/5_4_route_repair.spef $(FLOW_RESULTS)/5_4_1_route_repair.odb $@
	PAE_EXTRACT_ODB=5_route.odb PAE_EXTRACT_SDC=5_route.sdc PAE_EXTRACT_SPEF=5_4_route_repair.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_0_route_repair
	test -s $(FLOW_RESULTS)/5_4_route_repair.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_1_route_repair
	test -s $(FLOW_RESULTS)/5_4_1_route_repair.odb
	$(LOCKED) $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_detail.tcl \
	  RUN_LOG_NAME_STEM=5_4_2_route_repair
	test -s $@

# REPAIR SESSION START
# The repair session's start (database, extraction, SDC and the first full
# timing update at both corners) on the stage's own thread count, run
# REPAIR_START_RUNS times. The extraction is the stage's own and is made
# first if the routed database is newer. A run passes only when it writes its
# mark with a worst slack for each corner and check; a crash leaves none.
REPAIR_START_RUNS ?= 10
REPAIR_START_DIR = $(FLOW_REPORTS)/repair_start
.PHONY: repair-start-check
repair-start-check: $(FLOW_RESULTS)/5_route.odb
	if [ ! -s $(FLOW_RESULTS)/5_4_route_repair.spef ] || [ $(FLOW_RESULTS)/5_4_route_repair.spef -ot $< ]; then \
	  PAE_EXTRACT_ODB=5_route.odb PAE_EXTRACT_SDC=5_route.sdc PAE_EXTRACT_SPEF=5_4_route_repair.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_4_0_route_repair; \
	fi
	test -s $(FLOW_RESULTS)/5_4_route_repair.spef
	mkdir -p $(REPAIR_START_DIR)
	failed=0; \
	for run in $$(seq 1 $(REPAIR_START_RUNS)); do \
	  rm -f $(REPAIR_START_DIR)/mark_$$run; \
	  PAE_START_MARK=$(CURDIR)/$(REPAIR_START_DIR)/mark_$$run $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/route_repair_start_check.tcl RUN_LOG_NAME_STEM=5_4_start_$$run > /dev/null 2>&1; \
	  if grep -Eq '^slow max -?[0-9.]+, slow min -?[0-9.]+, fast max -?[0-9.]+, fast min -?[0-9.]+$$' \
	      $(REPAIR_START_DIR)/mark_$$run 2>/dev/null; then \
	    echo "run $$run PASS $$(cat $(REPAIR_START_DIR)/mark_$$run)"; \
	  else \
	    echo "run $$run FAIL (no mark, see 5_4_start_$$run.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(REPAIR_START_RUNS) runs failed on $(FLOW_CORES) threads"; \
	test $$failed -eq 0

# THRESHOLD-VOLTAGE TRIM
# The hold misses that routing leaves are trimmed on the routed database by
# swapping cells to threshold-voltage twins of the same footprint, so no
# wire changes and no routing follows. On the base, a hold path whose own
# cells cannot close it may also slow the leaf buffer that clocks its
# launching register (LAUNCH CLOCK TRIM in flow/vt_trim.tcl).
$(FLOW_RESULTS)/5_5_route_trim.odb: $(FLOW_RESULTS)/5_4_route_repair.odb $(FLOW_STAMPS)/trim.sha1
	rm -f $(FLOW_RESULTS)/5_5_route_trim.spef $@
	PAE_EXTRACT_ODB=5_4_route_repair.odb PAE_EXTRACT_SDC=5_route.sdc PAE_EXTRACT_SPEF=5_5_route_trim.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl RUN_LOG_NAME_STEM=5_5_0_route_trim
	test -s $(FLOW_RESULTS)/5_5_route_trim.spef
	PAE_TRIM_ODB=5_4_route_repair.odb PAE_TRIM_SPEF=$(CURDIR)/$(FLOW_RESULTS)/5_5_route_trim.spef \
	  PAE_TRIM_OUT=5_5_route_trim.odb PAE_TRIM_LAUNCH_CLOCK=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_trim.tcl RUN_LOG_NAME_STEM=5_5_1_route_trim
	test -s $@

# The final stage starts from the repaired and trimmed database, which takes
# the place of ORFS's copy of 5_route.odb (this platform has no density
# fill). FLOW_ROUTE_REPAIR=0 starts it from the routed database itself.
FLOW_ROUTE_REPAIR ?= 1
ifeq ($(FLOW_ROUTE_REPAIR),1)
FLOW_FINAL_START = $(FLOW_RESULTS)/5_5_route_trim.odb
else
FLOW_FINAL_START = $(FLOW_RESULTS)/5_route.odb
endif

$(FLOW_RESULTS)/6_final.odb: $(FLOW_FINAL_START) $(FLOW_STAMPS)/final.sha1
	cp $< $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# CELLS BY UNIT
# A second synthesis keeps every module, since flat synthesis names only the
# flops after their unit.
units: $(FLOW_STAMPS)/synth.sha1
	$(ORFS) FLOW_VARIANT=units ASAP7_USE_VT="LVT RVT" \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  do-yosys-canonicalize do-yosys
	PAE_NETLIST=$(FLOW_WORK)/results/asap7/pae_slice/units/1_2_yosys.v PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init flow/unit_cells.tcl > $(FLOW_WORK)/units.txt
	cat $(FLOW_WORK)/units.txt

# TIMING AT PLACEMENT
place-report: $(FLOW_RESULTS)/3_place.odb
	PAE_ODB=$(FLOW_RESULTS)/3_place.odb PAE_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PAE_REPORT=$(FLOW_REPORTS)/place_timing.txt PAE_PATHS=$(FLOW_REPORTS)/place_paths.txt \
	PAE_CONGESTION=$(FLOW_REPORTS)/place_congestion.rpt \
	  openroad -exit -no_init -threads $(FLOW_CORES) flow/place_report.tcl > $(FLOW_REPORTS)/place_report.log 2>&1
	PAE_ODB=$(FLOW_RESULTS)/3_place.odb PAE_IMAGE=$(FLOW_REPORTS)/place.png \
	PAE_CONGESTION_IMAGE=$(FLOW_REPORTS)/place_rudy.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/place_image.tcl > $(FLOW_REPORTS)/place_image.log 2>&1
	grep -A 12 "Final congestion report" $(FLOW_REPORTS)/place_report.log
	cat $(FLOW_REPORTS)/place_timing.txt

# CLOCK TREE REPORT
# Latency, skew, clock-pin slew and hold buffers of the built tree, at SS and
# at FF: of a database (1) into reports named by (2), with placement
# parasitics or with the extraction (3) whose name holds CORNER, and under
# the flow's constraints or those named by (4).
define clock_report
for corner in SS FF; do \
  PAE_ODB=$(1) PAE_SDC=$(or $(4),$(FLOW_SDC)) PAE_CORNER=$$corner PAE_FLOW=$(CURDIR)/flow $(if $(3),PAE_SPEF=$(3)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PAE_REPORT=$(2)_$$corner.txt \
    openroad -exit -no_init -threads $(FLOW_CORES) flow/clock_report.tcl \
    > $(2)_$$corner.log 2>&1 || exit 1; \
  cat $(2)_$$corner.txt; \
done
endef

cts-report: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_report,$<,$(FLOW_REPORTS)/cts_clock)

# PICTURE OF THE ROUTED DESIGN
# The picture of the routed block at 1,400 pixels, and a copy at 700 pixels
# and 128 colours (ImageMagick) small enough to commit with the run records.
# It draws the final database that is there and builds nothing: for an ECO
# variant the base flow's rules would otherwise make 6_final.odb again from
# the variant's own synthesis.
final-image:
	@test -s $(FLOW_RESULTS)/6_final.odb || { echo "final-image: $(FLOW_RESULTS)/6_final.odb is missing; make the level first (make final, make eco1, make eco2)" >&2; exit 1; }
	PAE_ODB=$(FLOW_RESULTS)/6_final.odb PAE_IMAGE=$(FLOW_REPORTS)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/final_image.tcl > $(FLOW_REPORTS)/final_image.log 2>&1
	test -s $(FLOW_REPORTS)/final.png
	convert $(FLOW_REPORTS)/final.png -resize 700x -strip -colors 128 PNG8:$(FLOW_REPORTS)/final_small.png
	test -s $(FLOW_REPORTS)/final_small.png

include flow/views.mk
