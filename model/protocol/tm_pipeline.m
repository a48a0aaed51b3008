-- ============================================================================
-- tm_pipeline.m : pointer protocol of one port, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  BANKS        : 2;
  CELLS        : 3;
  QUEUES       : 1;
  CHAINS       : 4;
  MAX_LEN      : 5;
  LINK_DEPTH   : 1;
  APPEND_DEPTH : 4;
  BUSY_EDGES   : 3;
  TOTAL        : BANKS * CELLS;

-- ---------------------------------------------------------------- rule switches
-- Each is true as planned. A false value gives the variant that a
-- testbench case reproduces (README, section 5).
  READ_CARRIES_QUEUE  : true;
  QUARTER_BUSY        : true;
  DISCARD_TAIL_LINK   : true;
  SAME_CYCLE_TAIL     : true;
  FORWARD_INPUT       : true;
  LOOKUP_APPEND       : true;

-- ---------------------------------------------------------------- types
type
  Bank       : scalarset(BANKS);
  Index      : scalarset(CELLS);
  Queue      : scalarset(QUEUES);
  Chain      : 0..CHAINS-1;
  Order      : 0..TOTAL-1;
  Count      : 0..TOTAL;
  Length     : 0..MAX_LEN;
  Credit     : 0..LINK_DEPTH;
  Slot       : 0..LINK_DEPTH-1;
  AppendSlot : 0..APPEND_DEPTH-1;
  AppendFill : 0..APPEND_DEPTH;
  Recent     : 0..BUSY_EDGES-1;
  Offer      : enum { IDLE, CELL, LAST_CELL };

  Cell : record
    bank  : Bank;
    index : Index;
  end;

  Link : record
    valid  : boolean;
    source : Cell;
    target : Cell;
  end;

  -- data word: the cell's queue and its place among the cells of that
  -- queue that have not left yet
  Data : record
    queue : Queue;
    order : Order;
  end;

  Write : record
    valid : boolean;
    cell  : Cell;
    data  : Data;
  end;

  -- found and pending: unsent append link of the cell, looked up at issue
  Read : record
    valid   : boolean;
    cell    : Cell;
    queue   : Queue;
    chain   : Chain;
    tail    : boolean;
    found   : boolean;
    pending : Cell;
    link    : Cell;
    data    : Data;
  end;

  Allocation : record
    valid : boolean;
    cell  : Cell;
  end;

  -- The clock edge computes every register from a copy of the state taken
  -- before the edge. The state itself is kept as separate variables,
  -- because the size of the verifier grows with the nesting of the state.
  State : record
    -- bank, one quarter per cell
    free         : array [Bank] of array [Index] of boolean;
    data         : array [Bank] of array [Index] of Data;
    link         : array [Bank] of array [Index] of Cell;
    queue        : array [Bank] of array [Slot] of Link;
    fill         : array [Bank] of Credit;
    report       : array [Bank] of array [Index] of boolean;
    lw_done      : array [Bank] of boolean;

    -- allocator and link credit
    top_report   : array [Bank] of array [Index] of boolean;
    recent       : array [Recent] of Allocation;
    credit       : array [Bank] of Credit;

    -- write, link and read pipelines
    alloc        : Write;
    write_in     : Write;
    link_out     : Link;
    link_in      : Link;
    issue        : Read;
    read_in      : Read;
    read_out     : Read;

    -- packet builder
    packet_len   : Length;
    packet_done  : boolean;
    packet_queue : Queue;
    first        : array [Chain] of Cell;
    last         : array [Chain] of Cell;
    builder_link : Link;

    -- queue manager
    head         : array [Queue] of array [Chain] of Cell;
    head_valid   : array [Queue] of array [Chain] of boolean;
    tail         : array [Queue] of array [Chain] of Cell;
    empty        : array [Queue] of array [Chain] of boolean;
    read_chain   : array [Queue] of Chain;
    append_chain : array [Queue] of Chain;
    append_links : array [AppendSlot] of Link;
    append_fill  : AppendFill;

    -- checks
    held         : array [Bank] of array [Index] of boolean;
    outstanding  : array [Queue] of Count;
  end;

