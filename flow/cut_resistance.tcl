# ------------------------------------------------------------------------------
# cut_resistance.tcl : via resistance of the technology LEF before extraction
# ------------------------------------------------------------------------------

# The platform's estimate values give each via a tenth of the resistance
# that the technology LEF gives its cut layer (2 against 20 ohms on Via1 to
# Via4), and the database keeps them, so the extraction of the routed
# layout took them too. Sign-off extracts with the LEF's values. Sourced
# before each extraction of the flow (final report, ECO, views).
proc read_cut_resistance {lef_path} {
  set lef [open $lef_path]
  set cuts {}
  set layer ""
  set type ""
  while {[gets $lef line] >= 0} {
    # Lines with quoted properties are no Tcl lists, so only patterns
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef
  return $cuts
}

proc restore_cut_resistance {} {
  set tech [ord::get_db_tech]
  set cuts [read_cut_resistance $::env(TECH_LEF)]
  if {[dict size $cuts] == 0} {
    error "cut_resistance: no cut layer resistance in $::env(TECH_LEF)"
  }
  dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "cut_resistance: no layer $name in the database"
    }
    set before [$layer getResistance]
    $layer setResistance $ohms
    puts [format "cut resistance %-8s %8.3f -> %8.3f ohm" $name $before [$layer getResistance]]
  }
}

restore_cut_resistance
