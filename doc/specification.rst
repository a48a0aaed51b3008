==========================================
Asyut-TM slice: specification
==========================================

.. Datasheet of the slice, with its floorplan and clocking.

1. Function
===========

The Asyut-TM slice (``tm_slice``) is the traffic manager of two 400G egress
ports of a 51.2 Tb/s Ethernet switch for AI fabrics, which holds 64 slices.
Each slice stores fixed 64-byte cells in a shared buffer of 2,048 cells
(128 KB), spread over eight identical bank partitions (``tm_bank``). Cells go
straight from the ingress streams into the banks, and the control path at the
top moves only 11-bit cell pointers. The arrangement follows the shared-buffer
cell storage and pointer-handling control path of Tomahawk 5 51.2Tbps Ethernet
Switch, ISSCC 2025, 16.1, Packet Flow.

Cells arrive on two valid/ready streams from the ingress crossbar and leave on
two credit-controlled streams to the egress packet editor. Packets are queued
in 16 data queues, eight per egress port, as their headers name. A queue may hold up to
a dynamic share of the free cells. A packet that fails this admission check is
trimmed to its first cell, which is sent ahead of every data queue of its port
with a trim flag. Its other cells are freed. Trimming is what makes a buffer of
128 KB safe for two ports.

The slice takes two cells in and sends two cells out per cycle, 819.2 Gb/s each
way, except in a cycle in which both ports' next cells lie in one bank.
Configuration and status use an AXI4-Lite slave on a 400 MHz clock derived
synchronously from the 800 MHz core clock. The design is implemented on ASAP7
and is timed at SS, 0.63 V, 100 C.

