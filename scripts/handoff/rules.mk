HANDOFF = build/handoff
HANDOFF_COMMON = build/merlot_dce/6_final.odb flow/merlot_dce/settings.tcl $(TOP_TILE_VIEWS)
HANDOFF_PYTHON ?= $(PYTHON_EXE)
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff/check_views.py --settings flow/merlot_dce/settings.tcl

.PHONY: handoff handoff-views handoff-check-bad handoff-doc

# hand-off views of the routed top; a clean checkout routes it first
handoff: merlot_dce-gds
	$(MAKE) --no-print-directory handoff-views

# The views are taken from the routed database as it stands, without asking
# the flow whether its stages are current.
handoff-views:
	$(STAGE) -l $(HANDOFF)/logs/spef.log $(HANDOFF)/merlot_dce_slow.spef $(HANDOFF_COMMON) scripts/handoff/spef.tcl \
	  scripts/timing/cut_resistance.tcl -- \
	  $(OPENROAD) scripts/handoff/spef.tcl
	$(foreach corner,slow fast,$(STAGE) -l $(HANDOFF)/logs/$(corner).log $(HANDOFF)/merlot_dce_$(corner).lib \
	  $(HANDOFF_COMMON) $(HANDOFF)/merlot_dce_$(corner).spef constraints/merlot_dce.func.sdc scripts/handoff/views.tcl -- \
	  env HANDOFF_CORNER=$(corner) $(OPENROAD) scripts/handoff/views.tcl &&) true
	$(foreach mode,func shift,$(STAGE) -l $(HANDOFF)/logs/$(mode).log $(HANDOFF)/merlot_dce.$(mode).sdc \
	  $(HANDOFF_COMMON) $(HANDOFF)/merlot_dce_slow.spef constraints/merlot_dce.$(mode).sdc scripts/handoff/constraints.tcl -- \
	  env HANDOFF_MODE=$(mode) $(OPENROAD) scripts/handoff/constraints.tcl &&) true
	$(STAGE) -l $(HANDOFF)/logs/abstract.log $(HANDOFF)/merlot_dce.lef $(HANDOFF_COMMON) scripts/handoff/abstract.tcl -- \
	  $(OPENROAD) scripts/handoff/abstract.tcl
	cp build/merlot_dce/6_final.gds $(HANDOFF)/merlot_dce.gds
	$(HANDOFF_CHECK) --folder $(HANDOFF) --out $(HANDOFF)/check.rpt

# The check must fail on views whose abstract lost the antenna area of one
# input pin.
HANDOFF_BAD = build/checks/handoff_bad

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for view in $(HANDOFF)/merlot_dce*; do ln -s $(CURDIR)/$$view $(HANDOFF_BAD)/; done
	rm $(HANDOFF_BAD)/merlot_dce.lef
	awk '/^  PIN br0_valid$$/ {pin = 1} pin && /ANTENNAGATEAREA/ {pin = 0; next} {print}' \
	  $(HANDOFF)/merlot_dce.lef > $(HANDOFF_BAD)/merlot_dce.lef
	! $(HANDOFF_CHECK) --folder $(HANDOFF_BAD) --out $(HANDOFF_BAD)/check.rpt
	grep -q '^lef/antenna .*FAIL.*not: br0_valid' $(HANDOFF_BAD)/check.rpt

# pin and clock tables of the integration notes, from the views
handoff-doc:
	$(HANDOFF_PYTHON) scripts/handoff/pin_table.py --folder $(HANDOFF) --skew build/checks/clock_skew.rpt \
	  --out doc/integration_tables.rst
