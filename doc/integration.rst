===================================
Instruction cache integration notes
===================================

.. sectnum::

The instruction cache is delivered as one hardened block, ``icache``, for the
cluster top of the payload processor. The cores sit on its north side and the
cluster fabric on its south side. These notes give what the cluster top needs
to place, connect, power and time the block without its RTL. The ports and
their behaviour are specified in the Instruction cache interface.

Release 2.2 goes out from layout ``icache_40`` (flow variant ``base``), a new
layout of the release 2.2 RTL. It differs from release 2.1 only in the
register handshake between ``clk`` and ``pclk``, in which no flop that the
other domain reads has a reset except the bridge's link flag. Each data
bank's response bus takes a fill's group from a register in the bank, and
the SRAM enable hold of release 1.2 is part of the RTL, so the release has no
ECO stage. The layout was placed without placement regions. Its outline,
layers and power grid are those of release 2.0. Its pins keep their names,
edges and layers, but most of them lie at other positions along their edges
(section 2), so the pin map is generated again from the abstract of
``icache_40``.

Every figure of these notes is taken from layout ``icache_40`` or from its
hand-off views, which ``make views`` builds (views run ``views_40``). Each
figure names its run, either a make target run on ``icache_40`` or the
release sign-off run on it. Each kind of figure stands in one table, so that
the tables can be refreshed from the final layout.


Hand-off views
==============

``make views`` builds the views below into ``build/views`` from the final
routed database of the layout (``6_final.odb``, ``.def``, ``.sdc`` and
``.gds`` of flow variant ``base``) and the constraints of the repository.

==========================  =================================================================
File                        Contents
==========================  =================================================================
``icache.gds``              Final layout, merged with the standard cell and SRAM layouts
``icache.v``                Final netlist with scan and voter cells, without physical-only
                            cells (151,752 filler cells and 89 antenna diodes left out,
                            135,290 instances kept)
``icache.lef``              Abstract: outline, signal and supply pins, obstructions
``icache_CORNER.lib``       Timing model of the block, one for each corner (section 8)
``icache_CORNER.spef``      Parasitics of each corner, as sign-off extracts them
``icache_func.sdc``         Constraints of the functional mode
``icache_shift.sdc``        Constraints of the scan shift mode
==========================  =================================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each corner's Liberty and SPEF are written in a session
with that corner alone, because a session with several corners loaded gives
every model the slow corner's clock-to-output delays.

The SPEF comes from one nominal extraction of the final DEF in OpenROAD with
the platform's rules, which is how sign-off extracts it. Each corner's file
scales that capacitance through its ``C_UNIT`` line (1.12 at slow, 1.0 at
typical, 0.88 at fast), with resistance unchanged, as sign-off does. Each
file of run ``views_40`` holds 136,064 nets. They were not compared with a
sign-off run's SPEF. The layout tool's own extraction differs from
sign-off's and is not used.

The SPEF holds the 89 antenna diodes (``ANTENNA_1`` to ``ANTENNA_89``) that
the netlist leaves out, so a timer that reads both warns about them and drops
their pin load (about 1.1 fF each). Of the drivers, 36 have no parasitics,
because their nets have no load. They are the 19 unused inputs
(``fetchP_req_addr[3:0]``, ``apb_penable``, ``axi_rlast``, ``axi_rresp[0]``),
read data bits 13 to 15 of each of the four companion macros, which are
written as zero and never read, and five clock buffers (``clk_tree_4_5``,
``clk_tree_4_9``, ``clk_tree_4_21``, ``clk_tree_4_25`` and ``clk_tree_4_28``,
each ``sg13g2_buf_8``), found by a search of the final DEF for signal nets
with a driver alone. Release 1.2 had removed four such clock buffers in its
ECO, and releases 2.0 to 2.2 have no ECO stage.

The two SDC files are written from the constraints of the repository with
the final clock tree in place. Their port delays count from the clock pin of
one register near the mean clock arrival (``-reference_pin``), so they apply
to the flat netlist only. With the timing model, the top uses the budgets of
section 6.

``make views-check`` checks the views against the layout: the timing model
against flat timing (section 8.3), the abstract's pins (section 2), and the
netlist's instances against the DEF, with every physical-only cell left out
and every other instance kept. On the views of run ``views_40``,
``make views-check`` passed all 62 items. ``make views-check-planted`` shows
each kind of its checks failing on a planted fault; on the same views each of
its five planted cases failed as it should, naming the planted item.