The slice is estimated at about 177,000 placed cells (eight banks of about
20,000 and the top's logic of about 17,000) and 48 SRAM macros. The top's
count rises to about 30,000 cells once the repeaters of its buses are counted.
These are estimates, to be replaced by the count of the first synthesis. The
requirements also accept six or seven banks. The bank count is the RTL parameter
``NUM_BANKS``, and it changes neither an interface nor the throughput.

The ports, registers and their behaviour are specified in *Asyut-TM slice:
ports and registers*, which testbenches are written from. The units, their
signals and their cycle timing are specified in *Asyut-TM slice:
microarchitecture*. Both are cited below by title and section, and neither is
repeated here.

2. Data flow
============

Data moves from the west edge to the corner of the notch. Both ingress streams
are registered beside the west pins and pass a skid buffer. Each stream is then
launched again from two relaunch registers. The west copy drives the six banks
along the band between the bank rows (banks 0 to 5), and the east copy the two
banks under the notch (banks 6 and 7), each in one cycle. The allocator names
one bank and index for each cell, and only that bank writes it.

On a read, the read engine sends a pointer to a bank, and the bank returns the
corrected cell on its read bus. The read data of each side is merged towards
the notch's corner in steps, one step for each column of banks, into a merge
register for each port. One cycle later the egress register of each port takes
the OR of the two sides' merge registers. A cell is counted out of its port's
credits where the egress register takes it (section 9).

Table 1 follows a cell through the slice.

============================= =================================== ==============================
Stage                         Placed                              Carries
============================= =================================== ==============================
Ingress register              West end of the band, beside the    Cell and header
                              pins
Skid buffer                   Band                                Cell and header
Relaunch registers            West copy in the band at the middle Cell and header, bank and
                              of banks 0 to 5, east copy in the   index
                              strip under the notch
Stream buses                  From each copy into its banks' pin  2 x 536 bits per copy
                              edges
Bank write                    Bank input register, encoder and    512 data bits, 24 header bits,
                              SRAMs                               36 check bits
Read issue                    Read engines in the band            Pointer, port, queue, chain
Bank read                     SRAMs, decoder, bank output         Corrected cell and header,
                              register                            error flags
Read-return merge             One step per bank column, west      One cell per port and side
                              register at column 2, east
                              register at column 3
Egress register               Column between the upper row and    Cell to the packet editor
                              the notch, both ports
============================= =================================== ==============================

The control path carries pointers only: admission, allocation, the packet
builders, the release walkers, the queue manager, the schedulers, the read
engines and the link writer. A cell's data never passes through it.

3. Cell format
==============

A cell is 512 bits of data with a 24-bit header. The header holds the queue
(bit 3 is the egress port), start and end of packet, the index of the last
valid byte and a flow tag, and it leaves the slice as it arrived. Its fields
are listed in *ports and registers*, section 2. A packet has 1 to 255 cells on
one stream, back to back. On egress, ``outN_trim`` marks the single cell of a
trimmed packet and ``outN_err`` an uncorrectable error.

Inside the slice a cell is named by an 11-bit pointer, ``{bank[2:0],
index[7:0]}``.

4. Banks
========

4.1 Memories
------------

Each bank holds 256 cells in six single-port SRAM macros of the kit, 48 in the
slice. Table 2 lists them.

================== ================= ============ ======= ==============================
Use                Kit macro         Size (um)    Count   Contents
================== ================= ============ ======= ==============================
Data lanes 0 to 3  fakeram_256x128   16.72 x 84   4       128 data bits of the cell each
Check word         fakeram_256x64    16.72 x 42   1       Header and 36 check bits
Link store         fakeram_256x64    16.72 x 42   1       One 28-bit link entry per cell
================== ================= ============ ======= ==============================

The macros take 4 x 1,404 + 2 x 702 = 7,022 um2 in each bank. Every pin is on
M4 on the macro's west edge, and M1 to M4 are blocked over the macro. The
kit's view is typical only, with 218 ps from clock to output and 50 ps of setup
and hold. Sign-off derates a typical-only view by 10%, so the clock to output
is taken as 240 ps. Every figure below that rests on this view is an estimate.

4.2 Check word and codes
------------------------

Each 128-bit lane has its own SEC-DED code. Lane 0's code also covers the
header. Table 3 gives the layout of the check word.

======== =================================================================
Bits     Contents
======== =================================================================
23:0     Header
32:24    Check bits of lane 0 and header, SEC-DED (161,152)
41:33    Check bits of lane 1, SEC-DED (137,128)
50:42    Check bits of lane 2, SEC-DED (137,128)
59:51    Check bits of lane 3, SEC-DED (137,128)
63:60    Zero
======== =================================================================

A link entry holds the pointer of the cell four places later in its queue, that
cell's start, end and trim flags, and its packet length in cells, 22 bits in
all. It is protected by SEC-DED (28,22) and uses bits 27:0 of the link word.
The data codes are corrected in the bank before its output register. The link
code is checked at the top in the cycle after the link is loaded, because the
loop has no time for it (section 6.2). The bit positions are in
*microarchitecture*, sections 2.3 and 2.4.

4.3 Access rules
----------------

In each cycle a bank makes one data access (a port read or a write) and one
link access (a port read, a walker read or a deferred link write). A link is
known only when the cell four places later is written, so link writes wait in
an 8-entry queue in the bank and take the link macro's idle cycles. A read of
an entry that waits in that queue, or that arrives in the bank's input
register in the same cycle, is forwarded. The top keeps a credit of eight link
writes per bank.

The bank keeps a free-cell bitmap of 256 bits and reports one free index from
each 64-bit quarter, with pending clears applied. A write takes its index, and
a port read or a walker read frees its cell.

5. Pointer protocol and chains
==============================

5.1 Chains
----------

Every queue is threaded as four interleaved chains that run across packet
boundaries. The n-th cell appended to a queue lies on chain n mod 4, so cell k
of a packet links to cell k+4. A queue holds four head and four tail pointers
with flags, and cell and packet counts. A port can therefore issue the next
cell of its queue while the links of the three cells before it are still
returning (section 6).

5.2 Steps
---------

The protocol has seven steps, listed in Table 4. It reads shared state in one
pipeline stage and writes it in a later one.

========== =====================================================================
Step       Action
========== =====================================================================
Allocate   The allocator gives each cell a bank and an index from that bank's
           reported free indices. It picks two distinct banks per cycle, least
           loaded first, never a bank that a port or a walker reads in the same
           SRAM cycle and never a masked bank.
Write      The bank stores the cell and marks its index taken.
Link       The packet builder sends the link from cell k-4 to cell k for every
           k of 4 or more. The link writer sends it to the bank, where it waits
           for an idle link cycle.
Append     At the end of a packet, its first four cells (fewer in a shorter
           packet) are joined to the queue's tails by links. Where a chain is empty, or its
           tail read has been issued, the head is set directly.
Issue      The read engine issues the head of the served chain, and its link
           becomes the chain's next head (section 6).
Free       A port read frees its cell in the bank.
Release    The walker of a trimmed packet reads the links of its cells 1
           onwards and frees each of them.
========== =====================================================================

The plan was reviewed for hazards in this protocol (*Asyut-TM slice: design
review*, findings R1 to R3). Three rules came out of that review and bind the
implementation:

* The head registers of each queue are the loop registers, and each read
  carries its queue and chain. A port that alternates queues therefore loses
  neither a chain nor a cycle.
* A bank's report shows an allocation only four to five cycles after it is
  made. The top therefore does not allocate again from a quarter until the
  report shows its last allocation there, and it masks a bank with no usable
  quarter.
* A tail read counts as in flight from its issue edge, the same cycle
  included. An append to such a chain sets the head directly, and the link
  that the tail read returns is discarded. The bank forwards a link write from
  its input register as well as from its queue.

5.3 Model check
---------------

The protocol is checked by two Murphi models before the queue manager's RTL is
written, at the smallest size at which requests collide. ``tm_messages.m``
models the messages between the units, and a message that a state does not
expect is an error. ``tm_pipeline.m`` models the read and write pipelines cycle
by cycle, with their tables and only the stalls and forwarding stated here.
Both check that no cell is owned twice or lost, that a read returns the data
written, that the cells of a queue leave in order, and that the protocol never
deadlocks. ``make model`` runs them outside CI. A model that runs longer than
five minutes is cut down, and what it leaves out is stated here.

Both models pass: the pipeline model with 859,492 states at two banks of three
cells and one queue of four chains, a second run with two queues of two chains,
and the message model with 104,036 states at one bank of five cells and the
link credit of 8. Each rule of the plan switched off gives a counterexample,
which the testbench runs ``alternate`` (R1), ``nearly_full`` (R2) and
``trickle`` (R3) cover. The models also set four rules that this specification
keeps. A packet is handed to the queue manager only after its builder links
are sent. An unsent append link that the lookup at issue finds is dropped, so
that it cannot land on a cell freed and used again. The lookup leaves out the
entry that leaves for the bank at the issue edge, which the bank forwards. The
release walker starts the first chain at cell 4, so that the kept first cell is
never freed. The models leave out the second port and collisions, the second
stream, the schedulers, admission, ECC and resets. They also predate the
walker's release list of section 7, whose joins follow the third rule above
and are checked by the testbench's trim run and the write path's unit bench,
not by a model. The sizes, decisions and
traces are given with the models.

6. Read pipeline and chain loop
===============================

6.1 Turnaround
--------------

The chain loop fixes the read pipeline. Table 5 gives the edges of one read, for
a cell of queue q on chain c.

======= ====================================================================
Edge    Event
======= ====================================================================
0       The issue register takes the head of q, c.
1       The bank's address register takes the read.
2       The SRAM is read.
2 to 3  The link leaves the SRAM, passes the bank's forwarding select and
        output pins unregistered, and crosses to the top.
3       The head register of q, c takes the raw link.
3 to 4  The link's SEC-DED check runs on the head register.
4       Cell k+4 of q, c issues.
======= ====================================================================

The turnaround is four cycles from read to read on one chain, which meets the
bound of four. Four chains hide it, so a port issues one cell per cycle. A
correctable link error cancels the read issued at edge 4 before it reaches the
bank and issues the corrected head at edge 5, which costs that port one slot.
An uncorrectable link error ends the packet with an error cell, disables the
queue until the next core reset and is counted (*ports and registers*, section
4.3). The edges of the other units are in *microarchitecture*, sections 2.2 and
3.3.

6.2 Loop budget
---------------

The path from the SRAM's clock (edge 2) to the head register (edge 3) crosses
both levels in one cycle. It is split by the third row of Table 10. Table 6
derives what is left for logic and wire once the fixed items are taken out.

=============================================== ========= ===============
Item                                            ps        Left (ps)
=============================================== ========= ===============
Period at 800 MHz                               1,250     1,250
Setup uncertainty                               40        1,210
Skew kept between the levels                    100       1,110
SRAM clock to output, 218 ps with 10% derate    240       870
=============================================== ========= ===============

The 870 ps are shared by the bank's forwarding select and pin drive, up to
300 um of repeated wire, the 8-to-1 bank select and the head register's setup.
With 5% OCV on these cells and wires, their delay before derating must stay
within 829 ps. The bank's share of 400 ps leaves 160 ps after the SRAM, which
is why the link macro sits at the bank's pin edge. The top's share is 710 ps. If OCV
were applied to the SRAM on top of its 10% derate, its delay would grow by a
further 12 ps.

The loop's margin is the setup slack that flat timing reports on this path
across both levels at SS: +9.8 ps on the routed slice of run 036, from
bank 3's link macro to the queue manager's head registers. Like every figure
in Table 6 it rests on the SRAM's typical-only view and is an estimate.

7. Admission, trimming and release
==================================

A cell of data queue q is admitted while the cells held for q, those accepted
and not yet appended included, stay below alpha(q) times the free shared cells.
alpha is a power of two from 1/8 to 8, set per queue in the ``ALPHA``
registers. The check is made per cell from registered counts a few cycles after
acceptance. The exact rule, and its outcome for trimmed headers and disabled
queues, is in *ports and registers*, section 4.2.

When a cell of a packet fails, the packet is trimmed. The first cell is kept
and appended to its port's trimmed-header queue as a one-cell packet with the
trim flag. The packet builder drops the packet's later cells as they arrive,
and the packet's other stored cells join its release walker's list. The walker
reads the links of those cells and frees each of them. It uses only link-macro
cycles that the ports leave idle, on banks that no port reads in that cycle,
so release never takes a slot from egress. Each stream has its own builder
and walker.

The release list is threaded through the link store as four chains, like a
queue. A trimmed packet joins its tails by up to four joining links, which go
to the banks as deferred link writes, or sets a chain's next pointer directly
where the chain is empty or its tail read has been issued (the third rule of
section 5.2). Any number of trimmed packets can therefore wait for release
with no storage of their own, and a trim never holds ``inN_ready`` low for
the walker's work. The stored cells leave their queue's count, and are
counted as dropped, when the packet joins the list.

8. Scheduling
=============

Each port has one scheduler over its eight data queues and its trimmed-header
queue. A waiting trimmed header has strict priority at the next packet
boundary. The data queues share the port by deficit round robin in cells, with
a quantum per queue from the ``QUANTUM`` registers (16 cells by default). A
queue keeps the port while its deficit is positive, so a packet may overdraw
it. Decisions fall on packet boundaries only, and packets are stored and
forwarded whole, because a packet is appended to its queue only at its end.
The deficit rules are in *microarchitecture*, section 3.4.

9. Egress credits
=================

Egress has no ready. Each port has a credit counter for the packet editor's
input buffer. It is loaded from ``CREDIT_INIT`` (32 cells per port by default),
debited at the output register for each cell sent, and credited in every cycle
in which ``outN_credit`` is high. The read engine issues a cell only while the
counter exceeds the cells in flight between issue and output, which a cell
reaches five edges after its issue. A returned credit is registered before it
is tested, so the slice adds 8 cycles to the editor's return time around the
credit loop. A port therefore runs at full rate while the editor returns each
credit within ``CREDIT_INIT - 8`` cycles after the cell leaves. The rate
beyond that is given in *ports and registers*, section 8.

A reset of one domain alone does not reload the counter (section 12).

10. Throughput
==============

Each way, two cells of 512 data bits move per cycle at 800 MHz:

  2 x 512 bits x 800 MHz = 819.2 Gb/s

Writes never meet reads in a bank, because the allocator excludes the banks
that the ports and walkers read in the same SRAM cycle. Two port reads and two
walker reads exclude at most four banks, which leaves four of eight banks for
the two writes, or two of six. The bank count therefore does not change the
rate.

When both ports' next cells lie in one bank, one port waits a cycle, the ports
taking turns, and ``COLLISIONS`` counts the lost slot. If the cells of the two
ports were spread evenly and independently over eight banks, about one cycle
in eight would collide. This is an estimate, and the collision run
(``test=collision``) measures the real count.

Other stalls can also take slots that the target counts. None did in the
traffic of the workload run below, in which ``inN_ready`` stayed high in every
cycle. With independent streams, the first can lower ``inN_ready`` for single
cycles shortly before the first admission failure, on every bank count (*ports
and registers*, sections 4.1 and 8):

* A write waits while fewer than two open banks are left once those that the
  ports and walkers read are taken out. A bank takes at most one write per
  cycle and a written quarter rests for three allocations, so a bank is masked
  only while one of its quarters reports no free cell.
* A full deferred link queue holds back the links to its bank. A stream waits
  only once its builder's link or append queue is full as well.
* A correctable link error costs its port one egress slot (section 6.1).

The workload run (``test=workload``) measures the rate over at least 10,000
cycles at the ports. Its two streams send packets of equal length to the same
queue number on opposite ports, a traffic that has no collision and no
admission failure on any bank count. With independent streams every collision
leaves a cell behind, and on six banks admission fails within such a run
(*ports and registers*, section 8). Accepted cells must reach 818.4 Gb/s, and
delivered cells plus the slots lost to collisions must reach 818.4 Gb/s.

11. Clocks and modes
====================

The core clock ``clk`` enters on the south edge. ``clk_axi`` is made at the top
by a clock-gate wrapper (``tm_clock_gate``) whose enable is ``axi_phase``
registered on ``clk``. It rises at every second edge of ``clk`` and is high
for one high phase of ``clk``, so its duty cycle is 25%, not 50%. It is
declared as a generated clock on the gate's output with that waveform. It is synchronous to ``clk``, so the
slice has no asynchronous crossing. Paths between the two clocks are timed as
one-cycle paths of ``clk``. The chip's clock controller must drive
``axi_phase`` high and low in turn, and the testbench asserts that it does. The
exact edge relation is in *ports and registers*, section 5.

Table 7 gives the clocks in each mode.

======== ========= ============= ====================================================
Mode     Clock     Period        Notes
======== ========= ============= ====================================================
func     clk       1.25 ns       800 MHz at SS, 0.63 V, 100 C
func     clk_axi   2.5 ns        Generated, AXI4-Lite ports and registers
shift    clk       10 ns         Scan shift at 100 MHz. Every clock gate is
                                 transparent, ``clk_axi`` equals ``clk``, and every
                                 port is constrained on ``clk``.
======== ========= ============= ====================================================

The uncertainty is 40 ps for setup and 10 ps for hold at both levels. Hold is
also met at the FF corner.

12. Resets
==========

Resets are synchronous and active low, because the kit's scan flops have no
asynchronous reset. Data registers have no reset. ``rst_n`` resets the core
domain on ``clk``, and ``s_axi_aresetn`` resets the AXI4-Lite domain on
``clk_axi``. Each must be held for at least eight cycles of its clock. No port
accepts a transfer while the logic behind it is in reset.

Table 8 gives the outcome of each reset. The cycle-level rules are in *ports
and registers*, section 5, and this table does not change them.

============================== ====================================================
Reset                          Outcome
============================== ====================================================
``rst_n`` alone                Every queue is emptied, every cell freed and every
                               disabled queue enabled again. Open packets and cells
                               in flight are dropped without being counted.
                               ``inN_ready`` and ``outN_valid`` are held low. Status
                               counters and ``QUEUE_DISABLED`` clear, configuration
                               keeps its values, and the credit counters are not
                               reloaded. An AXI4-Lite access to a core-domain
                               register answers SLVERR.
``s_axi_aresetn`` alone        Configuration returns to its defaults, which are a
                               working setting, and traffic goes on. The AXI4-Lite
                               ready and response valid outputs are low. Status
                               counters keep counting, and the credit counters are
                               not reloaded.
Both at one ``clk_axi`` edge   As ``rst_n`` alone, with default configuration, and
                               the credit counters reload from the default
                               ``CREDIT_INIT``.
============================== ====================================================

Three rules came from the design review (findings R7, R8 and R12):

* Each bank's clock gate is also enabled by the bank's registered reset, so a
  core reset clears every bitmap even in a bank with no access pending. The
  bank's reset register is on the ungated clock.
* The credit counter is debited at the output register and takes every
  ``outN_credit``, during a core reset too. Only both resets together, or a
  write of ``CREDIT_INIT``, reload it. After a core reset alone the editor
  still holds the cells sent before it, and their credits come back later.
* ``inN_ready`` comes from a register and is gated by the core reset register,
  so no cell is taken at the first edge of a reset.

A four-state simulation from an unknown start checks that no control output is
unknown after reset.

13. Partitions and budgets
==========================

13.1 Levels
-----------

``tm_bank`` is hardened once and placed eight times (``u_bank_0`` to
``u_bank_7``). Table 9 gives the two levels.

============ ============================ ================= =========================
Level        Contents                     Signal layers     Supply
============ ============================ ================= =========================
tm_bank      Bank units and six SRAMs,    M1 to M5          Pins on M5
             about 20,000 cells
tm_slice     Top units, eight banks,      M1 to M7, over    M8 and M9, supply only
             about 17,000 logic cells     the banks M6
                                          and M7
============ ============================ ================= =========================

Every bank input is registered first, and every bank output except the link
return is registered.

13.2 Boundary budgets
---------------------

Each boundary path gets a share in each level's constraints. Each level
subtracts its own 40 ps of setup uncertainty, and every path keeps a further
100 ps for clock skew between the levels. For a bank SDC delay D, the bank
therefore gets 1.25 - D - 0.04 ns, and the top gets D - 0.10 ns. Table 10 gives
the three paths.

==================================== ========================= =========== ===========================
Path                                 Bank SDC                  Bank share  Top share
==================================== ========================= =========== ===========================
Top register to bank input register  Input delay 0.70 ns max,  0.51 ns     0.60 ns, about 300 um with
                                     0.05 ns min                           repeaters, and at least
                                                                           0.05 ns at FF
Bank output register to top register Output delay 0.75 ns max, 0.46 ns     0.65 ns
                                     0 min
SRAM to link pin (chain loop)        Output delay 0.81 ns max, 0.40 ns     0.71 ns
                                     0 min
==================================== ========================= =========== ===========================

Every bank input is driven by a register of the top, whose clock-to-output and
wire give at least 0.05 ns at FF. The bank therefore takes 0.05 ns as the
minimum delay of every input, in both modes, and its input registers need no
hold buffers against the bank's own clock tree. With a minimum of 0 the bank's
hold repair put 3,509 buffers in at the clock tree stage, and the routed bank
missed its utilization target (runs/015, *Asyut-TM slice: design review*,
finding R16). The top must keep every path into a bank at least 0.05 ns after
the mean clock arrival at the bank's registers at FF, which flat timing across
the hierarchy checks. In mode ``shift`` the maximum delays are 3.0 ns each way
and the minimum input delay is the same 0.05 ns.

Clock skew is held to 100 ps across the top's registers and the banks'
registers, measured flat across the hierarchy.

The static IR drop of 3% per rail is shared between the levels, because their
drops add: 1% inside the bank, measured from its M5 pins, and 2% at the top.

14. Floorplan
=============

14.1 Bank
---------

The data macros stand in two facing pairs, one macro of each pair mirrored, so
that both pin edges face a channel that holds that pair's lane codecs. Pins
leave on M4 straight into the channel. The check and link macros are stacked
between the two pairs, with the link macro toward the pin edge, and face a
third channel, the stack channel. The macros stand on an 8.64 um strip of rows,
and the bank's logic fills the band between their top edge and the pin edge.

The core is as wide as the five macro columns and three channels:

  width = 5 x 16.72 + 2 x 20.175 + 12.4 = 136.350 um (2,525 sites)

The pair channels keep the width of about 20 um at which their mouths route.
Pair channels of 22.4 um overflowed global route at their upper mouths, so the
stack channel takes the rest of the width (runs/015).

The height gives the 52% utilization target to the routed cells and the
macros. Cells count with their scan flops and macros count, and padding does
not. The cells at the floorplan are multiplied by an expected growth of 1.16,
for the port buffers, the scan enable tree and the repairs of placement and
routing. Table 11 gives the sum for the current netlist.

=========================================== ===================
Item                                        Area (um2)
=========================================== ===================
Four data macros, 16.72 x 84 um             5,617.9
Check and link macros, 16.72 x 42 um        1,404.5
Standard cells at the floorplan             1,787.5
Same with the expected growth, x 1.16       2,073.5
Cells and macros                            9,095.9
At 52% utilization                          17,492
Core, 136.350 x 129.600 um                  17,671.0
=========================================== ===================

The height is rounded up to a whole step of 2.16 um, on which the 0.27 um rows
and the 0.048 um M4 tracks meet. The core is therefore 129.6 um high, and the
die with its margins is 136.782 x 133.920 um. The band above the macros is
36.96 um high. Routed, the cells take 2,182.3 um2 and the bank is 52.09%
utilized (runs/015).

The plan's bank of 120 x 147 um could not escape its macro pins
(*Asyut-TM slice: design review*, finding R9). The bank took the plan's
fallback, a wider and lower bank with the top's logic in a band between the
rows, and has since been widened for its routed cells.

The pin edge is the north edge, which faces the top's band (the upper row's by
its mirroring). It holds all 1,816 signal pins of the bank. At the M5 pitch of
48 nm the edge has about 2,840 tracks, of which the pins would take 64% on one
layer, so they are spread over M3 and M5. The bank's pin-access report checks
the result.

