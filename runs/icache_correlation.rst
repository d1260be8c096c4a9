Timing correlation of the flow and sign-off
===========================================

This record compares the flow's own final timing of layout ``icache_27``
with the whole sign-off run ``signoff_5`` on the same layout, names the
cause of each difference, and gives the change to the flow scripts that
makes the flow's final report and ECO rounds read no better than sign-off.
All re-timing runs (``correlate_1`` to ``correlate_18``) read the layout,
its parasitics and constraints and wrote only to a build folder of their
own, with one or two threads. No new layout, ECO round or sign-off check
was run for this record.

1 What was compared
-------------------

The flow's view is ``flow/final_corners.tcl`` as the final report runs it:
the layout tool times ``6_final.odb`` with ``6_final.sdc`` (functional mode
only), the slow and fast libraries of ``flow/config.mk`` in one session,
and a copy of its own extraction ``6_final.spef`` per corner, scaled by
``flow/corner_spef.tcl``. The ECO session (``flow/eco.tcl``) reads the same
copies of ``flow/eco_extract.tcl``'s extraction. Sign-off times each mode
and corner in an OpenROAD session of its own, on the layout read again from
``6_final.def``, with OpenRCX parasitics and the constraint files
themselves.

Run ``correlate_1`` re-ran the flow's report read-only and gave the figures
of the flow (slow setup -0.002 ns, hold 0.277 ns; fast setup 0.795 ns, hold
0.084 ns). Runs ``correlate_3`` (functional) and ``correlate_4`` (shift)
timed the same paths with OpenROAD on sign-off's own parasitics, libraries
and constraints, and gave back the figures of ``signoff_5`` to 0.1 ps
(slow setup 0.1219 ns, fast hold 0.1130 ns, shift slow setup 1.7511 ns).
Run ``correlate_2``, the first such try, left the port references of the
constraints at the plain clock edge (the flag that tells sign-off's SDC
procedures that the tree is built was not set) and read -2.598 ns on port
paths; its register paths agree with ``correlate_3`` and it is not used
below.

2 Differences
-------------

==========================  =================================  ==================================
Item                        Sign-off (``signoff_5``)           Flow, final report and ECO
==========================  =================================  ==================================
Extractor                   OpenRCX, platform rules, model 0   the layout tool's, same rules
Via resistance              LEF: Via1-4 20, TopVia1 4,         database: Via1-4 2, TopVia1 0.4,
                            TopVia2 2.2, Cont 22 ohm           TopVia2 0.22, Cont 22 ohm
Wire resistance (sum)       24.20 Mohm                         6.16 Mohm (3.9 times less)
Nominal wire capacitance    1590.8 pF                          1644.8 pF (+3.4 %; +1.4 % without
                                                               metal fill; to +23 % on long nets)
Capacitance per corner      C_UNIT x1.12 slow, x0.88 fast      the same; R unchanged in both
Derates                     0.95 early, 1.05 late, OCV         the same (constraints)
Uncertainty                 0.25 setup, 0.05 hold              the same
Clocks                      propagated                         propagated
CRPR                        on; reference-pin latency of port  on; port reference read late at
                            delays the same on both sides      inputs, early at outputs, no credit
Port reference registers    chosen on the final layout,        frozen in 6_final.sdc from an
                            per corner                         earlier stage
Libraries, SRAM views       build/lib cells; kit SRAM views    the same files (equal checksums)
                            slow 125 C, fast -55 C
Modes                       func and shift                     func only
==========================  =================================  ==================================

The flow's database keeps the via resistance of the platform's estimate
script (``set_layer_rc -via ... 2.0E-3``, a tenth of the technology LEF's
20 ohms), and its extraction takes it from there. Sign-off reads the LEF
again and extracts with the LEF's values. Extraction trials on the final
layout (``extract_plain``, ``extract_cuts``, ``extract_cuts_nofill``) gave
the flow 6.16 Mohm of resistance in all with the database values and
24.09 Mohm with the LEF's (sign-off 24.20 Mohm), so the whole resistance
gap is the vias.

3 Paths
-------

Slack in ns. "Before" is the flow as on ``icache_27`` (``correlate_1``,
shift ``correlate_12``), "after" the committed scripts (``correlate_11``,
shift ``correlate_13``), sign-off ``signoff_5`` as re-timed in
``correlate_3`` and ``correlate_4``.

==  ================================================  ======  =======  =======  ======
#   Path (mode, corner, check)                        Sign-   Flow     Flow     After
                                                      off     before   after    -SO
==  ================================================  ======  =======  =======  ======
1   func slow setup, worst of sign-off:               0.1219  0.1123   0.0038   -0.118
    ``g_pipe[0].u_tag_sequencer.u_state`` to
    ``u_valid_array.u_valid.copy0_q[840]``
2   func fast hold, worst of sign-off, SRAM input:    0.1130  0.1769   0.1045   -0.009
    ``u_refill.g_buffer[3]...predecode_q[3]`` to
    ``g_pipe[1]...u_companion.u_macro/A_DIN[11]``
