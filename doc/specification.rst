===============================
Instruction cache specification
===============================

.. sectnum::

Overview
========

The instruction cache ``icache`` serves the four RV32 cores of a
radiation-tolerant payload processor. It holds 16 KB of code in a 4-way
set-associative array of 256 sets with 16-byte lines, over a 128 MB cacheable
window. Each core fetches through its own port, which returns a group of four
instructions with predecode bits. Lines are read from memory over a 64-bit
AXI4 read port, and coherent writes arrive on a snoop port. The block is built
in IHP SG13G2 for 125 MHz, from an approved cell list that excludes every
combinational cell with four or more inputs, tri-state buffers, latches other
than integrated clock gates, and drive-16 inverters and buffers.

Every control and address flop is triplicated with a voter, because the cell
list has no hardened flop. Instruction data, predecode bits, tag words and
replacement state are single and protected by parity. A parity error is
corrected by reading the line again, transparently to software.

The ports, handshakes and registers are given in the Instruction cache
interface. This document gives the design behind them. The main features are
listed below.

==========================  ==================================================
Feature                     Value
==========================  ==================================================
Capacity                    16 KB, 4 ways, 256 sets, 16-byte lines
Cacheable window            128 MB, base in ``WINDOW``
Fetch ports                 4, each with a fetch queue of ``FQ_DEPTH`` entries
Hit latency                 6 cycles from acceptance to the core's capture edge
Hit throughput              min(1, FQ_DEPTH/6) per port alone, 2 per cycle in all
Tag pipelines               2, plus a third tag copy for snoops
Refill                      8 miss slots, 4 fill buffers, AXI4 64-bit read
Snoop                       Line removed within 4 edges of arrival (3 by design)
Preload                     8 descriptor regions into lockable ways
Protection                  Triplicated control, parity on data and tags
Memories                    11 single-port SRAM macros, 1.061 mm2
Clocks                      ``clk`` 125 MHz, ``pclk`` 25 MHz asynchronous
Size at ``FQ_DEPTH`` = 5    96,914 logic cells and 20,530 flops after synthesis
==========================  ==================================================


Parameters
==========

The design has one parameter, ``FQ_DEPTH``, the number of entries of each
fetch queue. Its range is 3 to 10 and its default 5. The default was set at
the first synthesis to the depth whose count of logic cells comes nearest the
planned 95,000, and is kept from then on. Depth 5 gave 95,735 logic cells
at that count, 0.8% over the plan. Depth 4 gave 3.0% under the plan and
depth 6 3.5% over it (section 16). Depth 5 then gave 95,273 logic cells at
RTL freeze, 96,746 after the three changes that followed it, 96,749 with
the SRAM enable hold of release 1.2, 96,914 with the fill group
register of release 2.0, 97,357 with the register handshake of release
2.1, 97,212 with that of release 2.2 (run ``signoff_12``) and 96,022 with
that of release 2.3 (run ``rec6``), 1.1% over the plan (section 17.1).

The range follows from the throughput rules. A lookup takes 6 cycles from
acceptance to delivery, so a port needs 6 requests in flight to receive one
group per cycle, and depth D gives D/6. With four ports sharing two hits per
cycle, each port receives one group every second cycle, which needs 3 entries.
Below 7 entries, a registered ``req_ready`` would reuse a freed entry one edge
late and give D/7, so ``req_ready`` then depends on ``rsp_ready`` within the
cycle (section 6.4). At the default depth this path exists, and a port alone
receives 5 groups in 6 cycles. Each step of depth adds about 1,065 flops and
2,200 to 4,800 logic cells to the block (section 16).

The fixed sizes (4 ports, 4 ways, 256 sets, 4 fill buffers, 8 miss slots,
8 descriptors, 28-bit line, 8-bit set and 15-bit tag fields) are held in
``icache_pkg``. They are not parameters.


Clocks, resets and modes
========================

Clocks
------

The block has two clocks, listed below with their targets.

========  =========  ======================================================
Clock     Period     Use
========  =========  ======================================================
``clk``   8.0 ns     Every unit except the APB3 bridge. Setup at the slow corner
``pclk``  40.0 ns    APB3 bridge only. At most 25 MHz, asynchronous to ``clk``
both      50.0 ns    Scan shift
========  =========  ======================================================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns for every clock.
Setup is met at ``slow_1p08V_125C`` and hold at every corner.

The only crossings are between the APB3 bridge and the registers. A request
goes from ``pclk`` to ``clk`` as a toggle, and the acknowledge returns as a
toggle. Each toggle is triplicated and crosses copy by copy through
``sync_tmr``. Address, write data and read data are held in the sender's
registers until the toggle has been seen on the other side, so they are
sampled only when stable and are not synchronized.

Resets
------

``rst_n`` and ``prst_n`` assert asynchronously and are released through
``rst_sync`` in their own domain, two edges after they rise. No flop that the
other domain reads has a reset, except the bridge's link flag: the request
toggle, the held command and the acknowledge synchronizer on the ``pclk``
side, and the request and link synchronizers, the request's extra stage, the
acknowledge toggle and the response registers on the ``clk`` side. No reset therefore changes a toggle,
and no register is loaded from a handshake flop that a reset changes, whatever
the skew of either reset tree, so no held command is performed again. The
bridge's transfer state has no reset either. It is cleared at each ``pclk``
edge at which both the output of ``prst_n``'s synchronizer and its copy
sampled at the edge before are low, so the assertion of ``prst_n``, which
falls between edges, changes nothing before the next edge. Every input of the
bridge's decision to send, apart from the APB3 inputs, thus changes only at
``pclk`` edges, whatever the skew of the reset tree. The APB3 outputs come
from separate registers that ``prst_n`` clears at once.

The link flag tells the ``clk`` side that the bridge is out of reset. It is
cleared by ``prst_n`` and crosses through its own synchronizer. While the
``clk`` side sees it low, it acknowledges a request without performing it.
So that the toggles start from a known state, the bridge clears its request
toggle at every ``pclk`` edge at which a sampled copy of the flag was low at
the edge before, and it raises the flag only at the edge after such an edge
has passed outside its reset. The toggle thus never changes within one
``pclk`` period before a rise of the flag, so the ``clk`` side sees the toggle
cleared before it sees the flag rise. The bridge sends a request only while
the sampled flag is high and the last request is acknowledged.

The flag falls between ``pclk`` edges, and the bridge can still send a request
at the next edge, because an APB3 master reset with it may hold ``apb_psel``
for a little longer. The ``clk`` side therefore passes the request toggle
through one stage more than the flag, and the flag's path to its
synchronizer is bounded to 4.0 ns, half a ``clk`` period. By the edge at which
a toggle changed at or after the fall of the flag has passed the extra stage,
the fall has passed the flag's synchronizer with 4 ns, less the first
stage's setup time, to spare, whatever the delay of the toggle's path, so a request sent at or after the
assertion of ``prst_n`` is acknowledged without being performed. The extra
stage adds one ``clk`` period to each access, which the wait states of the
interface absorb at the stated clock frequencies.

``rst_n`` is also synchronized into ``pclk`` through a ``rst_sync`` that
resets no flop. Its output is sampled at ``pclk`` edges by one more stage, the
bridge's view of ``rst_n``, which is asserted at the first or second ``pclk``
edge after ``rst_n`` falls and released at the third or fourth edge after it
rises. The bridge decides at each edge on its view sampled at the edge before,
so it refuses by itself, with no wait state and ``apb_pslverr`` = 1, every
access whose access phase begins after the edge at which its view is asserted
and no later than the edge at which it is released. It sends every other
access. A request sent is answered by the ``clk`` side, which acknowledges it
whether or not its own reset is asserted. The ``clk`` side samples its own
reset at each edge, and turns the response into an error at either of the two
edges after the access if the reset was low at the access edge or at the next
one. A reset that reaches any register before the access edge is seen by then,
because the sample's path from the reset synchronizer is timed within one
``clk`` period and the synchronizer stays asserted for at least one more edge.
A register read while its reset arrives therefore never reaches the bus, and a
write answered without an error was performed with the registers out of reset:
before the reset or, after a pulse that ended before the access edge, after
it. A write performed before the reset is undone by it, and one performed
after it keeps its effect. The bridge reads the response no earlier than two
``pclk`` edges after the acknowledge, so it never sees it change. The effect
of each reset alone is given below.

=========================  ============================================  =========================================
Item                       ``rst_n`` alone                               ``prst_n`` alone
=========================  ============================================  =========================================
Valid bits                 Cleared, so every line is invalid             Kept
Fetch queues, pipelines    Emptied, no response for any request          Kept running
Miss slots, fill buffers   Emptied. The interconnect is reset as well    Kept running
Replacement state          Reset to zero with good parity                Kept
Registers                  Reset values                                  Kept
SRAM contents              Kept but unused until written                 Kept
Fetch, AXI4, snoop ports   Idle, ready again from the third or fourth    Kept running
                           edge after ``rst_n`` rises
APB3 bridge                Refuses new accesses with ``apb_pslverr``     Reset, no access taken
                           while its view of ``rst_n`` is asserted.
                           Sends the others to the ``clk`` side
Handshake flops            Kept. Requests are acknowledged, and those    Kept, but the request toggle is cleared.
                           taken in reset or at the edge before it are   Requests are acknowledged, not performed
                           answered with an error
=========================  ============================================  =========================================

No port takes a transfer while the logic behind it is in reset. While
``rst_n`` is low, ``req_ready``, ``rsp_valid``, ``snoop_ready``,
``axi_arvalid`` and ``axi_rready`` are 0. They come from registers that
leave reset one edge after the synchronizer releases the domain, so
``req_ready``, ``snoop_ready`` and ``axi_rready`` rise at the third ``clk``
edge after ``rst_n`` rises, or at the fourth when the rise falls close to an
edge. The APB3 bridge runs on ``pclk``, but the registers behind it are in the
``clk`` domain, so the bridge refuses accesses by itself while its view of
``rst_n`` is asserted, and the ``clk`` side answers each access that the
bridge sends as given above. While ``prst_n`` is low the bridge
takes no access, and the ports on ``clk`` go on working. The
port outputs during and after each reset are given in the Instruction cache
interface, sections 5.2 and 6.

Modes and scan test
-------------------

The block has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and both clocks run at 20 MHz. In scan mode the reset
synchronizers are bypassed so that the tester drives every reset directly. The
clock gates take ``scan_en`` as their test enable and pass the clock while
shifting.

While ``scan_en`` is 1, the memory enable (``A_MEN``) of every one of the
eleven SRAM macros is held low, so no macro reads or writes during shift,
whatever the shifted flops hold. This saves the power of eleven random
accesses at each shift edge, and the macros keep their contents through the
shift of a scan test. With ``scan_en`` at 0 the enables are the functional
ones, in functional use and in the capture cycles of a scan test alike. A
capture cycle with ``scan_mode`` at 1 can therefore read or write a macro.
This is allowed, because the hold is a single gate at each enable pin and
leaves the capture paths to the macro pins as they are in functional use,
so that a test program can load a word and read it back through the macro.
A macro's contents are undefined after a capture cycle that enabled it, and
its read data are unknown to the tester unless the same program wrote the
word.

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops. No chain crosses a domain, because the approved list has no
lockup latch. Flops are replaced by scan flops after the floorplan, and the
chains are stitched by location after global placement, with the scan ports
on the west edge in chain order. In the layout of the depth-5 netlist each
``clk`` chain holds 1,316 or 1,317 flops, which shift in 66 us at 20 MHz, and
chain 15 holds the 261 ``pclk`` flops (run ``icache_7_place``).


Units
=====

The block is built from the units below. Each unit is one or more modules,
with one module per file.

==================  =====  ==============================================================
Unit                Count  Function
==================  =====  ==============================================================
``fetch_port``      4      Request intake, fetch queue entries (``fetch_entry``), delivery
                           register, in-order delivery, flush, snoop compare on every
                           entry, queue parity check
``lookup_arbiter``  1      Slot arbitration of both tag pipes
``tag_pipe``        2      Tag copy B read, valid read, parity check, compare, miss and
                           replay decisions, replacement state (``replacement``)
``tag_sequencer``   2      Install, delivery and repair slots of pipe B
``data_bank``       2      Two data and two companion macros, output register at the
                           macro pins, fill group register, parity check, response
                           bus B
``response_xbar``   1      Response buses of both banks to the four port slices
``refill``          1      Miss slots and miss queue, fill buffers, AXI4 read master,
                           predecode and parity generation, snoop compare
``snoop``           1      Snoop intake, tag copy 2 and its lookup, valid clear, line
                           broadcast
``valid_array``     1      256 x 4 valid bits, triplicated
``preload``         1      Preload walker over the eight descriptors
``error_collect``   1      Error holding registers, two reports per cycle to ``csr``
``csr``             1      Registers in the ``clk`` domain, APB3 bridge (``apb_bridge``)
                           in the ``pclk`` domain
