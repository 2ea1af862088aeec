-- Pepino-RFC header cache pipeline, cycle by cycle: lookup, prefetch, fill install, header read-modify-write, conflict table

const
  -- the write cap binds at two of the three writes, and the reads' share
  -- at one of the three entries
  ENTRIES: 3;
  WRITE_CAP: 2;
  SHARE: ENTRIES - WRITE_CAP;
  FILLS: 2;

  -- Above one lane the header cache prefetches header groups and sends a
  -- header write to the NoC when its read-modify-write starts
  LANES: 4;
  PREFETCH: LANES > 1;
  EARLY_HEADER_WRITE: LANES > 1;

  -- Rule switches. Setting one to false must make the check fail.
  FORWARD_RMW: true;
  FILL_WAITS_FOR_HEADER_B: true;
  HEADER_WAITS_FOR_FILL: true;
  HOLD_AFTER_INSTALL: true;
  TABLE_SAME_CYCLE: true;
  COUNT_SAME_CYCLE: true;
  HEADER_B_AFTER_LINE: true;
  JOIN_AHEAD_PREFETCH: true;
  READS_KEEP_SHARE: true;
  STALE_FILLS_ON_ENABLE: true;

  -- header of a block as the other instance wrote it
  OTHER: 2;

type
  -- P and Q share line 0, S is in line 1 of the same group
  Block: 0..2;
  LineIndex: 0..1;
  Version: 0..2;
  Headers: array [Block] of Version;
  FillIndex: 0..FILLS-1;
  -- FILLS stands for no fill
  FillRef: 0..FILLS;
  -- reads 0 and 1, then two prefetches
  Looker: 0..3;

  WriteState: enum { W_IDLE, W_INSERT, W_TABLE, W_HEADER, W_DONE };
  -- 0 is no read-modify-write, 1 to 3 are its stages H0 to H2
  Stage: 0..3;
  NocState: enum { N_NONE, N_SENT, N_LANDED };
  ReadState: enum { R_IDLE, R_LOOKUP, R_PARKED, R_PAYLOAD, R_DONE };
  LookupStage: enum { L_IDLE, L_0, L_1, L_2 };
  FillState: enum { F_FREE, F_WAIT, F_NOC, F_READ, F_INSTALL1, F_HOLD1, F_HOLD2 };
  -- descriptor disabled, frame rewritten by the other instance, cache walk
  Phase: enum { P_ON, P_OFF, P_REWRITTEN, P_WALK };

  -- 0 is no action, 1 to 3 name a block
  WriteAction: 0..6;
  ReadAction: 0..2;
  NocAction: 0..4;

var
  ws: array [Block] of WriteState;
  wstage: array [Block] of Stage;
  wnoc: array [Block] of NocState;
  write_count: 0..3;
  wsnap_hit: array [Block] of boolean;
  wsnap: array [Block] of Headers;

  rs: array [0..1] of ReadState;
  rfill: array [0..1] of FillIndex;
  read_count: 0..2;

  -- lookup pipeline, with the join candidate and the lookup ahead taken
  -- in the RTL's L2
  ls: array [Looker] of LookupStage;
  lsnap_hit: array [Looker] of boolean;
  lsnap: array [Looker] of Version;
  lcand: array [Looker] of FillRef;
  lahead: array [Looker] of boolean;
  ahead_valid: boolean;
  ahead_fill: FillIndex;

  tag_valid: array [LineIndex] of boolean;
  data: array [LineIndex] of Headers;

  fill: array [FillIndex] of FillState;
  fill_data: array [FillIndex] of Headers;
  fill_age: array [FillIndex] of 0..3;
  fill_stale: array [FillIndex] of boolean;

  -- the fill check and the header write's fill check, one cycle old
  counted_q: boolean;
  filling_q: boolean;

  mem: Headers;

  phase: Phase;
  rewritten: boolean;

-- read 0 is of P, read 1 of S
function ReadBlock(r: 0..1): Block;
begin
  if r = 0 then return 0; endif;
  return 2;
end;

function LineOf(b: Block): LineIndex;
begin
  if b = 2 then return 1; endif;
  return 0;
end;

function InTable(s: WriteState): boolean;
begin
  return s = W_TABLE | s = W_HEADER;
end;

function ReadIn(s: ReadState): boolean;
begin
  return s != R_IDLE & s != R_DONE;
end;

