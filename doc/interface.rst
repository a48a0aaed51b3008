==========================================
Asyut-TM slice: ports and registers
==========================================

.. Interface specification of tm_slice. Testbenches are written from this file.

1. Overview
===========

``tm_slice`` buffers the cells of two 400G egress ports in a shared store of
2,048 cells of 64 bytes (128 KB with eight banks). Cells arrive on two
valid/ready streams, are stored in one of ``NUM_BANKS`` banks, are queued by
packet in one of 16 data queues, and leave on two credit-controlled egress
streams. A packet that fails admission is cut to its first cell, which leaves
on its port's trimmed-header queue ahead of every data queue. Configuration
and status use an AXI4-Lite slave.

Every input is sampled, and every output changes, on the rising edge of
``clk``, except the AXI4-Lite ports, which are sampled and change on the rising
edge of ``clk_axi`` (section 5).

2. Cell header
==============

The 24-bit header is the same on ingress and egress. It travels with each
cell and leaves unchanged.

Table 1 gives the header fields.

======== ============ ===================================================
Bits     Field        Meaning
======== ============ ===================================================
3:0      queue        Data queue 0 to 15. Bit 3 is the egress port.
4        sop          First cell of a packet.
5        eop          Last cell of a packet.
11:6     last_byte    Index of the last valid byte of the cell.
23:12    flow         Flow tag, carried unchanged.
======== ============ ===================================================

A packet is a run of cells on one ingress stream that starts with ``sop`` and
ends with ``eop`` (a one-cell packet has both). Cells of one packet are
contiguous on their stream, and idle cycles may fall between them. Packets are
at most 255 cells long. A stream that breaks these rules gives undefined
results.

3. Ports
========

Table 2 lists the ports. ``N`` is 0 or 1.

======================= ===== ======= ========== =========================================
Port                    Dir   Width   Clock      Function
======================= ===== ======= ========== =========================================
clk                     in    1                  Core clock, 800 MHz
rst_n                   in    1       clk        Core reset, synchronous, active low
axi_phase               in    1       clk        400 MHz phase from the chip clock controller
s_axi_aresetn           in    1       clk_axi    AXI4-Lite reset, synchronous, active low
inN_valid               in    1       clk        Ingress cell valid
inN_ready               out   1       clk        Ingress ready, registered
inN_data                in    512     clk        Cell data
inN_hdr                 in    24      clk        Cell header (Table 1)
outN_valid              out   1       clk        Egress cell valid, registered
outN_data               out   512     clk        Cell data
outN_hdr                out   24      clk        Cell header as received
outN_trim               out   1       clk        The cell is the first cell of a trimmed packet
outN_err                out   1       clk        Uncorrectable data or link error
outN_credit             in    1       clk        One egress credit returned
s_axi_awvalid           in    1       clk_axi    AXI4-Lite write address valid
s_axi_awready           out   1       clk_axi
s_axi_awaddr            in    12      clk_axi
s_axi_wvalid            in    1       clk_axi
s_axi_wready            out   1       clk_axi
s_axi_wdata             in    32      clk_axi
s_axi_wstrb             in    4       clk_axi    Ignored: every write sets the whole register
s_axi_bvalid            out   1       clk_axi
s_axi_bready            in    1       clk_axi
s_axi_bresp             out   2       clk_axi    00 OKAY, 10 SLVERR
s_axi_arvalid           in    1       clk_axi
s_axi_arready           out   1       clk_axi
s_axi_araddr            in    12      clk_axi
s_axi_rvalid            out   1       clk_axi
s_axi_rready            in    1       clk_axi
s_axi_rdata             out   32      clk_axi
s_axi_rresp             out   2       clk_axi    00 OKAY, 10 SLVERR
scan_en                 in    1       clk        Scan shift enable, low in functional mode
scan_in                 in    36      clk        Scan chain inputs (4 at the top, 4 per bank)
scan_out                out   36      clk        Scan chain outputs
======================= ===== ======= ========== =========================================