14.2 Die
--------

The outline is an L, a 2:1 rectangle with its northeast corner (40% of the
width, 50% of the height) left to the egress packet editor. Five banks stand in
the lower row and three in the upper row, and the top's own logic fills a band
between the rows. The band's height sets the die. At 102.6 um the band's lower
layers were full along its whole length (runs/024), so the band is made at
least 128 um high. The figures follow from the bank's abstract, 136.782 x
133.920 um:

  column step = 136.782 + 12, down to the 0.144 um step = 148.752 um, channel 11.970 um

  height = 2 x 2.16 + 2 x 133.920 + 128 = 400.16 um (edge margins, rows, band)

  width  = 2 x 400.16 = 800.32 um, up to a multiple of 2.16 = 801.360 um

  height = 801.360 / 2 = 400.680 um, band 128.520 um

  notch  = x above 0.6 x 801.360 = 480.816 um, y above 400.680 / 2 = 200.340 um

Columns stand on a 0.144 um step, on which the bank's M3 and M5 pins meet the
top's tracks. The rounding to 2.16 um puts the half height and the notch corner
on rows. The lower row needs only 5 x 136.782 + 4 x 11.970 + 2 x 8 = 747.8 um
of the width. Table 12 gives the placement, with columns counted from 0 at the
west.

