# -----------------------------------------------------------------------------
# views_pin_moved.awk : one abstract pin mirrored to the opposite edge
# -----------------------------------------------------------------------------
# awk -v pin=NAME: the pin's shapes are mirrored north to south (or the
# reverse) across the middle of the macro

$1 == "SIZE" {
  height = $4
}

$1 == "PIN" && $2 == pin {
  inside = 1
}

inside && $1 == "RECT" {
  low = height - $5
  high = height - $3
  $3 = low
  $5 = high
}

inside && $1 == "END" && $2 == pin {
  inside = 0
}

{
  print
}