The scan width is ``4 * (NUM_BANKS + 1)``, 36 with eight banks.

4. Cell streams
===============

4.1 Ingress
-----------

A cell is accepted in a cycle in which ``inN_valid`` and ``inN_ready`` are both
high. ``inN_ready`` does not depend on ``inN_valid`` in the same cycle. The
slice keeps ``inN_ready`` high at two cells per cycle in total unless its
internal queues are full or fewer than two banks can take a cell. The second
can happen for single cycles while few cells are free: a bank takes no cell
while each of its quarters that holds a free cell rests after a write, and
that happens only once a quarter of it has no free cell left. The design
keeps no fixed bound on ``FREE_CELLS`` for this; in the runs of section 8 it
was seen only with fewer than 150 cells free. Every accepted cell is either
stored, or counted in ``DROP_CELLS``.

4.2 Admission and trimming
--------------------------

Each cell of data queue ``q`` is admitted while the cells held for ``q``
(stored, or accepted and not yet appended) are fewer than
``alpha(q) * FREE_CELLS``, with ``alpha(q)`` from the ``ALPHA`` registers.
The check is made per cell, a few cycles after acceptance, so a cell that
arrives at the bound can fall either side of it. A queue filled at up to two
cells per cycle, from one stream or both, stops within 16 cells of the bound.

When a cell of a packet fails admission, the packet is trimmed:

* The packet's first cell is kept and queued on the trimmed-header queue of
  its port (header bit 3). It leaves with ``outN_trim`` high, with the data and
  header that it arrived with. Its ``eop`` bit is therefore 0 unless the
  packet had one cell. On egress a cell with ``outN_trim`` high is a whole
  packet, and the packet editor must end the packet on ``outN_trim`` as on
  ``eop``.
* Every other cell of the packet that was already stored is freed.
* The later cells of the packet are accepted and dropped.
* ``TRIM_PKTS`` counts the packet. ``DROP_CELLS`` counts every cell of the
  packet except the first, and can take up to 17 cycles to do so after a
  long packet is trimmed.

A trimmed first cell is itself admitted while the trimmed-header queue holds
fewer than ``FREE_CELLS`` cells (an alpha of 1). If it fails, the whole packet
is dropped and every one of its cells is counted in ``DROP_CELLS``. Such a
packet is not counted in ``TRIM_PKTS``, which counts exactly the trimmed
headers queued.

A packet for a queue whose ``QUEUE_ENABLE`` bit is 0, or that
``QUEUE_DISABLED`` marks, is dropped whole and counted in ``DROP_CELLS``. A
write of ``QUEUE_ENABLE`` accepted at the ``clk_axi`` edge W governs every
packet whose first cell is accepted at the last ``clk`` edge before W or at a
later edge, and no packet whose first cell is accepted earlier.

4.3 Egress
----------

A cell leaves in a cycle in which ``outN_valid`` is high. There is no ready.
Flow control is by credit. Each port has a credit counter, which is loaded
with its ``CREDIT_INIT`` field, is decremented for each cell that leaves and
incremented in each cycle in which ``outN_credit`` is high. The slice never has
more cells out than credits given: the number of cells sent minus the credits
returned never exceeds the loaded value.

Cells leave on the port given by header bit 3. On each port:

* The cells of one packet leave in order, and no cell of another packet
  leaves between them.
* The packets of one data queue leave in the order in which they were
  completed (their ``eop`` cells accepted). Two packets for one queue
  completed in the same cycle leave stream 0's first.
* A trimmed header waits from at most 9 cycles after its failed cell is
  accepted, whether or not its packet has ended. It can wait longer only while
  link writes of its stream are held back by a bank whose link store is read
  in every cycle, as by a port whose cells lie in that bank. Headers from one
  stream leave in the order in which their packets failed, and the order
  between the streams is free.
* A waiting trimmed header leaves ahead of every data queue, at the next
  packet boundary. While a port has no credit, the packet that it sends next
  may already be chosen, and a trimmed header that arrives then leaves after
  that packet.