var
  -- bank, one quarter per cell
  free         : array [Bank] of array [Index] of boolean;
  data         : array [Bank] of array [Index] of Data;
  link         : array [Bank] of array [Index] of Cell;
  queue        : array [Bank] of array [Slot] of Link;
  fill         : array [Bank] of Credit;
  report       : array [Bank] of array [Index] of boolean;
  lw_done      : array [Bank] of boolean;

  -- allocator and link credit
  top_report   : array [Bank] of array [Index] of boolean;
  recent       : array [Recent] of Allocation;
  credit       : array [Bank] of Credit;

  -- write, link and read pipelines
  alloc        : Write;
  write_in     : Write;
  link_out     : Link;
  link_in      : Link;
  issue        : Read;
  read_in      : Read;
  read_out     : Read;

  -- packet builder
  packet_len   : Length;
  packet_done  : boolean;
  packet_queue : Queue;
  first        : array [Chain] of Cell;
  last         : array [Chain] of Cell;
  builder_link : Link;

  -- queue manager
  head         : array [Queue] of array [Chain] of Cell;
  head_valid   : array [Queue] of array [Chain] of boolean;
  tail         : array [Queue] of array [Chain] of Cell;
  empty        : array [Queue] of array [Chain] of boolean;
  read_chain   : array [Queue] of Chain;
  append_chain : array [Queue] of Chain;
  append_links : array [AppendSlot] of Link;
  append_fill  : AppendFill;

  -- checks
  held         : array [Bank] of array [Index] of boolean;
  outstanding  : array [Queue] of Count;

-- ---------------------------------------------------------------- state copy
procedure Snapshot(var o : State);
begin
  o.free := free;
  o.data := data;
  o.link := link;
  o.queue := queue;
  o.fill := fill;
  o.report := report;
  o.lw_done := lw_done;
  o.top_report := top_report;
  o.recent := recent;
  o.credit := credit;
  o.alloc := alloc;
  o.write_in := write_in;
  o.link_out := link_out;
  o.link_in := link_in;
  o.issue := issue;
  o.read_in := read_in;
  o.read_out := read_out;
  o.packet_len := packet_len;
  o.packet_done := packet_done;
  if isundefined(packet_queue) then
    undefine o.packet_queue;
  else
    o.packet_queue := packet_queue;
  endif;
  o.first := first;
  o.last := last;
  o.builder_link := builder_link;
  o.head := head;
  o.head_valid := head_valid;
  o.tail := tail;
  o.empty := empty;
  o.read_chain := read_chain;
  o.append_chain := append_chain;
  o.append_links := append_links;
  o.append_fill := append_fill;
  o.held := held;
  o.outstanding := outstanding;
end;

procedure Commit(var n : State);
begin
  free := n.free;
  data := n.data;
  link := n.link;
  queue := n.queue;
  fill := n.fill;
  report := n.report;
  lw_done := n.lw_done;
  top_report := n.top_report;
  recent := n.recent;
  credit := n.credit;
  alloc := n.alloc;
  write_in := n.write_in;
  link_out := n.link_out;
  link_in := n.link_in;
  issue := n.issue;
  read_in := n.read_in;
  read_out := n.read_out;
  packet_len := n.packet_len;
  packet_done := n.packet_done;
  if isundefined(n.packet_queue) then
    undefine packet_queue;
  else
    packet_queue := n.packet_queue;
  endif;
  first := n.first;
  last := n.last;
  builder_link := n.builder_link;
  head := n.head;
  head_valid := n.head_valid;
  tail := n.tail;
  empty := n.empty;
  read_chain := n.read_chain;
  append_chain := n.append_chain;
  append_links := n.append_links;
  append_fill := n.append_fill;
  held := n.held;
  outstanding := n.outstanding;
end;

-- ---------------------------------------------------------------- common procedures
procedure ClearCell(var c : Cell);
begin
  undefine c.bank;
  undefine c.index;
end;

procedure ClearLink(var l : Link);
begin
  l.valid := false;
  ClearCell(l.source);
  ClearCell(l.target);
end;

procedure ClearWrite(var w : Write);
begin
  w.valid := false;
  ClearCell(w.cell);
  undefine w.data;
end;

procedure ClearRead(var r : Read);
begin
  r.valid := false;
  ClearCell(r.cell);
  undefine r.queue;
  undefine r.chain;
  undefine r.tail;
  undefine r.found;
  ClearCell(r.pending);
  ClearCell(r.link);
  undefine r.data;
end;

