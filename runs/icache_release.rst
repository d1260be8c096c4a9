Release 2.4
===========

Release 2.4's RTL is that of release 2.3 (commit
fdd67ec), and its layout ``icache_42`` is ``icache_41`` with two more ECO
rounds, which ``make layout`` runs as rounds 3 and 4, on the ready loop of
fetch port 1 (record ``runs/icache_port_hold.rst``).

Runs
----

* Development build: ``make layout`` at commit 7c4d489 rebuilt
  ``icache_41`` with its final DEF MD5 (7.5 minutes), and ``make flow-eco
  ECO_FROM=3`` and ``make flow-final`` with the scripts of commit 9c72bb7
  made ``icache_42`` from it (final DEF MD5
  ``759de3c716a35522e091bc091c146d4f``). ``make layout`` in a clean clone of
  9c72bb7 gave the same MD5 (9 minutes). Flow's final report: setup +0.034 ns at slow, hold +0.013 ns
  at fast, no slew, capacitance or fanout miss; flow check 9 passed, one
  listed (placed), none failed. ``views_42``: 62 of 62 items and the five
  planted cases caught, with the figures of ``views_41``. ``make
  clock-report``, ``make power-sources``, ``make ir-estimate`` (1.09% on
  VDD, 1.08% on VSS, 145 mW), ``make check-removed-cells`` (134,591
  netlist and 286,224 DEF instances, none removed), ``make check-tmr``,
  ``make scan-shift-final`` and ``make scan-enable-final`` (16 chains,
  20,560 flops, 11 enables low at all 6,528 shift edges) and ``make
  equivalence-final`` (equivalent) on ``icache_42``, all passed. ``rec8``
  (size, placement, routing, power, slack, constrained and exceptions with
  ``--record``, 58 minutes, all passed): setup 0.193 ns and hold 0.135 ns,
  as on ``icache_41``, 99,821 synthesized cells, 2,347,570 um2 of cells,
  9.20 m of wire, 170.7 mW, 17 exceptions, 38,616 excepted endpoints and
  137,180 timed endpoints; of the record's figures only the cell area and
  the wire length's last digit changed.
* Release clone: not made at this commit.


Release 2.3
===========

Release 2.3 is commit 81ca750. It changes only the register handshake of
release 2.2 and is laid out again. Its RTL is that of commit fdd67ec, and
its layout ``icache_41`` is made by ``make layout`` as for release 2.2. Its
release run ``signoff_14`` ended SIGNOFF PASS, but the release is not signed
off: the floorplan check and the port trace comparison, two of the
project's own checks, fail on listed items.

Fault and mend
--------------

In release 2.2 ``prst_n`` cleared the bridge's transfer state at once, and
the bridge decided to send on a copy of the link flag sampled at the edge
before. An APB3 master reset together with the bridge, whose ``apb_psel``
falls a little after ``prst_n``, was still seen at the next ``pclk`` edge by
a bridge that now looked idle, so the bridge sent the answered write again,
or sent a write whose setup phase the reset had cut, within a fraction of a
nanosecond of the link flag's fall. When the toggle reached the ``clk`` side
before the flag's fall, the write was performed: two INVALIDATE pulses for
one write of ``CTRL``, a write of ``CTRL`` that the master never made when
its address changed first, or a write that had not crossed before
``prst_n`` fell.

Part H of the reset skew bench, a fifth run of ``make reset-skew``, resets
the master with the bridge (``apb_psel`` and ``apb_penable`` 0.3, 0.5, 1 or
3 ns after ``prst_n``, and in two of the three writes ``apb_paddr`` first),
delays the link flag's copies 0.5, 1 or 3 ns more than the request toggle on
their way to the ``clk`` side, and drops ``prst_n`` 0.05 to 2 ns before the
edge that registers a write's answer, the edge after it and the edge that
ends its setup phase, at four phases of ``clk`` against ``pclk`` (2,592
cases). On release 2.2's handshake
(``tests/cases/reset_handshake_release22.patch``, ``make
reset-skew-planted-release22``, development build) 542 cases fail:

====================================  ==============================  ===============
Setting                               Release 2.2, failing cases      Release 2.3
====================================  ==============================  ===============
``clk`` edge 0.2 ns after ``pclk``,   76, 103 and 130 of 216          all pass
link 0.5, 1 and 3 ns late
``clk`` edge 1.0 ns after ``pclk``,   130 of 216                      all pass
link 3 ns late
``clk`` edge 2.5 ns after ``pclk``,   103 of 216                      all pass
link 3 ns late
Other settings                        none                            all pass
====================================  ==============================  ===============

Some failure lines of release 2.2::

  RESET SKEW FAIL at 2827.800 ns: 2 INVALIDATE pulses for one write, not 1
  RESET SKEW FAIL at 31267.800 ns: 1 INVALIDATE pulses for one write, not 0

A run of part H on the mended bridge with release 2.2's ``csr.sv`` failed 234
cases, all with the setup phase cut, and one on release 2.2's bridge with the
mended ``csr.sv`` passed (development build, not committed as checks): the
``clk`` side's extra stage removes every failure the bench can show, and the
bridge's change removes the decision that a reset took between edges, which
a bench of delays cannot show.

