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
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set width_grid 0.432

# Macro groups
# The tile buffer is a 2x2 block near the stream (south) edge. Its left column
# is mirrored, so both columns face their pins into one vertical channel that
# holds the read multiplexer and the write data fan-out.
set tile_master fakeram7_64x256
set tile_channel 20.0
set stream_strip 10.0
set stream_region_cells {u_stream.*}
set descriptor_master fakeram7_128x64
set descriptor_margin 8.0
set macro_halo 2.0

# Pins
set pin_layer_west M4
set pin_layer_south M5
set stream_ports {stream_*}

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

proc constrain_pins {} {
  set stream_edge {}
  set read_edge {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name eq "clk"} {
      continue
    }
    if {[string match $::stream_ports $name]} {
      lappend stream_edge $name
    } else {
      lappend read_edge $name
    }
  }
  set_io_pin_constraint -pin_names $stream_edge -region bottom:*
  set_io_pin_constraint -pin_names $read_edge -region left:*
}
