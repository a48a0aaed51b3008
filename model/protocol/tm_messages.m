-- ============================================================================
-- tm_messages.m : pointer protocol as messages between top and bank
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  CELLS         : 5;
  CHAINS        : 4;
  MAX_LEN       : 5;
  LINK_DEPTH    : 8;
  LINK_CREDIT   : 8;
  APPEND_DEPTH  : 4;
  CMD_DEPTH     : 1;
  RSP_DEPTH     : 1;

-- ---------------------------------------------------------------- rule switches
-- Each is true as planned or as decided here. A false value gives the
-- variant that a testbench case reproduces (README, section 5).
  WAIT_FOR_REPORT     : true;
  LINKS_BEFORE_APPEND : true;
  DROP_FOUND_LINK     : true;

-- ---------------------------------------------------------------- types
type
  Cell       : scalarset(CELLS);
  Place      : 0..CELLS-1;
  Chain      : 0..CHAINS-1;
  Length     : 0..MAX_LEN;
  Credit     : 0..LINK_CREDIT;
  Slot       : 0..LINK_DEPTH-1;
  Fill       : 0..LINK_DEPTH;
  AppendSlot : 0..APPEND_DEPTH-1;
  AppendFill : 0..APPEND_DEPTH;
  CmdSlot    : 0..CMD_DEPTH-1;
  CmdFill    : 0..CMD_DEPTH;
  RspSlot    : 0..RSP_DEPTH-1;
  RspFill    : 0..RSP_DEPTH;
  Expected   : 0..CELLS;
  Owner      : enum { FREE, BUILDING, QUEUED, DROPPED };
  CmdKind    : enum { WRITE, READ, WALK, LINK_WRITE };
  RspKind    : enum { REPORT, READ_DATA, WALK_LINK, LW_DONE };

  Link : record
    valid  : boolean;
    source : Cell;
    target : Cell;
  end;

  -- found and pending: unsent append link of the cell, looked up at issue
  Cmd : record
    kind    : CmdKind;
    cell    : Cell;
    target  : Cell;
    data    : boolean;
    chain   : Chain;
    tail    : boolean;
    found   : boolean;
    pending : Cell;
  end;

  -- A quarter holds one cell, so its report is the free bit of that cell.
  Rsp : record
    kind        : RspKind;
    free        : boolean;
    after_write : boolean;
    cell        : Cell;
    link        : Cell;
    data        : boolean;
    chain       : Chain;
    tail        : boolean;
    found       : boolean;
    pending     : Cell;
  end;

var
  -- channels, oldest first
  cmd          : array [CmdSlot] of Cmd;
  cmd_fill     : CmdFill;
  rsp          : array [RspSlot] of Rsp;
  rsp_fill     : RspFill;

  -- bank
  free         : array [Cell] of boolean;
  data         : array [Cell] of boolean;
  link         : array [Cell] of Cell;
  queue        : array [Slot] of Link;
  fill         : Fill;

  -- allocator and link writer
  report       : array [Cell] of boolean;
  unreported   : array [Cell] of boolean;
  credit       : Credit;

  -- packet builder
  packet_len   : Length;
  packet_done  : boolean;
  first        : array [Chain] of Cell;
  last         : array [Chain] of Cell;
  builder_link : Link;

  -- queue manager and read engine
  head         : array [Chain] of Cell;
  head_valid   : array [Chain] of boolean;
  tail         : array [Chain] of Cell;
  empty        : array [Chain] of boolean;
  read_chain   : Chain;
  append_chain : Chain;
  append_links : array [AppendSlot] of Link;
  append_fill  : AppendFill;

  -- release walker
  walk_cell    : array [Chain] of Cell;
  walk_left    : array [Chain] of Length;
  walk_busy    : array [Chain] of boolean;

  -- checks
  owner        : array [Cell] of Owner;
  expect       : array [Place] of Cell;
  expect_fill  : Expected;