function WritesInTable(): 0..3;
var n: 0..3;
begin
  n := 0;
  for b: Block do if InTable(ws[b]) then n := n + 1; endif; endfor;
  return n;
end;

function ReadsInTable(): 0..2;
var n: 0..2;
begin
  n := 0;
  for r: 0..1 do if ReadIn(rs[r]) then n := n + 1; endif; endfor;
  return n;
end;

function ReadInTable(b: Block): boolean;
begin
  for r: 0..1 do
    if ReadBlock(r) = b & ReadIn(rs[r]) then return true; endif;
  endfor;
  return false;
end;

-- a write at the insert port with room under its cap
function WriteWaits(): boolean;
begin
  return write_count < WRITE_CAP & exists b: Block do ws[b] = W_INSERT endexists;
end;

-- counted from the start of its read-modify-write until its B
function HeaderCounted(): boolean;
begin
  return exists b: Block do ws[b] = W_HEADER endexists;
end;

-- allocated and not yet installed
function GroupFilling(): boolean;
begin
  return exists f: FillIndex do
           fill[f] = F_WAIT | fill[f] = F_NOC | fill[f] = F_READ | fill[f] = F_INSTALL1
         endexists;
end;

function FillBack(f: FillState): boolean;
begin
  return f = F_INSTALL1 | f = F_HOLD1 | f = F_HOLD2;
end;

function AllDone(): boolean;
begin
  return (forall b: Block do ws[b] = W_DONE endforall)
       & (forall r: 0..1 do rs[r] = R_DONE endforall);
end;

-- no compressed access of the frame in the core, so busy is clear
function Quiet(): boolean;
begin
  return (forall b: Block do
            (ws[b] = W_IDLE | ws[b] = W_DONE) & wstage[b] = 0 & wnoc[b] = N_NONE
          endforall)
       & (forall r: 0..1 do rs[r] = R_IDLE | rs[r] = R_DONE endforall);
end;

-- actions that cannot change the state are left to action 0
function Useful(write_action: WriteAction; read_action: ReadAction;
                noc_action: NocAction; pf_action: boolean; enable_action: boolean): boolean;
begin
  if enable_action & phase != P_REWRITTEN then return false; endif;
  if write_action >= 1 & write_action <= 3 then
    if ws[write_action - 1] != W_IDLE | exists b: Block do ws[b] = W_INSERT endexists then
      return false;
    endif;
  elsif write_action >= 4 & ws[write_action - 4] != W_TABLE then
    return false;
  endif;
  if read_action >= 1 & rs[read_action - 1] != R_IDLE then return false; endif;
  if noc_action = 1 & !exists f: FillIndex do fill[f] = F_NOC endexists then return false; endif;
  if noc_action = 2 & (phase = P_WALK | !exists f: FillIndex do fill[f] = F_READ endexists) then
    return false;
  endif;
  if noc_action = 3 & !exists b: Block do wnoc[b] = N_SENT endexists then return false; endif;
  if noc_action = 4 & !exists b: Block do wnoc[b] = N_LANDED endexists
     & !exists r: 0..1 do rs[r] = R_PAYLOAD endexists then
    return false;
  endif;
  if pf_action & (!PREFETCH | ls[2] != L_IDLE & ls[3] != L_IDLE) then return false; endif;
  return true;
end;

procedure Result(r: 0..1; h: Version);
begin
  assert h = mem[ReadBlock(r)] "lookup returned a header that memory does not hold";
  rs[r] := R_PAYLOAD;
end;

-- a new fill of the group, which must be neither cached nor filling
function Allocate(l: LineIndex): FillIndex;
var n: FillRef;
begin
  assert !tag_valid[l] "fill started for a line that is cached";
  n := FILLS;
  for f: FillIndex do
    assert fill[f] = F_FREE | fill_stale[f] "two fills of one group";
    if n = FILLS & fill[f] = F_FREE then n := f; endif;
  endfor;
  fill[n] := F_WAIT;
  fill_age[n] := 0;
  return n;
end;

startstate
begin
  write_count := 0;
  for b: Block do
    ws[b] := W_IDLE;
    wstage[b] := 0;
    wnoc[b] := N_NONE;
    undefine wsnap_hit[b];
    undefine wsnap[b];
    mem[b] := 0;
  endfor;
  for r: 0..1 do
    rs[r] := R_IDLE;
    undefine rfill[r];
  endfor;
  read_count := 0;
  for q: Looker do
    ls[q] := L_IDLE;
    undefine lsnap_hit[q];
    undefine lsnap[q];
    undefine lcand[q];
    undefine lahead[q];
  endfor;
  ahead_valid := false;
  undefine ahead_fill;
  for l: LineIndex do
    tag_valid[l] := false;
    undefine data[l];
  endfor;
  for f: FillIndex do
    fill[f] := F_FREE;
    undefine fill_data[f];
    undefine fill_age[f];
    fill_stale[f] := false;
  endfor;
  phase := P_ON;
  rewritten := false;
  counted_q := false;
  filling_q := false;
