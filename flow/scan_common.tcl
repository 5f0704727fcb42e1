# Scan helpers

# Collect the synchronisers' instance names from the RTL
proc sync_instances {files modules} {
  set names {}
  foreach source $files {
    set handle [open $source]
    set text [read $handle]
    close $handle
    foreach module $modules {
      set pattern "\\m$module\\M\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\("
      foreach {match name} [regexp -all -inline $pattern $text] {
        lappend names $name
      }
    }
  }
  if {![llength $names]} {
    error "no synchroniser instance found in the RTL"
  }
  return [lsort -unique $names]
}

# Tell whether an instance lies inside one of the named instances
proc inside {inst names} {
  set path [split [$inst getName] "./"]
  foreach name $names {
    if {[lsearch -exact $path $name] >= 0} {
      return 1
    }
  }
  return 0
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
