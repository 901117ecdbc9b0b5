source flow/corners.tcl
set corners {fast FF}
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "eco"}]
set rerouted [expr {![file exists $build/${reroute}_no_reroute]}]
open_corners [expr {$rerouted ? "${reroute}_guides" : "${reroute}_route"}]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports

# detailed route of the ECO's touched nets
# On run 10's database the detailed router stopped in its first pass with DRT-1231 on a pin of a net that
# the ECO had not touched: a new cell beside it took the pin's access. A second detailed_route in the same
# session only replays the first one's state, so the wires of such nets are removed, the database is saved
# and this session ends with status 3, and flow/eco_detail.sh runs it again.
if {$rerouted} {
  file delete $reports/${reroute}_drc.rpt
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $reports/${reroute}_drc.rpt -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      fail "eco detailed route: $message"
    }
    foreach {match pin} $pins {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        fail "eco detailed route: unread pin $pin"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
        fail "eco detailed route: no pin $pin in the design"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "eco detailed route: $pin has no access point and no wire to remove"
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco detailed route: $pin has no access point, wires of [$net getName] removed"
    }
    save_stage ${reroute}_guides
    exit 3
  }
  puts "$reroute DRC violations [detailed_route_num_drvs]"
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    fail "eco detailed route: [llength $unrouted] nets without wires, for example [lrange $unrouted 0 4]"
  }

  # database before extraction, which drops the router's patch wires
  global_connect
  save_stage ${reroute}_route
}

# timing of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${reroute}_route.spef
read_spef -corner fast $build/${reroute}_route.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_tree ${reroute}_route
report_corners ${reroute}_route
