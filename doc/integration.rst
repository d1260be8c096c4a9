===================================
Instruction cache integration notes
===================================

.. sectnum::

The instruction cache is delivered as one hardened block, ``icache``, for the
cluster top of the payload processor. The cores sit on its north side and the
cluster fabric on its south side. These notes give what the cluster top needs
to place, connect, power and time the block without its RTL. The ports and
their behaviour are specified in the Instruction cache interface.

Release 1.2 goes out from layout ``icache_eco`` (flow variant ``eco``), the
SRAM scan hold ECO on ``icache_37``, the routed layout of release 1.1. The
ECO adds eleven ``sg13g2_nor2b_1`` gates, one at the enable pin of each SRAM
macro, and removes four clock buffers that drove no load. No cell was moved.
The outline, pins and power grid are those of ``icache_37``, so the pin map,
which is generated from the abstract of ``icache_37``, holds unchanged.

Every figure of these notes is taken from layout ``icache_eco`` or from its
hand-off views, which ``make eco-views`` builds. Each figure names its run,
either a make target run on the ECO layout or the ECO's sign-off run
``icache_eco``. Each kind of figure stands in one table, so that the tables
can be refreshed from the final layout.


Hand-off views
==============

``make eco-views`` builds the views below into ``build/views`` from the
final routed database of the ECO layout (``6_final.odb``, ``.def``, ``.sdc``
and ``.gds`` of flow variant ``eco``) and the ECO's constraints.
``make views`` builds the same files from the frozen layout.

==========================  =================================================================
File                        Contents
==========================  =================================================================
``icache.gds``              Final layout, merged with the standard cell and SRAM layouts
``icache.v``                Final netlist with scan and voter cells, without physical-only
                            cells (154,398 filler cells and 53 antenna diodes left out,
                            134,937 instances kept)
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
typical, 0.88 at fast), with resistance unchanged, as sign-off does. For
layout ``icache_eco`` the nominal file of ``make eco-views`` equals the
typical SPEF of sign-off run ``icache_eco`` apart from the date line, and so
do the slow and fast files (135,716 nets). The layout tool's own extraction
differs from sign-off's and is not used.

The SPEF holds the 53 antenna diodes (``ANTENNA_1`` to ``ANTENNA_53``) that
the netlist leaves out, so a timer that reads both warns about them and drops
their pin load (about 1.1 fF each). Of the drivers, 31 have no parasitics,
because their nets have no load. They are the 19 unused inputs
(``fetchP_req_addr[3:0]``, ``apb_penable``, ``axi_rlast``, ``axi_rresp[0]``)
and read data bits 13 to 15 of each of the four companion macros, which are
written as zero and never read. No standard cell drives an unloaded net,
since the ECO removed the four unloaded clock buffers of ``icache_37``.

The two SDC files are written from the constraints of the repository with
the final clock tree in place. Their port delays count from the clock pin of
one register near the mean clock arrival (``-reference_pin``), so they apply
to the flat netlist only. With the timing model, the top uses the budgets of
section 6.

``make views-check`` checks the views against the layout: the timing model
against flat timing (section 8.3), the abstract's pins (section 2), and the
netlist's instances against the DEF, with every physical-only cell left out
and every other instance kept. On the views of ``make eco-views``,
``make views-check FLOW_VARIANT=eco`` passed all 62 items in 5 min 51 s on
one thread. ``make views-check-planted`` shows each kind of its checks failing
on a planted fault, and with ``FLOW_VARIANT=eco`` each of its five planted
cases failed as it should, naming the planted item (1 min 16 s).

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

The abstract blocks every layer over the whole die, except the gaps at the
supply strap ends (section 4), so the cluster's wires reach the block only at
its pins. ``make views-check`` compares every pin of the abstract with the
final DEF (name, direction, layer, shapes within 0.005 um and edge), the
outline, and the obstructions at 18,164 sample points of each layer. The
views of ``make eco-views`` passed all 975 pins in
``make views-check FLOW_VARIANT=eco``, the two supply pins included (696 on
the north edge and 158 on the south edge on Metal2, 119 on the west edge on
Metal3).

