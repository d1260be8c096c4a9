===============================
Instruction cache design review
===============================

.. sectnum::

The architecture of the instruction cache was reviewed against the
requirements before design work began. Each finding below was shown with a
concrete failing case, and the architecture was fixed before the
specification was written. A second review of the rules for flush, tag repair,
fetch queue storage and snoops added five cases, SR-1 to SR-5. Sections cited
are those of the Instruction cache specification unless another document is
named.

Severity is serious when the failing case delivers wrong code, loses a locked
line, stops a port or misses a sign-off target, and minor when it costs
performance or hides a figure. A testbench run is named by its ``+test``
argument. Unless a row says otherwise, the runs were made on the RTL of this
revision at ``FQ_DEPTH`` = 5 with seed 1, and layout runs are named as in the
run table. The status gives the outcome of those runs, or says what has not
been run.


Findings
========

The findings of the review of the architecture are listed below.

.. list-table:: Findings of the architecture review
   :header-rows: 1
   :widths: 6 7 27 26 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-01
     - serious
     - A snoop of line L is taken one edge before a fill buffer holding data
       from before the write installs L. The snoop reads the tag copy before
       the install, the buffer is marked stale only as the install commits,
       and L stays valid with old code. A snoop read and an install write can
       also collide on the single-port tag copy 2.
     - ``snoop_ready`` is low in the cycle before an install writes copy 2.
       The snoop unit also clears a way that receives its line at edge 2, and
       the stale buffer reads the line again (sections 7.2, 9.1, 9.3).
     - ``snoop``, which sweeps the snoop of L from 4 edges before its read
       returns to 3 edges after its delivery, one fresh line for each offset,
       and fetches L again afterwards. Pipeline model (section 14.2), which
       covers installs from 3 edges before to 3 edges after the arrival.
     - Passes. The pipeline model passes
   * - DR-02
     - serious
     - A port is flushed while a hit or miss is in flight, and the entry is
       reused. The late group, tagged only with port and entry, lands in the
       new request's entry and wrong code is delivered.
     - A generation bit per entry travels with every lookup and waiting bit,
       and the flush cancels everything of the port in flight (section 10,
       see SR-1).
     - ``flush``, with flushes 0 to 9 cycles after a hit and after a miss,
       the queue refilled twice before the old groups return, and random
       traffic with flushes in 3% of the cycles on every port. The check
       bench, which runs every test with a checker in each queue entry that
       reports any result of an old generation reaching the entry.
     - Passes. The check bench passes every run without a report
   * - DR-03
     - serious
     - A lookup of victim V reads the tags one slot before L is installed in
       V's way, then reads the data after the install, and returns L's data
       for V's address with good parity. Installs also collide with lookups
       on the single-port macros.
     - The install is a slot of pipe B granted ahead of the ports, writing the
       tag copies at its tag edge and the data at its data edge, and
       delivering to every waiting entry in the same slot (section 7.2).
     - ``latency``, with hits on all four old lines of a full set placed at
       each slot from 4 before to 10 after the return of a fill that evicts
       one of them. ``throughput``, in which each of four ports must get at
       least a fifth of the groups. ``workload``.
     - Passes
   * - DR-04
     - serious
     - One line ends up in two ways. Two ports miss on L while every fill
       buffer is busy and both misses allocate, a lookup just after an install
       misses on the old tags, or the walker installs a line already present
       in another way. A two-way hit then reads a third way's data.
     - A miss joins a miss slot of the same line until the slot is offered
       for its install, and a later miss of the line is looked up again and
       hits. The walker looks each line up first and invalidates another
       copy at its install. A multiple hit invalidates every hitting way,
       counts as a tag error and reads the line again (sections 7.3, 8.4,
       12).
     - ``workload``, with same-line misses from several ports and every fill
       buffer busy. ``preload`` of a resident line into each way.
       ``axi_error`` with one failing read that several ports wait for.
       ``parity`` with a second way given the same tag. RTL assertion of at
       most one hit per lookup. ``preload`` with a walker fill against an
       install and against a flushed miss of the line's other way.
     - Passes. The walker case failed on the RTL of freeze, whose walker kept
       a line in two ways when a flushed miss had reserved the other way;
       fixed after freeze (record Refetch and walker fixes after RTL freeze)
   * - DR-05
     - minor
     - Two ports each jump to ten new lines. Twenty misses arrive within ten
       cycles, four can allocate, and the miss queue has no stated depth, so a
       miss is lost or the queue must hold 36 triplicated addresses.
     - Eight miss slots share the four fill buffers. A miss that finds no
       free slot returns its entry to the unissued state and is looked up
       again (section 7.1).
     - ``workload``, with miss bursts on every port over pools of lines
       larger than the cache. ``flush`` and ``snoop`` with four fill buffers
       held and further misses queued.
     - Passes
   * - DR-06
     - serious
     - After ``rst_n`` alone, the ``clk`` side of the APB3 toggle handshake
       sees request and acknowledge unequal and performs the last write again.
       After ``prst_n`` alone it performs an access that was never made. An
       access during a ``clk`` reset cannot be refused without the ``clk``
       reset state on the ``pclk`` side. Where one domain's reset clears that
       side's handshake flops asynchronously, the skew of its tree lets a
       ``clk`` edge see the request synchronizer cleared and the acknowledge
       not yet, so a lone ``prst_n`` performs the last write again, with a
       whole or partly cleared command. Where the other domain's copy of a
       reset decides at one edge what that domain's flops load, a short
       ``rst_n`` lets the ``clk`` side take the bridge's toggle before the
       bridge clears it, and an assertion near an edge leaves a register
       partly written or an answer partly reset. Where ``prst_n`` clears
       the bridge's transfer state at once, an APB3 master reset with the
       bridge that still selects it at the next ``pclk`` edge makes the
       bridge send an answered write again, or one whose setup phase was
       cut, as the link flag falls, and the ``clk`` side performs it when it
       sees the toggle first.
     - No flop that the other domain reads has a reset, except the bridge's
       link flag, which crosses through its own synchronizer. While the
       ``clk`` side sees the flag low it acknowledges requests without
       performing them. The bridge's transfer state has no reset and is
       cleared at ``pclk`` edges, and the ``clk`` side passes the request
       toggle through one stage more than the flag, whose path is bounded
       to 4.0 ns, so a request sent at or after the fall of ``prst_n`` is
       not performed. The bridge refuses new accesses on a copy of
       ``rst_n`` sampled at ``pclk`` edges. A sent access is answered by the ``clk`` side, which makes the
       response an error when its own reset, sampled at ``clk`` edges, was
       low at the access edge or the next (section 3.2).
     - ``reset``, with ``rst_n`` in the middle of an APB3 write and of a read
       at four points each, ``prst_n`` in the middle of a write with the
       master reset and with the transfer held, an access in the first cycle
       after each reset ends, and accesses during ``rst_n``. ``apb``. In
       every run, a check that no port offers or takes a transfer in reset
       or at the first two edges after ``rst_n`` rises. The reset skew bench
       (``make reset-skew``): the registers alone, with delays on named reset
       pins and register inputs. After one write of each of four kinds,
       ``prst_n`` alone at 61 offsets across a ``clk`` edge and ``rst_n``
       alone at 61 offsets across a ``pclk`` edge, with the held command's
       reset 0.3 and 0.05 ns late, and a 1 ns ``prst_n`` pulse with the
       request register's reset 6 ns late. After three writes, ``rst_n``
       pulses of 1 to 16 ns at twelve phases of ``pclk`` at 25 MHz and of 100
       and 400 ns at 5 and 2 MHz, at zero delay. ``rst_n`` across the edge
       that registers a read's answer, with the bridge's copy of ``rst_n``
       0.3 ns late; ``prst_n`` across the edge that performs a held write of
       ``LOCK`` with its bits 0 to 0.3 ns apart; ``rst_n`` across the edge
       that takes a write with the bridge's error flag 0.2 ns late. With the
       APB3 master reset with the bridge (``apb_psel`` and ``apb_penable``
       0.3 to 3 ns after ``prst_n``, in some cases ``apb_paddr`` first) and
       the link flag 0.5 to 3 ns later than the toggle, ``prst_n`` 0.05 to
       2 ns before the edge that registers a write's answer, the edge after
       it and the edge that ends its setup phase, at four ``clk`` phases.
       The handshakes of releases 2.0, 2.1 and 2.2 fail these (``make
       reset-skew-planted``, ``make reset-skew-planted-release21``, ``make
       reset-skew-planted-release22``). After a 100 ns ``rst_n`` pulse that
       rises at twelve phases, a write whose access phase begins at one of
       the first three ``pclk`` edges after the rise must be refused, which a
       bridge with its
       ``rst_n`` synchronizer bypassed fails (``make
       reset-skew-planted-bypass``).
     - Passes
   * - DR-07
     - serious
     - Tag copy 2 has no parity check, so an upset there hides a line from
       snoops. A tag error in a locked way made the line be read into that
       way, evicting the locked line and duplicating the requested one. A
       stuck bit turns every lookup of the set into a miss.
     - Parity is checked on valid ways only, and a bad lane disqualifies only
       its way. The lane is rewritten from the other copy and the lookup
       replayed. The snoop unit counts a bad lane as a match. The hard-fault
       rule was later revised (SR-2, section 8.3).
     - ``parity``, with tag errors in copy B, in copy 2 (found by a snoop of
       the line and of another line of the set) and in a locked way, a stuck
       tag bit, and data, byte-parity and predecode errors, also in a locked
       way.
     - Passes
   * - DR-08
     - serious
     - After a ``WINDOW`` change, a line of the old window hits for an address
       of the new one, because tags hold only bits 26 to 12, and a read issued
       under the old window installs afterwards. A refetch bound to a way that
       is then locked and preloaded overwrites the preloaded line.
     - A ``WINDOW`` write invalidates every line, replays the lookups in
       flight and marks every read in progress not to install. An install is
       dropped when its way was installed or reserved after its own
       reservation. ``LOCK`` changes only later victim choices (sections 7.4,
       11).
     - ``config``, with a ``WINDOW`` write while 16 lines are cached and 4
       reads are held, and ``WINDOW`` and INVALIDATE writes beside random
       traffic. ``preload``, with a ``LOCK`` change and a walk started while
       a refetch is held.
     - Passes
   * - DR-09
     - minor
     - After ``rst_n`` alone the interconnect returns beats of reads issued
       before the reset under IDs that new reads reuse. A stale buffer that
       reads again at once takes the first read's beats as its own.
     - ``rst_n`` also resets the interconnect (Instruction cache integration
       notes, section 1). A stale buffer reads again only after its first
       read's beats have returned (section 9.2).
     - ``snoop``, with snoops of lines whose reads are outstanding and
       returns out of order and interleaved across IDs, and a memory model
       that fails any second read on an ID. ``reset`` in mid-traffic with the
       memory model reset by ``rst_n``. ``workload`` and ``axi_error`` with
       stray beats on idle IDs.
     - Passes
   * - DR-10
     - serious
     - An outline sized at 62% of the synthesized area before scan insertion
       starts placement at about 69% and reaches 77% after the clock tree and
       repair.
     - Starting utilization is counted on the netlist that enters placement,
       scan flops included (section 17.1).
     - Outline derivation by the floorplan script, and the outline frozen
       from the netlist of RTL freeze. Utilization in the run table, runs
       ``icache_27_place`` and ``icache_27_grt``.
     - Met. 62.0% at the start, 66.1% after placement, 68.3% after the clock
       tree, repair and global route (``icache_27``)
   * - DR-11
     - serious
     - A first macro arrangement put 3,300 um of macros in one row of a
       3,715 um core. Its channels were under 70 um wide and had to carry
       about 450 north-south nets against about 300 tracks, and the refill
       engine did not fit its gap.
     - Three macro rows, channels of at least 80 um with soft blockages, the
       refill and snoop logic in the middle band, and a count of the nets per
       opening before placement (section 17.3).
     - Net count per opening and passage before placement, and overflow of
       the first global route, runs ``icache_3_grt`` to ``icache_27_grt``.
       Detailed route of the final layout, run ``icache_27_route``.
     - Partly met. Detailed routing ends with no violation. The netlist of
       RTL freeze routes globally with no overflow (``icache_26``). The
       present netlist overflows by 1 track on one edge north of bank 1's
       first data macro (``icache_27``), which the CI flow check lists as
       open
   * - DR-12
     - serious
     - A clock trunk fed from the west end puts the port 0 and port 3
       registers about 1.4 ns apart at the slow corner, beyond sign-off's
       0.5 ns port-skew bar, and costs the bank 1 to port 0 response path the
       same.
     - Trunk to a root at the centre, an H-tree of equal branches to the
       taps, and a macro branch from the same root (section 18).
     - Clock report by region at each corner (``make clock-report``) on the
       final layout, run ``icache_27``. Sign-off's clock check, run
       ``signoff_5``.
     - Met. The port registers are within 0.16, 0.10 and 0.06 ns of their
       mean at the slow, typical and fast corners (``icache_27``).
       Sign-off's port skew is 0.184, 0.114 and 0.074 ns at the slow,
       typical and fast corners, against 0.5 ns (``signoff_5``)
   * - DR-13
     - rejected
     - The locked size of 190,000 cells lets synthesis reach 285,000 cells,
       above what signs off on this machine.
     - No change. The limit is a ceiling for the count's variation with
       synthesis settings. ``FQ_DEPTH`` is set at the first synthesis to come
       nearest 95,000 cells, where capacity is judged (section 2).
     - Cell count at each depth from 3 to 10, runs ``synth`` and
       ``synth-depth-3`` to ``synth-depth-10`` (record Cell count against
       the fetch-queue depth).
     - Done. Depth 5 gives 95,735 logic cells and is the default
   * - DR-14
     - minor
     - Hold into the macros is larger at the slow corner (data 1.02 ns,
       address 0.85 ns) than at the fast one, sign-off checks hold at every
       corner, and the kit's fast macro views are at -55 C.
     - Hold is met at every corner. Delay cells at the macro inputs are
       budgeted, and the early macro clock is set with hold in view
       (sections 15, 18).
     - Sign-off hold at every corner, run ``signoff_5``. Flow hold after
       the ECOs, run ``icache_27``.
     - Met. Sign-off's worst hold slack over both modes and every corner is
       0.113 ns, at a data input of a companion macro at the fast corner,
       and 0.379 ns at the slow corner (``signoff_5``). The final netlist
       holds 370 delay cells, 74 of which drive a macro data input directly
   * - DR-15
     - minor
     - A snoop figure counted from acceptance hides the cycle in which
       ``snoop_ready`` is low.
     - The figure counts from arrival, the first edge with ``snoop_valid``
       high. The bound stays 4, and the design gives 3 (section 9.1).
     - ``snoop``, which fails unless ``snoop_ready`` was seen low while a
       snoop waited.
     - Passes
   * - DR-16
     - minor
     - IR drop fed over every top strap reads under 1% and shows little.
     - Sources where the cluster's grid meets the block's TopMetal2 straps,
       with the whole 3% given to the block from there (section 19).
     - Sign-off IR drop with cluster sources, run ``signoff_5``.
     - Met. The worst static drop is 1.37% on VDD and 1.40% on VSS, against
       3% (``signoff_5``)
   * - DR-17
     - minor
     - With ``FQ_DEPTH`` below 7, a registered ``req_ready`` frees an entry
       one edge late, and a port alone reaches D/7 instead of D/6.
     - Below 7, ``req_ready`` depends on ``rsp_ready`` within the cycle, with
       1.35 ns for the path. At 7 and above it is registered (section 6.4).
     - ``throughput`` at the default depth of 5, which needs 825 groups in
       1000 cycles. Every run at depth 3 in the bench that wraps the
       testbench with that depth.
     - Passes with 833 groups. At depth 3 it passes with 500


