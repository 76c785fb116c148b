TOP_BUILD = build/merlot_dce
TOP_FLOW = flow/merlot_dce
TOP_SDC = constraints/merlot_dce.func.sdc
TOP_SHIFT_SDC = constraints/merlot_dce.shift.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_TILE_VIEWS = $(addprefix build/tap_tile/views/, tap_tile.lef tap_tile_slow.lib tap_tile_fast.lib)
TOP_ORFS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/merlot_dce/base
TOP_ORFS_REPORTS = $(TOP_BUILD)/orfs/reports/ihp-sg13g2/merlot_dce/base
TOP_ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS)
TOP_COMMON = $(TOP_FLOW)/settings.tcl flow/common/corner_rc.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

.PHONY: merlot_dce-synth merlot_dce-floorplan merlot_dce-scan merlot_dce-pdn merlot_dce-place merlot_dce-image \
  merlot_dce-chains merlot_dce-cts merlot_dce-groute merlot_dce-route merlot_dce-skew merlot_dce-eco merlot_dce-gds merlot_dce-route-image \
  merlot_dce-check-chains merlot_dce-check-chains-bad merlot_dce-gds-check-bad merlot_dce-signoff merlot_dce-signoff-rest

# synthesis
# ORFS decides by file dates, so its synthesis is cleared whenever the stamp says the inputs changed.
# It runs with -j1, since under a parallel parent make two of its steps race on the same memory report.
merlot_dce-synth: tap_tile-views
	$(STAGE) -l $(TOP_BUILD)/logs/1_synth.log $(TOP_BUILD)/1_synth.v \
	  $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_blackbox.tcl $(TOP_SDC) $(TOP_TILE_VIEWS) -- \
	  sh -c '$(MAKE) -j1 $(TOP_ORFS_ARGS) clean_synth && $(MAKE) -j1 $(TOP_ORFS_ARGS) synth && \
	    mkdir -p $(TOP_BUILD)/reports && \
	    cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt && \
	    cp $(TOP_ORFS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v'

# own stages
merlot_dce-floorplan: merlot_dce-synth
	$(STAGE) -l $(TOP_BUILD)/logs/2_floorplan.log $(TOP_BUILD)/2_floorplan.odb \
	  $(TOP_BUILD)/1_synth.v $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl -- \
	  $(OPENROAD) $(TOP_FLOW)/floorplan.tcl

merlot_dce-scan: merlot_dce-floorplan
	$(STAGE) -l $(TOP_BUILD)/logs/3_scan.log $(TOP_BUILD)/3_scan.odb \
	  $(TOP_BUILD)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/scan.tcl -- \
	  $(OPENROAD) $(TOP_FLOW)/scan.tcl

merlot_dce-pdn: merlot_dce-scan
	$(STAGE) -l $(TOP_BUILD)/logs/4_pdn.log $(TOP_BUILD)/4_pdn.odb \
	  $(TOP_BUILD)/3_scan.odb $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl -- \
	  $(OPENROAD) $(TOP_FLOW)/pdn.tcl

merlot_dce-place: merlot_dce-pdn
	$(STAGE) -l $(TOP_BUILD)/logs/5_place.log $(TOP_BUILD)/5_place.odb \
	  $(TOP_BUILD)/4_pdn.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl -- \
	  $(OPENROAD) $(TOP_FLOW)/place.tcl

merlot_dce-chains: merlot_dce-place
	$(STAGE) -l $(TOP_BUILD)/logs/5_1_chains.log $(TOP_BUILD)/5_1_chains.odb \
	  $(TOP_BUILD)/5_place.odb $(TOP_COMMON) $(TOP_SHIFT_SDC) $(TOP_FLOW)/chains.tcl -- \
	  $(OPENROAD) $(TOP_FLOW)/chains.tcl

# the tree, then the clock arrivals at each corner, one corner a session
TOP_CLOCK_REPORT = $(foreach corner,slow fast,CLOCK_CORNER=$(corner) CLOCK_DATABASE=$(1) \
  $(OPENROAD) $(TOP_FLOW)/clock_report.tcl &&) true