-- ---------------------------------------------------------------- common procedures
procedure ClearLink(var l : Link);
begin
  l.valid := false;
  undefine l.source;
  undefine l.target;
end;

procedure Send(m : Cmd);
begin
  assert cmd_fill < CMD_DEPTH "command channel full";
  cmd[cmd_fill] := m;
  cmd_fill := cmd_fill + 1;
end;

procedure Reply(m : Rsp);
begin
  assert rsp_fill < RSP_DEPTH "response channel full";
  rsp[rsp_fill] := m;
  rsp_fill := rsp_fill + 1;
end;

procedure PopCmd();
begin
  for k : CmdSlot do
    if k < CMD_DEPTH - 1 then
      cmd[k] := cmd[k + 1];
    else
      undefine cmd[k];
    endif;
  endfor;
  cmd_fill := cmd_fill - 1;
end;

procedure PopRsp();
begin
  for k : RspSlot do
    if k < RSP_DEPTH - 1 then
      rsp[k] := rsp[k + 1];
    else
      undefine rsp[k];
    endif;
  endfor;
  rsp_fill := rsp_fill - 1;
end;

procedure PopAppendLink(at : AppendSlot);
begin
  for k : AppendSlot do
    if k >= at then
      if k < APPEND_DEPTH - 1 then
        append_links[k] := append_links[k + 1];
      else
        ClearLink(append_links[k]);
      endif;
    endif;
  endfor;
  append_fill := append_fill - 1;
end;

procedure PushAppendLink(source : Cell; target : Cell);
begin
  assert append_fill < APPEND_DEPTH "append link queue overflow";
  append_links[append_fill].valid := true;
  append_links[append_fill].source := source;
  append_links[append_fill].target := target;
  append_fill := append_fill + 1;
end;

-- the bank reports a cell after every change of its bitmap bit
procedure SendReport(c : Cell; after_write : boolean);
var
  m : Rsp;
begin
  undefine m;
  m.kind := REPORT;
  m.cell := c;
  m.free := free[c];
  m.after_write := after_write;
  Reply(m);
end;

-- youngest deferred entry for the cell, else the SRAM
procedure ReadLink(c : Cell; var value : Cell);
var
  hit : boolean;
begin
  hit := false;
  for k := LINK_DEPTH - 1 to 0 by -1 do
    if !hit & k < fill then
      if !isundefined(queue[k].source) then
        if queue[k].source = c then
          value := queue[k].target;
          hit := true;
        endif;
      endif;
    endif;
  endfor;
  if !hit then
    if isundefined(link[c]) then
      undefine value;
    else
      value := link[c];
    endif;
  endif;
end;

-- A queued entry of a cell that is freed can no longer be read, because
-- every newer link of the cell queues behind it. It keeps its slot and
-- credit but loses its contents, to keep the state space small.
procedure Forget(c : Cell);
begin
  for k : Slot do
    if k < fill then
      if !isundefined(queue[k].source) then
        if queue[k].source = c then
          undefine queue[k].source;
          undefine queue[k].target;
        endif;
      endif;
    endif;
  endfor;
end;

procedure ClearPacket();
begin
  packet_len := 0;
  packet_done := false;
  for p : Chain do
    undefine first[p];
    undefine last[p];
  endfor;
end;

-- ---------------------------------------------------------------- allocator and builder
function Usable(c : Cell) : boolean;
begin
  return report[c] & (!WAIT_FOR_REPORT | !unreported[c]);
end;

ruleset c : Cell; eop : boolean do
  rule "allocate and write a cell"
    Usable(c)
    & !packet_done
    & !builder_link.valid
    & cmd_fill < CMD_DEPTH
    & (eop | packet_len + 1 < MAX_LEN)
  ==>
  var
    m : Cmd;
  begin
    assert owner[c] = FREE "cell allocated while it is held";
    owner[c] := BUILDING;
    unreported[c] := true;

    undefine m;
    m.kind := WRITE;
    m.cell := c;
    m.data := true;
    Send(m);

    if packet_len < CHAINS then
      first[packet_len] := c;
    else
      builder_link.valid := true;
      builder_link.source := last[packet_len % CHAINS];
      builder_link.target := c;
    endif;
    last[packet_len % CHAINS] := c;
    packet_len := packet_len + 1;
    packet_done := eop;
  end;