Wrappers            many   ``tmr_reg``, ``tmr_voter``, ``clk_gate``, ``sync_tmr``,
                           ``rst_sync``, ``sram_data``, ``sram_companion``, ``sram_tag``
==================  =====  ==============================================================

Pipe B, data bank B and response bus B serve the sets whose index bit 0 equals
B, so a core fetching sequential lines alternates between the two halves.


Memories
========

Macros
------

The eleven macros are the kit's single-port SRAMs. Their sizes are taken from
the kit's datasheets.

==========  ====================================  =====  ===============  =========
Role        Macro                                 Count  Size (um)        mm2 each
==========  ====================================  =====  ===============  =========
Data        ``RM_IHPSG13_1P_512x64_c2_bm_bist``   4      784.48 x 191.34  0.150
Companion   ``RM_IHPSG13_1P_512x16_c2_bm_bist``   4      236.80 x 191.34  0.045
Tag copy    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   3      784.48 x 118.78  0.093
==========  ====================================  =====  ===============  =========

The macros together take 1.061 mm2. Bank pair B holds data macros 2B (bytes 0
to 7 of the line) and 2B+1 (bytes 8 to 15), each with its own companion. Tag
copy B serves pipe B, and tag copy 2 serves the snoop unit and tag repairs.

A data macro and its companion share one enable, write and address, so at
every clock edge both make the same access. Each macro access is a read or a
write, never both: the read enable is the inverse of the write enable, and
the kit's write-through (a write with the read enable high) is never used.
The bench's macro models check both at every edge.

Address fields
--------------

Byte address bits 31 to 27 are compared with ``WINDOW`` BASE, bits 26 to 12
form the tag, bits 11 to 4 the set, and bits 3 to 0 are ignored. Set bit 0
(address bit 4) selects the pipe and bank. A data or companion macro of bank B
is addressed by {set[7:1], way[1:0]}, and a tag copy by set[7:0]. Tag copy B
holds only the sets of pipe B, so half of each pipe copy is unused. Tag copy 2
holds every set.

Word formats
------------

Parity is even throughout. The parity bit is the exclusive OR of the bits it
covers. The companion word is laid out as below.

=========  ========================================================
Bits       Contents
=========  ========================================================
7 to 0     Parity of byte 7 to 0 of the data word
9 to 8     Predecode of instruction 0 of the half line (bit 8 branch)
11 to 10   Predecode of instruction 1 of the half line (bit 10 branch)
12         Parity of bits 11 to 8
15 to 13   Zero
=========  ========================================================

A tag word holds four lanes of 16 bits. Lane w (bits 16w+15 to 16w) belongs
to way w and is laid out as below.

=========  ========================================================
Bits       Contents
=========  ========================================================
14 to 0    Address bits 26 to 12
15         Parity of bits 14 to 0
=========  ========================================================

Installs and repairs write only the lanes of their own ways, with the macro's
bit mask, so that a write never carries the other lanes along. Valid bits are
flops (triplicated) so that a snoop clears one in a single cycle. Replacement
state is three bits and a parity bit per set, in single flops.


Hit pipeline
============

Lookup
------

A lookup takes six cycles. Edge 0 is the edge that accepts the request, and the
core captures the response at edge 6. The work of each cycle is given below.

=====  ===========================================================  ===========================================
Cycle  Work                                                         Registered at
=====  ===========================================================  ===========================================
1      Entry to the arbiter of pipe set[0]. Tag copy B address      Tag copy B, edge 1
2      Tag copy B access. Valid bits of the set read and voted      Tag read register at the macro pins, edge 2
3      Window check, tag parity on valid ways, compare of four      Data and companion macros, edge 3
       ways, hit way, data address. Miss, repair or replay
       decision. Victim choice. Replacement update
4      Data and companion access. An install or delivery slot       Bank output register at the pins, or the
       reads its fill buffer                                        bank's fill group register for an install
                                                                    or delivery slot, edge 4
5      Byte and predecode parity check. Response bus to the port    Delivery register of the port when the
       from the register loaded at edge 4                           group is the next to be delivered, else
                                                                    the entry's group storage, edge 5
6      Delivery register to the pins. ``rsp_valid`` through the     Core, edge 6
       parity check of the held group
=====  ===========================================================  ===========================================

Every lookup carries its port, entry number, the entry's generation bit and
its line address through the stages, so that flushes and snoops can find it.

In cycle 3 a way hits when its valid bit is set, its lane has good parity and
its tag equals address bits 26 to 12. A request whose bits 31 to 27 differ
from BASE never hits. The lookup ends in one of five ways.

* Hit in one way. The data address is {set[7:1], hit way}. The data read is
  enabled for every port lookup in cycle 3, and only the address waits for the
  compare, because the macro's enable has the longer setup time.
* Miss. A victim way is chosen (section 7.4), and the miss reaches the
  refill engine at edge 5, together with the refetches that cycle 5 starts
  (section 7.1). The refill engine answers the port two edges later.
* Repair wait. No way hits and a valid lane has bad parity (section 8.3).
* Multiple hit (section 8.4).
* Replay. The entry returns to the unissued state and is looked up again. This
  happens when every miss slot is in use, when the line's fill has been
  offered for its slot or its slot is still Recent after the install (section
  7.3), when a snoop, INVALIDATE or ``WINDOW`` write meets the lookup, and
  when a lookup finds bad tag parity while the pipe's repair register is busy
  (section 8.3).

In cycle 5 the data and predecode bits are checked against the companion.
The group goes on response bus B with its 16 byte-parity bits, one predecode
parity bit (the exclusive OR of the two stored predecode parity bits) and a
flag that marks a failed check. The port stores the group in either case,
because the enable of its clock gate must not wait for the check, but a
flagged group never becomes ready. A failed check starts a refetch (section
8.1).

Response bus B is driven only from registers of the bank channel: the bank
output register for a lookup, and the bank's fill group register for an
install or delivery slot, which loads it from the slot's fill buffer at
edge 4 (section 7.2). No port slice therefore reaches a fill buffer within
one cycle. The fill buffers feed only the macros' write data and the two
fill group registers.

Arbitration
-----------

Each pipe grants one slot per cycle. Install, delivery and repair slots come
first, then the preload walker, which has at most one line in flight, and then
the four ports round-robin. Each port offers, for each pipe, its oldest
unissued entry whose set belongs to that pipe. The pipe that chooses first
alternates from cycle to cycle, so that neither pipe keeps taking the grants
from the other, and the second pipe chooses among the other ports. A port is
never granted both pipes in one cycle. In a cycle in which one pipe grants an
install or delivery slot, the other pipe grants no lookup to a port in that
slot's port mask, and at most one install or delivery slot enters the pipes
per cycle across both pipes. Each port slice therefore receives at most one
group per cycle.
Tag copy B is enabled in cycle 1
whenever the pipe has a slot, a walker line or a port candidate, before the
round robin has chosen, because the macro's enable has the longer setup time
and only the address waits for the choice.

The refill engine offers each pipe's slot sequencer the lowest miss slot
whose line is ready, from a register, and the sequencer takes the slot's port
mask when it accepts the offer. Install slots are committed at slot edge -1,
two edges before their tag edge, because ``snoop_ready`` comes from a
register and must be low in the cycle before a tag copy 2 access (section
9.1). A repair's read of tag copy 2 is scheduled the same way (section
8.3).

Fetch queue and delivery
------------------------

Each port slice holds ``FQ_DEPTH`` entries, allocated and delivered in request
order. An entry holds the line address, state, generation bit and the miss
slot that it waits for in triplicated registers, about 35 bits, and the
returned group in 154 single, clock-gated flops (data, predecode, error flag,
16 byte-parity bits and the predecode parity bit). The entry states are
listed below.

==============  ======================================================
State           Meaning
==============  ======================================================
Free            Available for a new request
Unissued        Waiting for a grant of its pipe
Lookup          In a tag pipe, or held by the pipe's repair register
                until the tag word of its set is repaired
Miss wait       Waiting for a fill delivery from its miss slot
Ready           Group held, waiting for in-order delivery
==============  ======================================================

The generation bit flips at each allocation of the entry. A result whose
generation does not match is dropped. Flushes and snoops already cancel every
such result, so this is a second check behind them, and a checker bound into
every queue entry reports any result of an old generation that reaches an
entry (section 20).

The pins are driven from a delivery register of 154 single flops per port,
which holds the group of the head entry. Whenever the register is empty or
its group is delivered, it is loaded with the group of the entry that is next
to be delivered, as soon as that group is there. The group is taken from the
response bus when it arrives at that edge, and from the entry's storage
otherwise. The queue multiplexer therefore lies in cycle 5, and the output
path holds only the parity check of the held group, which gates
``rsp_valid`` (section 8.2). A group written at edge 5 can be delivered at
edge 6. One fill delivery can write several entries of a port.

Throughput
----------

A port alone is granted a pipe every cycle, whatever its set pattern, so with
every request hitting it receives one group per cycle when ``FQ_DEPTH`` is 6 or
more, and D/6 below that. Four ports together use both pipes when their lines
fall on even and odd sets alike, as sequential fetch does, and receive two
groups per cycle. Each port then needs 0.5 x 6 = 3 entries in flight, which
sets the lower end of the range.

When ``FQ_DEPTH`` is below 7, ``req_ready`` is high also when the head is
delivered at the same edge, so an entry freed by a delivery takes a new
request at once. A port alone then keeps D requests in flight in every cycle
and receives D groups in 6 cycles, which is 5/6 at the default depth. With a
registered ``req_ready`` the freed entry would be taken one edge late, and
the rate would fall to D/7. The path from ``rsp_ready`` to ``req_ready`` lies
between the two port budgets of 3.2 ns and has 8.0 - 3.2 - 3.2 - 0.25 = 1.35
ns (section 15.1). In the synthesized netlist at depth 5 it is two gates (an
AND2 and an A21O), 0.44 ns at the slow corner before wiring, so after layout
both gates must stand next to the port's pins. At 7 and above ``req_ready``
is registered.


Misses
======

Miss slots and fill buffers
---------------------------

A miss reaches the refill engine at edge 5 of its lookup. It first tries to
join a miss of the same line (section 7.3). Otherwise it takes a free miss
slot, or is replayed when every slot is in use. The refill engine has eight
miss slots and four fill buffers. A slot holds a miss from its arrival until
its line has been delivered, and after an install for seven more cycles, as
a record of the install (section 7.3). Slots that wait for a fill buffer form
the miss queue. The oldest of them takes the lowest-numbered free buffer, one
slot per cycle, and its read is issued with the buffer's number as
``axi_arid``. Of two slots taken at one edge, pipe 0's is the older. The order
register takes the allocations of an edge one edge later, and the choice of
the oldest slot adds them, so the choice is the same as from an order updated
at the allocation. Reads are issued in the order in which the buffers were given
their lines, and a buffer that reads its line again after a snoop keeps its
place in that order. A slot in the miss queue whose waiting bits have all been
cleared by flushes, and that is neither a walker fill nor a refetch, is
freed without a read.

A slot holds the line address, a kind (normal, not cached, refetch or
walker), the reserved way, whether the line is to be installed, one waiting
bit for each port, the number of its fill buffer and the stale flag (section
9.2). A walker slot also holds the way of another copy of the line, which its
install invalidates (section 12). Each waiting fetch-queue entry records the
number of its slot, and a fill delivery carries the slot number and the port
mask, so it reaches every entry that waits for the slot. A fill buffer holds
the line's data, predecode and parity in single flops. The states of a slot
are listed below.

==========  ===================================================================
State       Meaning
==========  ===================================================================
Free        Available
Queued      In the miss queue, waiting for a fill buffer
Issue       Fill buffer assigned. Read address waiting to be presented on the
            AXI4 port
Read        Read address presented or accepted, beats expected. A slot marked
            stale goes back to Issue after its second beat
Ready       Both beats in, offered to the slot sequencer of pipe B
Service     Taken by the sequencer, install or delivery slot being committed
Deliver     Install or delivery slot running. The fill buffer is freed when
            the slot leaves the last pipe stage
Recent      Installed. Kept for 7 cycles without a fill buffer, so that late
            misses of the line are looked up again
==========  ===================================================================

Predecode and parity are generated as each beat arrives, so every later copy
of the data is covered. When both beats are in, the slot is offered for an
install slot of pipe B, or for a delivery slot if it will not install.

Install slot
------------

An install uses one slot of pipe B. Slot edges are numbered like those of a
lookup, so the tag copies are written at the edge at which a lookup would read
them, and the data macros at the edge at which it would read data. The steps
are given below.

