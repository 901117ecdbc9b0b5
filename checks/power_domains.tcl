source flow/lib.tcl

proc power_fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

# The sign-off's power run leaves the power of every instance in power/instances.tsv.
set run $env(POWER_RUN)
set database $env(POWER_DB)
foreach file [list $run/power/instances.tsv $database] {
  if {![file readable $file]} {
    power_fail "no file $file"
  }
}
read_views TT
read_db $database
# Only the clock network is read here; the placement estimate stands in for the wires the constraints need.
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_wns > /dev/null

# domain of every instance
# A cell on the clock network belongs to the clocks that it carries, and any other cell to the clocks that
# launch the data at its outputs. Logic between two domains is listed under both clocks joined.
set domains {}
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict set domains $name "macro [get_property $inst ref_name]"
    continue
  }
  set carried {}
  set launched {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    foreach clock [get_property $pin clocks] {
      lappend carried [get_name $clock]
    }
    foreach clock [get_property $pin clock_domains] {
      lappend launched [get_name $clock]
    }
  }
  if {[llength $carried]} {
    set domain "[join [lsort -unique $carried] +] tree"
  } elseif {[llength $launched]} {
    set domain [join [lsort -unique $launched] +]
  } else {
    set domain "no clock (fill, taps, ties)"
  }
  dict set domains $name $domain
}

# power by domain
set file [open $run/power/instances.tsv]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  power_fail "unexpected columns in $run/power/instances.tsv: $header"
}
set sums {}
set unknown {}
set total 0.0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![dict exists $domains $name]} {
    lappend unknown $name
    continue
  }
  set domain [dict get $domains $name]
  foreach {column value} [list cells 1 internal $internal switching $switching leakage $leakage total $watts] {
    dict set sums $domain $column [expr {([dict exists $sums $domain $column] ? [dict get $sums $domain $column] : 0) + $value}]
  }
  set total [expr {$total + $watts}]
}
close $file
if {[llength $unknown]} {
  power_fail "[llength $unknown] instances of the power run are not in $database, for example [lrange $unknown 0 2]"
}

puts [format "%-26s %7s %9s %9s %9s %9s %7s" domain cells internal switching leakage total share]
foreach domain [lsort [dict keys $sums]] {
  set row [dict get $sums $domain]
  puts [format "%-26s %7d %9.2f %9.2f %9.2f %9.2f %6.1f%%" $domain [dict get $row cells] \
    [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row switching]}] \
    [expr {1e3 * [dict get $row leakage]}] [expr {1e3 * [dict get $row total]}] \
    [expr {100.0 * [dict get $row total] / $total}]]
}
puts [format "%-26s %7s %39.2f" "all instances" "" [expr {1e3 * $total}]]

# The sign-off adds the specification's fixed power of each macro to its Liberty power.
set fixed {}
foreach file {signoff/llr.limits.toml signoff/llr.toml} {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line - master milliwatts]} {
      dict set fixed $master $milliwatts
    }
  }
  close $channel
}
puts ""
puts [format "%-26s %7s %9s %9s %9s" macro count liberty fixed total]
set added 0.0
dict for {domain row} $sums {
  if {![regexp {^macro (\S+)$} $domain - master]} continue
  set count [dict get $row cells]
  set own [expr {1e3 * [dict get $row total]}]
  set extra [expr {$count * ([dict exists $fixed $master] ? [dict get $fixed $master] : 0.0)}]
  set added [expr {$added + $extra}]
  puts [format "%-26s %7d %9.2f %9.2f %9.2f" $master $count $own $extra [expr {$own + $extra}]]
}
puts [format "%-26s %7s %29.2f" "block with fixed macro power" "" [expr {1e3 * $total + $added}]]
puts "power in mW, from $run/power/instances.tsv"
