# ------------------------------------------------------------------------------
# eco_port_hold.tcl : hold of the fetch ports' ready loops at the fast corner
# ------------------------------------------------------------------------------

# Sourced by flow/eco.tcl as the edits of the last ECO round, on the
# corners' parasitics of the layout that the round starts from.
#
# Each fetch port's rsp_ready input reaches its req_ready output through two
# gates. Both port delays count from one register clock pin, and the final
# report derates that pin's clock path early for the launch and late for the
# capture, so at the fast corner the path needs about 0.26 ns of data delay,
# while its setup slack at the slow corner is about a tenth of a
# nanosecond. The ECO's hold repair inserts no buffer on such a path, since
# a buffer alone costs more setup than the path has, and sizing the path's
# cells down gains too little hold (record Port hold ECO).
#
# This round puts buffers on the path of each port whose hold slack at the
# fast corner is less than PORT_HOLD_MARGIN, and the next round sizes the
# path's cells on the extracted wires of the new nets (flow/eco_port_size.tcl):
#  1. Load isolation: where a gate of the path drives other loads too, and
#     every path through those loads has at least PORT_HOLD_ISOLATE ns of
#     setup slack at the slow corner, a sg13g2_buf_1 next to the gate takes
#     them over, so the gate drives less and its slow edge is faster.
#  2. A sg13g2_buf_2 (port_hold_delay) before the port's output buffer adds
#     the delay.
# Pins and logic stay as they are. The slacks printed here lack the wires of
# the new nets, which the final report has.

source [file join [file dirname [info script]] eco_port_paths.tcl]

set port_hold_margin  $::env(PORT_HOLD_MARGIN)
set port_hold_isolate $::env(PORT_HOLD_ISOLATE)

set edited 0
foreach port {0 1 2 3} {
  set from fetch${port}_rsp_ready
  set to   fetch${port}_req_ready
  lassign [port_slacks $from $to] hold setup
  puts [format "eco_port_hold: port %d before: hold %.4f ns at fast, setup %.4f ns at slow" \
    $port $hold $setup]
  if {$hold >= $port_hold_margin} {
    continue
  }
  set cells [path_cells [port_path min fast $from $to]]
  set output_buffer [lindex $cells end]
  if {![string match sg13g2_buf_* [get_property [get_cells $output_buffer] ref_name]]} {
    error "eco_port_hold: $to is driven by $output_buffer, not a buffer"
  }

  # 1. Load isolation
  foreach cell [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    set out [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set others {}
    set spare 1
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      if {[get_full_name [get_cells -of_objects $load]] eq $next} {
        continue
      }
      set slack [get_property [find_timing_paths -path_delay max -corner slow -through $load] slack]
      if {$slack < $port_hold_isolate} {
        set spare 0
      }
      lappend others $load
    }
    if {[llength $others] && $spare} {
      set name [get_name [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $others \
        -location [cell_location $cell] -buffer_name port_hold_isolate]]
      puts "eco_port_hold: port $port: $name takes [llength $others] loads off $cell"
    }
  }

  # 2. Delay before the output buffer
  set out_input [get_pins -of_objects [get_cells $output_buffer] -filter "direction == input"]
  set delay_buffer [get_name [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $out_input \
    -location [cell_location $output_buffer] -buffer_name port_hold_delay]]
  puts "eco_port_hold: port $port: $delay_buffer before $output_buffer"

  lassign [port_slacks $from $to] hold setup
  puts [format "eco_port_hold: port %d after:  hold %.4f ns at fast, setup %.4f ns at slow" \
    $port $hold $setup]
  incr edited
}
puts [format "eco_port_hold: %d ports edited; worst setup %.4f ns at slow, worst hold %.4f ns at fast" \
  $edited [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
