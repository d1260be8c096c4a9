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

# The layout tool's timer times a gate's inputs that carry copies of one
# signal as switching together unless told otherwise, which speeds the
# early edge at every voter. Sign-off times them one by one, so the
# settings for that, which name the tool, are sourced from tools/.
# Without them the model's early arcs are short, so a missing file stops
# the step.
if {![info exists ::env(VIEWS_TIMER_TCL)] || ![file isfile $::env(VIEWS_TIMER_TCL)]} {
  error "views: no timer settings (VIEWS_TIMER_TCL)"
}
source $::env(VIEWS_TIMER_TCL)

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

# The supply's TopMetal2 straps stop 3.66 um short of the west and east
# edges, and the gap holds no metal of the block. The cluster's grid joins
# each strap there, so the obstruction leaves that gap open in line with the
# strap. Returns the open windows in microns, found as scripts/power_sources.tcl
# finds the feed points.
proc strap_end_windows {block layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set windows {}
  foreach net_name {VDD VSS} {
    set spans [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$wire getWireShapeType] ne "STRIPE" || [$wire getDX] <= [$wire getDY]} {
          continue
        }
        set key [list [$wire yMin] [$wire yMax]]
        set west [$wire xMin]
        set east [$wire xMax]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] old_west old_east
          set west [expr {min($west, $old_west)}]
          set east [expr {max($east, $old_east)}]
        }
        dict set spans $key [list $west $east]
      }
    }
    if {![dict size $spans]} {
      error "$net_name has no $layer_name straps"
    }
    set grid_west [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
    set grid_east [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
    dict for {key span} $spans {
      lassign $key bottom top
      lassign $span west east
      if {$west == $grid_west && $west > [$die xMin]} {
        lappend windows [lmap value [list [$die xMin] $bottom $west $top] {expr {double($value) / $dbu}}]
      }
      if {$east == $grid_east && $east < [$die xMax]} {
        lappend windows [lmap value [list $east $bottom [$die xMax] $top] {expr {double($value) / $dbu}}]
      }
    }
  }
  return $windows
}

# Rectangles of the die less the windows, which lie on its west and east
# edges: the middle, and each edge strip cut at the windows
proc die_less_windows {die_box windows} {
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set west_limit $die_x0
  set east_limit $die_x1
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$x0 == $die_x0} {
      set west_limit [expr {max($west_limit, $x1)}]
    } else {
      set east_limit [expr {min($east_limit, $x0)}]
    }
  }
  set rectangles [list [list $west_limit $die_y0 $east_limit $die_y1]]
  foreach {strip_x0 strip_x1 side} [list $die_x0 $west_limit west $east_limit $die_x1 east] {
    set cuts {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {($side eq "west") == ($x0 == $die_x0)} {
        if {$x0 != $strip_x0 || $x1 != $strip_x1} {
          error "strap end window $window does not span the edge strip"
        }
        lappend cuts [list $y0 $y1]
      }
    }
    set bottom $die_y0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $bottom} {
        lappend rectangles [list $strip_x0 $bottom $strip_x1 $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $die_y1} {
      lappend rectangles [list $strip_x0 $bottom $strip_x1 $die_y1]
    }
  }
  return $rectangles
}

if {$step eq "abstract"} {
  # Every layer that the block uses is blocked over the whole die, so the
  # cluster top reaches the block only at its pins
  set abstract $views_dir/icache.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # Strap ends opened on TopMetal2, in place of its whole-die rectangle
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  set windows [strap_end_windows $block TopMetal2]
  set rectangles [die_less_windows $die_box $windows]

  set channel [open $abstract]
  set text [read $channel]
  close $channel
  set pattern {(\n\s*LAYER TopMetal2 ;\n)(\s*RECT\s+}
  append pattern [join [lmap value $die_box {format %g $value}] {\s+}] {\s*;\n)}
  if {![regexp -indices $pattern $text match layer_line die_line]} {
    error "$abstract: no TopMetal2 obstruction over the whole die"
  }
  set lines [join [lmap rectangle $rectangles {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rectangle}] \n]
  set text [string replace $text [lindex $die_line 0] [lindex $die_line 1] "$lines\n"]
  set channel [open $abstract w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: [llength $windows] strap ends opened on TopMetal2, [llength $rectangles] obstruction rectangles"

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
