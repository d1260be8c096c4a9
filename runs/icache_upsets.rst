Upsets of single register copies
================================

Sign-off's mutant check of whole run ``signoff_5`` left four mutants that
break one copy of a triplicated register or synchronizer: 13 (copy 0 of port
1's queue pointers never reset), 21 (stage 1 of copy 0 of the ``clk`` reset
synchronizer inverted), 23 (stage 2 of copy 1 of the register request
synchronizer stuck at 0) and, in the control draw, 108 (copy 1 of the
register acknowledge never reset). The voters hide such a fault until a
second copy is upset, and the sign-off testbench reaches nothing inside the
design. Mutant 9 (``'!found'`` stuck at 0 in the error collection) changes
which of two errors of one edge is logged, an order that the interface left
free. The upset bench was extended to reach all five.

What is flipped
---------------

The bench flips one copy of every triplicated register, voted synchronizer
and reset synchronizer of the design, 124 in all, which are listed in
``tb/icache_upset_targets.svh``. The kinds are given in the following table.

================================  ======  ===================================================
Block                             Count   Registers
================================  ======  ===================================================
Fetch port, 4                     12      Snoop line, delivery valid, queue pointers
Fetch queue entry, 20             20      Control
Tag pipe, 2                       14      Snoop, stages 1 to 5, stage 3 way
Data bank, 2                      2       Read register
Tag sequencer, 2                  8       Check, state, pending, record
Lookup arbiter                    1       Pointer
Refill engine                     11      Snoop, message, slot order, fill order, AR,
                                          outstanding, beat, fill state, offer, slots,
                                          allocation
Snoop                             2       Intake, stages
Valid array                       1       Valid bits
Preload walker                    2       Request, state
Error collection                  2       Held events, reports
Registers                         33      Acknowledge, response error, data and age,
                                          sampled ``rst_n``, enable, invalidate, walk
                                          start, window, window write, lock, log status,
                                          log entry, descriptor line and control
                                          (8 each), counters (4)
APB bridge                        10      Request, write, address, write data, state,
                                          read data, link, link cleared, sampled link,
                                          sampled view of ``rst_n``
Voted synchronizers               3       Register request and link (``clk``),
                                          acknowledge (``pclk``)
Reset synchronizers               3       ``rst_n`` into ``clk``, ``prst_n`` and ``rst_n``
                                          into ``pclk``
================================  ======  ===================================================

The list held 118 targets before the register handshake was rewritten
without resets on its flops. That change removed the synchronizer of
``prst_n`` into ``clk`` and added the link from the APB side, so the list
gained the link, link cleared and the two sampling registers of the APB
bridge, the sampled ``rst_n`` and the response age of the registers, and
the link synchronizer into ``clk``. The refill engine's row now also counts
the allocation register, which the list gained earlier. The bench checks
at time 0 that the three synchronizers and the three reset synchronizers
stand at the end of the list in the order of this table.

A flip inverts every bit of one copy of a register, or one stage of one
copy of a synchronizer, for one clock of that copy's own domain. The copy is
forced to the inverted value and released at once, 1 ns after an edge of its
clock, so it keeps that value until its next edge writes it again. The bench
checks after each flip that the copy holds the inverted value. On the RTL
the forced object is the copy's variable (``copy0_q`` to ``copy2_q``, the
element ``stage1_q[c]`` or ``stage2_q[c]`` of a voted synchronizer, bit c of
a reset synchronizer's ``stage1_q`` or ``stage2_q``). On a netlist it comes
from ``tb/icache_upset_map.py``, which is described below.

The sequences are given in the following table. All of them run with random
fetch traffic on every port, with flushes and snoops and without AXI4 error
responses, unless the table says otherwise, and the testbench's own checks
run throughout.

==============  ============================================================  ==========
Sequence        Flips and checks                                              Flips
==============  ============================================================  ==========
Traffic         Each copy of each target once (both stages of the             390
                synchronizers), 4 to 12 cycles apart, beside descriptor
                writes and reads over APB. Counters 0, log empty,
                descriptors as written
``rst_n`` held  Three resets in traffic and three with every port idle.       5,460
                Copy c of every target is flipped before the first edge
                in reset and after each of six edges in reset. Every
                output 0 in reset, lines miss and then hit afterwards
``prst_n``      Three resets of the APB domain alone, falling just after a    1,950
held            ``clk`` edge, with copy c of every target flipped as above.
                ``LOCK`` keeps its value