============== ==========================================================
Item           Placement
============== ==========================================================
Die            801.360 x 400.680 um, the notch x 480.816 to 801.360 um and
               y 200.340 to 400.680 um removed (about 256,900 um2)
Lower row      Banks 3, 4, 0, 6 and 7 at y 2.160 to 136.080 um,
               x = 7.920 + 148.752c for c = 0 to 4
Upper row      Banks 5, 1 and 2 at y 264.600 to 398.520 um in columns 0
               to 2, mirrored about the x axis
Band           y 136.080 to 264.600 um (128.520 um) west of the notch,
               continued east by the 64.260 um strip between the lower
               row and the notch
Open column    x 442.206 to 480.816 um, between the upper row and the
               notch
Channels       11.970 um between the banks of a row, open to top cells for
               27 um from the band, and along its whole length between
               lower-row columns 1 and 2
============== ==========================================================

The banks take 8 x 18,317.8 = 146,542.8 um2, 57% of the outline. Both rows face
the band with their pin edges. The rows start at the west edge, so the width
that the band adds opens the column between the upper row and the notch. The
strips along the die's edges, beside the rows at the west edge and east of the
lower row, and the far ends of the channels hold no logic. The synthesized top
cells, with their scan flops, take 12,908 um2 of the 88,126 um2 of open rows
(runs/024).

