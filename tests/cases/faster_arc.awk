# Copy of a Liberty model with the late clock-to-output arcs of one pin made
# faster: awk -v pin=NAME -v by=PS -f faster_arc.awk MODEL.lib

$0 ~ /^    pin\("/ { inside = ($0 == "    pin(\"" pin "\") {") }
inside && $0 == "      timing() {" { group = 1; late = 1 }
inside && group && /sdf_cond/ { late = 0 }
inside && group && /^        cell_(rise|fall)/ { table = 1; if (late) tables++ }
table && late && /"/ {
  count = split($0, parts, "\"")
  line = parts[1]
  for (index_ = 2; index_ <= count; index_++) {
    if (index_ % 2 == 0) {
      values = split(parts[index_], numbers, ",")
      text = ""
      for (value = 1; value <= values; value++) {
        text = text (value > 1 ? "," : "") sprintf("%.2f", numbers[value] - by)
      }
      line = line "\"" text
    } else {
      line = line "\"" parts[index_]
    }
  }
  print line
  next
}
table && /^        }$/ { table = 0 }
$0 == "      }" { group = 0 }
$0 == "    }" { inside = 0 }
{ print }
END {
  if (tables == 0) {
    print "faster_arc.awk: no late arc of " pin > "/dev/stderr"
    exit 1
  }
}