function Same(a : Cell; b : Cell) : boolean;
begin
  return a.bank = b.bank & a.index = b.index;
end;

-- ---------------------------------------------------------------- decisions of the cycle
function Candidate(q : Queue) : boolean;
begin
  return !empty[q][read_chain[q]] & head_valid[q][read_chain[q]];
end;

function AppendLinksNeeded() : AppendFill;
begin
  if packet_len < CHAINS then
    return packet_len;
  endif;
  return CHAINS;
end;

-- A packet is handed over only once its builder links have been sent,
-- because the lookup at issue does not cover them.
function Appending() : boolean;
begin
  return packet_done
       & !builder_link.valid
       & append_fill + AppendLinksNeeded() <= APPEND_DEPTH;
end;

function NextCellNumber() : Length;
begin
  if Appending() then
    return 0;
  endif;
  return packet_len;
end;

function CanAccept(offer : Offer) : boolean;
begin
  if builder_link.valid then
    return false;
  endif;
  if packet_done & !Appending() then
    return false;
  endif;
  return offer = LAST_CELL | NextCellNumber() + 1 < MAX_LEN;
end;

function QuarterBusy(b : Bank; i : Index) : boolean;
begin
  if !QUARTER_BUSY then
    return false;
  endif;
  return exists k : Recent do
    recent[k].valid & recent[k].cell.bank = b & recent[k].cell.index = i
  endexists;
end;

-- any reported free cell of a bank that the port does not read
function CanAllocate(b : Bank; i : Index; serve : Queue) : boolean;
begin
  if Candidate(serve) then
    if head[serve][read_chain[serve]].bank = b then
      return false;
    endif;
  endif;
  return top_report[b][i] & !QuarterBusy(b, i);
end;

-- youngest entry for the cell among the arriving write and the queue, else the SRAM
procedure ReadLink(var r : Read; var o : State);
var
  hit : boolean;
begin
  hit := false;
  if FORWARD_INPUT & o.link_in.valid then
    if Same(o.link_in.source, r.cell) then
      r.link := o.link_in.target;
      hit := true;
    endif;
  endif;
  for k := LINK_DEPTH - 1 to 0 by -1 do
    if !hit & k < o.fill[r.cell.bank] then
      if Same(o.queue[r.cell.bank][k].source, r.cell) then
        r.link := o.queue[r.cell.bank][k].target;
        hit := true;
      endif;
    endif;
  endfor;
  if !hit then
    if isundefined(o.link[r.cell.bank][r.cell.index].bank) then
      ClearCell(r.link);
    else
      r.link := o.link[r.cell.bank][r.cell.index];
    endif;
  endif;
end;

-- every place held anywhere in the queue moves up by one as a cell leaves
procedure AdvanceData(var d : Data; q : Queue);
begin
  if !isundefined(d.queue) then
    if d.queue = q then
      assert d.order > 0 "cell left twice";
      d.order := d.order - 1;
    endif;
  endif;
end;

procedure Advance(var n : State; q : Queue);
begin
  for b : Bank do
    for i : Index do
      AdvanceData(n.data[b][i], q);
    endfor;
  endfor;
  AdvanceData(n.alloc.data, q);
  AdvanceData(n.write_in.data, q);
  AdvanceData(n.read_out.data, q);
  n.outstanding[q] := n.outstanding[q] - 1;
end;

-- ---------------------------------------------------------------- clock edge
procedure Edge(offer : Offer; cell : Cell; destination : Queue; serve : Queue; stall : boolean);
var
  s          : State;
  n          : State;
  r          : Chain;
  issuing    : boolean;
  tail_issue : boolean;
  appending  : boolean;
  send       : Link;
  sending    : boolean;
  builder    : boolean;
  port_read  : boolean;
  writing    : boolean;
  entry      : Link;
  c          : Chain;
  q          : Queue;
  value      : Cell;
  chain_free : boolean;
  k          : Length;
  found_at   : AppendSlot;
  balance    : Credit;