The layout holds filler cells and the flow's metal fill on every layer from
Metal1 to TopMetal2 (188,394 fill shapes in the final DEF of ``icache_eco``).


Clocks
======

The clocks enter on the west edge at the pins below, on Metal3.

==========  =============  ===========  ==============================================
Pin         Position (um)  Frequency    Relation
==========  =============  ===========  ==============================================
``clk``     y = 1005.48    125 MHz      Core clock, twice the SDRAM clock
``pclk``    y = 1113.84    25 MHz       Asynchronous to ``clk``
==========  =============  ===========  ==============================================

Both clocks run at 20 MHz in scan shift. No port runs on a divided clock, so
the cluster presents the AXI4 and snoop interfaces on ``clk`` itself. A bridge
to a fabric on the SDRAM clock belongs to the cluster.

Each clock has its own tree inside the block. The insertion delay from the
pin and its spread are listed below by region, as ``make eco-clock-report``
measures them on layout ``icache_eco`` with each corner's extraction. Each
entry gives the mean arrival and, in brackets, the spread from the earliest
to the latest sink, in ns. Port registers are those that a fetch port
reaches or is reached from. The macros are clocked ahead of the registers
on purpose (Instruction cache specification, section 18), by 0.42 ns at
slow on this layout.

=======================  ======  ===============  ===============  ===============
Region                   Sinks   Slow             Typical          Fast
=======================  ======  ===============  ===============  ===============
``clk`` port 0           1581    3.389 (0.258)    2.092 (0.158)    1.363 (0.085)
``clk`` port 1           1581    3.393 (0.268)    2.092 (0.164)    1.361 (0.096)
``clk`` port 2           1581    3.355 (0.203)    2.073 (0.127)    1.354 (0.074)
``clk`` port 3           1581    3.401 (0.224)    2.098 (0.133)    1.366 (0.075)
``clk`` port registers   7330    3.350 (0.322)    2.067 (0.206)    1.351 (0.137)
``clk`` middle band      13649   3.371 (0.360)    2.082 (0.226)    1.362 (0.144)
``clk`` macros           11      2.933 (0.134)    1.819 (0.137)    1.201 (0.118)
``pclk``                 261     1.196 (0.031)    0.752 (0.020)    0.512 (0.013)
=======================  ======  ===============  ===============  ===============

The block's port budgets (section 6) count from the mean arrival of its own
registers, not from the clock pin. For the budgets to hold as they stand,
the cluster's tree must reach the block's ``clk`` pin earlier than the cores'
registers by the port register mean above (3.350 ns at slow, 1.351 ns at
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
below. Each strap is 2.2 um wide and ends 3.66 um inside the west and east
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
workload, sign-off run ``icache_eco`` on layout ``icache_eco``).

=====  ============  ======================  ==========================
Rail   Limit         Block, ``icache_eco``   Left to the cluster's grid
=====  ============  ======================  ==========================
VDD    3% (36.0 mV)  1.39% (16.7 mV)         1.61% (19.3 mV)
VSS    3% (36.0 mV)  1.42% (17.0 mV)         1.58% (19.0 mV)
=====  ============  ======================  ==========================

The block's figures are estimates, because the eleven SRAM macros are seen
through their LEF abstracts and the drop inside their own grids is not
included. The worst points lie near the middle of the core's length, in its
northern part (16.7 mV at (2086.11, 1190.87) on VDD, 17.0 mV at (1971.33,
1149.33) on VSS). With the same activity the block draws 173.1 mW at the
typical corner (sign-off run ``icache_eco``).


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
            ``rsp_valid``, ``snoop_ready``,              ``pclk`` running, so that the bridge can
            ``axi_arvalid`` and ``axi_rready`` are 0.    refuse APB accesses. No response is to
            APB accesses complete at once with           be expected for any fetch request made
            ``apb_pslverr`` = 1 and no effect            before or during the reset
``prst_n``  The APB3 bridge alone is reset and takes no  The APB master in reset or idle, since an
            access. Fetch, AXI4 and snoop go on, and     access is held with ``apb_pready`` low
            the registers keep their values              until the bridge is released
