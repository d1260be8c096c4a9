=============================
Instruction cache interface
=============================

.. sectnum::

The instruction cache ``icache`` is a parity-protected cache that serves four
instruction fetch ports. It reads lines from memory over an AXI4 read port,
takes coherent writes on a snoop port and is configured over APB3.
This document gives what is seen at every port and register, so that the
block can be verified from it. The internal design is in the Instruction
cache specification.

All fetch, AXI4 and snoop signals are sampled and driven on the rising edge of
``clk``. The APB3 signals are on the rising edge of ``pclk``. An edge at which
both valid and ready are high is called the acceptance edge of that transfer.
Addresses are byte addresses, and a line is 16 bytes, so a line address is
byte address bits 31 to 4.


Ports
=====

The pins are grouped by interface and by edge of the block as follows. P is
the fetch port number, 0 to 3, placed west to east.

========================  =====  ===========  ====================================
Interface                 Edge   Clock        Pins
========================  =====  ===========  ====================================
Fetch port P              north  ``clk``      174 per port, 696 in all
AXI4 read                 south  ``clk``      128
Snoop                     south  ``clk``      30
APB3                      west   ``pclk``     81
Clocks and resets         west   none         ``clk``, ``pclk``, ``rst_n``, ``prst_n``
Test                      west   none         34
========================  =====  ===========  ====================================


Fetch ports
===========

Signals
-------

Each fetch port has the signals below, with the prefix ``fetchP_``.
Directions are those of the cache.

=======================  ===  =====  ===============================================
Signal                   Dir  Width  Meaning
=======================  ===  =====  ===============================================
``req_valid``            in   1      Request present
``req_ready``            out  1      Cache can take a request at this edge
``req_addr``             in   32     Byte address. Bits 3 to 0 are ignored
``flush``                in   1      Discard every undelivered request of the port
``rsp_valid``            out  1      Response present
``rsp_ready``            in   1      Core takes the response at this edge
``rsp_data``             out  128    Instruction i in bits 32i+31 to 32i, i = 0 to 3
``rsp_predecode``        out  8      Bit 2i conditional branch, bit 2i+1 JAL or JALR
``rsp_error``            out  1      The line could not be read. Data and predecode are 0
=======================  ===  =====  ===============================================

A request names a line, and the response is the whole line. Instruction i is
held in bytes 4i to 4i+3 of the line, little-endian. Predecode is taken from
the opcode field (bits 6 to 0) of each instruction alone. A conditional branch
is opcode 1100011, and a jump is opcode 1101111 (JAL) or 1100111 (JALR).

Handshake
---------

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are
both high. ``req_ready`` never depends on ``req_valid``, ``req_addr`` or
``flush`` in the same cycle. The core may change or withdraw a request that
has not been accepted.

``req_ready`` is high when the port's fetch queue has a free entry. Every
accepted request holds one entry until its response is delivered or the
request is discarded. When ``FQ_DEPTH`` is below 7, an entry freed by a
response delivered at an edge can take a new request at the same edge, so
``req_ready`` then depends on ``rsp_ready`` within the cycle. At 7 and above,
``req_ready`` comes from a register.

A response is delivered at an edge where ``rsp_valid`` and ``rsp_ready`` are
both high. ``rsp_valid`` does not depend on ``rsp_ready``. While ``rsp_valid``
is high and ``rsp_ready`` is low, the data, predecode and error outputs hold
their values. While ``rsp_valid`` is low they carry no meaning and may
change, so ``rsp_error`` can be high in a cycle without a response.

``rsp_valid`` may fall without a delivery in four cases: a flush of the
port, a snoop of the line, a parity error found in the waiting group, and a
reset of the ``clk`` domain. The request is then either discarded (flush,
reset) or delivered later with good data (snoop, parity).

Ordering
--------

Responses of one port are delivered in the order of its requests. A request
that is discarded has no response, and later responses keep their order.
Across ports the order is free.

Latency and throughput
----------------------

A request whose line is in the cache is delivered at the sixth edge after its
acceptance edge when it meets no contention. No contention means that no
older request of the port is undelivered, that no other request, install,
delivery or repair takes the same tag pipe in the request's first cycle, that
no fill is being delivered to the port on the other pipe in that cycle, and
that ``rsp_ready`` is high. Pipe B serves the lines whose set index bit 0
(address bit 4) equals B.