Release         After the first edge that follows the release, stage 1 of     18
                one copy back to 0 or stage 2 of one copy set to 1, for
                every copy of each reset synchronizer (18 resets)
Request         An INVALIDATE write is the held command, a line is            12
                installed, one copy and stage of the request synchronizer
                is flipped with each value of the request toggle, and the
                line must still hit
Queue           A data bit of a delivery register waiting with ``rsp_ready``  12
                low, on each port alone, and on ports 0 and 1, 1 and 2, 2
                and 3, and 0 and 3 at one edge
Replacement     One bit of the pseudo-LRU state of sets 0x35 and 0x48         2
==============  ============================================================  ==========

The bench's total of 7,842 flips leaves out the two replacement flips.

The two-error case checks the rule now given in the Instruction cache
interface, section 8.3. Of two errors reported at one edge with the log
empty, the error whose source comes first in a fixed order is logged and the
other sets OVERFLOW, and both are counted, so two queue parity errors add 2
to ``ERR_DATA`` and the port of lower number is logged. The error collection
takes the two lowest-numbered pending sources each cycle and the registers
log the first, which is where that order comes from. The reference model
gained ``report_at_one_edge`` and ``deliver_at_one_edge`` with two tests,
which fail when the events are logged in the order given.

``+upset_planted`` flips the next copy of each target as well, so that two
copies of one register are inverted. That run must fail, and it does.

Netlist map
-----------

In the routed netlist every flop is a cell named after its register bit, for
example ``\g_port[1].u_fetch_port.u_pointers.copy1_q[4]$_DFF_PP1_``. The map
takes, for copy c of register R, every cell named ``R.copyc_q[b]`` or
``R.copyc_q``, and for a synchronizer the cell ``R.stageN_q[c]``. Each bit is
flipped through the state variable ``IQ`` of the cell model, forced and
released at once, which keeps the RTL's timing. A delivery register bit is
the cell ``out_group[26 + b]``, and a replacement bit the cell ``state_q[b]``
of its set. Every part was found: 14,238 copy flops, the 36 synchronizer
flops, 512 delivery register bits and 1,024 replacement bits.

Sign-off's mutant netlist names no register. There a copy of a register or
synchronizer is the net at its voter (``u_pair`` A and B for copies 0 and 1,
``u_third`` B1 for copy 2), traced through plain assignments and through
other mutants' selectors to the variable that holds it, and stage 1 of a
synchronizer is the variable that stage 2 loads. The delivery register's
data is the port's ``rsp_data`` variable. Every register and synchronizer
copy was found, but no replacement state bit, so the mutant runs leave out
the replacement sequence and say so in their log (``UPSET SKIPPED
replacement``).

Runs
----

Each run is one simulation in the four-state simulator, seed 1 unless given,
with the bench of commit 99b38d1 on the RTL of commit 3d2c377, which includes
the change of commit d296a09 but not the later slot order change. The mutant runs read sign-off's ``mutated.v`` of run
``signoff_5`` and choose the mutant with ``+signoff_mutant=N`` as sign-off
does (150 chooses none). Sign-off ran each mutant on its two-state build of
the ``workload`` run, which passed for all five. Log folders are below
``build/tb/upset``, and the runs were made with the
following commands, with ``UPSET_SEED=2 UPSET_DIR=build/tb/upset/seed2`` for
seed 2 and ``UPSET_DIR=build/tb/upset/mN`` for mutant N::

  make -f tools/bench.mk bench-upset-rtl
  make -f tools/bench.mk bench-upset-planted
  make -f tools/bench.mk bench-upset-netlist UPSET_NETLIST=FINAL/6_final.v
  make -f tools/bench.mk bench-upset-mutant UPSET_MUTANTS=MUTANTS UPSET_MUTANT=N \
    UPSET_ARGS=+upset_skip=replacement

FINAL is the layout's results folder of the main build and MUTANTS the
mutants folder of its run ``signoff_5``.

=====================  ====================  ======  ===========  ==========================
Run                    Design                Seed    Result       Log
=====================  ====================  ======  ===========  ==========================
RTL                    RTL                   1       passes       ``rtl.log``
RTL                    RTL                   2       passes       ``seed2/rtl.log``
Planted                RTL, two copies       1       fails        ``planted.log``
Final netlist          ``icache_27``         1       passes       ``netlist/run.log``
Final netlist          ``icache_27``         2       passes       ``seed2/netlist/run.log``
No mutant              mutant netlist, 150   1       passes       ``m150/mutant/150.log``
Mutant 13              mutant netlist        1       fails        ``m13/mutant/13.log``
Mutant 21              mutant netlist        1       fails        ``m21/mutant/21.log``
Mutant 23              mutant netlist        1       fails        ``m23/mutant/23.log``
Mutant 9               mutant netlist        1       fails        ``m9/mutant/9.log``
Mutant 108             mutant netlist        1       passes       ``m108/mutant/108.log``
=====================  ====================  ======  ===========  ==========================

