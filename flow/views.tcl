# ------------------------------------------------------------------------------
# views.tcl : hand-off views written from the final layout
# ------------------------------------------------------------------------------

# Each corner's timing model needs a session with that corner alone: with
# several loaded, every model gets the slow corner's clock-to-output delays.
source $::env(SCRIPTS_DIR)/util.tcl

set step      $::env(VIEWS_STEP)
if {$step ni {extract abstract corner mode def}} {
  error "VIEWS_STEP must be extract, abstract, corner, mode or def, not $step"
}
set stem      $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set work_dir  $views_dir/work
file mkdir $views_dir $work_dir

# ------------------------------------------------------------------------------
# Nominal extraction, as sign-off makes it
# ------------------------------------------------------------------------------

# Sign-off reads the final DEF into OpenROAD and extracts it there with the
# platform's rules and the technology LEF's cut resistances. The layout
# tool's own extraction of the same layout gave 3.4% more wire capacitance
# (1644.8 against 1590.8 pF), so this step runs in OpenROAD on the DEF and
# its nominal SPEF is the start of every corner's copy. On layout icache_27
# it equals sign-off's typical SPEF apart from the date line.
if {$step eq "extract"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/$stem.def

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEWS_NOMINAL_SPEF)
  exit
}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

# Corners are named in full (slow_1p08V_125C); the first word picks the
# flow's list of Liberty files (SLOW_LIB_FILES).
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set lib_files $::env([string toupper [lindex [split $corner _] 0]]_LIB_FILES)
  foreach lib_file $lib_files {
    read_liberty -corner $corner $lib_file
  }
}

read_db $::env(RESULTS_DIR)/$stem.odb

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$step eq "abstract"} {
  # Every layer that the block uses is blocked over the whole die, so the
  # cluster top reaches the block only at its pins
  write_abstract_lef -bloat_occupied_layers $views_dir/icache.lef

  write_verilog -remove_cells [find_physical_only_masters] $views_dir/icache.v
}

# ------------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ------------------------------------------------------------------------------

if {$step eq "corner"} {
  set corner [lindex $corners 0]

  # The timing model counts a port's driving cell into every arc, and the
  # flow's constraints name the slow library's cells as drivers. A copy
  # without the set_driving_cell commands serves every corner.
  set sdc_in  [open $::env(RESULTS_DIR)/$stem.sdc]
  set sdc_out [open $work_dir/icache_$corner.sdc w]
  set command ""
  while {[gets $sdc_in line] >= 0} {
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    if {![string match "set_driving_cell *" [string trimleft $command]]} {
      puts -nonewline $sdc_out $command
    }
    set command ""
  }
  close $sdc_in
  close $sdc_out

  read_sdc $work_dir/icache_$corner.sdc
  set_propagated_clock [all_clocks]

  # As in sign-off, each corner's capacitance is the nominal one scaled
  # through the SPEF's C_UNIT line, resistance unchanged
  set scale 1.0
  foreach {name factor} $::env(WIRE_CAPACITANCE_SCALE) {
    if {$name eq [lindex [split $corner _] 0]} {
      set scale $factor
    }
  }
  source $::env(CORNER_SPEF_TCL)
  write_scaled_spef $::env(VIEWS_NOMINAL_SPEF) $views_dir/icache_$corner.spef $scale
  read_spef $views_dir/icache_$corner.spef
  report_parasitic_annotation

  # The cluster top adds its own source latency. The model's delay arcs
  # leave out the constraints' derates and its setup and hold arcs hold
  # them, so the top derates cell delays alone (make views-check).
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name icache_$corner \
    $views_dir/icache_$corner.lib
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

if {$step eq "mode"} {
  set mode $::env(VIEWS_MODE)

  read_spef $::env(VIEWS_SPEF)

  # Port delays count from the register nearest the mean clock arrival,
  # which the constraints find once the tree is built
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_MODE_SDC)
  write_sdc $views_dir/icache_$mode.sdc
}

# ------------------------------------------------------------------------------
# Layout as DEF, for OpenROAD's own analyses
# ------------------------------------------------------------------------------

if {$step eq "def"} {
  write_def $work_dir/$::env(FLOW_VARIANT)_$stem.def
}
