Layout of the install-check fix (icache_37) and overflow attempt 4
==================================================================

This record gives the layout of the RTL that fixes the install check of
refetches and walker fills (``icache_model_cases.rst``), and one more
attempt on the global route overflow, which was not adopted.

Layout ``icache_37``
--------------------

``make layout`` at commit c72dfbb, the RTL change, with 8 threads in the
development build (14 min 53 s). Commit 1dfc4f8 holds the same RTL and
scripts; its release run (``icache_release.rst``) built the same layout
again from an empty build folder and gave a final DEF equal byte for byte
(MD5 ``92070cc9188b543929d1ecd80e53fbf7``).

==================================  ==============  ==============
Figure                              ``icache_32``   ``icache_37``
==================================  ==============  ==============
Synthesized cells                   100,318         100,498
Placed setup slack, slow (ns)       -1.36           -0.600
Setup slack at global route (ns)    +0.106          +0.104
Hold slack at global route (ns)     +0.019          +0.042
Overflow, first global route        1 track         2 tracks
Router DRC violations               0               0
Flow's final setup slack (ns)       +0.004          +0.052
Flow's final hold slack (ns)        +0.003          +0.012
==================================  ==============  ==============

Figures are from the flow's reports of each layout (``3_5_place_dp``,
``5_1_grt``, ``5_route_drc``, ``6_report``) and from ``make flow-check``.

Placement. The worst placed path (-0.600 ns) is a recovery check: the
reset from the reset synchronizer's stage 2 runs through the reset buffer
tree to a state flop of tag pipe 1's replacement array (group 2, set 14).
Among the register paths of ``clk`` the worst read -0.52 ns, from
``fetch0_rsp_ready`` to ``fetch0_req_ready``, and -0.49 ns from a fill
buffer to bank 1's data macro. The tag pipe 1 to valid array path, which
was the worst in ``icache_32`` at -1.36 ns, no longer leads: the placement
moved with the 180 extra cells of the fix. The bar of -0.40 ns is still
missed, and the row ``flow:placed`` stays in ``signoff/pending`` with this
figure.

Global route. The first global route overflowed 2 tracks, on a horizontal
edge of bank 1's channel at (2786.4, 302.4) um with capacity 30, the spot
that ``icache_27`` showed, and on an edge at (3391.2, 576.0) um with
capacity 28; 1 track was left after the repair before detailed routing.
Detailed routing ended with no violation at its fifth iteration.

ECO. The first round started from -0.490 ns setup at the slow corner and
-0.031 ns hold at the fast corner; the second from +0.052 ns and +0.012 ns,
with nothing left to repair.

Overflow attempt 4 (``ov1``, not adopted)
-----------------------------------------

Both overflowing edges of ``icache_37`` lie where logic cells are packed
against a macro edge that carries pins: the companion SRAMs' pin edges
face the channel, and the placer fills the strip in front of them to the
same density as the open core. The attempt kept the floorplan script and
added, in an experiment variant, a partial placement blockage 30 um deep in
front of each companion's pin edge with a maximum density of 40%, so that
the pins' wires find free tracks there. The script was a run-time copy
outside the repository and is not committed.

==================================  ==============  ==============
Figure                              ``icache_37``   ``ov1``
==================================  ==============  ==============
Placed setup slack, slow (ns)       -0.600          -0.643
Setup slack at global route (ns)    +0.104          +0.110
Hold slack at global route (ns)     +0.042          +0.054
Overflow, first global route        2 tracks        1 track
==================================  ==============  ==============

The bank channel's edge was cleared. One track remained at (3405.6, 597.6)
um, capacity 7 and usage 8, at the south-east corner of tag copy 1 (x =
2625.6 to 3410.08 um, y from 608.58 um), where the macro covers most of the
gcell. The attempt did not reach 0, and placed timing was 0.043 ns worse,
so it was not adopted: adopting it would also have meant a new layout, a
new extra-rule DRC run and a new release run in the time left. The row
``flow:overflow`` stays in ``signoff/pending`` with the figures of
``icache_37``. The remaining edge is a gcell that a macro half covers,
where the router counts the few tracks left as full capacity; a fix there
would be a routing blockage or a gcell grid aligned with that macro's edge,
which was not tried.
