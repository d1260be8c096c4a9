===================================
Instruction cache integration notes
===================================

.. sectnum::

The instruction cache is delivered as one hardened block, ``icache``, for the
cluster top of the payload processor. The cores sit on its north side and the
cluster fabric on its south side. These notes give what the cluster top needs
to place, connect, power and time the block without its RTL. The ports and
their behaviour are specified in the Instruction cache interface.

Figures are taken from layout ``icache_32``, the release build of commit
1e7771d, and from two sets of views of it: the views of the release build
(``make views`` and ``make views-check`` there) and run ``views_4``, the same
steps on copies of the release's final files with the views scripts of
section 1.1, and from the release's sign-off run ``signoff_6`` on
``icache_32``. Each figure names its run. Each kind of figure stands in one
table, so that the tables can be refreshed from the final layout.

Release 1.1 goes out from layout ``icache_37`` (commit 1dfc4f8, sign-off
run ``signoff_7``), which differs from ``icache_32`` by the RTL change of
commit c72dfbb and a new placement. Its outline, pin sides and interfaces
are those of ``icache_32``; the pin map is generated from its abstract. Its
main sign-off figures are in the README's release section (setup 0.141 ns,
hold 0.131 ns, port-register skew 0.180 ns, worst IR drop 1.42%, all from
``signoff_7``). The other figures of these notes were taken on
``icache_32`` and have not been taken again on ``icache_37``.


Hand-off views
==============

``make views`` builds the views below into ``build/views`` from the final
routed database (``6_final.odb``, ``.def``, ``.sdc`` and ``.gds`` of the
layout). Run ``views_4`` took 2 min 47 s on three threads, and a second build
of the same views took 2 min 34 s with at most 1.0 GB in one process.

==========================  =================================================================
File                        Contents
==========================  =================================================================
``icache.gds``              Final layout, merged with the standard cell and SRAM layouts
``icache.v``                Final netlist with scan and voter cells, without physical-only
                            cells (155,199 filler cells and 47 antenna diodes left out,
                            133,522 instances kept)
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
layout ``icache_32`` the nominal file of ``views_4`` equals the typical SPEF
of sign-off run ``signoff_6`` apart from the date line, and so do the slow
and fast files (134,298 nets). The layout tool's own extraction, which run
``views_1`` used on ``icache_27``, gave 3.4% more wire capacitance and is no
longer used.

The SPEF holds the 47 antenna diodes (``ANTENNA_1`` to ``ANTENNA_47``) that
the netlist leaves out, so a timer that reads both warns about them and drops
their pin load (about 1.1 fF each). Of the drivers, 34 have no parasitics,
because their nets have no load: unused inputs (``fetchP_req_addr[3:0]``,
``apb_penable``, ``axi_rlast``, ``axi_rresp[0]``), the three unused outputs
of each of the four companion macros, and three clock buffers whose outputs
are unloaded.

The two SDC files are written from the constraints of the repository with
the final clock tree in place. Their port delays count from the clock pin of
one register near the mean clock arrival (``-reference_pin``), so they apply
to the flat netlist only. With the timing model, the top uses the budgets of
section 6.

``make views-check`` checks the views against the layout: the timing model
against flat timing (section 8.3), the abstract's pins (section 2), and the
netlist's instances against the DEF, with every physical-only cell left out
and every other instance kept. On ``views_4`` it took 2 min 47 s with
``-j 2``, and on the second build 3 min 9 s with at most 2.7 GB in one
process. ``make views-check-planted`` shows each kind of its checks failing
on a planted fault, and every planted case of ``views_4`` failed as it
should (1 min 3 s).

The views of the release build failed the check on one item, the early
delay of ``snoop_ready`` in the slow model (section 8.3). Those views were
written before the timer setting below, and only their three Liberty files
differ from those of ``views_4``. The abstract, netlist, GDS, SPEF and SDC
files of both are identical apart from date lines. The hand-off views are
those of run ``views_5``: ``make views`` and ``make views-check`` with the
present scripts, reading the release build's final database, which passed
all 62 items of the check.

Views scripts
-------------

The layout tool writes the timing model. By default its timer treats the
inputs of a gate that carry copies of one signal as switching together, and
takes time off the early edge for it. Sign-off times every input alone. In
layout ``icache_32`` the output NAND of the voter of ``snoop_ready`` drives
127 fF of port wire, and that credit took 0.29 ns off its early delay and
0.46 ns off its slew. ``flow/views.tcl`` therefore sources the timer
settings that ``tools/flow.mk`` names (``VIEWS_TIMER_TCL``) in every session
that reads the layout, and these time each input alone.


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
release views and run ``views_4`` passed all 975 pins, the two supply pins
included (696 on the north edge and 158 on the south edge on Metal2, 119 on
the west edge on Metal3).

