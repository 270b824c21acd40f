# Deliberate bad case for the clock slew check: a 5 ps limit on every clock
# path, which no clock pin of the layout meets. Appended to a copy of the
# functional constraints.
set_max_transition 5 -clock_path [all_clocks]
