source flow/settings.tcl

# The abstract and the timing models are read back in a session of their own. Every port must come back
# from the LEF on its own layer and box, the supplies on M9 alone, and every model must have exactly the
# abstract's signal pins with their directions and its supplies as supply pins.
set views $build/views
read_db $build/final.odb
set block [ord::get_db_block]
read_lef $views/llr.lef
set abstract [[ord::get_db] findMaster $design]
if {$abstract eq "NULL"} {
  puts "FLOW FAIL: no macro $design in $views/llr.lef"
  exit 1
}

proc boxes {shapes} {
  return [lsort [lmap box $shapes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
}

set layout {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach pin [$bterm getBPins] {
    lappend shapes {*}[$pin getBoxes]
  }
  dict set layout [$bterm getName] [boxes $shapes]
}
set placed {}
set pins {}
foreach mterm [$abstract getMTerms] {
  set shapes {}
  foreach port [$mterm getMPins] {
    lappend shapes {*}[$port getGeometry]
  }
  dict set placed [$mterm getName] [boxes $shapes]
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend pins "[$mterm getName] [string tolower [$mterm getIoType]]"
  }
}

# a damage case for the check's own test
if {[info exists ::env(VIEWS_DAMAGE)] && $::env(VIEWS_DAMAGE) ne ""} {
  source $::env(VIEWS_DAMAGE)
}

# abstract against the layout
set faults {}
dict for {name shapes} $layout {
  if {![dict exists $placed $name]} {
    lappend faults "$name is missing"
  } elseif {$name in {VDD VSS}} {
    set layers [lsort -unique [lmap box [dict get $placed $name] {lindex $box 0}]]
    if {$layers ne "M9"} {
      lappend faults "$name is on $layers"
    }
  } elseif {[dict get $placed $name] ne $shapes} {
    lappend faults "$name differs from the layout"
  }
}
if {[dict size $placed] != [dict size $layout]} {
  lappend faults "[dict size $placed] pins in the abstract, [dict size $layout] ports"
}
if {[llength $faults]} {
  puts "FLOW FAIL: abstract: [llength $faults] faults, for example [lrange $faults 0 4]"
  exit 1
}
puts "abstract: [dict size $placed] pins as placed, supplies on M9"

# models against the abstract
foreach corner {slow typical fast} {
  read_liberty $views/llr_$corner.lib
  set cell [[sta::find_liberty llr_$corner] find_liberty_cell $design]
  set model {}
  set supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [get_name $port]
      continue
    }
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        lappend model "[get_name $bit] [get_property $bit direction]"
      }
      $members finish
    } else {
      lappend model "[get_name $port] [get_property $port direction]"
    }
  }
  $ports finish
  set differing [concat [lmap pin $model {expr {$pin in $pins ? [continue] : $pin}}] \
    [lmap pin $pins {expr {$pin in $model ? [continue] : $pin}}]]
  if {[llength $differing]} {
    puts "FLOW FAIL: the $corner model and the abstract differ in [llength $differing] pins, for example [lrange $differing 0 3]"
    exit 1
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    puts "FLOW FAIL: the $corner model has the supply pins {$supplies}"
    exit 1
  }
  puts "$corner model: [llength $model] signal pins, as the abstract, and VDD and VSS as supply pins"
}