Views scripts
-------------

The layout tool writes the timing model. By default its timer treats the
inputs of a gate that carry copies of one signal as switching together, and
takes time off the early edge for it. Sign-off times every input alone. A
voter whose output gate drives a long port wire would then get a shorter
early delay and a faster slew in the model than sign-off gives it.
``flow/views.tcl`` therefore sources the timer settings that
``tools/flow.mk`` names (``VIEWS_TIMER_TCL``) in every session that reads
the layout, and these time each input alone.


Outline, pins and layers
========================

The outline is the one fixed at RTL freeze, listed below.

===========================  ============================================
Item                         Value
===========================  ============================================
Die                          3872.64 x 1323.00 um (5.124 mm2), 3:1
Core                         20.16, 22.68 to 3852.48, 1300.32 um
Signal layers                Metal1 to Metal5
Supply layers                TopMetal1 (vertical), TopMetal2 (horizontal)
Abstract obstructions        Metal1 to TopMetal2 over the whole die, except
                             the TopMetal2 strap end gaps (section 4)
Signal pins                  973, each 0.20 x 0.72 um on its edge
===========================  ============================================

Every signal pin lies on the north, south or west edge. The north edge
carries the fetch ports in core order, port 0 westmost, each within its own
quarter of the edge. The south edge carries AXI4 and snoop near the middle,
and the west edge APB3, the clocks, the resets and the test pins. The east
edge has no pins. The full map by edge, interface and position is the
Instruction cache pin map, which ``make pin-table`` generates from the
abstract.

The flow places the pins within each interface's span once the macros are
placed, so a new netlist moves them along the edge. Compared with release 2.1
(final DEF of ``icache_39``), every pin of ``icache_40`` has the same name,
direction, layer, shape and edge, by a comparison of the two DEFs' pins (a
short script, not committed). Of the 973 signal pins, 717 lie at another
position; ``fetch0``, ``clk`` and ``rst_n`` are where they were. The
cluster's wiring to the block must therefore follow the pin map of release
2.2. The moves are listed below by interface.

===========  =====  ==========================================  =================
Interface    Moved  Span in release 2.2 (um)                    Largest move (um)
===========  =====  ==========================================  =================
``fetch0``   0      x = 30.72 to 967.68, unchanged              0
``fetch1``   169    x = 988.80 to 1925.76, unchanged            162.24
``fetch2``   142    x = 1946.88 to 2883.84, unchanged           613.44
``fetch3``   164    x = 2904.96 to 3841.92, unchanged           720.96
``axi_*``    128    x = 1769.28 to 2103.36                      257.28
``snoop_*``  30     x = 1776.00 to 2016.96                      209.28
``apb_*``    80     y = 1055.88 to 1241.52, unchanged           101.64
``scan_*``   2      y = 810.60 to 1215.48                       95.76
``pclk``     1      y = 1170.96                                 49.56
``prst_n``   1      y = 1196.16                                 77.28
===========  =====  ==========================================  =================

The abstract blocks every layer over the whole die, except the gaps at the
supply strap ends (section 4), so the cluster's wires reach the block only at
its pins. ``make views-check`` compares every pin of the abstract with the
final DEF (name, direction, layer, shapes within 0.005 um and edge), the
outline, and the obstructions at 18,164 sample points of each layer. The
views of run ``views_40`` passed all 975 pins, the two supply pins included
(696 on the north edge and 158 on the south edge on Metal2, 119 on the west
edge on Metal3).

The layout holds filler cells and the flow's metal fill on every layer from
Metal1 to TopMetal2 (185,716 fill shapes in the final DEF of ``icache_40``).


Clocks
======

The clocks enter on the west edge at the pins below, on Metal3.

==========  =============  ===========  ==============================================
Pin         Position (um)  Frequency    Relation
==========  =============  ===========  ==============================================
``clk``     y = 1005.48    125 MHz      Core clock, twice the SDRAM clock
``pclk``    y = 1170.96    25 MHz       Asynchronous to ``clk``
==========  =============  ===========  ==============================================

Both clocks run at 20 MHz in scan shift. No port runs on a divided clock, so
the cluster presents the AXI4 and snoop interfaces on ``clk`` itself. A bridge
to a fabric on the SDRAM clock belongs to the cluster.