The banks are placed by read-return side. Banks 0 to 5 fill the three columns
along the band, and the two banks of each column form one step of the west
merge (3 and 5, then 4 and 1, then 0 and 2). Banks 6 and 7 stand under the
notch and form the east merge.

The ingress pins are spread over the west edge beside the lower row and the
band, and the ingress registers sit within reach of them. During global
placement, regions hold the west relaunch copy at the middle of the pin edges
of banks 0 to 5, the east copy in the strip above banks 6 and 7, and each
side's merge registers at the column nearest the notch's corner (column 2 in
the band, column 3 in the strip). Both egress ports leave on the notch's west
edge, on M6 and M4 in turn, port 1 in its lower half from 5 um above the corner
and port 0 in its upper half. Each egress pin ends 0.1 um short of the edge,
since the router holds the notch as wide metal. Rows stop 3.24 um short of each
bank's pin edge, so that the vias that turn the bank's 1,816 pins have room. Their output registers stand together in the open column
beside them. The strip under the notch therefore carries only the buses of
banks 6 and 7, and every M6 cut under the notch stays at 70% of its tracks or
less, which leaves room for the clock and supply vias. The AXI4-Lite block and
the clock and reset pins sit at the foot of the channel between columns 1 and
2 (pins at x 287.4 to 311.4 um), on the south edge.

