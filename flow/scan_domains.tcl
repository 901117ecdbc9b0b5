# The clock domain of a register is the root clock gate that its clock net leads back to,
# through any clock gates that synthesis inferred and any clock buffers.
set root_gates {u_clocks.u_gate_link link u_clocks.u_gate_fabric fabric u_clocks.u_gate_config config}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_domain {inst} {
  set pin CLK
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [$driver getName]
    if {[dict exists $::root_gates $name]} {
      return [dict get $::root_gates $name]
    }
    switch -glob -- [[$driver getMaster] getName] {
      ICG* { set pin CLK }
      BUF* - INV* - CKINV* { set pin A }
      default { return "" }
    }
    set inst $driver
  }
  return ""
}

proc scan_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc synchronizer_first_stage {inst} {
  return [string match {*u_sync_*sync_stage1*} [$inst getName]]
}
