# Shared layout procedures

# Scan twin of a plain flop master, empty for other cells
# Only the inverting flops have one: SDFH and SDFL drive QN alone.
proc scan_master_name {name} {
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return SDF${edge}x${drive}${suffix}
  }
  return ""
}

# Standard-cell area once flops are scan flops, and macro area
proc netlist_areas {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Macro instances of one master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Round to the nearest multiple of the step
proc round_near {value step} {
  expr {round(round($value / $step) * $step * 1000) / 1000.0}
}

# Round up to a multiple of the step
proc round_up {value step} {
  expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}

# Plain name of an instance, without escapes
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops of the design
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Whether a flop is the first stage of a synchroniser
proc is_sync_first_stage {inst} {
  regexp $::SYNC_FIRST_STAGE [plain_name $inst]
}

# Edge of the die that a port's pin must stand on, by the first matching prefix
proc pin_side {name sides} {
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

# Restrict each port to its edge
proc constrain_pin_sides {sides} {
  set edges {north top south bottom west left east right}
  set by_side [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side [$bterm getName] $sides]
    if {$side eq ""} {
      error "no edge is given for port [$bterm getName]"
    }
    dict lappend by_side $side [$bterm getName]
  }
  dict for {side names} $by_side {
    set_io_pin_constraint -region [dict get $edges $side]:* -pin_names $names
  }
}