Both ports' buses turn from the strip into the column at the notch's inner
corner, which is the most crowded spot of the top. Global placement keeps
cells out of the area within 8 um of the notch's west edge and 24 um below
the corner, the east merge registers stand half way up the strip, global
routing keeps 60% of M2 to M4 free within 16 um of the edge (30 um below and
10 um above the corner), and no M5 supply pair stands within 4 um of the
edge.

15. Power grid
==============

Supply enters the slice on M8 and M9, which carry supply only. Each rail's
bumps stand on a square grid 50.4 um apart, on M9 straps 2 um wide that repeat
every 7.2 um for each rail (a seventh of the bump pitch, so that a strap of
each rail runs under every column of its bumps). The M8 mesh below has a 2 um
strap of each rail about every 10.9 um across the whole outline: the pitch
divides the 262.44 um between the two bank rows' centre lines 24 times, and
each centre line lies half a period from a mesh pair. In the drop analysis M8
and M9 have 0.40 ohm per square, as much as M7, so the mesh takes about 37% of
M8 and 56% of M9. The top's rows have rails on M1 and M2 and M5 straps 0.12 um
wide, which rise to the mesh through via stacks. In the bank, M5 straps are the
supply pins, 25 for each rail, 5.4 um apart. They feed the standard-cell rails
on M1 and M2 and the macros' supply bars, which run on M4 across each macro.

