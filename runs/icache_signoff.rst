Whole sign-off runs
===================

Five whole runs of ``signoff run signoff/icache.toml -j 8 --record`` were
made, four on the netlist of RTL freeze (commit 0d847c7, RTL
``0b4fd9c8dd89``) and the fifth on the netlist of the change after freeze.
Run ``signoff_1`` read layout ``icache_21``, the flow before the capacity
adjustments were lowered. Run ``signoff_2`` read layout ``icache_25``, which
``make layout`` builds from the committed files; it was pointed at an equal
copy in another flow variant with ``-D layout=`` while ``icache_25`` itself
was rebuilt (record Capacity adjustments of the global router). Its figures
are those of ``runs/signoff.csv``. Run ``signoff_3`` repeated ``signoff_2``
on ``icache_25`` with a later bench, as the last section gives.

Both runs fail on the mutants check alone. When they started,
``signoff/pending`` had no row for it; it now lists ``icache:mutants:all``.
Nine mutants of the ``all`` draw survive. Five of them lie where the design
masks a single fault by construction: one copy of a triplicated register
never reset, a synchronizer copy stuck, a reset synchronizer copy inverted,
and the read enable of two SRAM wrappers held high during writes, which
changes only read data that the design does not take after a write (from a
reading of the RTL, not a proof). At most 25 of the 30 can therefore be
caught at the ports (83%, against the bar of 85%). The other four need
directed tests.

Results
-------

The following table gives the main figures of both runs.

==============================  ==============  ==============
Figure                          signoff_1       signoff_2
==============================  ==============  ==============
Verdict                         FAIL            FAIL
Checks passed                   28              28
Checks failed                   mutants         mutants
Setup slack (ns)                0.039           0.086
Hold slack (ns)                 0.111           0.113
Static IR drop, worst rail      1.42%           1.39%
Line coverage                   98.8%           98.8%
Branch coverage                 96.1%           96.1%
Mutants caught, all             21 of 30        21 of 30
Mutants caught, control         17 of 20        17 of 20
Power, workload at typical      173.2 mW        172.7 mW
Wire length (m)                 10.07           9.97
Run time (s)                    5,921           6,254
==============================  ==============  ==============