==========  ==================================================================
Slot edge   Step
==========  ==================================================================
-1          Slot committed. ``snoop_ready`` is low in the next cycle
1           Lane of the reserved way written in tag copy B and copy 2.
            Valid bit set
3           Data and companion words written from the fill buffer
4           Fill group register of bank B loaded from the fill buffer
5           Response bus B carries the line from the fill group register to
            every waiting entry
6           Slot leaves the last pipe stage. Fill buffer freed, and the miss
            slot becomes Recent
==========  ==================================================================

A lookup of pipe B whose tags are read before slot edge 1 reads the old tags
and, two edges later, the old data, because both the lookup and the install
keep the same distance between tag and data edges. A lookup whose tags are
read after slot edge 1 reads the new line. A delivery slot has the same timing
without the tag and data writes. It loads the fill group register at slot
edge 4 as an install does, and does not lower ``snoop_ready``.

The fill group register holds a group in 154 single flops (data, predecode,
16 byte-parity bits, the predecode parity bit and the error flag). It stands
beside the bank output register in the bank channel, with a clock gate of
its own, enabled in cycle 4 of an install or delivery slot, and an
asynchronous reset. Response bus B thus starts only at registers of the
bank channel, for a fill as for a lookup, and no path runs from a fill
buffer to a port slice within one cycle. A fill slot (an install or
delivery slot) keeps its buffer until slot edge 6, so the buffer still
holds the slot's line at edge 4 and the register holds the buffer's group
through cycle 5. An install reads its buffer twice, in cycle 3 for
the macro write and in cycle 4 for the register. Slots of one sequencer are
at least three cycles apart, so no two slots read a buffer in one cycle.
The register adds no cycle, because the group is on the bus in cycle 5 as
a lookup's is.

Tag copy 2 is read by snoops and repairs and written by installs of both
pipes. The refill engine and the repair logic keep at least one free edge
between any two of their tag copy 2 accesses, so ``snoop_ready`` is never low
in two cycles in a row.

Join rule
---------

A miss joins a miss slot that holds the same line address, of any kind,
while the slot waits in the miss queue, reads its line or holds the data,
until the slot is offered to its pipe's slot sequencer. The offer comes at
least one cycle before the install or delivery slot is committed, and the
sequencer takes the slot's port mask from a register when it accepts the
offer. A joined miss gives up its own victim and is delivered with the rest.
A stale slot that has not installed can be joined, because it reads the line
again. A slot never takes a join after its install.

A miss that finds the line's slot offered, taken by the sequencer, or Recent
after its install, is looked up again. The new lookup then
hits, or, if the line was only delivered and not installed, misses again and
reads the line. Every miss whose lookup read the tags before the install's tag
write reaches the refill engine by slot edge 4, while the slot is still
taken, so no second copy of the line is read or installed. The Recent state
extends the same protection past the slot. A walker request that finds a
fill of its line in flight is looked up again in the same way (section 12).

Victim choice and replacement
-----------------------------

A normal miss chooses its victim in cycle 3 of its lookup from the valid
bits, ``LOCK`` and the replacement state. The allowed ways are those that are
not locked. The victim is the lowest-numbered allowed way that is invalid, or
else the way that the replacement tree points to among the allowed ways. When
every way is locked, the line is delivered without install. The way is
reserved when the miss takes its slot, one edge after it reaches the refill
engine.

The replacement state of a set is a three-bit tree with a parity bit. Bit 0
set means the next victim is in ways 2 and 3, bit 1 set means way 1 rather
than way 0, and bit 2 set means way 3 rather than way 2. At each node, when
the side that the bit selects has no allowed way, the other side is taken.
The hit or victim choice of a port lookup in cycle 3 points the tree away
from its way. Walker lookups and fills, and lookups that cannot allocate
(section Lines that are not cached), leave the tree unchanged.
Each pipe updates only its own sets, so there is at most one update per pipe
per cycle.

Refetch and walker fills reserve a fixed way, locked or not, without a
victim choice. Such a fill only delivers its line, and does not install it,
when its set and way were installed after the tag read of its own lookup. Any
fill loses its install, and only delivers, when another slot reserves the same
set and way after it, while its own install slot has not yet been committed.
Two misses of one set that choose the same victim therefore never both
install, and the later one keeps the way. The same rule keeps a late refetch
from overwriting a line that the walker has just preloaded.

Lines that are not cached
-------------------------

A line is read and delivered without allocation in the cases below.

* The request's address bits 31 to 27 differ from BASE.
* ``CTRL`` ENABLE is 0 when the request is looked up.
* Every way of the set is locked.
* The read ends with SLVERR or DECERR on either beat. Data and predecode are
  delivered as 0 with ``rsp_error`` set.
* The buffer was marked no-install by INVALIDATE or a ``WINDOW`` write.
* The install is dropped as in section 7.4.


Errors
======

Data and predecode parity
-------------------------

A byte or predecode parity error found in cycle 5 of a hit turns the access
into a refetch. The group is not delivered. The refetch takes a miss slot
that reserves the same set and way, and the request waits for it. Only when
the slot is taken is the way invalidated and the error counted and logged
(type 2, or type 3 for predecode alone). When no slot is free, the line stays
valid, nothing is counted, and the lookup is replayed. A line is therefore
never left invalid without a reservation of its way, which would let a locked
line lose its way to a normal miss (section 14.5, decision 7).

Like any miss, the refetch joins a miss slot of its line until that slot is
offered for its install (section 7.3). After the offer it takes a slot of its
own only when the offered fill installs into the same set and way, or only
delivers its line. Otherwise it is replayed and the line stays valid. A
walker fill that moves the line to its descriptor's way would otherwise be
followed by the refetch's install into the old way, and the line would be
valid in two ways.

The line is read again into its way, whose tag matched with good parity, so a
locked line stays locked. This follows the detect-and-refetch scheme of the
references (section 21). The refetched group is delivered from the fill
buffer, through the fill group register, and not read back from the macro,
so a stuck data bit costs one read
per access and never loops. A snoop of the line during the refetch marks the
slot stale like any other (section 9.2). Lookups that read the valid bits
before the way was invalidated reach cycle 5 up to three edges after the
first error. They find the refetch's slot and join it, and a refetch that
joins a slot is not counted or logged and invalidates nothing again.

Fetch-queue parity
------------------

The delivery register of each port holds the head's group with its stored
parity, and the group is checked on its way to the pins in cycle 6. On a
mismatch ``rsp_valid`` stays low, the error is counted in ``ERR_DATA`` and
logged as type 7, and the entry returns to the unissued state and is looked
up again. The line in the macros is not touched. The check is made in every
cycle that the group waits, so an upset that arrives while ``rsp_ready`` is
low also withholds the group. Groups waiting in the entries behind the head
are checked when they reach the delivery register.

Tag parity and repair
---------------------

A tag parity error disqualifies only its own way. When another way hits, the
hit stands and a repair of the bad lane is started. When no way hits, the
lookup waits for the repair, because the line it asks for may be in the bad
way. Each pipe has one repair register, which holds the set, the bad way and
the waiting lookup until the pipe's slot sequencer takes the repair. When
several lanes of a word are bad, the lowest-numbered one is repaired first,
and the replayed lookup finds the next. A lookup that finds bad parity while
the register or its sequencer is busy with a repair, in the same set or
another, is replayed without being counted, unless another way hits. The
steps of a repair are given below, for set S and a bad lane W of copy B.

==========  ===================================================================
Edge        Step
==========  ===================================================================
d           Lookup cycle 3 finds lane W bad. Repair register loaded. Counted and
            logged as type 0. The lookup waits unless another way hit
r >= d+3    Tag copy 2 read for set S. ``snoop_ready`` was low in the cycle
            ending at r-1
r+1         Copy 2 word registered at the macro pins
w = r+2     Lane W parity of the copy 2 word checked. The repair slot of pipe B
            writes lane W of copy B from the copy 2 register, under the lane
            mask. The sequencer can take other work after this edge
w+6         The repair slot has left the last pipe stage, and the waiting
            lookup's entry returns to the unissued state
==========  ===================================================================

The rules around a repair are the following.

* Lookups of set S that read the bad word before edge w, including those
  whose tag reads fall at the two edges before the write, are replayed
  without a new repair. They are not counted and do not make the error hard
  (section 14.4, counterexample CE-4). For this the slot sequencer keeps the
  set and way of its last repair write for two edges after it.
* The first lookup of set S that reads copy B after edge w and hits no other
  way decides. If lane W is good, the repair is complete. If it is bad again,
  the way is invalidated and a tag hard fault is counted and logged (type 1).
  That lookup is replayed and then finds way W invalid.
* If lane W of copy 2 has bad parity at edge w, the way cannot be repaired.
  It is invalidated, a hard fault is counted and logged (type 1), and the
  waiting lookup is replayed.
* Installs into set S come from the same slot sequencer as the repair, so no
  install can fall between the repair's copy 2 read and its write. The repair
  is cancelled when way W has been invalidated by then, which is checked one
  edge before the write. The waiting lookup is then replayed.

A stuck tag bit therefore costs at most one repair and one hard fault before
the way is invalidated, and it never stops a port. A single upset in a locked
way is repaired and keeps the line. A copy 2 error found by a snoop is handled
in section 9.3.

Multiple hit
------------

When two or more ways hit with good parity, every hitting way is invalidated,
one error is counted and logged as type 6 with the lowest hitting way, and the
lookup is replayed. Its next lookup misses and reads the line again. The hit
way is priority-encoded only so that the data address is defined. A line in
two ways points to an earlier fault, and reading it again is the only safe
answer.

Replacement parity
------------------

The replacement state is read with its parity at every update and every
victim choice. On a mismatch the set's three bits and parity are reset to zero,
and the error is counted and logged as type 4. The victim is then chosen from
the reset state.

Error reporting
---------------

Errors are passed to ``csr`` at up to two per ``clk`` cycle. There are 14
error sources: three in each pipe (tag, replacement and data parity), one in
each slot sequencer, the snoop unit, the refill engine and each port slice.
Each has one holding register, and held errors are passed in a fixed priority
order. An error that finds its source still holding an earlier one is lost.
This can happen only when one source finds errors within a few cycles of each
other. The counting and logging rules seen by software are given in the
Instruction cache interface, section 8.


Snoops
======

Snoop timing
------------

A snoop names a line that has been written in memory. The cache removes the
line and every group of it that is in flight. Edge 0 is the edge that accepts
the snoop. The steps are given below.

=====  ============================================================================
Cycle  Work
=====  ============================================================================
1      Tag copy 2 address. Line address registered in every port slice, at each
       tag pipe and in the refill engine
2      Tag copy 2 access. Every fetch queue entry, miss slot and pipeline stage
       compares the line, and so does a port slice that receives a group of it
       from a response bus. Marks take effect at edge 2
3      Valid bits of the set read and compared with the four lanes. A valid lane
       with bad parity counts as a match. The lookup that entered a tag pipe at
       edge 2 is compared again. Valid bits cleared at edge 3
=====  ============================================================================

When an install writes, or a repair reads, tag copy 2 at edge k,
``snoop_ready`` is low in the cycle that ends at edge k-1, because a snoop
accepted at edge k-1 would read copy 2 at edge k. Such accesses never fall at
consecutive edges, so a snoop is accepted at its arrival edge or the next.
The last group of the old line that can reach a core is delivered at edge 2
after acceptance, which is at most three edges after arrival. The requirement
allows four.

Tags hold only address bits 26 to 12, and the snoop unit does not check the
window. A snoop of a line outside the window therefore also clears a valid way
whose line has the same address bits 26 to 4, which costs that line a read
and is otherwise harmless. Requests of the snooped line in flight are handled
as for any other snoop.

Requests in flight
------------------

Every holder of the snooped line reacts at edge 2, and a lookup that enters
a tag pipe at edge 2 reacts at edge 3, as follows.

* A fetch queue entry of the line that waits for or holds a group discards
  it, whatever its state. The entry returns to the unissued state and is
  looked up again.
* A lookup of the line in a tag pipe, and a hit group on its way to a port,
  are dropped. The entry is looked up again. This includes a lookup granted
  at edge 2 itself, which enters the pipe at that edge and is dropped by the
  second compare at edge 3 (section 14.4, CE-2).
* A fill delivery of the line on its way to the ports is dropped. The entries
  keep waiting, because their slot is stale and delivers again.
* A miss slot of the line whose read address was accepted at or before edge
  2 becomes stale. A slot that has both beats is stale also when its second
  beat arrives at edge 2 itself (section 14.4, CE-3). A stale slot abandons
  its delivery, and its install if copy B and copy 2 have not yet been
  written, because an install whose slot sees the mark before its tag edge is
  cancelled. A stale slot that is still reading waits for the rest of its
  beats and then issues the read again. One that already holds both beats
  issues it again at once. It keeps its waiting bits, its kind, its fill
  buffer and its reserved way. Stale takes priority over the freeing of the
  slot at the same edge.