The passing runs end with::

  UPSET flips 7428, not applied 0, not mapped 0
  BENCH PASS

Mutant 13 keeps copy 0 of port 1's pointers out of reset, and since its next
state always sets the running bit, that copy reads running while the other
two are reset. With copy 1 or 2 flipped during a reset with the ports idle,
the vote takes copy 0, and port 1 offers ``req_ready`` in reset::

  ERROR 53492.0 ns cycle 6686: outputs not 0 at edge 0 after rst_n: arvalid 0 rready 0 snoop_ready 0 req_ready 0100 rsp_valid 0000

The first version of the bench held its resets only in traffic, where port
1's queue was full when each reset fell, and mutant 13 passed. The idle
resets were added for that reason.

Mutant 21 leaves copy 0 of the ``clk`` reset synchronizer asserting reset,
so a flip of another copy's stage in traffic resets the cache for a cycle::

  ERROR 22076.0 ns cycle 2759: axi_rready low out of reset
  ERROR 22084.0 ns cycle 2760: snoop_ready low in two cycles in a row

Mutant 23 makes one flip of copy 0 or 2 of the request synchronizer, while
the toggle is 1, repeat the held command. In traffic a read of ``ERR_TAG``
returned the value of a descriptor control register, and in the request
sequence each INVALIDATE was performed again::

  ERROR 12112.9 ns cycle 1514: ERR_TAG beside upsets: register 060 reads 000200b6, expected 00000000 (mask ffffffff)
  ERROR 113068.0 ns cycle 14133: line kept after a request synchronizer upset, trial 0: line 0087040 was read from memory, expected a hit

Mutant 9 never gives port 1's queue error the first report, so with ports 1
and 2 at one edge port 2's error was logged. Only that check failed::

  ERROR 143498.5 ns cycle 17937: queue upsets of ports 1 and 2 at one edge: error log set 79, expected 71

Mutant 108 passes. Copy 1 of the acknowledge differs from the others only
between the fall of the handshake reset and the next ``clk`` edge, which
loads it from the request toggle, and the reset synchronizers hold the reset
for at least two edges. A read before each held reset leaves the request
toggle at 1 when the reset falls, and the held resets flip copies 0 and 2 in
that window. A probe of the acknowledge copies in a run of mutant 108 (a
module kept in the build folder only) showed them at 010 when ``rst_n`` fell
and at 110 after the flip, so the vote gave a spurious access. Every
register that access could write is held in reset by ``rst_n``, and under
``prst_n`` alone the bridge's held command is reset to a read of ``CTRL``,
which changes nothing. The mutant cannot be seen at the ports under a single
upset.

Not run
-------

The extended bench passes Verilator's lint with BLKANDNBLK waived, which
that tool reports for the forced copies. Its two-state build, which takes
over 30 minutes, was not run. The mutant runs did not run the replacement
sequence, and they ran the upset bench in the four-state simulator, not
sign-off's two-state ``workload`` build. Sign-off's mutant check was not run
again, so its draw still lists these mutants as survivors. The synthesized
netlist was not run. Upsets of two copies of one register, and upsets of the
flops that are not triplicated other than the delivery registers and the
replacement state, are outside this bench.

Runs with the allocation register
---------------------------------

Commit 49452d4 added ``u_refill.u_allocated``, the triplicated register of
each pipe's one-hot allocation that the slot order takes one edge later.
The target list missed it, so it was added, and the bench now has 118
targets (112 triplicated registers, 11 of them in the refill engine, with
the same 2 voted synchronizers and 4 reset synchronizers). The list was
compared with the design in two ways. The RTL holds 60 ``tmr_reg``
instances, 2 ``sync_tmr`` and 4 ``rst_sync``, which the generate loops (5
queue entries on each of 4 ports, 2 pipes, 8 descriptors and 4 counters)
expand to 112, 2 and 4. The final netlist of layout ``icache_32`` (flow variant ``so``) holds
copy flops of exactly 112 registers and stage flops of 6 synchronizers, and
the netlist map now compares these owners with the list. One instance is not
listed: ``u_ready`` of the fetch port's ``g_ready_registered`` block, which
exists only at ``FQ_DEPTH`` of 7 or more and so is in neither the depth 5
design nor the depth 3 one.

