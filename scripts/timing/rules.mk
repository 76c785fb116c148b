TIMING_CHECKS = build/checks
TIMING_PYTHON ?= python3
TIMING_OPENROAD = openroad -exit -no_init -threads 3
FLAT_TILE ?= build/signoff/tap_tile
FLAT_TOP ?= build/signoff/merlot_dce
FLAT_RUNS ?= $(TIMING_CHECKS)/flat
FLAT_JOBS ?= 3
FLAT_LIBERTY ?= platform
FLAT_SESSIONS = func.slow_1p08V_125C func.fast_1p32V_m40C func.typ_1p20V_25C \
  shift.slow_1p08V_125C shift.fast_1p32V_m40C
FLAT_MARKERS = $(addsuffix /complete, $(addprefix $(FLAT_RUNS)/, $(FLAT_SESSIONS)))
FLAT_CHECK_ARGS = --folder $(FLAT_RUNS)

.PHONY: timing-sessions timing-flat timing-skew timing-loop timing-loop-table timing-checks timing-selftest \
  timing-inputs-placed

# one sta session a mode and corner
# A failed session leaves no marker, so the checks below judge it as not run.
$(FLAT_RUNS)/%/complete: timing-force
	$(STAGE) -l $(FLAT_RUNS)/$*.log $@ \
	  $(FLAT_TILE)/layout/final.v $(FLAT_TOP)/layout/final.v \
	  $(FLAT_TILE)/parasitics/$(word 2,$(subst ., ,$*)).spef $(FLAT_TOP)/parasitics/$(word 2,$(subst ., ,$*)).spef \
	  constraints/merlot_dce.$(word 1,$(subst ., ,$*)).sdc scripts/timing/flat.tcl -- \
	  env FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) FLAT_LIBERTY=$(FLAT_LIBERTY) \
	    FLAT_TILE=$(FLAT_TILE) FLAT_TOP=$(FLAT_TOP) FLAT_OUT=$(FLAT_RUNS)/$* \
	    sta -no_init -exit scripts/timing/flat.tcl \
	  || { rm -f $@ $@.stamp; exit 1; }

.PHONY: timing-force
timing-force:

timing-sessions:
	-$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(FLAT_MARKERS)

# checks on the sessions
FLAT_TIMING_CHECK = $(TIMING_PYTHON) scripts/timing/flat_timing.py $(FLAT_CHECK_ARGS) --tile $(FLAT_TILE) \
  --top $(FLAT_TOP) --out $(TIMING_CHECKS)/flat_timing.rpt $(FLAT_SESSIONS)
CLOCK_SKEW_CHECK = $(TIMING_PYTHON) scripts/timing/clock_skew.py $(FLAT_CHECK_ARGS) \
  --out $(TIMING_CHECKS)/clock_skew.rpt $(FLAT_SESSIONS)
LOOP_CHECK = $(TIMING_PYTHON) scripts/timing/adaptation_loop.py $(FLAT_CHECK_ARGS) \
  --out $(TIMING_CHECKS)/adaptation_loop.rpt

timing-flat: timing-sessions
	$(FLAT_TIMING_CHECK)

timing-skew: timing-sessions
	$(CLOCK_SKEW_CHECK)

timing-loop: timing-sessions
	$(LOOP_CHECK)

# the loop's slack stage by stage, as a table of the specification
timing-loop-table: timing-sessions
	$(TIMING_PYTHON) scripts/timing/loop_table.py --folder $(FLAT_RUNS) --tile $(FLAT_TILE) --top $(FLAT_TOP) \
	  --package rtl/merlot_pkg.sv --out doc/loop_slack.rst

timing-checks: timing-sessions
	-$(FLAT_TIMING_CHECK) > /dev/null
	-$(CLOCK_SKEW_CHECK) > /dev/null
	-$(LOOP_CHECK) > /dev/null
	@for report in flat_timing clock_skew adaptation_loop; do \
	  echo "$$report: $$(tail -n1 $(TIMING_CHECKS)/$$report.rpt 2>/dev/null)"; \
	  [ "$$(tail -n1 $(TIMING_CHECKS)/$$report.rpt 2>/dev/null)" = PASS ] || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing checks failed:$$failed"; exit 1; fi

# the same checks with the kit's own Liberty release for the standard cells,
# an analysis for integration beside sign-off's model
.PHONY: timing-kit-liberty
timing-kit-liberty:
	$(MAKE) --no-print-directory timing-checks FLAT_LIBERTY=kit TIMING_CHECKS=$(TIMING_CHECKS)/kit_liberty

# an estimate of the chip's fill: the platform's fill placed by density_fill
# on both routed levels, extracted as grounded metal and timed flat at the
# slow corner
FILL_OUT ?= $(TIMING_CHECKS)/fill
FILL_SESSION = $(FILL_OUT)/flat/func.slow_1p08V_125C

.PHONY: timing-fill-estimate
timing-fill-estimate:
	mkdir -p $(FILL_OUT)/flat
	FILL_DATABASE=$(FLAT_TILE)/layout/final.odb FILL_NETLIST=$(FLAT_TILE)/layout/final.v FILL_OUT=$(FILL_OUT)/tap_tile \
	  $(TIMING_OPENROAD) scripts/timing/fill.tcl > $(FILL_OUT)/tap_tile.log 2>&1
	FILL_DATABASE=$(FLAT_TOP)/layout/final.odb FILL_NETLIST=$(FLAT_TOP)/layout/final.v FILL_OUT=$(FILL_OUT)/merlot_dce \
	  $(TIMING_OPENROAD) scripts/timing/fill.tcl > $(FILL_OUT)/merlot_dce.log 2>&1
	FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_LIBERTY=platform FLAT_TILE=$(FILL_OUT)/tap_tile \
	  FLAT_TOP=$(FILL_OUT)/merlot_dce FLAT_OUT=$(FILL_SESSION) \
	  sta -no_init -exit scripts/timing/flat.tcl > $(FILL_SESSION).log 2>&1
	$(TIMING_PYTHON) scripts/timing/flat_timing.py --folder $(FILL_OUT)/flat --tile $(FILL_OUT)/tap_tile \
	  --top $(FILL_OUT)/merlot_dce --out $(FILL_OUT)/flat_timing.rpt func.slow_1p08V_125C

# each check once on doctored copies of the sessions, and once with a tile
# parasitics file missing; every case must FAIL
timing-selftest: timing-sessions
	scripts/timing/selftest.sh $(FLAT_RUNS) $(FLAT_TILE) $(FLAT_TOP) $(TIMING_CHECKS)/selftest/timing

# netlists and estimated parasitics of unrouted databases, for runs ahead of
# the routed layouts (make timing-checks FLAT_TILE=build/checks/placed/tap_tile ...)
FLAT_EXPORT_tap_tile ?= build/tap_tile/5_place.odb
FLAT_EXPORT_merlot_dce ?= build/merlot_dce/5_place.odb

timing-inputs-placed:
	EXPORT_LEVEL=tap_tile EXPORT_DATABASE=$(FLAT_EXPORT_tap_tile) EXPORT_OUT=$(TIMING_CHECKS)/placed \
	  $(TIMING_OPENROAD) scripts/timing/export.tcl
	EXPORT_LEVEL=merlot_dce EXPORT_DATABASE=$(FLAT_EXPORT_merlot_dce) EXPORT_OUT=$(TIMING_CHECKS)/placed \
	  $(TIMING_OPENROAD) scripts/timing/export.tcl
