-- Tracker signature read-modify-write pipeline, one rule per lclk cycle
--
-- Store cut down to 2 SRAMs of 2 rows of 2 signatures, and a CRC of one bit.
-- Segment s maps as in the design, with s[0] the signature in the row, s[1]
-- the row and s[2] the SRAM. Segment 8 stands for every s above 8191.

const
  SEGS: 8;

type
  seg_t: 0..SEGS;
  crc_t: 0..1;
  addr_t: 0..3;
  row_t: array [0..1] of crc_t;

  stage_t: record
    v: boolean;
    seg: seg_t;
    crc: crc_t;
  end;

  write_t: record
    v: boolean;
    seg: seg_t;
    we: boolean;
    row: row_t;
  end;

var
  mem: array [addr_t] of row_t;
  rd_out: row_t;
  last: seg_t;
  rd: stage_t;
  cmp: stage_t;
  wr: write_t;

  -- signatures in program order, no hardware
  arch: array [0..SEGS - 1] of crc_t;

function stored(s: seg_t): boolean;
begin
  return s < SEGS;
end;

function row_of(s: seg_t): addr_t;
begin
  return s / 2;
end;

function sram_of(s: seg_t): 0..1;
begin
  return s / 4;
end;

function idle(): boolean;
begin
  return !rd.v & !cmp.v & !wr.v;
end;

startstate "power-up"
begin
  for a: addr_t do
    for k: 0..1 do
      mem[a][k] := 0;
    end;
  end;
  for s: 0..SEGS - 1 do
    arch[s] := 0;
  end;
  undefine rd_out;
  last := SEGS;
  rd.v := false;
  undefine rd.seg;
  undefine rd.crc;
  cmp.v := false;
  undefine cmp.seg;
  undefine cmp.crc;
  wr.v := false;
  undefine wr.seg;
  undefine wr.we;
  undefine wr.row;
end;

-- take: 0 no segment, 1 the next segment of the frame, 2 segment 0 of a new frame

ruleset take: 0..2; crc: crc_t do
rule "lclk"
  !(take = 0 & crc = 1)
==>
var
  stall: boolean;
  rd_en: boolean;
  base: row_t;
  merged: row_t;
  old: crc_t;
  next_rd: stage_t;
  next_cmp: stage_t;
  next_wr: write_t;
  next_rd_out: row_t;
  s: seg_t;
begin
  -- read stage: one access per cycle, so a read waits while the write stage
  -- writes the same SRAM
  stall := rd.v & stored(rd.seg) & wr.v & wr.we & sram_of(wr.seg) = sram_of(rd.seg);
  rd_en := rd.v & stored(rd.seg) & !stall;
  undefine next_rd_out;
  if rd_en then
    assert !(wr.v & wr.we & sram_of(wr.seg) = sram_of(rd.seg))
      "read and write of one SRAM in one cycle";
    next_rd_out := mem[row_of(rd.seg)];
  end;

  -- write stage
  if wr.v & wr.we then
    for k: 0..1 do
      assert wr.row[k] = arch[row_of(wr.seg) * 2 + k] "store row written with a lost update";
    end;
    mem[row_of(wr.seg)] := wr.row;
  end;

  -- compare and merge stage, with the pending row forwarded from the write stage
  undefine next_wr;
  next_wr.v := false;
  if cmp.v then
    next_wr.v := true;
    next_wr.seg := cmp.seg;
    next_wr.we := stored(cmp.seg);
    if stored(cmp.seg) then
      if wr.v & wr.we & row_of(wr.seg) = row_of(cmp.seg) then
        base := wr.row;
      else
        assert !isundefined(rd_out[0]) "compare stage without read data";
        base := rd_out;
      end;
      old := base[cmp.seg % 2];
      assert old = arch[cmp.seg] "decision on a stale signature";
      merged := base;
      merged[cmp.seg % 2] := cmp.crc;
      next_wr.row := merged;
      arch[cmp.seg] := cmp.crc;
    end;
  end;

  -- advance
  undefine next_cmp;
  next_cmp.v := false;
  if rd.v & !stall then
    next_cmp := rd;
  end;
  next_rd := rd;
  if !rd.v | !stall then
    undefine next_rd;
    next_rd.v := false;
    if take != 0 then
      if take = 1 then
        s := (last = SEGS) ? SEGS : last + 1;
      else
        s := 0;
      end;
      next_rd.v := true;
      next_rd.seg := s;
      next_rd.crc := crc;
      last := s;
    end;
  end;

  rd := next_rd;
  cmp := next_cmp;
  wr := next_wr;
  rd_out := next_rd_out;
end;
end;

invariant "an idle store holds the last CRC of every segment"
  idle() -> forall s: 0..SEGS - 1 do mem[row_of(s)][s % 2] = arch[s] end;

liveness "the pipeline drains"
  idle();

cover "a read waits for the write stage"
  rd.v & stored(rd.seg) & wr.v & wr.we & sram_of(wr.seg) = sram_of(rd.seg);

cover "a pending row is forwarded"
  cmp.v & stored(cmp.seg) & wr.v & wr.we & row_of(wr.seg) = row_of(cmp.seg);

cover "same row in the other SRAM behind a write"
  cmp.v & stored(cmp.seg) & wr.v & wr.we & sram_of(wr.seg) != sram_of(cmp.seg) &
  cmp.seg % 4 / 2 = wr.seg % 4 / 2;
