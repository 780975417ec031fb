# Settings of the top level

set design cde_top
set macros {fakeram7_2048x39}
set level_sdc_default [file dirname [info script]]/func.sdc

# Hardened head and PLL views
# The head's LEF and Liberty come from its own build, one corner a file.
set head_master cde_head
set head_dir [file normalize [file dirname [info script]]/../../build/cde_head]
if {[info exists ::env(HEAD_DIR)]} {
  set head_dir $::env(HEAD_DIR)
}
set pll_master cde_pll
set views_dir [file normalize [file dirname [info script]]/../../views]

proc top_view_libs {corner} {
  global head_dir head_master pll_master views_dir
  set corner [string tolower $corner]
  return [list $head_dir/${head_master}_$corner.lib $views_dir/${pll_master}_$corner.lib]
}

proc read_top_kit {corners} {
  global macros head_dir head_master pll_master views_dir
  # A session of several corners times the forwarded ports against their
  # pins, because of the generated clocks' latency there (func.sdc).
  set ::forwarded_port_reference [expr {[llength $corners] > 1}]
  read_kit $corners $macros top_view_libs
  read_lef $head_dir/$head_master.lef
  read_lef $views_dir/$pll_master.lef
}

proc read_level_kit {corners} {
  read_top_kit $corners
}

# Outline
# The width is two heads and the spine, the height the south band, two head
# rows with the stream band between them, and the north band. Head and SRAM
# sizes are read from their views.
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set width_grid 0.432
set south_band 60.0
set stream_band 12.0
set north_band 8.0
set max_aspect 1.3
set max_channel 12.0

# Spine
# Strips stand in pairs whose pin edges face a channel for the two bank
# controllers. The gap between a head and its strips is a plain channel that
# only carries the head's read-edge wires up to M5.
set bank_master fakeram7_2048x39
set bank_channel 14.0
set head_gap 2.84
set macro_halo 2.0

# Keep-out under the mouths of the head-to-strip channels
# Each lower head's inner edge sends about 130 nets down its channel into the
# south band (141 from u_head2, 124 from u_head3, in the placement of the full
# run at commit b75110f), where the register band and the center merge packed
# their cells up to the channel's mouth. Every detailed route of the top so far
# left its last markers there (record full-run-b75110f). The rows under each
# mouth are removed for mouth_keepout_depth um below the band's top and
# mouth_keepout_reach um beside the channel on either side, so the wires fan
# out over free rows.
set mouth_keepout_depth 10.0
set mouth_keepout_reach 6.0

# Orientations, upper row first
# The upper row is flipped about x, so all eight SRAM clock pins face the
# stream band at the center of the cross.
set head_orient {u_head0 MY u_head1 R0 u_head2 R180 u_head3 MX}
set bank_orient {u_bank0 R180 u_bank1 MX u_bank2 R180 u_bank3 MX u_bank4 MY u_bank5 R0 u_bank6 MY u_bank7 R0}

# PLL corner
# The macro origin y is a multiple of 0.048 um, which puts its M4 pins on the
# tracks. The ring around it is kept free of cells and, on M1 to M7, of wires,
# except for an M4 corridor that takes the PLL's nets straight east to its pins.
set pll_instance u_pll
set pll_origin {10.0 10.0}
set pll_track_y 0.048
set pll_ring 10.0
set pll_corridor_layer M4

# Placement regions
# Each is a list of name patterns of the region's registers and gates. The bank
# channels are not fenced. As fences they left the crossbar and the head
# control logic, which serve every channel, no free rows near the spine, and
# about 4,000 cells stayed over the heads after global placement. The table
# logic reaches its channels through the SRAM pins. The reset flops of each head
# and port stay out of the register band, so that each can stand beside the
# pin that it drives.
# The pairwise merges and their output registers (named after the nets they
# drive, u_stream_center.first_* and east_*) take the band between their two
# heads. The final merge takes the south band east of the spine, where the two
# pair streams arrive over the lower heads on M7, and the output stage its east
# end beside the m_axis pins. The read_error flops capture m_axi_rresp, so they
# stay with the read ingress at the north edge.
# The epoch sequencer stands in no region: fenced into the register band, its
# flops pulled the start term, which joins the four heads' busy flags, 200 um
# south of the upper heads' busy pins and 130 um from the flops that it
# enables (record top-epoch-place).
set output_stage_width 40.0
set region_cells {
  read_ingress {u_read_merge.* head_rdata* head_rlast* head_arready* read_error* m_axi_*}
  stream_west {u_stream_west.* u_stream_center.first_*}
  stream_east {u_stream_east.* east_*}
  stream_center {u_stream_center.u_stage.* u_stream_center.locked* u_stream_center.owner* center_*}
  stream_output {u_stream_output.* m_axis_* output_valid*}
  registers {u_reg_port.* u_reg_cdc.* u_pll_ctrl.* u_core_regs.* u_reset_ctrl.u_reg_reset.* u_reset_ctrl.u_core_* u_reset_ctrl.core_* reg_* pll_* access_* core_*}
}

