===================================
Instruction cache integration notes
===================================

.. sectnum::

The instruction cache is delivered as one hardened block, ``icache``, for the
cluster top of the payload processor. The cores sit on its north side and the
cluster fabric on its south side. These notes give what the cluster top needs
to place, connect, power and time the block without its RTL. The ports and
their behaviour are specified in the Instruction cache interface.

Release 2.4 goes out from layout ``icache_42`` (flow variant ``base``). Its
RTL is that of release 2.3, in which the bridge's transfer state has no
reset and the ``clk`` side passes the request toggle through one stage more
than the link flag, whose path is bounded to 4.0 ns. As in release 2.2, no
flop that the other domain reads has a reset except the bridge's link flag.
Each data bank's response bus takes a fill's group from a register in the
bank, and the SRAM enable hold of release 1.2 is part of the RTL. Layout
``icache_42`` is release 2.3's layout ``icache_41`` with two more timing ECO
rounds on its routed database, which add two buffers and resize one gate on
the ready loop of fetch port 1 for hold at the fast corner; placement, clock
tree, pins and the wires of all but eight nets are those of ``icache_41``.
The layout was placed without placement regions. Its outline, layers and
power grid are those of release 2.0, and its pins those of release 2.3
(section 2).

Every figure of these notes is taken from layout ``icache_42`` or from its
hand-off views, which ``make views`` builds (views run ``views_42``), except
those of the release run of sign-off. Each figure names its run, either a
make target run on ``icache_42`` or the release run ``signoff_15`` on it.
Each kind of figure stands in one table, so that the tables can be
refreshed from the final layout.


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
                            cells (151,601 filler cells and 32 antenna diodes left out,
                            134,591 instances kept)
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
file of run ``views_42`` holds 135,365 nets. They were not compared with a
sign-off run's SPEF. The layout tool's own extraction differs from
sign-off's and is not used.

The SPEF holds the 32 antenna diodes (``ANTENNA_1`` to ``ANTENNA_32``) that
the netlist leaves out, so a timer that reads both warns about them and drops
their pin load (about 1.1 fF each). Of the drivers, 36 have no parasitics,
because their nets have no load. They are the 19 unused inputs
(``fetchP_req_addr[3:0]``, ``apb_penable``, ``axi_rlast``, ``axi_rresp[0]``),
read data bits 13 to 15 of each of the four companion macros, which are
written as zero and never read, and five clock buffers (``clk_tap_19``,
``clk_tree_4_5``, ``clk_tree_4_9``, ``clk_tree_4_21`` and ``clk_tree_4_25``,
each ``sg13g2_buf_8``), found by a search of the final DEF for signal nets
with a driver alone. Release 1.2 had removed four such clock buffers in its
ECO; the ECO rounds of later layouts touch no clock net.

The two SDC files are written from the constraints of the repository with
the final clock tree in place. Their port delays count from the clock pin of
one register near the mean clock arrival (``-reference_pin``), so they apply
to the flat netlist only. With the timing model, the top uses the budgets of
section 6.

``make views-check`` checks the views against the layout: the timing model
against flat timing (section 8.3), the abstract's pins (section 2), and the
netlist's instances against the DEF, with every physical-only cell left out
and every other instance kept. On the views of run ``views_42``,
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
placed, so a new netlist moves them along the edge. The pins of ``icache_42``
are those of ``icache_41`` (release 2.3): the ECO rounds move no pin, and the
PINS sections of the two final DEFs are identical. The pins of ``icache_41``
were compared with those of ``icache_40`` through the Instruction cache pin
map of each release, not pin by pin in the final DEFs. The pin map lists each
single pin at its position and each bus by the span of its pins. Every pin of ``icache_41``
keeps the name, direction, layer and edge that it had in release 2.2, and
every interface keeps its number of pins. Of the 71 rows of the map, only
``fetch0_flush``, ``fetch3_flush``, ``clk``, ``rst_n`` and ``apb_penable``
are at the same position, and ``fetch3_req_addr`` spans the same range. The
other 65 rows, which hold 936 of the 973 signal pins, lie at other positions
or span other ranges. The map cannot show how many pins of a bus moved, or
by how much. The cluster's wiring to the block must therefore follow the pin
map of release 2.3, which release 2.4 keeps. The spans are listed below by
interface.