* Data queues share the port by deficit round robin in cells, with the
  quantum of each queue from the ``QUANTUM`` registers. A queue keeps the port
  while its deficit is positive, so a packet may overdraw it. With every queue
  backlogged, the cells that each queue sends in a long run are in proportion
  to its quantum, within the sum of the port's quanta plus twice the longest
  packet. The order of packets of different queues is otherwise free.

Each port sends at one cell per cycle while it has cells and credits, except
in a cycle in which both ports' next cells lie in the same bank. One port then
waits a cycle, the two ports taking turns, and ``COLLISIONS`` counts the lost
slot.

``outN_err`` is high on a cell with an uncorrectable data error. Such a cell
keeps its place in its packet. Its lanes without an error are as received, and
so is its header when the error lies in data bits (as an ``ECC_INJECT`` error
does). The lane in error is not defined. A single-bit data error in any
128-bit lane is corrected and counted in ``ECC_CORRECTED``.
An uncorrectable error in a link entry of a data queue ends the packet being
sent with one extra cell that has ``outN_err`` high, ``eop`` high and the
queue's number in header bits 3:0, and zeros elsewhere in data and header. The
queue is then disabled until the next core reset (``QUEUE_DISABLED``), its
stored cells stay allocated until that reset, and every other queue is
unaffected. A correctable link error is corrected and counted. The cells stay
intact and in order, and the port can lose one slot while the corrected entry
is read again.

Uncorrectable errors in other link entries send no error cell:

* In the link between two trimmed headers, the error disables the port's
  trimmed-header queue until the next core reset (``QUEUE_DISABLED`` bit 16
  or 17). The header that the link leads to never leaves, and its cell stays
  allocated until that reset, as do the cells of any other header still
  waiting in that queue. Every packet of that port trimmed later is dropped
  whole (4.2).
* In a link that a release walker reads, the error leaves every cell that
  remains on that release chain allocated until the next core reset. A
  release chain holds about a quarter of the cells of each trimmed packet
  that waits for release. No queue is disabled, and packets trimmed later are
  released normally.

Each such error is counted once in ``ECC_UNCORRECTABLE``.

5. Clocks and resets
====================

``clk_axi`` is ``clk`` gated with ``axi_phase`` as registered on ``clk``. The
chip drives ``axi_phase`` high and low in turn, so ``clk_axi`` has a rising edge
at every second rising edge of ``clk``: the edges at which ``axi_phase`` was
high one cycle earlier. ``axi_phase`` must alternate in every cycle. The
AXI4-Lite ports are sampled at those edges only and must be held between
them.

The chip's AXI4-Lite master must therefore run on a 400 MHz clock that rises
at those same edges, one core edge after the edge that samples ``axi_phase``
high, and launch its signals from them. A master clocked at the sampling edge
itself would present each signal one core cycle before the slave's edge and
read the slave's ready and response signals one core cycle late, so a
handshake could be taken twice. The testbench's master runs on a clock of its
own that it generates with this relation, and checks that every rising edge of
``clk_axi`` falls on one of its own.

``rst_n`` is sampled on ``clk`` and ``s_axi_aresetn`` on ``clk_axi``. Each must
be held low for at least 8 cycles of its clock. At power-up both resets must
be sampled low together at one ``clk_axi`` edge, because only such an edge or
a write of ``CREDIT_INIT`` loads the credit counters.

Table 3 gives the outcome of each reset.

======================== ================================================ ====================================
Reset                    The slice                                        Configuration and counters
======================== ================================================ ====================================
``rst_n`` alone          Empties every queue, frees every cell, drops     Configuration registers keep their
                         open packets and in-flight cells uncounted,      values. Status counters clear.
                         holds ``inN_ready`` and ``outN_valid`` low, and  ``QUEUE_DISABLED`` clears. The
                         re-enables disabled queues.                      credit counters are not reloaded.
