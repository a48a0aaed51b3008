==========================================
Asyut-TM slice: microarchitecture
==========================================

.. Internal units, their signals and their cycle timing. The port-level
   behaviour is in "Asyut-TM slice: ports and registers", which wins where
   the two differ.

1. Structure
============

The slice has one top level, ``tm_slice``, and ``NUM_BANKS`` copies of the bank
partition ``tm_bank`` (instances ``u_bank_0`` to ``u_bank_7``). The control path
at the top moves 11-bit cell pointers ``{bank[2:0], index[7:0]}``. Data moves
from the ingress registers to the banks on two stream buses, each launched from
two relaunch copies: one for banks 0 to 5 along the band and one for banks 6
and 7 under the notch. From the banks it moves on their read buses to a merge
register for each side and port, and from there to the egress registers.

Shared sizes, header bit positions and the link code are in ``rtl/tm_pkg.sv``.
Every register without a reset is a data register. Control registers have a
synchronous active-low reset. Every module is clocked on the rising edge.

Cycle numbers below count rising edges of ``clk``. "Registered at edge E"
means the register's new value is visible in the cycle that starts at E.

2. Bank partition
=================

2.1 Ports
---------

``tm_bank`` has no parameters. Table 1 lists its ports. Signals marked
"per bank" are driven separately to each bank by the top. The others are
broadcast to every bank, except that banks 0 to 5 take ``s<s>_data`` and
``s<s>_hdr`` from the west relaunch copy and banks 6 and 7 from the east
copy.

================ ===== ====== ======== ==================================================
Port             Dir   Width  Scope    Function
================ ===== ====== ======== ==================================================
clk              in    1               Core clock
rst_n            in    1               Core reset from the top's reset register
scan_en          in    1               Scan shift enable, opens the bank's clock gate
scan_in          in    4               Scan inputs (stitched after synthesis)
scan_out         out   4               Scan outputs (tied low in the RTL)
s0_data          in    512             Stream 0 cell data
s0_hdr           in    24              Stream 0 cell header
s0_inject        in    4               Stream 0 error injection: [1:0] 01 one bit, 10 two
                                       bits, [3:2] lane
s1_data          in    512             Stream 1 cell data
s1_hdr           in    24
s1_inject        in    4
wr0_index        in    8               Index written by stream 0
wr1_index        in    8               Index written by stream 1
wr_en            in    1      per bank Write the cell of stream ``wr_stream``
wr_stream        in    1      per bank
rd0_index        in    8               Index read by port 0
rd1_index        in    8               Index read by port 1
rd_en            in    1      per bank Port read of index ``rd<rd_port>_index``
rd_port          in    1      per bank
wk0_index        in    8               Index read by walker 0
wk1_index        in    8               Index read by walker 1
wk_en            in    1      per bank Walker read of index ``wk<wk_sel>_index``
wk_sel           in    1      per bank
lw0_index        in    8               Link write 0 index
lw0_data         in    28              Link write 0 entry, already encoded
lw1_index        in    8
lw1_data         in    28
lw_en            in    2      per bank Link write 0 and 1 to this bank
rd_valid         out   1               Port read result valid, registered
rd_port_out      out   1               Port of the result
rd_data          out   512             Corrected cell data
rd_hdr           out   24              Corrected header
rd_err           out   1               Uncorrectable error in some lane
rd_fixed         out   1               Corrected error in some lane
lk_data          out   28              Raw link entry of this cycle's link read, not registered
free_valid       out   4               Quarter q has a free cell, registered
free_index       out   24              [6q+5:6q] lowest free index within quarter q
lw_done          out   1               One deferred link write reached the SRAM, registered
================ ===== ====== ======== ==================================================

The top guarantees that in one cycle a bank gets at most one of ``wr_en`` and
``rd_en``, never ``wk_en`` together with ``rd_en``, and that the bank's deferred
link queue never overflows (2.4).

2.2 Timing
----------

The top drives every bank input from a register at edge 0, over at least
50 ps of clock-to-output and wire at FF, which the bank's constraints take as
the minimum input delay (*specification*, section 13.2).

* Edge 1: the bank's input registers take the command, index, data and
  injection. Every input is registered before use.
* Edge 2: the SRAMs take address and data from the input registers. The
  bitmap and the free-index report take the effect of the commands registered
  at edge 1 (a write allocates its index, a port read or a walker read frees
  its index). ``lw_done`` is high in the cycle after edge 2 if a deferred link
  write used the link SRAM at edge 2.