==========  ===========================================  ==========================================

After ``rst_n`` rises, ``req_ready``, ``snoop_ready`` and ``axi_rready`` rise
at the third ``clk`` edge, or at the fourth when the rise falls close to an
edge. The APB3 bridge refuses accesses until its copy of ``rst_n`` is released
at the second or third ``pclk`` edge after the rise. After ``prst_n`` rises,
the bridge takes accesses from the second or third ``pclk`` edge. The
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
ns of the cycle (0.78 to 0.84 ns in the slow timing model of
``make eco-views`` with its 5% derate, an ideal input edge and a 20 fF
load). The core's side of that path must fit in the two budgets of 3.2 ns,
from its own register to ``rsp_ready`` and from ``req_ready`` to its own
register. The core must not make ``rsp_ready`` depend on ``req_ready``, which
would close a loop.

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
``prst_n``, clock-to-output arcs on 639 outputs, the combinational arc from
``rsp_ready`` to ``req_ready`` of each fetch port, and the clock tree, pulse
width and period arcs of both clocks. The tables are indexed by input
transition and output load, and hold no driver or load of their own.

The delay arcs leave out the constraints' on-chip variation, and the setup
and hold arcs include it. The cluster must therefore derate cell delays as
the block's constraints do (``set_timing_derate -early 0.95`` and ``-late
1.05``, which do not act on timing checks), and must not derate the model's
checks again. Early delays stand in the timing groups that carry an
``sdf_cond``, late delays in the others, so a timer takes the earliest of
both for hold and the latest for setup, as OpenSTA does.

Clock arcs
----------

The clock arcs of the model, in ns, are listed below (``make eco-views``).
The clock tree arcs give the earliest and latest arrival at a sink of the
tree, the macros included, at an ideal clock edge, the earlier of rise and
fall for the minimum and the later for the maximum.

====================================  ========  ========  ========
Arc                                   Slow      Typical   Fast
====================================  ========  ========  ========
``clk`` min clock tree path           2.622     1.605     1.065
``clk`` max clock tree path           3.385     2.111     1.408
``clk`` minimum period                7.890     4.842     3.242
``pclk`` min clock tree path          1.112     0.700     0.470
``pclk`` max clock tree path          1.175     0.737     0.497
====================================  ========  ========  ========

The minimum period is the layout tool's own figure, without clock
uncertainty. The block's internal timing passes sign-off's slack check in
run ``icache_eco`` (setup slack 0.123 ns at slow with 0.25 ns uncertainty,
hold slack 0.131 ns at fast), though that run as a whole is not SIGNOFF
PASS. The top does not need to time inside the block.

Check against flat timing
-------------------------

``make views-check`` times one input and one output of each interface in the
final netlist with each corner's SPEF and the constraints that the model was
written from, and the same ports at the model, both in OpenROAD. Inputs get an
ideal edge and no clock uncertainty, and outputs a 20 fF load. The figures are
the input's setup and hold arcs to its first register and the output's late
and early delay from ``clk`` or ``pclk``, in ns. A model figure may be at most
20 ps optimistic, the error that would hide a miss at the top, and at most
0.25 ns pessimistic. ``make views-check FLOW_VARIANT=eco`` gave the
figures below, and every one passed.