Each clock has its own tree inside the block. The insertion delay from the
pin and its spread are listed below by region, as ``make clock-report``
measures them on layout ``icache_40`` with each corner's extraction. Each
entry gives the mean arrival and, in brackets, the spread from the earliest
to the latest sink, in ns. Port registers are those that a fetch port
reaches or is reached from.

=======================  ======  ===============  ===============  ===============
Region                   Sinks   Slow             Typical          Fast
=======================  ======  ===============  ===============  ===============
``clk`` port 0           1581    3.354 (0.218)    2.072 (0.142)    1.357 (0.094)
``clk`` port 1           1581    3.442 (0.297)    2.119 (0.176)    1.378 (0.107)
``clk`` port 2           1581    3.362 (0.197)    2.073 (0.134)    1.354 (0.089)
``clk`` port 3           1581    3.343 (0.237)    2.064 (0.137)    1.350 (0.071)
``clk`` port registers   7330    3.340 (0.401)    2.063 (0.237)    1.350 (0.147)
``clk`` middle band      13954   3.375 (0.470)    2.086 (0.283)    1.365 (0.166)
``clk`` macros           11      2.939 (0.239)    1.844 (0.217)    1.235 (0.179)
``pclk``                 273     1.938 (0.026)    1.219 (0.016)    0.829 (0.014)
=======================  ======  ===============  ===============  ===============

The macros are clocked ahead of the registers on purpose (Instruction cache
specification, section 18). The clock plan sets the macros 0.5 ns ahead of
the port register mean at the slow corner before routing, and plans the
routed lead between 0.45 and 0.5 ns, since routing moves the arrivals by a
few hundredths and sign-off times the routed lead. The table below gives
the lead as measured.

=====================  ===========  ===========  ===========
Layout                 Slow         Typical      Fast
=====================  ===========  ===========  ===========
Plan                   0.45 to 0.5
``icache_eco`` (1.2)   0.42 ns
``icache_38`` (2.0)    0.474 ns     0.286 ns     0.177 ns
``icache_39`` (2.1)    0.427 ns     0.241 ns     0.133 ns
``icache_40`` (2.2)    0.401 ns     0.219 ns     0.115 ns
=====================  ===========  ===========  ===========

At 0.401 ns (3.340 ns less 2.939 ns) the lead of ``icache_40`` lies 0.049 ns
below the planned band, lower than release 1.2's ECO layout at 0.42 ns and
``icache_39`` at 0.427 ns; no further trim was made. Sign-off's slack check
times the routed lead, and section 8.2 gives its result on ``icache_40`` in
the release run ``signoff_12``.

The block's port budgets (section 6) count from the mean arrival of its own
registers, not from the clock pin. For the budgets to hold as they stand,
the cluster's tree must reach the block's ``clk`` pin earlier than the cores'
registers by the port register mean above (3.340 ns at slow, 1.350 ns at
fast), within the skew that the cluster allows for a core-to-block path.
``pclk`` needs the same with its own figure, and no relation between ``clk``
and ``pclk`` is assumed. The port arcs of the timing model already hold the
block's internal clock latency, so a top timed with the model sees its true
margins whatever its tree does. The model's clock tree arcs give the
earliest and latest sink (section 8.2), the early macro branch included, so
their midpoint is not the port register mean.


Power supply and IR drop
========================

The block's grid has a ring and straps on TopMetal1 (north-south) and
TopMetal2 (east-west) over the whole core. The cluster's grid meets the block
at the west and east ends of the TopMetal2 straps. The feed points are listed
below, as ``make power-sources`` finds them on layout ``icache_40``. Each
strap is 2.2 um wide and ends 3.66 um inside the west and east
edges (x = 3.66 and 3868.98 um), and the points lie half a strap width in
from its ends.

=======  ==========  ==============  =================================  =====
Net      Layer       x (um)          y (um)                             Count
=======  ==========  ==============  =================================  =====
VDD      TopMetal2   4.76, 3867.88   74.08 + 75.6 k, k = 0 to 16        34
VSS      TopMetal2   4.76, 3867.88   36.28 + 75.6 k, k = 0 to 16        34
=======  ==========  ==============  =================================  =====