Second review
=============

The cases of the second review are listed below. Each held for the
architecture as first written and is settled in the specification.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 6 7 27 26 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - SR-1
     - serious
     - Every fill buffer waits on a slow read. Port 0 misses on line X in entry
       3 with generation 0, and the miss waits in the miss queue. A flush
       clears waiting bits only in the fill buffers. Entry 3 is allocated twice
       more, back to generation 0, for line Z, which also misses. X's read
       returns, matches port, entry and generation, and X's code is delivered
       as Z's.
     - A flush cancels, at the flush edge, every lookup, replay, waiting bit
       and delivery of the port. A miss slot in the miss queue left without
       waiting bits is freed, unless it is a walker fill or a refetch, which
       restore their line. The generation bit stays as a second check
       (section 10).
     - ``flush``, with four fill buffers held, a flushed miss in the miss
       queue that must never be read, and its entry reused twice before the
       reads return. Flushed fills must still install. A locked line's
       refetch flushed at each edge from 2 to 13 after the request, and with
       every fill buffer busy.
     - Passes. The refetch case failed on the RTL of freeze, which freed a
       flushed refetch's queued slot and left the locked way empty; fixed
       after freeze (record Refetch and walker fixes after RTL freeze)
   * - SR-2
     - serious
     - A stuck tag bit is repaired, the lookup replayed, and the bad bit read
       again as a first error, so repair and replay repeat and the port stops.
       A single upset in a locked way read by two lookups in consecutive
       cycles is taken as hard, and the locked line is lost.
     - The lookup waits and is replayed only after the repair write. The
       error is hard only if the first lookup that reads the word after the
       write finds it bad again. Earlier reads are replayed and not counted
       (section 8.3).
     - ``parity``, with a stuck bit in copy B, and with one upset in a locked
       way read by ports 0 and 1 in consecutive cycles, which must give one
       count, no hard fault and no read.
     - Passes
   * - SR-3
     - serious
     - A group passes its cycle 5 check and waits in a fetch queue while the
       core holds ``rsp_ready`` low. An upset flips a stored instruction bit,
       and the core executes it with ``rsp_error`` low and nothing counted.
       The testbench injected errors only into the macros.
     - Each queued group keeps its 16 byte-parity bits and its predecode
       parity bit. The delivery register is checked in every cycle that it
       waits. A bad group is withheld, counted, logged as type 7 and looked up
       again (section 8.2).
     - The upset bench, which wraps the testbench and flips a bit of each
       port's delivery register while ``rsp_ready`` is low. The sign-off
       testbench cannot reach these flops.
     - Passes
   * - SR-4
     - serious
     - Set S, way W holds line T with a bad lane in copy B, and a fill buffer
       has chosen W for line N. The repair reads T's tag from copy 2, N is
       installed, and the repair then writes T's tag over N's in copy B, so a
       fetch of T returns N's code. The repair's read of copy 2 also takes the
       port from a snoop lookup, and the snooped line stays valid.
     - Installs and repairs of a pipe are made by one slot sequencer, so no
       install falls between a repair's copy 2 read and its write. A repair
       whose way has been invalidated by then is cancelled, and the waiting
       lookup is replayed. ``snoop_ready`` is also low in the cycle before a
       repair reads copy 2. Installs and repairs write only their own lanes
       (sections 5.3, 8.3, 9.1).
     - ``parity``, with an install of the same set and way swept from before
       a repair's copy 2 read to after its write. ``snoop``, with a snoop of
       the line swept across its repair.
     - Passes
   * - SR-5
     - serious
     - The fabric sends the snoop when it accepts a write that still sits in
       a write buffer. The cache clears the line, another core misses on it,
       and the AXI4 read returns the old data, which is installed and never
       snooped again.
     - A rule for the chip integration. ``snoop_valid`` may rise only when
       every AXI4 read issued from then on returns the written data
       (Instruction cache interface, section 10). Reads are non-bufferable.
       The testbench's memory model applies a write no later than the snoop's
       arrival.
     - ``snoop``, with the memory written before the snoop's arrival and a
       miss swept so that its read is issued at each edge around the arrival.
     - Passes