===========  =========  ===============================  ===============================
Interface    Rows kept  Span in release 2.2 (um)         Span in releases 2.3, 2.4 (um)
===========  =========  ===============================  ===============================
``fetch0``   1 of 9     x = 30.72 to 967.68              unchanged
``fetch1``   0 of 9     x = 988.80 to 1925.76            unchanged
``fetch2``   0 of 9     x = 1946.88 to 2883.84           unchanged
``fetch3``   2 of 9     x = 2904.96 to 3841.92           unchanged
``axi_*``    0 of 16    x = 1769.28 to 2103.36           x = 1776.00 to 2103.36
``snoop_*``  0 of 3     x = 1776.00 to 2016.96           x = 1769.28 to 2061.12
``apb_*``    1 of 8     y = 1055.88 to 1241.52           unchanged
``scan_*``   0 of 4     y = 810.60 to 1215.48            y = 895.44 to 1162.56
``pclk``     0 of 1     y = 1170.96                      y = 1144.08
``prst_n``   0 of 1     y = 1196.16                      y = 1149.96
===========  =========  ===============================  ===============================

The abstract blocks every layer over the whole die, except the gaps at the
supply strap ends (section 4), so the cluster's wires reach the block only at
its pins. ``make views-check`` compares every pin of the abstract with the
final DEF (name, direction, layer, shapes within 0.005 um and edge), the
outline, and the obstructions at 18,164 sample points of each layer. The
views of run ``views_42`` passed all 975 pins, the two supply pins included
(696 on the north edge and 158 on the south edge on Metal2, 119 on the west
edge on Metal3).

The layout holds filler cells and the flow's metal fill on every layer from
Metal1 to TopMetal2 (203,294 fill shapes in the final DEF of ``icache_42``).


Clocks
======

The clocks enter on the west edge at the pins below, on Metal3.

==========  =============  ===========  ==============================================
Pin         Position (um)  Frequency    Relation
==========  =============  ===========  ==============================================
``clk``     y = 1005.48    125 MHz      Core clock, twice the SDRAM clock
``pclk``    y = 1144.08    25 MHz       Asynchronous to ``clk``
==========  =============  ===========  ==============================================

Both clocks run at 20 MHz in scan shift. No port runs on a divided clock, so
the cluster presents the AXI4 and snoop interfaces on ``clk`` itself. A bridge
to a fabric on the SDRAM clock belongs to the cluster.

Each clock has its own tree inside the block. The insertion delay from the
pin and its spread are listed below by region, as ``make clock-report``
measures them on layout ``icache_42`` with each corner's extraction; the
figures equal those of ``icache_41``, whose clock nets the ECO rounds left
alone. Each
entry gives the mean arrival and, in brackets, the spread from the earliest
to the latest sink, in ns. Port registers are those that a fetch port
reaches or is reached from.

=======================  ======  ===============  ===============  ===============
Region                   Sinks   Slow             Typical          Fast
=======================  ======  ===============  ===============  ===============
``clk`` port 0           1581    3.389 (0.339)    2.090 (0.210)    1.357 (0.121)
``clk`` port 1           1581    3.403 (0.366)    2.096 (0.223)    1.359 (0.125)
``clk`` port 2           1581    3.403 (0.316)    2.096 (0.192)    1.359 (0.106)
``clk`` port 3           1581    3.362 (0.169)    2.074 (0.110)    1.349 (0.068)
``clk`` port registers   7330    3.336 (0.319)    2.057 (0.191)    1.342 (0.112)
``clk`` middle band      13957   3.365 (0.459)    2.076 (0.288)    1.355 (0.171)
``clk`` macros           11      2.886 (0.132)    1.790 (0.136)    1.184 (0.115)
``pclk``                 279     0.680 (0.009)    0.435 (0.007)    0.299 (0.006)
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
``icache_41`` (2.3)    0.450 ns     0.267 ns     0.158 ns
``icache_42`` (2.4)    0.450 ns     0.267 ns     0.158 ns
=====================  ===========  ===========  ===========

