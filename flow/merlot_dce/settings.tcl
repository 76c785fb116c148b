set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $project_root/build/merlot_dce
set report_dir $build_dir/reports
file mkdir $report_dir

# views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set tile_master tap_tile
set tile_views $project_root/build/tap_tile/views

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_sram/lef/$sram_master.lef \
  $tile_views/$tile_master.lef]
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib \
  $tile_views/${tile_master}_slow.lib]
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib \
  $tile_views/${tile_master}_fast.lib]

set netlist $build_dir/1_synth.v
set func_sdc $project_root/constraints/merlot_dce.func.sdc

# outline
set aspect_ratio 4.0
set max_top_utilization 0.60
set core_margin 7.56
set spine_height 180.0
set north_band 30.0
set west_strip_min 80.0
set east_margin 10.0

# tile row and center column
set tile_channel 20.0
set column_gap 40.0
set feeder_channel 60.0
set pair_gap 30.0
set macro_halo_x 4.8
set macro_halo_y 7.56

# placement regions
set combiner_cells {u_combiner.* u_error.* u_sequencer.* u_access.*}
set host_cells {u_ahb.* u_host_reset.*}
set region_utilization 0.6
set host_strip_width 120.0

# pins
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3
set north_west_pins {br0_*}
set north_center_pins {clk_core rst_core_n}
set north_east_pins {br1_*}
set south_center_pins {out_valid out_i* out_q*}
set west_bus_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hresp hrdata*}
set west_scan_pins {scan_en scan_mode scan_in* scan_out*}
set pin_pitch 1.68

# power grid
set supply_pitch 75.6
set supply_width 2.2
set supply_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 3.0

# placement
set place_density 0.55
set routing_layers Metal2-TopMetal1
set clock_routing_layers Metal2-Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

proc load_timing {} {
  global slow_libs fast_libs func_sdc platform_dir
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc load_constraints {} {
  global func_sdc platform_dir
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Port, tie and repair cells that global placement leaves inside a region
# join its group, because the detailed placer treats every region as a fence.
proc adopt_region_cells {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          $group addInst $inst
          break
        }
      }
    }
  }
}
