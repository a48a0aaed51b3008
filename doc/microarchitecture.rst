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
from the ingress registers to the banks on two broadcast stream buses, and from
the banks to the egress registers on the banks' read buses.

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
broadcast to every bank.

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
s0_inject        in    2               Stream 0 error injection: 01 one bit, 10 two bits
s1_data          in    512             Stream 1 cell data
s1_hdr           in    24
s1_inject        in    2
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

The top drives every bank input from a register at edge 0.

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
SEC-DED 137,128. Bits 63:60 are zero. Injection flips data bit 0 of lane 0
(one bit) or data bits 0 and 1 of lane 0 (two bits) after encoding.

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

For each stream ``s``:

* Ingress: the input register by the west pins takes each accepted cell. The
  header and data then pass a relaunch register on the spine, from which they
  drive the stream bus ``s<s>_data``, ``s<s>_hdr`` to every bank in one cycle.
  A skid buffer between them holds the cells accepted while a stall takes
  effect, so that ``inN_ready`` comes from a register.
* Admission: decides each cell from registered per-queue counts, free count,
  ``ALPHA``, ``QUEUE_ENABLE`` and ``QUEUE_DISABLED`` (interface 4.2).
* Allocator: gives each stored cell a bank and index, two distinct banks per
  cycle, least loaded first. It never picks a bank that either port's next
  read (``rd_cand_bank``, 3.3) or a walker read targets in the same cycle, and
  never a masked bank. A quarter that it allocated from at edge A is not used
  again for the allocations registered at edges A+1 to A+3, because the bank's
  report reflects that write only from then on (2.2). A bank with no usable
  quarter is masked.
* Packet builder: holds the open packet's first four cells and last cell per
  chain. Cell k of the packet lies on packet chain ``k mod 4``. For k of 4 or
  more it sends the link ``cell k-4 -> cell k`` (sop 0, eop from the header,
  trim 0, len 0) at once to the link writer, and stalls the stream while that
  is refused. At ``eop`` it hands the packet to the queue manager (3.2) with its
  queue, length, first four cells and last cell per chain.
* Trim and release walker: when a cell of an open packet fails admission, the
  builder hands the walker the packet's chains. The walker reads the links of
  cells 1 onwards by link reads (``wk_en``), which free each cell, following
  each chain to its last cell, on banks that no port reads in that cycle. The
  first cell is appended to the trimmed-header queue of its port as a one-cell
  packet with the trim flag. The builder drops the packet's later cells.

3.2 Queue manager
-----------------

There are 18 queues: 0 to 15 for data (bit 3 is the port) and 16, 17 for the
trimmed headers of ports 0 and 1. Each queue is threaded as four chains across
packet boundaries: the n-th cell ever appended to a queue lies on chain
``n mod 4``. A queue holds, per chain, the head (pointer and the flags of the
head cell: sop, eop, trim, len), whether the head is valid, the tail pointer
and whether the chain is empty, and per queue the next chain to read, the next
chain to append, the cell count and the packet count.

Append of a packet with n cells, first cells P0 to P3, to queue q, whose next
append chain is w: for each i below min(n, 4), chain ``c = (w + i) mod 4``
gets P_i with flags sop (i = 0), eop (i = n-1), trim, and len n (on i = 0). If
chain c is empty (no cell, or its tail cell was issued, in the same cycle
included), the head is set to P_i directly and marked valid. Otherwise the link
``tail(c) -> P_i`` is queued for the link writer. The tails become the packet's
last cells per chain, and w advances by n mod 4. One append per queue per
cycle; two appends for one queue in one cycle take stream 0's first.

3.3 Read engines, chain loop and arbiter
----------------------------------------

Each port's read engine serves one queue at a time, chosen by its scheduler at
packet boundaries. Its candidate in a cycle is the head of the served queue's
next read chain. ``rd_cand_bank`` (per port, with a valid bit) is that head's
bank, given to the allocator and walkers in the same cycle.

The chain loop:

* Edge 0: the issue register takes the head of queue q, chain c. The head
  is marked not valid, or, if it was the chain's tail, the chain becomes empty
  and the returning link will be discarded.
* Edge 1: the bank's input register takes the read. Edge 2: the SRAM.
* Edge 3: the returning ``lk_data`` (selected by the bank number that the
  top recorded at issue) is written into the head register of q, c, raw.
* Between edges 3 and 4 the link's SEC-DED check runs on the head register,
  and the head is issued again at edge 4 if the engine still serves q.
* Edge 4: a correctable error writes the corrected head back and cancels the
  read issued at edge 4 from that head before it reaches the bank (its per-bank
  ``rd_en`` is gated), and the engine issues the corrected head at edge 5. An
  uncorrectable error cancels the read likewise, disables the queue and ends
  the packet with an error cell (interface 4.3).

A link write that the queue manager has queued for the link writer and not yet
sent is looked up by pointer at issue, and its entry replaces ``lk_data`` at
edge 3. A link write sent at or before the read's issue edge reaches the bank
no later than the read, and the bank forwards it.

When both ports' candidates lie in one bank, one port waits (round robin) and
``COLLISIONS`` counts the lost slot. Walkers take only banks that neither
port's candidate names.

3.4 Scheduler
-------------

The trimmed-header queue of the port has strict priority at each packet
boundary. Data queues are served by deficit round robin in cells: when a queue
becomes the served queue its deficit gains its quantum; the length of each
packet (the len of its first cell) is subtracted when its first cell issues;
the queue keeps the port after a packet while its deficit stays above zero and
it has another packet; otherwise the next non-empty enabled queue in round
robin order takes the port, and an empty queue's deficit returns to zero.

3.5 Link writer
---------------

Each stream has one link bus (``lw<s>_index``, ``lw<s>_data``, and the per-bank
``lw_en[s]``). Stream s's builder links go first, then the queue manager's
append links for appends that stream s made, from an 8-entry queue. A link
write waits while its bank's credit is zero. ``ECC_INJECT[3:2]`` flips bit 0
(one bit) or bits 0 and 1 (two bits) of the next entry sent.

3.6 Egress and credits
----------------------

Each port's read return selects the bank whose ``rd_valid`` is high with
``rd_port_out`` equal to the port, and registers it as ``outN_*`` with the trim
flag and queue recorded at issue. The error cell of an uncorrectable link error
travels the same number of cycles without a bank. The credit counter and the
count of cells in flight between issue and output belong to the read engine:
it issues only while the counter exceeds the cells in flight.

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
inject_data              in    2                Pending ECC_INJECT[1:0]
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
bl_ready                 in    2
bl_from                  out   [1:0][10:0]      Cell whose link entry is written
bl_link                  out   [1:0][21:0]      Entry data (tm_pkg::link_t), not encoded
s0_data, s0_hdr,         out                    Stream buses (2.1)
s0_inject, s1_*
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
ev_link_fixed            out   1                Walker read a corrected link
ev_link_bad              out   1                Walker read an uncorrectable link
======================== ===== ================ =========================================================

4.2 tm_read_path
----------------

Queue manager, schedulers, read engines, arbiter, link check, link writer,
egress and credits.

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
