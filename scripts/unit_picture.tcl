# ------------------------------------------------------------------------------
# unit_picture.tcl : cell and pin boxes of a DEF, for unit_picture.py
# ------------------------------------------------------------------------------

# Reads DEF_FILE with the flow's LEFs and writes BOXES_FILE, in database units
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set out [open $::env(BOXES_FILE) w]
set die [$block getDieArea]
puts $out "units [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [[$inst getMaster] getType]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

close $out
