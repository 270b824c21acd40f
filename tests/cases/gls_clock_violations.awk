# Bad case of the timed runs: the last two rows of a violation table moved
# onto the first clock gate and the first SRAM of the glitch monitor's list,
# where no reason may excuse them.
# awk -v scope=TOP.dut -f THIS clock_pins.txt violations.tsv
FNR == NR {
  split($0, field, " ")
  if (field[1] == "gate" && gate == "") gate = field[2]
  if (field[1] == "sram" && sram == "") sram = field[2]
  next
}

{ row[FNR] = $0; rows = FNR }

END {
  FS = OFS = "\t"
  for (number = 1; number <= rows; number++) {
    $0 = row[number]
    if (number == rows - 1 && gate != "") $2 = scope "." gate
    if (number == rows && sram != "") $2 = scope "." sram
    print
  }
}