* Between edges 2 and 3 the link SRAM's output, or a forwarded entry, drives
  ``lk_data`` without a register. The top takes it at edge 3.
* Edge 3: the data result is corrected and registered on ``rd_valid``,
  ``rd_port_out``, ``rd_data``, ``rd_hdr``, ``rd_err`` and ``rd_fixed``.
  ``rd_valid`` is low in every cycle without a result.

2.3 Data path
-------------

Each cell is stored as four 128-bit lanes in four ``fakeram_256x128`` macros
and a 64-bit check word in one ``fakeram_256x64``: the 24-bit header in bits
23:0 and the nine check bits of lane k in bits 24+9k+8 : 24+9k. Lane 0's code
covers its 128 data bits and the header (SEC-DED 161,152). Lanes 1 to 3 use
SEC-DED 137,128. Bits 63:60 are zero. Injection flips data bit 0 (one bit)
or data bits 0 and 1 (two bits) of the lane that ``s<s>_inject[3:2]`` names,
after encoding.

2.4 Link path
-------------

One ``fakeram_256x64`` holds the link entries, 28 bits wide in bits 27:0.
In each cycle the link SRAM serves one of, in this order: a port read (at the
port read's index), a walker read, or the oldest deferred link write.

Link writes arriving on ``lw_en`` enter an 8-entry queue in arrival order
(``lw0`` before ``lw1`` in one cycle) and leave it in order. A link read
returns the youngest entry for its index among those in the queue and those
arriving in the input registers in the same cycle as the read, else the
SRAM's word. The top keeps a credit of 8 per bank, spends one for each link
write sent, and regains one for each ``lw_done``.

2.5 Free-cell bitmap
--------------------

256 bits, one per index, all free after reset. The bank reports, for each
64-bit quarter, whether it has a free index and the lowest one, from the bitmap
after the commands registered at edge 1 (2.2). A write to a free index, or a
read of a free index, is a fault that the testbench assertions catch.

2.6 Clock gate and reset
------------------------

The bank's registers and SRAMs sit behind one ``tm_clock_gate``. Its enable is
high while any per-bank input is high, while the deferred queue holds an entry,
while a result is in the bank's pipeline, or while the bank's registered reset
is active, so that a reset always clears the bitmap. ``scan_en`` opens it. The
reset register itself is on the ungated clock.

3. Top units
============

3.1 Write side
--------------

Each stream has its own ingress, packet builder and release walker.
Admission and the allocator serve both streams. At full rate a cell passes
the registers below, one edge apart.

====== ============================================================ ===========
Edge   Register                                                     Place
====== ============================================================ ===========
n      Input register, taking the cell accepted before edge n       West pins
n+1    Skid buffer slot                                             Band
n+2    Admission tag, written into the same slot                    Band
n+3    Relaunch registers, west and east copies (``s<s>_data``,     Band, strip
       ``s<s>_hdr``), ``s<s>_inject``, ``wr_en``, ``wr_stream``,
       ``wr<s>_index``
n+4    Packet builder: open packet, link queue, append queue        Band
====== ============================================================ ===========

Ingress:

* The skid buffer has four slots. The ready register is set for the next
  cycle when the input register and the slots will hold at most three cells
  after the edge, so a cell accepted in that cycle always finds a slot.
  ``inN_ready`` is this register ANDed with ``core_rst_n``. It is therefore low
  in every cycle of a core reset, the first included, and can be high from the
  second cycle after it.
* Both relaunch copies take the oldest decided slot at every edge, the west
  copy for banks 0 to 5 and the east copy for banks 6 and 7. ``wr_en`` says
  whether a bank takes the cell.

Admission:

* The header under check comes from a register, not from the slot select.
  At each edge it is loaded from the slot that will be under check in the
  next cycle, or from the input register when that slot is written at the
  same edge.
* One decision per stream and cycle, for the oldest undecided slot, by the
  rules of interface 4.2, with alpha as a shift of the free count. The count
  of queue q holds cells from admission to port issue (``rd_issue_*``,
  registered before use, so one cycle late). The stored cells of a trimmed
  packet leave it together, one cycle after the walker takes the packet.
* The free count (``free_cells``) is decremented at admission, not at the
  write, and incremented by port issues and walker reads. Every admitted cell
  thus has a free cell in some bank, and open packets cannot take the whole
  store between them.
* When both streams have a cell under check, the stream checked second
  counts the other's cell as one more cell in its queue (same queue), one
  more in the trimmed-header queue (same port), and one cell less free, so
  two cells never pass on one count. The stream checked first alternates in
  each such cycle, so that at a bound neither stream always loses.
* The decision is written into the slot as a tag: store, store as a trimmed
  header (a first cell that failed its data queue and passed the
  trimmed-header queue), drop, or fail (a later cell failed). A fail carries
  the number of cells stored and whether the first cell stays as a trimmed
  header or the whole packet is dropped. A trimmed-header queue that
  ``queue_disabled`` marks fails its check.

Allocator:

* ``bank_free_valid`` and ``bank_free_index`` are registered first. A bank's
  quarter is open if it reports a free index and is not resting. A quarter
  written at edge A is closed for the allocation of edge A+1 by the
  allocator's copy of the write enable, and for those of A+2 and A+3 by a
  rest counter loaded from it. The registered report shows the quarter's new
  lowest index from edge A+3 (2.2, 2.5), in time for the allocation of A+4. A
  bank with no open quarter is masked.
* The allocator keeps its own copies of the write commands (``written``,
  ``written_stream``, ``written_index``), loaded at the same edges as
  ``wr_en``, ``wr_stream`` and ``wr<s>_index``. The rest counters, the
  per-bank counts and the cell pointers that it hands on read the copies, so
  the registers on its ports drive only the banks' pins.
* The banks are ordered by free cells, most first, from per-bank counts kept
  at the top (-1 per write, +1 per port issue and per walker read). The order
  follows the counts two cycles late. The first six open banks in that order
  are found from registers alone. The port candidates (``rd_cand_*``) and the
  two walker requests close at most four banks, so the late logic only
  compares these six with them and takes the first two that remain. The
  stream that gets the first bank alternates every cycle.
* A bank that a walker requests gets no write in that cycle, whether or not
  the walker is granted. Walker reads are granted on banks that no
  ``rd_cand_bank`` names, and walker 1 yields a bank that walker 0 requests.
* A pending ``inject_data`` goes out with the next stored cell on its stream's
  ``s<s>_inject`` (stream 0's if both streams store), ``inject_data_used``
  pulses once, and the field is not used again in the cycle of the pulse.

Packet builder:

* It takes the cell that left the skid buffer at the previous edge, with the
  pointer from the command registers of that edge. Cell k of the packet lies
  on packet chain ``k mod 4``. It keeps the first four cells, cell 4, and the
  last cell of each chain.
* For k of 4 or more it queues the link ``cell k-4 -> cell k`` (sop 0, eop from
  the header, trim 0, len 0). At ``eop`` it queues the append with the queue,
  length, first four cells and last cell per chain. The link queue has seven
  entries and the append queue three. Entry 0 of each drives ``bl_*`` and
  ``app_*`` from registers. The link queue also carries the walker's joining
  links, up to four in the cycle after a failed cell is taken.
* A decided cell leaves the skid buffer only while both queues have room,
  counting the entries of the cell taken at the previous edge and not the
  entry that leaves at this edge, and, for a failed cell, while the link queue
  has room for four joining links.
  Otherwise the stream stalls for the few cycles that the link writer takes
  to drain it, never for the walker's work.
* An append waits until every builder link queued before it has been
  accepted. The link writer takes an accepted link onto
  ``lw<s>`` at the same edge (3.5), so the link reaches the bank no later than
  a read registered at that edge, and the bank forwards it (2.4).
* A trimmed packet is appended as its first cell alone, to queue 16 or 17 by
  header bit 3, with ``app_trim`` high and ``app_len`` 1.
* A data append is presented on ``app_valid`` only while the append order
  flag ``app_clear`` of its stream is set, or on stream 1 while ``app_pair``
  is set and stream 0 presents a data append to the same queue. Trimmed
  headers do not wait for either flag.

Append order:

* Appends to one data queue must follow the completion order of their packets
  (interface 4.3). A stream can fall behind the other anywhere between its
  skid buffer and the append handshake: at the allocator, at the builder's
  room check, at ``app_ready``, and while an append
  waits for its builder links. A packet of five or more cells waits at least
  one cycle more than a shorter one, so the shorter packet of the other
  stream, completed a cycle later, would otherwise be appended first.
* Every cell is decided exactly one cycle after it enters its skid slot, on
  both streams, so the decisions of eop cells are in completion order, stream
  0 first within a cycle.
* Each stream lists its data appends (stored eop cells that are not trimmed
  headers) in an order list of eight entries, from the registered decision
  until the append is accepted. At most seven are outstanding: four in the
  skid buffer and three in the builder. An entry holds the data queue and the
  count of the other stream's listed entries that are older. A new entry
  takes the number of the other stream's entries that stay listed after the
  edge, one more on stream 1 when stream 0 lists an entry in the same cycle.
  Each count falls by one when the other stream's oldest entry leaves.
* Accepts arrive late, so a list drops its accepted entry one cycle after the
  accept, and the other stream's counts fall at the same edge. Eight entries
  cover the seven outstanding and one accepted entry still listed.
* An entry of the other stream is older than stream s's oldest live entry
  when its count is at most the number of stream s's entries that are
  accepted and still listed. The registered flag ``app_clear[s]`` is set when
  no older live entry has the queue of stream s's oldest live entry. It is
  formed for the next cycle, and the accepts of the cycle only choose between
  prepared versions.
* The registered flag ``app_pair`` is set when the only older live entry
  with the queue of stream 1's oldest live entry is stream 0's first live
  entry of the next cycle. Stream 1's append can then go together with that
  entry, which is the data append that stream 0 presents next, and the queue
  manager takes stream 0's append of the cycle first (3.2).
* Two data appends to one queue are therefore presented in one cycle only
  when stream 0's is the older. A data append waits only for older appends to
  its own queue and for the appends ahead of it on its own stream.

Trim and release walker:

* Each walker keeps a release list, threaded through the link store as four
  chains like a queue. Per chain it holds the next cell to read, the last
  cell on the list (its tail) and the count of cells not yet read (12 bits).
  The n-th cell ever released lies on list chain n mod 4, so a run of short
  packets spreads over all four chains.
* A trimmed packet joins the list in the cycle after its failed cell is
  taken. Its packet chain p holds the cells p, p+4, ... below the number
  stored. With the first cell kept, packet chain 0 starts at cell 4 (the
  builder's fifth pointer), so cell 0's link is never read or written by the
  walker. When the whole packet is dropped, chain 0 starts at cell 0.
* On a list chain that still has unread cells, a joining link from the
  chain's tail to the packet's first cell on it goes into the builder's link
  queue, and the count grows. On an empty chain, or one whose tail read has
  been issued, the next pointer is set directly and the link that the tail
  read returns is not followed. This is the queue manager's append rule
  (specification, section 5.2).
* A list chain is not read while builder links queued up to the packet's
  joining links have not been accepted (a three-bit count per chain, loaded
  when a packet joins it). The other chains go on reading. No read is issued
  in the cycle in which a packet joins, so the join uses registers only.
* It issues up to one read per cycle, in round robin over the chains whose
  next pointer is known. The link of a read registered at edge W leaves the
  bank between edges W+2 and W+3. The walker registers it raw at W+3 and
  decodes it with ``tm_pkg::link_decode`` in the next cycle, so each chain
  reads at most every fifth cycle. The link of a chain's last cell is not
  decoded.
* The corrected pointer is used, and counted on ``ev_link_fixed``. An
  uncorrectable link ends its list chain and is counted on ``ev_link_bad``.
  The later cells of that chain, of every packet on it, stay allocated until
  a core reset.
* One cycle after a packet joins, all its stored cells leave the count of
  their data queue, and all but a kept cell 0 count as dropped cells. The free
  count still grows by one per walker read.
* Both walkers share ``ev_link_fixed`` and ``ev_link_bad``. A second event in
  one cycle is held in a count of up to seven and sent in a later cycle.

``ev_drop`` carries up to 15 dropped cells per cycle: each stream's cell
dropped at admission and the cells of each trimmed packet. A trim drops its
stored cells in one cycle, so the excess waits in a count and is sent over
the next cycles. ``DROP_CELLS`` thus reaches its value at most 17 cycles after
a trim of 255 cells.

3.2 Queue manager
-----------------

There are 18 queues: 0 to 15 for data (bit 3 is the port) and 16, 17 for the
trimmed headers of ports 0 and 1. Each queue is threaded as four chains across
packet boundaries: the n-th cell ever appended to a queue lies on chain
``n mod 4``. The queue manager holds the state in the table below. The heads of
each queue and chain, not of each port, are the registers of the chain loop,
so a port can alternate queues on every cell.

============== =============== ==================================================
Register       Per             Contents
============== =============== ==================================================
Head           queue, chain    Link entry of the next cell to read (pointer,
                               sop, eop, trim, len), valid, bad
Tail           queue, chain    Pointer of the last cell appended, chain empty
Read chain     queue           One-hot chain of the next cell to read
Write chain    queue           One-hot chain of the next cell to append
Cell count     queue           Cells held, read as ``queue_depth``
Packet count   queue           Packets whose last cell has not issued
============== =============== ==================================================

Append of a packet with n cells, first cells P0 to P3, to queue q, whose next
append chain is w: for each i below min(n, 4), chain ``c = (w + i) mod 4``
gets P_i with flags sop (i = 0), eop (i = n-1), trim, and len n (on i = 0). A
chain is empty when each of its cells has issued. The chain whose tail issues
in the same cycle counts as empty. If chain c is empty, the head is set to P_i
directly and marked valid. Otherwise the link ``tail(c) -> P_i`` is queued for
the link writer. The tails become the packet's last cells per chain, and w
advances by n mod 4.

The append-link queue slots are taken before the issue of the same cycle is
known. A link whose tail issues in that cycle is therefore written into its
slot dead, and the link writer drops it (3.5).

Both streams can append to one queue in the same cycle, so that two
streams of one-cell packets to one queue, or to one trimmed-header queue, are
taken at two packets per cycle. Stream 0's packet is appended first, as
above. Stream 1's packet then starts at chain ``w + n0``, where n0 is the
length of stream 0's packet. Where stream 0's packet also took a chain, stream
1's cell on it is linked from stream 0's last cell on that chain and never
sets the head. The tails become stream 1's last cells where it took a chain,
and w advances by (n0 + n1) mod 4.

``app_ready[s]`` is high while stream s's append-link queue holds four entries
or fewer, so that it can take the four links of one append, and it is low
during a core reset. ``app_ready[1]`` is also low while stream 0 presents an
append to the same queue that it cannot take, so stream 1's append never
goes ahead of stream 0's.

The counts take an append from registered copies one cycle after it is
accepted, and an issue at its issue edge. A packet appended in cycle t is
therefore seen by the scheduler from cycle t+2 on.

3.3 Read engines, chain loop and arbiter
----------------------------------------

Each port's read engine serves one queue at a time, chosen by its scheduler at
packet boundaries. Its candidate in a cycle is the head of the served queue's
next read chain. The served queue and every queue's read chain are one-hot
registers, so the candidate is one AND-OR over the 36 heads of the port. The
engine issues at most one cell per cycle.

The chain loop:

* Edge 0: the issue register takes the head of queue q, chain c, with the
  record in the table below. The head is marked not valid. If it was the
  chain's tail, the chain becomes empty and the returning link is discarded.
* Edge 1: the bank's input register takes the read. Edge 2: the SRAM.
* Edge 3: the returning ``lk_data`` of the recorded bank, or the looked-up
  entry, is written into the head register of q, c. A raw entry is also loaded
  into the port's check register. Only the one-hot select of the recorded bank,
  with the looked-up entry as a ninth input, lies between the bank pins and the
  head register.
* Between edges 3 and 4 the check register is decoded with
  ``tm_pkg::link_decode``, while the raw head can already be the candidate.
* Edge 4: a correctable error writes the corrected head back. An uncorrectable
  error marks the head bad and disables the queue (``queue_disabled``). In both
  cases a read issued at edge 4 from that head is cancelled before it reaches
  the bank: its per-bank ``rd_en`` is gated by a cancel register.

The issue record travels with each read through three stages to edge 3, and
its valid, trim, error-cell and queue fields two stages further, through the
egress stage at edge 4 to the output register at edge 5 (3.6).
The table below lists its fields.

============== ==================================================================
Field          Use
============== ==================================================================
Bank           One-hot, selects ``bank_lk_data`` at edge 3
Index          Drives ``rd<p>_index``
Queue, chain   One-hot, the head written at edge 3
Discard        The head was the chain's tail, its link is not written
Trim           ``outN_trim`` of the cell
Lookup         A held link was found at issue, and its entry
Error cell     An error cell in place of a read
============== ==================================================================

A cancelled read loads the issue register but moves no other state. The head
stays valid, and the read chain, counts, deficit, credits and the append logic
see no issue, so the same head is the candidate again at edge 4 and issues,
corrected, at edge 5. When the served queue's candidate is a bad head inside a
packet, the engine issues an error cell in its place, which takes a credit but
no bank, and leaves the queue. At a packet boundary it leaves the queue without
an error cell, because no packet is being sent. The cells issued before the
bad head stay in order.

A link that is still held by the top is looked up at issue. The candidate's
pointer is compared with the source pointer of each entry in both append-link
queues and of each builder link presented on ``bl_*`` and not yet taken. A hit
supplies the entry at edge 3 in place of ``lk_data``, and the held copy is
killed: an append-link entry is dropped, and a builder link is taken in the
next cycle without a write. A write that went out later could otherwise land
on the cell after it has been freed and allocated again. A link write sent at
or before the issue edge is in the bank's input register no later than the
read, and the bank forwards it (2.4), so only the links still held need the
lookup. The packet builder must present each link of a packet on ``bl_*`` no
later than the cycle after the packet's append is accepted.

``rd_cand_valid[p]`` is high when the candidate is a valid head that is not
bad and the port has a credit, before arbitration and before the check.
``rd_cand_bank[p]`` is its bank. ``rd_issue_valid``, ``rd_issue_bank`` and
``rd_issue_queue`` show a read as it reaches the banks, after any cancel, in
the cycle after its issue edge.

When both ports request one bank in a cycle, the port that lost the last such
contest wins and the other waits. ``ev_collision`` pulses in the next cycle,
once per lost slot. Walkers take only banks that neither port's candidate
names.

3.4 Scheduler
-------------

Each port has one scheduler. Its trimmed-header queue has strict priority: when
it holds a packet, it takes the port at the next packet boundary and keeps it
while it holds more. It also takes the port at once when the engine waits at a
packet boundary without issuing.

Data queues share the port by deficit round robin in cells, with a deficit per
queue that can go negative. The length of each packet (the len of its first
cell) is subtracted when its first cell issues. A queue keeps the port after a
packet while its deficit is above zero and it holds another packet. Otherwise
the next queue after it in round robin order with a positive deficit takes the
port. Disabled queues are skipped, and an empty queue's deficit is zero.

A round adds each backlogged queue's quantum (0 acts as 1) to its deficit. It is
made in any cycle in which no backlogged queue has a positive deficit, so that
long packets make up their deficit while they are read. At a packet boundary
where no queue has a positive deficit, the scheduler chooses as if a round were
made, and makes it, so that one-cell packets lose no cycle. A queue that a
trimmed header interrupted resumes after it while its deficit is positive.

Where no queue would have a positive deficit even after that round, the
scheduler does not wait for the further rounds, which are made one per cycle
and would leave the port idle. The last data queue served keeps the port while
it holds another packet, and resumes after a trimmed header while it holds one.
Otherwise the next backlogged queue in round robin order takes the port, and
its deficit restarts from zero. With every queue backlogged only the first case
arises, and the queue that keeps the port is one that the further rounds would
make positive first.

The choice at a boundary is formed in the cycle of the last cell's issue. The
choices are computed from registers, and the candidate's sop and eop flags and
the issue select among them. The new queue's head is the candidate in the next
cycle.

3.5 Link writer
---------------

Each stream has one link bus (``lw<s>_index``, ``lw<s>_data``, and the per-bank
``lw_en[s]``), driven from registers. Stream s's builder link goes first, then
the oldest entry of the 8-entry append-link queue that holds the links of
stream s's appends. A dead entry at the head of that queue is dropped without
a write. ``bl_ready[s]`` is high in a cycle in which the presented builder link
is taken.

Each bank has a credit of 8, spent for each link sent to it and regained for
each ``lw_done``. A link waits while its bank has no credit. The stream that
goes second needs two credits for a bank that either link held by the other
stream names, so that it need not wait for the other's choice. The streams
swap places after a cycle in which this rule alone held the second stream
back, so that they take turns at a bank whose credits come back one at a
time.

Entries are encoded with ``tm_pkg::link_encode``. ``ECC_INJECT[3:2]`` flips bit
0 (01) or bits 0 and 1 (10) of the next entry sent, stream 0's when both
streams send. ``inject_link_used`` is high in the cycle whose edge registers
that entry.

3.6 Egress and credits
----------------------

The read return has two stages after the banks' output registers. At edge 4
the merge register of each side (``u_merge_west``, ``u_merge_east``) takes,
for each port, the OR of the results of its banks whose ``rd_valid`` is high
and whose ``rd_port_out`` names the port. At most one bank returns to a port
in a cycle, so the OR is that bank's cell, header and error flags. The OR is
formed in steps, one step for each column of the floorplan, from the column
farthest from the notch's corner to the nearest, where the merge register
stands. Each step's result is a net of its own that synthesis keeps, so that
one result per port runs from column to column. The table below gives the
steps (``WEST_MERGE`` and ``EAST_MERGE`` in ``tm_pkg``), with the column of
each in brackets. The merge registers stand at the column of step 2.

====== ======================= =======================
Step   West merge              East merge
====== ======================= =======================
0      Banks 3 and 5 (0)       none
1      Banks 4 and 1 (1)       Bank 7 (4)
2      Banks 0 and 2 (2)       Bank 6 (3)
====== ======================= =======================

At the same edge the issue record's valid, error-cell, trim and queue fields
enter the egress stage of their port. At edge 5 the output register takes the
OR of the two sides' results, and the record sets ``outN_valid`` and supplies
the trim flag. An error cell has no bank, so its data is masked. It has
``outN_err`` and eop high, the queue number in header bits 3:0, and zeros
elsewhere. ``ev_data_fixed`` and ``ev_data_bad`` pulse with the cell.
``outN_valid`` is low in every cycle after an edge at which ``core_rst_n`` was
low.

The credit counter of each port is loaded from ``cfg_credit_init`` while
``credit_load`` is high and is not cleared by ``core_rst_n``. It adds one for
each cycle in which ``outN_credit`` was high, registered first, and subtracts
one at each edge that loads a cell into the output register. A credit returned
in the same cycle as ``credit_load`` is taken into the loaded value. The egress
stage signals the debit in the cycle before that edge, gated by
``core_rst_n``, so a core reset that clears the stage takes no credit. The
count of cells in flight rises at each issue, bank read or error cell, falls
with the counter's debit, and is cleared by a core reset. A registered flag,
formed after each cycle's issue, says whether the counter exceeds the cells in
flight, and the engine issues only while it is set.

3.7 Registers and clocks
------------------------

The AXI4-Lite block runs on ``clk_axi``, from the ``tm_clock_gate`` whose
enable is ``axi_phase`` registered on ``clk``. Configuration registers reset
with ``s_axi_aresetn``. Core-domain registers (``ECC_INJECT``, counters,
``QUEUE_DISABLED``, depths) are read across as synchronous paths. A write strobe
into the core domain lasts one ``clk`` cycle.

4. Top partitions of the RTL
============================

``tm_slice`` instantiates the banks, ``tm_write_path``, ``tm_read_path`` and
``tm_axi_regs``, with its reset registers and the ``clk_axi`` gate. Arrays
below are packed, bank index outermost (``logic [NUM_BANKS-1:0][27:0]``). ``NB``
is ``tm_pkg::NUM_BANKS``. ``core_rst_n`` is ``rst_n`` registered once at the top.

4.1 tm_write_path
-----------------

Ingress, admission, allocator, packet builders and walkers.

======================== ===== ================ =========================================================
Port                     Dir   Width            Function
======================== ===== ================ =========================================================
clk, core_rst_n          in    1
in0_*, in1_*             -     as interface     Ingress ports
cfg_alpha                in    [15:0][3:0]      Alpha codes
cfg_queue_enable         in    16
inject_data              in    4                Pending ECC_INJECT[5:4] in bits 3:2 and ECC_INJECT[1:0] in bits 1:0
inject_data_used         out   1                The pending data injection went out with a cell
queue_disabled           in    18               From the read path
rd_cand_valid            in    2                Port p has a candidate this cycle (3.3)
rd_cand_bank             in    [1:0][2:0]       Its bank
rd_issue_valid           in    2                Port p's read reaches the banks' inputs now (after any cancel)
rd_issue_bank            in    [1:0][2:0]
rd_issue_queue           in    [1:0][4:0]
app_valid                out   2                Append request per stream
app_ready                in    2                Accepted this cycle
app_queue                out   [1:0][4:0]
app_len                  out   [1:0][7:0]       Cells, 1 to 255
app_trim                 out   2                A trimmed header (len 1, queue 16 or 17)
app_first                out   [1:0][3:0][10:0] First four cells; [i] valid for i < len
app_last                 out   [1:0][3:0][10:0] Last cell on packet chain i, valid for i < min(len,4)
bl_valid                 out   2                Builder link per stream
bl_ready                 in    2                Taken at this edge onto ``lw<s>`` (3.1)
bl_from                  out   [1:0][10:0]      Cell whose link entry is written
bl_link                  out   [1:0][21:0]      Entry data (tm_pkg::link_t), not encoded
s0_data, s1_data         out   [1:0][511:0]     Stream buses, [0] to banks 0 to 5, [1] to banks 6 and 7
s0_hdr, s1_hdr           out   [1:0][23:0]      Their headers, split the same way
s0_inject, s1_inject     out   4                Injection with the stream's cell (2.1)
wr0_index, wr1_index     out   8
wr_en, wr_stream         out   NB
wk0_index, wk1_index     out   8
wk_en, wk_sel            out   NB
bank_free_valid          in    [NB-1:0][3:0]
bank_free_index          in    [NB-1:0][23:0]
bank_lk_data             in    [NB-1:0][27:0]   For the walkers' reads
free_cells               out   12               Cells free
ev_drop                  out   4                Cells to add to DROP_CELLS this cycle
ev_trim                  out   2                Packet trimmed, per stream
ev_link_fixed            out   1                A walker read a corrected link (3.1)
ev_link_bad              out   1                A walker read an uncorrectable link (3.1)
======================== ===== ================ =========================================================

Every output comes from a register, except ``inN_ready`` (the ready register
ANDed with ``core_rst_n``) and ``app_valid`` and ``bl_valid`` (a short compare
of registered counts and flags). ``free_cells`` counts the cells that are
neither stored nor taken by an admitted cell.

4.2 tm_read_path
----------------

Queue manager, schedulers, read engines, arbiter, link check, link writer,
read-return merges, egress and credits.

======================== ===== ================ =========================================================
Port                     Dir   Width            Function
======================== ===== ================ =========================================================
clk, core_rst_n          in    1
out0_*, out1_*           -     as interface     Egress ports
cfg_quantum              in    [15:0][7:0]
cfg_credit_init          in    [1:0][7:0]
credit_load              in    1                Load both credit counters from cfg_credit_init
inject_link              in    2                Pending ECC_INJECT[3:2]
inject_link_used         out   1
app_*, bl_*              -     as 4.1           From the write path
rd_cand_valid, _bank     out                    To the write path
rd_issue_valid, _bank,   out                    To the write path
rd_issue_queue
queue_disabled           out   18
rd0_index, rd1_index     out   8
rd_en, rd_port           out   NB
lw0_index, lw1_index     out   8
lw0_data, lw1_data       out   28
lw_en                    out   [NB-1:0][1:0]
bank_lk_data             in    [NB-1:0][27:0]
bank_lw_done             in    NB
bank_rd_valid            in    NB
bank_rd_port             in    NB
bank_rd_data             in    [NB-1:0][511:0]
bank_rd_hdr              in    [NB-1:0][23:0]
bank_rd_err              in    NB
bank_rd_fixed            in    NB
queue_depth              out   [17:0][11:0]
ev_collision             out   1
ev_data_fixed            out   2                Per port, a delivered cell had a corrected lane
ev_data_bad              out   2                Per port, a delivered cell had an uncorrectable lane
ev_link_fixed            out   2                Per port
ev_link_bad              out   2
======================== ===== ================ =========================================================

4.3 tm_axi_regs
---------------

On ``clk_axi`` with ``s_axi_aresetn``: the AXI4-Lite ports, the configuration
registers, and the core-domain registers, which it holds on ``clk`` with
``core_rst_n``: ``ECC_INJECT`` and the counters fed by the ``ev_*`` signals,
``free_cells``, ``queue_disabled`` and ``queue_depth``. It drives
``credit_load`` for one ``clk`` cycle after a write of ``CREDIT_INIT`` and in
each cycle in which both resets are active.