begin
  Snapshot(s);
  n := s;

  -- candidate and issue
  r := s.read_chain[serve];
  issuing := Candidate(serve) & !stall;
  tail_issue := false;
  if issuing then
    tail_issue := Same(s.head[serve][r], s.tail[serve][r]);
  endif;
  appending := Appending();

  -- link writer, builder links first
  ClearLink(send);
  builder := false;
  if s.builder_link.valid then
    send := s.builder_link;
    builder := true;
  elsif s.append_fill > 0 then
    send := s.append_links[0];
  endif;
  sending := false;
  if send.valid then
    sending := s.credit[send.source.bank] > 0;
  endif;

  -- banks
  ClearRead(n.read_out);
  for bb : Bank do
    port_read := false;
    if s.read_in.valid then
      port_read := s.read_in.cell.bank = bb;
    endif;
    writing := false;
    if s.write_in.valid then
      writing := s.write_in.cell.bank = bb;
    endif;
    assert !(port_read & writing) "write and port read in one bank cycle";

    if port_read then
      alias ri : s.read_in.cell.index do
        assert !s.free[bb][ri] "port read of a free cell";
        assert !isundefined(s.data[bb][ri].queue) "port read before the write";
        n.read_out := s.read_in;
        ReadLink(n.read_out, s);
        n.read_out.data := s.data[bb][ri];
        n.free[bb][ri] := true;
        undefine n.data[bb][ri];
        ClearCell(n.link[bb][ri]);
        n.held[bb][ri] := false;
      endalias;
      n.lw_done[bb] := false;
    elsif s.fill[bb] > 0 then
      entry := s.queue[bb][0];
      for k2 : Slot do
        if k2 < LINK_DEPTH - 1 then
          n.queue[bb][k2] := s.queue[bb][k2 + 1];
        else
          ClearLink(n.queue[bb][k2]);
        endif;
      endfor;
      n.fill[bb] := s.fill[bb] - 1;
      -- an entry for a free cell is dropped, because nothing reads it
      if s.held[bb][entry.source.index] then
        n.link[bb][entry.source.index] := entry.target;
      else
        ClearCell(n.link[bb][entry.source.index]);
      endif;
      n.lw_done[bb] := true;
    else
      n.lw_done[bb] := false;
    endif;

    if writing then
      alias wi : s.write_in.cell.index do
        assert s.free[bb][wi] "write to an allocated cell";
        n.free[bb][wi] := false;
        n.data[bb][wi] := s.write_in.data;
      endalias;
    endif;

    if s.link_in.valid then
      if s.link_in.source.bank = bb then
        assert n.fill[bb] < LINK_DEPTH "deferred link queue overflow";
        n.queue[bb][n.fill[bb]] := s.link_in;
        n.fill[bb] := n.fill[bb] + 1;
      endif;
    endif;

    n.report[bb] := n.free[bb];
  endfor;

  -- top registers
  for bb : Bank do
    n.top_report[bb] := s.report[bb];
    balance := s.credit[bb];
    if s.lw_done[bb] then
      assert balance < LINK_DEPTH "link credit above the queue depth";
      balance := balance + 1;
    endif;
    if sending then
      if send.source.bank = bb then
        balance := balance - 1;
      endif;
    endif;
    n.credit[bb] := balance;
  endfor;
  n.link_in := s.link_out;
  ClearLink(n.link_out);
  if sending then
    n.link_out := send;
  endif;
  n.write_in := s.alloc;
  ClearWrite(n.alloc);
  n.read_in := s.issue;
  ClearRead(n.issue);

  -- link return and egress check
  if s.read_out.valid then
    assert s.read_out.data.queue = s.read_out.queue & s.read_out.data.order = 0
      "cell out of order or with wrong data";
    c := s.read_out.chain;
    q := s.read_out.queue;
    if !READ_CARRIES_QUEUE then
      q := serve;
    endif;
    if !(s.read_out.tail & DISCARD_TAIL_LINK) then
      if !s.read_out.tail then
        assert !s.head_valid[q][c] & !s.empty[q][c] "link returned to a chain that expects none";
      endif;
      if s.read_out.found then
        value := s.read_out.pending;
      else
        assert !isundefined(s.read_out.link.bank) "head loaded from an unwritten link";
        value := s.read_out.link;
      endif;
      n.head[q][c] := value;
      n.head_valid[q][c] := true;
    endif;
  endif;

  -- issue
  if issuing then
    n.issue.valid := true;
    n.issue.cell := s.head[serve][r];
    n.issue.queue := serve;
    n.issue.chain := r;
    n.issue.tail := tail_issue;
    n.issue.found := false;
    -- the entry that leaves for the bank at this edge is forwarded there
    if LOOKUP_APPEND then
      for k3 := 0 to APPEND_DEPTH - 1 do
        if k3 < s.append_fill & !(k3 = 0 & sending & !builder) then
          if Same(s.append_links[k3].source, s.head[serve][r]) then
            n.issue.found := true;
            n.issue.pending := s.append_links[k3].target;
            found_at := k3;
          endif;
        endif;
      endfor;
    endif;
    n.head_valid[serve][r] := false;
    ClearCell(n.head[serve][r]);
    if tail_issue then
      n.empty[serve][r] := true;
      ClearCell(n.tail[serve][r]);
    endif;
    n.read_chain[serve] := (r + 1) % CHAINS;
  endif;

  -- link writer queues
  if sending then
    if builder then
      ClearLink(n.builder_link);
    else
      for k4 : AppendSlot do
        if k4 < APPEND_DEPTH - 1 then
          n.append_links[k4] := n.append_links[k4 + 1];
        else
          ClearLink(n.append_links[k4]);
        endif;
      endfor;
      n.append_fill := n.append_fill - 1;
    endif;
  endif;

  -- A link that the lookup found has served its only reader. It leaves the
  -- queue, so that it never lands after a newer link of the reused cell.
  if issuing then
    if n.issue.found then
      if sending & !builder then
        found_at := found_at - 1;
      endif;
      for k5 : AppendSlot do
        if k5 >= found_at then
          if k5 < APPEND_DEPTH - 1 then
            n.append_links[k5] := n.append_links[k5 + 1];
          else
            ClearLink(n.append_links[k5]);
          endif;
        endif;
      endfor;
      n.append_fill := n.append_fill - 1;
    endif;
  endif;

  -- append
  if appending then
    q := s.packet_queue;
    for p : Chain do
      if p < s.packet_len then
        c := (s.append_chain[q] + p) % CHAINS;
        chain_free := s.empty[q][c];
        if SAME_CYCLE_TAIL & tail_issue & serve = q & r = c then
          chain_free := true;
        endif;
        if chain_free then
          assert !n.head_valid[q][c] "append overwrites a valid head";
          n.head[q][c] := s.first[p];
          n.head_valid[q][c] := true;
          n.empty[q][c] := false;
        else
          assert n.append_fill < APPEND_DEPTH "append link queue overflow";
          n.append_links[n.append_fill].valid := true;
          n.append_links[n.append_fill].source := s.tail[q][c];
          n.append_links[n.append_fill].target := s.first[p];
          n.append_fill := n.append_fill + 1;
        endif;
        n.tail[q][c] := s.last[p];
      endif;
    endfor;
    n.append_chain[q] := (s.append_chain[q] + s.packet_len) % CHAINS;
    n.packet_len := 0;
    n.packet_done := false;
    undefine n.packet_queue;
    for p : Chain do
      ClearCell(n.first[p]);
      ClearCell(n.last[p]);
    endfor;
  endif;

  -- allocation and packet builder
  for k6 := BUSY_EDGES - 1 to 1 by -1 do
    n.recent[k6] := s.recent[k6 - 1];
  endfor;
  n.recent[0].valid := false;
  ClearCell(n.recent[0].cell);
  if offer != IDLE then
    k := NextCellNumber();
    if k = 0 then
      n.packet_queue := destination;
    endif;
    q := n.packet_queue;

    assert !s.held[cell.bank][cell.index] "cell allocated while it is held";
    n.held[cell.bank][cell.index] := true;
    n.alloc.valid := true;
    n.alloc.cell := cell;
    n.alloc.data.queue := q;
    n.alloc.data.order := s.outstanding[q];
    n.outstanding[q] := s.outstanding[q] + 1;
    n.recent[0].valid := true;
    n.recent[0].cell := cell;

    if k < CHAINS then
      n.first[k] := cell;
    else
      n.builder_link.valid := true;
      n.builder_link.source := s.last[k % CHAINS];
      n.builder_link.target := cell;
    endif;
    n.last[k % CHAINS] := cell;
    n.packet_len := k + 1;
    n.packet_done := offer = LAST_CELL;
  endif;

  if s.read_out.valid then
    Advance(n, s.read_out.queue);
  endif;

  Commit(n);
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
var
  n : State;