The cluster must connect every strap end of both nets, with a strap of at
least the same width in line with it that runs 3.66 um into the outline to
the strap end. The layout holds no metal in these gaps, and the abstract
leaves each of them open on TopMetal2 over the strap's width (68 gaps,
0.00 to 3.66 um and 3868.98 to 3872.64 um in x), while the rest of the die is
blocked on every layer.

The static IR-drop limit of the specification is 3% per rail at every cell,
for the sum of the drop in the cluster's grid up to the feed points and the
drop in the block behind them, because the two add. The block's own share is
its measured drop from ideal sources at the feed points, and the rest is left
to the cluster's grid, as below (1.20 V supply, activity of the sustained
workload). The block's figures are those of sign-off's IR drop check in
the release run ``signoff_12`` (static, ideal supplies at the 34 feed
points of each rail); the project's own estimate (``make ir-estimate``,
run ``views_40``, with the script's own activity) is given beside them.

======  ==============  =======================  ========================  ============================
Rail    Limit           Block, ``signoff_12``    Estimate, ``views_40``    Left to the cluster's grid
======  ==============  =======================  ========================  ============================
VDD     3% (36.0 mV)    1.43% (17.2 mV)          1.55% (18.6 mV)           1.57% (18.8 mV)
VSS     3% (36.0 mV)    1.44% (17.3 mV)          1.55% (18.6 mV)           1.56% (18.7 mV)
======  ==============  =======================  ========================  ============================

Neither figure includes the drop inside the eleven SRAM macros' own grids,
which both analyses see through their LEF abstracts. The estimate draws
154 mW; sign-off's power check, with the activity of the sustained
workload, gives 172.3 mW at the typical corner (run ``signoff_12``).

Resets
======

``rst_n`` resets the ``clk`` domain and ``prst_n`` the ``pclk`` domain. Both
are active low, assert asynchronously and are released inside the block
through its own synchronizers, two edges after they rise, so the clocks must
run for a release to take effect. Either may be asserted alone at any time.
What each does alone, and what the cluster must hold while it is low, is
given below.

==========  ===========================================  ==========================================
Reset       Effect alone                                 The cluster holds during it
==========  ===========================================  ==========================================
``rst_n``   Every line invalid, every request, miss and  The AXI4 interconnect and the snoop
            fill discarded with no response, registers   source in reset as well, so that no read
            at reset values. ``req_ready``,              or snoop issued before is answered after.
            ``rsp_valid``, ``snoop_ready``,              ``pclk`` and ``clk`` running, so that
            ``axi_arvalid`` and ``axi_rready`` are 0.    APB accesses are refused or answered.
            New APB accesses complete at once with       No response is to be expected for any
            ``apb_pslverr`` = 1 and no effect. One       fetch request made before or during the
            already sent gets an error if the ``clk``    reset
            domain takes it in reset
``prst_n``  The APB3 bridge alone is reset and takes no  The APB master in reset or idle, since an
            access. Fetch, AXI4 and snoop go on, and     access is held with ``apb_pready`` low
            the registers keep their values              until the bridge is released
==========  ===========================================  ==========================================

After ``rst_n`` rises, ``req_ready``, ``snoop_ready`` and ``axi_rready`` rise
at the third ``clk`` edge, or at the fourth when the rise falls close to an
edge. The APB3 bridge refuses accesses until its copy of ``rst_n`` is released
at the third or fourth ``pclk`` edge after the rise. After ``prst_n`` rises,
the bridge takes accesses from the second or third ``pclk`` edge and sends
the first to the ``clk`` domain at the sixth or seventh. The
Instruction cache specification, section 3.2, and the Instruction cache
interface, sections 5.2 and 6, give these rules in full. In functional
operation ``scan_mode`` and ``scan_en`` are tied to 0, since ``scan_mode`` = 1
bypasses the reset synchronizers.


Port timing
===========

The block's constraints assume the external delays below on every signal
port, counted from the mean clock arrival at the block's registers (section
3), with a ``sg13g2_buf_4`` driver and a 20 fF load. The cluster must keep its
side of each path within them.

==================  ==========  ===========  ======================================
Ports               Clock       Delay        Note
==================  ==========  ===========  ======================================
``fetch*``          ``clk``     3.2 ns       Inputs and outputs
``axi_*``           ``clk``     4.0 ns       Inputs and outputs
``snoop_*``         ``clk``     4.0 ns       Inputs and outputs
``apb_*``           ``pclk``    18.0 ns      Inputs and outputs
``scan_*``          both        20.0 ns      Shift mode, at 50 ns
==================  ==========  ===========  ======================================