The list is now checked as follows:

- A listed path that the RTL does not hold stops the elaboration, since the
  flip task names each copy.
- The bench fails at time 0 when an index is outside the range, given twice
  or left out, and when the request and reset synchronizers are not at the
  positions that the request and release sequences take.
- The netlist map exits with status 1, before the simulation, when a listed
  register or synchronizer has a copy or stage with no flop in the netlist,
  or when the netlist holds copy or stage flops of an owner that the list
  leaves out.

``make bench-upset-list-planted`` plants each fault on the line of
``u_refill.u_allocated`` and passes when each run fails with its message.
In its run on the ``so`` netlist the RTL build of the renamed target stopped
with an error at that line of the planted list, and the other four cases
gave::

  upset list planted absent, netlist map: failed as expected (exit 1, upset map FAIL: listed target part not in the netlist: u_refill.u_allocated_absent copy 0)
  upset list planted unlisted, netlist map: failed as expected (exit 1, upset map FAIL: netlist register not in the target list: u_refill.u_allocated)
  upset list planted twice, RTL: failed as expected (exit 0, ERROR                    0 cycle 0: upset target 112 listed twice: u_refill.u_allocated and u_csr.u_request_sync)
  upset list planted order, RTL: failed as expected (exit 0, ERROR                    0 cycle 0: upset target 112 is u_refill.u_allocated, expected u_csr.u_request_sync)

With the new list the map stops on the final netlist of ``icache_27`` and
on sign-off's mutant netlist of ``signoff_5``, both made from the RTL before
commit 49452d4, because neither holds ``u_allocated``. The mutant runs of
the earlier table can therefore be repeated only with the bench of commit
99b38d1.

The runs below use the bench of commit 2eb005c and the make targets of
commit 8d1f4bd, on the RTL of commit 49452d4, which is also the RTL of the
main branch when they were run. The per-sequence flip counts follow from the
one added register, as the following table gives.

================  ==========  ==========
Sequence          Before      Now
================  ==========  ==========
Traffic           369         372
``rst_n`` held    5,166       5,208
``prst_n`` held   1,845       1,860
Release           24          24
Request           12          12
Queue             12          12
Total             7,428       7,488
================  ==========  ==========

The netlist runs read a copy of a final netlist of the new RTL. The
netlists are given in the following table with their SHA-256 checksums.

===========  =========================================  ====================================================================
Netlist      Source                                     SHA-256
===========  =========================================  ====================================================================
``so``       ``icache_32``, flow variant so             ``b73634a618b7b3f3c3f277c5f4efb4c73511ef6e8dabeb8a02ce54f8badbc1cc``
release      release build, layout ``base``             ``b73634a618b7b3f3c3f277c5f4efb4c73511ef6e8dabeb8a02ce54f8badbc1cc``
===========  =========================================  ====================================================================

The release build was made from the main branch at commit 1e7771d, whose
RTL is that of commit 49452d4. The two netlists are identical, byte for
byte, so the release runs repeat the ``so`` runs on the same netlist. The
release netlist was copied once its
layout was done, with the GDS older than 5 minutes and the netlist
unchanged. In the ``so`` netlist the map found 14,286 copy flops (48 of them
``u_allocated``), the 36 synchronizer flops, 512 delivery register bits and
1,024 replacement bits, and nothing was missing or unlisted. The runs are
given in the following table, with their log folders below
``build/tb/upset``.

=====================  =====================  ======  ===========  ======  ================================
Run                    Design                 Seed    Result       Flips   Log
=====================  =====================  ======  ===========  ======  ================================
RTL                    RTL                    1       passes       7,488   ``rtl.log``
RTL                    RTL                    2       passes       7,488   ``seed2/rtl.log``
Planted                RTL, two copies        1       fails        \-      ``planted.log``
Planted                RTL, two copies        2       fails        \-      ``seed2/planted.log``
List planted           RTL and ``so``         1       5 of 5 fail  \-      ``so/list_planted/``
Final netlist          ``so``                 1       passes       7,488   ``so/netlist/run.log``
Final netlist          ``so``                 2       passes       7,488   ``so/seed2/netlist/run.log``
Final netlist          release                1       passes       7,488   ``release/netlist/run.log``
Final netlist          release                2       passes       7,488   ``release/seed2/netlist/run.log``
=====================  =====================  ======  ===========  ======  ================================

