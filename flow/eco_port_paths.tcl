# ------------------------------------------------------------------------------
# eco_port_paths.tcl : paths and cells of the fetch ports' ready loops
# ------------------------------------------------------------------------------

# Procedures of flow/eco_port_hold.tcl and flow/eco_port_size.tcl, which
# flow/eco.tcl sources in the last two ECO rounds.

proc port_path {kind corner from to} {
  set path [find_timing_paths -path_delay $kind -corner $corner \
    -from [get_ports $from] -to [get_ports $to]]
  if {$path eq ""} {
    error "eco_port_hold: no $kind path from $from to $to at $corner"
  }
  return $path
}

proc port_slacks {from to} {
  list [get_property [port_path min fast $from $to] slack] \
       [get_property [port_path max slow $from $to] slack]
}

# The cells of the path in order, from the pins that it passes
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

proc cell_location {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Usable cells of the same function, by name: sg13g2_nand2_2 gives
# sg13g2_nand2_1 and sg13g2_nand2_2
proc cell_family {master} {
  if {![regexp {^(.*)_(\d+)$} $master match stem drive]} {
    return [list $master]
  }
  set family {}
  foreach lib_cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${stem}_(\\d+)\$" $name match size] && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0} {
      dict set family $size $name
    }
  }
  return [lmap size [lsort -integer [dict keys $family]] {dict get $family $size}]
}

proc drive_of {master} {
  if {[regexp {_(\d+)$} $master match drive]} {
    return $drive
  }
  return 0
}

# The port path's hold slack at the fast corner or the worst setup slack at
# the slow corner of any path through the cell, whichever is less
proc port_score {from to cell} {
  set hold [get_property [port_path min fast $from $to] slack]
  set out [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set setup [get_property [find_timing_paths -path_delay max -corner slow -through $out] slack]
  expr {min($hold, $setup)}
}