The layout holds filler cells but no metal fill, so the density rules apply
once the chip is filled.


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
measures them on layout ``icache_32`` with each corner's scaled extraction
(the run of ``make checks`` in the release build). Each entry gives the mean
arrival and, in brackets, the spread from the earliest to the latest sink,
in ns. Port registers are those that a fetch port reaches or is reached
from. The macros are clocked ahead of the registers on purpose (Instruction
cache specification, section 18), by 0.41 ns at slow on this layout.

=======================  ======  ===============  ===============  ===============
Region                   Sinks   Slow             Typical          Fast
=======================  ======  ===============  ===============  ===============
``clk`` port 0           1581    3.334 (0.177)    2.058 (0.117)    1.342 (0.074)
``clk`` port 1           1581    3.349 (0.303)    2.062 (0.187)    1.339 (0.126)
``clk`` port 2           1581    3.321 (0.157)    2.049 (0.111)    1.335 (0.073)
``clk`` port 3           1581    3.361 (0.207)    2.075 (0.135)    1.349 (0.080)
``clk`` port registers   7330    3.339 (0.427)    2.059 (0.268)    1.345 (0.173)
``clk`` middle band      13649   3.369 (0.559)    2.080 (0.355)    1.360 (0.231)
``clk`` macros           11      2.934 (0.208)    1.835 (0.191)    1.227 (0.156)
``pclk``                 261     0.717 (0.015)    0.454 (0.014)    0.310 (0.010)
=======================  ======  ===============  ===============  ===============

The block's port budgets (section 6) count from the mean arrival of its own
registers, not from the clock pin. For the budgets to hold as they stand,
the cluster's tree must reach the block's ``clk`` pin earlier than the cores'
registers by the port register mean above (3.339 ns at slow, 1.345 ns at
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
workload, sign-off run ``signoff_6`` on layout ``icache_32``).

=====  ============  ====================  ==========================
Rail   Limit         Block, ``signoff_6``  Left to the cluster's grid
=====  ============  ====================  ==========================
VDD    3% (36.0 mV)  1.40% (16.8 mV)       1.60% (19.2 mV)
VSS    3% (36.0 mV)  1.41% (16.9 mV)       1.59% (19.1 mV)
=====  ============  ====================  ==========================

The block's figures are estimates, because the eleven SRAM macros are seen
through their LEF abstracts and the drop inside their own grids is not
included. The worst points lie near the middle of the core (16.8 mV at
(1945.20, 760.11) on VDD, 16.9 mV at (2022.94, 1141.82) on VSS).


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
ns of the cycle (0.78 to 0.83 ns in the slow timing model with its 5% derate,
an ideal input edge and a 20 fF load, run ``views_4``). The core's side of that path must fit in the two budgets of 3.2
ns, from its own register to ``rsp_ready`` and from ``req_ready`` to its own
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

The clock arcs of the model, in ns, are listed below (run ``views_4``). The
clock tree arcs give the earliest and latest arrival at a sink of the tree,
the macros included.

====================================  ========  ========  ========
Arc                                   Slow      Typical   Fast
====================================  ========  ========  ========
``clk`` min clock tree path           2.586     1.592     1.061
``clk`` max clock tree path           3.434     2.145     1.422
``clk`` minimum period                7.877     4.817     3.172
``pclk`` min clock tree path          0.654     0.409     0.275
``pclk`` max clock tree path          0.688     0.434     0.296
====================================  ========  ========  ========

The minimum period is the layout tool's own figure, without clock
uncertainty. The release views give the same clock tree arcs and a minimum
period 0.02 to 0.03 ns longer (7.899 ns at slow), because their timer still
treated a voter's inputs as switching together. The block's internal timing
passes sign-off's timing checks in run ``signoff_6`` on layout ``icache_32``
(setup slack 0.125 ns at slow with 0.25 ns uncertainty, hold slack 0.137 ns
at fast), though that run as a whole is not SIGNOFF PASS. The top does not
need to time inside the block.

Check against flat timing
-------------------------

``make views-check`` times one input and one output of each interface in the
final netlist with each corner's SPEF and the constraints that the model was
written from, and the same ports at the model, both in OpenROAD. Inputs get an
ideal edge and no clock uncertainty, and outputs a 20 fF load. The figures are
the input's setup and hold arcs to its first register and the output's late
and early delay from ``clk`` or ``pclk``, in ns. A model figure may be at most
20 ps optimistic, the error that would hide a miss at the top, and at most
0.25 ns pessimistic. Run ``views_4`` gave the figures below, and every one
passed.

