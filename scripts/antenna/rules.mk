# the kit's KLayout antenna deck on the layouts with the tiles and SRAMs
# merged, which sign-off's check_antennas sees only through the abstracts
ANTENNA_OUT ?= build/checks/antenna
ANTENNA_TILE_GDS ?= build/tap_tile/6_final.gds
ANTENNA_TOP_GDS ?= build/merlot_dce/6_final.gds

.PHONY: antenna-deck antenna-deck-bad

antenna-deck:
	status=0; \
	scripts/antenna/run.sh $(ANTENNA_TILE_GDS) tap_tile $(ANTENNA_OUT)/tap_tile $(THREADS) || status=1; \
	scripts/antenna/run.sh $(ANTENNA_TOP_GDS) merlot_dce $(ANTENNA_OUT)/merlot_dce $(THREADS) || status=1; \
	exit $$status

# an inverter whose input carries a Metal2 plate, which the check must fail
antenna-deck-bad:
	mkdir -p $(ANTENNA_OUT)
	$(PYTHON_EXE) scripts/antenna/plant.py $(ANTENNA_OUT)/planted.gds
	if scripts/antenna/run.sh $(ANTENNA_OUT)/planted.gds planted_antenna $(ANTENNA_OUT)/planted 1; then \
	  echo "antenna-deck-bad: the planted fault was not found"; exit 1; \
	else \
	  echo "antenna-deck-bad: FAIL as expected"; \
	fi
