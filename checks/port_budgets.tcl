source flow/lib.tcl

proc budgets_fail {message} {
  puts "BUDGETS FAIL: $message"
  exit 1
}

set database $env(BUDGETS_DB)
set spef $env(BUDGETS_SPEF)
set corner $env(BUDGETS_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# libraries, database and parasitics
foreach file [concat $tech_lef $cell_lefs $macro_lefs [layout_libs $corner_tag] [macro_libs] $database $spef] {
  if {![file readable $file]} {
    budgets_fail "no file $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [concat [layout_libs $corner_tag] [macro_libs]] {
  read_liberty -corner $corner $lib
}
read_db $database
# The budgets name the register clock pin nearest the mean arrival, so the wires come first.
read_spef $spef

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# port groups
set groups {mac_ {mac_*} os_ {os_*} fab_ {fab_*} cfg_ {cfg_*} div_sync {div_sync}}

# a damage case for the check's own test
if {[info exists env(BUDGETS_DAMAGE)] && $env(BUDGETS_DAMAGE) ne ""} {
  source $env(BUDGETS_DAMAGE)
}

proc worst {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst slack by port group
set failures {}
puts ""
puts "corner $corner"
puts [format "%-9s %6s %7s %11s %11s %11s %11s" group inputs outputs "in setup" "in hold" "out setup" "out hold"]
dict for {group pattern} $groups {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {![llength $inputs] && ![llength $outputs]} {
    lappend failures "$group matches no port"
    puts [format "%-9s %6d %7d" $group 0 0]
    continue
  }
  set slacks {}
  foreach {ports option} [list $inputs -from $outputs -to] {
    foreach side {max min} {
      if {![llength $ports]} {
        lappend slacks -
        continue
      }
      set slack [worst $side $option $ports]
      if {$slack eq ""} {
        lappend failures "$group: no timed path [expr {$option eq "-from" ? "from" : "to"}] its ports at $side"
        lappend slacks untimed
      } else {
        lappend slacks [format %.1f $slack]
      }
    }
  }
  puts [format "%-9s %6d %7d %11s %11s %11s %11s" $group [llength $inputs] [llength $outputs] {*}$slacks]
}
puts "slack in ps"

foreach failure $failures {
  puts "BUDGETS FAIL: $failure"
}
puts "corner $corner [expr {[llength $failures] ? "fail" : "pass"}]"