Excerpts of ``signoff_2``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 8 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 192 s
  PASS  antenna      1 of 1 items passed, 288 s
  PASS  grid         7 of 7 items passed, 299 s
  PASS  placement    3 of 3 items passed, 323 s
  PASS  equiv        6 of 6 items passed, 741 s
  PASS  bench        16 of 16 items passed, 788 s
  PASS  crossings    6 of 6 items passed, 864 s
  PASS  coverage     3 of 3 items passed, 961 s
  PASS  parasitics   3 of 3 items passed, 1278 s
  PASS  electrical   19 of 19 items passed, 1279 s
  PASS  slack        39 of 39 items passed, 1410 s
  PASS  corners      17 of 17 items passed, 1426 s
  PASS  power        4 of 4 items passed, 2767 s
  PASS  lvs          12 of 12 items passed, 3697 s
  PASS  routing      6 of 6 items passed, 4064 s
  PASS  macros       15 of 15 items passed, 4082 s
  PASS  gatesim      24 of 24 items passed, 4116 s
  PASS  drc          3 of 3 items passed, 4123 s
  PASS  ir           2 of 2 items passed, 4217 s
  FAIL  mutants      1 of 2 items passed, 4398 s
  PASS  exceptions   3 of 3 items passed, 5560 s
  PASS  clocks       16 of 16 items passed, 5562 s
  PASS  constrained  19 of 19 items passed, 5562 s
  PASS  sdc          21 of 21 items passed, 5565 s
  PASS  rtl          6 of 6 items passed, 6254 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL icache (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

  slack setup/func/slow_1p08V_125C: 0.086459 ns (at least 0), fetch0_rsp_ready to g_port[0].u_fetch_port.u_out_gate.u_cell/GATE
  slack hold/func/fast_1p32V_m40C: 0.11319 ns (at least 0), u_refill.g_buffer[3].g_half[1].data_q[50]$_DFF_P_/Q to g_pipe[1].u_data_bank.g_half[1].u_data.u_macro/A_DIN[50]
  ir drop/VDD: 1.3683 % (at most 3), 16.4 mV at clk_local_19_2_0 (2001.56, 1176.03)
  ir drop/VSS: 1.393 % (at most 3), 16.7 mV at clk_local_19_0_49 (2116.68, 1247.78)
  clocks port_skew/func/slow_1p08V_125C/clk: 0.18312 ns (at most 0.5), u_valid_array.u_valid.copy1_q[166]$_DFF_PP0_/CLK at 3.065, mean 3.248; 0 of 7670 port registers over
  mutants all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
  mutants control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  coverage lines: 98.816 % (at least 90), 1085 of 1098 covered; not rtl/csr.sv:517, rtl/csr.sv:518, rtl/csr.sv:574, rtl/csr.sv:575 and 9 more
  coverage branches: 96.126 % (at least 90), 397 of 413 covered; not rtl/csr.sv:517 (case), rtl/csr.sv:539 (cond_then), rtl/csr.sv:574 (if), rtl/error_collect.sv:53 (cond_then) and 12 more
  power total: 172.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

Mutants after the new bench checks
----------------------------------

The bench then gained directed checks for the four survivors that the
ports can see (commit 6e544ac). Run ``mutants_3``, ``signoff run
signoff/icache.toml --only mutants -j 4`` on that bench, gave::

  all 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

A third whole run, ``signoff_3``, on layout ``icache_25`` and the bench of
6e544ac, with the mutants row in ``signoff/pending``, gave::

  OPEN  mutants      1 of 2 items passed, 4186 s
  SIGNOFF OPEN icache (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its mutants figures equal those of ``mutants_3``, and every other figure
equals that of ``signoff_2`` (setup 0.086 ns, hold 0.113 ns, IR drop
1.39%), so ``runs/signoff.csv`` did not change.

The valid array's install mask, pipe 1's ``clear_all`` and the refill's
second free slot are now caught. ``error_collect``'s ``'!found'`` stuck at 0
survives. From a reading of the RTL it changes only which of two errors of
one edge is logged when one of them is a fetch queue's parity error, an
order that the interface leaves free, and it needs an upset of a queue flop,
which only the upset bench outside sign-off can make. At most 24 of the 30
can therefore be caught at the ports with this draw. In the control draw,
port 2's ``requeue`` stuck at 0 also lies on the queue parity path. Pipe
1's ``twin_ok`` stuck at 1 only writes copy 2's bad word into a lane of a
way that has just been invalidated, and an install rewrites that lane before
the way is valid again. A register copy never reset is masked by its voter.

Runs on icache_26 and icache_27
-------------------------------

Run ``signoff_4`` read layout ``icache_26`` (the netlist of RTL freeze,
with the capacity adjustments of Metal3 to Metal5 lowered to 0.05), through
``-D layout=`` on that run's flow variant. Run ``signoff_5`` is ``make
signoff-full SIGNOFF_FLAGS=--record`` on layout ``icache_27``, the netlist
of the change after freeze (commit d296a09), and its figures are those of
``runs/signoff.csv``. Both ran on 8 cores, ``signoff_5`` beside a CI run in
its last half hour.

==============================  ================  ================
Figure                          signoff_4         signoff_5
==============================  ================  ================
Verdict                         OPEN              OPEN
Checks passed                   28                28
Checks open                     mutants           mutants
Checks failed                   none              none
Synthesized cells               98,378            99,675
Setup slack (ns)                0.079             0.122
Hold slack (ns)                 0.111             0.113
Port skew, slow (ns)            0.187             0.184
IR drop, VDD and VSS            1.37%, 1.39%      1.37%, 1.40%
Line coverage                   98.8%             98.8%
Branch coverage                 96.1%             96.1%
Mutants caught, all             24 of 30          24 of 30
Mutants caught, control         17 of 20          17 of 20
Power, workload at typical      172.8 mW          173.0 mW
Wire length (m)                 9.95              9.55
DRC markers                     0                 0
==============================  ================  ================

Excerpts of ``signoff_5``::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 6 s
  PASS  size         2 of 2 items passed, 31 s
  PASS  placement    3 of 3 items passed, 84 s
  PASS  structure    7 of 7 items passed, 139 s
  PASS  antenna      1 of 1 items passed, 228 s
  PASS  equiv        6 of 6 items passed, 519 s
  PASS  grid         7 of 7 items passed, 608 s
  PASS  crossings    6 of 6 items passed, 1092 s
  PASS  bench        16 of 16 items passed, 1566 s
  PASS  coverage     3 of 3 items passed, 1752 s
  PASS  parasitics   3 of 3 items passed, 2148 s
  PASS  electrical   19 of 19 items passed, 2148 s
  PASS  slack        39 of 39 items passed, 2155 s
  PASS  corners      17 of 17 items passed, 2158 s
  PASS  routing      6 of 6 items passed, 2614 s
  PASS  macros       15 of 15 items passed, 2976 s
  PASS  gatesim      24 of 24 items passed, 2983 s
  PASS  lvs          12 of 12 items passed, 2991 s
  PASS  power        4 of 4 items passed, 3053 s
  PASS  drc          3 of 3 items passed, 3335 s
  PASS  ir           2 of 2 items passed, 3472 s
  OPEN  mutants      1 of 2 items passed, 3532 s
  PASS  rtl          6 of 6 items passed, 4757 s
  PASS  exceptions   3 of 3 items passed, 7767 s
  PASS  clocks       16 of 16 items passed, 7768 s
  PASS  constrained  19 of 19 items passed, 7768 s
  PASS  sdc          21 of 21 items passed, 7770 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN icache (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

  slack setup/func/slow_1p08V_125C: 0.12186 ns (at least 0), g_pipe[0].u_tag_sequencer.u_state.copy0_q[23]$_DFF_PP0_/Q to u_valid_array.u_valid.copy0_q[840]$_DFF_PP0_/D
  slack hold/func/fast_1p32V_m40C: 0.11296 ns (at least 0), u_refill.g_buffer[3].g_half[1].predecode_q[3]$_DFF_P_/Q to g_pipe[1].u_data_bank.g_half[1].u_companion.u_macro/A_DIN[11]
  ir drop/VDD: 1.3692 % (at most 3), 16.4 mV at clk_local_19_0_14 (2003.98, 1152.41)
  ir drop/VSS: 1.3971 % (at most 3), 16.8 mV at clk_local_18_0_58 (2008.2, 1073.9)
  clocks port_skew/func/slow_1p08V_125C/clk: 0.18355 ns (at most 0.5), u_valid_array.u_valid.copy2_q[665]$_DFF_PP0_/CLK at 3.041, mean 3.224; 0 of 7694 port registers over
  clocks port_skew/func/typ_1p20V_25C/clk: 0.11432 ns (at most 0.5), u_valid_array.u_valid.copy2_q[665]$_DFF_PP0_/CLK at 1.883, mean 1.997; 0 of 7694 port registers over
  clocks port_skew/func/fast_1p32V_m40C/clk: 0.07393 ns (at most 0.5), g_port[2].u_fetch_port.out_group[101]$_DFF_P_/CLK at 1.238, mean 1.312; 0 of 7694 port registers over
  mutants all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  mutants control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  coverage lines: 98.821 % (at least 90), 1090 of 1103 covered; not rtl/csr.sv:517, rtl/csr.sv:518, rtl/csr.sv:574, rtl/csr.sv:575 and 9 more
  coverage branches: 96.145 % (at least 90), 399 of 415 covered; not rtl/csr.sv:517 (case), rtl/csr.sv:539 (cond_then), rtl/csr.sv:574 (if), rtl/error_collect.sv:53 (cond_then) and 12 more

The mutants check leaves the same nine survivors as ``signoff_3`` and
``signoff_4``, so the new directed cases catch none of them.

Not checked
-----------

The checks ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply
to this configuration: it freezes nothing, lists no rebuilt view and no
project fault, and has no hardened block. The DRC ran the kit's main deck
only. The kit's extra rules are switched off in the configuration, since
they would take over an hour on one core at this size. The density rules
were not run: the configuration does not switch them on, since they apply
after metal fill and the block's layout has none. LVS treats the eleven
SRAMs as black boxes. The equivalence checks compare only with ``scan_en`` and
``scan_mode`` at 0 and leave the scan outputs out. The scan shift simulation
of ``make checks`` shifts a pattern through each of the 16 chains of the
final netlist instead.

The sixth whole run, ``signoff_6``, is the release run of commit 1e7771d on
layout ``icache_32``, recorded in ``icache_release.rst``.