merlot_dce-cts: merlot_dce-chains
	$(STAGE) -l $(TOP_BUILD)/logs/5_2_cts.log $(TOP_BUILD)/5_2_cts.odb \
	  $(TOP_BUILD)/5_1_chains.odb $(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  sh -c '$(OPENROAD) $(TOP_FLOW)/cts.tcl && $(call TOP_CLOCK_REPORT,$(TOP_BUILD)/5_2_cts.odb)'

merlot_dce-groute: merlot_dce-cts
	$(STAGE) -l $(TOP_BUILD)/logs/5_3_groute.log $(TOP_BUILD)/5_3_groute.odb \
	  $(TOP_BUILD)/5_2_cts.odb $(TOP_COMMON) $(TOP_FLOW)/groute.tcl -- \
	  $(OPENROAD) $(TOP_FLOW)/groute.tcl

merlot_dce-route: merlot_dce-groute
	$(STAGE) -l $(TOP_BUILD)/logs/6_1_route.log $(TOP_BUILD)/6_1_route.odb \
	  $(TOP_BUILD)/5_3_groute.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  sh -c '$(OPENROAD) $(TOP_FLOW)/route.tcl && $(call TOP_CLOCK_REPORT,$(TOP_BUILD)/6_1_route.odb)'

# clock gates and trunk branches balanced on the extracted routed database
merlot_dce-skew: merlot_dce-route
	$(STAGE) -l $(TOP_BUILD)/logs/6_2_skew.log $(TOP_BUILD)/6_2_skew.odb \
	  $(TOP_BUILD)/6_1_route.odb $(TOP_BUILD)/6_1_route.spef $(TOP_COMMON) $(TOP_FLOW)/skew.tcl $(TOP_FLOW)/eco_round.tcl \
	  $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  sh -c '$(OPENROAD) $(TOP_FLOW)/skew.tcl && $(call TOP_CLOCK_REPORT,$(TOP_BUILD)/6_2_skew.odb)'

# the earliest leaf nets lifted toward the latest register, in a round and
# a session of their own, since a second extraction in one session scales
# the corners twice
merlot_dce-floor: merlot_dce-skew
	$(STAGE) -l $(TOP_BUILD)/logs/6_3_floor.log $(TOP_BUILD)/6_3_floor.odb \
	  $(TOP_BUILD)/6_2_skew.odb $(TOP_BUILD)/6_2_skew.spef $(TOP_COMMON) $(TOP_FLOW)/floor.tcl $(TOP_FLOW)/eco_round.tcl \
	  $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  sh -c '$(OPENROAD) $(TOP_FLOW)/floor.tcl && $(call TOP_CLOCK_REPORT,$(TOP_BUILD)/6_3_floor.odb)'

# setup margin and hold repair on the extracted database of the floor round,
# with its own detailed route, in two passes
merlot_dce-eco: merlot_dce-floor
	$(STAGE) -l $(TOP_BUILD)/logs/6_4_hold.log $(TOP_BUILD)/6_final.odb \
	  $(TOP_BUILD)/6_3_floor.odb $(TOP_BUILD)/6_3_floor.spef $(TOP_COMMON) $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/eco_round.tcl \
	  $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/clock_report.tcl -- \
	  sh -c 'env ECO_INPUT=6_3_floor ECO_OUTPUT=6_4_hold $(OPENROAD) $(TOP_FLOW)/hold.tcl && \
	    env ECO_INPUT=6_4_hold ECO_OUTPUT=6_final $(OPENROAD) $(TOP_FLOW)/hold.tcl && \
	    $(call TOP_CLOCK_REPORT,$(TOP_BUILD)/6_final.odb)'

# GDS streamed by KLayout with the tile's and the SRAM's layouts merged in
merlot_dce-gds: merlot_dce-eco
	$(STAGE) -l $(TOP_BUILD)/logs/6_gds.log $(TOP_BUILD)/6_final.gds \
	  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def build/tap_tile/6_final.gds build/tap_tile/views/tap_tile.lef \
	  $(TOP_FLOW)/gds.sh $(TOP_FLOW)/gds_check.py -- \
	  $(TOP_FLOW)/gds.sh

# the GDS check once on a stream whose technology file counts its LEF paths
# from the wrong folder, where it must fail
merlot_dce-gds-check-bad: merlot_dce-eco
	! env GDS_REFERENCE_DIR=build GDS_OUT=$(TOP_BUILD)/gds/wrong_folder.gds $(TOP_FLOW)/gds.sh \
	  > $(TOP_BUILD)/reports/gds_check_bad.txt 2>&1
	grep -q '^FAIL' $(TOP_BUILD)/reports/gds_check_bad.txt

# pictures of the placed and the routed top, drawn by the GUI without a display
merlot_dce-image: merlot_dce-place
	$(STAGE) -l $(TOP_BUILD)/logs/place_image.log $(TOP_BUILD)/reports/place.png \
	  $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TOP_BUILD)/5_place.odb IMAGE_FILE=$(TOP_BUILD)/reports/place.png \
	    openroad -no_init -gui $(TOP_FLOW)/image.tcl

merlot_dce-route-image: merlot_dce-eco
	$(STAGE) -l $(TOP_BUILD)/logs/route_image.log $(TOP_BUILD)/reports/route.png \
	  $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TOP_BUILD)/6_final.odb IMAGE_FILE=$(TOP_BUILD)/reports/route.png \
	    openroad -no_init -gui $(TOP_FLOW)/image.tcl

# chain check on the stitched database, and once on the unstitched one,
# where it must fail
merlot_dce-check-chains: merlot_dce-chains
	CHECK_LEVEL=merlot_dce CHECK_CHAINED=$(TOP_BUILD)/5_1_chains.odb $(OPENROAD) scripts/check_floorplan.tcl

merlot_dce-check-chains-bad: merlot_dce-place
	! CHECK_LEVEL=merlot_dce CHECK_CHAINED=$(TOP_BUILD)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(TOP_BUILD)/reports/check_chains_bad.txt
	grep -q '^scan_chains *FAIL' $(TOP_BUILD)/reports/check_chains_bad.txt

# sign-off, every check but drc first, since drc takes most of the run
merlot_dce-signoff-rest: merlot_dce-gds
	signoff run signoff/merlot_dce.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record \
	  --out build/signoff/merlot_dce.rest -j $(THREADS)

merlot_dce-signoff: merlot_dce-gds
	signoff run signoff/merlot_dce.toml --out build/signoff/merlot_dce -j $(THREADS)