===============  ========================  ==========  ===============  ===============
Interface        Port                      Figure      Slow model/flat  Fast model/flat
===============  ========================  ==========  ===============  ===============
Fetch request    ``fetch0_req_addr[31]``   setup       -0.551/-0.552    -0.328/-0.329
Fetch request    ``fetch0_req_addr[31]``   hold        1.418/1.418      0.664/0.664
Fetch request    ``fetch0_req_ready``      late out    6.793/6.784      2.804/2.803
Fetch request    ``fetch0_req_ready``      early out   5.028/5.028      2.008/2.009
Fetch response   ``fetch3_rsp_ready``      setup       0.572/0.571      0.250/0.249
Fetch response   ``fetch3_rsp_ready``      hold        1.933/1.934      0.781/0.781
Fetch response   ``fetch3_rsp_data[127]``  late out    5.007/5.008      1.972/1.971
Fetch response   ``fetch3_rsp_data[127]``  early out   4.339/4.339      1.698/1.697
AXI4 address     ``axi_arready``           setup       0.111/0.110      -0.001/-0.002
AXI4 address     ``axi_arready``           hold        2.305/2.306      0.945/0.945
AXI4 address     ``axi_araddr[31]``        late out    4.817/4.817      1.939/1.938
AXI4 address     ``axi_araddr[31]``        early out   4.040/4.042      1.617/1.618
AXI4 data        ``axi_rdata[63]``         setup       -1.768/-1.771    -0.703/-0.706
AXI4 data        ``axi_rdata[63]``         hold        2.353/2.354      0.951/0.952
AXI4 data        ``axi_rready``            late out    4.924/4.925      1.978/1.977
AXI4 data        ``axi_rready``            early out   4.079/4.081      1.628/1.630
Snoop            ``snoop_addr[27]``        setup       -1.621/-1.622    -0.670/-0.670
Snoop            ``snoop_addr[27]``        hold        2.198/2.199      0.910/0.910
Snoop            ``snoop_ready``           late out    6.111/6.107      2.380/2.380
Snoop            ``snoop_ready``           early out   5.022/5.022      1.926/1.928
APB3             ``apb_pwdata[31]``        setup       0.274/0.274      0.079/0.079
APB3             ``apb_pwdata[31]``        hold        -0.010/-0.010    0.024/0.024
APB3             ``apb_prdata[31]``        late out    1.701/1.700      0.699/0.698
APB3             ``apb_prdata[31]``        early out   1.369/1.369      0.557/0.557
===============  ========================  ==========  ===============  ===============

Setup and hold arcs agree within 3 ps, and no figure is more than 1 ps
optimistic or more than 9 ps pessimistic. The same check shows that the
model's delay arcs carry no derate (section 8.1). Only these 12 ports were
compared.

The views of the release build gave the same setup and hold figures, but
output figures up to 0.40 ns pessimistic, because their timer treated the
two inputs of each voter's output NAND as switching together (section 1.1).
One item failed, as below, and the other 23 items of the slow corner and
all 24 of the fast corner passed.

===============  ==================  ==========  ===============  ===============
Interface        Port                Figure      Slow model/flat  Result
===============  ==================  ==========  ===============  ===============
Snoop            ``snoop_ready``     early out   4.621/5.022      Failed, 0.402 ns
                                                                  pessimistic
AXI4 data        ``axi_rready``      early out   3.858/4.081      Passed, 0.224 ns
                                                                  pessimistic
AXI4 address     ``axi_araddr[31]``  early out   3.855/4.042      Passed, 0.187 ns
                                                                  pessimistic
===============  ==================  ==========  ===============  ===============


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

No port arc passes through an SRAM macro, since every macro pin is registered
inside the block (a query of every input to every macro pin, and of every
macro pin to every output, found no path on layout ``icache_27`` and again
on ``icache_32``, while the same queries found paths to and from registers).
The port arcs therefore rest on standard cell views alone. The clock tree and period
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
``scan_en``        in   1      1 while the chains shift, test enable of clock gates
``scan_in``        in   16     Chain inputs
``scan_out``       out  16     Chain outputs
=================  ===  =====  ===================================================

In shift mode ``scan_mode`` and ``scan_en`` are 1, both clocks run at 20 MHz
and the resets are driven directly. The chain lengths of layout ``icache_32``
are given below. The longest chain shifts in 66.60 us at 20 MHz.

=========  =========  ===================
Chains     Clock      Flops in each chain
=========  =========  ===================
0 to 14    ``clk``    1,331 or 1,332
15         ``pclk``   261
=========  =========  ===================

The SRAM enables are not held while ``scan_en`` is 1, so shifting can write
the macros, and their contents are not kept through a scan test.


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
* Three clock buffers of layout ``icache_32`` drive no load
  (``clk_tree_4_5``, ``clk_tree_4_25`` and ``clk_tree_4_28``, five on
  ``icache_27``, which sign-off passed with them). They cost only their area
  and leakage.
