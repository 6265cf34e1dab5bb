# The grade with mclk at twice its period

BEGIN { FS = OFS = "\t" }

/^#/ || !NF { print; next }

!header {
  for (field = 1; field <= NF; field++) {
    if ($field == "mclk_period") column = field
  }
  header = 1
  print
  next
}

column { $column = 2 * $column; print }

END { if (!column) exit 1 }