end;

-- ---------------------------------------------------------------- append
function ChainsUsed() : Length;
begin
  if packet_len < CHAINS then
    return packet_len;
  endif;
  return CHAINS;
end;

procedure Append(count : Length);
var
  c : Chain;
begin
  for p : Chain do
    if p < count & p < CHAINS then
      c := (append_chain + p) % CHAINS;
      if empty[c] then
        head[c] := first[p];
        head_valid[c] := true;
        empty[c] := false;
      else
        PushAppendLink(tail[c], first[p]);
      endif;
      tail[c] := last[p];
    endif;
  endfor;
  append_chain := (append_chain + count) % CHAINS;
end;

procedure Expect(c : Cell);
begin
  expect[expect_fill] := c;
  expect_fill := expect_fill + 1;
  owner[c] := QUEUED;
end;

-- A packet is handed over only once its builder links have been sent,
-- because the lookup at issue does not cover them.
rule "append a packet"
  packet_done
  & (!LINKS_BEFORE_APPEND | !builder_link.valid)
  & append_fill + ChainsUsed() <= APPEND_DEPTH
==>
begin
  for k : Length do
    if k < packet_len then
      if k < CHAINS then
        Expect(first[k]);
      else
        -- up to eight cells, cell k of 4 or more is the last on its chain
        Expect(last[k % CHAINS]);
      endif;
    endif;
  endfor;
  Append(packet_len);
  ClearPacket();
end;

-- The first cell goes on as a one-cell packet, and the walker frees the rest.
rule "trim the open packet"
  packet_len > 0
  & !packet_done
  & append_fill < APPEND_DEPTH
  & forall p : Chain do walk_left[p] = 0 endforall
==>
begin
  for p : Chain do
    if p = 0 then
      if packet_len > CHAINS then
        walk_cell[p] := last[p];
        walk_left[p] := (packet_len - 1) / CHAINS;
      endif;
    elsif p < packet_len then
      walk_cell[p] := first[p];
      walk_left[p] := (packet_len - 1 - p) / CHAINS + 1;
    endif;
  endfor;
  for k : Length do
    if k > 0 & k < packet_len then
      if k < CHAINS then
        owner[first[k]] := DROPPED;
      else
        owner[last[k % CHAINS]] := DROPPED;
      endif;
    endif;
  endfor;
  Expect(first[0]);
  last[0] := first[0];
  Append(1);
  ClearPacket();
end;

-- ---------------------------------------------------------------- link writer
-- Builder links go first. The oldest append link waits behind them.
rule "send a builder link"
  builder_link.valid & credit > 0 & cmd_fill < CMD_DEPTH
==>
var
  m : Cmd;
begin
  undefine m;
  m.kind := LINK_WRITE;
  m.cell := builder_link.source;
  m.target := builder_link.target;
  Send(m);
  credit := credit - 1;
  ClearLink(builder_link);
end;

rule "send an append link"
  !builder_link.valid & append_fill > 0 & credit > 0 & cmd_fill < CMD_DEPTH
==>
var
  m : Cmd;
begin
  undefine m;
  m.kind := LINK_WRITE;
  m.cell := append_links[0].source;
  m.target := append_links[0].target;
  Send(m);
  credit := credit - 1;
  PopAppendLink(0);
end;

-- ---------------------------------------------------------------- read engine
rule "issue a port read"
  !empty[read_chain] & head_valid[read_chain] & cmd_fill < CMD_DEPTH
==>
var
  m     : Cmd;
  c     : Cell;
  at    : AppendSlot;