3   func slow setup, port to port:                    0.3785  -0.0022  -0.0517  -0.430
    ``fetch2_rsp_ready`` to ``fetch2_req_ready``
4   func slow setup, SRAM output:                     0.3841  0.4137   0.3704   -0.014
    ``g_pipe[0]...u_data.u_macro/A_DOUT[6]`` to
    ``g_pipe[0].u_data_bank.data_q[6]``
5   shift slow setup, worst of sign-off (max delay    1.7511  1.6563   1.6070   -0.144
    across clocks): ``u_csr.u_bridge.u_address`` to
    ``u_csr.u_log_entry.copy0_q[9]``
6   func slow hold, input port:                       0.3787  0.3853   0.3785   -0.000
    ``apb_paddr[0]`` to
    ``u_csr.u_bridge.u_address.copy1_q[0]``
7   shift fast hold, path 2 in shift mode             0.1130  0.1769   0.1045   -0.009
==  ================================================  ======  =======  =======  ======

Split of the difference, flow minus sign-off, as its share of slack in ns
(negative: the flow reads worse). Derates and uncertainty are equal in both
and are held within the delays, so they add nothing of their own.

==  ======  ======  =======  =======  ======  ======  ==================
#   Run     Launch  Data     Capture  CRPR    Check   Total
                    path     clock
==  ======  ======  =======  =======  ======  ======  ==================
1   before  -0.059  -0.035   +0.079   +0.005  -0.000  -0.010
1   after   -0.162  -0.097   +0.111   +0.030  -0.001  -0.118
2   before  -0.042  +0.003   +0.104   -0.002  +0.001  +0.064 (optimistic)
2   after   -0.017  -0.002   -0.005   +0.015  +0.000  -0.009
3   before  -0.058  -0.006   -0.317   0       0       -0.381
3   after   -0.135  -0.009   -0.286   0       0       -0.430
4   before  -0.030  -0.023   +0.083   +0.003  -0.004  +0.030 (optimistic)
4   after   -0.118  -0.028   +0.117   +0.020  -0.005  -0.014
5   before  0       -0.095   0        0       -0.000  -0.095
5   after   0       -0.142   0        0       -0.002  -0.144
6   before  +0.015  +0.005   -0.014   0       +0.001  +0.007 (optimistic)
6   after   +0.021  +0.004   -0.026   0       +0.000  -0.000
==  ======  ======  =======  =======  ======  ======  ==================

Wire delay is not shown apart: the layout tool's report gives each stage's
cell and wire delay as one figure. It is held in the launch, data and
capture columns.

Over all ends that read under 0.5 ns in either view (functional mode), the
count of ends at which the flow read better than sign-off by more than
0.5 ps, and by how much at most:

==========  ==========================  ==========================
Check       Before (``correlate_1``)    After (``correlate_11``)
==========  ==========================  ==========================
slow setup  712 of 785, 0.072 ns        0 of 1514
slow hold   5072 of 5786, 0.046 ns      1464 of 6087, 0.012 ns
fast setup  no ends under 0.5 ns        no ends under 0.5 ns
fast hold   19671 of 34565, 0.085 ns    281 of 35099, 0.003 ns
==========  ==========================  ==========================

In shift mode, timed by the flow's report on ``constraints/icache_shift.sdc``,
fast hold read better than sign-off at 28999 ends by up to 0.121 ns before
the change (``correlate_12``) and at 612 ends by up to 0.018 ns after it
(``correlate_13``, SRAM address inputs at about 0.20 ns of slack); slow
hold at 5070 ends by up to 0.046 ns before and 1478 by up to 0.012 ns after.
No setup end of that mode is under 0.5 ns. After the change the median end
reads 0.065 ns worse than sign-off at slow setup and 0.006 ns worse at fast
hold (functional mode).

4 Causes
--------

- Via resistance (paths 1, 2, 4): the flow extracted each via with a tenth
  of sign-off's resistance, so long nets were too fast in the flow. On the
  SRAM clock branch (``clk_macro_net``: 1794 ohm in all at sign-off, 712 in
  the flow) the SRAM clock reached its pins 0.104 ns early at the fast
  corner (path 2). With the LEF's via values alone (``correlate_5``) slow
  setup read better than sign-off at 5 ends by up to 0.026 ns (SRAM
  outputs), against 712 ends by up to 0.072 ns before.
- Capacitance (paths 2, 4, 6): the flow's extraction reads 3.4 % more
  capacitance than sign-off's (more than half of it from metal fill, which
  sign-off's extraction leaves out). That is on the safe side for late
  arrivals but makes early clock and data arrive late: with the via values
  alone, hold still read better than sign-off at 17164 fast-corner ends by
  up to 0.083 ns (SRAM data inputs), and at 4405 slow-corner ends by up to
  0.028 ns. The record "Closure against the sign-off corners" took the
  extra capacitance to be on the safe side throughout; for hold it is not.
