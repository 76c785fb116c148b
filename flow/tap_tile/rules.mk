TILE_BUILD = build/tap_tile
TILE_FLOW = flow/tap_tile
TILE_RTL = $(sort $(wildcard rtl/*.sv))
TILE_SDC = constraints/tap_tile.func.sdc
TILE_ORFS = $(TILE_BUILD)/orfs/results/ihp-sg13g2/tap_tile/base
TILE_ORFS_REPORTS = $(TILE_BUILD)/orfs/reports/ihp-sg13g2/tap_tile/base
TILE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS)
TILE_COMMON = $(TILE_FLOW)/settings.tcl $(TILE_SDC)

.PHONY: tap_tile-synth tap_tile-floorplan tap_tile-scan tap_tile-pdn tap_tile-place \
  tap_tile-views tap_tile-check tap_tile-early

# synthesis
# ORFS decides by file dates, so its synthesis is cleared whenever the stamp says the inputs changed.
# It runs with -j1, since under a parallel parent make two of its steps race on the same memory report.
tap_tile-synth:
	$(STAGE) -l $(TILE_BUILD)/logs/1_synth.log $(TILE_BUILD)/1_synth.v \
	  $(TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_SDC) -- \
	  sh -c '$(MAKE) -j1 $(TILE_ORFS_ARGS) clean_synth && $(MAKE) -j1 $(TILE_ORFS_ARGS) synth && \
	    mkdir -p $(TILE_BUILD)/reports && \
	    cp $(TILE_ORFS_REPORTS)/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt && \
	    cp $(TILE_ORFS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v'

# own stages
tap_tile-floorplan: tap_tile-synth
	$(STAGE) -l $(TILE_BUILD)/logs/2_floorplan.log $(TILE_BUILD)/2_floorplan.odb \
	  $(TILE_BUILD)/1_synth.v $(TILE_COMMON) $(TILE_FLOW)/floorplan.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/floorplan.tcl

tap_tile-scan: tap_tile-floorplan
	$(STAGE) -l $(TILE_BUILD)/logs/3_scan.log $(TILE_BUILD)/3_scan.odb \
	  $(TILE_BUILD)/2_floorplan.odb $(TILE_COMMON) $(TILE_FLOW)/scan.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/scan.tcl

tap_tile-pdn: tap_tile-scan
	$(STAGE) -l $(TILE_BUILD)/logs/4_pdn.log $(TILE_BUILD)/4_pdn.odb \
	  $(TILE_BUILD)/3_scan.odb $(TILE_COMMON) $(TILE_FLOW)/pdn.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/pdn.tcl

tap_tile-place: tap_tile-pdn
	$(STAGE) -l $(TILE_BUILD)/logs/5_place.log $(TILE_BUILD)/5_place.odb \
	  $(TILE_BUILD)/4_pdn.odb $(TILE_COMMON) $(TILE_FLOW)/place.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/place.tcl

# views for the top, from the latest tile database
TILE_VIEW_DB = $(firstword $(wildcard $(TILE_BUILD)/6_final.odb) $(TILE_BUILD)/5_place.odb)

tap_tile-views: tap_tile-place
	$(STAGE) -l $(TILE_BUILD)/logs/views_slow.log $(TILE_BUILD)/views/tap_tile_slow.lib \
	  $(TILE_VIEW_DB) $(TILE_COMMON) $(TILE_FLOW)/views.tcl -- \
	  env VIEW_CORNER=slow VIEW_DATABASE=$(TILE_VIEW_DB) $(OPENROAD) $(TILE_FLOW)/views.tcl
	$(STAGE) -l $(TILE_BUILD)/logs/views_fast.log $(TILE_BUILD)/views/tap_tile_fast.lib \
	  $(TILE_VIEW_DB) $(TILE_COMMON) $(TILE_FLOW)/views.tcl -- \
	  env VIEW_CORNER=fast VIEW_DATABASE=$(TILE_VIEW_DB) $(OPENROAD) $(TILE_FLOW)/views.tcl
	$(STAGE) -l $(TILE_BUILD)/logs/views_typ.log $(TILE_BUILD)/views/tap_tile_typ.lib \
	  $(TILE_VIEW_DB) $(TILE_COMMON) $(TILE_FLOW)/views.tcl -- \
	  env VIEW_CORNER=typ VIEW_DATABASE=$(TILE_VIEW_DB) $(OPENROAD) $(TILE_FLOW)/views.tcl

# checks
tap_tile-check: tap_tile-place
	CHECK_LEVEL=tap_tile $(OPENROAD) scripts/check_floorplan.tcl

tap_tile-early: tap_tile-place
	signoff run signoff/tap_tile.toml --early $(TILE_BUILD)/5_place.odb --out build/signoff/tap_tile.early