begin
  c := head[read_chain];
  assert expect_fill > 0 & expect[0] = c "cell issued out of order";
  for k : Place do
    if k + 1 < expect_fill then
      expect[k] := expect[k + 1];
    else
      undefine expect[k];
    endif;
  endfor;
  expect_fill := expect_fill - 1;

  undefine m;
  m.kind := READ;
  m.cell := c;
  m.chain := read_chain;
  m.tail := c = tail[read_chain];
  m.found := false;
  for k : AppendSlot do
    if k < append_fill then
      if append_links[k].source = c then
        m.found := true;
        m.pending := append_links[k].target;
        at := k;
      endif;
    endif;
  endfor;
  Send(m);

  -- A link that the lookup found has served its only reader. It leaves the
  -- queue, so that it never lands after a newer link of the reused cell.
  if DROP_FOUND_LINK & m.found then
    PopAppendLink(at);
  endif;

  head_valid[read_chain] := false;
  undefine head[read_chain];
  if m.tail then
    empty[read_chain] := true;
    undefine tail[read_chain];
  endif;
  read_chain := (read_chain + 1) % CHAINS;
end;

-- ---------------------------------------------------------------- release walker
-- A walker read waits for the builder link, because it must not pass a link
-- that waits for credit.
ruleset p : Chain do
  rule "issue a walker read"
    walk_left[p] > 0
    & !walk_busy[p]
    & !builder_link.valid
    & cmd_fill < CMD_DEPTH
  ==>
  var
    m : Cmd;
  begin
    undefine m;
    m.kind := WALK;
    m.cell := walk_cell[p];
    m.chain := p;
    Send(m);
    walk_busy[p] := true;
  end;
end;

-- ---------------------------------------------------------------- bank
rule "bank takes a command"
  cmd_fill > 0 & rsp_fill < RSP_DEPTH
==>
var
  m : Cmd;
  r : Rsp;
begin
  m := cmd[0];
  PopCmd();
  undefine r;
  switch m.kind
  case WRITE:
    assert free[m.cell] "write to an allocated cell";
    free[m.cell] := false;
    data[m.cell] := m.data;
    SendReport(m.cell, true);

  case READ:
    assert !free[m.cell] "port read of a free cell";
    assert owner[m.cell] = QUEUED "port read of a cell not in the queue";
    r.kind := READ_DATA;
    r.cell := m.cell;
    ReadLink(m.cell, r.link);
    r.data := data[m.cell];
    r.chain := m.chain;
    r.tail := m.tail;
    r.found := m.found;
    if m.found then
      r.pending := m.pending;
    endif;
    Reply(r);
    free[m.cell] := true;
    undefine data[m.cell];
    undefine link[m.cell];
    Forget(m.cell);
    owner[m.cell] := FREE;

  case WALK:
    assert !free[m.cell] "walker read of a free cell";
    assert owner[m.cell] = DROPPED "walker read of a cell that is not dropped";
    r.kind := WALK_LINK;
    r.cell := m.cell;
    ReadLink(m.cell, r.link);
    r.chain := m.chain;
    Reply(r);
    free[m.cell] := true;
    undefine data[m.cell];
    undefine link[m.cell];
    Forget(m.cell);
    owner[m.cell] := FREE;

  case LINK_WRITE:
    assert fill < LINK_DEPTH "deferred link queue overflow";
    queue[fill].valid := true;
    queue[fill].source := m.cell;
    queue[fill].target := m.target;
    fill := fill + 1;
  endswitch;
end;

-- any cycle in which no port or walker reads the link SRAM
rule "bank writes a deferred link"
  fill > 0 & rsp_fill < RSP_DEPTH
==>
var
  r : Rsp;
begin
  if !isundefined(queue[0].source) then
    link[queue[0].source] := queue[0].target;
  endif;
  for k : Slot do
    if k < LINK_DEPTH - 1 then
      queue[k] := queue[k + 1];
    else
      ClearLink(queue[k]);
    endif;
  endfor;
  fill := fill - 1;
  undefine r;
  r.kind := LW_DONE;
  Reply(r);
