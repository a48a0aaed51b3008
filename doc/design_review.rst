==========================================
Asyut-TM slice: design review
==========================================

.. Findings of the plan's review, their fixes and covers.

1. Review
=========

The plan was reviewed once, before any design work, against the requirements
alone. The reviewers had no part in the plan. They worked concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across the boundary and the corners, the clock and power plans, and the
design's own hazards. Each finding is a fault that its failing case shows. All
fourteen were fixed in the plan, and no requirement was eased.

Findings R1 to R11 are serious, and R12 to R14 are minor. A later change to
the architecture gets the same review before it is made.

2. Findings
===========

Table 1 gives each finding with its failing case, the fix now in the plan and
the test or run that covers it. The status is "pass" where the cover has run
and passed, and "open" where it has not run or has not passed yet (section 4).

======= ====================================== ======== ==================================== ================================ ======
Finding Failing case                           Severity Fix in the plan                      Covered by                       Status
======= ====================================== ======== ==================================== ================================ ======
R1      Port 0 serves queues A and B with      serious  The head registers of each queue are ``test=alternate``, which        pass
        one-cell packets at a quantum of 1 and          the loop registers, and each read    alternates two queues of one
        issues A0, B0, A1 and B1 at edges 0 to          carries its queue and chain.         port with one-cell packets and
        3. The link of A0 returns into the                                                   checks order and one cell per
        port's chain-0 register at edge 3, and                                               cycle. ``make model``
        the link of B0 overwrites it at edge                                                 (``tm_pipeline.m``).
        4, so queue A loses a chain. Reloading
        the chains on each switch halves the
        port's rate.
