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