===============  ========================  ==========  ===============  ===============
Interface        Port                      Figure      Slow model/flat  Fast model/flat
===============  ========================  ==========  ===============  ===============
Fetch request    ``fetch0_req_addr[31]``   setup       -0.583/-0.586    -0.265/-0.267
Fetch request    ``fetch0_req_addr[31]``   hold        1.455/1.456      0.614/0.615
Fetch request    ``fetch0_req_ready``      late out    6.963/6.954      2.809/2.807
Fetch request    ``fetch0_req_ready``      early out   5.128/5.128      2.075/2.075
Fetch response   ``fetch3_rsp_ready``      setup       0.960/0.959      0.359/0.359
Fetch response   ``fetch3_rsp_ready``      hold        1.837/1.837      0.757/0.757
Fetch response   ``fetch3_rsp_data[127]``  late out    5.323/5.319      2.073/2.072
Fetch response   ``fetch3_rsp_data[127]``  early out   4.587/4.587      1.779/1.779
AXI4 address     ``axi_arready``           setup       0.187/0.186      0.058/0.058
AXI4 address     ``axi_arready``           hold        2.270/2.270      0.942/0.942
AXI4 address     ``axi_araddr[31]``        late out    5.137/5.137      2.048/2.048
AXI4 address     ``axi_araddr[31]``        early out   4.302/4.306      1.711/1.712
AXI4 data        ``axi_rdata[63]``         setup       -1.634/-1.635    -0.656/-0.656
AXI4 data        ``axi_rdata[63]``         hold        2.266/2.267      0.920/0.919
AXI4 data        ``axi_rready``            late out    5.187/5.182      2.056/2.055
AXI4 data        ``axi_rready``            early out   4.306/4.307      1.707/1.708
Snoop            ``snoop_addr[27]``        setup       -1.682/-1.683    -0.706/-0.706
Snoop            ``snoop_addr[27]``        hold        2.252/2.253      0.944/0.944
Snoop            ``snoop_ready``           late out    4.984/4.985      1.995/1.994
Snoop            ``snoop_ready``           early out   4.144/4.145      1.656/1.658
APB3             ``apb_pwdata[31]``        setup       -0.218/-0.218    -0.102/-0.102
APB3             ``apb_pwdata[31]``        hold        0.541/0.540      0.232/0.232
APB3             ``apb_prdata[31]``        late out    2.842/2.841      1.121/1.120
APB3             ``apb_prdata[31]``        early out   2.338/2.338      0.917/0.917
===============  ========================  ==========  ===============  ===============

Setup and hold arcs agree within 3 ps, and no figure is more than 1 ps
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
  port path crosses between the clocks, except the reset inputs, which have
  recovery arcs to both.
* 46 pins have no arcs: inputs that no register reads (``fetchP_req_addr[3:0]``,
  ``apb_penable``, ``axi_rlast``, ``axi_rresp[0]``), outputs tied to
  constants (``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``,
  ``axi_arprot``, ``axi_arlock``, ``axi_araddr[3:0]``), and the two test mode
  inputs.
* It holds no crosstalk and no effect of IR drop, like the block's sign-off.

No port arc passes through an SRAM macro in the functional mode, since every
macro pin is registered inside the block. The only exception is the hold
gate at each macro's enable, whose second input is ``scan_en``, which the
functional mode holds at 0. A query of every input to every macro pin, and
of every macro pin to every output, with the functional constraints of
``make eco-views`` on layout ``icache_eco`` found no path, while the same
queries found paths to and from registers. With the shift constraints the
same query found one input, ``scan_en``, which reaches the eleven enables
and is timed there by ``make eco-enable-timing``. The port arcs therefore
rest on standard cell views alone. The clock tree and period
arcs include the macros. At the fast corner they rest on the kit's fast SRAM
views, which are characterized at -55 C rather than -40 C, so those figures
are estimates. The kit has slow, typical and fast views of all three macro
types, so no figure rests on a typical-only SRAM view.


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
and the resets are driven directly. The chain lengths of layout
``icache_eco`` are given below, as ``make eco-scan-shift`` counts and shifts
them on its final netlist. The longest chain shifts in 66.60 us at 20 MHz.

=========  =========  ===================
Chains     Clock      Flops in each chain
=========  =========  ===================
0 to 14    ``clk``    1,331 or 1,332
15         ``pclk``   261
=========  =========  ===================

While ``scan_en`` is 1, the enable (``A_MEN``) of every one of the eleven
SRAM macros is held low, so no macro reads or writes during shift, and the
macros keep their contents through the shift. In the capture cycles of a
scan test (``scan_en`` 0, ``scan_mode`` 1) the enables are the functional
ones, and the macros run as in functional use, so a capture cycle can read
or write a macro (Instruction cache specification, section 3.3). In the run
of ``make eco-scan-shift`` on the final netlist of ``icache_eco`` every
enable stayed low at all 6,372 shift edges.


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
(``make check-removed-cells``).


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
