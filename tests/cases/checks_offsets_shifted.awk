# Offset table with every target moved 60 ps

BEGIN { FS = OFS = "\t" }
NR == 1 { print; next }
{ $4 = $4 >= 60 ? $4 - 60 : $4 + 60; print }