Every fourth M7 track is reserved (section 18), so a grid shape on M7 must lie
in the 0.224 um gap between two reserved tracks, and a stack whose M7 pad
would touch one is dropped. The grid is therefore laid out on the 0.256 um
period of the reserved tracks:

* The top's M5 straps come in pairs one period apart and repeat every
  7.168 um (28 periods), centred in gaps, so every M5 strap meets every M8
  strap of its rail with a stack, and a cell in a 12 um channel between banks
  lies within about 3.6 um of a pair.
* The banks' pins follow no such period. Each bank gets an M6 strap
  0.544 um wide under each M8 mesh strap, which meets all 25 pins of its rail
  with a via, and M7 straps one track wide on the middle track of every gap,
  the two rails in turn, which join the M6 straps to the M8 straps above them.
  The thin M7 strap keeps 0.096 um from each reserved track, which leaves the
  chip's wires there their wide-metal spacing, and takes one of the three
  free tracks of each gap over the banks.
* The drop analysis takes each bank's current in at the middle of its supply
  pins, half way up the bank. Three pairs of M8 straps 0.48 um wide, 0.64 um
  from strap to strap with VSS lowest, run along each bank row's centre line,
  with M6 straps 0.544 um wide under them over each bank, so that a pin's
  current meets straps of its rail 0.32, 0.96 and 1.6 um from where it enters.
  M8 straps under 0.5 um wide need only 0.04 um between them, and the six
  stand more than 1 um from the mesh.

The drop analysis feeds each rail at its bumps. A bump's 16 um pad lies along
its M9 strap, so each bump is given as nine feed points 2 um apart along the
pad (``signoff/tm_slice_power.toml``, written by ``make power-sources``).

The floorplan stage counts every crossing of the top's M5 and M8 straps and
of the banks' pins and M6 straps, and stops if any lacks its via.

Static IR drop is held to 1% of the supply in the bank and 2% at the top
(section 13.2). Sign-off takes the macros' power as fixed estimates, 6 mW per
256x128 macro and 3.5 mW per 256x64 macro, which is 31 mW per bank and 248 mW
for the slice. The logic's power comes from the workload run's activity, and
at the top each bank counts with the power of its own sign-off run, about
49 mW. The grid's strap widths and pitches are set from these figures and are
checked by the drop analysis at each level.

16. Clock structure
===================

The clock pin sits on M7 at the foot of the channel between columns 1 and 2.
The trunk runs up that channel on M7 to the band and along the band on M6, east
and west, into the strip under the notch. Each bank takes its clock at its pin
edge from the band. Above leaf level, clock nets use M6 and M7 at the top and
M4 and M5 in the bank.

In the bank, the reset register is on the ungated clock, and every other
register and the SRAMs sit behind the bank's one clock gate. The SRAMs' clock
pins are balanced with the bank's registers rather than given a tree of their
own, because the chain loop launches from the SRAM and counts against the same
100 ps of skew. The ``clk_axi`` gate sits beside the AXI4-Lite block and feeds
only its registers.