At 0.450 ns (3.336 ns less 2.886 ns) the lead of ``icache_42`` lies at the
lower end of the planned band and needs no further trim. That of
``icache_40`` lay 0.049 ns below the band. Sign-off's slack check
times the routed lead, and section 8.2 gives its result on ``icache_42`` in
the release run ``signoff_15``.

The block's port budgets (section 6) count from the mean arrival of its own
registers, not from the clock pin. For the budgets to hold as they stand,
the cluster's tree must reach the block's ``clk`` pin earlier than the cores'
registers by the port register mean above (3.336 ns at slow, 1.342 ns at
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
below, as ``make power-sources`` finds them on layout ``icache_42``. Each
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
the release run ``signoff_15`` (static, ideal supplies at the 34 feed
points of each rail); the project's own estimate (``make ir-estimate`` on
``icache_42``, with the script's own activity) is given beside them.

======  ==============  =======================  ========================  ============================
Rail    Limit           Block, ``signoff_15``    Estimate, ``icache_42``   Left to the cluster's grid
======  ==============  =======================  ========================  ============================
VDD     3% (36.0 mV)    1.27% (15.2 mV)          1.09% (13.1 mV)           1.73% (20.8 mV)
VSS     3% (36.0 mV)    1.29% (15.5 mV)          1.08% (13.0 mV)           1.71% (20.5 mV)
======  ==============  =======================  ========================  ============================

Neither figure includes the drop inside the eleven SRAM macros' own grids,
which both analyses see through their LEF abstracts. The estimate draws
145 mW; sign-off's power check, with the activity of the sustained
workload, gives 170.7 mW at the typical corner (run ``signoff_15``).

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
            While the bridge's view of ``rst_n`` is      No response is to be expected for any
            asserted, new APB accesses complete at once  fetch request made before or during the
            with ``apb_pslverr`` = 1 and no effect.      reset
            Others are sent, and get an error if the
            ``clk`` domain takes them in reset or at
            the edge before it
``prst_n``  The APB3 bridge alone is reset and takes no  The APB master in reset or idle, since an
            access. Fetch, AXI4 and snoop go on, and     access is held with ``apb_pready`` low
            the registers keep their values              until the bridge is released
==========  ===========================================  ==========================================

After ``rst_n`` rises, ``req_ready``, ``snoop_ready`` and ``axi_rready`` rise
at the third ``clk`` edge, or at the fourth when the rise falls close to an
edge. The APB3 bridge's view of ``rst_n`` is released at the third or fourth
``pclk`` edge after the rise, and accesses whose access phase begins after
that edge are performed normally. After ``prst_n`` rises,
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
ns of the cycle (0.76 to 0.85 ns in the slow timing model of run ``views_42``,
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

The clock arcs of the model, in ns, are listed below (run ``views_42``).
The clock tree arcs give the earliest and latest arrival at a sink of the
tree, the macros included, at the smallest input transition of each table
(the first value), the earlier of rise and fall for the minimum and the
later for the maximum.

====================================  ========  ========  ========
Arc                                   Slow      Typical   Fast
====================================  ========  ========  ========
``clk`` min clock tree path           2.597     1.590     1.054
``clk`` max clock tree path           3.465     2.156     1.414
``clk`` minimum period                7.808     4.893     3.273
``pclk`` min clock tree path          0.624     0.393     0.267
``pclk`` max clock tree path          0.669     0.430     0.293
====================================  ========  ========  ========

The minimum period is the layout tool's own figure, without clock
uncertainty. In sign-off's slack check on ``icache_42`` (release run
``signoff_15``) the block's internal timing gives a setup slack of
0.193 ns at slow with 0.25 ns uncertainty and a hold slack of
0.135 ns at fast, and the check passes all 39 items. The top does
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
0.25 ns pessimistic. ``make views-check`` on run ``views_42`` gave the
figures below, and every one passed.

===============  ========================  ==========  ===============  ===============
Interface        Port                      Figure      Slow model/flat  Fast model/flat
===============  ========================  ==========  ===============  ===============
Fetch request    ``fetch0_req_addr[31]``   setup       -1.688/-1.689    -0.708/-0.708
Fetch request    ``fetch0_req_addr[31]``   hold        2.281/2.282      0.956/0.957
Fetch request    ``fetch0_req_ready``      late out    6.940/6.931      2.733/2.732
Fetch request    ``fetch0_req_ready``      early out   4.344/4.348      1.725/1.726
Fetch response   ``fetch3_rsp_ready``      setup       0.871/0.870      0.398/0.398
Fetch response   ``fetch3_rsp_ready``      hold        1.853/1.855      0.770/0.770
Fetch response   ``fetch3_rsp_data[127]``  late out    4.441/4.442      1.789/1.788
Fetch response   ``fetch3_rsp_data[127]``  early out   3.899/3.900      1.562/1.562
AXI4 address     ``axi_arready``           setup       -0.042/-0.043    -0.001/-0.001
AXI4 address     ``axi_arready``           hold        2.393/2.394      0.977/0.977
AXI4 address     ``axi_araddr[31]``        late out    5.045/5.046      2.010/2.009
AXI4 address     ``axi_araddr[31]``        early out   4.371/4.372      1.726/1.726
AXI4 data        ``axi_rdata[63]``         setup       -1.928/-1.931    -0.758/-0.760
AXI4 data        ``axi_rdata[63]``         hold        2.482/2.484      0.992/0.992
AXI4 data        ``axi_rready``            late out    5.432/5.423      2.180/2.179
AXI4 data        ``axi_rready``            early out   4.482/4.483      1.807/1.807
Snoop            ``snoop_addr[27]``        setup       -1.373/-1.374    -0.611/-0.611
Snoop            ``snoop_addr[27]``        hold        1.977/1.978      0.866/0.866
Snoop            ``snoop_ready``           late out    5.402/5.397      2.146/2.145
Snoop            ``snoop_ready``           early out   4.367/4.367      1.744/1.744
APB3             ``apb_pwdata[31]``        setup       0.107/0.106      0.023/0.024
APB3             ``apb_pwdata[31]``        hold        0.143/0.143      0.077/0.077
APB3             ``apb_prdata[31]``        late out    1.720/1.719      0.703/0.703
APB3             ``apb_prdata[31]``        early out   1.358/1.358      0.552/0.552
===============  ========================  ==========  ===============  ===============

Setup and hold arcs agree within 3 ps, and no figure is more than 2 ps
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
``views_41`` on the netlist of ``icache_41`` found no path, while the same
queries found paths from the inputs to 7,794 register inputs and from
registers to all 639 timed outputs. With the shift constraints the same query
found one input, ``scan_en``, which reaches the enables of all eleven macros
and is timed there by the shift constraints. The query was not repeated on
``icache_42``, whose ECO rounds change only port 1's ready loop from
``fetch1_rsp_ready`` to ``fetch1_req_ready``, which reaches no macro pin. The port arcs therefore rest on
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
and the resets are driven directly. The chain lengths of layout ``icache_42``
are given below, as the flow's stitching report of that layout counts them.
The longest chain shifts in 67.65 us at 20 MHz.

=========  =========  ===================
Chains     Clock      Flops in each chain
=========  =========  ===================
0 to 14    ``clk``    1,352 or 1,353
15         ``pclk``   279
=========  =========  ===================

While ``scan_en`` is 1, the enable (``A_MEN``) of every one of the eleven SRAM
macros is held low, so no macro reads or writes during shift, and the macros
keep their contents through the shift. In the capture cycles of a scan test
(``scan_en`` 0, ``scan_mode`` 1) the enables are the functional ones, and the
macros run as in functional use, so a capture cycle can read or write a macro
(Instruction cache specification, section 3.3). The shift simulation on
the final netlist of ``icache_42`` (``make scan-enable-final``) finds each of
the 11 macro enables low at all 6,528 shift edges, and its planted case, one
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
(``make check-removed-cells``, which on layout ``icache_42`` found none of
the 23 among the 134,591 instances of the final netlist and the 286,224 of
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