end;

-- One rule firing is one clock cycle. The write action presents a block at
-- the table's insert port (1 to 3), where it waits for its entry and the write
-- cap, or starts its header write (4 to 6); the NoC action
-- performs a fill at memory (1), delivers a fill beat (2), lands the
-- oldest header write (3), or returns a header B or a payload (4). The
-- prefetch action launches a lookup of the group, and the enable action
-- enables the descriptor again after the other instance wrote the frame.
ruleset write_action: WriteAction; read_action: ReadAction; noc_action: NocAction;
        pf_action: boolean; enable_action: boolean do
  rule "cycle"
    !AllDone() & Useful(write_action, read_action, noc_action, pf_action, enable_action)
  ==>
  var old_ws: array [Block] of WriteState;
  var old_stage: array [Block] of Stage;
  var old_wnoc: array [Block] of NocState;
  var old_rs: array [0..1] of ReadState;
  var old_ls: array [Looker] of LookupStage;
  var old_fill: array [FillIndex] of FillState;
  var old_tag: array [LineIndex] of boolean;
  var old_data: array [LineIndex] of Headers;
  var old_write_count: 0..3;
  var old_read_count: 0..2;
  var old_used: 0..5;
  var old_ahead_valid: boolean;
  var old_ahead_fill: FillIndex;
  var old_phase: Phase;
  var was_counted: boolean;
  var was_filling: boolean;
  var b: Block;
  var r: 0..1;
  var slot: Looker;
  var f: FillRef;
  var free_fills: 0..FILLS;
  var done_one: boolean;
  var write_entered: 0..3;
  var write_retired: boolean;
  var read_entered: boolean;
  var read_retired: boolean;
  var rmw_started: boolean;
  var bank_written: boolean;
  var new_ahead_valid: boolean;
  var new_ahead_fill: FillIndex;
  begin
    old_ws := ws;
    old_stage := wstage;
    old_wnoc := wnoc;
    old_rs := rs;
    old_ls := ls;
    old_fill := fill;
    old_tag := tag_valid;
    old_data := data;
    old_write_count := write_count;
    old_read_count := read_count;
    old_used := WritesInTable() + ReadsInTable();
    old_phase := phase;
    old_ahead_valid := ahead_valid;
    if ahead_valid then old_ahead_fill := ahead_fill; else undefine old_ahead_fill; endif;
    was_counted := HeaderCounted();
    was_filling := GroupFilling();
    free_fills := 0;
    for i: FillIndex do if fill[i] = F_FREE then free_fills := free_fills + 1; endif; endfor;
    write_entered := 0;
    write_retired := false;
    read_entered := false;
    read_retired := false;
    rmw_started := false;
    bank_written := false;
    new_ahead_valid := false;
    undefine new_ahead_fill;

    -- header read-modify-write pipeline
    for w: Block do
      if old_stage[w] = 3 then
        if wsnap_hit[w] then
          data[LineOf(w)] := wsnap[w];
          data[LineOf(w)][w] := 1;
          bank_written := true;
          -- forwarding into younger writes of the same set
          if FORWARD_RMW then
            for y: Block do
              if y != w & LineOf(y) = LineOf(w) & (old_stage[y] = 1 | old_stage[y] = 2) then
                wsnap[y][w] := 1;
              endif;
            endfor;
          endif;
        endif;
        if !EARLY_HEADER_WRITE then wnoc[w] := N_SENT; endif;
        wstage[w] := 0;
        undefine wsnap_hit[w];
        undefine wsnap[w];
      elsif old_stage[w] != 0 then
        wstage[w] := old_stage[w] + 1;
      endif;
    endfor;

    -- lookup pipeline: decision in the RTL's L3
    for q: Looker do
      if old_ls[q] = L_2 then
        f := FILLS;
        if lcand[q] != FILLS then
          if old_fill[lcand[q]] != F_FREE then f := lcand[q]; endif;
        endif;
        if lahead[q] & old_ahead_valid then
          if old_fill[old_ahead_fill] != F_FREE then f := old_ahead_fill; endif;
        endif;

        if q < 2 then
          if lsnap_hit[q] then
            Result(q, lsnap[q]);
          elsif f != FILLS & FillBack(old_fill[f]) then
            Result(q, fill_data[f][ReadBlock(q)]);
          elsif f != FILLS then
            rfill[q] := f;
            rs[q] := R_PARKED;
          else
            f := Allocate(LineOf(ReadBlock(q)));
            rfill[q] := f;
            rs[q] := R_PARKED;
          endif;
          if !lsnap_hit[q] then
            new_ahead_valid := true;
            new_ahead_fill := f;
          endif;
        -- A prefetch that misses starts the fill only while two slots are
        -- free, and parks nothing.
        elsif !lsnap_hit[q] & f = FILLS & free_fills = FILLS then
          f := Allocate(0);
          new_ahead_valid := true;
          new_ahead_fill := f;
        endif;

        ls[q] := L_IDLE;
        undefine lsnap_hit[q];
        undefine lsnap[q];
        undefine lcand[q];
        undefine lahead[q];
      elsif old_ls[q] = L_1 then
        ls[q] := L_2;
        lcand[q] := FILLS;
        for i: FillIndex do
          if lcand[q] = FILLS & old_fill[i] != F_FREE & !fill_stale[i] then lcand[q] := i; endif;
        endfor;
        lahead[q] := exists o: Looker do
                       o != q & old_ls[o] = L_2 & (JOIN_AHEAD_PREFETCH | o < 2)
                     endexists;
      elsif old_ls[q] = L_0 then
        ls[q] := L_1;
      endif;
    endfor;

    -- fill install over two cycles, then held for the lookups in flight
    for i: FillIndex do
      if old_fill[i] = F_INSTALL1 then
        tag_valid[1] := true;
        data[1] := fill_data[i];
        if HOLD_AFTER_INSTALL then
          fill[i] := F_HOLD1;
        else
          fill[i] := F_FREE;
          fill_stale[i] := false;
          undefine fill_data[i];
        endif;
      elsif old_fill[i] = F_HOLD1 then
        fill[i] := F_HOLD2;
      elsif old_fill[i] = F_HOLD2 then
        fill[i] := F_FREE;
        fill_stale[i] := false;
        undefine fill_data[i];
      -- The fill request leaves four cycles after the allocation at the
      -- earliest, on a check of the header writes counted a cycle before.
      -- A header write is counted from the start of its read-modify-write.
      -- Counting it only once the line is written would still be safe,
      -- since a header write does not start while a fill is allocated, but
      -- with no cycle to spare, as a fill issued a cycle sooner would then
      -- install the old header.
      elsif old_fill[i] = F_WAIT then
        if fill_age[i] = 3 & (!FILL_WAITS_FOR_HEADER_B | !counted_q) then
          fill[i] := F_NOC;
          undefine fill_age[i];
        elsif fill_age[i] < 3 then
          fill_age[i] := fill_age[i] + 1;
        endif;
      endif;
    endfor;

    -- The walk clears every set once no install or read-modify-write is
    -- running. Lookups, installs and header writes wait for it.
    if old_phase = P_WALK
       & forall i: FillIndex do old_fill[i] != F_INSTALL1 endforall
       & forall w: Block do old_stage[w] = 0 endforall then
      for l: LineIndex do
        tag_valid[l] := false;
        undefine data[l];
      endfor;
      phase := P_ON;
    endif;

    -- NoC responses
    if noc_action = 1 then
      done_one := false;
      for i: FillIndex do
        if !done_one & old_fill[i] = F_NOC then
          fill_data[i] := mem;
          fill[i] := F_READ;
          done_one := true;
        endif;
      endfor;
    elsif noc_action = 2 & old_phase != P_WALK then
      done_one := false;
      for i: FillIndex do
        if !done_one & old_fill[i] = F_READ then
          -- a stale fill serves its parked reads and is not installed
          if fill_stale[i] then
            fill[i] := F_HOLD1;
          else
            tag_valid[0] := true;
            data[0] := fill_data[i];
            fill[i] := F_INSTALL1;
          endif;
          -- a lookup that parks in the cycle of the beat takes its header too
          for q: 0..1 do
            if rs[q] = R_PARKED then
              if rfill[q] = i then
                Result(q, fill_data[i][ReadBlock(q)]);
                undefine rfill[q];
              endif;
            endif;
          endfor;
          done_one := true;
        endif;
      endfor;
    elsif noc_action = 3 then
      done_one := false;
      for w: Block do
        if !done_one & old_wnoc[w] = N_SENT then
          mem[w] := 1;
          wnoc[w] := N_LANDED;
          done_one := true;
        endif;
      endfor;
    elsif noc_action = 4 then
      -- The early header write's B comes back five cycles after the start
      -- at the earliest, two after the line is written.
      done_one := false;
      for w: Block do
        if !done_one & old_wnoc[w] = N_LANDED & (!HEADER_B_AFTER_LINE | old_stage[w] = 0) then
          ws[w] := W_DONE;
          wnoc[w] := N_NONE;
          write_retired := true;
          done_one := true;
        endif;
      endfor;
      for q: 0..1 do
        if !done_one & old_rs[q] = R_PAYLOAD then
          rs[q] := R_DONE;
          read_retired := true;
          done_one := true;
        endif;
      endfor;
    endif;

    -- the write at the insert port takes its entry against the count of the
    -- cycle's start
    for w: Block do
      if old_ws[w] = W_INSERT & !ReadInTable(w) & old_write_count < WRITE_CAP & old_used < ENTRIES then
        ws[w] := W_TABLE;
        write_entered := w + 1;
      endif;
    endfor;

    -- write presented at the insert port, or the start of a header write
    if write_action >= 1 & write_action <= 3 then
      b := write_action - 1;
      if old_ws[b] = W_IDLE & !(exists w: Block do old_ws[w] = W_INSERT endexists)
         & (old_phase = P_ON | old_phase = P_WALK) then
        ws[b] := W_INSERT;
      endif;
    elsif write_action >= 4 then
      b := write_action - 4;
      -- The header write waits while a fill of its group is allocated and
      -- not yet installed, as seen a cycle before.
      if old_ws[b] = W_TABLE & (!HEADER_WAITS_FOR_FILL | !filling_q) & old_phase != P_WALK then
        ws[b] := W_HEADER;
        wstage[b] := 1;
        if EARLY_HEADER_WRITE then wnoc[b] := N_SENT; endif;
        rmw_started := true;

        -- a bank write in this cycle is forwarded to the read that starts in it
        if FORWARD_RMW then
          wsnap_hit[b] := tag_valid[LineOf(b)];
          if tag_valid[LineOf(b)] then wsnap[b] := data[LineOf(b)]; endif;
        else
          wsnap_hit[b] := old_tag[LineOf(b)];
          if old_tag[LineOf(b)] then wsnap[b] := old_data[LineOf(b)]; endif;
        endif;
      endif;
    endif;

    -- write count of the table
    if COUNT_SAME_CYCLE then
      write_count := write_count + (write_entered != 0 ? 1 : 0) - (write_retired ? 1 : 0);
    elsif write_entered != 0 then
      write_count := write_count + 1;
    elsif write_retired then
      write_count := write_count - 1;
    endif;

    -- Read enters the table and reads tag and data. It waits while a write
    -- of its block stands at the insert port, never takes the last free
    -- entry, and never takes an entry beyond its share.
    if read_action >= 1 then
      r := read_action - 1;
      b := ReadBlock(r);
      if old_rs[r] = R_IDLE & old_phase = P_ON & !InTable(old_ws[b]) & !ReadInTable(b)
         & (!TABLE_SAME_CYCLE | write_entered != b + 1 & old_ws[b] != W_INSERT)
         & old_used < ENTRIES - 1 & (!READS_KEEP_SHARE | old_read_count < SHARE) then
        rs[r] := R_LOOKUP;
        ls[r] := L_0;
        read_entered := true;
        lsnap_hit[r] := tag_valid[LineOf(b)];
        if tag_valid[LineOf(b)] then lsnap[r] := data[LineOf(b)][b]; endif;
      endif;
    endif;

    -- A prefetch takes the bank port only in a cycle in which nothing else
    -- uses it, and reads the tag of the group's first line.
    if pf_action & !read_entered & !rmw_started & !bank_written & free_fills = FILLS
       & old_phase != P_WALK then
      slot := ls[2] = L_IDLE ? 2 : 3;
      ls[slot] := L_0;
      lsnap_hit[slot] := tag_valid[0];
    endif;

    read_count := read_count + (read_entered ? 1 : 0) - (read_retired ? 1 : 0);
    counted_q := was_counted;
    filling_q := was_filling;

    -- The enable starts the walk. A fill already issued may hold the old
    -- frame, so it is neither installed nor joined.
    if enable_action then
      for i: FillIndex do
        if STALE_FILLS_ON_ENABLE & fill[i] != F_FREE & fill[i] != F_WAIT then
          fill_stale[i] := true;
        endif;
      endfor;
      phase := P_WALK;
    endif;

    ahead_valid := new_ahead_valid;
    if new_ahead_valid then ahead_fill := new_ahead_fill; else undefine ahead_fill; endif;
  end;