begin
  for b : Bank do
    for i : Index do
      n.free[b][i] := true;
      undefine n.data[b][i];
      ClearCell(n.link[b][i]);
      n.report[b][i] := true;
      n.top_report[b][i] := true;
      n.held[b][i] := false;
    endfor;
    for k : Slot do
      ClearLink(n.queue[b][k]);
    endfor;
    n.fill[b] := 0;
    n.lw_done[b] := false;
    n.credit[b] := LINK_DEPTH;
  endfor;
  for k : Recent do
    n.recent[k].valid := false;
    ClearCell(n.recent[k].cell);
  endfor;
  ClearWrite(n.alloc);
  ClearWrite(n.write_in);
  ClearLink(n.link_out);
  ClearLink(n.link_in);
  ClearRead(n.issue);
  ClearRead(n.read_in);
  ClearRead(n.read_out);
  n.packet_len := 0;
  n.packet_done := false;
  undefine n.packet_queue;
  ClearLink(n.builder_link);
  for c : Chain do
    ClearCell(n.first[c]);
    ClearCell(n.last[c]);
  endfor;
  for q : Queue do
    for c : Chain do
      ClearCell(n.head[q][c]);
      n.head_valid[q][c] := false;
      ClearCell(n.tail[q][c]);
      n.empty[q][c] := true;
    endfor;
    n.read_chain[q] := 0;
    n.append_chain[q] := 0;
    n.outstanding[q] := 0;
  endfor;
  for k : AppendSlot do
    ClearLink(n.append_links[k]);
  endfor;
  n.append_fill := 0;
  Commit(n);
