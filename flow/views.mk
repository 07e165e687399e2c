# HAND-OFF VIEWS
# Written from the final database of FLOW_VARIANT into build/views/VARIANT.
# The database is read as it stands and never remade from here, since the
# ECO variants' databases come from their own scripts. Its absolute path
# keeps make from matching it against the flow's stage rules.
VIEWS_DIR = build/views/$(FLOW_VARIANT)
VIEWS_ODB = $(CURDIR)/$(FLOW_RESULTS)/6_final.odb
VIEWS_GDS = $(CURDIR)/$(FLOW_RESULTS)/6_final.gds
VIEWS_ENV = PAE_ODB=$(VIEWS_ODB) PAE_VIEWS=$(VIEWS_DIR) PAE_FLOW=$(CURDIR)/flow \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
VIEWS_OPENROAD = openroad -exit -no_init -threads $(FLOW_CORES)

VIEWS_LAYOUT = $(addprefix $(VIEWS_DIR)/,pae_slice.lef pae_slice.v pae_slice_SS.spef pae_slice_FF.spef)
VIEWS_SDC = $(VIEWS_DIR)/pae_slice_func.sdc $(VIEWS_DIR)/pae_slice_shift.sdc
VIEWS_LIBERTY = $(VIEWS_DIR)/pae_slice_SS.lib $(VIEWS_DIR)/pae_slice_FF.lib
VIEWS_PINS = $(VIEWS_DIR)/pae_slice_pins.csv

.PHONY: views pin-order views-check views-clock-report

views: $(VIEWS_DIR)/pae_slice.gds $(VIEWS_LAYOUT) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_PINS) views-check

$(VIEWS_DIR)/pae_slice.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and one extraction, written once for each corner.
$(VIEWS_LAYOUT) &: $(VIEWS_ODB) flow/views_layout.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_DIR)/layout.log 2>&1

# The constraints of each mode, flat, with the port budgets' reference
# register written out by name.
$(VIEWS_DIR)/pae_slice_%.sdc: $(VIEWS_DIR)/pae_slice_SS.spef constraints/%.sdc constraints/pae_slice.sdc \
  flow/views_sdc.tcl flow/corner_libraries.tcl
	$(VIEWS_ENV) PAE_MODE=$* $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1

# The Liberty views are written from the functional constraints less two
# kinds of line. The driving cell would count into every arc, and the top
# sets its own. The global 5% derate is left to the top, which applies its
# own to these arcs as to any cell. The SRAM's 10% for its typical-only view
# stays.
$(VIEWS_DIR)/pae_slice_model.sdc: $(VIEWS_DIR)/pae_slice_func.sdc
	grep -v '^set_driving_cell ' $< | grep -v '^set_timing_derate -\(early\|late\) [0-9.]*$$' > $@

$(VIEWS_DIR)/pae_slice_%.lib: $(VIEWS_DIR)/pae_slice_%.spef $(VIEWS_DIR)/pae_slice_model.sdc \
  flow/views_liberty.tcl flow/corner_libraries.tcl
	$(VIEWS_ENV) PAE_CORNER=$* $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_DIR)/liberty_$*.log 2>&1

views-check: $(VIEWS_DIR)/pae_slice.lef $(VIEWS_LIBERTY)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_check.tcl 2>&1 | tee $(VIEWS_DIR)/check.log
	grep -q "^PASS" $(VIEWS_DIR)/check.log

# PIN ORDER
pin-order: $(VIEWS_PINS)

$(VIEWS_PINS): $(VIEWS_ODB) scripts/pin_order.tcl
	mkdir -p $(@D)
	$(VIEWS_ENV) PAE_PINS=$@ $(VIEWS_OPENROAD) scripts/pin_order.tcl > $(VIEWS_DIR)/pin_order.log 2>&1

# CLOCK INSERTION OF THE FINAL LAYOUT
# Under the Liberty views' constraints, so that the latencies at the
# registers are those of the views' clock-tree arcs.
views-clock-report: $(VIEWS_LAYOUT) $(VIEWS_DIR)/pae_slice_model.sdc
	$(call clock_report,$(VIEWS_ODB),$(VIEWS_DIR)/clock,$(VIEWS_DIR)/pae_slice_CORNER.spef,$(VIEWS_DIR)/pae_slice_model.sdc)

# The port-arc tables of the integration notes, from the committed Liberty
# views of the base and both revisions.
.PHONY: port-arcs
port-arcs: views/pae_slice_SS.lib views/pae_slice_FF.lib views/eco1/pae_slice_SS.lib views/eco1/pae_slice_FF.lib \
  views/eco2/pae_slice_SS.lib views/eco2/pae_slice_FF.lib scripts/port_arcs.py
	python3 scripts/port_arcs.py --level base views/pae_slice_SS.lib views/pae_slice_FF.lib \
	  --level 'revision 2' views/eco1/pae_slice_SS.lib views/eco1/pae_slice_FF.lib \
	  --level 'revision 3' views/eco2/pae_slice_SS.lib views/eco2/pae_slice_FF.lib --out doc/port_arcs.rst
