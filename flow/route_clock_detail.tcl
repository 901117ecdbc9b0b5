source flow/corners.tcl
set round $::env(CLOCK_ROUND)
set corners {slow SS}
open_corners route_clock_guides
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set reports $build/reports

# detailed route of the rerouted clock nets
# A pin that loses its access point stops the router with DRT-1231 (see flow/eco_detail.tcl): the wires of
# its net are removed, the database is saved and the session ends with status 3 for flow/route_clock.sh to
# run it again.
set next route_clock_[expr {$round + 1}]
file delete $reports/${next}_drc.rpt
utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $reports/${next}_drc.rpt -verbose 1} message]
set output [utl::redirectStringEnd]
puts $output
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    fail "clock round $round detailed route: $message"
  }
  foreach {match pin} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      fail "clock round $round detailed route: unread pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      fail "clock round $round detailed route: no pin $pin in the design"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      fail "clock round $round detailed route: $pin has no access point and no wire to remove"
    }
    odb::dbWire_destroy [$net getWire]
    puts "clock round $round detailed route: $pin has no access point, wires of [$net getName] removed"
  }
  save_stage route_clock_guides
  exit 3
}

set violations [detailed_route_num_drvs]
puts "clock round $round DRC violations $violations"
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "clock round $round: [llength $unrouted] nets without wires, for example [lrange $unrouted 0 4]"
}
set handle [open $build/${next}_drc.txt w]
puts $handle $violations
close $handle

global_connect
save_stage $next