* A slot whose read has not yet been accepted is not changed, because its
  read returns the new data under the integration rule of the Instruction
  cache interface, section 10.

A lookup that reads the valid bits after edge 3 sees the cleared bit. A lookup
that read them earlier was in a pipeline stage at edge 2 or 3 and is dropped,
so no hit on the old line survives.

Invalidations and installs
--------------------------

At edge 3 the snoop unit clears the valid bit of every matching way, with two
corrections for installs. An install of the snooped line whose tag write fell
at edge 2, after the copy 2 read, is also cleared. A way written at edge 2 or
3 by an install of another line is not cleared, because it no longer holds the
snooped line. No install can write copy 2 at edge 1, which is ensured by
``snoop_ready``.

The same rule holds for every invalidation decided from an earlier tag read
(data parity, hard fault, multiple hit, walker copy). Such an invalidation of
set S, way W is not applied when an install wrote S, W after that read.

A valid lane of copy 2 with bad parity counts as a match, so the way is
invalidated, and a type 0 error is counted and logged. Copy 2 is not repaired
in this case. The lane is rewritten at the next install of that way. A locked
line can be lost this way and is restored by the next walk.


Flush
=====

A flush of port P cancels, at the flush edge, everything of port P in flight.
This covers lookups in both tag pipes, replays, repair waits, the port's
waiting bit in every miss slot, deliveries on the response buses, and groups
held in the queue and the delivery register. Every entry of the port is freed
at that edge, except one that accepts a new request at the same edge. No
response is returned for a cancelled request.

A miss slot still in the miss queue that is left with no waiting bit and is
neither a walker fill nor a refetch is freed, so a mispredicted fetch does
not cost a read. A
slot that holds a fill buffer goes on and installs its line, because its read
may already be presented on the AXI4 port. A refetch whose requests are all
flushed still restores its line.

The flush input reaches the pipes and the refill engine in the same cycle.
This path has 8.0 - 3.2 - 0.25 = 4.55 ns and crosses from the north edge to the
middle band. The generation bit stays as a second check behind the
cancellation.


Configuration changes
=====================

The effects of the registers seen by software are given in the Instruction
cache interface, section 7.2. Inside the cache they work as follows.

* ENABLE = 0 makes cycle 3 treat every port lookup as a miss that is not
  cached. Snoops go on, so lines stay coherent and hit again later.
* ``cmd_invalidate_all`` and ``cmd_window_write`` clear every valid bit at one
  edge, replay every lookup in both pipes, and mark every busy miss slot not
  to install. The reads of those slots are still completed and delivered to
  their waiting entries. The lookups replayed after a ``WINDOW`` write use the
  new base, which is needed because tags hold only bits 26 to 12. The
  replacement state is kept.
* A ``LOCK`` write changes the allowed ways of victim choices made after it.


Preload walker
==============

A write of 1 to ``CTRL`` WALK starts the walker when it is idle, and is
ignored while ``STATUS`` WALKER_BUSY is 1. The walker takes the descriptors in
order from 0 to 7 and skips those whose ENABLE is 0. Line k of descriptor n is
``DESCn_ADDR`` + k, modulo 2^28, for k from 0 to min(LINES, 256) - 1. The
walker reads the descriptor registers live when it issues each line, so a
descriptor write during a walk applies to the lines not yet issued. Lines
outside the window are skipped.

Each line is first looked up through its pipe, where the walker is granted
ahead of the ports (section 6.2). The outcome decides what follows.

* A hit in the descriptor's way needs nothing more.
* A hit in another way makes a walker fill of the descriptor's way. At its
  install the copy in the other way is invalidated, unless that way was
  installed again since the walker's lookup.
* A miss makes a walker fill of the descriptor's way.
* A miss while a fill of the same line is in flight is looked up again until
  that fill has installed. It then hits, and a hit in another way is handled
  as above, so a line preloaded this way can be read twice.

The walker issues one line at a time. When the enabled descriptors of one
walk name one line more than once, or two lines of one set for the same way,
which of them the walk leaves in that set is free. No line is left valid in
two ways. Walker fills take miss slots and fill
buffers like misses and deliver to any port entries that joined them. They
are not changed by ``CTRL`` ENABLE or ``LOCK``. ``STATUS`` WALKER_BUSY is 1
from the start of the walk until every line of the walk has been installed or
dropped. An INVALIDATE or
``WINDOW`` write during a walk removes the lines already installed and those
in flight, and the walk goes on with the lines not yet issued.


Protection
==========

Every control and address register is a ``tmr_reg``. This covers state
machines, valid bits, addresses, pointers, counters, configuration, waiting
bits, handshake flops and synchronizers. The three copies load the same next
state, computed from the voted value, so an upset copy is rewritten at the
next edge. A ``tmr_reg`` is never clock-gated.

Instruction data, predecode, parity bits, raw tag words and replacement state
are single flops or SRAM words with parity, as listed below.

==============================  =========================================  ==========================
Storage                         Protection                                 Checked
==============================  =========================================  ==========================
Data macros                     Byte parity in the companion               Cycle 5 of a hit
Companion predecode             Parity bit per half line                   Cycle 5 of a hit
Tag copies                      Parity per lane                            Cycle 3, snoop cycle 3,
                                                                           repair
Fill buffer data                Parity generated at each beat              Fetch queue delivery
Groups in fetch queues          Stored byte and predecode parity           Delivery register, every
                                                                           cycle held
Replacement state               Parity per set                             Every read
==============================  =========================================  ==========================

Voters are kit cells in the ``tmr_voter`` wrapper (two NAND2 and one O21AI per
bit) and are kept through synthesis and layout. A crossing of a triplicated
signal goes copy by copy through three synchronizers and is voted on the far
side. Two checks of the project stand beside sign-off. The first finds no
instance of a removed cell in the final layout, counting clock, hold, tie and
filler cells. The second finds, for every triplicated bit listed from the
elaborated RTL, three flops and a voter in the final netlist.


Model checking
==============

Keeping fetched code coherent with stores, and the ordering and replay rules
of refill and refetch, are a main job of the block, so this protocol was
model-checked in Murphi before its RTL was written. There are three models
in ``model/murphi/``, each at the smallest size at which requests collide.
The message model follows the protocol message by message. The pipeline
model follows one tag pipe edge by edge, with the install slot, the snoop
unit and the tag repair. The refill model follows the miss slots step by
step, with flush, the refetch of a locked line and the preload walker's
fill. It was added after RTL freeze, when two faults were found outside the
first two models (section 17.1), and it shows an open fault of the RTL's
install check (section 14.6). ``make model`` translates the models with
rumur, compiles the verifiers with ``-O2 -mcx16`` and runs each on 4
threads. It then runs the refill model under each rule of the frozen RTL
that the change after freeze replaced, on one thread so that the trace is
the shortest, and fails unless each of those runs fails on its property. It
is not part of CI. The three models passed in a run of ``make model
THREADS=2`` on commit 689f9bc, whose figures are given in the following
table. Run time is the verifier's own figure, to which translation and
compilation add about 10 s.

.. list-table:: Sizes and runs of the protocol models
   :header-rows: 1
   :widths: 12 52 18 18

   * - Model
     - Size
     - States
     - Run time
   * - Message
     - 2 ports with 2 queue entries each, 2 lines in one set of 2 ways, 2 fill
       buffers, 1 data parity fault, any number of stores
     - 2,375,508
     - 179 s
   * - Pipeline
     - 1 set of pipe B with 2 ways, 1 port with 2 queue entries, 1 fill
       buffer, 1 store with its snoop, 1 parity fault in tag copy B with its
       repair
     - 943,252
     - 150 s
   * - Refill
     - 2 ports with 1 queue entry each, 2 lines in one set of 2 ways with
       way 1 locked, 2 miss slots sharing 1 fill buffer, 1 walk into the
       locked way, 1 data parity fault, 1 store with its snoop
     - 2,101,206
     - 128 s

Idle fields (the line of a free entry or buffer, the data of a cleared way)
are undefined in every model, so that states which differ only in them are
counted once. The three runs of the refill model under the rules of the
frozen RTL explored 1,007, 45,438 and 254,871 states before their
counterexamples CE-5 to CE-7 (section 14.4), and ``make model`` took 8 min
48 s in all, the reference model's tests included.

Message model
-------------

A rule of the message model is one message or one action. The rules are a
request, a lookup that reads tags, valid bits and data together and ends in a
hit, a miss or a refetch after a data parity error, the arrival of a miss
(join a fill buffer of the line, else take a free one, else replay), delivery
from the queue head, a flush, the issue and the return of a read, an install,
the release of a buffer, a store together with its snoop, the data parity
fault, and a last rule after which no request, store, flush or fault comes.
A read uses the fill buffer's number as its ID, and reads return in any order
across IDs. A message that a state does not expect is an error. The data of a
line is one bit, which tells whether a store to the line came after the data
was read. The model checks the properties below.

* Data. No delivery, no install and no valid way holds data older than a
  completed snoop.
* Ownership. A line is valid in at most one way, at most one fill buffer of a
  line will still install, a read is issued on an ID only when that ID has no
  data outstanding, and read data reaches only a fill buffer that is reading.
* Order. Groups are delivered from the queue head only, a fill delivery
  reaches only an entry that waits for the same line, and the queue count
  matches its busy entries.
* Deadlock. From every state a drained state can be reached, after the last
  rule only draining moves remain, and no state is stuck.

The flush cancels everything of its port at the flush edge, as section 10
states, so no message of a flushed request survives. The check that a fill
delivery reaches only a waiting entry of the same line therefore stands in
for the generation bit, which the model leaves out.

Pipeline model
--------------

One rule firing of the pipeline model is one clock edge. Its parameters are
the port's request, the grant of a queue entry, the core's ready, the arrival
of the snoop, the arbiter's slot (install into way 0 or 1, repair or none),
the issue and return of the read, and the fault. The model holds the valid
bits, tag copy B, tag copy 2, the data words, the registers of the lookup
stages, the install slot, the fill buffer, the read, the registers of the
snoop stages with their match mask, and the repair unit. Its timing is that
of sections 6.1, 7.2 and 9.1, with only the stalls and bypasses that they
state. It checks the properties below.

* The snoop of section 9.1 is reached with an install of the snooped line at
  every offset from 3 edges before to 3 edges after its arrival. A cover
  statement for each offset confirms this.
* A hit's group carries the requested line. A cover statement confirms that a
  hit on a victim reads its data between the install's tag and data edges.
* No group older than the store is delivered from the fourth edge after the
  snoop's arrival. A cover statement confirms that such a group can still be
  delivered at the third edge, so the figure ``snoop_stale_cycles`` can reach
  3 and never 4.
* After the snoop no valid way holds the line with old data, outside the
  window between the tag and data edges of its own install, and no install of
  old data is left valid.
* A valid way has equal tags in copy B and copy 2, and tag copy 2 is never
  used twice at one edge.
* Deadlock. After the last rule the environment drains at once, and a state
  that no edge changes any more is an error.

The pipeline model has no liveness property, so a livelock in which states
keep changing is not caught.

Refill model
------------

A rule of the refill model is one step of a request, a miss slot or the
walker. The rules are a request, a lookup that reads tags, valid bits and
data together, the end of that lookup (a hit's group, or at the refill
intake a join, a replay or a new slot), delivery, a flush, the walker's
start, lookup and intake, the fill buffer's assignment to a queued slot, the
issue and the return of the read, the offer of a ready slot to the
sequencer, the sequencer taking it, the commit of its install slot, the
install with the walker's clear and the fill delivery, the drop of a ready
or offered slot that neither installs nor has a waiting bit, the release of
a Recent slot, a store together with its snoop, the data parity fault, and a
last rule after which no request, flush, walk, store or fault comes. Way 1
is locked and is the descriptor's way, so a miss always takes way 0. The
walked line starts valid in way 0, where a miss fetched it, or in way 1
after an earlier walk, or the other line starts in way 1 from the walk of an
older descriptor. An install that falls between a lookup's tag read and its
intake is recorded in the lookup, which stands for the install checks of the
tag pipe up to the refill intake (sections 8.1 and 12). A later reservation
takes the way from a slot until the slot is committed, and a refetch or
walker fill whose way is installed after its lookup only delivers, before
and after it takes its slot (section 7.4). The rules of flush, refetch and
the walker's clear are those of sections 8.1, 10 and 12. The model checks
the properties below.

* Ownership. A line is valid in at most one way. The walker's clear finds
  its way invalid or holding the walked line, never a line installed since
  the walker's lookup. The waiting bits of the slots match the waiting
  entries.
* Locked line. While the walked line is in the locked way, from the start
  or from the walk, and until a store removes it, the line is valid in that
  way, or a slot that will install it there holds the way. A refetch of the locked line
  therefore restores it, whether or not its port is flushed.
