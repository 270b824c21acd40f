# Deliberate bad case for the scan shift check: the first flop of the first
# chain in chains.txt (given as first) loses its chain input, which is tied
# low instead.
BEGIN { name = "\\" first " " }
index($0, name) > 0 { inside = 1 }
inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'b0)"); cut = 1 }
inside && /\);/ { inside = 0 }
{ print }
END { if (!cut) { print "scan cut: no chain input of " first > "/dev/stderr"; exit 1 } }