``s_axi_aresetn`` alone  Traffic goes on with the default configuration.  Configuration registers return to
                         ``s_axi_awready``, ``s_axi_wready``,             their defaults. Status counters keep
                         ``s_axi_arready``, ``s_axi_bvalid`` and          counting. The credit counters are
                         ``s_axi_rvalid`` are low.                        not reloaded.
Both in one ``clk_axi``  As ``rst_n`` alone                               Defaults, and the credit counters
edge                                                                      reload from the default
                                                                          ``CREDIT_INIT``.
======================== ================================================ ====================================

``inN_ready`` is low in every cycle after an edge at which ``rst_n`` was
sampled low, and can be high from the second cycle after the first edge at
which it is sampled high. ``outN_valid`` is low from the second cycle after
the first edge at which ``rst_n`` is sampled low, to the first cycle after the
first edge at which it is sampled high. A cell can still leave in the first
cycle after that first low edge, and is then counted against the credits. A
cell held valid from the first cycle after the reset ends is accepted once
``inN_ready`` rises. A credit returned during a core reset alone is counted.
The first AXI4-Lite access can be presented at the first ``clk_axi`` edge
after ``s_axi_aresetn`` is sampled high.

An access to a core-domain register (Table 5) that is accepted at a
``clk_axi`` edge at which ``rst_n`` is sampled low completes with SLVERR, and a
write then has no effect. Configuration registers answer OKAY during a core
reset.

6. AXI4-Lite slave
==================

One write and one read can be in progress at a time. A write is accepted at
an edge where ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high:
``s_axi_awready`` and ``s_axi_wready`` are high together in that cycle. A
read is accepted with ``s_axi_arready``. ``s_axi_bvalid`` is high from the
accepting edge, so the master samples it at the next edge, and it holds until
``s_axi_bready``. In the same way ``s_axi_rvalid`` is high from the edge that
accepts the read and holds until ``s_axi_rready``. A new address of either
kind is not accepted while its response waits. Address bits 1:0 are ignored,
and an access reaches the word that holds its byte address.

A write and a read of the same register accepted at the same edge return the
value from before the write. Reads of counters return the value at the read's
acceptance. Unmapped addresses answer SLVERR, and their reads return 0.
Writes to read-only registers are ignored and answer OKAY. Register bits that
no field names read 0 and ignore writes.

7. Registers
============

7.1 Configuration
-----------------

Table 4 lists the configuration registers. They are in the AXI4-Lite domain.

======== ============== ====== ============ ====================================================
Offset   Name           Access Default      Fields
======== ============== ====== ============ ====================================================
0x000    ID             RO     0x544D0001   Identification
0x004    QUEUE_ENABLE   RW     0x0000FFFF   Bit q: data queue q admits new packets
0x008    CREDIT_INIT    RW     0x00002020   [7:0] port 0, [15:8] port 1, in cells. A write
                                            also loads both credit counters (from the next
                                            ``clk`` cycle).
0x010    ALPHA_LO       RW     0x33333333   [4q+3:4q] code of queue q, q = 0 to 7
0x014    ALPHA_HI       RW     0x33333333   The same for queues 8 to 15
0x020    QUANTUM_0      RW     0x10101010   [8k+7:8k] quantum of queue k, in cells
0x024    QUANTUM_1      RW     0x10101010   Queues 4 to 7
0x028    QUANTUM_2      RW     0x10101010   Queues 8 to 11
0x02C    QUANTUM_3      RW     0x10101010   Queues 12 to 15
======== ============== ====== ============ ====================================================

An alpha code c gives ``alpha = 2^(c-3)``: 0 is 1/8, 3 is 1 and 6 is 8. Codes
7 to 15 act as 6, and a field reads back as written. A quantum of 0 acts as 1.

7.2 Core-domain registers
-------------------------

Table 5 lists the registers of the core domain. Counters are 32 bits, clear on
a core reset and wrap.

======== ================== ====== =======================================================
Offset   Name               Access Fields
======== ================== ====== =======================================================
0x030    ECC_INJECT         RW     [1:0] error in the next stored cell: 01 one bit, 10 two
                                   bits. [5:4] lane of that error, 0 to 3. [3:2] the same
                                   as [1:0] for the next link entry written. Each field
                                   clears when it is used, [5:4] together with [1:0].
