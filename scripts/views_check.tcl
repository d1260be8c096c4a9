# ------------------------------------------------------------------------------
# views_check.tcl : hand-off views against the final layout
# ------------------------------------------------------------------------------

# Run in OpenROAD with VIEWS_CHECK_PART set to flat, model or pins (the
# abstract and the netlist against the DEF). Every failed or unrunnable item
# prints FAIL, and the script then exits with 1.
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-48s %s" $name $detail]
  } else {
    puts [format "FAIL %-48s %s" $name $detail]
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: no file $path"
  }
  return $path
}

proc finish {} {
  global failures
  if {$failures} {
    puts "views check: $failures failed"
    exit 1
  }
  puts "views check: every item passed"
  exit 0
}

# ------------------------------------------------------------------------------
# Probed paths
# ------------------------------------------------------------------------------

# One input and one output of each interface: the input's setup and hold to
# its first register, and the output's clock-to-output delays
set probes {
  fetch_request   clk   fetch0_req_addr[31]  fetch0_req_ready
  fetch_response  clk   fetch3_rsp_ready     fetch3_rsp_data[127]
  axi_address     clk   axi_arready          axi_araddr[31]
  axi_data        clk   axi_rdata[63]        axi_rready
  snoop           clk   snoop_addr[27]       snoop_ready
  apb             pclk  apb_pwdata[31]       apb_prdata[31]
}

# Load on each probed output (pF), as the block's constraints assume
set output_load 0.020

