# Detailed route, fill and supplies of an ECO, in a session of its own
#
# flow/lib/eco.tcl saves the repaired and legalized database with the touched
# nets unrouted and starts this script in a new OpenROAD session. On the top,
# every ECO route that ran in the repair's own session after a stop on a pin
# without access (DRT-1231) started at 5,583 to 18,870 markers, and two of the
# three diverged (records top-route-2e360d2 and full-run-b75110f), while the
# one that routed without a stop converged to none.
#
# Environment: ECO_ROUTE_SOURCE (database to route), ECO_STAGE (stage name to
# save), ECO_ACCESS_PINS (file that receives the pins of a DRT-1231 stop).
# Exit status 0: routed and saved; 3: stopped on pins without access, which
# are written one to a line to ECO_ACCESS_PINS.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/database.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

set eco_stage $::env(ECO_STAGE)
read_level_kit SS
load_stage $::env(ECO_ROUTE_SOURCE) [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {![info exists detail_route_iterations]} {
  set detail_route_iterations 64
}
file delete -force $::env(ECO_ACCESS_PINS)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc [report_file $eco_stage drc] \
  -droute_end_iter $detail_route_iterations -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {[llength $pins] == 0} {
    puts stderr "eco route: $message"
    exit 1
  }
  set out [open $::env(ECO_ACCESS_PINS) w]
  foreach {line pin} $pins {
    puts $out $pin
  }
  close $out
  puts "eco route: [expr {[llength $pins] / 2}] pins without access"
  exit 3
}

filler_placement $fill_cells
global_connect
check_placement -verbose
report_cells $eco_stage
save_stage $eco_stage
exit 0
