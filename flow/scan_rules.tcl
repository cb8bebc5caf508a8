# Scan rules for the layout scripts

# Give the scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
    return SDFH${size}_$flavor
  }
  return ""
}

# Tell a flop by its clock pin
proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc is_scan_flop {inst} {
  expr {[is_flop $inst] && [[$inst getMaster] findMTerm SI] ne "NULL"}
}

# Find the pin or port that drives a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Step back over buffers, inverters and clock gates
proc input_behind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signals [$mterm getName]
    }
  }
  if {[lsort $signals] eq {A Y}} {
    return [$inst findITerm A]
  }
  return ""
}

# Name the port at the root of a flop's clock
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set iterm [input_behind $driver]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Find the flop whose data reaches this one over wires and buffers alone
proc data_source_flop {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return ""
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return $source
    }
    set iterm [input_behind $driver]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Tell the first stage of a synchroniser by the other clock behind its data
proc is_sync_first_stage {inst} {
  set source [data_source_flop $inst]
  if {$source eq ""} {
    return 0
  }
  set own [clock_root $inst]
  set other [clock_root $source]
  expr {$own ne "" && $other ne "" && $own ne $other}
}
