# ------------------------------------------------------------------------------
# regions.tcl : port slices and tag pipes in regions over their pins and macros
# ------------------------------------------------------------------------------

# Each port slice under its quarter of the north edge, where its fetch pins
# are, and each tag pipe over its tag copy, whose pins face north; the
# settings in flow/config.mk choose what else gets a region. Without
# regions the placer packs all four slices round the lookup arbiter in the
# east quarter, since a slice has far more nets to the shared middle band
# than to its own pins. A slice's region holds its named cells and, with
# SLICE_LOGIC, the logic that belongs to it alone: cells that take at least
# half of their inputs from the slice or drive only the slice. Regions act
# as fences: no other cell is placed in them. They are off in the release
# flow (UNIT_REGIONS), because each set tried left the first global route
# short of setup and overflowing (record Port slice regions after the fill
# group register).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set density $::env(REGION_DENSITY)
set margin $::env(REGION_MARGIN)

proc cell_area {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Named cells of one unit, and then its own logic
proc unit_cells {prefixes grow} {
  set block [ord::get_db_block]
  array set member {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set member($inst) 1
        break
      }
    }
  }
  set named [array size member]
  set changed $grow
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[info exists member($inst)] || [[$inst getMaster] isBlock]
          || [$inst findITerm CLK] ne "NULL"
          || [regexp {^(g_port|g_pipe|u_)} [$inst getName]]} {
        continue
      }
      set inputs 0
      set inside 0
      set loads 0
      set loads_inside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          incr inputs
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [info exists member([$driver getInst])]} {
              incr inside
            }
          }
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              incr loads
              if {[info exists member([$load getInst])]} {
                incr loads_inside
              }
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            incr loads
          }
        }
      }
      if {($inputs > 0 && 2 * $inside >= $inputs) || ($loads > 0 && $loads == $loads_inside)} {
        set member($inst) 1
        set changed 1
      }
    }
  }
  return [list $named [array names member]]
}

# Region of one unit in a box given in um; the group holds its cells
proc make_region {name x0 y0 x1 y1 cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in %.0f-%.0f x %.0f-%.0f um" \
    $name [llength $cells] $x0 $x1 $y0 $y1]
}

proc area_of {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
  }
  return $area
}