At the default ``FQ_DEPTH`` of 5, each fetch port has a combinational path
from ``rsp_ready`` to ``req_ready`` through the block, planned at about 1.35
ns of the cycle (0.71 to 0.87 ns in the slow timing model of run ``views_40``,
as OpenSTA times it with the 5% derate, an ideal input edge and a 20 fF load).
The core's side of that path must fit in the two budgets of 3.2 ns, from its
own register to ``rsp_ready`` and from ``req_ready`` to its own register. The
core must not make ``rsp_ready`` depend on ``req_ready``, which would close a
loop.

``rst_n`` and ``prst_n`` reach only the reset synchronizers. Their delay is
bounded to one ``clk`` period (8 ns, 20 ns in shift), and their removal is not
timed.


Snoop and AXI4 ordering
=======================

The block removes a snooped line and reads it again over AXI4 when it is
next fetched. This is correct only if that read sees the store, so the
cluster must keep the following rule.

A snoop may be sent (``snoop_valid`` raised) only when every AXI4 read issued
from that edge on returns the stored data.

A snoop must therefore not be sent when the fabric accepts a write that still
sits in a write buffer, or in a path that a later read can overtake, but only
once the write has reached the point that every later read of the line sees.
The block's reads are normal, non-cacheable and non-bufferable
(``axi_arcache`` = 0010), so they are answered from the final destination.
``snoop_valid`` must stay high with a stable address until ``snoop_ready`` is
high, which takes at most one edge after arrival.


Timing model
============

Use
---

Each ``icache_CORNER.lib`` models the block as one cell, ``icache``, with the
pins of the abstract, for the functional mode. It holds setup and hold arcs to
``clk`` or ``pclk`` on 284 inputs, setup arcs to both clocks on ``rst_n`` and
to ``pclk`` on ``prst_n``, clock-to-output arcs on 639 outputs, the
combinational arc from ``rsp_ready`` to ``req_ready`` of each fetch port, and
the clock tree, pulse width and period arcs of both clocks. The tables are
indexed by input transition and output load, and hold no driver or load of
their own.

The delay arcs leave out the constraints' on-chip variation, and the setup
and hold arcs include it. The cluster must therefore derate cell delays as
the block's constraints do (``set_timing_derate -early 0.95`` and ``-late
1.05``, which do not act on timing checks), and must not derate the model's
checks again. Early delays stand in the timing groups that carry an
``sdf_cond``, late delays in the others, so a timer takes the earliest of
both for hold and the latest for setup, as OpenSTA does.

Clock arcs
----------

The clock arcs of the model, in ns, are listed below (run ``views_40``).
The clock tree arcs give the earliest and latest arrival at a sink of the
tree, the macros included, at the smallest input transition of each table
(the first value), the earlier of rise and fall for the minimum and the
later for the maximum.

====================================  ========  ========  ========
Arc                                   Slow      Typical   Fast
====================================  ========  ========  ========
``clk`` min clock tree path           2.582     1.590     1.060
``clk`` max clock tree path           3.478     2.162     1.421
``clk`` minimum period                7.877     4.943     3.285
``pclk`` min clock tree path          1.809     1.132     0.768
``pclk`` max clock tree path          1.950     1.245     0.844
====================================  ========  ========  ========

The minimum period is the layout tool's own figure, without clock
uncertainty. In sign-off's slack check on ``icache_40`` (release run
``signoff_12``) the block's internal timing gives a setup slack of
0.123 ns at slow with 0.25 ns uncertainty and a hold slack of
0.134 ns at fast, and the check passes all 39 items. The top does
not need to time inside the block.

Check against flat timing
-------------------------

``make views-check`` times one input and one output of each interface in the
final netlist with each corner's SPEF and the constraints that the model was
written from, and the same ports at the model, both in OpenROAD. Inputs get an
ideal edge and no clock uncertainty, and outputs a 20 fF load. The figures are
the input's setup and hold arcs to its first register and the output's late
and early delay from ``clk`` or ``pclk``, in ns. A model figure may be at most
20 ps optimistic, the error that would hide a miss at the top, and at most
0.25 ns pessimistic. ``make views-check`` on run ``views_40`` gave the
figures below, and every one passed.

