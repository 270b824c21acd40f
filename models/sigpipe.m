-- Tracker signature read-modify-write pipeline, one rule per lclk cycle
--
-- Stages as in dptx_tracker: 1 read, 2 SRAM output, 3 compare, 4 write.
-- Store cut down to 2 SRAMs of 2 rows of 2 signatures, and a CRC of one bit.
-- Segment s maps as in the design, with s[0] the lane, s[1] the row and s[2]
-- the SRAM. Segment 8 stands for every slot that leaves the store alone:
-- segments above 8191, and dropped and held slots.

const
  SEGS: 8;

type
  seg_t: 0..SEGS;
  crc_t: 0..1;
  sram_t: 0..1;
  addr_t: 0..1;
  lane_t: 0..1;
  row_t: array [lane_t] of crc_t;

  stage_t: record
    v: boolean;
    seg: seg_t;
    crc: crc_t;
  end;

var
  mem: array [sram_t] of array [addr_t] of row_t;
  rdata: array [sram_t] of row_t;  -- macro output
  last: seg_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s3_row: row_t;
  s4_row: row_t;
  s4_sig: crc_t;     -- s4_fwd_sig of the RTL, the lane of s4_row that s3 compares
  fwd_reg: boolean;  -- fwd_at_s3 of the RTL, registered from s2 and s3

  -- signatures in program order, no hardware
  arch: array [0..SEGS - 1] of crc_t;

-- segment fields
function sram_of(s: seg_t): sram_t;
begin
  return s / 4;
end;

function addr_of(s: seg_t): addr_t;
begin
  return s / 2 % 2;
end;

function lane_of(s: seg_t): lane_t;
begin
  return s % 2;
end;

-- KIND_RMW
function rmw(st: stage_t): boolean;
begin
  return st.v & st.seg < SEGS;
end;

function same_row(a: seg_t; b: seg_t): boolean;
begin
  return sram_of(a) = sram_of(b) & addr_of(a) = addr_of(b);
end;

-- the RTL's wires
function s4_write(): boolean;
begin
  return rmw(s4);
end;

function s1_read(): boolean;
begin
  return rmw(s1);
end;

function s1_blocked(): boolean;
begin
  return s1_read() & s4_write() & sram_of(s4.seg) = sram_of(s1.seg);
end;

function s1_move(): boolean;
begin
  return s1.v & !s1_blocked();
end;

function fwd_into_s3(): boolean;
begin
  return rmw(s2) & s4_write() & same_row(s4.seg, s2.seg);
end;

-- what the registered fwd_at_s3 stands for
function fwd_at_s3(): boolean;
begin
  return rmw(s3) & s4_write() & same_row(s4.seg, s3.seg);
end;

function idle(): boolean;
begin
  return !s1.v & !s2.v & !s3.v & !s4.v;
end;

procedure bubble(var st: stage_t);
begin
  st.v := false;
  undefine st.seg;
  undefine st.crc;
end;

startstate "power-up"
begin
  for k: sram_t do
    for a: addr_t do
      for l: lane_t do
        mem[k][a][l] := 0;
      end;
    end;
  end;
  for s: 0..SEGS - 1 do
    arch[s] := 0;
  end;
  undefine rdata;
  last := SEGS;
  bubble(s1);
  bubble(s2);
  bubble(s3);
  bubble(s4);
  undefine s3_row;
  undefine s4_row;
  undefine s4_sig;
  fwd_reg := false;
end;

-- take: 0 no slot, 1 the next segment of the frame, 2 segment 0 of a new frame

ruleset take: 0..2; crc: crc_t do
rule "lclk"
  !(take = 0 & crc = 1)
==>
var
  blocked: boolean;
  move: boolean;
  into_s3: boolean;
  at_s3: boolean;
  sel_write: boolean;
  sel_read: boolean;
  a: addr_t;
  row_now: row_t;
  sig: crc_t;
  next_rdata: array [sram_t] of row_t;
  next_s3_row: row_t;
  next_s4_row: row_t;
  next_s4_sig: crc_t;
  next_s1: stage_t;
  next_s2: stage_t;
  next_s3: stage_t;
  next_s4: stage_t;
  s: seg_t;