* Data. No install, no delivery and no valid way holds data older than a
  completed snoop.
* Deadlock. From every state a drained state can be reached, after the last
  rule only draining moves remain, and no state is stuck.

Cover statements confirm that a flush frees a queued miss and keeps a queued
refetch, that the walker's clear is cancelled by an install before and after
the walker's slot is taken and otherwise removes the other copy, that a
refetch restores the locked line, that a refetch takes a slot of its own
beside its line's offered slot, that the walker is looked up again behind a
refetch of its line, that a refetch or walker fill only delivers after an
install into its way, and that a snoop meets a walker fill's read. Two
constants select the rules of the frozen RTL, a third turns off the check
that a line is valid in at most one way, for CE-7 only, and a fourth selects
the split of the install check that the RTL made before the third change
after freeze (section 14.6).

Counterexamples
---------------

The models found four counterexamples in the rules of the architecture as
first written, and the refill model three in the rules of the frozen RTL.
Each is listed below with the decision that removed it and the testbench
case that repeats it. Those cases are part of the runs named, which pass
(section 20).

.. list-table:: Counterexamples of the protocol models
   :header-rows: 1
   :widths: 7 35 30 28

   * - ID
     - Failing case
     - Decision
     - Testbench case
   * - CE-1
     - Message model, with joins allowed up to two cycles after an install.
       Port 1 requests line T twice and both lookups miss. The second miss
       takes fill buffer 0, which reads and installs T. A store to T and its
       snoop clear the way and mark the buffer stale. The first miss, whose
       lookup read the tags before the install, then joins the buffer and
       the port delivers data older than the store.
     - A fill buffer marked stale after its install takes no joins. Section
       7.3 goes further and ends every join at the offer, before the install.
     - ``snoop``. Two requests of one line, the first missing before the
       install and the second swept from 2 edges before the fill's return to
       3 edges after its delivery, with a snoop of the line one edge later
   * - CE-2
     - Pipeline model, with marks only at snoop edge 2. An install of line T
       writes its tags at edge A, at which a snoop of T is accepted. Queue
       entry 1 holds T, is unissued during cycle 2 and so takes no mark, and
       is granted at A+2. Its lookup registers the valid bits at A+3, before
       the clear takes effect, hits, and the core takes the old group at
       A+7.
     - Every queue entry that holds the line is marked at edge 2 whatever its
       state, and the mark wins over the clear at the grant. Section 9.2
       reaches the same outcome by the second compare of every pipeline
       stage at edge 3.
     - ``snoop``. A resident line is snooped while a request for it is made
       at each edge from 3 before to 4 after the snoop is sent, and the stale
       limit checks the delivery
   * - CE-3
     - Pipeline model. The last beat of the read of T arrives at snoop edge
       2. The buffer becomes full and stale at the same edge. A stale buffer
       is never granted an install, and a full one never reads again, so its
       waiting entry and the port hang.
     - A full stale buffer reads again. A mark at the edge of the last beat
       counts as a mark during the read. The new read is issued only after
       the first read's beats have returned (section 9.2).
     - ``snoop``. The sweep of DR-01 puts the last beat at every edge around
       the snoop, and the random part returns other IDs out of order
   * - CE-4
     - Pipeline model. Lane 0 of copy B is bad. A lookup finds it and waits,
       and the repair is granted its write for edge E. A second lookup of the
       set reads the bad word at E-2 and starts to wait at E, after the write
       has replayed the waiting lookups. No further repair comes, and the
       port hangs.
     - The repair write also replays the lookups that read the word before
       it, without a new repair or count (section 8.3).
     - ``parity``. A second request of the set, for the same line or for
       another way's, made at each of the 13 edges from the first request
       on, which finds a bad lane. No port may hang, ``ERR_TAG`` must end at
       exactly 1, and the line must hit afterwards
   * - CE-5
     - Refill model, with ``FLUSH_FREES_REFETCH``. The walked line is in
       locked way 1 and has a data parity error. A lookup of port 1 takes a
       refetch slot, which reserves way 1 and invalidates it. Port 1 is
       flushed while the slot is queued, the slot is freed without a read,
       and the locked way stays empty.
     - A refetch slot is not freed when a flush clears its last waiting
       bit, and reads the line into its way (decision 11, section 10).
     - ``flush``. A locked line with a data error and its port flushed at
       each edge from 2 to 13 after the request with the fill buffers free,
       and at 8, 16, 24 and 32 with all four holding reads
   * - CE-6
     - Refill model, with ``RESERVATION_CANCELS_CLEAR``. The walked line is
       valid in way 0. The walker's lookup finds it there and takes a slot
       for way 1 with a clear of way 0. A miss of the other line then
       reserves way 0, which cancels the clear. The walker installs first,
       and the line is valid in ways 0 and 1 until the miss installs. Run
       with ``--max-errors 4``, the model gives as its fourth trace the one
       in which the miss is flushed while queued, so it never installs and
       both copies stay.
     - The walker's clear is cancelled by an install into its way since the
       walker's lookup, and not by a reservation (decision 12, section 12).
     - ``preload``. The line walked into way 3 while every fill buffer is
       busy, beside a miss of another line of the set that reserves way 0
       after the walker's lookup and is flushed. The trace without the
       flush has no case of its own
   * - CE-7
     - Refill model, with ``RESERVATION_CANCELS_CLEAR`` and without the
       check of CE-6, which would stop the run first. A miss of the other
       line reserves way 0 before the walker's lookup finds the walked line
       there. The miss installs into way 0, and the walker's install then
       clears way 0, which holds the other line.
     - As CE-6.
     - ``preload``. The line walked into way 3 while a miss of another line
       of the set, whose read was issued before the walk, refills way 0

Decisions
---------

Writing the models needed the decisions below, where the architecture left a
choice open. Each is part of this specification in the section named.

1. At snoop edge 2 every queue entry of the line is marked whatever its
   state, and the mark wins over the clear at the grant (CE-2, section 9.2).
2. A full stale fill buffer reads again at once. A stale buffer that is still
   reading reads again only after its last beat (CE-3, section 9.2).
3. An install granted for tag edge X is cancelled when the stale mark of its
   buffer is registered at X-1 or earlier. The snoop's compare with installs
   covers only X = A+2 (section 9.3).
4. A stale buffer takes no joins after its install. A stale buffer that has
   not installed can be joined, because it reads the line again (CE-1,
   section 7.3).
5. The join window must cover every lookup that read the tags before the
   install. With the timing of section 6.1 the latest such miss reaches the
   refill engine one edge after the tag edge. This was derived, not checked
   by the pipeline model, which has one fill buffer. Section 7.3 replaces the
   window by a replay of every such miss.
6. The repair write replays the waiting lookups and those in the pipe that
   read the word before the write (CE-4, section 8.3).
7. A data parity refetch needs a free miss slot with its way reserved.
   Without one, the line stays valid, the group is withheld and the lookup is
   replayed. The line is invalidated, counted and logged only when the
   refetch is taken, so a locked line never loses its way (section 8.1).
8. The refetched group reaches its waiting entries from the fill buffer, and
   the refetch installs into its reserved way. A snoop of the line during the
   refetch marks the buffer stale like any other (section 8.1).
9. ``snoop_ready`` is low at the edge at which an install or a repair's read
   of tag copy 2 is granted, one edge before the access, so tag copy 2 never
   sees two accesses at one edge. A repair is cancelled by an install of its
   way between its read and its write. Without this the model shows the two
   tag copies disagreeing on a valid way (sections 8.3, 9.1).
10. Data older than a store can be delivered up to the third edge after the
    snoop's arrival and never from the fourth (section 9.1).
11. A refetch's slot is not freed when a flush clears its last waiting bit,
    so the line that the refetch invalidated is read into its way again
    (CE-5, section 10).
12. The walker's clear of its line's other way is cancelled by an install
    into that way after the walker's lookup, and never by a reservation,
    which a flush can free before it installs (CE-6 and CE-7, section 12).

Decisions 11 and 12 were made in the RTL change after freeze (section 17.1),
before the refill model was written. The model confirms them and shows the
faults of the rules that they replaced.

What the models leave out
-------------------------

The message model leaves out the miss queue (a fill buffer that has not
issued its read stands for it, and a miss finds no free buffer only when all
are busy), the generation bit, tag parity and repair, the preload walker,
locked ways, ``WINDOW``, INVALIDATE, AXI4 error responses, the fetch-queue
parity check, the replacement order, the second beat of a read, and more than
one snoop in flight.

The pipeline model leaves out the second pipe and the port arbitration,
data, predecode and fetch-queue parity, faults in tag copy 2 and hard
faults, the replacement state, the miss queue, a second fill buffer, flush,
``WINDOW``, INVALIDATE and more than one snoop, as well as livelock.

The refill model leaves out edge timing, and with it the hand-off of the
install checks from the tag pipe (stage 5 and the intake register) to the
refill engine, which is one step in the model. It also leaves out the order
of the miss queue (any queued slot may take the fill buffer), the second
pipe and the arbitration, more than one fill buffer, more than one queue
entry per port, tag parity and repair, ``WINDOW``, INVALIDATE, ``LOCK`` and
ENABLE writes, AXI4 error responses, more than one store, and more than one
walk and descriptor line. A slot stays Recent until no lookup that read the
tags before its install is still in flight, which stands for its 7 cycles
(section 7.1), so the length of that window is not checked.

The model checks the rule of section 7.4 as written, so a refetch or walker
fill checks every install into its way from its lookup's tag read to its
own install. The RTL splits that check at the refill intake: the tag pipe
sees installs one to four edges after the tag read (stage 5 and the intake
register), and the refill engine sees the install at the edge that takes
the slot and every later one until the slot is taken by its sequencer. Before
the third change after freeze (section 17.1) the RTL made only the tag
pipe's part, up to stage 5. Run with ``INSTALL_CHECK_AT_STAGE_5`` (``make -C
model/murphi handoff``), which stands for that split, the model fails on the
locked line after 576,014 states. The other line is in the locked way from
an older walk, and the walker has committed the install of the walked line
there. A lookup of the other line finds a data parity error and takes a
refetch slot, the walker's install writes the walked line, and the refetch
then writes the other line over it, so the line just preloaded leaves its
locked way. The run ``model_cases`` repeats that trace at the ports, and
the ``preload`` run of the sign-off list runs it too. ``handoff`` is not
part of ``make model``, because it is expected to fail.

The message and pipeline models follow the protocol as it stood before the
RTL, and four rules of this specification have changed since without a new
run of them. Joins now end at the offer of section 7.3, and later misses are
looked up again. The design has eight miss slots sharing four fill buffers
(section 7.1). The waiting lookup of a tag repair is replayed at edge w+6,
when the repair slot leaves the pipe, and not at the write (section 8.3). One
slot sequencer makes both the installs and the repairs of a pipe, so no
install falls between a repair's copy 2 read and its write, and a repair is
cancelled only when its way has been invalidated (section 8.3). For these
rules, and for everything that the models leave out, the testbench is the
only check.


Timing
======

Constraints
-----------

The block is timed in the ``func`` and ``shift`` modes of section 3.3, each
with its own constraints file under ``constraints/``. Setup is checked at the
slow corner and hold at every corner, with extracted parasitics. On-chip
variation is covered by a derate of 5% on cell and net delays, early and late,
on clock and data paths alike. Clocks are propagated once the tree is built,
and no latency is written into the constraints.

Every port delay is the time taken outside the block, counted from the mean
clock arrival at the block's registers. Before the clock tree exists this is
the clock edge at the port. After it, a register whose arrival is nearest the
mean serves as the reference, so that the tree's insertion delay is neither
charged to the neighbour nor given away. Every data input is driven by
``sg13g2_buf_4`` and each clock by ``sg13g2_buf_8``, and every output drives
20 fF. The budgets of the ``func`` mode are listed below. The share inside the
block is the period less the outside delay and the setup uncertainty.

==========================  ======  ==================  ====================
Interface                   Clock   Outside, in / out   Inside, in / out
==========================  ======  ==================  ====================
Fetch ports 0 to 3          clk     3.2 ns / 3.2 ns     4.55 ns / 4.55 ns
AXI4 read, snoop            clk     4.0 ns / 4.0 ns     3.75 ns / 3.75 ns
APB3                        pclk    18 ns / 18 ns       21.75 ns / 21.75 ns
Scan ports, chains 0 to 14  clk     4.0 ns / 4.0 ns     3.75 ns / 3.75 ns
Scan ports, chain 15        pclk    20 ns / 20 ns       19.75 ns / 19.75 ns
==========================  ======  ==================  ====================