A miss has no upper bound on latency. It depends on the memory behind the
AXI4 port and on the other misses in progress.

The sustained rates with every request hitting and ``rsp_ready`` held high
are given in the following table, with D equal to ``FQ_DEPTH``.

.. list-table:: Sustained hit rates
   :header-rows: 1
   :widths: 60 40

   * - Traffic
     - Groups delivered per cycle
   * - One port alone, requests every cycle
     - min(1, D/6), 5/6 at the default depth of 5
   * - Four ports, requests every cycle, each port's lines alternating
       between even and odd sets
     - 2 in all

Flush
-----

``fetchP_flush`` is sampled at each edge. At an edge where it is high, every
request of the port that has been accepted and not delivered is discarded, and
no response is ever returned for it. A response delivered at the flush edge
itself counts as delivered. A request accepted at the flush edge is new and is
kept. The first response after the flush is that of the first request accepted
at or after the flush edge.


AXI4 read port
==============

The cache is an AXI4 read master with four IDs. It has no write channels.
The address channel signals are given below.

===================  ===  =====  ===============================================
Signal               Dir  Width  Value
===================  ===  =====  ===============================================
``axi_arvalid``      out  1
``axi_arready``      in   1
``axi_arid``         out  2      Fill buffer number, 0 to 3
``axi_araddr``       out  32     Line address, bits 3 to 0 zero
``axi_arlen``        out  8      1 (two beats)
``axi_arsize``       out  3      3 (8 bytes a beat)
``axi_arburst``      out  2      1 (INCR)
``axi_arlock``       out  1      0 (normal access)
``axi_arcache``      out  4      0010 (normal, non-cacheable, non-bufferable)
``axi_arprot``       out  3      101 (instruction, secure, privileged)
===================  ===  =====  ===============================================

The read data channel signals are given below.

===================  ===  =====  ===============================================
Signal               Dir  Width  Use
===================  ===  =====  ===============================================
``axi_rvalid``       in   1
``axi_rready``       out  1      High whenever the ``clk`` domain is out of reset
``axi_rid``          in   2      Selects the fill buffer
``axi_rdata``        in   64     First beat bytes 0 to 7, second beat bytes 8 to 15
``axi_rresp``        in   2      10 (SLVERR) and 11 (DECERR) are errors
``axi_rlast``        in   1      Not used
===================  ===  =====  ===============================================

``axi_arcache`` is non-bufferable so that the read is answered from the final
destination, which the snoop rule of section 10 relies on. ``axi_arprot``
marks a privileged access because the cache serves code of every privilege
level.

Rules
-----

* Once ``axi_arvalid`` is high, it stays high with a stable address and ID
  until ``axi_arready`` is high.
* At most one read is outstanding for each ID, so at most four in all.
* Reads are issued in the order in which fill buffers were given their lines.
  A buffer that reads its line again after a snoop keeps its place in that
  order. Read data may return in any order across IDs, and beats of different
  IDs may be interleaved.
* The cache counts two beats for each ID. The second beat ends the read.
* A line whose read returns SLVERR or DECERR on either beat is not cached.
  Every request waiting for it gets ``rsp_error`` = 1 with data and predecode
  0, and the error is counted once in ``ERR_AXI`` and logged as type 5.
  ``axi_rresp`` = 01 (EXOKAY) is handled as OKAY.
* A beat whose ID has no read outstanding is taken and discarded.
* A read of a line that a snoop has made stale is completed, and its data is
  discarded. The same line is then read again under the same ID, never before
  both beats of the first read have returned.


Snoop port
==========

The snoop port carries the line address of each coherent write to memory, so
that the cache removes its copy of the line. It has the signals below.

==================  ===  =====  =====================================================
Signal              Dir  Width  Meaning
==================  ===  =====  =====================================================
``snoop_valid``     in   1      A write to the line has taken place (see section 10)
``snoop_ready``     out  1      Cache takes the snoop at this edge
``snoop_addr``      in   28     Line address (byte address bits 31 to 4)
==================  ===  =====  =====================================================

