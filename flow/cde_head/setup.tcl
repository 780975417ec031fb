# Settings of the head partition

set design cde_head
set macros {fakeram7_64x256 fakeram7_128x64}
set level_sdc_default [file dirname [info script]]/func.sdc

# Outline
# The height matches one 2048x39 table strip, so a head stands beside a strip
# pair in the spine. The width follows from the netlist at the target
# utilization.
set die_height 166.6
set target_utilization 0.53
# The clock tree, hold buffers and repairs add cell area after synthesis. The
# factor is the growth measured from the synthesized to the clock-tree head
# (5,597 to 6,139 um2 in the first full pass), with a point for routing.
set cell_growth 1.11
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set width_grid 0.432

# Macro groups
# The tile buffer is a 2x2 block near the stream (south) edge. Its left column
# is mirrored, so both columns face their pins into one vertical channel that
# holds the read multiplexer and the write data fan-out.
set tile_master fakeram7_64x256
set tile_channel 30.0
set stream_strip 14.0
# The stacked tile SRAMs stand one macro grid step apart. Abutted, the wire
# from the upper SRAM's lowest data pin ran along the lower one's obstruction
# and broke the M4 spacing rule.
set tile_stack_gap 2.16
set stream_region_cells {u_stream.*}
set descriptor_master fakeram7_128x64
set descriptor_margin 8.0
set macro_halo 2.0

# Pins
set pin_layer_west M4
set pin_layer_south M5
set stream_ports {stream_*}
set stream_pin_margin 2.0
set stream_pin_clearance 0.06

# Rows, taps and routing
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set supply_pin_layer M6

# Placement
set place_density 0.60
set scan_chains 4
set scan_stripe 8.0

# A synchronizer's first stage (cde_sync) must never drive scan_out.
set synchronizer_first_stage {*stage1*}

# Stream pins from left to right: the lower data half, the handshake, last and
# user bits in the middle, then the upper data half
proc stream_pin_order {} {
  set data [lsort -dictionary [lmap port [get_ports stream_tdata*] {get_name $port}]]
  set half [expr {[llength $data] / 2}]
  set control {}
  foreach pattern {stream_tvalid stream_tready stream_tlast stream_tuser*} {
    lappend control {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  set order [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]
  set all [get_ports $::stream_ports]
  if {[llength $order] != [llength $all]} {
    error "stream pin order has [llength $order] of [llength $all] stream ports"
  }
  return $order
}

# The stream pins are placed by hand in the floorplan, and every other port
# but the clock takes the read edge.
proc constrain_pins {} {
  set read_edge {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name eq "clk" || [string match $::stream_ports $name]} {
      continue
    }
    lappend read_edge $name
  }
  set_io_pin_constraint -pin_names $read_edge -region left:*
}

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Long wires of the tree are buffered as it is built. Without that, a fenced
# group of leaves at the stream edge hung 140 ps of wire behind its parent.
set clock_options {-sink_clustering_size 20 -sink_clustering_max_diameter 40 -repair_clock_nets}
set clock_buffer_reach 20.0

# Repair
set setup_margin 10
set hold_margin 8
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
# M2 and M3 carry the cells' pin access, so they keep more of their tracks
# free than the upper layers do. M4 to M6 carry the tile buffer's 2,000 data
# wires through its channel and over the SRAMs, and keep nearly all of theirs.
set route_adjustments {M2 0.3 M3 0.2 M4-M6 0.05}

# Fill, with decaps first where they fit
# Each Vt flavor has its own implant, so every flavor needs its own fill.
set fill_cells {}
foreach tag {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$tag
  }
}

proc read_level_kit {corners} {
  read_kit $corners $::macros
}