begin
  blocked := s1_blocked();
  move := s1_move();
  into_s3 := fwd_into_s3();
  at_s3 := fwd_reg;

  -- write stage
  if s4_write() then
    for l: lane_t do
      assert s4_row[l] = arch[sram_of(s4.seg) * 4 + addr_of(s4.seg) * 2 + l]
        "store row written with a lost update";
    end;
  end;

  -- SRAMs: one port, and a write also returns the old row
  next_rdata := rdata;
  for k: sram_t do
    sel_write := s4_write() & sram_of(s4.seg) = k;
    sel_read := s1_read() & !blocked & sram_of(s1.seg) = k;
    assert !(sel_write & sel_read) "read and write of one SRAM in one cycle";
    if sel_write | sel_read then
      a := sel_write ? addr_of(s4.seg) : addr_of(s1.seg);
      next_rdata[k] := mem[k][a];
      if sel_write then
        mem[k][a] := s4_row;
      end;
    end;
  end;

  -- SRAM output register, forwarded from the write stage
  undefine next_s3_row;
  if rmw(s2) then
    if into_s3 then
      next_s3_row := s4_row;
    else
      assert !isundefined(rdata[sram_of(s2.seg)][0]) "SRAM output without a read";
      next_s3_row := rdata[sram_of(s2.seg)];
    end;
  end;

  -- compare and merge, forwarded from the write stage
  undefine next_s4_row;
  undefine next_s4_sig;
  if rmw(s3) then
    if at_s3 then
      row_now := s4_row;
      sig := s4_sig;
    else
      row_now := s3_row;
      sig := s3_row[lane_of(s3.seg)];
    end;
    assert sig = arch[s3.seg] "decision on a stale signature";
    next_s4_row := row_now;
    next_s4_row[lane_of(s3.seg)] := s3.crc;
    arch[s3.seg] := s3.crc;

    -- the signature that the segment now in s2 will compare if it is forwarded
    if s2.v then
      next_s4_sig := next_s4_row[lane_of(s2.seg)];
    end;
  end;

  -- forward flag for the next cycle, from the stages that move to s3 and s4
  fwd_reg := rmw(s2) & rmw(s3) & same_row(s3.seg, s2.seg);

  -- advance; stages 2 to 4 never stall
  next_s4 := s3;
  next_s3 := s2;
  bubble(next_s2);
  if move then
    next_s2 := s1;
  end;
  next_s1 := s1;
  if !s1.v | move then
    bubble(next_s1);
    if take != 0 then
      if take = 1 then
        s := (last = SEGS) ? SEGS : last + 1;
      else
        s := 0;
      end;
      next_s1.v := true;
      next_s1.seg := s;
      next_s1.crc := crc;
      last := s;
    end;
  end;

  s1 := next_s1;
  s2 := next_s2;
  s3 := next_s3;
  s4 := next_s4;
  s3_row := next_s3_row;
  s4_row := next_s4_row;
  if isundefined(next_s4_sig) then
    undefine s4_sig;
  else
    s4_sig := next_s4_sig;
  end;

  -- only stage 2 reads the macro output, in the cycle after its read
  for k: sram_t do
    if !(rmw(s2) & sram_of(s2.seg) = k) then
      undefine next_rdata[k];
    end;
  end;
  rdata := next_rdata;
end;
end;

invariant "an idle store holds the last CRC of every segment"
  idle() -> forall s: 0..SEGS - 1 do mem[sram_of(s)][addr_of(s)][lane_of(s)] = arch[s] end;

invariant "the registered forward flag equals the s3 and s4 row compare"
  fwd_reg = fwd_at_s3();

invariant "the registered forward signature equals the s4 row in the s3 lane"
  s4_write() & s3.v -> s4_sig = s4_row[lane_of(s3.seg)];

liveness "the pipeline drains"
  idle();

cover "a read waits for the write stage"
  s1_blocked();

cover "the write stage is forwarded into the output register"
  fwd_into_s3();

cover "the write stage is forwarded into the compare stage"
  fwd_at_s3();

cover "both forwards in one cycle"
  fwd_into_s3() & fwd_at_s3();

cover "same row in the other SRAM behind a write"
  rmw(s3) & s4_write() & sram_of(s4.seg) != sram_of(s3.seg) &
  addr_of(s4.seg) = addr_of(s3.seg);