The minimum outside delay is 0 ns on every port, so each input register needs
its own hold margin. In the ``shift`` mode every port has 20 ns outside, 40% of
the shift period, against the clock of its interface. When ``FQ_DEPTH`` is
below 7, the path from ``fetchP_rsp_ready`` to ``fetchP_req_ready`` is left
8.0 - 3.2 - 3.2 - 0.25 = 1.35 ns inside the block.

Hit path and macros
-------------------

The macro figures below come from the slow-corner Liberty of the kit's
macros, for clock slews up to 0.19 ns (a likely value on the macro branch at
the slow corner) over their range of output load. The largest slews of the
tables add about 0.1 ns. They are abstract views, so every margin in this
section is an estimate until sign-off with extracted parasitics.

==========  ==============  ==================
Macro       Role            Clock to output
==========  ==============  ==================
512 x 64    Data            6.31 to 6.61 ns
512 x 16    Companion       6.14 to 6.44 ns
256 x 64    Tag copy        5.04 to 5.35 ns
==========  ==============  ==================

Every macro output is therefore captured by a register at the macro's pins,
with no logic between. The macro branch of the clock tree arrives about 0.5 ns
ahead of the registers (section 18), which gives 0.5 ns to each macro output
path and takes it from each path into a macro. Port budgets count from the
mean clock arrival at the registers (section 15.1), so the tree's insertion
delay neither adds to a port path nor comes off it. A port register loses
only its offset from the mean, which sign-off holds within 0.5 ns. The budget
of each cycle of the hit path, and of the port paths, is given below, with a
register setup of 0.15 ns and the 5% derate on the macro's arc.

===================================  ===========================================  =========
Path                                 Budget                                       Left
===================================  ===========================================  =========
Fetch inputs to their registers      8.0 - 3.2 - 0.25                             4.55 ns
Cycle 1, entry to tag macro          8.0 - 0.5 - 0.25 - 0.97 (enable setup)       6.28 ns
Cycle 2, tag macro to read register  8.0 + 0.5 - 0.25 - 0.15 - 1.05 x 5.35        2.48 ns
Cycle 3, compare to data address     8.0 - 0.5 - 0.25 - 0.97 (address setup)      6.28 ns
Cycle 4, data macro to output reg.   8.0 + 0.5 - 0.25 - 0.15 - 1.05 x 6.61        1.16 ns
Cycle 5, parity and response bus     8.0 - 0.25 - 0.15                            7.60 ns
Cycle 6, delivery register to pins   8.0 - 3.2 - 0.25                             4.55 ns
``rsp_ready`` to ``req_ready``       8.0 - 3.2 - 3.2 - 0.25                       1.35 ns
===================================  ===========================================  =========

Cycle 4 is the tightest internal path, and its remainder of about 1.2 ns
covers the wire from the macro pins to the register and the clock skew
between the two branches. It assumes the macro branch's clock slew stays
within 0.19 ns. The cycle 6 budget holds the clock to Q of the delivery
register, about 0.45 to 0.55 ns, the parity check of its 144 bits, which
gates ``rsp_valid``, and the output buffer. The queue multiplexer lies in
cycle 5, ahead of the delivery register. A response bus path runs up to
about 3 mm, from a bank register in the south to the farthest port slice in
the north. With buffered routing this takes an estimated 1.5 ns of cycle 5.
The path from ``rsp_ready`` to ``req_ready`` exists only below a depth of 7
(section 6.4).

Synthesis at the default depth estimates that every ``clk`` path meets the
clock with 0.26 ns to spare at the slow corner, before layout and without
wires (run ``synth``, Cell count against the fetch-queue depth).

Hold into the macros is the larger concern. The data input needs up to about
1.0 ns of hold at the slow corner at small slew (1.22 ns at the largest) and
0.48 ns at the fast corner, and the address 0.85 ns at small slew. The early
macro clock reduces this by its 0.5 ns, and the rest is met with delay cells
at the macro inputs. The kit's fast macro views are characterized at -55 C and
are used at the fast corner.

Clock domain crossings
----------------------

Every path between ``clk`` and ``pclk`` lies in the APB3 bridge. It ends
either at the first stage of a two-stage synchronizer (the request toggle and
the link flag into ``clk``, the acknowledge toggle into ``pclk``, one chain
for each of the three copies) or at a register that loads the held command or
response only after the toggle of that transfer has passed its synchronizer. Each of these paths
is bounded to 8.0 ns from the launching register's clock pin, with clock
latency ignored, and has no hold check. The link flag's paths are bounded to
4.0 ns, so that its fall is seen before a request sent at or after it
(section Resets).

The bound follows from the handshake. The command and its toggle leave the
same ``pclk`` register edge. The ``clk`` side loads the command no earlier than
three ``clk`` edges after the edge at which the toggle can first be captured,
24 ns later. A bound of one ``clk`` period therefore leaves at least a full period of
margin for skew between the command bits and the toggle, and keeps the first
stage's input short. In the other direction the ``pclk`` side waits at least
80 ns, and the same bound is used. The response may change at the two
``clk`` edges after the acknowledge (section Resets), 16 ns, well inside that
wait. The longest such path of the bridge,
synthesized alone before layout, is an estimated 4.9 ns at the slow corner.

Reset paths
-----------

In the ``func`` mode each reset pin reaches only the reset synchronizers of
the domains that it resets. Its delay from the pin is bounded to 8.0 ns, and
removal is not checked, because a first stage that sees the release late only
delays the release by one cycle. The synchronized resets are timed as ordinary
recovery and removal paths of their clock. Where a synchronized reset feeds
a sampling stage (the bridge's view of ``rst_n``, the bridge's and the ``clk``
side's samples of their own resets) or the link flag's sampled copy, the path is an ordinary data
path of its clock. Its assertion takes the same path after a reset-to-output
arc, and the stage that samples it has a whole period to settle before any
flop reads it, so no decision of the handshake takes an assertion that
changes between edges. In the ``shift`` mode
``scan_mode`` bypasses the synchronizers and each reset pin drives the reset
of every flop of its domain. The tester holds both resets inactive while it
shifts, and their delay is bounded to 20 ns without a removal check.

Exceptions
----------

The constraints hold no multicycle path, no false path between registers of
one clock and no clock group. ``scan_en`` is held at 0 in ``func``. In
``shift`` it is timed as an input that the tester drives 20 ns after the
``clk`` edge, so that the gates that hold the SRAM enables low are timed in
both modes (section 3.3); there is no capture mode at speed. Every
exception is listed below with its reason.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 40 10 50

   * - Exception
     - Modes
     - Reason
   * - ``scan_mode`` held at 0
     - func
     - Tied low in functional use, which keeps the reset bypass out of every
       functional path
   * - ``scan_en`` held at 0
     - func
     - Functional value. The scan inputs of the flops are checked whatever
       the enable is, so the shift paths still get hold repair
   * - ``scan_mode`` held at 1
     - shift
     - Held high by the tester for the whole shift
   * - Maximum delay of 50 ns from ``scan_en`` to the ``pclk`` registers,
       clock latency ignored
     - shift
     - The tester drives ``scan_en`` against ``clk``; it must reach the
       ``pclk`` registers of chain 15 within one shift period, as it reaches
       the ``clk`` registers
   * - Maximum delay from ``rst_n`` and ``prst_n`` (8.0 ns func, 20 ns
       shift), no hold check
     - both
     - Asynchronous assertion, release through synchronizers
   * - Maximum delay of 8.0 ns between ``clk`` and ``pclk``, both ways, no
       hold check
     - both
     - Asynchronous clocks, handshake crossings only (section 15.3)


Size
====

The block was synthesized at full size at every depth from 3 to 10, with the
restricted slow-corner library and the constraints of section 15 (record Cell
count against the fetch-queue depth). Logic cells are every synthesized cell
except buffers and tie cells, as sign-off counts them. The counts are taken
before scan insertion, clock tree synthesis and repair. The results are given
in the following table.

=====  ===========  ======  ==============  ==================
Depth  Logic cells  Flops   Cell area, mm2  Difference to plan
=====  ===========  ======  ==============  ==================
3      90,006       17,871  1.54            -5.3%
4      92,176       18,943  1.59            -3.0%
5      95,735       20,003  1.68            +0.8%
6      98,300       21,063  1.75            +3.5%
7      102,474      22,135  1.83            +7.9%
8      106,604      23,207  1.94            +12.2%
9      110,383      24,267  2.00            +16.2%
10     115,171      25,327  2.07            +21.2%
=====  ===========  ======  ==============  ==================

Depth 5, the default, gives 98,466 cells in all, of which 95,735 are logic
cells, 2,718 buffers, 2 tie cells and 11 macros. The voters take about
14,300 of the logic cells (4,769 voted bits of three cells each). Each step of
depth adds about 1,065 flops and 2,200 to 4,800 logic cells. One entry on each
of the four ports holds 154 single bits of group storage and about 35
triplicated bits of control, which is 4 x (154 + 3 x 35) = 1,036 flops. The
estimate made before synthesis, 21,000 flops and about 69,000 cells at depth
10, is replaced by these counts.

The flops of the depth-5 netlist of release 2.0 are divided among the units
as listed below. A triplicated bit counts three flops.

==================================  ======  ===========  ======
Unit                                Single  Triplicated  Flops
==================================  ======  ===========  ======
Fetch ports (4)                     3,696   2,628        6,324
Tag pipes and replacement state     1,160   2,058        3,218
Valid array                         0       3,072        3,072
Refill engine                       684     1,599        2,283
Error collection                    0       2,016        2,016
Registers and APB3 bridge           30      1,665        1,695
Slot sequencers (2)                 0       654          654
Data banks (2)                      616     6            622
Snoop unit                          64      423          487
Preload walker                      0       138          138
Arbiter and reset synchronizers     6       15           21
Total                               6,256   14,274       20,530
==================================  ======  ===========  ======

The fetch ports hold four delivery registers of 154 bits and 20 entries of
154 bits in single flops. Each data bank holds its output register (128
data and 26 companion bits) and its fill group register of 154 bits. The
replacement state takes 1,024 single flops, 4 per set. The error collection
holds one event in each of its 14 sources. Standard cells take 1.72 mm2
after synthesis and the macros 1.06 mm2. After the scan swap the cells and
macros fill 63.7% of the core (section 17.1.2).


Floorplan
=========

Outline
-------

The outline is a 3:1 rectangle with its long side east-west. Until RTL
freeze it is computed from each netlist as it enters the floorplan, as
follows. At RTL freeze the figure is written into the flow's settings, where
it stays, and joins the locked targets.

1. Sum the standard cell area A_cells of the netlist, with every flop counted
   at the area of the scan flop that replaces it after the floorplan.
2. Add the macro area, A_macros = 1.061 mm2.
3. Core area = (A_cells + A_macros) / 0.62.
4. Core height = sqrt(core area / 3), rounded up to whole rows, and core
   width = core area / core height, rounded up to whole sites.
5. Add a margin of 20 um on each side, rounded up to the site and row grid
   (20.16 um east and west, 22.68 um north and south), and check that the
   die is within 7 mm2. The floorplan stops with an error if it is not.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0d847c7 (``rtl/`` as it stands there, with
``FQ_DEPTH`` = 5). Its synthesized netlist has 98,389 cells, of which 95,273
are logic cells, and 20,162 flops. The standard cells take 1,681,789 um2 and
the eleven macros 1,061,188 um2, 2,742,977 um2 in all. Counted at scan flop
area, the cells that enter placement take 1,974,445 um2, so the outline is
derived as follows.

==============================  ===============================
Quantity                        Value
==============================  ===============================
Cells and macros                3,035,633 um2
Core area at 62%                4,896,182 um2
Core height, 338 rows           1277.64 um
Core width, 7,984 sites         3832.32 um
Core                            (20.16, 22.68) to (3852.48, 1300.32) um
Die                             3872.64 x 1323.00 um, 5.124 mm2
==============================  ===============================

The flow takes this outline from its settings from now on. The 7 mm2 limit
leaves room for about 37% more die area. A later RTL change needs a reason
from a report, a review finding or a failing test.

One change has been made since, for three directed cases of the flush and
preload runs that failed on the frozen RTL. A refetch's miss slot is no
longer freed when a flush clears its last waiting bit, so the line that the
refetch invalidated is read into its way again, locked or not (sections 8.1
and 10). The walker's clear of its line's other way is now cancelled by an
install into that way, checked in the tag pipe up to the refill intake and
in the refill engine from then on, and no longer by a reservation of the
way, which a flush can free before it installs (sections 9.3 and 12). The
netlist of that change has 99,686 cells, of which 96,253 are logic cells, and
20,186 flops. The standard cells take 1,696,860 um2, 0.9% more than at
freeze, and the outline is unchanged.

A second change loads the slot order register one edge after the
allocation, from a triplicated register of each pipe's allocated slot, so
that the order no longer waits for the whole allocation decision (sections
7.1 and 17.4). The choice of the oldest queued slot is unchanged. The netlist
has 100,318 cells, of which 96,758 are logic cells, and 20,234 flops, in
1,704,593 um2 of standard cells.

A third change fixes the lost locked line that the refill model found
(section 14.6) and that the directed cases of the ``model_cases`` and
``preload`` runs show at the ports. A refetch or walker fill now loses its
install to an install of its set and way at any edge from its lookup's tag
read until its sequencer takes the slot: in the tag pipe up to the intake
register, and in the refill engine at the edge that takes the slot and while
the slot waits (section 7.4). No register is added. The netlist has 100,498
cells, of which 96,746 are logic cells, and 20,234 flops, in 1,706,675 um2
of standard cells.

A fourth change holds the SRAM enables low in scan shift (section 3.3).
Release 1.2 made it as an ECO on the routed layout of the third change
(release 1.1). Each macro's ``A_MEN`` was driven through one two-input
gate, ``enable`` and not ``scan_en``, placed at the pin, and four
clock-tree buffers that drove no load were removed. No other cell was
moved, and the outline, the pins and the clock tree's sinks and places
were kept. In release 2.0 the change is part of the RTL, and synthesis
builds the gates with the rest of the block. The shift constraints time
``scan_en`` against ``clk``, and the scan testbench checks every macro's
enable at each shift edge. Release 1.2's RTL with this change synthesizes
to 100,663 cells, of which 96,749 are logic cells, and 20,234 flops, in
1,711,846 um2 of standard cells.

A fifth change, the fill group register, is made for release 2.0. Each
data bank loads the group of a fill slot from its fill buffer at slot edge
4, and response bus B takes a fill's group from that register instead of
from the fill buffers (sections 6.1 and 7.2). Before the change the bus
took the group from the four fill buffers through their select
multiplexer in cycle 5, so every port slice reached all four buffers, 644
to 649 registers placed as one group, within one cycle. Placement
therefore packed the port slices round the fill buffers, which is the
floorplan check's slice item (section 17.3). Three attempts with placement
regions, in runs ``icache_5``, ``icache_9`` and ``icache_28`` to
``icache_30``, moved the congestion and the timing miss to that bus
instead (record Port slice regions). With the register the bus starts
only at registers of the bank channel, and the fill buffers feed only the
macros' write data and the fill group registers. What each port sees is
unchanged cycle for cycle. Stage 4 of each tag pipe then no longer needs
the slot's fill buffer number, so its register leaves it out (two
triplicated bits a pipe, which synthesis had otherwise removed without a
load). The netlist has 100,838 cells, of which 96,914 are logic cells, and
20,530 flops, in 1,721,788 um2 of standard cells. Against release 1.2's
RTL the change adds 296 flops (154 in each bank, less 6 in each tag pipe),
165 logic cells and 9,942 um2. It is checked as follows.