The planted runs stop after 30 errors in the traffic sequence, at cycle 941
(seed 1) and 936 (seed 2), before the flip total is printed. The first
errors are wrong data delivered to a port::

  ERROR 5500.0 ns cycle 687: port 1: line 000208e (accepted at cycle 672) data 057c0b1f1f234e617e2cfbf8c32e9eca, expected 62d4bd6ee831dcefe8b189eac945b7dd

The passing runs end with::

  UPSET targets 118
  UPSET flips 7488, not applied 0, not mapped 0
  BENCH PASS

For each seed both netlists delivered the same number of groups per
port in the traffic sequence as the RTL (177, 183, 183 and 192 with seed 1,
184, 176, 212 and 221 with seed 2). No flip was missed or left unmapped.

The replacement flips are not in the total, as before. The mutant runs, the
two-state build and sign-off's mutant check were not run on the new RTL. The RTL
bench has no check of its own for a register that the list leaves out, so
that check runs in the netlist map only.

Mutant runs on signoff_6
------------------------

Sign-off's run ``signoff_6`` of the release build (main branch at commit
1e7771d, RTL of commit 49452d4) drew the same mutants as ``signoff_5``, with
the same changes, and left the same survivors: 9, 13, 18, 20, 21 and 23 in
the full draw and 90, 98 and 108 in the control draw. Its ``mutated.v``
(SHA-256 ``03440aed34acc83ef9b52cc0d302b785c69bbfd4c473869668d0f9c668f60c82``)
holds ``u_allocated``. Its mutant selector is 150 bits wide and takes 150
when ``+signoff_mutant`` is not given, so 150 selects none, as before.

The runs use the bench of commit 553e61a, the map of commit 2eb005c and the
make targets of commit 8d1f4bd, with the testbench of commit 017f9e2, on a
copy of that ``mutated.v``. They were made with the following command, with
``UPSET_SEED=2`` and ``UPSET_DIR=build/tb/upset/s6/seed2/mN`` for seed 2::

  make -f tools/bench.mk bench-upset-mutant UPSET_MUTANTS=MUTANTS UPSET_MUTANT=N \
    UPSET_ARGS=+upset_skip=replacement UPSET_DIR=build/tb/upset/s6/mN UPSET_THREADS=1

MUTANTS is a copy of the mutants folder of run ``signoff_6``. In every run
the map found all 118 targets: every copy of the 112 registers, among them
the three of ``u_refill.u_allocated``, every stage of the 6 synchronizers,
and the delivery registers, with no netlist register left out of the list.
The only part not found was the replacement state, as on ``signoff_5``, so
each run left out the replacement sequence and logged ``UPSET SKIPPED
replacement``. Each run that reached the end applied all 7,488 flips, with
none unapplied or unmapped. The mutants that passed at seed 1 were run again
at seed 2.

=========  ======  ========  ===================================================  ==================================
Mutant     Seed    Result    What failed                                          Log
=========  ======  ========  ===================================================  ==================================
none, 150  1       passes    \-                                                   ``tb/upset/s6/m150/mutant/150.log``
none, 150  2       passes    \-                                                   ``tb/upset/s6/seed2/m150/mutant/150.log``
9          1       fails     Queue, ports 1 and 2 at one edge: port 2's error     ``tb/upset/s6/m9/mutant/9.log``
                             logged (set and address, 2 errors)
13         1       fails     ``rst_n`` held, ports idle: port 1's ``req_ready``   ``tb/upset/s6/m13/mutant/13.log``
                             high in reset (14 errors)
21         1       fails     Traffic: cache reset for a cycle, ``axi_rready``     ``tb/upset/s6/m21/mutant/21.log``
                             and ``snoop_ready`` low, queue overrun; stopped
                             at 32 errors (48 at the end)
23         1       fails     Traffic: ``ERR_TAG`` read gave a descriptor value;   ``tb/upset/s6/m23/mutant/23.log``
                             request sequence: trials 0, 4, 6 and 10 lost
                             their line (5 errors)
108        1       passes    \-                                                   ``tb/upset/s6/m108/mutant/108.log``
108        2       passes    \-                                                   ``tb/upset/s6/seed2/m108/mutant/108.log``
=========  ======  ========  ===================================================  ==================================