===============  ========================  ==========  ===============  ===============
Interface        Port                      Figure      Slow model/flat  Fast model/flat
===============  ========================  ==========  ===============  ===============
Fetch request    ``fetch0_req_addr[31]``   setup       -0.415/-0.416    -0.305/-0.305
Fetch request    ``fetch0_req_addr[31]``   hold        1.375/1.376      0.655/0.655
Fetch request    ``fetch0_req_ready``      late out    7.164/7.155      2.888/2.887
Fetch request    ``fetch0_req_ready``      early out   4.925/4.926      1.977/1.978
Fetch response   ``fetch3_rsp_ready``      setup       0.909/0.907      0.345/0.345
Fetch response   ``fetch3_rsp_ready``      hold        1.877/1.879      0.801/0.801
Fetch response   ``fetch3_rsp_data[127]``  late out    4.462/4.463      1.808/1.808
Fetch response   ``fetch3_rsp_data[127]``  early out   3.925/3.929      1.581/1.582
AXI4 address     ``axi_arready``           setup       0.013/0.012      0.012/0.012
AXI4 address     ``axi_arready``           hold        2.309/2.310      0.956/0.957
AXI4 address     ``axi_araddr[31]``        late out    5.044/5.039      2.063/2.062
AXI4 address     ``axi_araddr[31]``        early out   4.289/4.289      1.751/1.751
AXI4 data        ``axi_rdata[63]``         setup       -1.913/-1.917    -0.771/-0.774
AXI4 data        ``axi_rdata[63]``         hold        2.481/2.484      1.014/1.015
AXI4 data        ``axi_rready``            late out    4.859/4.859      1.954/1.953
AXI4 data        ``axi_rready``            early out   4.060/4.061      1.623/1.624
Snoop            ``snoop_addr[27]``        setup       -1.588/-1.589    -0.663/-0.663
Snoop            ``snoop_addr[27]``        hold        2.192/2.192      0.917/0.917
Snoop            ``snoop_ready``           late out    5.166/5.161      2.075/2.075
Snoop            ``snoop_ready``           early out   4.345/4.349      1.737/1.739
APB3             ``apb_pwdata[31]``        setup       -0.827/-0.829    -0.357/-0.359
APB3             ``apb_pwdata[31]``        hold        1.264/1.264      0.544/0.544
APB3             ``apb_prdata[31]``        late out    3.432/3.434      1.421/1.421
APB3             ``apb_prdata[31]``        early out   2.899/2.900      1.191/1.191
===============  ========================  ==========  ===============  ===============

Setup and hold arcs agree within 4 ps, and no figure is more than 3 ps
optimistic or more than 9 ps pessimistic. The same check shows that the
model's delay arcs carry no derate (section 8.1). Only these 12 ports were
compared.


Limits
------

The model has these limits.

* It covers the functional mode only. ``scan_mode`` and ``scan_en`` are held
  at 0 and have no arcs, and shift timing at the top needs the flat netlist,
  its SPEF and ``icache_shift.sdc``.
* The exceptions between ``clk`` and ``pclk`` are left out of the model. No
  port path crosses between the clocks, except ``rst_n``, which has recovery
  arcs to both. ``prst_n`` has arcs to ``pclk`` alone.
* 46 pins have no arcs: inputs that no register reads (``fetchP_req_addr[3:0]``,
  ``apb_penable``, ``axi_rlast``, ``axi_rresp[0]``), outputs tied to
  constants (``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``,
  ``axi_arprot``, ``axi_arlock``, ``axi_araddr[3:0]``), and the two test mode
  inputs.
* It holds no crosstalk and no effect of IR drop, like the block's sign-off.

No port arc passes through an SRAM macro in the functional mode, since every
macro pin is registered inside the block. The only exception is the logic at
each macro's enable, which also takes ``scan_en``, and the functional mode
holds ``scan_en`` at 0. A query in OpenSTA of every input to every macro pin,
and of every macro pin to every output, with the functional constraints of run
``views_40`` on the netlist of ``icache_40`` found no path, while the same
queries found paths from the inputs to 7,798 register inputs and from
registers to all 639 timed outputs. With the shift constraints the same query
found one input, ``scan_en``, which reaches the enables of all eleven macros
and is timed there by the shift constraints. The port arcs therefore rest on
standard cell views alone. The clock tree and period arcs include the macros.
At the fast corner they rest on the kit's fast SRAM views, which are
characterized at -55 C rather than -40 C, so those figures are estimates. The
kit has slow, typical and fast views of all three macro types, so no figure
rests on a typical-only SRAM view.