end;

-- Firmware disables the descriptor once the core is quiet, and the other
-- instance then rewrites the frame. Prefetches go on throughout. The
-- disable is tried only after the writes and before the reads, to keep
-- the state space small.
rule "disable"
  phase = P_ON & !rewritten & Quiet()
  & (forall b: Block do ws[b] = W_DONE endforall) & (forall r: 0..1 do rs[r] = R_IDLE endforall)
==>
begin
  phase := P_OFF;
end;

rule "other instance writes the frame"
  phase = P_OFF
==>
begin
  for b: Block do mem[b] := OTHER; endfor;
  rewritten := true;
  phase := P_REWRITTEN;
end;

rule "quiescent"
  AllDone()
==>
begin
end;

invariant "table: a read and a write of one block are never both in the table"
  forall b: Block do !(InTable(ws[b]) & ReadInTable(b)) endforall;

invariant "cap: the write count holds the writes in the table, at most the cap"
  write_count = WritesInTable() & write_count <= WRITE_CAP;

invariant "entries: the read count holds the reads in the table, and the table never overflows"
  read_count = ReadsInTable() & WritesInTable() + ReadsInTable() <= ENTRIES;

invariant "share: the reads never hold more entries than their share"
  ReadsInTable() <= SHARE;

invariant "progress: a write below its cap never meets a full table"
  forall b: Block do
    ws[b] = W_INSERT & write_count < WRITE_CAP -> WritesInTable() + ReadsInTable() < ENTRIES
  endforall;

