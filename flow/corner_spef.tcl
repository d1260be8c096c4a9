# ------------------------------------------------------------------------------
# corner_spef.tcl : parasitics and slack of each corner
# ------------------------------------------------------------------------------

# The rules are nominal only. Sign-off scales every capacitance of its
# extraction by the corner's factor through the SPEF's C_UNIT line; the same
# is done here to a copy of the flow's own SPEF for each corner, which is
# then read for that corner's late side (setup launch and data, hold
# capture). The flow's extraction reads more capacitance than sign-off's
# (3.4 % in all on icache_27, up to a fifth more on long nets), which is
# pessimistic on the late side but makes early clock and data arrive late,
# hold optimistic. A second copy, scaled on top by the corner's factor in
# EARLY_CAPACITANCE_SCALE, is read for the early side (setup capture, hold
# launch and data); a corner not named there reads one copy for both.
proc read_corner_spef {spef folder} {
  set early {}
  if {[info exists ::env(EARLY_CAPACITANCE_SCALE)]} {
    set early $::env(EARLY_CAPACITANCE_SCALE)
  }
  foreach {corner scale} $::env(WIRE_CAPACITANCE_SCALE) {
    set copy $folder/[file rootname [file tail $spef]]_$corner.spef
    write_scaled_spef $spef $copy $scale
    if {![dict exists $early $corner]} {
      read_spef -corner $corner $copy
      continue
    }
    set early_copy $folder/[file rootname [file tail $spef]]_${corner}_early.spef
    write_scaled_spef $spef $early_copy [expr {$scale * [dict get $early $corner]}]
    read_spef -corner $corner -max $copy
    read_spef -corner $corner -min $early_copy
  }
}

# Copy of a SPEF file with its capacitance unit scaled
proc write_scaled_spef {spef copy_path scale} {
  set source [open $spef]
  set copy [open $copy_path w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      puts $copy "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $copy $line
  }
  fconfigure $source -translation binary
  fconfigure $copy -translation binary
  fcopy $source $copy
  close $source
  close $copy
}

# Worst slack and limit misses of each corner
proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set tns [total_negative_slack -max -corner $corner]
    puts [format "%s %-5s setup %7.3f ns  TNS %9.2f ns  hold %7.3f ns" \
      $stage $corner $setup $tns $hold]
  }
  puts [format "%s slew misses %d  capacitance misses %d  fanout misses %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
