# ------------------------------------------------------------------------------
# fill_register_proof.tcl : sequential miter of two cache cores
# ------------------------------------------------------------------------------

# Run by yosys -c in a folder that holds old/rtl and new/rtl. FILL_REGISTER_CUT
# names the modules that are cut out of both caches, as the SRAM macros are:
# their outputs become inputs shared by both caches and their inputs become
# compared outputs. FILL_REGISTER_MODE is "invariant" or "equivalence".
#
# invariant:   miter.aig has one bad state output for the slot check of
#              each cache, and no output for the comparison.
# equivalence: miter.aig has one output that is high on any difference at
#              the remaining ports, and the slot check of each cache as an
#              invariant constraint.
set here [file dirname [file normalize [info script]]]
set models [list $here/slot_order_proof.sv $here/fill_register_proof.sv]
set cut_modules $::env(FILL_REGISTER_CUT)
set mode $::env(FILL_REGISTER_MODE)

set check_options {}
if {$mode eq "equivalence"} {
  set check_options {-D FILL_REGISTER_ASSUME}
} elseif {$mode ne "invariant"} {
  error "FILL_REGISTER_MODE must be invariant or equivalence, not \"$mode\""
}

proc read_cache {folder} {
  global models cut_modules check_options

  # Kit cells replaced by the models
  set sources [list $folder/rtl/icache_pkg.sv]
  foreach file [lsort [glob $folder/rtl/*.sv]] {
    if {[file tail $file] ni {icache_pkg.sv tmr_voter.sv clk_gate.sv}} {
      lappend sources $file
    }
  }

  set cut_options {}
  set cut_cells {icache/t:sram_pins}
  foreach module $cut_modules {
    lappend cut_options --blackboxed-module $module
    lappend cut_cells "icache/t:$module"
  }

  # A tag pipe whose stage 4 carries no fill buffer number (from commit
  # 017a5a7 on) is checked without it
  set stage_options {}
  set handle [open $folder/rtl/tag_pipe.sv]
  if {[string first "bank_late_t" [read $handle]] >= 0} {
    set stage_options {-D FILL_REGISTER_STAGE4_NO_FILL}
  }
  close $handle

  yosys read_slang --threads 1 --top icache {*}$cut_options {*}$check_options {*}$stage_options \
    {*}$sources {*}$models
  yosys hierarchy -top icache
  yosys proc

  # Assertions of the RTL left out, the slot check kept
  yosys chformal -remove {t:$check} {a:src=*fill_register_proof.sv*} %d

  # Cut modules and macros as ports
  foreach cells $cut_cells {
    yosys select -assert-min 1 $cells
  }
  yosys expose -evert {*}$cut_cells
  yosys hierarchy -top icache
  yosys select -assert-none {*}$cut_cells
  yosys opt_clean

  # Functional mode
  # Scan shift opens every clock gate, so the fill buffers take the beat
  # register at each edge and the register's load edge can see a rewrite.
  yosys delete -port icache/w:scan_en
  yosys cd icache
  yosys connect -set scan_en 1'b0
  yosys cd

  # Clock gates as clock enables
  # A latch left over is a gate that did not become an enable, so it stops
  # the proof. Each enable is a mux on the clock with one undefined input,
  # which -mux_undef reduces to the gate's enable.
  yosys formalff -declockgate
  yosys opt_clean
  yosys select -assert-none {t:$dlatch}
  yosys opt_expr -mux_undef

  # Asynchronous reset as synchronous
  yosys async2sync
  yosys opt_clean

  yosys rename icache $folder
  yosys design -stash $folder
}

read_cache old
read_cache new

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------

yosys design -copy-from old -as old old
yosys design -copy-from new -as new new
yosys miter -equiv -flatten old new miter
yosys hierarchy -top miter
yosys select -assert-count 2 {miter/t:$check} {miter/t:$assert} {miter/t:$assume}

if {$mode eq "invariant"} {
  yosys delete -port miter/w:trigger
}

# Every flop starts at zero
yosys setundef -undriven -init -zero

yosys chformal -lower
yosys techmap
yosys opt -fast -nosdff -nodffe
yosys dffunmap
yosys aigmap
yosys delete {t:$scopeinfo}
yosys opt_clean

# Only gates, the two checks and flops on the cache clock remain
yosys select -assert-none t:* {t:$_AND_} %d {t:$_NOT_} %d {t:$_DFF_P_} %d \
  {t:$assert} %d {t:$assume} %d
yosys select -assert-none {t:$_DFF_P_} w:in_clk {%co:+[C]} %d
yosys stat

# The writer warns that the used input bits are undriven. Each is still one
# input shared by both caches, as ABC's input count shows.
yosys write_aiger -map miter.map miter.aig
