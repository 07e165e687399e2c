ECO_WORK ?= build/eco_checks
ECO_PLANTED_NEW ?= tests/cases/eco_new.v
ECO_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach lib,$(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)),--liberty $(lib)) \
  --liberty $(ECO_LIB_DIR)/fakeram_256x128.lib
ECO_PATCH = python3 scripts/eco_patch.py $(ECO_LIBERTY) $(foreach cell,$(FLOW_DONT_USE),--dont-use '$(cell)')

.PHONY: eco-checks eco-same eco-planted eco-bad

eco-checks: eco-same eco-planted eco-bad

# The final netlist against itself must give an empty patch.
eco-same:
	mkdir -p $(ECO_WORK)/same
	$(ECO_PATCH) --base $(NETLIST) --new $(NETLIST) --out $(ECO_WORK)/same/patch.json \
	  --report $(ECO_WORK)/same/report.txt > $(ECO_WORK)/same/run.log
	grep -q '^result    PASS' $(ECO_WORK)/same/report.txt
	grep -q '^cells added: 0 gates and 0 registers' $(ECO_WORK)/same/report.txt
	grep -q '^pins rewired: 0$$' $(ECO_WORK)/same/report.txt
	grep -q '^combinational equivalence of .* PASS$$' $(ECO_WORK)/same/report.txt
	@echo "eco-same: empty patch"

# The planted change adds a register that lowers the fire condition. Its
# patch must move exactly the fire register's D pin, stay small and name base
# nets as OpenDB does (escaped brackets).
eco-planted:
	mkdir -p $(ECO_WORK)/planted
	$(ECO_PATCH) --base tests/cases/eco_base.v --new $(ECO_PLANTED_NEW) --prefix eco_ \
	  --out $(ECO_WORK)/planted/patch.json --report $(ECO_WORK)/planted/report.txt > $(ECO_WORK)/planted/run.log
	cat $(ECO_WORK)/planted/report.txt
	grep -q '^result    PASS' $(ECO_WORK)/planted/report.txt
	grep -q '^combinational equivalence of 7 endpoints by ABC cec: PASS$$' $(ECO_WORK)/planted/report.txt
	python3 -c "import json, sys; p = json.load(open(sys.argv[1])); \
	  assert [(r['inst'], r['pin'], r['from']) for r in p['rewire']] == [('fire\$$_DFF_P_', 'D', 'full_buffered')], p['rewire']; \
	  assert [f['name'] for f in p['flops']] == ['low_mark\$$_SDFFE_PP0P_'], p['flops']; \
	  assert p['flops'][0]['pins']['CLK'] == 'clk_leaf', p['flops']; \
	  assert len(p['cells']) <= 8, len(p['cells']); \
	  assert 'count_q\\\\[0\\\\]' in [v for c in p['cells'] for v in c['pins'].values()], p['cells']; \
	  assert not [c for c in p['cells'] if 'xp' in c['master']], p['cells']" $(ECO_WORK)/planted/patch.json
	@echo "eco-planted: one register, one rewired pin"

# The bad case renames the fire register and loads it from en, so a base
# register has no partner. The tool must fail and say so.
eco-bad:
	mkdir -p $(ECO_WORK)/bad
	sed -e 's/\\fire\$$_DFF_P_/\\alarm$$_DFF_P_/' -e 's/\.D(_12_)/.D(en)/' tests/cases/eco_new.v > $(ECO_WORK)/bad/new.v
	if $(ECO_PATCH) --base tests/cases/eco_base.v --new $(ECO_WORK)/bad/new.v --prefix eco_ \
	  --out $(ECO_WORK)/bad/patch.json --report $(ECO_WORK)/bad/report.txt > $(ECO_WORK)/bad/run.log; then \
	  cat $(ECO_WORK)/bad/report.txt; echo "eco-bad: the renamed register passed"; exit 1; fi
	grep -q '^result    FAIL' $(ECO_WORK)/bad/report.txt
	grep -q '^combinational equivalence of .* FAIL$$' $(ECO_WORK)/bad/report.txt
	grep -A1 '^registers only in the base: 1' $(ECO_WORK)/bad/report.txt | grep -q '^  fire$$'
	@echo "eco-bad: the tool failed on the register that lost its partner"
