SRAM scan hold ECO (icache_eco)
===============================

Release 1.1 let each SRAM macro's enable follow the flops behind it during
scan shift, so every macro read or wrote at random at each shift edge. The
change holds every macro's ``A_MEN`` low while ``scan_en`` is 1
(Instruction cache specification, section 3.3). It was made as a functional
ECO on the routed database of ``icache_37``, the layout of release 1.1, and
gives layout ``icache_eco`` (flow variant ``eco``).

Patch
-----

The frozen RTL, benches and constraints are unchanged, so ``make layout``
still rebuilds ``icache_37`` (final DEF MD5
``92070cc9188b543929d1ecd80e53fbf7`` again in this build). ``make
eco-sources`` applies the patches of ``eco/`` to a copy of them.

===============================  ============================================
Patch                            Change
===============================  ============================================
``sram_scan_hold.patch``         Each SRAM wrapper takes ``scan_en`` and
                                 drives ``A_MEN`` with ``enable && !scan_en``
``shift_scan_enable.patch``      Shift mode: ``scan_en`` timed as a pin that
                                 the tester drives 20 ns after the ``clk``
                                 edge, in place of the case analysis
``scan_shift.patch``             Scan shift bench: every macro's ``A_MEN``
                                 checked at each shift edge and on each rise
===============================  ============================================

The patched RTL synthesizes to 100,663 cells (``make eco-synth``), which is
``files.synth`` of the ECO's sign-off configuration.

ECO stage
---------

``make eco`` runs ``eco/sram_scan_hold.tcl`` on ``5_route.odb`` of the last
timing round of ``icache_37`` (the routed database before metal fill), then
the flow's final report and GDS steps (1 min 17 s on 8 threads). The script
takes these steps in order.

* It removes the four clock tree buffers whose outputs reached no pin
  (``clk_tree_4_5``, ``4_9``, ``4_21``, ``4_25``) and routes their feeding
  nets again.
* It adds one ``sg13g2_nor2b_1`` for each macro, ``!(scan_en | !enable)``,
  named after the wrapper (``...u_data.scan_hold``). Its ``scan_en`` input
  comes from the net of the ``scan_en`` buffer tree that has a cell nearest
  to the enable pin and fewer than 8 loads. The walk goes through the tree's
  buffers and inverter pairs and keeps only nets of the true polarity. The
  chosen nets lie 22 to 49 um from the pins.
* It locks every other cell and legalizes, so that only the new gates
  move. Their origins lie 13 to 35 um from their pins (Manhattan distance).
* It removes the wires of the 34 changed nets and routes them again
  (incremental global route, detailed route, antenna check), and then
  places the filler cells and the metal fill again.

The layout needed no spare cells, so this is an all-layer ECO. The
detailed route ended with no violation and the antenna check found none.

================================  ==========  ============
Figure                            icache_37   icache_eco
================================  ==========  ============
Cells added / removed             \-          11 / 4
Start cells moved or resized      \-          0 / 0
Nets rerouted (frozen check)      \-          37
Flow's final setup, slow (ns)     +0.052      +0.052
Flow's final hold, fast (ns)      +0.012      +0.012
Sign-off setup slack (ns)         +0.141      +0.123
Sign-off hold slack (ns)          +0.131      +0.131
Wire length (m)                   9.80        9.80
Power, workload at typical (mW)   173.2       173.1
================================  ==========  ============

The ``icache_37`` column is from ``signoff_7``, the ``icache_eco`` column
from sign-off run ``icache_eco`` (``make signoff-eco-full
SIGNOFF_FLAGS=--record``) and the flow's final reports. The script routed
34 nets again; the frozen check counts 37 nets whose wires differ, and the
other three were not identified.

Timing at the SRAM enables
--------------------------

``make eco-enable-timing`` reports the slack at each macro's ``A_MEN`` on
the final extraction, by corner, with the ECO's functional and shift
constraints. The table gives the worst of the eleven pins.

==========================  ==========  ==========
Slack at ``A_MEN`` (ns)     icache_37   icache_eco
==========================  ==========  ==========
func, setup, slow           1.736       1.602
func, setup, fast           5.301       5.243
func, hold, slow            1.318       1.374
func, hold, fast            0.397       0.434
shift, setup, slow          43.777      19.736
shift, setup, fast          47.322      25.704
shift, hold, slow           1.449       1.504
shift, hold, fast           0.463       0.488
==========================  ==========  ==========

In the functional mode ``scan_en`` is held at 0 and each gate adds its
delay to the enable path; the worst slack fell by 0.134 ns at the slow
corner. In shift the worst
path to every pin of ``icache_eco`` starts at ``scan_en``, which the tester
drives 20 ns after the edge; the release has no such path.

Checks
------