Test mode and scan chains
=========================

Full scan uses 16 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses between the clocks. The test pins are
listed below, all on the west edge.

=================  ===  =====  ===================================================
Pin                Dir  Width  Use
=================  ===  =====  ===================================================
``scan_mode``      in   1      1 in scan test, bypasses the reset synchronizers
``scan_en``        in   1      1 while the chains shift, test enable of clock gates,
                               holds the SRAM enables low
``scan_in``        in   16     Chain inputs
``scan_out``       out  16     Chain outputs
=================  ===  =====  ===================================================

In shift mode ``scan_mode`` and ``scan_en`` are 1, both clocks run at 20 MHz
and the resets are driven directly. The chain lengths of layout ``icache_40``
are given below, as the flow's stitching report of that layout counts them.
The longest chain shifts in 67.60 us at 20 MHz.

=========  =========  ===================
Chains     Clock      Flops in each chain
=========  =========  ===================
0 to 14    ``clk``    1,351 or 1,352
15         ``pclk``   273
=========  =========  ===================

While ``scan_en`` is 1, the enable (``A_MEN``) of every one of the eleven SRAM
macros is held low, so no macro reads or writes during shift, and the macros
keep their contents through the shift. In the capture cycles of a scan test
(``scan_en`` 0, ``scan_mode`` 1) the enables are the functional ones, and the
macros run as in functional use, so a capture cycle can read or write a macro
(Instruction cache specification, section 3.3). The shift simulation on
the final netlist of ``icache_40`` (``make scan-enable-final``) finds each of
the 11 macro enables low at all 6,500 shift edges; its planted case, one
enable tied high, is named by the check.


Approved cell list
==================

The block uses only cells of the approved list, which is the installed kit's
standard cell library with cells removed and nothing added or recharacterized,
so the kit's DRC and LVS decks apply unchanged. ``make library`` builds it
(``scripts/library.mk``), running ``tclsh scripts/derive_library.tcl`` on the
kit under ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell``. The script writes
``build/lib``: the LEF, the Liberty of the three corners, the Verilog models
and the CDL without the removed cells, a copy of the platform's Liberty
likewise restricted for the flow, and ``removed_cells.txt``. It removes 23 of
the kit's 89 cells by the rules below.

=========================================  ===============================================
Rule                                       Cells removed
=========================================  ===============================================
Combinational, four or more inputs         ``a221oi_1``, ``a22oi_1``, ``and4_1``, ``and4_2``,
                                           ``mux4_1``, ``nand4_1``, ``nor4_1``, ``nor4_2``,
                                           ``or4_1``, ``or4_2``
Three-state output                         ``ebufn_2``, ``ebufn_4``, ``ebufn_8``,
                                           ``einvn_2``, ``einvn_4``, ``einvn_8``
Latch other than a clock gate              ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``,
                                           ``dllrq_1``
Buffer or inverter of drive 16             ``buf_16``, ``inv_16``
=========================================  ===============================================

Every name carries the prefix ``sg13g2_``. The final netlist holds no
instance of a removed cell, counting clock, hold, tie and filler cells
(``make check-removed-cells``, which on layout ``icache_40`` found none of
the 23 among the 135,290 instances of the final netlist and the 287,131 of
the final DEF).


Estimates and open items
========================

The figures below rest on an abstract or on SRAM views away from the corner,
and are estimates.

=========================================  ===============================================
Figure                                     Reason
=========================================  ===============================================
Static IR drop (section 4)                 Drop inside the SRAM macros not included
Fast corner clock tree and period arcs     SRAM views at -55 C for the -40 C corner
of the model (section 8.2)
=========================================  ===============================================

The following are not delivered yet.

* The TopMetal2 straps stop 3.66 um short of the west and east edges, so
  the cluster's grid must reach into the outline to join them (section 4).
  Straps that reach the edges need a new layout.
* There is no timing model of the shift mode (section 8.4).
