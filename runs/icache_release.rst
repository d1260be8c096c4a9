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