# Worst slack of the paths found, or an error when there are none
proc worst_slack_of {description args} {
  set ends [find_timing_paths {*}$args -group_path_count 10 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed path $description"
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The same four figures in the flat design and at the model, in ns: latest
# and earliest arrival that an input's first register allows (setup and
# hold arcs), and the late and early delay from the clock pin to an output.
# Clock uncertainty is left out on both sides.
proc probe_figures {probes} {
  set figures {}

  foreach {interface clock input output} $probes {
    unset_input_delay -clock $clock [get_ports $input]
    set_input_delay 0 -clock $clock [get_ports $input]
  }
  foreach {interface clock input output} $probes {
    set period [get_property [get_clocks $clock] period]
    set late [worst_slack_of "from $input" -from [get_ports $input] -path_delay max]
    set early [worst_slack_of "from $input" -from [get_ports $input] -path_delay min]
    dict set figures $input setup [expr {$period - $late}]
    dict set figures $input hold [expr {-$early}]
  }
  foreach {interface clock input output} $probes {
    unset_input_delay -clock $clock [get_ports $input]
  }

  foreach {interface clock input output} $probes {
    unset_output_delay -clock $clock [get_ports $output]
    set_output_delay 0 -clock $clock [get_ports $output]
    set_load $::output_load [get_ports $output]
  }
  foreach {interface clock input output} $probes {
    set period [get_property [get_clocks $clock] period]
    set late [worst_slack_of "to $output" -to [get_ports $output] -path_delay max]
    set early [worst_slack_of "to $output" -to [get_ports $output] -path_delay min]
    dict set figures $output late_output [expr {$period - $late}]
    dict set figures $output early_output $early
  }
  return $figures
}

proc report_text {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

# ------------------------------------------------------------------------------
# Flat timing of the final netlist
# ------------------------------------------------------------------------------

# The model is written from the flow's constraints without driving cells;
# the same constraints time the flat netlist here, with ideal input edges
# and no uncertainty.
proc check_flat {} {
  set corner [setting VIEWS_CHECK_CORNER]
  set figures_file [setting VIEWS_CHECK_FIGURES]
  # Libraries of the corner, by the flow's list of its first word
  # (SLOW_LIB_FILES for slow_1p08V_125C)
  foreach lib [setting [string toupper [lindex [split $corner _] 0]]_LIB_FILES] {
    if {![file readable $lib]} {
      error "no library $lib"
    }
    read_liberty $lib
  }
  # OpenROAD links a netlist against cell LEFs; OpenSTA needs none
  if {[info commands read_lef] ne ""} {
    read_lef [input_file TECH_LEF]
    read_lef [input_file SC_LEF]
    foreach lef [setting ADDITIONAL_LEFS] {
      read_lef $lef
    }
  }
  read_verilog [input_file VIEWS_CHECK_NETLIST]
  link_design icache
  read_spef [input_file VIEWS_CHECK_SPEF]

  set annotation [report_text {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation match missing]} {
    error "report_parasitic_annotation: unparsed report"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation match partial
  # A driver whose net has no load has no wire to extract. Every other
  # driver must have its parasitics in full.
  set unloaded {}
  set wired {}
  set listing [report_text {report_parasitic_annotation -report_unannotated}]
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set driver [get_pins -quiet $name]
      set nets [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set nets [get_nets -quiet $name]
    }
    if {![llength $driver]} {
      error "report_parasitic_annotation: no pin or port $name"
    }
    set loads 0
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {input inout}} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output inout}} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend wired $name
    } else {
      lappend unloaded $name
    }
  }
  if {[llength $unloaded] + [llength $wired] != $missing} {
    error "report_parasitic_annotation: $missing unannotated drivers, [expr {[llength $unloaded] + [llength $wired]}] listed"
  }
  set detail "[llength $wired] loaded drivers without parasitics"
  if {[llength $wired]} {
    append detail " ([lrange $wired 0 4])"
  }
  append detail ", $partial in part, [llength $unloaded] drivers without load"
  result "$corner annotation" [expr {![llength $wired] && $partial == 0}] $detail

  set sdc [input_file VIEWS_CHECK_SDC]
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  result "$corner model_constraints" [expr {![regexp -line {^\s*set_driving_cell} $text]}] \
    "[file tail $sdc] holds no set_driving_cell"

  # The port delays of the constraints are left out, and only the probes
  # get delays. Removing delays with a reference pin once read crashed the
  # timer.
  set kept [file rootname $figures_file]_ports_free.sdc
  set output [open $kept w]
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    if {![regexp {^\s*set_(input|output)_delay\s} $command]} {
      puts -nonewline $output $command
    }
    set command ""
  }
  close $output
  read_sdc $kept
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set_input_transition 0 [all_inputs]

  set figures [probe_figures $::probes]
  set output [open $figures_file w]
  puts $output "corner\t$corner"
  foreach clock [all_clocks] {
    puts $output "period\t[get_name $clock]\t[get_property $clock period]"
  }
  foreach side {early late} {
    if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(\\S+)\\s*$" $text match factor]} {
      error "[file tail $sdc]: no set_timing_derate -$side"
    }
    puts $output "derate\t$side\t$factor"
  }
  dict for {port values} $figures {
    dict for {figure value} $values {
      puts $output [format "figure\t%s\t%s\t%.4f" $port $figure $value]
    }
  }
  close $output
  puts "flat figures of $corner in $figures_file"
}

# ------------------------------------------------------------------------------
# Timing model against the flat figures
# ------------------------------------------------------------------------------

# The model stands alone in a top of one instance, whose ports carry the
# block's port names (taken from the final netlist's declarations)
proc write_model_top {netlist path} {
  set source [open $netlist]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line match direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $source
  if {![llength $names]} {
    error "no port declarations in $netlist"
  }
  set output [open $path w]
  puts $output "module icache_model ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  icache u_model ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
}