# Regions are kept in the database, so a stage run again finds them
if {[$block findRegion slice_0] ne "NULL"} {
  puts "Regions: already in the design"
} else {
  # Port slices: a strip along each quarter of the north edge
  set quarter [expr {($core_x1 - $core_x0) / 4}]
  for {set port 0} {$port < 4} {incr port} {
    lassign [unit_cells [list "g_port\[$port\]."] $::env(SLICE_LOGIC)] named cells
    set x0 [expr {$core_x0 + $port * $quarter + ($port == 0 ? 0 : $margin / 2)}]
    set x1 [expr {$core_x0 + ($port + 1) * $quarter - ($port == 3 ? 0 : $margin / 2)}]
    set depth [expr {[area_of $cells] / $density / ($x1 - $x0)}]
    set depth [expr {ceil($depth / $row_height) * $row_height}]
    puts "Port slice $port: $named named cells"
    make_region "slice_$port" $x0 [expr {$core_y1 - $depth}] $x1 $core_y1 $cells
  }

  # Tag pipes with their sequencers: TAG_REGION = over selects a strip over
  # the tag copy's pin edge, above its density cap; half gives each pipe
  # its half of the middle band, between the macro top and the slices, and
  # leaves the placer to bring it to the valid array and arbiter, which
  # both pipes share; none leaves them free. Only their named cells: the
  # logic that takes most of its inputs from a tag pipe reaches into the
  # valid array and the refill engine.
  set slice_y0 $core_y1
  foreach region [$block getRegions] {
    foreach region_box [$region getBoundaries] {
      set slice_y0 [expr {min($slice_y0, double([$region_box yMin]) / $dbu)}]
    }
  }
  set middle [expr {($core_x0 + $core_x1) / 2}]
  foreach pipe {0 1} {
    set macro [$block findInst "g_pipe\\\[$pipe\\\].u_tag_pipe.u_tag.u_macro"]
    if {$macro eq "NULL"} {
      error "no tag copy $pipe"
    }
    set box [$macro getBBox]
    set y0 [expr {double([$box yMax]) / $dbu + $::env(TAG_REGION_GAP)}]
    set prefixes [list "g_pipe\[$pipe\].u_tag_pipe."]
    if {$::env(TAG_REGION_SEQUENCER)} {
      lappend prefixes "g_pipe\[$pipe\].u_tag_sequencer."
    }
    lassign [unit_cells $prefixes 0] named cells
    puts "Tag pipe $pipe: $named named cells"
    switch $::env(TAG_REGION) {
      over {
        set x0 [expr {double([$box xMin]) / $dbu - $::env(TAG_REGION_EXTEND)}]
        set x1 [expr {double([$box xMax]) / $dbu + $::env(TAG_REGION_EXTEND)}]
        set depth [expr {[area_of $cells] / $::env(TAG_REGION_DENSITY) / ($x1 - $x0)}]
        set depth [expr {ceil($depth / $row_height) * $row_height}]
        make_region "tag_pipe_$pipe" $x0 $y0 $x1 [expr {$y0 + $depth}] $cells
      }
      inner {
        set width $::env(TAG_REGION_WIDTH)
        set x0 [expr {$pipe == 0 ? $middle - $margin / 2 - $width : $middle + $margin / 2}]
        set x1 [expr {$x0 + $width}]
        set depth [expr {[area_of $cells] / $density / $width}]
        set depth [expr {ceil($depth / $row_height) * $row_height}]
        make_region "tag_pipe_$pipe" $x0 $y0 $x1 [expr {$y0 + $depth}] $cells
      }
      half {
        set x0 [expr {$pipe == 0 ? $core_x0 : $middle + $margin / 2}]
        set x1 [expr {$pipe == 0 ? $middle - $margin / 2 : $core_x1}]
        make_region "tag_pipe_$pipe" $x0 $y0 $x1 [expr {$slice_y0 - $margin}] $cells
      }
    }
  }

  # Preload walker and lookup arbiter: a box at the centre of the core,
  # between the tag pipes. The arbiter takes the candidates of all four
  # slices, both sequencers and the walker, and grants to the slices and
  # issues to both tag pipes in one cycle, so it and the walker sit where
  # those paths are equally long: at the bottom of the middle band, or with
  # VALID_REGION over tag copy 2, between the tag copies, below the valid
  # array, which both tag pipes read in cycle 2.
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set box [[$block findInst "g_pipe\\\[0\\\].u_tag_pipe.u_tag.u_macro"] getBBox]
  set band_y0 [expr {double([$box yMax]) / $dbu + $::env(TAG_REGION_GAP)}]
  lassign [unit_cells [list "u_preload." "u_arbiter."] 0] named cells
  set side [expr {sqrt([area_of $cells] / $::env(CENTRE_REGION_DENSITY))}]
  if {$::env(CENTRE_REGION)} {
    # Valid array, walker and arbiter in one region between the tag pipes'
    # regions, from above tag copy 2 to the slices
    set snoop_box [[$block findInst "u_snoop.u_copy2.u_macro"] getBBox]
    set y0 [expr {double([$snoop_box yMax]) / $dbu + $::env(TAG_REGION_GAP)}]
    set x0 $core_x0
    set x1 $core_x1
    foreach region [$block getRegions] {
      if {[string match "tag_pipe_*" [$region getName]]} {
        set region_box [lindex [$region getBoundaries] 0]
        set left [expr {double([$region_box xMin]) / $dbu}]
        set right [expr {double([$region_box xMax]) / $dbu}]
        if {$right < $middle} {
          set x0 [expr {max($x0, $right + $margin)}]
        } else {
          set x1 [expr {min($x1, $left - $margin)}]
        }
      }
    }
    lassign [unit_cells [list "u_valid_array." "u_preload." "u_arbiter."] 0] named cells
    make_region "centre" $x0 $y0 $x1 [expr {$slice_y0 - $margin}] $cells
  } elseif {!$::env(ARBITER_REGION)} {
  } elseif {$::env(VALID_REGION)} {
    set snoop_box [[$block findInst "u_snoop.u_copy2.u_macro"] getBBox]
    set y0 [expr {double([$snoop_box yMax]) / $dbu + $::env(TAG_REGION_GAP)}]
    set height [expr {double([$box yMin]) / $dbu - $y0}]
    set width [expr {[area_of $cells] / $::env(CENTRE_REGION_DENSITY) / $height}]
    make_region "arbiter" [expr {$middle - $width / 2}] $y0 [expr {$middle + $width / 2}] \
      [expr {$y0 + $height}] $cells

    lassign [unit_cells [list "u_valid_array."] 0] named cells
    set x0 [expr {$middle - $::env(VALID_REGION_WIDTH) / 2}]
    set x1 [expr {$middle + $::env(VALID_REGION_WIDTH) / 2}]
    set depth [expr {[area_of $cells] / $density / ($x1 - $x0)}]
    set depth [expr {ceil($depth / $row_height) * $row_height}]
    make_region "valid_array" $x0 $band_y0 $x1 [expr {$band_y0 + $depth}] $cells
  } else {
    make_region "arbiter" [expr {$middle - $side / 2}] $band_y0 [expr {$middle + $side / 2}] \
      [expr {$band_y0 + $side}] $cells
  }
}