* The port traces of the twelve testbench runs, written at every edge of
  both clocks, are identical line by line to those of release 1.2's
  patched RTL (``make port-trace-compare``) (result: see the release
  record).
* A check bound into the testbench (``tb/icache_fill_check.sv``) compares
  the group on the response bus at every fill delivery with the group of
  the slot's fill buffer, in every run. A copy of the RTL with a wrong
  buffer select planted must fail it (``make fill-check-planted``)
  (result: see the release record).
* A sequential equivalence proof compares release 1.2's patched RTL with
  the new RTL in the ``func`` mode, over the tag pipes, slot sequencers,
  data banks and refill engine, with the other units and the macros cut
  out (``make fill-register-proof``) (result: see the release record).

RTL freeze for release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The freeze of release 1.2 ended, for release 2.0 only, with the fill
group register change, the fifth change above. The fourth change, which
release 1.2 already holds, is carried into the RTL as it stands. The RTL of
release 2.0 is frozen at commit 017a5a7 (RTL ``1bc0028cf071``), which also leaves the
fill buffer number out of each tag pipe's stage 4 register, where the
change had left it without a load. The freeze is declared there after the
checks of the fifth change: the testbench in Verilator with the fill group
check bound in (run ``bench2``), the sequential equivalence proof on that
RTL (``make fill-register-proof``) and the port trace comparison (release
record).

The outline of release 1.2 is kept: a die of 3872.64 x 1323.00 um
(5,123,502.72 um2), 3:1, with the core of 4,896,325 um2 and the pins of
section 17.2. The netlist of release 2.0 starts placement at 63.7% of the
core (106,801 cells in 2,055,497 um2 with 1,061,188 um2 of macros, layout
``icache_38``), counting the cells of the netlist that enters placement after the
scan swap, with the scan flops and the tie cells of the swap, and the
macros. Release 1.2's netlist gives 63.3% by the same count. The plan is
62%, and the figure lies 0.7 points above the band of 61% to 63%. The
placement regions tried for release 2.0 are given in section 17.3.

RTL of release 2.1
~~~~~~~~~~~~~~~~~~

Release 2.1 changed only the register handshake of release 2.0. Its RTL is
that of commit
ee763c6 (RTL ``d96a687eeda3``). The netlist starts placement at 63.6% of
the core by the count above (106,629 cells in 2,053,776 um2 with the same
macros, layout ``icache_39``), again above the band of 61% to 63%.

RTL of release 2.2
~~~~~~~~~~~~~~~~~~

Release 2.2 changes only the register handshake of release 2.1 (section
Resets): no flop that the other domain reads has a reset but the bridge's
link flag, the bridge refuses new accesses on a sampled copy of ``rst_n``,
and the ``clk`` side turns a response into an error when its own sampled
reset was low at the access edge or the next. The netlist starts placement at
63.6% of the core (2,053,956 um2 of cells with the same macros, layout
``icache_40``), again above the band of 61% to 63%.

RTL of release 2.3
~~~~~~~~~~~~~~~~~~

Release 2.3 changes only the register handshake of release 2.2 (section
Resets): the bridge's transfer state has no reset and is cleared at ``pclk``
edges, and the ``clk`` side passes the request toggle through one stage more
than the link flag, whose path is bounded to 4.0 ns. Its RTL is that of
commit fdd67ec (RTL ``506d669029d9``). The netlist starts placement at 63.6%
of the core by the count above (2,053,183 um2 of cells with the same macros,
layout ``icache_41``), again above the band of 61% to 63%. The figure is the
design area that the floorplan stage reports after the scan swap (3,114,371
um2, macros included) over the core of 4,896,325 um2.

Pins
----

The pins are placed as follows.

* North. The fetch ports, port 0 westmost, each port's 174 pins over its own
  quarter of the edge. Pins on Metal2.
* South. AXI4 and snoop, 158 pins, between the two banks, at least 80 um from
  the data macros. Pins on Metal2.
* West. APB3, clocks, resets and scan, 119 pins, above the macro block.
  ``clk`` and ``rst_n`` enter at the middle of the band above the macros,
  the scan ports lie below them in chain order, and APB3, ``pclk``,
  ``prst_n``, ``scan_mode`` and ``scan_en`` lie above. Pins on Metal3.

Bands and macro rows
--------------------

The core is divided into three bands. The north band is meant for the four
port slices, in port order west to east. The middle band holds the arbiter,
tag pipes, valid array, refill engine, snoop logic and registers, and the
response buses and request paths run along it. The south band holds the
macros in three rows, as listed below from the south edge. The row positions
are the same in every run from ``icache_7_place`` on.

=======  ===========================================================  ================
Row      Macros and orientation                                       Lower edge
=======  ===========================================================  ================
1        Data D0, D1 (bank 0) west, D2, D3 (bank 1) east, 100 um      22.68 um
         apart within a bank and 487 um between the banks. Flipped
         so that their pins face north. AXI4 and snoop port
         registers in the gap between the banks
1 to 2   Bank channel of 120 um with the bank output registers
2        Each companion over its data macro, pins facing south, the   336.42 um
         inner two at least 240 um from tag copy 2. Tag copy 2
         centred between the banks, its top aligned with the
         companions
2 to 3   Channel of 80 um
3        Tag copy 0 over bank 0 and tag copy 1 over bank 1, centred,  608.58 um
         pins facing north to their tag pipes
=======  ===========================================================  ================

The macro block thus reaches 727 um from the south edge of the core and leaves
about 550 um for the north and middle bands. Tag copy 2, at 784 um, is wider
than the gap between the banks and closes it to the north, so every net of
the gap leaves through the two passages under its ends. Aligning its top
with the companions makes these passages 198 um high (record Overflow at the
mouths of the gap between the banks).

Every macro has a hard halo of 6 um. The channels that no macro's pins face
(within each bank, beside tag copy 2, and between rows 2 and 3 under the tag
copies) carry soft blockages, so that only repair buffers are placed there.
The valid array and a tag pipe often end up on either side of tag copy 0 or
1, and their nets turn round the macro's ends, so a soft channel of 80 um
stands at each end of these two macros, from the companions' row to 40 um
above the macro. Partial blockages cap global placement at 30% over an 80 um
band along the pin edge of tag copies 0 and 1, which keeps the valid array's
read multiplexers off the pins, and at 10% in the gap between the banks,
which leaves room for the AXI4 and snoop port registers. Both are removed
before legalization, because the legalizer treats a partial blockage as a
full one (record Overflow round tag copies 0 and 1).

Before placement, the nets of macro pins and south ports are counted at each
opening of the macro rows, and at each passage under a macro's end, against
the tracks that cross it after the global router's adjustments. The aim is at
most half of the tracks. The two openings beside tag copy 2 carry the nets of
the gap between the banks and much of each bank's traffic to the middle band.
With the companions centred over their data macros they were only 125 um wide
and carried 47% and 57% of their tracks (run ``icache_7_place``). The inner
two companions are therefore moved toward the outer ends of their data
macros, as far as needed to leave 240 um beside tag copy 2. In run
``icache_8_place`` these openings carry 162 and 194 nets on 599 tracks (27%
and 32%), and every other opening and passage is below 25% (record Openings
beside tag copy 2 at a fetch-queue depth of 5).

Placement is routability-driven and timing-driven at a density target of
0.70. The cells of the valid array, with every cell that takes at least half
of its inputs from them, are placed with two empty sites on each side, which
spreads its read multiplexers over more vertical tracks (record Overflow
over the valid array). The port slices are not yet kept in port order over
their pins. In the runs so far placement put all four in the east half.
Regions that held each port slice in its quarter (run ``icache_5_gp``), and
regions that held each tag pipe over its bank (run ``icache_9_gp``), were
tried and dropped, because they left too little room for the rest of the
design. For release 2.0, after the fill group register, fifteen placements
with regions (``flow/regions.tcl``: slices with their own logic along
their quarters, tag pipes over their tag copies, and in some runs the
walker, the arbiter and the valid array at the centre) put the slices over
their pins, but each left the first global route 1.8 to 3.2 ns short of
setup with 118 to 1,026 tracks of overflow, against a met route without
regions (runs ``r2a`` to ``r2s``, record Port slice regions after the fill
group register). The slices now gather round the lookup arbiter, whose
one-cycle cone joins all four slices, both slot sequencers and both tag
pipes. The regions are off (``UNIT_REGIONS`` = 0), and the slice item of
the floorplan check stays open.

Routing and timing
------------------

Signals route on Metal2 to Metal5, with Metal1 for the cells' own pins. The
global router's capacity adjustments are 0.3 on Metal2, which carries the
cells' pin access, and the platform's 0.05 on Metal3 to Metal5, and the
placer reads the same values. Higher adjustments had been held to shorten
detailed routing, which now takes under a minute (record Capacity
adjustments of the global router). On the netlist of RTL freeze the global
route then has no overflow, at the first route and after repair (run
``icache_26``). The netlist of the change after freeze overflows by 1 track
on one horizontal edge just north of bank 1's first data macro, where usage
equals the adjusted capacity (run ``icache_27``). Detailed routing of both
ends with no violation.

Timing is repaired after the clock tree with the constraints read again,
at global route, and in two ECO rounds on the routed layout, each on the
corner-scaled extraction that sign-off uses (records Closure against the
sign-off corners and Layout of the frozen RTL). Cells on paths between two ports are first placed midway
between their pins, and the voter cells are kept as they are, so that the
copy check holds. Run ``icache_27``, which ``make layout`` builds from the
committed files, gives the flow's figures below.

==============================  ==========  ==========
Run ``icache_27``, slow corner  Setup       Hold
==============================  ==========  ==========
After placement, before repair  -1.343 ns   -0.364 ns
After the clock tree            0.120 ns    0.173 ns
At global route                 0.164 ns    0.030 ns
After the second ECO            -0.002 ns   0.277 ns
==============================  ==========  ==========

