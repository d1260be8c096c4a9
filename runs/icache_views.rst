Hand-off views of layout icache_27
==================================

Three views runs were made on layout ``icache_27`` with ``make views``,
reading the final database of the main build read-only. Run ``views_1`` used
the views scripts as they stood, run ``views_2`` the scripts after the
extraction fix below, from an empty views folder, and run ``views_3`` added
the open strap ends of the abstract. ``make -j 2 views-check`` was run on
``views_2`` (3 min 36 s) and on ``views_3`` (4 min 29 s), and
``make views-check-planted`` on its planted cases (1 min 26 s on
``views_3``).

Parasitics
----------

Run ``views_1`` extracted the layout in the layout tool, in each corner's
session. Its typical SPEF held 132,496 nets and 1644.83 pF of wire
capacitance, while sign-off's typical SPEF of the same layout (run
``signoff_5``) held 132,477 nets and 1590.77 pF, 3.4% less. Sign-off reads
``6_final.def`` into OpenROAD and extracts it there with the platform's
rules. The same extraction in OpenROAD gave a file equal to sign-off's
apart from its date line, so the views now extract once in OpenROAD from the
DEF and scale a copy for each corner through ``C_UNIT`` (1.12 slow, 0.88
fast), as sign-off does.

The following table compares the two runs.

================================  ===========  ===========  =============
Figure                            ``views_1``  ``views_2``  ``signoff_5``
================================  ===========  ===========  =============
Nets in the SPEF                  132,496      132,477      132,477
Wire capacitance, typical (pF)    1644.83      1590.77      1590.77
Slow model, ``clk`` period (ns)   7.888        7.921        none
Build time of ``make views``      2 min 22 s   3 min 32 s   none
================================  ===========  ===========  =============

Timing model
------------

The first run of the check compared each model figure with flat timing in
OpenROAD within 20 ps either way. Setup and hold of the inputs agreed within
4 ps, except at ``fetch3_rsp_ready`` (below), and every output missed by 2
to 5%. The clock-to-output arcs of the model equal the
flat delays divided by the late derate (1.05) or the early derate (0.95),
for example 4.658 ns against 4.891 ns late at ``fetch3_rsp_data[127]``, slow.
The model's delay arcs therefore carry no on-chip variation, while its setup
and hold arcs do. That is the right form for a top that derates cell delays
and not checks, as the block's constraints do, so the check now times the
model with those derates, and the integration notes tell the top to do the
same.

The first run also counted the constraints' own port delays into the flat
figures, through the paths from ``rsp_ready`` to ``req_ready``: against the
output delay of ``fetch3_req_ready`` at ``fetch3_rsp_ready``, and from the
input delay of ``fetch0_rsp_ready`` at ``fetch0_req_ready``. The check now gives delays to the probed ports alone. Removing
the constraints' delays that have a reference pin after they were read
crashed OpenROAD (signal 11 in ``enqueueRefPinInputDelays``), so they are
left out when the constraints are read.

With these changes every figure passed, no figure more than 2 ps optimistic.
The netlist held 131,703 instances, each master as often as in the DEF, and
none of the 154,737 physical-only instances (154,693 filler cells and 44
antenna diodes).
Output delays are up to 0.192 ns pessimistic (``axi_araddr[31]`` early at
slow), because the layout tool's timer, which writes the model, gives a
voter gate driving a long port wire a wider spread between early and late
delay than OpenROAD does (0.103 against 0.213 ns early at the gate of that
path). The
tolerance is 20 ps optimistic and 0.25 ns pessimistic.

Abstract
--------

The supply's TopMetal2 straps end 3.66 um inside the west and east edges,
where the cluster's grid joins them, and the layout holds no metal in that
gap. The abstract of ``views_2`` blocked TopMetal2 over the whole die, gap
included, so the cluster's grid could not reach a strap end without crossing
an obstruction. Run ``views_3`` opens the gap in line with each of the 34
straps at both ends (68 windows, 71 obstruction rectangles on TopMetal2) and
leaves every other layer blocked over the die. Its timing model, SPEF, SDC
and netlist gave the same check figures as ``views_2``, every one of the 24
rows of each corner equal.

Planted cases
-------------

Each planted case failed with a line naming its item, as below.

==================================  ==============================================================
Case                                Failing line
==================================  ==============================================================
``axi_rdata[7]`` mirrored north     ``FAIL pin axi_rdata[7]`` ... edge north in the abstract,
                                    south in the DEF
TopMetal2 strap end gaps blocked    ``FAIL obstruction TopMetal2`` 372 of 18164 points wrong
``sg13g2_fill_1`` in the netlist    ``FAIL netlist sg13g2_fill_1`` 1 instances of a physical-only
                                    cell in the netlist
Setup arc of ``snoop_addr[27]``     ``FAIL fast_1p32V_m40C setup snoop_addr[27]`` model -1.106
scaled by 1.5                       flat -0.737 ns (-0.369, optimistic)
Model file missing                  ``FAIL run`` VIEWS_CHECK_MODEL: no file ...
==================================  ==============================================================

Not run
-------

No views of the shift mode were made beyond its SDC. The typical corner's
model was not compared with flat timing. The open strap ends were not tried
in a cluster top.
