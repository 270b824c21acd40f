# Deliberate bad case for the SLVT share check: every RVT component of the
# layout becomes its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/^\(\s*- \S\+ \S\+_ASAP7_75t_\)R /\1SL /
