# -----------------------------------------------------------------------------
# views_arc_scaled.awk : one pin's setup arc scaled in a timing model
# -----------------------------------------------------------------------------
# awk -v pin=NAME -v factor=F: every value of the pin's setup_rising tables
# is multiplied by F

function scale_quoted(line,    parts, count, index_part, values, number, index_value, text) {
  count = split(line, parts, "\"")
  text = parts[1]
  for (index_part = 2; index_part <= count; index_part++) {
    if (index_part % 2 == 0) {
      number = split(parts[index_part], values, ",")
      for (index_value = 1; index_value <= number; index_value++) {
        values[index_value] = sprintf("%.5f", values[index_value] * factor)
      }
      parts[index_part] = values[1]
      for (index_value = 2; index_value <= number; index_value++) {
        parts[index_part] = parts[index_part] "," values[index_value]
      }
    }
    text = text "\"" parts[index_part]
  }
  return text
}

/^ *(pin|bus)\(/ {
  in_pin = index($0, "pin(\"" pin "\")") > 0
  setup = 0
}

in_pin && /timing\(\) *\{/ {
  setup = 0
}

in_pin && /timing_type : setup_rising;/ {
  setup = 1
}

in_pin && setup && /values\(/ {
  in_values = 1
}

in_values {
  $0 = scale_quoted($0)
  if ($0 ~ /\);/) {
    in_values = 0
  }
}

{
  print
}