In the mended RTL the bridge's transfer state has no reset. It is cleared
at ``pclk`` edges through a gate of ``prst_n``'s synchronizer output and its
copy sampled at the edge before, so the assertion changes nothing before the
next edge, and the APB3 outputs come from a new register that ``prst_n``
still clears at once. The ``clk`` side passes the request toggle through one
more stage than the link flag, whose path is bounded to 4.0 ns by a new
constraint, so a request sent at or after the fall of ``prst_n`` is
acknowledged without being performed. The reset crossing waiver's reason now
says so. The extra stage performs every access one ``clk`` edge later. The
testbench's twelve runs pass; against release 2.2's RTL (a development
comparison, not a committed check) the port traces of the ``workload``,
``throughput``, ``latency``, ``axi_error``, ``reset``, ``apb`` and
``replacement`` runs are identical, and those of ``snoop``, ``parity``,
``preload``, ``flush`` and ``config`` differ from the first ``clk``-domain
effect of a register write on, which comes one ``clk`` cycle later, after
which their stimulus shifts. The port trace comparison with release 1.2
therefore fails these five runs as well as ``reset`` and ``apb`` (listed).

Runs
----

* Development build at commit fdd67ec's RTL: ``icache_41`` by ``make
  layout`` (6 minutes, final DEF MD5 ``3162ec5b161dcf5a55f425218e839c96``;
  a run before a comment edit of the RTL gave the same figures): placed setup
  -0.788 ns (total -686 ns) and no overflow at the first global route,
  against -1.628 ns and three tracks on ``icache_40``; setup +0.050 ns and
  fast hold -0.024 ns in the flow's final report, the hold on the
  feed-through path from ``fetch1_rsp_ready`` to ``fetch1_req_ready``
  (listed as ``flow:hold``). ``rec6`` (size, placement, routing, power,
  slack, constrained and exceptions with ``--record``, 37 minutes, all
  passed): setup 0.193 ns, hold 0.135 ns, 96,022 logic cells of 99,821
  synthesized, 9.20 m of wire, 170.7 mW, 17 exceptions (16 before, the
  link flag's bound added), 38,616 excepted endpoints. ``views_41`` (62 of
  62, planted cases caught). The twelve testbench runs in the two-state
  simulator (all pass), the reset skew bench and its three planted cases,
  the four-state reset run on the RTL (418 samples), the upset bench on the
  RTL and on the final netlist (127 targets, 8,022 flips), the scan shift
  and enable checks and the removed cell check on the final netlist, the
  flow check (two listed items) and the floorplan check (its slice item
  fails, listed).
* Not run in the development build: coverage, mutants, DRC, LVS and the
  other checks of the release run, the equivalence of the final netlist and
  the proofs; the release run and the own checks of ``make signoff`` run
  them.
* First release clone, of 98904aa (``make signoff`` from 17:58 to 19:50
  UTC on 2026-12-24, ``runs/signoff_13.txt``): the layout was rebuilt with
  the same final DEF, and the release command ended SIGNOFF FAIL with 28
  checks passed. Its record check failed on one figure, the snoop stale
  cycles, 3 against the 2 recorded from release 2.2 (the snoop run's
  stimulus shifts with the one-cycle later register writes; the target is
  at most 4), and its lock check was not applicable, because the clone
  stood where it found no locked limits. Of the own checks, ``checks`` and
  ``scan-enable-final`` failed besides the two listed ones: the planted case
  of the routed equivalence check left the netlist unchanged, since the
  driver of ``axi_arvalid`` is now a hold delay cell that its script did not
  handle, so ``make checks`` stopped before the scan shift run that the
  scan enable check reads. Commit 9a50db9 mends the script; in the same
  clone, updated to it, ``make equivalence-planted`` then caught the
  planted fault. Run ``rec7`` (lock, design and bench with ``--record``)
  renewed the bench figures of ``runs/signoff.csv``. Sign-off's mutant
  check drew survivor 18 (the bridge's ``rst_n`` synchronizer bypassed as
  in scan mode), which part I of the reset skew bench now catches on a
  planted copy (commit e649e5a). The upset bench on this run's mutant
  netlist fails with mutants 12 and 23 switched on (19 and 7 errors) but
  gives with 18 and 109 the same five errors as with no mutant, which come
  from two replacement-state upsets that find no flop in that netlist.
