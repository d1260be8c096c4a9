# ------------------------------------------------------------------------------
# eco_port_size.tcl : sizes on the fetch ports' ready loops after the buffers
# ------------------------------------------------------------------------------

# Sourced by flow/eco.tcl as the edits of the last ECO round, after the
# round of flow/eco_port_hold.tcl, on the corners' parasitics of the layout
# with its buffers routed. The wires do not change, so the slacks here are
# those of the final report but for the few nets that the round routes again.
#
# The path of each port with a port_hold_delay buffer is sized cell by cell
# in path order: each cell takes the size of its family that makes the
# lesser of two slacks largest, the path's hold slack at the fast corner and
# the worst setup slack at the slow corner of any path through the cell.
# Cells only keep or lower their drive, so that none grows out of its
# place. Passes repeat while one changes a cell, at most three. A port that
# misses hold or setup afterwards stops the round.

source [file join [file dirname [info script]] eco_port_paths.tcl]

set edited 0
foreach port {0 1 2 3} {
  set from fetch${port}_rsp_ready
  set to   fetch${port}_req_ready
  set cells [path_cells [port_path min fast $from $to]]
  if {[lsearch -glob $cells port_hold_delay*] < 0} {
    continue
  }
  lassign [port_slacks $from $to] hold setup
  puts [format "eco_port_size: port %d before: hold %.4f ns at fast, setup %.4f ns at slow" \
    $port $hold $setup]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach cell $cells {
      set inst [get_cells $cell]
      set master [get_property $inst ref_name]
      set best $master
      set best_score [port_score $from $to $cell]
      foreach candidate [cell_family $master] {
        if {$candidate eq $master || [drive_of $candidate] > [drive_of $master]} {
          continue
        }
        replace_cell $inst [get_lib_cells */$candidate]
        set score [port_score $from $to $cell]
        if {$score > $best_score + 1e-6} {
          set best $candidate
          set best_score $score
        }
        replace_cell $inst [get_lib_cells */$master]
      }
      if {$best ne $master} {
        replace_cell $inst [get_lib_cells */$best]
        puts "eco_port_size: port $port: $cell $master -> $best"
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  lassign [port_slacks $from $to] hold setup
  puts [format "eco_port_size: port %d after:  hold %.4f ns at fast, setup %.4f ns at slow" \
    $port $hold $setup]
  if {$hold < 0 || $setup < 0} {
    error "eco_port_size: port $port misses hold or setup"
  }
  incr edited
}
puts [format "eco_port_size: %d ports sized; worst setup %.4f ns at slow, worst hold %.4f ns at fast" \
  $edited [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
