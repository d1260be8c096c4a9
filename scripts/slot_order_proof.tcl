# ------------------------------------------------------------------------------
# slot_order_proof.tcl : sequential miter of two refill engines
# ------------------------------------------------------------------------------

# Run by yosys -c in a folder that holds old/rtl and new/rtl. The miter is
# written there as miter.aig, with one output that is high on any
# difference at the ports.
set models [file join [file dirname [file normalize [info script]]] slot_order_proof.sv]

proc read_engine {folder} {
  global models
  yosys read_slang --threads 1 --top refill \
    $folder/rtl/icache_pkg.sv $folder/rtl/tmr_reg.sv $folder/rtl/refill.sv $models
  yosys hierarchy -top refill
  yosys proc
  yosys flatten
  yosys opt_clean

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

  yosys rename refill $folder
  yosys design -stash $folder
}

read_engine old
read_engine new

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------

yosys design -copy-from old -as old old
yosys design -copy-from new -as new new
yosys miter -equiv -flatten old new miter
yosys hierarchy -top miter

# Every flop starts at zero
yosys setundef -undriven -init -zero

yosys techmap
yosys opt -fast -nosdff -nodffe
yosys dffunmap
yosys aigmap
yosys delete {t:$scopeinfo}
yosys opt_clean

# Only gates and flops on the port clock remain
yosys select -assert-none t:* {t:$_AND_} %d {t:$_NOT_} %d {t:$_DFF_P_} %d
yosys select -assert-none {t:$_DFF_P_} w:in_clk {%co:+[C]} %d
yosys stat

# The writer warns that the used input bits are undriven. Each is still one
# input shared by both engines, as ABC's input count shows.
yosys write_aiger -map miter.map miter.aig
