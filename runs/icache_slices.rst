Port slice regions
==================

These runs placed the netlist of ``icache_27`` (RTL after freeze, 99,686
cells) on the committed floorplan, each in a flow variant of its own on 8
threads. They are the third attempt to put the port slices over their pins.
The two earlier attempts (``icache_5``, ``icache_9``) are recorded in
``icache_valid_array.rst`` and ``icache_openings.rst``.

Cause
-----

In ``icache_27`` the named cells of the four port slices (queue entries,
pointers, voters and clock gates, about 2,370 cells and 106,700 um2 each)
sit between x = 3,076 and 3,421 um, all in the east quarter, and the fetch
pins of each port were placed at the east end of its quarter. The west half
of the north band holds the valid array (its 6,144 named cells centred at
x = 851 um, y = 1,024 um), the error log and the registers.

The register-level neighbours of each slice were counted on the placed
netlist by walking from the slice's cells through unnamed logic to the
next flip-flop or macro. Every slice takes its data from 644 to 649
registers of the refill engine (the four fill buffers), from 154 registers
of each data bank and from 25 to 65 registers of each other slice. Its
outputs reach about 110 registers in each tag pipe and 110 in the error
log. Against these, a slice has 139 output pins and its request pins. The
four fill buffers are one group, placed at x = 2,486 um, so the placer
packs the four slices round them and round bank 1, and the pins then
follow the slices. The valid array fills the space that the slices leave
in the west.

Attempt
-------

A hook before global placement gave each slice an inclusive region, a
strip along its quarter of the north edge sized from its measured cell area
at a density of 0.65. Run ``icache_28`` held the slice's named cells only
(a strip 185 um deep). Run ``icache_29`` set the same regions to the
suggested type, and the placer gave exactly the same result, so it treats
both types as fences. Run ``icache_30`` also held each slice's own logic
(cells that take at least half of their inputs from the slice, or drive
only the slice: 6,540 to 6,819 cells a slice, a strip 240 um deep).

Results
-------

The following table gives the flow's figures at the slow corner, with the
overflow in tracks after the router's first pass and at the end of the
first global route (the flow check's count). The slice
item of the floorplan check then passed for all four ports in both
``icache_28`` and ``icache_30``; tag pipe 0 still lies below the macro top.

==============================  ==========  ==========  ==========
Figure                          icache_27   icache_28   icache_30
==============================  ==========  ==========  ==========
Slice regions                   none        named       with logic
Port 0 slice, x (um)            3,181       511         468
Wire length at placement (m)    8.27        9.13        8.96
Setup after placement (ns)      -1.34       -2.56       -2.47
Setup at global route (ns)      +0.164      +0.10       -0.50
Overflow, router's first pass   14,101      59,109      55,939
Overflow, first global route    1           430         47
==============================  ==========  ==========  ==========

In both runs the valid array moved to the east of the middle band (x =
3,100 um), away from tag pipe 0, and the refill engine moved west. In
``icache_28`` the overflow lies on vertical edges inside the strips,
where every net of the queue entries leaves the strip southwards towards
the logic that the region keeps out. In ``icache_30`` the logic moves with
the slice, and the overflow moves to the east of the middle band, where
the fill buffers, bank 1's registers and tag pipe 1 now meet the traffic
of all four slices. The worst placed path of ``icache_30`` ran from the
preload walker's state register, pushed to the west edge, to tag pipe 0's
first stage.

Two more placements added regions in the middle band to the slice regions
of ``icache_28``. Run ``icache_35`` held each tag pipe's named cells over
its tag copy and the valid array with its padded logic (13,301 cells)
between the tag copies; the valid array's region then overlapped the tag
pipes'. Run ``icache_36`` held only the valid array there. Placed setup
fell to -4.80 ns and -6.83 ns and the wire length rose to 12.1 and 13.8 m,
so both were stopped after placement.

Outcome
-------

The regions were taken out, and the committed flow is that of
``icache_27``. Each slice's wires to the single group of fill buffers
bound the placement: holding the slices under their pins moves the
congestion and the timing miss to that bus. The slice item stays in
``signoff/pending`` with the figures of ``icache_27``. Runs ``icache_28``
was routed to the end of the flow (no router DRC violation, setup
-0.64 ns in the finish report), and ``icache_30`` stopped after global
routing. No sign-off check was run on either.