# Pins
# Horizontal edges take M5 and vertical edges M4. The stream port takes the
# east end of the south band at four M4 tracks a pin.
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_spacing_tracks 4
set read_ports {m_axi_*}
set stream_ports {m_axis_*}

# Rows, taps and routing
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set supply_layers {M8 M9}

# Placement and scan
set place_density 0.55
set scan_chains {16 17 18}
set register_chain 19
set register_clock_root clk_reg_root
set scan_stripe 8.0
set synchronizer_first_stage {*stage1*}

# Box of a placement region or blockage, in microns
proc region_box {name} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "region $name is missing"
  }
  set box [lindex [$region getBoundaries] 0]
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# The read port takes the north edge over the ingress band, the stream port the
# east edge of the south band, and every other port the south edge between the
# PLL ring and the spine, under the register region.
proc constrain_pins {} {
  set read_edge {}
  set stream_edge {}
  set south_edge {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match $::read_ports $name]} {
      lappend read_edge $name
    } elseif {[string match $::stream_ports $name]} {
      lappend stream_edge $name
    } else {
      lappend south_edge $name
    }
  }
  lassign [region_box read_ingress] read_x0 read_y0 read_x1 read_y1
  lassign [region_box registers] register_x0 register_y0 register_x1 register_y1
  set_io_pin_constraint -pin_names $read_edge -region top:$read_x0-$read_x1
  set_io_pin_constraint -pin_names $stream_edge -region right:0-$::south_band
  set_io_pin_constraint -pin_names $south_edge -region bottom:[expr {$register_x0 + 2}]-$register_x1
}

proc place_top_pins {} {
  constrain_pins
  place_pins -hor_layers $::pin_layer_vertical_edge -ver_layers $::pin_layer_horizontal_edge -corner_avoidance 1 \
    -min_distance $::pin_spacing_tracks -min_distance_in_tracks
}

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Long wires of the tree are buffered as it is built. The builder's own
# balance of the gated branches against the free ones is turned off in the
# clock stage (-no_insertion_delay), which balances the tree by static timing
# instead (balance_clock_groups): on the placement of record
# top-route-d1f94b3 the builder's balance left the gated groups' means 216 ps
# apart, the flow's 24 ps (record top-clock-groups). Its earlier trials, with
# the clock gates still beside their enable logic (up to 93 um from their
# flops), had put 180 ps of delay ahead of the whole register tree.
set clock_options {-sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets}
set clock_buffer_reach 20.0
set forwarded_clocks {m_axi_aclk m_axis_aclk}
# ps ahead of the port registers' mean that each forwarded clock is aimed at
# (balance.tcl). The stream port has 280 outputs and one input, so its clock
# goes early for the outputs' hold. The read port has 270 inputs, whose hold
# an early clock makes longer: with a 40 ps lead there, the tree stage on the
# placement of full-run-f4494b0 inserted 2,583 hold buffers, 1,528 without
# (records top-far-sinks, top-eco-parasitics).
set forwarded_clock_lead {m_axi_aclk 0.0 m_axis_aclk 40.0}
# Ports that give no port registers (balance.tcl): the clock inputs, the
# asynchronous resets and the test controls.
set port_register_aside {clk_ref clk_reg clk_test rst_core_n rst_reg_n scan_enable test_mode}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 100.0
set head_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set max_clock_delays 30
set balance_tolerance 10.0
set rehang_reach 40.0
set eco_balance_tolerance 20.0

# Repair
set setup_margin 10
set hold_margin 8
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The hold buffers of port nets stand beside their ports (place_port_hold_buffers).
set port_hold_buffers_at_port 1
# The resizer keeps its whole buffer list while it repairs hold, so that it
# can take the HB delay cells (repair_hold).
set hold_cells_unpruned 1

# Global route
# Wires cross the spine over the SRAMs on M5 to M7, and the pair streams cross
# the lower heads on M7, so the upper layers keep all of their tracks. The
# router may finish with overflow, so that a congested run still leaves its
# map and database to be judged by. Detailed routing follows only a run without
# overflow.
set route_adjustments {M2 0.2 M3 0.1 M4-M7 0.0}
set global_route_options {-congestion_iterations 30 -allow_congestion -verbose}
set legalize_before_repair 1

# Detailed route
# The router had 78 markers after 12 iterations of run top-route-cf6f4bf and
# then spent over 25 minutes in one window of its 13th, so it stops after 20
# and leaves the last markers on record instead of running for hours.
set detail_route_iterations 20

# Fill, with decaps first where they fit
# Each Vt flavor has its own implant, so every flavor needs its own fill.
set fill_cells {}
foreach tag {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}