* Release clone of 81ca750 (``make signoff`` from 20:02 to 22:02 UTC on
  2026-12-24, release command from 20:34 to 22:02, ``signoff_14.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2462 s
    PASS  rtl          6 of 6 items passed, 5294 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS icache: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The layout was rebuilt with the development build's final DEF MD5. Its
  figures equal those of ``signoff_13``: 96,022 logic cells and 20,560
  registers of 99,821 synthesized cells, 134,610 placed cells, setup slack
  0.193 ns and hold slack 0.135 ns, ``clk`` port-register skew 0.184 ns at
  slow (0.247 ns in shift), clock latency 3.213 ns, IR drop 1.27% on VDD
  and 1.29% (15.5 mV) on VSS, power 170.7 mW, 9.20 m of wire and 1,003,451
  vias, no router or DRC violation, line coverage 98.9% and branch
  coverage 96.1%, mutants 26 of 30 and 17 of 20, 137,180 timed endpoints,
  17 exceptions. Own checks: all passed but the floorplan check (slice
  item) and the port trace comparison (seven runs), both listed, so ``make
  signoff`` exited 2 and the release is not signed off.
* CI: ``.ci/run`` in a clean clone of 81ca750 with an empty ``HOME``
  (21:19 to 21:56 UTC, beside the release run's last checks) passed: 32
  steps, 30 passed, none failed, two listed misses (``early_synth`` and
  ``floorplan_check``), 2,238 s.

Release 2.2
===========

Release 2.2 is commit c037925. Its RTL (commit c92ab8c) changes only the
register handshake of release 2.1: no flop that the other domain reads has
a reset except the bridge's link flag, and no decision of the handshake
takes a reset that changes between clock edges. The layout ``icache_40`` is
made by ``make layout`` as for release 2.1. Its release run ``signoff_12``
on commit 1a88ba1, whose build inputs equal those of c037925, ended SIGNOFF
PASS, but the release is not signed off: the floorplan check and the port
trace comparison, two of the project's own checks, fail on listed items.

Faults and mend
---------------

Release 2.1 let the copy of one domain's reset in the other domain decide at
one clock edge what that domain's flops loaded, and let the ``clk`` side
leave its reset before the bridge had cleared its request toggle. Four new
parts of the reset skew bench, in a fourth run of ``make reset-skew``, show
the faults on release 2.1's handshake
(``tests/cases/reset_handshake_release21.patch``, ``make
reset-skew-planted-release21``, development build):

==========================================  ==================================  ===============
Part                                        Release 2.1                         Release 2.2
==========================================  ==================================  ===============
D, ``rst_n`` pulse after three writes,      79 of 216 cases fail: ``LOCK``      216 pass
zero delay                                  reads 0x5 after the reset
E, ``rst_n`` at the answer edge, bridge's   60 of 122 fail: answer 0 with       122 pass
copy of ``rst_n`` 0.3 ns late               ``pslverr`` 0, unmapped too
F, ``prst_n`` at a held ``LOCK`` write,     30 of 46 fail: ``LOCK`` ends at     46 pass
bits 0 to 0.3 ns apart                      0xE, 0xC or 0x8
G, ``rst_n`` at the edge that takes a       20 of 36 fail: ``pslverr`` 0,       36 pass
write, error flag 0.2 ns late               write lost
==========================================  ==================================  ===============

Some failure lines of release 2.1::

  RESET SKEW FAIL at 237821.300 ns: registers not at reset values after rst_n: ENABLE 1, BASE 0x00, LOCK 0x5, descriptor enables 0x00
  RESET SKEW FAIL at 11301.300 ns: read of CTRL across rst_n answered 0x00000000 with pslverr 0
  RESET SKEW FAIL at 131061.300 ns: LOCK ended at 0xe, not 0x0 or 0xF
  RESET SKEW FAIL at 193561.290 ns: write of LOCK during rst_n answered 0x00000000 with pslverr 0

In the mended RTL no flop that the other domain reads has a reset, except
the bridge's link flag, which crosses through its own synchronizer; the
bridge changes its request toggle only a ``pclk`` period away from a change
of the flag, and the ``clk`` side acknowledges without performing while it
sees the flag low. The bridge refuses new accesses on a sampled copy of
``rst_n``, and the ``clk`` side turns a response into an error when its own
sampled reset was low at the access edge or the next. Three APB3
behaviours around a reset change with it (Instruction cache interface,
section 5.2), and the testbench's ``reset`` and ``apb`` runs were changed to
the new statements after they failed on the old ones: the ``reset`` run's
eight accesses cut by ``rst_n`` ended 194 to 218 ns after the fall, beyond
its bound of 4.5 ``pclk`` cycles, and the first transfer of each burst
across the end of ``rst_n`` was answered with ``pslverr`` after three wait
states, not refused at once. The port trace comparison with release 1.2
therefore fails those two runs (listed); the other ten are identical.

Sign-off's mutant check on the new RTL (run ``func_40``) drew two survivors
in the handshake, 22 (stage 2 of copy 1 of the link synchronizer stuck at
0) and, in the control draw, 109 (copy 1 of the acknowledge stuck at 0);
both are single copies that the voters mask. The upset bench on sign-off's mutant netlist of
that run (``make bench-upset-mutant``) fails with each of them switched on
(7 and 5 errors), as it does with the older survivors 13 and 23 (19 and 30
errors).

Runs
----

* Development build at commit c92ab8c's RTL: ``icache_40`` by ``make
  layout`` (6 minutes; setup +0.021 ns and fast hold +0.004 ns in the
  flow's final report, placed setup -1.628 ns and 3 tracks of global route
  overflow, both listed), ``e1_40`` (structure 7 of 7, equivalence 6 of 6,
  crossings 8 of 8; its slack and electrical checks ran out of memory
  beside other runs and were taken from ``rec5`` and the release run),
  ``func_40`` (coverage 3 of 3, mutants 26 of 30 and 17 of 20; its bench
  build ran out of memory, and the bench ran in the release run),
  ``rec5`` (the record renewed from ``icache_40``), ``views_40``, the
  twelve testbench runs in the four-state simulator (all pass), the port
  trace comparison (ten runs identical, ``reset`` and ``apb`` differ), the
  reset skew bench and both planted cases, the four-state reset run on the
  RTL, and the upset bench on the RTL and the synthesized netlist with its
  planted cases. The early run on the synthesized netlist fails its listed
  ``tool:`` item as before, with signoff 1.6d.
* Release clone of 1a88ba1: ``make signoff`` from 07:31 to 09:06 UTC on
  2026-12-24, release command from 07:57 to 09:06 (``signoff_12.txt``)::

    PASS  bench        16 of 16 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  rtl          6 of 6 items passed, 4128 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS icache: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The layout was rebuilt with the development build's final DEF MD5
  (``a181752a42a9b5888d2a47a765bbb4f5``). Its figures: 97,212 logic cells
  and 20,551 registers of 100,066 synthesized cells, 135,368 placed cells,
  setup slack 0.123 ns and hold slack 0.134 ns, ``clk`` port-register skew
  0.193 ns at slow (0.274 ns in shift), clock latency 3.199 ns, IR drop
  1.44% (17.3 mV), power 172.3 mW, 9.85 m of wire and 1,013,330 vias, no
  router or DRC violation, line coverage 98.9% and branch coverage 96.1%,
  mutants 26 of 30 and 17 of 20, 137,140 timed endpoints, 16 exceptions.
  Own checks: the floorplan check (slice item) and the port trace
  comparison (``reset`` and ``apb`` runs) fail on listed items, so ``make
  signoff`` exited 2. The port trace comparison's ``apb`` run also fails
  the testbench on release 1.2's RTL, whose view of ``rst_n`` is released
  one edge earlier than the changed run now counts. The reset skew bench's
  two planted cases failed at their patch step: the patches had been made
  before a comment edit of ``apb_bridge.sv`` in commit c92ab8c, and the
  development build had run them before that edit. Commit c037925 makes
  them again; in a clean clone of it ``make reset-skew-planted`` and ``make
  reset-skew-planted-release21`` passed.
* CI: ``.ci/run`` in a clean clone of c037925 with an empty ``HOME`` ended
  FAIL on its step count (30 steps reported against 29 expected; 28 passed,
  none failed, two listed misses, 1,930 s), since the new planted step was
  not counted; commit 94364b6 counts it. A run of 94364b6 stopped when the
  machine's disk filled with the build folders of earlier release clones.
  In a clean clone of 94364b6 with an empty ``HOME`` (10:41 to 11:14 UTC)
  ``.ci/run`` passed: 30 steps, 28 passed, none failed, two listed misses
  (``early_synth`` and ``floorplan_check``), 1,987 s.
  Commit 5bc9082 then changed only the reset skew bench (one function and
  one task take and compare the command pulse counts; part B also checks
  the walker's start); in a clean clone of it ``.ci/run`` passed the same
  way: 30 steps, 28 passed, none failed, the same two listed misses,
  2,050 s.

Release 2.1
===========

Release 2.1 is commit d3e9e4a. Its RTL (commit ee763c6) changes only the
register handshake of release 2.0: a reset of one domain alone clears the
other side's handshake flops at that side's clock edges, and its
synchronized copy there holds every use of the toggles from its assertion
until they are cleared; the held command has no reset. The layout
``icache_39`` is made by ``make layout`` as for release 2.0. Its release
run ``signoff_11`` ended SIGNOFF PASS.

Fault and mend
--------------

In release 2.0 each reset cleared the handshake flops of both sides at
once, from reset nets whose skew no constraint bounds. A ``clk`` edge
between the clear of the request synchronizer and that of the acknowledge
register saw the two unequal and performed the held command again. The reset
skew bench (``tb/icache_reset_skew_tb.sv``, in the four-state simulator,
with each handshake register's reset delayed in bench models made from the
RTL by ``scripts/reset_skew_models.py``) shows it on release 2.0's
handshake (``make reset-skew-planted``, development build and release
clone): with the acknowledge and response registers 0.15 ns and the held
command 0.3 ns late, ``prst_n`` falling 0.01 to 0.15 ns before a ``clk``
edge after one write of ``CTRL`` = 0x3 gave a second INVALIDATE pulse, and
after a ``WINDOW`` write a second window write (30 failures in the run);
with the held command 0.05 ns late, 10 failures; with the request
register's reset 6 ns late as well, 30 failures. The mended RTL passes all
three runs (``make reset-skew``), each with 61 offsets of ``prst_n`` across a
``clk`` edge, 61 of ``rst_n`` across a ``pclk`` edge and four of a 1 ns
``prst_n`` pulse, after one write of each of four kinds.

Sign-off's mutants check drew a mutant in the new code, 13 of the ``all``
draw (the request synchronizer's clear stuck off), which survives: at zero
delay the request register is cleared before the synchronizer can take its
old value. The reset skew bench's third run, with that register's reset 6 ns
late and a 1 ns ``prst_n`` pulse, catches it: the mutant applied by hand to a
copy of the RTL (not committed) failed that run with 8 failures and passed
the run with the held command 0.3 ns late and no request delay; the run with
the held command 0.05 ns late was not made on it. The draw still reaches 26 of 30.

Runs
----

* Development build at commit ee763c6 and later: ``icache_39`` by ``make
  layout`` (about 5 minutes), the flow check (setup +0.056 ns and fast hold
  -0.019 ns in the flow's final report, placed setup -1.095 ns, both listed),
  ``slack_39`` (slack and electrical: 39 of 39 and 19 of 19 items, setup
  0.148 ns, hold 0.132 ns), ``cross_39`` (crossings with the narrowed reset
  entry, 8 of 8), ``func_39`` (bench 16 of 16, coverage 3 of 3, mutants 26
  of 30 and 17 of 20), ``views_39`` (views and views check, 62 of 62),
  ``rec4`` (the record renewed from ``icache_39``), the early run on the
  synthesized netlist (its listed ``tool:`` item fails as before with
  signoff 1.6d), the twelve testbench runs (all pass), and the port trace
  comparison with release 1.2's RTL (all twelve runs identical on the
  ``clk`` and ``pclk`` outputs) with the fill group check and their planted
  cases.
* A first release clone of commit 30671d6 was stopped by hand in its
  release command, once the reset crossing entry's reason was found to
  claim a bound that the timer does not apply (the reset inputs' 8 ns
  bound ends at the synchronizers' reset pins); commit d3e9e4a corrects the
  reason and the specification's Reset paths.
* Release clone of d3e9e4a: ``make signoff`` from 02:05 to 03:55 UTC on
  2026-12-24, release command from 02:32 to 03:54 (``signoff_11.txt``)::

    PASS  rtl          6 of 6 items passed, 4920 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS icache: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The layout was rebuilt with the development build's final DEF MD5
  (``62d088f9afb835466bf733a3ae0dcfa2``). Its figures: 97,357 logic cells
  and 20,530 registers of 100,582 synthesized cells, 136,050 placed cells,
  setup slack 0.148 ns and hold slack 0.132 ns, ``clk`` port-register skew
  0.193 ns at slow (0.325 ns in shift), clock latency 3.238 ns, IR drop
  1.39% (16.7 mV), power 172.6 mW, 9.78 m of wire and 1,007,337 vias, no
  router or DRC violation, line coverage 98.9% and branch coverage 96.2%,
  mutants 26 of 30 and 17 of 20, 137,264 timed endpoints, 16 exceptions.
  Own checks: all passed but the floorplan check's listed slice item, so
  ``make signoff`` exited 2.

CI: ``.ci/run`` in a clean clone of commit 01ca5ab with an empty ``HOME``
passed (27 passed, 0 failed, two listed misses, ``early_synth`` and
``floorplan_check``, 1,904 s). Not run: the kit's extra DRC rules on
``icache_39``.

Before and after
----------------

================================  =================  =================
Figure                            Release 2.0        Release 2.1
================================  =================  =================
Synthesized cells / logic cells   100,827 / 96,914   100,582 / 97,357
Placed cells (sign-off)           134,714            136,050
Placed setup slack, slow (flow)   -0.811             -1.095
Setup / hold slack (sign-off)     0.223 / 0.123      0.148 / 0.132
Macro lead, slow (ns)             0.474              0.427
Wire length (m)                   9.69               9.78
Static IR drop, worst rail        1.40%              1.39%
Power, workload at typical (mW)   172.6              172.6
Excepted endpoints                39,321             41,919
================================  =================  =================


Release 2.0
===========

Release 2.0 is commit 0359640. Its RTL registers a fill's group at the
data banks (commit 9a2b104) and leaves the fill buffer number out of each
tag pipe's stage 4 (commit 017a5a7, the RTL freeze of release 2.0), and it
holds release 1.2's SRAM enable gates in the RTL. The layout ``icache_38``
is made by ``make layout`` without placement regions
(``icache_slices_2.rst``). Its release run ``signoff_10`` ended SIGNOFF
PASS.

Run
---

A clean clone of commit 0359640 with an empty build folder ran ``make
signoff`` from 07:58 to 10:27 UTC on 2026-12-23: the layout (final DEF MD5
``f8ccbf5e7dc0b393b6d75c995195d0a3``, equal to that of the development
build of ``icache_38`` and of the earlier release clone of 66cc6b8), the
views, the own Verilator checks, then the other own checks beside the
release command ``signoff run signoff/icache.toml -j 8 --release`` (run
``signoff_10``, from 08:43, 1 h 44 min). Its last lines were (the whole
excerpt is ``signoff_10.txt``)::

  PASS  rtl          6 of 6 items passed, 5605 s
  PASS  exceptions   3 of 3 items passed, 6221 s
  PASS  constrained  19 of 19 items passed, 6222 s
  PASS  clocks       16 of 16 items passed, 6222 s
  PASS  sdc          21 of 21 items passed, 6223 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS icache: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: 96,914 logic cells and 20,530 registers of 100,827
synthesized cells, 134,714 placed cells, setup slack 0.223 ns and hold
slack 0.123 ns (worst of three corners and two modes), port-register skew
0.295 ns, clock latency 3.223 ns, IR drop 1.40% (16.8 mV), power 172.6 mW
at typical on the workload, 9.69 m of wire and 1,006,982 vias, no router
or DRC violation, line coverage 98.9% and branch coverage 96.1%, mutants
26 of 30 (86.7%) in the ``all`` draw and 17 of 20 (85%) in the control
draw, 137,534 timed endpoints, 16 exceptions. The record comparison with
``runs/signoff.csv`` (renewed from the same layout by ``rec3`` and
``rec3b``) passed 22 of 22 items.

The mutants of the draw that survive are 9, 13, 22 and 24 (``all``) and 90,
98 and 108 (control); 21 was set aside by the command's rule and redrawn.
16 and 20, which release 1.2's bench missed, are caught by the macro
models' new access checks (run ``mutants4`` in the development build at
commit eea2113 first showed 26 of 30, with the mutants row then still in
``signoff/pending``, which the command failed as matching nothing).

Two earlier attempts did not give a release run: the clone of 66cc6b8
(run ``signoff_9``, killed for lack of memory at 05:03 UTC on 2026-12-23
after seven passing checks, beside five Verilator builds), and a clone of
38f0eec, stopped by hand in its release command once the bench's macro
checks were written, so that the release would carry them.

Own checks
----------

The own checks of ``make signoff`` in the release clone gave
(``build/signoff/own/results.txt``): PASS for own-bench-builds,
fill-check, fill-check-planted, port-trace-compare,
port-trace-compare-planted, checks (planted cases of the removed-cell,
copy, four-state, floorplan, scan shift and equivalence checks, each
caught; on the final netlist the customer's two conditions, the scan shift
through all 16 chains, the routed netlist equivalent to the RTL and the
views check), scan-enable-final, upset-final, xprop-final, flow-check (two
open items, listed), clock-report, xprop-rtl, model, slot-order-proof,
fill-register-proof and their planted cases; FAIL for check-floorplan, on
its listed slice item only (port 0 at x = 3,175 um, port 1 at 3,233,
port 2 at 3,328, tag pipe 0 at y = 595 um). ``make signoff`` therefore
exited with an error.

Extra DRC rules
---------------

A drc-only run with the kit's extra rules (``make signoff-drc-extra``,
``-j 4``, run ``drc_extra_38d``) read ``icache_38`` in the development
build (final DEF MD5 ``f8ccbf5e...``, that of the release) and passed all
three items in 12,812 s: ``PASS  drc  3 of 3 items passed, 12812 s``, no
marker in any part of the main or extra rules. Density was not checked.

Checks of the change
--------------------

* Fill group register proof (``make fill-register-proof``, RTL of
  017a5a7 against release 1.2's patched RTL): the slot check holds in both
  caches ('No output asserted in 4 frames', 'Networks are equivalent'),
  and the caches are equivalent with it as a constraint ('No output failed
  in 23 frames', 'Networks are equivalent'), in functional mode, with the
  fetch ports, registers, valid array, snoop unit, walker, error log,
  crossbar and macros cut out. The planted late select
  (``tests/cases/fill_register_late.patch``) is not equivalent in frame 19.
  With ``scan_en`` free the caches differ in frame 18: shift opens the
  fill buffers' clock gates, so a buffer can change at slot edge 4; the
  proof therefore holds in functional mode only.
* Fill group check (``tb/icache_fill_check.sv``), bound into the bench at
  every fill delivery: every one of the twelve runs passes with its count
  of checked deliveries (run ``bench2``, and ``make fill-check`` in the development build: 20 to
  3,186 deliveries a run, 11,878 in all), and
  the planted wrong buffer select (``tests/cases/fill_select_wrong.patch``)
  fails it in 12 of 12 runs, 9 to 21 errors each (``make
  fill-check-planted``, development build and release clone). The sign-off bench may not reach inside the
  design, so the check runs in the project's own bench build only.
* Port traces (``make port-trace-compare``, development build at commit
  f144f58, whose RTL is that of 017a5a7): release 1.2's RTL (19077b1 with
  its ECO patch) and the new RTL, each with the same testbench and the
  trace module bound in, give identical traces line for line in all twelve
  runs, both for the ``clk`` outputs (4,545 to 62,947 lines a run) and for
  the ``pclk`` outputs (906 to 12,549 lines), and every run passes. The
  planted fault (``tests/cases/port_trace_fill_bit.patch``, bit 0 of a
  fill's data inverted) makes all 24 streams differ (first in ``workload``
  at ``clk`` line 59). The same comparison and both planted faults gave the
  same results in the four-state simulator. In the release clone, at commit 66cc6b8, ``make port-trace-compare`` and its planted case passed again.

Before and after
----------------

The table compares release 1.2 (``signoff_8`` on ``icache_eco``, whose
placement and global route are those of ``icache_37``) with release 2.0
(``icache_38``: sign-off figures from ``signoff_10``). Sign-off slacks are per corner in the
``func`` mode (setup, hold); the clock figures are from the clock report
by region at the slow corner.

==========================================  =================  =================
Figure                                      Release 1.2        Release 2.0
==========================================  =================  =================
Synthesized cells / logic cells             100,652 / 96,749   100,827 / 96,914
Flops                                       20,234             20,530
Placed cells (sign-off)                     134,979            134,714
Clock buffers / clock gates (flow)          68 / 50            71 / 52
Placed setup slack, slow (ns, flow)         -0.600             -0.811
Overflow, first global route (tracks)       2                  0
Setup slack func slow / typ / fast (ns)     0.123 / 0.815 /    0.223 / 0.827 /
                                            0.989              1.004
Hold slack func slow / typ / fast (ns)      0.389 / 0.225 /    0.398 / 0.218 /
                                            0.131              0.123
Setup slack shift slow (ns)                 1.339              0.997
Wire length (m)                             9.80               9.69
Port registers: mean / skew, slow (ns)      3.350 / 0.322      3.350 / 0.360
Middle band: mean / skew, slow (ns)         3.371 / 0.360      3.383 / 0.541
Macros: mean / skew, slow (ns)              2.933 / 0.134      2.876 / 0.110
Macro lead over port registers, slow (ns)   0.417              0.474
pclk registers: mean / skew, slow (ns)      1.196 / 0.031      0.840 / 0.023
Port-register skew, sign-off (ns)           0.179              0.295
Static IR drop, worst rail (sign-off)       1.42%              1.40%
Power, workload at typical (mW)             173.1              172.6
==========================================  =================  =================


Figures that got worse, with their causes:

* Placed setup slack, -0.600 to -0.811 ns: the valid array is written from
  tag pipe 1's stage 5 across the core; placement, not the change, sets the
  distance (the fill group register adds no logic level). It is positive
  after the repair at global route.
* Hold slack at fast, 0.131 to 0.123 ns, and at typical, 0.225 to
  0.218 ns: a new placement and tree; both stay above the flow's repair
  margin at sign-off.
* Setup slack in shift at slow, 1.339 to 0.997 ns: the worst shift path
  is the 8 ns bound between the clocks, from the APB bridge's held address
  (``pclk``, at the west edge) to an error log entry register (``clk``),
  which this placement puts near the middle of the core (error log centre
  at x = 1,954 um); in release 1.2 it ended at the bridge's response
  register.
* Skew in the middle band at slow, 0.360 to 0.541 ns: two flops of tag
  pipe 1's stage 2 (bit 18, copies 0 and 1) are clocked at 3.068 ns, 0.155
  ns before every other register of the band; without them the band
  spreads 0.387 ns. The port registers' skew rises from 0.322 to 0.360 ns
  with the new tree.
* Clock buffers, 68 to 71, and clock gates, 50 to 52: the fill group
  registers have a clock gate in each bank, and release 1.2's ECO had
  removed four unloaded buffers, which release 2.0's tree leaves in (the
  views check counts 36 drivers without load, four of them clock buffers).
* Port-register skew at sign-off, 0.179 to 0.295 ns: the new tree; in
  the clock report port 0's registers spread 0.305 ns at slow (3.264 to
  3.569 ns) against 0.156 to 0.219 ns for the other ports. It stays within
  the bar of 0.5 ns.
* Flops, 20,234 to 20,530: the two fill group registers (154 each) less
  the two stage 4 bits of each tag pipe (6 each).

Release 1.2
===========

Release 1.2 is commit 19077b1, the SRAM scan hold ECO on the routed layout
of release 1.1 (``icache_eco_scan_hold.rst``). Its release run
``signoff_8`` ended SIGNOFF FAIL with 30 checks passed and one failed,
mutants, whose item is listed in ``signoff/pending`` as a ``tool:`` row.
The release is not signed off. It goes out from the routed database of the
ECO layout ``icache_eco``.

A clean clone of commit 19077b1 with an empty build folder ran ``make
signoff`` from 22:06 to 23:49 UTC: the frozen layout (final DEF MD5
``92070cc9188b543929d1ecd80e53fbf7``, that of ``icache_37``), the ECO
(final DEF MD5 ``12c1a3254ff1667734eb8294eb31842b``, that of the
development build), the views of the ECO layout, and the own checks one
after another beside the release command ``signoff run
signoff/icache_eco.toml -j 8 --release`` (1 h 43 min). The run's last
lines were::

  FAIL  mutants      1 of 2 items passed, 3754 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL icache_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The draw and its survivors are those of run ``icache_eco`` (9, 13, 16, 20,
22, 24 and 31; control 90, 98 and 108). The directed case that catches 31
was added after this run (run ``eco_mutants31``: 24 of 30).

==============================  ==============  ==============
Figure                          signoff_7       signoff_8
==============================  ==============  ==============
Layout                          icache_37       icache_eco
Checks passed                   29              30
Synthesized cells               100,487         100,652
Setup slack (ns)                0.141           0.123
Hold slack (ns)                 0.131           0.131
Port-register skew, slow (ns)   0.180           0.179
IR drop, worst rail             1.42%           1.42%
Line coverage                   98.8%           98.8%
Branch coverage                 96.1%           96.1%
Mutants caught, all             24 of 30        23 of 30
Mutants caught, control         17 of 20        17 of 20
Power, workload at typical      173.2 mW        173.1 mW
Wire length (m)                 9.80            9.80
Exceptions (endpoints)          \-              16 (38,729)
ECO cells added / removed       \-              11 / 4
==============================  ==============  ==============

The own checks gave PASS for eco-checks, flow-check, eco-clock-report,
eco-xprop-rtl, eco-xprop-netlist, model, slot-order-proof and
slot-order-proof-planted, and FAIL for check-floorplan (the listed slice
item). Synthesized cells count the patched RTL's synthesis, which the
frozen check does not lay out; the layout holds the release netlist plus
the ECO's 11 gates.


Release 1.1
===========

Release 1.1 is commit 1dfc4f8, the RTL of commit c72dfbb (install check
of refetches and walker fills) with its documents. Its sign-off run
``signoff_7`` ended SIGNOFF FAIL with 29 checks passed and one failed,
mutants, whose item is listed in ``signoff/pending`` as a ``tool:`` row. The
release is not signed off. It goes out from the routed database of layout
``icache_37``.

Run
---

A clean clone of commit 1dfc4f8, with an empty build folder on a new
machine, ran ``make signoff``: the layout (its final DEF equal byte for byte
to that of ``icache_37`` in the development build, MD5
``92070cc9188b543929d1ecd80e53fbf7``), the views, the own checks and the
release command ``signoff run signoff/icache.toml -j 8 --release``, as
``signoff_7`` (1 h 39 min for the whole command, the sign-off part from
10:12 to 11:39 UTC on 8 jobs).

Verdict
-------

The run's last lines were::

  FAIL  mutants      1 of 2 items passed, 2126 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL icache (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The draw and its survivors are those of ``signoff_5`` and ``signoff_6``
(9, 13, 18, 20, 21 and 23 in the ``all`` draw; 90, 98 and 108 in the
control draw, 17 of 20). The upset bench on this run's mutant netlist fails
with 9, 13, 21 and 23 and passes with none and with 108
(``icache_upsets.rst``). The record check compared the run's 22 figures
with ``runs/signoff.csv`` of the clone, which still held those of
``icache_32``; they were within its bounds. ``runs/signoff.csv`` now holds
the figures of run ``record_37`` on ``icache_37`` (the checks that carry
recorded figures, with ``--record``), which equal those of ``signoff_7``.

Figures
-------

==============================  ==============  ==============
Figure                          signoff_6       signoff_7
==============================  ==============  ==============
Layout                          icache_32       icache_37
Checks passed                   28              29
Synthesized cells               100,307         100,487
Setup slack (ns)                0.125           0.141
Hold slack (ns)                 0.137           0.131
Port-register skew, slow (ns)   0.265           0.180
IR drop, worst rail             1.41%           1.42%
Line coverage                   98.8%           98.8%
Branch coverage                 96.1%           96.1%
Mutants caught, all             24 of 30        24 of 30
Mutants caught, control         17 of 20        17 of 20
Power, workload at typical      173.7 mW        173.2 mW
Wire length (m)                 9.82            9.80
DRC markers, main rules         0               0
==============================  ==============  ==============

The synthesized cell count is sign-off's (100,487); the layout tool's
synthesis log counts 100,498, with 96,746 logic cells and 20,234 flops.

Own checks
----------

``make signoff`` listed its own checks as follows::

  PASS checks
  PASS flow-check
  PASS clock-report
  FAIL check-floorplan (log build/signoff/own/check-floorplan.log)
  PASS xprop-rtl
  PASS xprop-netlist
  FAIL model (log build/signoff/own/model.log)

The floorplan check failed only its slice item, which is listed (port 0 at
x = 3,080 um). The flow check passed 8 checks and left two listed items
open: 2 tracks of overflow at the first global route and placed setup slack
of -0.600 ns (``icache_install_fix_layout.rst``). The model step failed
because the new machine had neither pytest nor Rumur: ``No module named
pytest``. Both were installed (pytest 9.2.0 by pip, Rumur 2025.02.02 by the
package manager) and ``make model`` was run again alone in the same clone
and build, with one thread: the 29 reference model tests passed, the three
protocol models passed, and the expected counterexamples of the planted and
frozen cases were found (9 min 11 s). ``.ci/run`` installs pytest; Rumur is
named among the required tools.

Extra DRC rules
---------------

A drc-only run with the kit's extra rules (``make signoff-drc-extra``,
``-j 6``, run ``drc_extra_37``) read the release layout ``icache_37`` in the
release build, beside the release run. It passed all three items in 89
min (5,339 s)::

  PASS  drc          3 of 3 items passed, 5339 s
          note: density was not checked

The main rules and all parts of the extra rules ended with no marker. The
inside of the three SRAM types was not checked (black boxes), and density
was not checked, as in the release run.

Release 1.0
===========

Release 1.0 is commit 1e7771d. Its sign-off run ``signoff_6`` ended SIGNOFF
FAIL, so the release is not signed off. It goes out from the routed
database of layout ``icache_32``, the best of the project.

Run
---

A clean clone of commit 1e7771d, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record``. The layout, the views and the own checks
were built and run, and the last command stopped at once with::

  signoff run signoff/icache.toml -j 8 --release --record --out build/signoff/icache
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release command without ``--record`` was then run alone in the same
build and clone, as ``signoff_6`` (1 h 33 min on 8 jobs, peak 15.8 GB).
The Makefile has since dropped the flag from the release. The final DEF of
the release build is equal byte for byte to that of ``icache_32`` in the
development build, and so are its synthesized and final netlists.

Verdict
-------

The run's last lines were::

  FAIL  mutants      1 of 2 items passed, 3257 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  FAIL  record       20 of 22 items passed, 0 s
          fail excepted_endpoints: 37946, recorded as 37850 (within 0.02)
          fail wire_length_um: 9.8169e+06, recorded as 9.5504e+06 (within 1.91e+05)
  SIGNOFF FAIL icache (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

At a release nothing may be open, so the listed mutants item fails as
well. Its survivors are those of ``signoff_5`` (mutants 9, 13, 18, 20, 21
and 23), and the upset bench fails with 9, 13, 21 and 23 on this run's
mutant netlist (``icache_upsets.rst``). The record check failed because
``runs/signoff.csv`` still held the figures of ``signoff_5`` on
``icache_27``: the slot order change added 96 excepted endpoints and the
new placement 2.8% of wire. A run of its own on ``icache_32``
(``record_32``, the checks that carry recorded figures, with ``--record``)
then renewed the record: its 20 figures equal those of ``signoff_6``.

Figures
-------

The following table gives the main figures of ``signoff_6`` beside those of
``signoff_5`` on ``icache_27``.

==============================  ==============  ==============
Figure                          signoff_5       signoff_6
==============================  ==============  ==============
Layout                          icache_27       icache_32
Checks passed                   28              28
Synthesized cells               99,675          100,307
Setup slack (ns)                0.122           0.125
Hold slack (ns)                 0.113           0.137
Port-register skew, slow (ns)   0.184           0.265
IR drop, VDD and VSS            1.37%, 1.40%    1.40%, 1.41%
Line coverage                   98.8%           98.8%
Branch coverage                 96.1%           96.1%
Mutants caught, all             24 of 30        24 of 30
Mutants caught, control         17 of 20        17 of 20
Power, workload at typical      173.0 mW        173.7 mW
Wire length (m)                 9.55            9.82
DRC markers                     0               0
==============================  ==============  ==============

The worst setup path runs from tag pipe 0's stage 2 to the valid array
(0.125 ns at the slow corner), and the worst hold end is a scan input of a
refill slot register at the fast corner (0.137 ns). DRC ran the kit's 590 main rules without the
extra rules, and LVS passed every macro edge and the whole layout.

Own checks
----------

``make signoff`` listed its own checks as follows::

  FAIL checks (log build/signoff/own/checks.log)
  PASS clock-report
  FAIL check-floorplan (log build/signoff/own/check-floorplan.log)
  PASS xprop-rtl
  PASS xprop-netlist
  PASS model

Within ``checks`` every planted case was caught, the final netlist
(133,522 instances) and DEF (288,768) hold none of the 23 removed cells,
4,762 of 4,762 copied bits have three distinct flops and 4,846 of 4,846
voted bits their voter, the scan shift passed through all 16 chains, and
the routed netlist was proved equal to the RTL. The views check then
failed one of 62 items, the early ``snoop_ready`` arc of the slow model
(4.621 ns against 5.022 ns of flat timing, 0.402 ns pessimistic against
the bound of 0.250 ns), so ``make`` left out the views check's planted
cases. The cause was the layout tool's timer, which took the inputs of a
voter's output gate as switching together (``icache_views.rst``). Views
rebuilt from the release database with the corrected scripts (run
``views_5``, at the commit that holds this record) passed all 62 items.
The floorplan check failed only its slice item, which is listed. The flow
check was not in the release's ``make signoff``; run afterwards on the
release build with the present script, it passed 8 checks and left the
overflow (1 track) and placed timing (-1.357 ns) open, both listed. The
protocol models run by the release were the message and pipeline models;
the refill model was added later. The upset bench passed on the release
netlist at seeds 1 and 2.

Extra DRC rules
---------------

The release run, like every whole run over 10,000 cells, left out the
kit's extra DRC rules. A drc-only run with them (the configuration of
``make signoff-drc-extra``, on 4 jobs) read ``icache_32``. Its main rules (front end, back end, wells) and five of
the six parts of the extra rules ended with no marker. The sixth part,
``extra0``, had run for over two hours on one core when the session had to
end, and was stopped, so the extra rules are not judged and the run has no
verdict.