Once ``snoop_valid`` is high, it must stay high with a stable address until the
acceptance edge. The arrival edge is the first edge at which ``snoop_valid`` is
high. ``snoop_ready`` comes from a register and is low in reset. Outside reset
it is low for one cycle for each install slot and each tag repair, because
these use the tag copy that snoops read. A repair reads that copy, and an
install writes it, at edge k, and ``snoop_ready`` is low in the cycle that ends
at edge k-1, since a snoop accepted at edge k-1 would read the copy at edge k.

For an install the low cycle is decided when its slot is committed, at edge
k-2. The install can still be abandoned after that edge. ``snoop_ready`` is
then low in the same cycle, although the copy is not written at edge k. The
causes are listed below.

* A snoop of the line is accepted at one of the two edges before the commit
  edge.
* INVALIDATE or a ``WINDOW`` write is performed at the commit edge or at the
  edge before it.
* Another miss reserves the same set and way at the commit edge, as a refetch
  after a data parity error can against a walker fill of its way (section 9).

A fill that lost its way before its commit edge, or that is delivered without
install, does not lower ``snoop_ready``. Outside reset ``snoop_ready`` is never
low in two cycles in a row, so a snoop is accepted at its arrival edge or at
the next edge. Snoops can be accepted at consecutive edges.

From the fourth edge after the arrival edge on, no port delivers a group of the
snooped line that holds data older than the write. By design the last such
delivery can fall at the third edge after arrival. A snoop of a line outside
the cacheable window still applies to requests of that line in progress. Since
the window base is not compared, it also removes a cached line whose address
bits 26 to 4 equal those of the snooped line, which is then read again at its
next request.


APB3 port
=========

Signals and timing
------------------

The APB3 port is a completer on ``pclk`` with the usual signals.

=================  ===  =====  ====================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ====================================================
``apb_psel``       in   1      Selects the cache
``apb_penable``    in   1      Access phase
``apb_pwrite``     in   1      1 write, 0 read
``apb_paddr``      in   12     Byte offset of the register
``apb_pwdata``     in   32     Write data
``apb_prdata``     out  32     Read data, valid in the cycle with ``apb_pready`` high
``apb_pready``     out  1      Ends the access phase
``apb_pslverr``    out  1      Error, valid in the cycle with ``apb_pready`` high
=================  ===  =====  ====================================================

The bridge takes a transfer on ``apb_psel`` alone, in its setup phase, and
does not examine ``apb_penable``. A master that keeps to the APB3 protocol
sees no difference. ``apb_pready`` is high for one cycle at the end of each
transfer. The bridge holds one transfer at a time, and a transfer may follow
the previous one without an idle cycle, with ``apb_psel`` held high and its
setup phase in the cycle after ``apb_pready``.

The registers live in the ``clk`` domain, so every access crosses to ``clk``
and back. At the stated clock frequencies an access has three wait states, or
four when a synchronizer resolves late, and a testbench must accept any number.
An access to an offset that is not in the register map completes with
``apb_pslverr`` = 1, reads 0 and has no effect. A write to a read-only register
is ignored and completes without error. While its view of ``rst_n`` is
asserted (section 5.2), the bridge refuses every new access by itself, with no
wait state and ``apb_pslverr`` = 1. ``apb_prdata`` is 0 on writes and errors.

A write is performed once, at one ``clk`` edge, before ``apb_pready`` rises.
A read returns the register's value at one ``clk`` edge during the access.

Reset of one domain
-------------------

