THREADS ?= 4
OPENROAD = openroad -exit -no_init -threads $(THREADS)
STAGE = scripts/stage.sh

.PHONY: all
all: tap_tile-place

include $(sort $(wildcard flow/*/rules.mk scripts/*/rules.mk))

# continuous integration
.PHONY: ci-flow merlot_dce-early merlot_dce-check

merlot_dce-early: merlot_dce-place
	signoff run signoff/merlot_dce.toml --early build/merlot_dce/5_place.odb --out build/signoff/merlot_dce.early

merlot_dce-check: merlot_dce-chains
	CHECK_LEVEL=merlot_dce $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: tap_tile-check tap_tile-early merlot_dce-check merlot_dce-early

# function checks by the sign-off command, and the own four-state check
.PHONY: ci ci-function xcheck bench-taps16

ci-function:
	signoff run signoff/merlot_dce.toml --only lock,design,bench,coverage,mutants --out build/signoff/merlot_dce.function -j $(THREADS)
	signoff run signoff/tap_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/tap_tile.function -j $(THREADS)

xcheck:
	scripts/xcheck/run.sh

# arithmetic units against their definitions, and against altered copies
.PHONY: arith arith-bad

arith:
	THREADS=$(THREADS) tb/arith/run.sh

arith-bad:
	THREADS=$(THREADS) tb/arith/run.sh bad

bench-taps16:
	scripts/bench_taps16.sh

# the flow and the function checks run side by side
ci:
	$(MAKE) -j3 ci-function xcheck arith ci-flow

# every level from its sources to GDS, then the sign-off command at both
# levels and the own checks after layout
# The tile's views are taken from the routed tile only once it exists, so the
# tile is built by a make of its own first.
.PHONY: signoff
signoff:
	$(MAKE) tap_tile-gds
	$(MAKE) tap_tile-views
	$(MAKE) merlot_dce-gds
	status=0; \
	signoff run signoff/tap_tile.toml --out build/signoff/tap_tile -j $(THREADS) || status=1; \
	signoff run signoff/merlot_dce.toml --out build/signoff/merlot_dce -j $(THREADS) || status=1; \
	$(MAKE) tap_tile-scan-shift merlot_dce-scan-shift || status=1; \
	$(MAKE) timing-checks || status=1; \
	$(MAKE) power-density || status=1; \
	$(MAKE) antenna-deck || status=1; \
	exit $$status
