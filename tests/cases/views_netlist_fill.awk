# -----------------------------------------------------------------------------
# views_netlist_fill.awk : one filler cell added to a netlist
# -----------------------------------------------------------------------------
# awk -v cell=NAME: an instance of the cell, without connections, goes in
# ahead of the first endmodule

/^endmodule/ && !planted {
  print " " cell " planted_" cell " ();"
  planted = 1
}

{
  print
}