invariant "coherence: a cached line equals memory once no header write to its set is in flight"
  (phase = P_ON | phase = P_OFF)
  -> forall l: LineIndex do
       tag_valid[l] & !(exists w: Block do LineOf(w) = l & ws[w] = W_HEADER endexists)
       -> forall b: Block do LineOf(b) != l | data[l][b] = mem[b] endforall
     endforall;

liveness "every request completes"
  AllDone();

-- cases that the four-lane rules must meet, each to be hit at least once
cover "a read decides just behind a prefetch that started the fill"
  !PREFETCH
  | ahead_valid & !exists r: 0..1 do rs[r] = R_PARKED endexists
    & exists q: 0..1 do ls[q] = L_2 & lahead[q] & lcand[q] = FILLS & !lsnap_hit[q] endexists;

cover "a header write meets a prefetch in flight"
  !PREFETCH
  | exists i: FillIndex do fill[i] = F_WAIT | fill[i] = F_NOC | fill[i] = F_READ endexists
    & !exists r: 0..1 do rs[r] = R_PARKED endexists
    & exists b: Block do ws[b] = W_TABLE endexists;

cover "a header write starts in the cycle after a fill of its group is allocated"
  exists b: Block do wstage[b] = 1 endexists
  & exists i: FillIndex do fill[i] = F_WAIT & fill_age[i] = 1 endexists;

cover "an early header write lands before its line is written"
  !EARLY_HEADER_WRITE | exists b: Block do wnoc[b] = N_LANDED & wstage[b] != 0 endexists;

cover "the share holds a read back while a write waits"
  WriteWaits() & ReadsInTable() = SHARE & exists r: 0..1 do rs[r] = R_IDLE endexists;

cover "a write waits at the cap"
  write_count = WRITE_CAP & exists b: Block do ws[b] = W_INSERT endexists;

cover "a prefetch lookup is in flight when the walk starts"
  !PREFETCH | phase = P_WALK & (ls[2] != L_IDLE | ls[3] != L_IDLE);

cover "a fill issued before the enable returns after the walk"
  !PREFETCH | phase = P_ON & rewritten & exists i: FillIndex do fill_stale[i] & fill[i] = F_READ endexists;

cover "a read of the rewritten frame takes its header"
  exists r: 0..1 do rs[r] = R_PAYLOAD & mem[ReadBlock(r)] = OTHER endexists;