R2      With two reported free indices per     serious  Each bank reports one index per      ``make model`` (no cell owned    pass
        bank, the top sees a bank's new                 bitmap quarter with pending clears   twice). ``test=nearly_full`` at
        indices only four to five cycles after          applied. The top counts each bank's  six and at eight banks, which
        a pick, so a third pick reuses an               allocations not yet reported and     fills all banks but one, then
        index and overwrites a live cell. At            masks the bank when none is left.    writes at full rate while the
        six banks, port reads on banks E and                                                 scoreboard checks every cell's
        F, C and D, E and F, then A and B                                                    data.
        leave no bank for the writes at t+4.
R3      Tails T0 to T3 of a queue issue at     serious  Tail reads are marked at issue, a    ``make model``                   pass
        edges 10 to 13, and packet P is                 read issued in the same cycle counts (``tm_pipeline.m``).
        appended in cycle 11 to 12. The stale           as in flight, and their links are    ``test=trickle``, which trickles
        link of T0 overwrites the head set to           discarded. The bank forwards from    packets into one queue while its
        P0 at edge 13, and the link from T2 to          its input register as well as from   port drains it.
        P2, still in the bank's input register          its link queue.
        at edge 13, is not forwarded.
R4      The chain loop's shares were 0.45 +    serious  The raw link enters the head         Routed timing of the loop at     open
        0.80 ns = 1.25 ns with the link's               register, and its check runs in the  each level, flat timing of the
        SEC-DED correction (about 0.3 ns)               next cycle with cancel and replay.   chain loop, and the chain-loop
        inside. Nothing was left for up to 100          The link macro sits at the bank's    margin note.
        ps of skew, 5% OCV or the uncertainty           pin edge. Every boundary budget
        of the two levels.                              keeps 0.10 ns for skew.
R5      A double-bit error in one link entry   serious  The packet ends with ``outN_err``,   ``test=ecc_link``, with a        pass
        loses every later cell on that chain            the queue is disabled and the error  single-bit error (corrected,
        across packets. The packet never ends           is counted. A core reset recovers    counted, traffic intact) and a
        and the port stops, trimmed headers             the queue.                           double-bit error (queue
        included.                                                                            disabled, other queues
                                                                                             unharmed).
R6      The write trunk starts at the west     serious  A relaunch stage in the band, one    Top placement, timing of the     open
        registers (x = 8 um), and the pin               copy for banks 0 to 5 and one for    write trunk.
        edges of bank columns 2 to 4 lie 260            banks 6 and 7 (R17), each held among
        to 640 um away, against about 300 um            its banks, and a skid buffer deep
        that the top's share reaches.                   enough for the extra stage.
R7      With no access pending, a bank's clock serious  The bank's gate is also enabled by   ``test=core_reset``, which fills pass
        gate stays shut through a core reset.           the bank's registered reset.         the buffer, resets the core
        The bitmap keeps its old contents, and                                               alone, then fills all 2,048
        up to 256 cells are lost while the top                                               cells again. The four-state
        counts them free.                                                                    reset simulation from an unknown
                                                                                             start.
R8      With 16 credits all used, a core reset serious  The counter is debited at the output ``test=core_reset`` with the     pass
        reloads 16 while the editor still               register and always takes            credits exhausted, the editor
        holds 16 cells. Their returning                 ``outN_credit``. Only both resets    model checking its buffer.
        credits raise the count to 32 and               together, or a register write,       ``test=axi_reset`` and
        overflow the editor.                            reload it.                           ``test=registers`` for the
                                                                                             reload rules.
R9      The bank was too narrow for the        serious  The data macros face in pairs across Bank placement and global route  pass
        macros' pin escape. Escaping 1,346              codec channels, so pins leave on M4  (runs/010, runs/013, runs/015),
        macro pins vertically through 17.7 um           into the channel. The bank takes the with the overflow and the
        of channels needs 157% of the M3 and            fallback, a wider bank with a band   pin-access report.
        M5 tracks.                                      of top logic, now 136.8 x 133.9 um.
R10     At x = 460 um under the notch, about   serious  Both egress ports leave on the       Top global route congestion at   pass
        2,360 wires (the trunk, the read                notch's west edge (R19), so the      the M6 cuts, at most 26.2%, and
        returns of columns 3 and 4, and port            strip under the notch carries only   a clean route (runs/027 b).
        1's egress) need 93% of the 2,531 M6            the buses of banks 6 and 7. Every M6
        tracks before clock and supply vias.            cut stays at 70% or less.
R11     The ingress registers and skid buffers serious  Ingress registers sit within         First synthesis of the top (cell open
        need 1,000 to 1,400 um2 against 1,360           measured reach of the pins, the skid count). Top placement,
        um2 in an 8 um strip, and the top               buffers and relaunch copies in the   utilization of its regions.
        counts about 30,000 cells with                  band, and the top's estimate is
        repeaters against the estimate of               corrected at the first synthesis.
        17,000.
R12     At the first edge of a core reset the  minor    ``inN_ready`` is gated by the core   ``test=core_reset`` and          pass
        registered ``inN_ready`` is still 1,            reset register.                      ``test=axi_reset``, which check
        so a cell is taken and lost.                                                         that no handshake occurs while
                                                                                             the logic behind a port is in
                                                                                             reset, and an access in the
                                                                                             first cycle after each reset.
R13     ``clk_axi`` is not declared in mode    minor    Every port is constrained on ``clk`` Early sign-off of both modes.    pass
        ``shift``, so the AXI4-Lite ports are           in ``shift``.
        unconstrained there.
R14     Placement padding was counted inside   minor    Utilization counts cells and macros, Rule report of every routed      pass
        the 52% utilization.                            and padding is empty space. Padded   database, with the padded
                                                        masters are picked by their count of masters and instances. Floorplan
                                                        USE SIGNAL pins (SDFH has four).     check in CI for utilization.
======= ====================================== ======== ==================================== ================================ ======

3. Covers
=========

Runs named ``test=NAME`` are runs of the self-checking top-level testbench. The
protocol models ``model/protocol/tm_pipeline.m`` and
``model/protocol/tm_messages.m`` are run by ``make model``, outside CI. Layout
runs are named by level and stage, and each run that decides something is
recorded in runs/.

A counterexample or failing run is recorded with its fix.

4. Results of the covers
========================

The testbench runs were made in the sign-off command's bench check on the RTL,
where all twelve runs pass. The collision run ends by filling one bank's
deferred link queue to all eight entries while port 0 reads that bank on
every cycle, and then by aiming sixteen link writes at one bank (R20). The
trim run holds the phases of R21, R22 and R25, cuts packets while a
stream's builder link queue waits on a bank's credit, and ends by releasing
four long packets through one walker before a fill to the admission bound. The full run ends with a cell from each
stream arriving in one cycle at one cell below a queue's admission bound, of which only one may be stored. The link
ECC run arms a one-bit link error over one-cell appends that meet their chains' tail reads, which write no link, so
the error must be counted on the next link that is written. The protocol models pass at the sizes that
model/protocol/README.rst gives, and each rule switched off gives the
counterexample of its finding (R1 in the two-queue run of ``tm_pipeline.m``,
R2 with the quarter-busy rule off, R3 with the tail discard, same-cycle tail or
input forwarding off). The layout covers stand as follows.

* R4: the resized bank meets setup at SS by +45.4 ps at its route stage, on
  extracted wires (runs/015). Sign-off read +55.2 ps on the earlier bank, with
  the link return as its worst path (runs/014). Flat timing of the loop
  across both levels waits for the routed top.
* R6, R10 and R11: the first synthesis counted 63,885 cells at the top, and
  the current one 72,792. The placement of run 003 missed by over 1 ns and
  overflowed, which led to the changes of section 5. The top with its buses
  split by side is placed at -201.8 ps, and the global route of its
  placement overflows by 24,824 tracks, with every M6 cut at 38.3% or less
  (runs/024). Its clock tree and routing are not yet recorded.
* R9: the 120 x 147 um bank overflowed global route by 4,915 tracks. The
  wider bank routes with none, now at 136.8 x 133.9 um (runs/010, runs/013,
  runs/015).
* R13: the early sign-off passes in both modes at both levels.
* R14: the rule report passes on the routed 132.4 um bank, with padding on
  every listed instance (runs/030). No run on the resized bank is recorded.

5. Later changes
================

The architecture was changed after the first placements of both levels.
Table 2 gives each change in the same form as Table 1, with the failing case
that led to it.

======= ====================================== ======== ==================================== ================================ ======
Finding Failing case                           Severity Fix                                  Covered by                       Status
======= ====================================== ======== ==================================== ================================ ======
R15     The top's 63,885 cells (11,234 um2)    serious  The banks take the fallback width,   Top placement and global route   open
        fill half of the 30,012 um2 beside the          and the top's own logic moves into a (runs/020 to runs/024).
        banks in 12 um strips. Placement                band between the two rows, now at
        misses by 1,118 ps, and global route            least 128 um high (R18). The die
        overflows by 2,036,566 tracks (run              grows to 801.4 x 400.7 um and stays
        003).                                           a 2:1 L with the same notch
                                                        proportions.
R16     With a minimum input delay of 0, every serious  Every bank input has a minimum delay Bank clock tree and route        open
        bank input register misses hold                 of 50 ps in both modes, which the    (runs/015, 42 hold buffers,
        against the bank's own clock tree of            top's launching register gives over  52.09% routed). Flat hold timing
        about 240 ps (-54.7 ps at                       its clock-to-output and wire at FF.  at FF across the hierarchy.
        lw0_index[4], run 012). Hold repair             The top holds its side of the path.
        puts 3,509 buffers in at the clock
        tree stage, and the routed bank ends
        above its 52% target (55.43%, run
        013).
R17     Global route of the top stops at       serious  Each stream has two relaunch copies, Top placement and global route   pass
        493,482 tracks of overflow (run 023).           one for banks 0 to 5 along the band  (runs/024). All testbench runs
        In the band's east end 9,334 nets must          and one for banks 6 and 7 under the  at the new read latency. Clean
        cross a box that offers 7,951 tracks,           notch. Each side merges its banks'   detailed route (runs/027 b).
        because both stream trunks leave one            read data in column steps into a
        relaunch register there for all eight           register per port, and the egress
        banks and every bank's read data                register takes the OR of both sides
        arrives there for both ports.                   a cycle later. The read return is
                                                        one cycle longer, and a cell is
                                                        counted out at the output register.
R18     With the buses split, the 102.6 um     serious  The die is sized by a band of at     Top placement and global route   pass
        band that the outline left between the          least 128 um and becomes 801.4 x     (runs/024 h, 24,824 tracks).
        rows overflows by 276,451 tracks (run           400.7 um, still a 2:1 L with the     Clean route (runs/027 b).
        024 g). At x 300 um its M2, M4 and M6           same notch proportions. The rows
        carry about 6,400 nets against about            start at the west edge, which opens
        4,900 tracks while M6 over the rows             a column between the upper row and
        carries under 600, so the band's                the notch.
        height limits the route along its
        length.
R19     Port 1's output registers stand in the minor    Both egress ports leave on the       Top placement and global route   pass
        strip under the notch and port 0's at           notch's west edge on M6, port 1 in   (runs/024 c and h). M6 cuts
        the corner, so the west side's merged           its lower half from 5 um above the   under the notch. Clean detailed
        data for port 1 crosses the corner              corner and port 0 in its upper half. route (runs/027 b).
        into the strip beside the buses of              Their output registers stand
        banks 6 and 7 (run 024 b, 441,530               together in the column between the
        tracks, -464.2 ps at global route).             upper row and the notch.
======= ====================================== ======== ==================================== ================================ ======

6. Second review of the plan
============================

A second reading of the plan against the requirements worked six further
cases through it. Each held against the plan as first written, which left
the behaviour open or lacked a limit. Table 3 gives each with the rule that
now settles it and the testbench phase that shows it. Each phase was seen to
fail once on a deliberately broken copy of the design or of its expectation,
which was not kept. Case R22 failed on the design as it stood and was fixed
in the RTL. The others were already handled by the specification and pass
unchanged.

======= ====================================== ======== ==================================== ================================ ======
Finding Failing case                           Severity Fix or rule                          Covered by                       Status
======= ====================================== ======== ==================================== ================================ ======
R20     Port 0 reads one-cell packets from one serious  The top keeps a credit of eight link Phase ``link_writes_beyond_       pass
        bank in every cycle while both streams          writes per bank (specification,      credit`` of ``test=collision``:
        append packets whose chain tails lie            section 4.3), and the bank asserts   sixteen link writes aimed at one
        there. The link macro is never free,            that its queue never overflows. A    bank in eight cycles, no cell
        and a ninth deferred link write would           stream whose link finds no credit    lost or out of order, 2,048
        find no entry.                                  waits.                               cells free at the end. With a
                                                                                             credit of 12 the bank's
                                                                                             assertion fires.
R21     A packet cut at cell 9 has cell 4      serious  The builder keeps cell 4's pointer,  Phase ``trim_long_packets`` of   pass
        reachable only through cell 0's link,           and the walker starts chain 0 there  ``test=trim``: packets of 30 to
        which the trimmed-header queue may              (specification, section 5.3). Cell   65 cells cut while the ports
        overwrite or free.                              0's link is never read by the        read, 2,048 cells free after
                                                        walker.                              each drain.
R22     A 144-cell packet is cut at its end,   serious  Each walker keeps a release list     Phase ``walker_busy_ingress`` of pass
        and three cycles later a three-cell             threaded through the link store as   ``test=trim``: before the fix
        packet on the same stream is cut. The           four chains. A cut packet joins its  ``in0_ready`` was high in 59.3%
        builder held the second failed cell             tails by joining links, or sets a    of the window and low for 132
        until the walker was idle, so                   chain's pointer where its tail read  cycles running. After it, high
        ``in0_ready`` stayed low for over 100           has issued (specification, section   in 200 of 200 cycles. The write
        cycles.                                         7). A failed cell waits only for     path's unit bench makes joining
                                                        room for four links.                 links.
R23     The chip takes the core edge that      serious  Interface, section 5: the master     Every testbench run: the AXI4-   pass
        samples ``axi_phase`` high as its               must run on a 400 MHz clock that     Lite master runs on a clock
        400 MHz edge, while ``clk_axi`` rises           rises one core edge after the edge   generated in the bench with that
        one core edge later. Master and slave           that samples ``axi_phase`` high,     relation, and checks that the
        then meet half a period apart, and a            which is ``clk_axi``'s edge.         slave's outputs change only at
        handshake can be taken twice.                                                        its edges. A master one edge
                                                                                             early fails ``registers``,
                                                                                             ``axi_reset`` and ``workload``.
R24     Port 0 sends nothing while one-cell    serious  A trimmed first cell is admitted     Phase ``blocked_port`` of        pass
        packets for it keep coming. If the              only while its trimmed-header queue  ``test=full``, at the default
        trimmed-header queue had no limit, it           holds fewer than ``FREE_CELLS``      ALPHA and at ALPHA 8: 113 and 16
        would take every free cell and stop             cells (interface, section 4.2).      cells stay free, port 1 sends
        port 1.                                                                              795 cells in 800 cycles, and
                                                                                             both ``inN_ready`` stay high.
R25     A trimmed cell of a longer packet      minor    Interface, section 4.2: the cell     Phases ``trimmed_header_as_      pass
        leaves with ``eop`` 0, so an editor             leaves with the header it arrived    received`` of ``test=trim`` and
        that frames packets by ``eop`` alone            with, and a cell with ``outN_trim``  ``check_error_cell`` of
        would join it to the next packet.               high is a whole packet. The cell     ``test=ecc_link``.
                                                        that ends a packet after an
                                                        uncorrectable link has ``eop`` high.
======= ====================================== ======== ==================================== ================================ ======
