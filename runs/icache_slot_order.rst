Slot order one edge after the allocation
========================================

The placement of ``icache_27`` read -1.34 ns of setup at the slow corner
against the bar of -0.40 ns, on a path of 34 logic levels from a refill
slot register through the same-line compare, the free slot choice and the
allocation to the slot order register. The slot order register was loaded
from the whole allocation decision of both pipes in one cycle.

Change
------

Commit 49452d4 stores each pipe's one-hot allocation in a new triplicated
register (``u_allocated``, 16 bits, 48 flip-flops) and loads the slot order
from it one edge later, with one-hot terms in place of index compares and
pipe 1's allocation applied last. The choice of the oldest queued slot reads
the order with the registered allocations applied, which is the order that
the old register held, so the ports see no change.

Checks
------

- Sign-off's bench check (``--only lock,design,bench``) passed all twelve
  runs on the new RTL, and the depth 3 and generation-check benches passed
  all twelve runs each in the four-state simulator.
- Old and new refill engine were proved sequentially equivalent at the
  module's ports for every depth (Yosys miter, ABC ``dprove``: "Networks
  are equivalent", 21 s). The proof took the voters as behavioural majority
  functions, the fill buffers' clock gates as clock enables, the
  asynchronous reset as synchronous and every flop starting at zero, for
  both copies alike, so it says nothing about upsets. A planted swap of the
  pipe priority in the pair update was found not equivalent in frame 3. The
  scripts of that first run were not kept; the proof was written again and
  run from the checkout for release 1.2 (below).
- Synthesis: 100,318 cells (96,758 logic cells, 20,234 flip-flops), against
  99,686 (96,253, 20,186).

Layout
------

Run ``icache_32`` is ``make layout`` of commit 1e7771d on 8 threads, with
the corrected extraction of ``icache_correlation.rst``. The following table
gives the flow's figures at the slow corner, with the tree's figure after
its repair and the final figures from the flow's own report after the two
ECO rounds.

==============================  ==========  ==========
Figure                          icache_27   icache_32
==============================  ==========  ==========
Slot order endpoint, placed     -1.34       +4.51
Setup after placement (ns)      -1.34       -1.36
Setup TNS after placement (ns)  -3,194      -1,040
Setup after the tree (ns)       +0.032      +0.031
Setup at global route (ns)      +0.164      +0.106
Overflow, first global route    1           1
Router DRC violations           0           0
ECO round 1, setup / fast hold  n/a         -0.228 / -0.102
Final setup (ns)                +0.028      +0.004
Final fast hold (ns)            +0.083      +0.003
==============================  ==========  ==========

The figures of ``icache_27`` were read on the old extraction, so its final
rows are not comparable; on the corrected extraction its own routed layout
read +0.023 ns and +0.012 ns after two rounds (``icache_31``).

The pictures ``icache_floorplan.png``, ``icache_placement.png`` and
``icache_layout.png`` show this run after the floorplan, after placement and
after routing.

The worst placed path now runs from tag pipe 1's stage 1 register through
33 repair buffers to one bit of the valid array, which the placer puts in
the north-west beside tag pipe 0, 1.6 mm away; the next valid array end is
at -0.99 ns. The placed bar is therefore still missed, by the placement of
the valid array and not by logic depth.

Overflow
--------

The single track of overflow moved from bank 1's channel to a vertical
edge at the north-east corner of tag copy 2, in a gcell that the macro half
covers (capacity 12, usage 13). Run ``icache_33`` repeated the global route
of ``icache_32`` with 100 rounds of congestion removal in place of 30 and
still ended with 1 track. Run ``icache_34`` placed and routed the netlist
with a Metal2 reserve of 0.25 in place of 0.3, so that gcells beside the
macros keep more vertical tracks, and ended with 5. Neither change was
kept. No sign-off check was run on ``icache_33`` or ``icache_34``.

Proof from the checkout
-----------------------

The proof is run by ``make slot-order-proof``. It takes the refill engine
of commit 49452d4 and of its parent from git, so it needs the history back
to that parent and fails in a shallow clone. Yosys builds a miter of the
two engines at the module's ports, and ABC's ``dprove`` answered "Networks
are equivalent" after 15.2 s (20.2 s in Yosys before it; 2,333 flip-flops
and 50,889 AND nodes, one thread). The engine has no depth parameter, so
the proof holds for every fetch queue depth. The voters are taken as
majority functions and the fill buffers' clock gates as clock enables. The
asynchronous reset is taken as synchronous and every flip-flop starts at
zero, in both engines alike, so the proof says nothing about upsets or
reset timing. ``make slot-order-proof-planted`` swaps the pipe order of the
pair update and passes only when ABC answers "Networks are not equivalent",
which it did with the counterexample in frame 3.

The present engine also holds the install-check fix of commit c72dfbb, so it
differs from the parent of 49452d4 in frame 1, and the proof compares the
two commits of the change itself. With only 49452d4 taken back out of the
present engine, a separate run by hand found it equivalent (20.1 s); that
run is not a make target.
