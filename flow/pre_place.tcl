# ------------------------------------------------------------------------------
# pre_place.tcl : padding and regions before global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]
if {$::env(UNIT_REGIONS)} {
  source [file join [file dirname [info script]] regions.tcl]
}