proc check_model {} {
  set corner [setting VIEWS_CHECK_CORNER]
  set tolerance [setting VIEWS_CHECK_TOLERANCE]
  set pessimism [setting VIEWS_CHECK_PESSIMISM]
  puts [format "model %s against flat timing: at most %.3f ns optimistic, %.3f ns pessimistic" \
    $corner $tolerance $pessimism]
  set model [input_file VIEWS_CHECK_MODEL]
  set figures_file [input_file VIEWS_CHECK_FIGURES]

  set periods {}
  set derates {}
  set flat {}
  set channel [open $figures_file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      corner  { set flat_corner [lindex $fields 1] }
      period  { dict set periods [lindex $fields 1] [lindex $fields 2] }
      derate  { dict set derates [lindex $fields 1] [lindex $fields 2] }
      figure  { dict set flat [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
      default { error "$figures_file: unparsed line '$line'" }
    }
  }
  close $channel
  if {![info exists flat_corner] || $flat_corner ne $corner} {
    error "$figures_file holds no figures of $corner"
  }
  if {[lsort [dict keys $derates]] ne {early late}} {
    error "$figures_file holds no derates"
  }

  # OpenROAD links the top against the abstract
  if {[info commands read_lef] ne ""} {
    read_lef [input_file TECH_LEF]
    read_lef [input_file VIEWS_CHECK_LEF]
  }
  read_liberty $model
  set top [file rootname [setting VIEWS_CHECK_FIGURES]]_top.v
  write_model_top [input_file VIEWS_CHECK_NETLIST] $top
  read_verilog $top
  link_design icache_model

  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  # The model's delay arcs leave out on-chip variation and its setup and
  # hold arcs hold it, so the top derates cell delays as the block's
  # constraints do, and the checks not at all
  set_propagated_clock [all_clocks]
  set_input_transition 0 [all_inputs]
  set_timing_derate -early [dict get $derates early]
  set_timing_derate -late [dict get $derates late]
  set model_figures [probe_figures $::probes]

  foreach {interface clock input output} $::probes {
    foreach {port figure} [list $input setup $input hold $output late_output $output early_output] {
      set model_value [dict get $model_figures $port $figure]
      if {![dict exists $flat $port $figure]} {
        result "$corner $figure $port" 0 \
          [format "%s model %.3f ns, no flat figure in %s" $interface $model_value [file tail $figures_file]]
        continue
      }
      set flat_value [dict get $flat $port $figure]
      set difference [expr {$model_value - $flat_value}]

      # Optimism is the error that hides a miss at the top: a setup, hold
      # or late output figure below the flat one, or an early output above it
      set optimism [expr {$figure eq "early_output" ? $difference : -$difference}]
      set ok [expr {$optimism <= $tolerance && -$optimism <= $pessimism}]
      if {abs($difference) < 0.0005} {
        set side equal
      } elseif {$optimism > 0} {
        set side optimistic
      } else {
        set side pessimistic
      }
      result "$corner $figure $port" $ok \
        [format "%s model %.3f flat %.3f ns (%+.3f, %s)" $interface $model_value $flat_value $difference $side]
    }
  }
}

# ------------------------------------------------------------------------------
# Abstract against the final DEF
# ------------------------------------------------------------------------------

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc edge_of {box width height} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 <= 0.0005} { lappend edges west }
  if {$x1 >= $width - 0.0005} { lappend edges east }
  if {$y0 <= 0.0005} { lappend edges south }
  if {$y1 >= $height - 0.0005} { lappend edges north }
  if {![llength $edges]} {
    return inside
  }
  return [join $edges +]
}

proc shapes_text {shapes} {
  return [join [lmap shape [lrange $shapes 0 2] {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%.3f %.3f %.3f %.3f)" $layer $x0 $y0 $x1 $y1
  }] ", "][expr {[llength $shapes] > 3 ? " and [expr {[llength $shapes] - 3}] more" : ""}]
}