While ``prst_n`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
0 and no access is taken. The ``clk`` domain keeps running and its registers
keep their values. A write that had crossed to the ``clk`` domain before
``prst_n`` fell is performed, and one that had not is lost. A testbench
cannot tell which, and must accept both. After ``prst_n`` rises, the bridge
leaves reset at the second or third ``pclk`` edge and sends its first access
to the ``clk`` domain at the sixth or seventh. ``prst_n`` may fall only while
the APB master is in reset or idle (Instruction cache integration notes,
section Resets). An access that begins while the bridge is in reset is held
with ``apb_pready`` low until it is sent and is then performed once.

The bridge's view of ``rst_n`` is asserted at the first or second ``pclk``
edge after ``rst_n`` falls and released at the third or fourth edge after it
rises. The bridge refuses by itself, with no wait state and
``apb_pslverr`` = 1, every access whose access phase begins after the edge at
which its view is asserted and no later than the edge at which it is released.
It sends every other access, and the ``clk`` domain answers it with the usual
wait states: with ``apb_pslverr`` = 1 and no effect if its reset was asserted
at the ``clk`` edge that took it or at the next edge, and otherwise with its
answer, the access having been performed once with the ``clk`` domain out of
reset, before the reset or, after a pulse that ended before that edge, after
it. A write performed before the reset is undone by it, and one performed
after it keeps its effect. A testbench cannot tell which when ``rst_n`` falls
or rises near that edge, and must accept both. Accesses whose access phase
begins after the release edge are performed normally, and every register reads
its reset value until written.


Test, clock and reset ports
===========================

The remaining pins are listed below.

==================  ===  =====  =========================================================
Signal              Dir  Width  Meaning
==================  ===  =====  =========================================================
``clk``             in   1      Core clock, 125 MHz
``pclk``            in   1      APB clock, at most 25 MHz, asynchronous to ``clk``
``rst_n``           in   1      Reset of the ``clk`` domain, active low
``prst_n``          in   1      Reset of the ``pclk`` domain, active low
``scan_mode``       in   1      1 in scan test. Bypasses the reset synchronizers
``scan_en``         in   1      1 while scan chains shift
``scan_in``         in   16     Chain inputs. Chains 0 to 14 on ``clk``, 15 on ``pclk``
``scan_out``        out  16     Chain outputs
==================  ===  =====  =========================================================

Both resets assert asynchronously and are released in step with their own
clock inside the block. In functional operation ``scan_mode`` and ``scan_en``
are 0. In shift mode both are 1, and both clocks run at 20 MHz.

A reset of the ``clk`` domain clears every line of the cache, discards every
request in progress without a response, and returns every register to its
reset value. While ``rst_n`` is low and until the released reset has passed its
synchronizer, ``req_ready``, ``rsp_valid``, ``snoop_ready``, ``axi_arvalid``
and ``axi_rready`` are 0. ``req_ready``, ``snoop_ready`` and ``axi_rready``
rise at the third ``clk`` edge after the rise of ``rst_n``, or at the fourth
when the rise falls close to an edge, so the first transfer on these ports can
be taken at the edge after that. A request or snoop presented in the first
cycle after the rise is accepted when ``req_ready`` or ``snoop_ready`` rises,
and is served normally. Because the cache is empty, the first request of each
line misses. A reset of the ``pclk`` domain alone does not change these ports
(section 5.2).


Register map
============

Registers are 32 bits wide at 12-bit byte offsets. Bits not listed read 0, and
writing them has no effect. The map is given below.

=============  ===============  ======  =============================================
Offset         Name             Access  Contents
=============  ===============  ======  =============================================
0x000          ``CTRL``         RW      Enable and commands
0x004          ``STATUS``       RO      Walker and fill state
0x008          ``WINDOW``       RW      Base of the cacheable window
0x00C          ``LOCK``         RW      Locked ways
0x020 + 8n     ``DESCn_ADDR``   RW      First line of preload region n, n = 0 to 7
0x024 + 8n     ``DESCn_CTRL``   RW      Size, way and enable of preload region n
0x060          ``ERR_TAG``      RW      Tag error count
0x064          ``ERR_DATA``     RW      Data error count
0x068          ``ERR_REPL``     RW      Replacement state error count
0x06C          ``ERR_AXI``      RW      AXI4 error count
0x070          ``ERRLOG_INFO``  RW      Error log, kind and place
0x074          ``ERRLOG_ADDR``  RO      Error log, line address
=============  ===============  ======  =============================================

Other offsets, including those not aligned to four bytes, complete with
``apb_pslverr`` = 1 as described in section 5.1.

Fields
------

The fields of each register are given in the following table.

===============  =======  ============  =====  ================================================
Register         Bits     Field         Reset  Meaning
===============  =======  ============  =====  ================================================
``CTRL``         0        ENABLE        1      0 makes every request a miss without allocation
``CTRL``         1        INVALIDATE    0      Write 1 to invalidate every line. Reads 0
``CTRL``         2        WALK          0      Write 1 to start the preload walker. Reads 0
``STATUS``       0        WALKER_BUSY   0      A walk is in progress
``STATUS``       1        FILL_BUSY     0      A miss waits, is read, or is being installed or delivered
``STATUS``       2        LOG_VALID     0      Copy of ``ERRLOG_INFO`` VALID
``WINDOW``       31:27    BASE          0      Address bits 31 to 27 of the cacheable window
``LOCK``         3:0      MASK          0      Bit w set locks way w
``DESCn_ADDR``   31:4     LINE          0      Line address of the first line
``DESCn_CTRL``   8:0      LINES         0      Number of lines. Values above 256 act as 256
``DESCn_CTRL``   17:16    WAY           0      Way that receives the lines
``DESCn_CTRL``   31       ENABLE        0      Region n takes part in a walk
``ERR_TAG``      15:0     COUNT         0      Error types 0, 1 and 6
``ERR_DATA``     15:0     COUNT         0      Error types 2, 3 and 7
``ERR_REPL``     15:0     COUNT         0      Error type 4
``ERR_AXI``      15:0     COUNT         0      Error type 5
``ERRLOG_INFO``  0        VALID         0      An error is logged
``ERRLOG_INFO``  1        OVERFLOW      0      A further error came while VALID was 1
``ERRLOG_INFO``  6:4      TYPE          0      Type of the logged error
``ERRLOG_INFO``  15:8     SET           0      Set of the logged error
``ERRLOG_INFO``  17:16    WAY           0      Way of the logged error, 0 where none applies
``ERRLOG_ADDR``  31:4     LINE          0      Line address of the logged error
===============  =======  ============  =====  ================================================

A ``DESCn_CTRL`` LINES value above 256 is stored, and reads back, as 256. A
write of 1 to both INVALIDATE and WALK invalidates first and then starts the
walk.

Effects of writes
-----------------

* ENABLE = 0 makes every later lookup a miss that is not cached. Lines stay
  valid, snoops still remove them, and the walker still installs. Misses
  taken before the write are installed as usual.
* INVALIDATE clears every line, locked lines included, and keeps the
  replacement state. Reads in progress are
  completed and delivered but not installed, and lookups in progress are
  repeated after the clear.
* A write to ``WINDOW`` does the same as INVALIDATE and also sets the new base,
  whatever value is written. A request is cached only if its address bits 31
  to 27 equal BASE. Other requests are read and delivered without allocation.
* A write to ``LOCK`` affects only victim choices made after it. Lines already
  in a newly locked way stay, and a line in a newly unlocked way stays until it
  is replaced. A locked way is never chosen as a victim for a miss. The walker
  and the refetch after a data parity error write their own way, locked or not.
* A write of any value to a counter clears it. A write of any value to
  ``ERRLOG_INFO`` clears VALID and OVERFLOW. TYPE, SET, WAY and ``ERRLOG_ADDR``
  keep the last logged error.
* A WALK write while WALKER_BUSY is 1 is ignored. The walker is described in
  the Instruction cache specification, section 12.


Error reporting
===============

Error types
-----------

Every error is corrected inside the cache, with two exceptions. An AXI4 error
response reaches the core as ``rsp_error``. A tag hard fault costs the way its
line. Each error is counted and can be logged. The types are listed below.

====  ====================  =========  ===========================================================
Type  Error                 Counter    Action
====  ====================  =========  ===========================================================
0     Tag parity            ERR_TAG    Tag word rewritten from the other copy, lookup repeated
1     Tag hard fault        ERR_TAG    Way invalidated
2     Data parity           ERR_DATA   Line invalidated and read again into the same way
3     Predecode parity      ERR_DATA   As type 2
4     Replacement parity    ERR_REPL   Replacement state of the set reset
5     AXI4 error response   ERR_AXI    Line not cached, ``rsp_error`` to every waiting request
6     Multiple hit          ERR_TAG    Every hitting way invalidated, line read again
7     Fetch-queue parity    ERR_DATA   Group withheld, request looked up again
====  ====================  =========  ===========================================================

Counting rules
--------------

* A tag parity error is counted once for each repair it starts. A lookup that
  reads the same bad word while its repair is pending is not counted again.
* A data or predecode parity error is counted once for each line read it
  starts. A lookup that finds the same bad line while its read is pending is
  not counted again. Type 2 wins when both kinds are found in one group.
* A snoop that finds bad parity in a valid way of its tag copy counts a type 0
  error and invalidates that way.
* An AXI4 error is counted once for each read that completes its line, even
  when no request waits for the line any more. An error is counted at the
  second beat of its read. A read that a snoop has made stale by then is
  discarded and made again without a count. A read whose second beat came
  earlier is counted, although its line is read again.
* Counters stop at 0xFFFF. Two errors of one counter at one edge add 2.
* When a write clears a counter or the log at the same ``clk`` edge at which an
  error is reported, the clear is applied first, so the error is counted and
  logged.

The log keeps the first error reported while VALID is 0. A further error while
VALID is 1 sets OVERFLOW and changes nothing else. When two errors are
reported at one edge and VALID is 0, the one whose source comes first in
section 8.3 is logged and the other sets OVERFLOW. ERRLOG_ADDR holds the line
address of the request or fill that found the error. SET is bits 7 to 0 of
that line address. For types 4, 5 and 7, WAY is 0.

The cache reports at most two errors per ``clk`` cycle. Each error source holds
one error until it is reported. An error that finds its source still holding
an earlier one is neither counted nor logged. A testbench can therefore check
exact counts only for errors at least 16 cycles apart.

Order of the error sources
--------------------------

Errors of one edge are reported in the order of their sources, which is
given in the following table. Where more than two sources hold an error, the
first two in this order are reported and the others wait for a later edge.
Of two errors reported at one edge with VALID at 0, the first is logged and
the second sets OVERFLOW. Both are counted, and two errors of one counter
add 2. Two fetch-queue parity errors at one edge are therefore logged as the
error of the port with the lower number.

=====  ============================================  ==============
Order  Source                                        Types
=====  ============================================  ==============
1      Lookup in tag pipe 0                          0, 1, 6
2      Replacement state read in tag pipe 0          4
3      Data and predecode check of tag pipe 0        2, 3
4      Lookup in tag pipe 1                          0, 1, 6
5      Replacement state read in tag pipe 1          4
6      Data and predecode check of tag pipe 1        2, 3
7      Tag repair of pipe 0                          1
8      Tag repair of pipe 1                          1
9      Snoop check of tag copy 2                     0
10     AXI4 read                                     5
11     Fetch queue of port 0                         7
12     Fetch queue of port 1                         7
13     Fetch queue of port 2                         7
14     Fetch queue of port 3                         7
=====  ============================================  ==============


Requests that meet
==================

Wherever two requests can meet on one line or one resource, the outcome, or
that the order is free, is given below. Edges are counted from the acceptance
edge of the snoop, flush or write named in the first column, which is edge 0.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Requests of several ports for one tag pipe in one cycle
     - One port is granted per pipe and cycle, after any install, delivery
       or repair slot and any walker line. The order between ports is free.
       Each pipe grants the waiting ports in turn, so none is left out.
   * - Two ports request one line
     - Each port gets the line in its own order, and the order between the
       two ports is free. If the line misses and can be cached, one read
       serves both. A line that is not cached may be read once for each.
   * - One port requests one line twice
     - Both requests are delivered, in order. If the line misses and can be
       cached, one read serves both.
   * - A request for a line being read
     - The request waits for that read, and no second read is made, while the
       read has not yet been handed on for its install. After that a request
       that missed is looked up again. It hits once the line is installed.
       If the line is delivered without install, it is read again.
   * - A request for a line whose read after a data parity error is in
       progress
     - The request waits for that read and gets its data. The error is not
       counted again.
   * - A hit on a line while its way receives another line
     - The request gets either the old line or, after a new lookup, the new
       content. Data of one line is never delivered for another.
   * - A snoop against a group waiting in a fetch queue
     - At edge 2 the group is discarded and the request is looked up again.
   * - A snoop against a hit or a delivery in progress
     - At edge 2 or 3 it is discarded and the request is looked up again.
   * - A snoop against a read of the same line
     - A read whose address was accepted at or before edge 2 is discarded when
       it returns, and the line is read again. Requests waiting for it get the
       second read. The line is installed only from the second read.
   * - A snoop against a read after a data parity error
     - As for any read of the line. The second read is installed in the same
       way.
   * - A snoop against the install of the same line
     - The line is not left valid with data from before the snoop.
   * - A snoop against a tag repair of the line's way
     - The snoop invalidates the way. The waiting request is looked up again
       and reads the line from memory.
   * - A snoop and a request for the same line at one edge
     - The request is delivered at the sixth edge or later, with the written
       data.
   * - Two snoops at consecutive edges
     - Each is handled as if alone.
   * - An install against a lookup of the same set
     - Lookups are ordered with the install. One that reads the tags before
       the install reads the old line's tags and data, and one after reads the
       new line's.
   * - An install against a tag repair of the same set and way
     - The two are made one after the other, never interleaved. The way ends
       with the installed line and good parity in both tag copies, and the
       waiting request is looked up again.
   * - Two fills that chose the same set and way
     - Both are delivered to their requests. At most one of the two lines
       stays in that way, and no line is valid in two ways.
   * - A walker line and a port request for the same line
     - If the walker's lookup comes first, a port miss joins the walker's
       read, or is looked up again after its install and hits. If the port's
       miss comes first, the walker waits for that install. When the line has
       landed in another way than the descriptor's, the walker reads it again
       into its own way and removes the other copy.
   * - A flush against a miss
     - The request is discarded. A read that has left the miss queue is
       completed and installed. A miss still in the miss queue that no other
       request waits for is dropped, unless it is the refetch of a line after
       a data parity error, which still reads the line into its way.
   * - A flush against a hit in progress
     - The hit is discarded.
   * - A flush and a request at one edge
     - The request is kept, as the first after the flush.
   * - A flush and a delivery at one edge
     - The response is delivered.
   * - INVALIDATE or a ``WINDOW`` write with lookups in progress
     - The lookups are repeated after the clear, with the new base.
   * - INVALIDATE or a ``WINDOW`` write with reads in progress
     - The reads are delivered to their requests and not installed.
   * - Descriptors of one walk that name one line twice, or two lines of one
       set for one way
     - Which line the set keeps, and in which way, is free. No line is valid
       in two ways.
   * - An APB descriptor write during a walk
     - It applies to every line of the walk not yet issued. Whether it applies
       to a line issued at the same edge is free.
   * - A WALK write during a walk
     - Ignored, as long as ``STATUS`` WALKER_BUSY is 1.
   * - INVALIDATE or a ``WINDOW`` write during a walk
     - Lines installed and reads in progress are not kept. Lines issued after
       the write are installed.
   * - A ``LOCK`` write with reads in progress
     - Each read uses the ``LOCK`` value at its victim choice. Whether a
       choice at the write edge sees the old or new value is free. The walker
       and the read after a data parity error write their own way whatever
       ``LOCK`` holds.
   * - A counter or log clear and an error at one edge
     - The error is counted and logged.
   * - Two errors at one edge
     - Both are counted. With the log empty, the error whose source comes
       first in section 8.3 is logged and the other sets OVERFLOW.
   * - An APB access near or during ``rst_n``
     - Refused by the bridge with ``apb_pslverr`` = 1 and no effect if its
       access phase begins while the bridge's view of ``rst_n`` is asserted,
       and otherwise answered by the ``clk`` domain (section 5.2).
   * - A snoop while ``rst_n`` is low
     - Not accepted. The cache is empty when it leaves reset.
   * - ``rst_n`` alone in mid-traffic
     - Section 6 describes the effect. Every request in progress is lost and
       no response is returned for it.
   * - ``prst_n`` alone in mid-traffic
     - Section 5.2 describes the effect. Fetching, snoops and reads go on.


Integration rule
================

The snoop port relies on one rule at the boundary of the block, which the chip
integration must keep.

``snoop_valid`` may rise only when every AXI4 read issued from that edge on
returns the written data. A snoop must therefore not be sent when the fabric
accepts a write that still sits in a write buffer, but only when a read of the
line will see it.

``rst_n`` also resets the AXI4 interconnect and the snoop source of the block,
so that no read or snoop issued before a reset is answered after it.