Log folders are given relative to ``build/``. The results are those of the
``signoff_5`` runs. The first errors of mutants 9, 13 and 23 are at the same
cycles as there, except that the first lost line of mutant 23 is at cycle
14086 (14133 before). Mutant 21 first failed at cycle 2772 (2759 before)::

  ERROR 22180.0 ns cycle 2772: axi_rready low out of reset
  ERROR 22180.0 ns cycle 2772: snoop_ready low in two cycles in a row

In the traffic sequence the runs without a mutant delivered the same
groups per port as the RTL and final netlist runs (177, 183, 183 and 192
with seed 1, 184, 176, 212 and 221 with seed 2). Mutant 108 passes as
explained for ``signoff_5``; the probe of its acknowledge copies was not
repeated. Mutants 18, 20, 90 and 98 are outside this bench and were not
run. As before, the runs use the four-state simulator, not sign-off's
two-state ``workload`` build, and sign-off's mutant check was not run again.

Mutant runs on signoff_7
------------------------

Sign-off's release run ``signoff_7`` (commit 1dfc4f8, RTL of commit
c72dfbb) drew the same mutants with the same changes and left the same
survivors as ``signoff_6``. Its ``mutated.v`` has SHA-256
``ee785edf49dafca0603116e9752ae6c1bcabcbb031af0050fc8472743f1b7a14``. The
runs were made in the release clone at that commit, with the command of the
``signoff_6`` runs, on a copy of the run's mutants folder, with seed 1 and
``UPSET_DIR=build/tb/upset/s7/mN``. Every run that reached the end found all
118 targets and applied all 7,488 flips, with none unapplied or unmapped,
and left out the replacement sequence as before.

=========  ======  ========  ===================================================
Mutant     Seed    Result    First error
=========  ======  ========  ===================================================
none, 150  1       passes    \-
9          1       fails     cycle 17937: queue upsets of ports 1 and 2 at one
                             edge, error log set 79, expected 71 (2 errors)
13         1       fails     cycle 6686: port 1's ``req_ready`` high at edge 0
                             after ``rst_n`` (14 errors)
21         1       fails     cycle 2772: ``axi_rready`` low out of reset,
                             ``snoop_ready`` low two cycles in a row (30 errors)
23         1       fails     cycle 1514: ``ERR_TAG`` read beside upsets gave
                             000200b6; cycle 14086: trial 0 lost its line (5)
108        1       passes    \-
=========  ======  ========  ===================================================

The no-mutant run delivered 177, 183, 183 and 192 groups per port in the
traffic sequence, as on ``signoff_6``. Seed 2 was not run on this netlist.
Mutants 18, 20, 90 and 98 are outside this bench and were not run.

Runs on the ECO netlist
-----------------------

The upset bench ran on the final netlist of the SRAM scan hold ECO
(``icache_eco``) and, for comparison, on that of ``icache_37`` in the same
build (``make bench-upset-netlist``, seeds 1 and 2, 4 threads, about 1 min
40 s each). All four runs passed, each with all 118 targets mapped and all
7,488 flips applied, and delivered the same groups per port on both
netlists (177, 183, 183 and 192 at seed 1; 184, 176, 212 and 221 at seed 2).

The mutant runs read the ``mutated.v`` of sign-off run ``icache_eco`` (the
ECO's patched RTL; SHA-256
``2b1b77f7dfbcc594348e2dd3ed8885d47454d90ccad9e4579dda00d0e08114a2``), with
the command of the ``signoff_7`` runs, seed 1 and
``UPSET_DIR=build/tb/upset/eco_mut/mN``. The draw numbers its mutants anew:
22 and 24 are the ``rst_sync`` and ``sync_tmr`` copies that were 21 and 23
before.

=========  ======  ========  ===================================================
Mutant     Seed    Result    First error
=========  ======  ========  ===================================================
none, 150  1       passes    \-
9          1       fails     cycle 17937: queue upsets of ports 1 and 2 at one
                             edge, error log set 79, expected 71 (2 errors)
13         1       fails     cycle 6686: port 1's ``req_ready`` high at edge 0
                             after ``rst_n`` (14 errors)
22         1       fails     cycle 2772: ``axi_rready`` low out of reset,
                             ``snoop_ready`` low two cycles in a row (30 errors)
24         1       fails     cycle 1514: ``ERR_TAG`` read beside upsets gave
                             000200b6; cycle 14086: trial 0 lost its line (5)
108        1       passes    \-
=========  ======  ========  ===================================================

Seed 2 was not run on this mutant netlist. Mutants 16, 20, 31, 90 and 98 are
outside this bench and were not run.
