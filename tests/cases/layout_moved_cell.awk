# Bad case for the layout comparison: the first cell of u_pacefifo1 is moved
# 1 um to the right, with its wires left as they were.
!moved && /^ *- u_pacefifo1\// && / PLACED \( / {
  for (field = 1; field < NF; field++) {
    if ($field == "PLACED") { $(field + 2) += 1000; moved = 1; break }
  }
  $0 = "    " $0
}
{ print }
