# ------------------------------------------------------------------------------
# sram_scan_hold.tcl : SRAM enables held low in scan shift
# ------------------------------------------------------------------------------

# Run in the flow's environment (make ... FLOW_VARIANT=eco run
# RUN_SCRIPT=eco/sram_scan_hold.tcl) with ECO_START naming the results
# folder of the routed release layout. The result is 6_1_fill.odb and
# 6_1_fill.sdc of this variant, for the flow's final report and GDS steps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The routed release layout before metal fill, which the router would see
read_db $::env(ECO_START)/5_route.odb
read_sdc $::env(ECO_START)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CORNER_RC_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]

proc is_diode {iterm} {
  return [string match *antenna* [[[$iterm getInst] getMaster] getName]]
}

# Loads of a net other than antenna diodes, ports included
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_diode $iterm]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets whose wires go and are routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Place and master of every cell before the edits, to show afterwards that
# none but the new ones moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Layers and capacity as at the first global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# ==============================================================================
# Clock buffers without load
# ==============================================================================

# Buffers of the clock tree whose output reaches no pin serve nothing. The
# net that fed each one is routed again without the stub to its input.
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [net_loads $net] > 0} {
    continue
  }
  set input [$inst findITerm A]
  set feed [$input getNet]
  touch $feed
  puts $report "removed [$inst getName] $master output [$net getName] fed by [$feed getName]"
  lappend removed [$inst getName]
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# ==============================================================================
# scan_en branch points
# ==============================================================================

# Nets of the scan_en buffer tree, with the places of their cells and their
# loads. Repair left inverter pairs in the tree, so the walk goes through
# buffers and inverters and keeps only the nets that carry scan_en itself.
# The port's own net is the trunk at the die edge and is left out.
set fanout_limit 8
set tree {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  set next {}
  foreach entry $queue {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        set polarity $inverted
        set branch [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set polarity [expr {!$inverted}]
        set branch [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$branch eq "NULL"} {
        continue
      }
      lappend next [list $branch $polarity]
      if {$polarity} {
        continue
      }
      set places {}
      foreach pin [$branch getITerms] {
        lappend places [[$pin getInst] getLocation]
      }
      dict set tree [$branch getName] [list $branch $places [net_loads $branch]]
    }
  }
  set queue $next
}
puts "eco: [dict size $tree] nets in the scan_en tree"

# ==============================================================================
# Hold gates
# ==============================================================================

# Each macro's A_MEN is driven through a NOR with one inverted input,
# !(scan_en | !enable), placed at the pin. Its scan_en input comes from the
# net of the scan_en tree with a cell nearest to the pin that stays within
# the fanout limit.
set gate_master [$db findMaster sg13g2_nor2b_1]
set gates {}
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set men [$macro findITerm A_MEN]
  set enable [$men getNet]
  set box [$men getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 0
  dict for {name entry} $tree {
    lassign $entry net places loads
    if {$loads >= $fanout_limit} {
      continue
    }
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no scan_en net with room for [$macro getName]"
  }
  lassign [dict get $tree $best] scan_net places loads
  dict set tree $best [list $scan_net $places [expr {$loads + 1}]]

  regsub {u_macro$} [$macro getName] scan_hold prefix
  set gate [odb::dbInst_create $block $gate_master $prefix]
  set held [odb::dbNet_create $block ${prefix}_enable]
  $men disconnect
  odb::dbITerm_connect $men $held
  odb::dbITerm_connect [$gate findITerm Y] $held
  odb::dbITerm_connect [$gate findITerm B_N] $enable
  odb::dbITerm_connect [$gate findITerm A] $scan_net
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  lappend gates $gate

  touch $enable
  touch $held
  touch $scan_net
  puts $report [format "added %s %s for %s: enable %s, scan_en %s (%d loads before, a cell of it %.1f um away)" \
    $prefix [$gate_master getName] [$macro getName] [$enable getName] [$scan_net getName] $loads \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ==============================================================================
# Placement
# ==============================================================================

# Every other cell is locked, so the legalizer moves only the new gates
set held_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $gates && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

set units [$block getDbUnitsPerMicron]
foreach gate $gates {
  lassign [$gate getLocation] x y
  puts $report [format "placed %s at (%.2f, %.2f) um" [$gate getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne \
      [list [$inst getLocation] [[$inst getMaster] getName]]} {
    puts $report "moved $name"
    incr moved
  }
}
puts $report "cells moved: $moved"

# ==============================================================================
# Routing of the changed nets
# ==============================================================================

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "rerouted $name"
}
puts "eco: [llength $removed] cells removed, [llength $gates] gates added, [dict size $touched] nets routed again"
puts $report "nets rerouted: [dict size $touched]"
close $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted nets can break antenna rules
if {[check_antennas]} {
  repair_antennas $::env(ANTENNA_DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
