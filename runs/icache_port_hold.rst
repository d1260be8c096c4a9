Port hold ECO
=============

Layout ``icache_41`` (release 2.3) left a fast-corner hold slack of
-0.024 ns in the flow's final report, past the -0.014 ns that the project
had listed for ``icache_38``. Layout ``icache_42`` is ``icache_41`` with two
more ECO rounds on its routed database, which ``make layout`` runs as its
rounds 3 and 4. The RTL, constraints, placement, clock tree and the routing
of all but eight nets are those of ``icache_41``.

Fault
-----

The path runs from the ``fetch1_rsp_ready`` input to the
``fetch1_req_ready`` output, the combinational ready loop that every fetch
port has (Instruction cache specification, section Timing). Both port
delays count from the clock pin of one register near the mean arrival
(``-reference_pin``). The flow's final report derates that pin's clock path
early for the launch and late for the capture and removes no common part of
it, so at the fast corner the capture lies 0.209 ns after the launch
(1.445 ns against 1.237 ns), and with 0.05 ns of hold uncertainty the path
needs 0.259 ns of data delay. At the slow corner its setup slack was
0.120 ns. The figures below are from a session that reads ``icache_41``'s
final database with the corners' extraction as the final report reads it;
the edge is that of ``fetch1_req_ready``.

================================  =========  =========
Port 1 loop on ``icache_41``      Fall       Rise
================================  =========  =========
Hold slack, fast (ns)             -0.0242    +0.0044
Setup slack, slow (ns)            +0.2081    +0.1203
================================  =========  =========

The other ports had +0.0209 (port 0), +0.0187 (port 2) and +0.0337 ns
(port 3) of hold slack at fast. The ECO's hold repair inserts no buffer on
such a path, since a buffer costs about three times as much at the slow
corner as it gains at the fast one, more setup than the path has.

Trials
------

The trials ran in scratch sessions of the layout tool on ``icache_41``'s
final database and extraction; their scripts were not kept.

* Sizes alone: every size set of the five cells of the path
  (``hold61208`` ``sg13g2_buf_1`` to ``_4`` or ``sg13g2_dlygate4sd1_1``,
  ``input8170`` ``sg13g2_buf_2`` to ``_8``, ``_087591_`` ``sg13g2_nand2_1``
  or ``_2``, ``remap59235`` ``sg13g2_a21oi_1`` or ``_2``, ``output8469``
  ``sg13g2_buf_1`` to ``_8``; 192 sets). With the path's setup slack kept
  at 0.05 ns or more, the best hold slack was -0.010 ns; every set with
  hold of 0 or more left 0.016 ns of setup or less and grew the hold
  buffer, which would move it.
* One buffer (``sg13g2_buf_1``, ``_2`` or ``sg13g2_dlygate4sd1_1``) at one
  of six points of the path, with sizes of three cells (304 sets). Without
  wires on the new nets, the best sets gave hold +0.011 ns with setup
  +0.052 ns. Made in an ECO round (a ``sg13g2_buf_2`` before the output
  buffer and the hold buffer grown to ``sg13g2_buf_2``), the final report
  read hold +0.021 ns and setup +0.004 ns on the path: the grown buffer had
  moved 25 um in legalization, and its wires and those of the new nets cost
  0.045 ns of setup.
* Load isolation, buffer and sizes in one round: the final report read
  setup +0.007 ns against +0.064 ns expected, since the sizes were chosen
  on new nets without wires.

ECO stage
---------

``make layout`` runs four ECO rounds (``flow/eco.mk``). Rounds 1 and 2
repair as before. Round 3 sources ``flow/eco_port_hold.tcl`` and round 4
``flow/eco_port_size.tcl`` in place of the repair; each round then routes
the touched nets, places fillers and metal fill and runs the final report,
as every round does. ``make flow-eco ECO_FROM=3`` restarts from round 3.

* Round 3 edits each port whose loop has less than ``PORT_HOLD_MARGIN``
  (0.01 ns) of hold slack at fast. Where a gate of the path drives other
  loads too, and every path through them keeps ``PORT_HOLD_ISOLATE``
  (0.25 ns) of setup slack at slow, a ``sg13g2_buf_1`` next to the gate
  takes them over (load isolation), so the gate's slow edge is faster.
  A ``sg13g2_buf_2`` goes before the port's output buffer.
* Round 4 sizes the cells of each edited path, in path order and never
  up, on the extracted wires of the new nets: each cell takes the size
  that makes the lesser of the path's hold slack at fast and the worst
  setup slack through the cell at slow largest. A path that then misses
  hold or setup stops the round.

On ``icache_41`` only port 1 is edited. Round 3 puts
``port_hold_isolate67700`` between ``_087591_`` and its other three loads
(setup slacks 0.31, 0.85 and 1.23 ns at slow) and ``port_hold_delay67701``
before ``output8469``; round 4 sizes ``remap59235`` from
``sg13g2_a21oi_2`` to ``sg13g2_a21oi_1``. Each round routed four nets
again, and the detailed route ended with no violation.

=====================================  ============  ============  ============
Port 1 loop (ns)                       Round 3 in    Round 4 in    Round 4 out
=====================================  ============  ============  ============
Hold slack, fast, the round's figure   -0.0242       +0.0076       +0.0142
Setup slack, slow, the round's figure  +0.1203       +0.0662       +0.0275
Final report of the round, hold        \-            +0.008        +0.013
Final report of the round, setup       \-            +0.050        +0.034
=====================================  ============  ============  ============

The round's figures lack the wires of the nets it makes; round 4 makes
none, and its figures lie within 7 ps of its final report. The final report
figures are the worst of the layout: at fast the worst hold after round 4
is port 1's falling edge (+0.0133 ns), and at slow the worst setup is port
1's rising edge (+0.0339 ns). The other ports are unchanged (hold +0.0209,
+0.0187 and +0.0337 ns at fast).

Result
------

=====================================  ================  ================
Figure                                 ``icache_41``     ``icache_42``
=====================================  ================  ================
Final report, setup, slow (ns)         +0.050            +0.034
Final report, hold, fast (ns)          -0.024            +0.013
Placed setup, slow (ns)                -0.788            -0.788
First global route overflow (tracks)   0                 0
Standard cell area (um2)               2,347,560         2,347,570
Sign-off setup / hold slack (ns)       0.193 / 0.135     0.193 / 0.135
Final DEF MD5                          ``3162ec5b...``   ``759de3c7...``
=====================================  ================  ================

The sign-off figures are those of runs ``rec6`` and ``rec8``.

The final DEF of ``icache_42`` has MD5
``759de3c716a35522e091bc091c146d4f``, in the development build and in a
clean clone of commit 9c72bb7 (``make layout``, 9 minutes). The flow check's
hold item, with the ``flow:hold`` row removed from ``signoff/pending``,
fails on ``icache_41``'s final report and passes on ``icache_42``'s::

  FAIL hold          worst hold slack -0.024 ns (6_report.json), total -0.0 ns
  PASS hold          worst hold slack 0.013 ns (6_report.json), total 0.0 ns
