TILE_BUILD = build/tap_tile
TILE_FLOW = flow/tap_tile
TILE_RTL = $(sort $(wildcard rtl/*.sv))
TILE_SDC = constraints/tap_tile.func.sdc
TILE_ORFS = $(TILE_BUILD)/orfs/results/ihp-sg13g2/tap_tile/base
TILE_ORFS_REPORTS = $(TILE_BUILD)/orfs/reports/ihp-sg13g2/tap_tile/base
TILE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS)
TILE_COMMON = $(TILE_FLOW)/settings.tcl flow/common/corner_rc.tcl $(TILE_SDC)
TILE_LATE = $(TILE_COMMON) $(TILE_FLOW)/timing.tcl $(TILE_FLOW)/reports.tcl

.PHONY: tap_tile-synth tap_tile-floorplan tap_tile-scan tap_tile-pdn tap_tile-place \
  tap_tile-chain tap_tile-cts tap_tile-grt tap_tile-route tap_tile-eco tap_tile-final tap_tile-gds \
  tap_tile-gds-moved tap_tile-image \
  tap_tile-views tap_tile-check tap_tile-check-broken tap_tile-early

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

tap_tile-chain: tap_tile-place
	$(STAGE) -l $(TILE_BUILD)/logs/5_2_chain.log $(TILE_BUILD)/5_2_chain.odb \
	  $(TILE_BUILD)/5_place.odb $(TILE_COMMON) $(TILE_FLOW)/chain.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/chain.tcl

tap_tile-cts: tap_tile-chain
	$(STAGE) -l $(TILE_BUILD)/logs/6_1_cts.log $(TILE_BUILD)/6_1_cts.odb \
	  $(TILE_BUILD)/5_2_chain.odb $(TILE_LATE) $(TILE_FLOW)/cts.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/cts.tcl

tap_tile-grt: tap_tile-cts
	$(STAGE) -l $(TILE_BUILD)/logs/6_2_grt.log $(TILE_BUILD)/6_2_grt.odb \
	  $(TILE_BUILD)/6_1_cts.odb $(TILE_LATE) $(TILE_FLOW)/global_route.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/global_route.tcl

tap_tile-route: tap_tile-grt
	$(STAGE) -l $(TILE_BUILD)/logs/6_3_route.log $(TILE_BUILD)/6_3_route.odb \
	  $(TILE_BUILD)/6_2_grt.odb $(TILE_LATE) $(TILE_FLOW)/route.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/route.tcl

# sizing on extracted parasitics, then a fresh route
tap_tile-eco: tap_tile-route
	$(STAGE) -l $(TILE_BUILD)/logs/6_4_eco.log $(TILE_BUILD)/6_4_eco.odb \
	  $(TILE_BUILD)/6_3_route.odb $(TILE_LATE) $(TILE_FLOW)/eco.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/eco.tcl

tap_tile-final: tap_tile-eco
	$(STAGE) -l $(TILE_BUILD)/logs/6_final.log $(TILE_BUILD)/6_final.odb \
	  $(TILE_BUILD)/6_4_eco.odb $(TILE_LATE) $(TILE_FLOW)/final.tcl -- \
	  $(OPENROAD) $(TILE_FLOW)/final.tcl

# stream out by KLayout, with a check that the signal vias arrived
tap_tile-gds: tap_tile-final
	$(STAGE) -l $(TILE_BUILD)/logs/6_gds.log $(TILE_BUILD)/6_final.gds \
	  $(TILE_BUILD)/6_final.def $(TILE_FLOW)/gds.sh $(TILE_FLOW)/gds_vias.py -- \
	  $(TILE_FLOW)/gds.sh $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds

# The via check must fail on a GDS streamed from a DEF moved out of the
# folder that the technology file was written for.
tap_tile-gds-moved: tap_tile-gds
	mkdir -p $(TILE_BUILD)/check/moved
	cp $(TILE_BUILD)/6_final.def $(TILE_BUILD)/check/moved/6_final.def
	cd $(TILE_BUILD)/check/moved && klayout -zz -rd design_name=tap_tile -rd in_def=6_final.def \
	  -rd in_files=$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds -rd seal_file= \
	  -rd out_file=6_final.gds -rd tech_file=$(realpath $(TILE_BUILD))/gds/klayout.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > ../moved_stream.log 2>&1
	! $(PYTHON_EXE) $(TILE_FLOW)/gds_vias.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(TILE_BUILD)/check/moved/6_final.def $(TILE_BUILD)/check/moved/6_final.gds

tap_tile-image: tap_tile-final
	$(STAGE) -l $(TILE_BUILD)/logs/route_image.log $(TILE_BUILD)/reports/route.png \
	  $(TILE_BUILD)/6_final.odb $(TILE_FLOW)/settings.tcl $(TILE_FLOW)/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen openroad -no_init -gui $(TILE_FLOW)/image.tcl

# views for the top, from the latest tile database
TILE_VIEW_DB = $(firstword $(wildcard $(TILE_BUILD)/6_final.odb) $(TILE_BUILD)/5_2_chain.odb)
TILE_VIEW_INPUTS = $(TILE_VIEW_DB) $(wildcard $(basename $(TILE_VIEW_DB))*.spef) $(TILE_COMMON) $(TILE_FLOW)/timing.tcl $(TILE_FLOW)/views.tcl

tap_tile-views: tap_tile-chain
	$(STAGE) -l $(TILE_BUILD)/logs/views_slow.log $(TILE_BUILD)/views/tap_tile_slow.lib \
	  $(TILE_VIEW_INPUTS) -- \
	  env VIEW_CORNER=slow VIEW_DATABASE=$(TILE_VIEW_DB) $(OPENROAD) $(TILE_FLOW)/views.tcl
	$(STAGE) -l $(TILE_BUILD)/logs/views_fast.log $(TILE_BUILD)/views/tap_tile_fast.lib \
	  $(TILE_VIEW_INPUTS) -- \
	  env VIEW_CORNER=fast VIEW_DATABASE=$(TILE_VIEW_DB) $(OPENROAD) $(TILE_FLOW)/views.tcl
	$(STAGE) -l $(TILE_BUILD)/logs/views_typ.log $(TILE_BUILD)/views/tap_tile_typ.lib \
	  $(TILE_VIEW_INPUTS) -- \
	  env VIEW_CORNER=typ VIEW_DATABASE=$(TILE_VIEW_DB) $(OPENROAD) $(TILE_FLOW)/views.tcl

# checks
tap_tile-check: tap_tile-chain
	CHECK_LEVEL=tap_tile $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a chain with one scan input opened.
tap_tile-check-broken: tap_tile-chain
	$(OPENROAD) $(TILE_FLOW)/break_chain.tcl
	! CHECK_LEVEL=tap_tile CHECK_CHAINED=$(TILE_BUILD)/check/broken_chain.odb $(OPENROAD) scripts/check_floorplan.tcl

tap_tile-early: tap_tile-place
	signoff run signoff/tap_tile.toml --early $(TILE_BUILD)/5_place.odb --out build/signoff/tap_tile.early