end;

-- ---------------------------------------------------------------- top takes a response
rule "top takes a response"
  rsp_fill > 0
==>
var
  r : Rsp;
  c : Chain;
begin
  r := rsp[0];
  PopRsp();
  switch r.kind
  case REPORT:
    if r.after_write then
      assert unreported[r.cell] "report of a write that was not sent";
      unreported[r.cell] := false;
    endif;
    report[r.cell] := r.free;

  case READ_DATA:
    report[r.cell] := true;
    assert !isundefined(r.data) "port read before the write";
    c := r.chain;
    if !r.tail then
      assert !empty[c] & !head_valid[c] "link returned to a chain that expects none";
      if r.found then
        head[c] := r.pending;
      else
        assert !isundefined(r.link) "head loaded from an unwritten link";
        head[c] := r.link;
      endif;
      head_valid[c] := true;
    endif;

  case WALK_LINK:
    report[r.cell] := true;
    c := r.chain;
    assert walk_busy[c] & walk_left[c] > 0 "walker link that no walk expects";
    walk_busy[c] := false;
    walk_left[c] := walk_left[c] - 1;
    if walk_left[c] > 0 then
      assert !isundefined(r.link) "walker followed an unwritten link";
      walk_cell[c] := r.link;
    else
      undefine walk_cell[c];
    endif;

  case LW_DONE:
    assert credit < LINK_CREDIT "link credit above its start value";
    credit := credit + 1;
  endswitch;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  -- the walker takes cell 4 of a trimmed packet from the builder's last cells
  assert MAX_LEN <= 2 * CHAINS "packets above eight cells need cell 4 kept";

  for k : CmdSlot do
    undefine cmd[k];
  endfor;
  cmd_fill := 0;
  for k : RspSlot do
    undefine rsp[k];
  endfor;
  rsp_fill := 0;

  for c : Cell do
    free[c] := true;
    undefine data[c];
    undefine link[c];
    owner[c] := FREE;
    report[c] := true;
    unreported[c] := false;
  endfor;
  for k : Place do
    undefine expect[k];
  endfor;
  for k : Slot do
    ClearLink(queue[k]);
  endfor;
  fill := 0;

  credit := LINK_CREDIT;

  ClearPacket();
  ClearLink(builder_link);

  for p : Chain do
    undefine head[p];
    head_valid[p] := false;
    undefine tail[p];
    empty[p] := true;
    undefine walk_cell[p];
    walk_left[p] := 0;
    walk_busy[p] := false;
  endfor;
  read_chain := 0;
  append_chain := 0;
  for k : AppendSlot do
    ClearLink(append_links[k]);
  endfor;
  append_fill := 0;
  expect_fill := 0;
end;

-- ---------------------------------------------------------------- properties
function Quiet() : boolean;
begin
  return packet_len = 0
       & cmd_fill = 0
       & rsp_fill = 0
       & (forall p : Chain do empty[p] & walk_left[p] = 0 endforall);
end;

invariant "bitmap matches ownership once the channels are empty"
  cmd_fill = 0 & rsp_fill = 0
  -> forall c : Cell do free[c] = (owner[c] = FREE) endforall;

invariant "no cell lost when the queue is empty"
  Quiet() -> forall c : Cell do owner[c] = FREE endforall;

function CreditInFlight() : 0..CMD_DEPTH + RSP_DEPTH;
var
  count : 0..CMD_DEPTH + RSP_DEPTH;
begin
  count := 0;
  for k : CmdSlot do
    if k < cmd_fill then
      if cmd[k].kind = LINK_WRITE then
        count := count + 1;
      endif;
    endif;
  endfor;
  for k : RspSlot do
    if k < rsp_fill then
      if rsp[k].kind = LW_DONE then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "link credit accounts for every write"
  credit + fill + CreditInFlight() = LINK_CREDIT;

liveness "queue drains"
  Quiet();