Skew is held to 100 ps across the top's registers and all banks' registers,
and is measured by flat timing of the whole slice.

17. Scan
========

The slice has full scan with the kit's ``SDFH`` flops, which replace the
functional flops after the floorplan and are stitched in placement order after
a first global placement. Each bank has four chains and the top four, 36 in
all with eight banks, each brought to its own top port (``scan_in``,
``scan_out``). Where a chain passes from one branch of a clock gate to another,
a lockup latch is inserted. Shift runs at 100 MHz in mode ``shift``, with every
clock gate transparent while ``scan_en`` is high. ``scan_en`` is buffered as a
tree. A scan shift simulation passes a pattern through every chain.

18. Manufacturability rules
===========================

Three rules from the last switch's yield learning and the chip's integration
plan tighten the kit. They are applied by script at each level. Table 13
gives each rule, how it is applied and how it is checked.

================== =============================== ============================== ==========================
Rule               Requirement                     Applied                        Checked
================== =============================== ============================== ==========================
Clock layers       Clock nets above leaf level on  Layer range of the non-leaf    Zero off-layer clock trunk
                   M6 and M7 at the top and on M4  clock nets at each level       segments
                   and M5 in the bank
Padding            One site beside every cell      Placement padding of one site  Padding on every listed
                   whose master has five or more   on each side. Masters are      instance, with the list of
                   signal pins                     picked by their count of LEF   padded masters
                                                   pins that are neither power
                                                   nor ground, clock pins
                                                   included. SDFH has five (D,
                                                   SE, SI, CLK, QN) and is
                                                   padded.
Reserved M7        Every fourth M7 track kept for  A routing blockage on every    Zero shapes on reserved
                   the chip's routes over the      fourth M7 track over the whole tracks
                   block                           die
================== =============================== ============================== ==========================

Padding is empty space and is not counted in utilization. A rule report reads
every routed database of both levels, ECOs included, and gives the three
figures of the last column.

19. Targets
===========

Table 14 lists the targets of the requirements, where each is measured and
the figure of the last run that measured it.

=========================== =========================== ============================ ==================================
Target                      Limit                       Measured by                  Measured
=========================== =========================== ============================ ==================================
Core clock                  800 MHz at SS, 0.63 V, 100  Sign-off timing, both        Bank +61.6 ps at SS (run 026,
                            C                           levels, both modes           estimate); top +22.1 ps (run 033,
                                                                                     estimate)
Uncertainty                 40 ps setup, 10 ps hold,    Sign-off timing and SDC      Bank hold +10.5 ps at FF (run
                            hold also at FF             check                        026); top +8.1 ps (run 033)
Cell stream ports           625 ps input delay          Sign-off port budgets        Top pending
Egress stream ports         450 ps output delay         Sign-off port budgets        Top pending
AXI4-Lite ports             1,100 ps of 2.5 ns, each    Sign-off port budgets        Top pending
                            way
Skew                        100 ps across partitions    Flat timing of the slice     37.2 ps at SS, 26.5 ps at FF (run
                            and top                                                  036)
SLVT cells                  At most 25% of cells        Count in each level's final  4.49% of 236,043 cells, both
                                                        netlist                      levels routed (run 036)
Partition utilization       52%                         Floorplan check in CI, bank  52.35% routed (run 026)
                                                        placement
Channels between partitions At most 12 um               Floorplan check in CI        11.97 um (run 024)
Static IR drop              3% per rail, 1% bank and 2% Sign-off drop analysis at    Bank 0.33% (run 026); top 16.7%
                            top                         each level                   on VDD (run 035; 39.0% in run
                                                                                     033), over its limit
Chain turnaround            At most 4 cycles, read to   ``test=alternate``, flat     4 cycles in ``test=alternate``;
                            read                        timing of the chain loop     chain loop +9.8 ps flat at SS
                                                                                     (run 036, estimate)
Throughput                  819.2 Gb/s each way, less   ``test=workload``            819.2 Gb/s in and out; 43.07 Gb/s
                            bank collisions                                          of collision slots in
                                                                                     ``test=collision``
Size                        About 177,000 cells, 48     Sign-off size check, first   Bank 9,701 and top 74,676 cells
                            SRAM macros                 synthesis                    (run 031); the top is over its
                                                                                     bar
Manufacturability rules     Zero shapes on reserved     Rule report of every routed  Bank clean (run 026's database);
                            tracks, zero off-layer      database                     top clean (run 036; run 034 had
                            clock trunk segments,                                    18 trunk segments off M6-M7)
                            padding on every listed
                            instance
=========================== =========================== ============================ ==================================

The SRAM power of 6 mW and 3.5 mW per macro is an estimate given to sign-off,
not a target. Figures that rest on the SRAMs' typical-only view, such as the
chain loop's margin, remain estimates after they are measured.
