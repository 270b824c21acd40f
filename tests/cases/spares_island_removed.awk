# Takes island spare_c0_r0 out of a DEF: its cells and every connection to them.

/^COMPONENTS / { section = "components" }
/^NETS / { section = "nets" }
/^END / { section = "" }

section == "components" && /^ *- spare_c0_r0_/ { next }
section == "nets" { gsub(/\( spare_c0_r0_[a-z0-9_]+ [A-Za-z0-9]+ \) ?/, "") }
{ print }