After the second ECO the fast corner holds 0.084 ns of hold slack. The
flow's corner report reads the slow setup slack after the second ECO as
-0.002 ns on its own scaled extraction, and its metrics give +0.028 ns, so
the flow leaves no margin there. The placed figure misses the 5% bar of the
period (-0.40 ns). In ``icache_27`` its worst path runs from a refill slot
register through 34 levels of logic to the slot order register, and in
earlier runs from tag pipe 0's stage 5 registers to the refill engine's
message register, with single-drive gates on long wires before any repair.
The slot order register has since been loaded one edge after the allocation
(section 7.1). In a placement trial of that netlist (flow variant
``slotorder``) the slot order register has 4.51 ns of slack, the refill
engine's worst endpoint is the message register at -0.79 ns, and the worst
placed path, at -1.36 ns, runs from tag pipe 1's stage 1 register through a
buffer tree of 33 repair buffers to the valid array.
Sign-off's own figures for the routed layout are given
in the README. An earlier independent check of the routed layout of run
``tree_6`` had found 221 spacing and width markers at via pads one track
apart, which the router does not count. Sign-off's DRC, which runs the
kit's main deck, finds no marker on ``icache_25``, ``icache_26`` and
``icache_27`` (whole runs ``signoff_2``, ``signoff_4`` and ``signoff_5``).
The independent check was not repeated.


Clock tree
==========

The ``clk`` tree is built by the project's own script, and the tree builder of
the flow grows only the ``pclk`` tree. ``clk`` enters on the west edge and
runs as one trunk, buffered every 400 um, to a root at the centre of the core
in x, in the channel just above the macro block. From the root an H-tree of
five levels and equal branches reaches 32 taps in eight columns of four. The
first and longest branch has a repeater half way, and a branch without loads
is not built. The trunk, the H-tree and the macro branch are routed with
double width and spacing on Metal3 and above.

Every register goes to the nearest tap that no macro hides from it. Under
each tap, registers are grouped by halving along the longer side into
clusters of at most 8 within 60 um, which a leaf buffer (``sg13g2_buf_4``)
drives, and the levels above are grouped the same way within 300 um and
driven by ``sg13g2_buf_8``. The fanout of 8 is the Liberty limit, which binds
clock buffers too. Every tap drives the same number of stages, and taps with
few loads get single buffers on top. The port registers along the north edge
therefore see the same number of stages as every other register, which keeps
them within sign-off's port-skew bar of 0.5 ns. By the review's estimate a
trunk fed from the west end would have put the port 0 and port 3 registers
about 1.4 ns apart.

Clock gates (``clk_gate``) gate only single data registers: the group storage
of each queue entry, the delivery register of each port, the fill buffer
data, the bank output registers, the fill group registers, and the
replacement state of each group of sets. Each gate moves to the centre of
its registers and gets a driver and levels of its own, and joins its tap's tree at the height that gives its
registers the same number of stages as the others, the gate and its driver
counting as one stage each. A gate whose registers spread wider than 400 um
gets a copy for each part of the spread, with the same enable and test
enable, so its registers load exactly as before. Once the tree is timed, a
gate whose registers come more than half a stage late moves up its tap's
tree, and one whose registers come that much early gets buffers ahead of it.

The eleven macros hang on their own branch from the root, with one buffer for
each side of a bank and one at each clock pin. Once the register tree is
timed, delay buffers at the head of the branch, with a trim for each macro,
set the macros 0.5 ns ahead of the registers' mean arrival at the slow
corner. The macro output paths need this time (section 15.2), and the input
paths can give it. The routed lead is planned between 0.45 and 0.5 ns: the
trims are set on the tree's timing before routing, routing moves the
arrivals by a few hundredths of a nanosecond (0.45 ns on ``icache_27``,
0.42 ns on release 1.2's ECO layout, 0.474 ns on ``icache_38``, 0.427 ns on
``icache_39``, 0.401 ns on ``icache_40``, 0.450 ns on ``icache_41``), and at
0.45 ns the cycle 4 budget still leaves 1.11 ns, while hold into the macros
gains what the lead loses. Sign-off's slack check times the routed lead
itself, so a lead inside the band needs no further trim. The constraints are then read again, so that the port
delays count from that mean, and setup and then hold are repaired.

``pclk`` feeds only the APB3 bridge, near the west edge. It runs as a trunk to
one tap, under which the tree builder balances its registers (279 on ``icache_41``).

The routed layouts of release 2.2 (run ``icache_40``) and release 2.3 (run
``icache_41``) give the figures below, from the corner-scaled extraction, as
``make clock-report`` measures them one corner at a time. Port registers are
those that a fetch port reaches or is reached from. Skew is the spread from
the earliest to the latest sink of a region.

==================================  =============  ==========  ==========  ==========
Figure                              Layout         Slow        Typical     Fast
==================================  =============  ==========  ==========  ==========
Port register arrival, mean         ``icache_40``  3.340 ns    2.063 ns    1.350 ns
                                    ``icache_41``  3.336 ns    2.057 ns    1.342 ns
Port register skew                  ``icache_40``  0.401 ns    0.237 ns    0.147 ns
                                    ``icache_41``  0.319 ns    0.191 ns    0.112 ns
Macros ahead of the register mean   ``icache_40``  0.401 ns    0.219 ns    0.115 ns
                                    ``icache_41``  0.450 ns    0.267 ns    0.158 ns
Skew of the middle band             ``icache_40``  0.470 ns    0.283 ns    0.166 ns
                                    ``icache_41``  0.459 ns    0.288 ns    0.171 ns
``pclk`` register arrival, mean     ``icache_40``  1.938 ns    1.219 ns    0.829 ns
                                    ``icache_41``  0.680 ns    0.435 ns    0.299 ns
==================================  =============  ==========  ==========  ==========

On ``icache_40`` the macros lead by 0.401 ns at the slow corner, 0.049 ns
below the planned band of 0.45 to 0.5 ns (``icache_39``: 0.427 ns,
``icache_38``: 0.474 ns), and no further trim was made. Sign-off's slack
check, which times the routed lead, passes every item on ``icache_40`` (run
``rec5``). Its ``pclk`` tree reaches 273 registers, 1.1 ns later than on
``icache_39`` at slow, which the 40 ns period and the APB3 budgets of 18 ns
absorb. On ``icache_41`` the macros lead by 0.450 ns at slow, at the lower
end of the band, and the ``pclk`` tree reaches 279 registers at 0.680 ns,
1.258 ns earlier than on ``icache_40``. Sign-off's slack check passes every
item on ``icache_41`` (run ``rec6``). Release 2.4's layout ``icache_42`` is
``icache_41`` with two ECO rounds on the ready loop of fetch port 1 that
touch no clock net; ``make clock-report`` gives it the figures of
``icache_41`` above, and sign-off's slack check passes every item on it
(run ``rec8``).


Power grid
==========

The grid has a ring and straps on TopMetal1 (vertical) and TopMetal2
(horizontal) over the whole core. The straps are 2.2 um wide at a pitch of
75.6 um, and the ring is 5.0 um wide. Metal1 rails run along the standard cell
rows and are joined to the TopMetal1 straps directly. The macros' supply pins
run on Metal4, which the core grid does not reach, so over each macro Metal5
straps 2.0 um wide at a pitch of 15.12 um cross every supply pin and are
joined to TopMetal1. The pitch leaves at least two pairs of straps over the
38.8 um of the macro periphery's supply pin.

Static IR drop is at most 3% per rail at every cell. A cell sees the sum of
the drop in the cluster's grid up to the points where it meets the block's
TopMetal2 straps and the drop in the block behind them, so the 3% is divided
between the two levels. The block's share is its drop measured from ideal
supply sources at those points, and the rest is left to the cluster's grid.
The Instruction cache integration notes, section 4, state the sources and the
share. For the present outline the sources are listed in the sign-off
configuration, one at each end of every TopMetal2 strap, at the frozen
outline's west and east edges. Sign-off's static analysis of ``icache_27``
from these sources gives a worst drop of 1.37% on VDD and 1.40% on VSS
(whole run ``signoff_5``).


Verification
============

The testbench (``tb/``) is self-checking. It drives the ports from the
Instruction cache interface and checks every response against its own memory
model, covering data, predecode, ``rsp_error`` with zero data, order, no
response after a flush or a reset, and stale data at most three edges after a
snoop's arrival. It also checks the handshake rules of every port, the AXI4
rules of the interface, and that the port outputs are 0 in reset and at the
first two edges after it. Bit errors are injected into the testbench's own
SRAM models, which carry the kit's pin names. The testbench prints the lines
below, which the locked goals read.

======================================  ===============  =============================================
Line                                    Run              Meaning
======================================  ===============  =============================================
``FIGURE fetch_queue_depth N``          every run        ``FQ_DEPTH``
``FIGURE hit_latency_cycles N``         runs measuring   Worst latency of an uncontended hit, in edges
                                        latency          from acceptance to delivery
``FIGURE snoop_stale_cycles N``         snoop run        Latest delivery of data older than a snooped
                                                         write, in edges after arrival. At most 4,
                                                         3 by design
``FIGURE solo_groups_per_kcycle N``     throughput run   One port alone, all hits, 1000-cycle window
``FIGURE shared_groups_per_kcycle N``   throughput run   Four ports, all hits, 1000-cycle window
======================================  ===============  =============================================

The testbench has twelve runs, chosen by ``+test``. The ``workload`` run is
the sustained workload, 30,000 cycles of misses, hits, snoops, flushes and
AXI4 errors on every port, and gives the activity for power. The results on
the RTL of this revision, at the default depth in the two-state simulator,
as sign-off's bench check of whole run ``signoff_5`` ran them
(``+verilator+seed+1``), are given in the following table.

================  ===================================================  ==========
Run               Figures                                              Result
================  ===================================================  ==========
``workload``      27,476 groups on four ports in 30,000 cycles, 3,169  passes
                  reads (267 with AXI4 errors), 314 snoops, 223
                  flushes
``throughput``    833 groups per 1000 cycles for one port alone,       passes
                  2,000 for four ports
``latency``       Hit latency of 6 cycles                              passes
``snoop``         2,174 snoops, at most 1 cycle of wait for            passes
                  ``snoop_ready``, stale data at most 2 edges after
                  arrival in this run
``parity``        Tag, data and predecode errors, and a locked line's  passes
                  refetch that waits for a free miss slot
``axi_error``     SLVERR and DECERR returns, stray beats               passes
``preload``       Walks, locked ways, walker fills against an install  passes
                  or a flushed miss of the line's other way, and
                  against misses of the same line
``flush``         Flushes during hits and misses, and during the       passes
                  refetch of a locked line
``reset``         Each reset alone, in mid-traffic                     passes
``apb``           Register access, refusals, resets of one domain      passes
``config``        ``WINDOW``, INVALIDATE and ``LOCK`` writes           passes
``replacement``   Pseudo-LRU victims of every set, locked ways,        passes
                  invalid ways filled from way 0
================  ===================================================  ==========

Three benches outside sign-off wrap the testbench. The upset bench forces
bit flips into flops that the sign-off testbench cannot reach. It inverts one
copy of each of the 121 triplicated registers, 3 voted synchronizers and 3
reset synchronizers for one clock, in traffic, while either reset is held and,
for the reset synchronizers, at the release. It also flips a data bit of each
port's delivery register while ``rsp_ready`` is low, alone and on two ports at
one edge, and one bit of the replacement state of two sets. The depth bench
runs every test at ``FQ_DEPTH`` = 3. The check bench binds a checker into
every queue entry, which reports any hit group or refill message of an old
generation that reaches an entry, and runs every test. On the RTL of this
revision the depth bench passes every run and gives 500 groups per 1000
cycles for one port alone, which is 3/6, and the check bench passes every run
without a report. The upset bench passes on the RTL of this revision and on
the final netlist of layout ``icache_27``, and fails on sign-off's mutants 9,
13, 21 and 23, as the run record Upsets of single register copies gives.
The three benches run in the four-state simulator. The depth bench's
parameter override does not build in the two-state one, and the upset bench's
two-state build takes over half an hour.
Sign-off's own runs of the testbench, of coverage and of mutants, and
simulation of the final netlist, are not reported here. Which run covers
which review finding is given in the Instruction cache design review.

The following are not covered by any run. Counter saturation at 0xFFFF would
need 65,535 errors. Upsets of two copies of one register are not injected. A
hit that meets the clear of a counter at the same edge cannot be
timed from the ports with certainty.


References
==========

The detect-and-refetch scheme follows two published designs.

* Radiation Characterization of a Dual Core LEON3-FT Processor, section II.B,
  Soft Error Protection Concept. A parity error in a cache line flushes the
  line and restarts the access, transparently to software.
* Mitigation of Cache Memory Using an Embedded Hard-Core PPC440 Processor in a
  Virtex-5 Field Programmable Gate Array, section 3.2.1, Instruction Cache
  Parity Error Recovery.
