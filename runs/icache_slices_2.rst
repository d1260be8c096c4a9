Port slice regions after the fill group register
================================================

These runs placed the first netlist of release 2.0 (RTL of commit 9a2b104,
the fill group register in each data bank; 100,731 cells, 96,793 logic
cells, 20,542 flops) on the release outline, each in a flow variant of its
own on 8 threads, with the region settings of ``flow/regions.tcl`` and
``flow/config.mk`` given in the table. They ask whether the fill group
register, which takes the fill buffers out of every slice's fan-in, lets the
port slices lie over their pins without the losses of the earlier attempts
(record Port slice regions).

Starting utilization
--------------------

The netlist that enters placement (after the scan swap, with the swap's tie
cells) holds 106,708 cells in 2,053,304 um2; with the macros (1,061,188 um2)
it fills 63.6% of the core of 4,896,325 um2. The netlist of release 1.2
gives 63.3% by the same count (106,555 cells, 2,037,497 um2). The plan is
62%.

Without regions
---------------

Run ``r2a`` has no region. The slices still lie in the east quarter (port 0
at x = 3,297 um, ports 1 to 3 at 3,149, 3,087 and 3,311 um) and the tag
pipes below the macro top (y = 571 and 641 um), so the floorplan check's
slice item fails as in release 1.2. The fill buffers are no longer what
binds them. The four slices gather round the lookup arbiter (its pointer
registers at x = 3,020 um), which in one cycle takes the candidates of all
four slices, the operations of both slot sequencers and the preload walker,
and grants to the slices and issues to both tag pipes. Its worst placed
paths are the port paths of slice 1, whose pins are 1.5 mm from its cells
(``fetch1_rsp_ready`` to ``fetch1_req_ready``, -1.34 ns).

With regions
------------

Every region acts as a fence: the placer keeps every other cell out of it.
The settings were chosen from the paths of the run before, as follows.

``r2b``
  Slices with their own logic (6,788 to 6,967 cells each) in strips along
  their quarters of the north edge at a density of 0.65 (y = 1,055 to
  1,300 um); each tag pipe with its slot sequencer (3,513 cells) in a strip
  over its tag copy. Worst placed path: from the preload walker, which the
  registers draw to the west edge (x = 263 um), to tag pipe 1 and the port
  3 entries.
``r2c``
  As ``r2b`` at a density of 0.55.
``r2d``
  As ``r2b`` with the walker and arbiter in a box at the centre of the
  middle band. Worst path: tag pipe 0's cycle 2 read of the valid array,
  which lies in the east.
``r2e``
  As ``r2d`` with the valid array in the middle of the band and the
  walker and arbiter over tag copy 2.
``r2f``
  Each tag pipe in its half of the middle band. The fence then keeps all
  other logic out of the band, below the macro top.
``r2g``
  Slices and the centre box only; the tag pipes fall below the macro top
  and the slice item fails.
``r2h``, ``r2i``
  Tag pipes in boxes beside the centre line, slices with their named cells
  only (``r2h``) or with their logic (``r2i``).
``r2j``, ``r2k``
  As ``r2b`` with tag strips 100 um wider on each side at a density of 0.5,
  with the centre box (``r2j``) and without it (``r2k``).
``r2l``, ``r2m``
  As ``r2b`` and ``r2j`` with the valid array, walker and arbiter in one
  region between the tag pipes, from above tag copy 2 to the slices.
``r2r``, ``r2s``
  Tag strips without the slot sequencers, which then lie by the arbiter,
  without the centre box (``r2r``) and with it (``r2s``).

Results
-------

The table gives the flow's setup slack at the slow corner after detailed
placement and after global routing with its repair, the overflow of the
first global route (tracks, the router's total) and its wire length.
Runs ``r2d`` to ``r2i``, ``r2k``, ``r2l`` and ``r2m`` were judged at
placement and stopped; ``r2l`` and ``r2m`` were killed (signal 9, 18 GB in
use) in the clock tree step while other runs went beside them. Every run with slice regions
passes the floorplan check's slice item but ``r2g``.

======  ==========  ==========  ==========  ===========  =====
Run     Placed, ns  Routed, ns  Overflow    Wire, m      Slice
======  ==========  ==========  ==========  ===========  =====
r2a     -1.34       0.00        2           12.33        fail
r2b     -3.08       -1.77       119         15.31        pass
r2c     -3.93       -2.32       843         17.20        pass
r2d     -3.38                                            pass
r2e     -4.78                                            pass
r2f     -3.04                                            pass
r2g     -5.50                                            fail
r2h     -6.17                                            pass
r2i     -5.62                                            pass
r2j     -3.39       -2.44       248         16.21        pass
r2k     -4.44                                            pass
r2l     -3.90                                            pass
r2m     -4.74                                            pass
r2r     -2.46       -3.22       118         15.56        pass
r2s     -3.20       -2.57       1,026       15.99        pass
======  ==========  ==========  ==========  ===========  =====

At global route the worst paths of ``r2b`` (read with the router's
estimates, without the flow's derates) run from each slot sequencer's
state through the arbiter to the other pipe's first stage, to the port
entries of every slice and to the tag copies' address (-0.99 ns), and from
a port's flush pin to the valid array (-0.96 ns). Each of these paths joins
units that the regions hold more than 2 mm apart. Regions put the slices
over their pins and add 3.0 to 4.9 m of wire; with the tag pipes over their
tag copies, the arbiter's one-cycle cone from both sequencers and all four
slices to both pipes spans the core. No setting brought the first global
route within 1.7 ns of timing or under 118 tracks of overflow.

Outcome
-------

The release flow places without regions (``UNIT_REGIONS`` = 0), as
``r2a``; ``flow/regions.tcl`` stays, and ``UNIT_REGIONS=1`` with the
settings of ``flow/config.mk`` places as ``r2b``. The slice item stays
open in ``signoff/pending``. The fill group register removed the fill
buffers from the slices' fan-in, but the lookup arbiter's one-cycle cone
now binds the slices in the same way. Holding them over their pins would
need that cone cut by a register, with a cycle more of hit latency or a
grant one cycle ahead; that is an RTL change with its own checks, which
this release does not make.

Pictures
--------

``icache_r2b_placement.png`` is the placement of ``r2b`` coloured by unit
(``make unit-picture``): the slices in their strips, the tag pipes over
their tag copies, the valid array in the east half. The release placement
without regions is ``icache_38_placement.png`` (record Release 2.0).
