TOP_BUILD = build/merlot_dce
TOP_FLOW = flow/merlot_dce
TOP_SDC = constraints/merlot_dce.func.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_TILE_VIEWS = $(addprefix build/tap_tile/views/, tap_tile.lef tap_tile_slow.lib tap_tile_fast.lib)
TOP_ORFS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/merlot_dce/base
TOP_ORFS_REPORTS = $(TOP_BUILD)/orfs/reports/ihp-sg13g2/merlot_dce/base
TOP_ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(THREADS)
TOP_COMMON = $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)

.PHONY: merlot_dce-synth merlot_dce-floorplan merlot_dce-scan merlot_dce-pdn merlot_dce-place merlot_dce-image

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

# picture of the placed top, drawn by the GUI without a display
merlot_dce-image: merlot_dce-place
	$(STAGE) -l $(TOP_BUILD)/logs/place_image.log $(TOP_BUILD)/reports/place.png \
	  $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/image.tcl -- \
	  env QT_QPA_PLATFORM=offscreen openroad -no_init -gui $(TOP_FLOW)/image.tcl
