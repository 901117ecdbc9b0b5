set root_gate_clocks {u_clocks.u_gate_link clk_link u_clocks.u_gate_fabric clk_fab u_clocks.u_gate_config clk_cfg}

# Every cell on the functional clock network, traced from the clk_link port, as a dict from instance
# name to {domain role driver}. The domain is root ahead of the root gates. A register file can sit in
# two domains, one for each of its clocks.
proc clock_domains {} {
  set block [ord::get_db_block]
  dict for {gate clock} $::root_gate_clocks {
    if {[$block findInst $gate] eq "NULL"} {
      error "no root clock gate $gate"
    }
  }
  set port [$block findBTerm clk_link]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clk_link port"
  }

  set cells {}
  set pending [list [$port getNet] root clk_link]
  while {[llength $pending]} {
    set pending [lassign $pending net domain driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $cells $name]} {
        lassign [dict get $cells $name] domains role
        if {$role eq "macro" && $domain ni $domains} {
          dict set cells $name [list [concat $domains $domain] $role $driver]
        }
        continue
      }
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      set next_domain $domain
      set output ""

      if {[dict exists $::root_gate_clocks $name]} {
        set role root
        set next_domain [dict get $::root_gate_clocks $name]
        set output GCLK
      } elseif {[$master isBlock]} {
        set role macro
      } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
        set role [expr {$domain eq "root" ? "root" : "gate"}]
        set output GCLK
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set role [expr {$domain eq "root" ? "root" : "buffer"}]
        set output Y
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set role register
      } elseif {$domain eq "root" && $name eq "u_clocks.u_mux"} {
        set role root
        set output Y
      } else {
        set role other
      }

      dict set cells $name [list $domain $role $driver]
      if {$output ne ""} {
        set out_net [[$inst findITerm $output] getNet]
        if {$out_net ne "NULL"} {
          lappend pending $out_net $next_domain $name
        }
      }
    }
  }
  return $cells
}

# clock that reaches one clock pin, from the cell that drives its net; the root carries clk_link
proc pin_clock {cells inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set driver_name [[$driver getInst] getName]
  if {[dict exists $::root_gate_clocks $driver_name]} {
    return [dict get $::root_gate_clocks $driver_name]
  }
  if {![dict exists $cells $driver_name]} {
    return ""
  }
  set domain [lindex [dict get $cells $driver_name] 0]
  return [expr {$domain eq "root" ? "clk_link" : $domain}]
}