Changes after the reviews
=========================

The design has changed in the ways below since the two reviews. None of these
changes has yet had a review of its own. Each row names what checks it so
far.

.. list-table:: Changes after the reviews
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Checked by
   * - ``FQ_DEPTH`` default 5 instead of 10 (section 2)
     - Depth 5 comes nearest the planned 95,000 logic cells at the first
       synthesis. ``req_ready`` then depends on ``rsp_ready`` (DR-17).
     - DR-13 and DR-17 runs
   * - Eight miss slots share the four fill buffers, and the miss queue is
       the slots that wait for a buffer (section 7.1)
     - A slot keeps its place from the miss to the end of its delivery, and
       seven cycles more after an install, which is the record that late
       misses of the line are checked against.
     - DR-04 and DR-05 runs
   * - Joins end at the offer of a slot to its sequencer, and later misses
       of the line are looked up again (section 7.3)
     - The sequencer takes the port mask from a register, which keeps the
       scan of the slots out of its decision. This also removes the
       counterexample CE-1 of the message model.
     - DR-04 runs, and ``make model`` on this revision, which passes
   * - A normal miss no longer avoids ways reserved by other slots. A later
       reservation of the same set and way takes the way (section 7.4)
     - The victim is chosen in cycle 3 from the valid bits, ``LOCK`` and the
       replacement state alone.
     - DR-04 and DR-08 runs
   * - The waiting lookup of a tag repair is replayed at edge w+6, when the
       repair slot leaves the pipe, and not at the write (section 8.3)
     - The repair slot travels the pipe like an install slot, and its replay
       leaves with the other results of the pipe.
     - SR-2 and SR-4 runs, and ``make model`` on this revision, which passes
   * - A delivery register at the pins of each port, loaded in cycle 5
       (section 6.3)
     - The output path then holds only the parity check, which brings the
       port outputs within their 4.55 ns.
     - SR-3 run and every run that checks the hit latency of 6 cycles
   * - A data parity refetch invalidates and counts only once it has a miss
       slot, and takes a slot of its own past the offer of its line's slot
       only when that slot installs into the same way or only delivers
       (section 8.1)
     - Decision 7 of the protocol models, so that a locked line never loses
       its way, and no line ends in two ways when a walker fill moves it.
     - ``parity`` with errors in a locked way, and a refetch while all eight
       miss slots are busy
   * - A refetch's slot is not freed by a flush, and the walker's clear of
       its line's other way is cancelled by an install into that way, not by
       a reservation (sections 7.1, 10 and 12; commit d296a09)
     - Directed cases of ``flush`` and ``preload`` failed on the frozen RTL:
       a flushed refetch lost a locked line, and a walker fill left a line
       valid in two ways or cleared a newly installed line.
     - ``flush`` and ``preload``, which pass; the upset bench on that RTL
       (``runs/icache_upsets.rst``)
   * - The slot order register is loaded one edge after the allocation, from
       a triplicated register of each pipe's allocated slot (section 7.1;
       commit 49452d4)
     - At placement the order took the whole allocation decision in one
       cycle, 34 logic levels at -1.34 ns (``runs/icache_slot_order.rst``).
     - The twelve sign-off bench runs, the depth 3 and generation-check
       runs, and a sequential equivalence proof of the old and new refill
       engine at its ports, each passing
   * - Of two errors reported at one edge, the source first in a fixed order
       is logged and both are counted (Instruction cache interface, section
       8.3)
     - The interface had left that choice free, so no test could settle it.
     - Two queue parity upsets at one edge in the upset bench, which passes;
       the reference model's tests
   * - The SRAM enables are held low while ``scan_en`` is 1, by one gate at
       each macro's enable pin, made as an ECO on the routed release 1.1
       layout (section 3.3)
     - In shift the enables followed the shifting flops, so each macro read
       or wrote at random at each shift edge, which costs tester power and
       leaves the macros' contents undefined. The change adds no register
       and keeps the capture cycles as in functional use.
     - The scan shift check of every macro's enable (fails on the release
       netlist, passes on the ECO netlist), the ECO's frozen, equiv and rtl
       checks, and shift timing of ``scan_en`` at 50 ns
       (``runs/icache_eco_scan_hold.rst``)
   * - A fill group register in each data bank, loaded at slot edge 4 from
       the slot's fill buffer, drives response bus B for a fill (sections
       6.1, 7.2 and 17.1, release 2.0)
     - Response bus B took a fill's group from the four fill buffers in
       cycle 5, so every port slice reached them within one cycle.
       Placement packed the slices round the buffers and not over their
       pins (the floorplan check's slice item), and three region attempts
       moved the congestion and the timing miss to that bus. The bus now
       starts only at registers of the bank channel, and the ports see the
       same values at the same edges.
     - Port traces of the twelve bench runs against release 1.2's patched
       RTL (``make port-trace-compare``), the fill check bound into the
       testbench at every fill delivery with a planted wrong buffer select
       (``make fill-check-planted``), and a sequential equivalence proof of
       the changed modules (``make fill-register-proof``) (result: see the
       release record)

Faults found after the reviews
==============================

The refill protocol model, added after RTL freeze, found the fault below.
It is fixed by the third change after freeze (Instruction cache
specification, section 17.1).

.. list-table:: Faults found after the reviews
   :header-rows: 1
   :widths: 30 30 25 15

   * - Failing case
     - Cause
     - Test or run
     - Status
   * - A refetch of a line in a locked way, whose lookup read the tags
       before the preload walker installed another line into that way,
       writes its line over the walker's, so the just-preloaded locked line
       is lost (section 7.4)
     - The tag pipe checked a fill's own install against installs only up
       to three edges after the tag read. The check now runs to the intake
       register in the pipe and from the slot's allocation to its sequencer
       in the refill engine
     - ``model_cases`` case B, also run in ``preload``; ``make -C
       model/murphi handoff`` for the old split
     - Fixed: fails at offsets 0 and 1 before the change, passes after it
       (``runs/icache_model_cases.rst``)


Findings on the testbench and the interface
===========================================

The findings below concern the Instruction cache interface and the
testbench, and are settled as described.

.. list-table:: Findings on the testbench and the interface
   :header-rows: 1
   :widths: 6 7 27 26 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R-16
     - minor
     - The interface had ``snoop_ready`` low only before an access of the
       snoop tag copy. A walker fill's install slot is committed, and a
       refetch reserves the same way at that commit edge. The install is
       abandoned, with no tag copy 2 write, yet ``snoop_ready`` was already
       low for one cycle. The directed case accepted that slot with or
       without its low cycle.
     - The interface (section 4) now gives one low cycle for each committed
       install slot and each repair, and lists what can abandon an install
       after its commit. The directed case predicts the commit edge from the
       walker line's last read beat. It requires the low cycle, at the edge
       after the commit, exactly when the refetch reserves the way at or
       after the commit edge. When the two fall at one edge it requires the
       walker line missed and the refetched line hit.
     - ``preload``, the hand-off with the other slots busy, at offsets -4
       to 6 in both pipes
     - Passes in the four-state simulator. Fails as expected when the case
       expects no low cycle for an abandoned slot. Passes in Verilator
       in the sign-off bench (run ``bench2``, all twelve runs)
   * - R-17
     - minor
     - The interface lets an APB transfer follow the previous one without an
       idle cycle, but the testbench's APB master always returned
       ``apb_psel`` low between transfers, so no back-to-back transfer was
       ever made.
     - The master can keep ``apb_psel`` high after ``apb_pready`` and start
       the next setup phase in the next cycle. The interface states the
       one-cycle ``apb_pready`` and the setup phase that follows it (section
       5.1), and which access phases after the end of ``rst_n`` are refused
       (section 5.2).
     - ``apb``: four random bursts of 24 mixed reads and writes with wait
       states (three each with seed 1), a burst of 16 refused without wait
       states while ``rst_n`` is low, and six bursts across the end of
       ``rst_n``. A
       scoreboard checks every answer against the expected register
       contents, and every register is read back after each burst.
     - Passes in the four-state simulator. Fails as expected on a bridge
       that takes a transfer only at the rise of ``apb_psel``, and on a
       scoreboard that ignores writes. Passes in Verilator in the sign-off
       bench (run ``bench2``, all twelve runs)

Findings on the records
=======================

The findings below concern the README and the run records of release 1.2,
and are settled as described.

.. list-table:: Findings on the records
   :header-rows: 1
   :widths: 6 7 27 26 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R-13
     - minor
     - The README gave the capacity as 32 KiB; the specification gives
       16 KB (4 ways, 256 sets, 16-byte lines).
     - The README gives 16 KB.
     - Reading of the README against the specification, section 1
     - Fixed
   * - R-14
     - minor
     - The kit's extra DRC rules were run on ``icache_37`` only, not on the
       ECO layout that release 1.2 ships.
     - The README's section on release 1.2 says so. The extra rules are run
       on release 2.0's layout (``make signoff-drc-extra``).
     - ``drc_extra_38d`` (release record); earlier attempts on
       ``icache_38`` were stopped unfinished
     - Fixed: passed, no marker (``drc_extra_38d``)
   * - R-15
     - minor
     - Release 1.2's record gives 37 rerouted nets from the frozen check and
       34 from the ECO script, and the other three are not named.
     - The frozen check's report gives the count only and names no net. A
       net-by-net comparison of the two DEFs that it read finds 25 changed
       and 11 new nets (36), and 4 nets gone; it does not reproduce 37, so
       the three nets are not named (README, section 3).
     - Comparison of the ``NETS`` sections of the frozen check's start and
       final DEFs (script not committed)
     - Settled: not named
