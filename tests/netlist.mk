NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
NETLIST_WORK ?= build/netlist_checks
NETLIST_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: scan-shift scan-shift-bad four-state four-state-bad netlist-checks netlist-placed

netlist-checks: scan-shift scan-shift-bad four-state four-state-bad

# CELL MODELS
# The kit ships behavioural models for RVT only, and the LVT and SLVT cells
# differ from them in name alone. Flop and latch outputs get 10 ps, because
# the netlist's clock buffers have no delay and a flop behind more of them
# would otherwise take the new value of the flop before it.
ASAP7_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_MODELS = $(addprefix $(ASAP7_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
NETLIST_CELLS = $(NETLIST_WORK)/asap7_cells.v
NETLIST_MODELS = tb/netlist/fakeram_256x128.v tb/netlist/physical_cells.v

$(NETLIST_CELLS): $(ASAP7_MODELS) tests/netlist.mk
	mkdir -p $(@D)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\(\s*buf\) (\(QN\?, int_fwire_IQN\?\));/\1 #0.01 (\2);/' $(ASAP7_MODELS) || exit 1; \
	done > $@.new
	test $$(grep -c 'buf #0.01 (QN\?, ' $@.new) -eq 69
	mv $@.new $@

# SCAN SHIFT
# Every chain of the netlist shifts its own pattern in test mode and must
# return it after exactly as many flops as the flow's chain list gives it.
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(NETLIST_CELLS) --models $(NETLIST_MODELS) \
  --bench tb/netlist/scan_shift_tb.sv --chains $(SCAN_CHAINS)

scan-shift: $(NETLIST_CELLS)
	$(SCAN_SHIFT) --netlist $(NETLIST) --work $(NETLIST_WORK)/scan_shift

# The damaged copy has chains 3 and 9 swapped, an inverter in chain 6, a
# flop bypassed in chain 12 and an open scan input in chain 15. Exactly those
# five chains must fail.
scan-shift-bad: $(NETLIST_CELLS)
	python3 tests/cases/scan_swap.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(NETLIST_WORK)/scan_shift_bad/netlist.v
	if $(SCAN_SHIFT) --netlist $(NETLIST_WORK)/scan_shift_bad/netlist.v --work $(NETLIST_WORK)/scan_shift_bad \
	  > $(NETLIST_WORK)/scan_shift_bad/result.log; then \
	  cat $(NETLIST_WORK)/scan_shift_bad/result.log; echo "scan-shift-bad: the damaged netlist passed"; exit 1; fi
	cat $(NETLIST_WORK)/scan_shift_bad/result.log
	test "$$(grep -o '^chain [0-9]*: .* differ' $(NETLIST_WORK)/scan_shift_bad/result.log | cut -d: -f1 | xargs)" \
	  = "chain 3 chain 6 chain 9 chain 12 chain 15"
	test $$(grep -c '^chain [0-9]*: .* match$$' $(NETLIST_WORK)/scan_shift_bad/result.log) -eq 11
	@echo "scan-shift-bad: chains 3, 6, 9, 12 and 15 failed as planted"

# DEVELOPMENT NETLIST
# Written from the placed database, which already holds the scan chains. The
# database is only read, and no flow stage is run for it.
netlist-placed:
	test -f $(NETLIST_PLACED_ODB)
	mkdir -p $(NETLIST_WORK)
	echo "read_db $(NETLIST_PLACED_ODB); write_verilog $(NETLIST_WORK)/3_place.v" > $(NETLIST_WORK)/write_placed.tcl
	openroad -exit -no_init -threads 1 $(NETLIST_WORK)/write_placed.tcl > $(NETLIST_WORK)/write_placed.log 2>&1
	test -s $(NETLIST_WORK)/3_place.v

# FOUR-STATE RESET
# From an all-X start, in_ready and res_valid must be known at every sampled
# cycle after the power-up reset, through transfers and a reset of each domain.
FOUR_STATE = python3 scripts/four_state.py --cells $(NETLIST_CELLS) --models $(NETLIST_MODELS) \
  --bench tb/netlist/four_state_tb.sv

four-state: $(NETLIST_CELLS)
	$(FOUR_STATE) --netlist $(NETLIST) --work $(NETLIST_WORK)/four_state

# The bad case must fail on res_valid alone and name the flop that was
# broken.
four-state-bad: $(NETLIST_CELLS)
	mkdir -p $(NETLIST_WORK)/four_state_bad
	python3 tests/cases/break_valid_reset.py --netlist $(NETLIST) --out $(NETLIST_WORK)/four_state_bad/netlist.v \
	  > $(NETLIST_WORK)/four_state_bad/planted.log
	if $(FOUR_STATE) --netlist $(NETLIST_WORK)/four_state_bad/netlist.v --work $(NETLIST_WORK)/four_state_bad \
	  > $(NETLIST_WORK)/four_state_bad/result.log; then \
	  cat $(NETLIST_WORK)/four_state_bad/result.log; echo "four-state-bad: the damaged netlist passed"; exit 1; fi
	cat $(NETLIST_WORK)/four_state_bad/result.log
	grep -q "res_valid is x" $(NETLIST_WORK)/four_state_bad/result.log
	! grep -q "in_ready is" $(NETLIST_WORK)/four_state_bad/result.log
	planted=$$(sed -n 's/^planted flop //p' $(NETLIST_WORK)/four_state_bad/planted.log); \
	  test -n "$$planted" && grep -qF "unknown flop $$planted," $(NETLIST_WORK)/four_state_bad/result.log
	@echo "four-state-bad: res_valid was unknown behind the planted flop"