- Port references (paths 3, 6): the flow reads the reference register's
  clock late for input delays and early for output delays, with no
  reconvergence credit, which costs port-to-port paths 0.375 ns at the slow
  corner; its reference registers were chosen at an earlier stage. This is
  on the safe side for setup and made the flow's worst slack (a
  port-to-port path) look worse than sign-off's, hiding that its register
  paths read better. The small optimism of path 6 came from the frozen
  reference register of pclk.
- Libraries, derates, uncertainty and clock propagation are the same in
  both. The flow times functional mode only; shift mode was timed here by
  the flow's report on ``constraints/icache_shift.sdc``.

5 Change
--------

- ``flow/cut_resistance.tcl`` sets every cut layer's resistance to the
  technology LEF's before an extraction (the final report through
  PRE_FINAL_REPORT_TCL, ``flow/eco_extract.tcl``, ``flow/views.tcl``). It
  stops with an error when the LEF gives no cut resistance; a LEF of cells
  only was tried and it stopped so.
- ``flow/corner_spef.tcl`` reads a second copy of each corner's SPEF for the
  early side, with the capacitance scaled again by EARLY_CAPACITANCE_SCALE
  (``flow/route.mk``: slow 0.97, fast 0.90). Tried were 1 at both corners
  (``correlate_5``), 0.95 (``correlate_7``), 0.90 (``correlate_8``), slow
  0.95 with fast 0.90 (``correlate_9``) and slow 0.97 with fast 0.90
  (``correlate_11``); these are the largest under which no slow setup end
  and no fast hold end reads more than 3 ps better than sign-off. At 0.90
  on both, slow setup read 0.148 ns worse than sign-off at the median end.
  The ECO rounds read the same copies.
- ``flow/final_corners.tcl`` writes the final report's setup and hold
  metrics again once the corner copies are read. The flow check judges
  those metrics, which the final report had taken from the nominal
  extraction alone (``icache_27``: +0.028 ns, against -0.002 ns of the
  corner report).

With the three changes, the flow's report of ``icache_27`` reads slow setup -0.052 ns
(TNS -0.14 ns, port-to-port paths ``fetch*_req_ready``), slow hold
0.231 ns, fast setup 0.740 ns and fast hold 0.035 ns, against sign-off's
+0.122, 0.379, 0.946 and 0.113 ns. The worst register end reads 0.004 ns
at slow setup and 0.090 ns at fast hold. The flow's final report step
itself, run with the committed scripts on the filled layout of the last ECO
round (``correlate_17``, ``correlate_18``, in the build folder of this
work), gave the same four figures, and with the metrics change its metrics
read setup -0.052 ns (TNS -0.14 ns) and hold 0.035 ns, where they read
+0.013 and 0.075 ns on the nominal extraction.

The ECO session of the last round (``flow/eco.tcl`` up to its edits, on
the layout that round started from) read the same figures as the final
report, before the change (``correlate_14``: -0.002, 0.277, 0.795 and
0.084 ns, as in the round's own log) and after it (``correlate_16``, on the
new extraction ``correlate_15``: -0.052, 0.231, 0.740 and 0.035 ns).

6 Port references and the ECO rounds
------------------------------------

The layout tool applies the clock derates to the reference register's
latency on which the port delays stand, late at inputs and early at
outputs, where sign-off takes that latency once for both sides. On the
clock tree's 3.75 ns of latency at the slow corner that is 2 x 5 % x
3.75 = 0.375 ns on every port-to-port path. The tool's setting that leaves
the derates off port clock paths is now set with the layout tool's other
settings, so that the flow reads these paths as sign-off does.

Run ``icache_31`` took the routed layout of ``icache_27`` (``5_route.odb``,
copied to a variant of its own) through the finish stage, the two ECO
rounds and the final stage with all these changes. The following table
gives the flow's own final report after each round.

==============================  ==========  ==========  ==========
Figure (ns)                     Round 1     Round 2     Final
==============================  ==========  ==========  ==========
Slow setup                      -0.098      +0.006      +0.023
Slow setup TNS                  -0.55       0.00        0.00
Slow hold                       +0.045      +0.164      +0.164
Fast setup                      +0.822      +0.771      +0.778
Fast hold                       -0.060      +0.013      +0.012
==============================  ==========  ==========  ==========

The first round found the misses that the optimistic extraction had hidden
(fast hold -0.060 ns into the SRAMs, slow setup -0.098 ns), and the second
repaired them by its own report. The flow check passed on ``icache_31``
(setup 0.023 ns, hold 0.012 ns, with the overflow item of ``icache_27``
listed). No sign-off check was run on ``icache_31``.

7 Open points
-------------

- Estimates before routing (``flow/corner_rc.tcl``) still give vias the
  platform's 2 ohms.
- Shift mode is not timed by the flow, and its SRAM address inputs read up
  to 0.018 ns better than sign-off at the fast corner.
- The typical corner was not compared.
