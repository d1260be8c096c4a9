# -----------------------------------------------------------------------------
# views_gap_closed.awk : abstract with its strap end gaps blocked again
# -----------------------------------------------------------------------------
# awk -v layer=NAME: the obstruction of the layer becomes one rectangle over
# the whole macro

$1 == "SIZE" {
  width = $2
  height = $4
}

$1 == "OBS" {
  in_obstruction = 1
}

in_obstruction && $1 == "LAYER" {
  replacing = ($2 == layer)
  if (replacing) {
    print
    print "     RECT  0 0 " width " " height " ;"
    next
  }
}

in_obstruction && replacing && $1 == "RECT" {
  next
}

in_obstruction && $1 == "END" {
  in_obstruction = 0
  replacing = 0
}

{
  print
}