proc check_pins {} {
  set tolerance [setting VIEWS_CHECK_PIN_TOLERANCE]
  set abstract [input_file VIEWS_CHECK_LEF]
  set def [input_file VIEWS_CHECK_DEF]

  read_lef [input_file TECH_LEF]
  read_lef [input_file SC_LEF]
  foreach lef [setting ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_lef $abstract
  read_def $def

  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster icache]
  if {$master eq "NULL"} {
    error "$abstract holds no macro icache"
  }
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set lef_width [microns [$master getWidth]]
  set lef_height [microns [$master getHeight]]
  result size [expr {abs($lef_width - $width) <= $tolerance && abs($lef_height - $height) <= $tolerance}] \
    [format "abstract %.3f x %.3f um, die %.3f x %.3f um" $lef_width $lef_height $width $height]

  # Every layer that carries wires in the layout is blocked in the abstract
  set used {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set used [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    dict set used $layer 1
  }
  set obstructions {}
  foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] \
      [list [microns [$obstruction xMin]] [microns [$obstruction yMin]] \
        [microns [$obstruction xMax]] [microns [$obstruction yMax]]]
  }

  # The cluster's grid joins the TopMetal2 straps in the gap between each
  # strap end and the west or east edge (integration notes, section 4), so
  # that gap must be open and every other point blocked. The straps are the
  # supply pin shapes of the DEF of the commonest height, which leaves out
  # the wider ring.
  set feed_layer TopMetal2
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $feed_layer && [$box getDX] > [$box getDY]} {
          lappend shapes [list [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }
  set heights {}
  foreach shape $shapes {
    dict incr heights [format %.3f [expr {[lindex $shape 3] - [lindex $shape 1]}]]
  }
  set strap_height [lindex [lsort -stride 2 -index 1 -integer -decreasing $heights] 0]
  set windows {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {[format %.3f [expr {$y1 - $y0}]] ne $strap_height} {
      continue
    }
    if {$x0 > 0 && $x0 < 10} {
      lappend windows [list 0 $y0 $x0 $y1]
    }
    if {$x1 < $width && $x1 > $width - 10} {
      lappend windows [list $x1 $y0 $width $y1]
    }
  }

  # Sample points: a 20 um grid over the die, and every 0.5 um up the
  # middle of the west and east gaps
  set points {}
  for {set x 10.0} {$x < $width} {set x [expr {$x + 20.0}]} {
    for {set y 10.0} {$y < $height} {set y [expr {$y + 20.0}]} {
      lappend points [list $x $y]
    }
  }
  set gap_west [expr {[llength $windows] ? [lindex $windows 0 2] / 2.0 : 1.0}]
  for {set y 0.25} {$y < $height} {set y [expr {$y + 0.5}]} {
    lappend points [list $gap_west $y] [list [expr {$width - $gap_west}] $y]
  }
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    lappend points [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }

  foreach layer [lsort [dict keys $used]] {
    set rectangles [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set layer_windows [expr {$layer eq $feed_layer ? $windows : {}}]
    set wrong {}
    set open 0
    foreach point $points {
      lassign $point x y
      set blocked 0
      foreach rectangle $rectangles {
        lassign $rectangle x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set blocked 1
          break
        }
      }
      set in_window 0
      foreach window $layer_windows {
        lassign $window x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set in_window 1
          break
        }
      }
      if {$blocked == $in_window} {
        lappend wrong [format "%s at (%.2f, %.2f)" [expr {$blocked ? "blocked" : "open"}] $x $y]
      } elseif {$in_window} {
        incr open
      }
    }
    if {$layer eq $feed_layer} {
      set detail "die blocked but $open points in [llength $windows] strap end gaps"
    } else {
      set detail "die blocked"
    }
    if {[llength $wrong]} {
      set detail "[llength $wrong] of [llength $points] points wrong: [join [lrange $wrong 0 3] {, }]"
    }
    result "obstruction $layer" [expr {![llength $wrong] && [llength $rectangles]}] $detail
  }

  # Pins: name, direction, shapes by layer and position, edge
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
  }
  set compared 0
  set edges {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
      result "pin $name" 0 "in the DEF, missing from the abstract"
      continue
    }
    set mterm [dict get $lef_pins $name]
    dict unset lef_pins $name
    incr compared

    set def_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend def_shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    set lef_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lef_shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    set def_shapes [lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 $def_shapes]]]
    set lef_shapes [lsort -real -index 2 [lsort -real -index 1 [lsort -index 0 $lef_shapes]]]

    set problems {}
    if {[$bterm getIoType] ne [$mterm getIoType]} {
      lappend problems "direction [$mterm getIoType] in the abstract, [$bterm getIoType] in the DEF"
    }
    set same_shapes [expr {[llength $def_shapes] == [llength $lef_shapes]}]
    foreach def_shape $def_shapes lef_shape $lef_shapes {
      if {!$same_shapes} {
        break
      }
      if {[lindex $def_shape 0] ne [lindex $lef_shape 0]} {
        set same_shapes 0
        break
      }
      foreach def_value [lrange $def_shape 1 end] lef_value [lrange $lef_shape 1 end] {
        if {abs($def_value - $lef_value) > $tolerance} {
          set same_shapes 0
        }
      }
    }
    if {!$same_shapes} {
      lappend problems "abstract [shapes_text $lef_shapes], DEF [shapes_text $def_shapes]"
    }

    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    if {$signal} {
      set def_edge [edge_of [lrange [lindex $def_shapes 0] 1 end] $width $height]
      set lef_edge [edge_of [lrange [lindex $lef_shapes 0] 1 end] $lef_width $lef_height]
      if {$lef_edge ne $def_edge} {
        lappend problems "edge $lef_edge in the abstract, $def_edge in the DEF"
      }
      if {$lef_edge eq "inside"} {
        lappend problems "abstract pin off every edge"
      }
      dict lappend edges "$lef_edge [lindex $lef_shapes 0 0]" $name
    }
    if {[llength $problems]} {
      result "pin $name" 0 [join $problems "; "]
    }
  }
  dict for {name mterm} $lef_pins {
    result "pin $name" 0 "in the abstract, missing from the DEF"
  }
  result pins [expr {$compared == [llength [$block getBTerms]]}] \
    "$compared of [llength [$block getBTerms]] DEF pins compared"
  foreach key [lsort [dict keys $edges]] {
    puts [format "     %-22s %4d pins" $key [llength [dict get $edges $key]]]
  }
}