=============================================  ======================================
Check                                          Result
=============================================  ======================================
Sign-off frozen, equiv, rtl (``icache_eco``)   pass, 7, 6 and 6 items
Equivalence with the patched RTL               equivalent, exit 0
(``make eco-equivalence``)
Scan shift with the enable check,              pass, 11 enables low at all 6,372
ECO netlist (``make eco-scan-shift``)          shift edges
Same check on the release netlist              fails as it must: 11 enable faults,
(``make eco-scan-shift-release``)              no chain mismatch
Removed cells, triplication (ECO netlist)      pass: no removed cell, 4,762 register
                                               and 4,846 voter bits present
Upset bench, ECO netlist, seeds 1 and 2        pass, 7,488 flips each
Views check (``FLOW_VARIANT=eco``)             62 of 62 items, planted cases caught
=============================================  ======================================

On the release netlist the enables were 1 or unknown at up to 5,572 of the
6,372 shift edges of a macro. A copy of the bench that binds the check into
two of the three macro types only fails with "8 SRAM macros found, 11
expected".

The frozen check lists the four removed buffers under ``except``. The
eleven added gates change none of the kept items (ports, pins, pin order,
outline, clock tree, placement), so the command refuses them there: an
``except`` name that matches no change fails the check.

Sign-off run icache_eco
-----------------------

The whole run of the ECO's configuration with ``--record`` took 1 h 43 min
on 8 jobs and ended::

  FAIL  mutants      1 of 2 items passed, 3966 s
  FAIL  exceptions   2 of 3 items passed, 5003 s
  FAIL  constrained  18 of 19 items passed, 5005 s
  SIGNOFF FAIL icache_eco (not signed off): 27 passed; failed: mutants, constrained, exceptions

The first shift constraints gave ``scan_en`` an input delay on both clocks
and cut the paths from each clock to the other through the port with two
false paths. The command found that they match no path, and that they left
the crossings from ``scan_en`` to the scan enables of the other clock
without a bound. The patch now times ``scan_en`` against ``clk`` only. A
first bound of 28 ns on its paths to the ``pclk`` registers of chain 15
(the 8 ns of the other crossings, counted from the time the tester drives
it) was missed by 3.73 ns on 187 endpoints, since the ``scan_en`` tree is
deep. The tester runs both shift clocks from one period, so the bound is
now one shift period (50 ns) from the ``clk`` edge, as for the ``clk``
registers. Run ``eco_shift_fix`` (``--only
exceptions,constrained,sdc,slack,clocks --record``, 59 min) passed all five
checks with it: 16 exceptions on 38,729 endpoints (17 on 78,536 before),
setup 0.123 ns and hold 0.131 ns, and renewed those figures in
``runs/signoff.csv``.

Mutants: 23 of 30 caught against the bar of 26, listed in ``signoff/pending``.
The survivors are 9, 13, 16, 20, 22, 24 and 31; the control draw caught 17 of
20 (survivors 90, 98 and 108, as in release 1.1). Mutant 21 of the draw,
which removes the hold from one data macro, was set aside by the command's
rule for scan-mode changes; the scan shift check above is what catches such
a change. The upset bench on this run's mutant netlist (``mutated.v``
SHA-256 ``2b1b77f7...``) fails with 9, 13, 22 and 24 and passes with no
mutant (150) and with 108, at seed 1 (``icache_upsets.rst``).

Directed case for mutant 31
---------------------------

Mutant 31 of the draw is new: it drops, for pipe 0 and miss slot 7 only,
the refill engine's check that an install into the set and way of a
waiting refetch or walker fill cancels that fill's install (Instruction
cache specification, sections 7.2 and 7.4). The ``preload`` run's hand-off
cases never put the refetch in slot 7, and their earliest request came one
edge after the walker's read was released. ``eco/bench_install_race.patch``
adds a case to the ``preload`` run. Line O lies in locked way 3 with a data
parity error, and a walk of line N into way 3 has its read held. Six misses
of other sets are held, so that O's refetch takes the last free miss slot
and waits for a fill buffer. O is then requested at each edge from 4 before
to 6 after N's release, in a set of each pipe (22 trials). After the reads
drain, N and O are looked up, and each must hit or miss as the
specification gives for that edge; both outcomes are allowed only at the
tag write and commit edges themselves.

The case passed on the patched RTL and failed with the mutation applied by
hand to either pipe's slot 7, and with sign-off's mutant netlist at mutant
31 ("walked line missed, refetched line hit" at offset -1); with no mutant
it passed. Run ``eco_bench31`` (``--only lock,design,bench``) passed all 16
items with the same bench figures, and run ``eco_mutants31`` (``--only
mutants``) caught 24 of 30, with 31 no longer among the survivors. The
release run ``signoff_8`` was started before this case existed and ran
without it.