end;

-- ---------------------------------------------------------------- cycle
-- The stream offers a cell or not, and a first cell picks its packet's
-- queue. The allocator takes any cell that it may use. The port serves
-- either queue, and the egress credit may hold it for the cycle.
ruleset serve : Queue; stall : boolean do
  rule "edge without a cell" true
  ==>
  var
    none  : Cell;
  begin
    ClearCell(none);
    Edge(IDLE, none, serve, serve, stall);
  end;
end;

ruleset offer : Offer; b : Bank; i : Index; destination : Queue; serve : Queue; stall : boolean do
  rule "edge with a cell"
    offer != IDLE
    & CanAccept(offer)
    & CanAllocate(b, i, serve)
    & (NextCellNumber() = 0 | destination = packet_queue)
  ==>
  var
    cell : Cell;
  begin
    cell.bank := b;
    cell.index := i;
    Edge(offer, cell, destination, serve, stall);
  end;
end;

-- ---------------------------------------------------------------- properties
function Quiet() : boolean;
begin
  return packet_len = 0
       & !packet_done
       & !alloc.valid
       & !write_in.valid
       & !issue.valid
       & !read_in.valid
       & !read_out.valid
       & forall q : Queue do forall c : Chain do empty[q][c] endforall endforall;
end;

function HeldCount() : Count;
var
  count : Count;
begin
  count := 0;
  for b : Bank do
    for i : Index do
      if held[b][i] then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function Pending(w : Write; b : Bank; i : Index) : boolean;
begin
  if w.valid then
    return w.cell.bank = b & w.cell.index = i;
  endif;
  return false;
end;

function LinkTo(l : Link; b : Bank) : boolean;
begin
  if l.valid then
    return l.source.bank = b;
  endif;
  return false;
end;

invariant "bitmap matches ownership"
  forall b : Bank do
    forall i : Index do
      free[b][i]
      = (!held[b][i] | Pending(alloc, b, i) | Pending(write_in, b, i))
    endforall
  endforall;

function OutstandingCount() : 0..QUEUES * TOTAL;
var
  count : 0..QUEUES * TOTAL;
begin
  count := 0;
  for q : Queue do
    count := count + outstanding[q];
  endfor;
  return count;
end;

invariant "cells held match cells outstanding"
  OutstandingCount() = (read_out.valid ? 1 : 0) + HeldCount();

invariant "no cell lost when the queues are empty"
  Quiet() -> OutstandingCount() = 0;

invariant "link credit accounts for every write"
  forall b : Bank do
    credit[b] + fill[b]
    + (lw_done[b] ? 1 : 0)
    + (LinkTo(link_out, b) ? 1 : 0)
    + (LinkTo(link_in, b) ? 1 : 0)
    = LINK_DEPTH
  endforall;

liveness "queues drain"
  Quiet();