# ------------------------------------------------------------------------------
# Netlist against the final DEF
# ------------------------------------------------------------------------------

# The netlist must hold every instance of the layout except the physical-only
# ones (filler, decap, antenna diode, tap and end cells), and none of those
proc check_netlist {} {
  set netlist [input_file VIEWS_CHECK_NETLIST]
  set db [ord::get_db]
  set block [ord::get_db_block]

  set layout_counts {}
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr layout_counts $name
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]]} {
      dict set physical $name 1
    }
  }

  set netlist_counts {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(} $line match cell instance]
        && [$db findMaster $cell] ne "NULL"} {
      dict incr netlist_counts $cell
    }
  }
  close $channel
  if {![dict size $netlist_counts]} {
    error "no cell instances found in $netlist"
  }

  set kept 0
  set left_out 0
  foreach name [lsort [concat [dict keys $layout_counts] [dict keys $netlist_counts]]] {
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set in_layout [expr {[dict exists $layout_counts $name] ? [dict get $layout_counts $name] : 0}]
    set in_netlist [expr {[dict exists $netlist_counts $name] ? [dict get $netlist_counts $name] : 0}]
    if {[dict exists $physical $name]} {
      incr left_out $in_layout
      if {$in_netlist} {
        result "netlist $name" 0 "$in_netlist instances of a physical-only cell in the netlist"
      }
    } elseif {$in_netlist != $in_layout} {
      result "netlist $name" 0 "$in_netlist instances in the netlist, $in_layout in the DEF"
    } else {
      incr kept $in_layout
    }
  }
  result netlist [expr {$kept > 0}] \
    "$kept instances as in the DEF, $left_out physical-only instances left out"
}

# ------------------------------------------------------------------------------
# Part
# ------------------------------------------------------------------------------

if {[catch {
  set part [setting VIEWS_CHECK_PART]
  switch -- $part {
    flat    { check_flat }
    model   { check_model }
    pins    { check_pins; check_netlist }
    default { error "VIEWS_CHECK_PART must be flat, model or pins, not $part" }
  }
} message]} {
  result run 0 $message
}
finish