0x040    FREE_CELLS         RO     [11:0] cells free
0x044    DROP_CELLS         RO     Cells accepted and not stored (4.2)
0x048    TRIM_PKTS          RO     Packets trimmed
0x04C    ECC_CORRECTED      RO     Reads with a corrected error, data and link. A cell
                                   read whose data and link entry are both corrected
                                   counts two.
0x050    ECC_UNCORRECTABLE  RO     Reads with an uncorrectable error, data and link
0x054    COLLISIONS         RO     Egress slots lost to a bank collision
0x058    QUEUE_DISABLED     RO     [17:0] queue disabled by an uncorrectable link error
0x080+4q QUEUE_DEPTH_q      RO     [11:0] cells held in queue q, q = 0 to 17 (16 and 17
                                   are the trimmed-header queues of ports 0 and 1). A
                                   queue disabled by a link error keeps counting its
                                   cells that stay allocated.
======== ================== ====== =======================================================

A data error from ``ECC_INJECT`` goes into the next cell that the slice stores
after the write, from either stream. When both streams store a cell in the
same cycle, stream 0's cell takes it. Lane k of a cell holds bits 128k+127 to
128k of ``inN_data`` and ``outN_data``, so lane 0 holds bits 127:0 and lane 3
bits 511:384. With k the value of [5:4], a one-bit error inverts the stored
copy of bit 128k, and a two-bit error inverts bits 128k and 128k+1. The header
is not changed. The error is seen and counted when the cell is read for its
port. A cell that is freed unsent, such as a later cell of a trimmed packet, is
never read, and its error is not counted.

Table 6 gives what is seen at the egress port for each kind of data error.

====== ================================================ ========================
Error  Cell at the egress port                          Counted in
====== ================================================ ========================
01     Data and header as received, ``outN_err`` low    ``ECC_CORRECTED``
10     ``outN_err`` high, the other three lanes and     ``ECC_UNCORRECTABLE``
       the header as received (section 4.3)
====== ================================================ ========================

Which link entry an ``ECC_INJECT`` link error lands in is not visible at the
ports: it is the next link entry that the slice writes, whichever cell that is.

8. Throughput
=============

With both streams offering a cell in every cycle, packets spread over the
queues of both ports, each egress credit returned within ``CREDIT_INIT - 8``
cycles after the cell leaves and no admission failure, each port accepts and
sends one cell per cycle (819.2 Gb/s each way in total), less one egress slot
for each count of ``COLLISIONS``. A port whose credits return d cycles after
their cells, with d above ``CREDIT_INIT - 8``, sends ``CREDIT_INIT`` cells in
every d + 8 cycles.

At full input every collision leaves one more cell in the store, and the
backlog grows until admission fails. Table 7 gives how long full input lasts
from an empty store before the first admission failure, over five random
traffic seeds. The packets are of 1 to 16 cells, sent to random queues of both
ports with alpha code 6 on every queue, and ``CREDIT_INIT`` is 64 with each
credit returned in the cycle after its cell.

========= ==============================================
Banks     Cycles before the first admission failure
========= ==============================================
6         8,700 to 9,100
7         11,800 to 12,400
8         14,500 to 15,600
========= ==============================================

Shortly before the first failure, when fewer than about 150 cells are free,
fewer than two banks can at times take a cell (section 4.1), and ``inN_ready``
then falls for a single cycle. This can happen on every bank count, most often
on six banks, where there are fewest banks beside the four that the reads of a
cycle can exclude. No cell is lost, and the rate of this section holds.

Traffic in which the two streams send packets of equal length, in step, to
the same queue number on opposite ports has no collision. In each cycle the
two ports read two cells that were written in one cycle, and these lie in
different banks. The backlog of such traffic stays within 48 cells, and it
runs without admission failure for any length on six to eight banks.
