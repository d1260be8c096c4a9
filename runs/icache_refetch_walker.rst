Refetch and walker fixes after RTL freeze
=========================================

Three directed cases were added to the testbench for behaviour that the
specification states but no run had reached: a flush against the parity
refetch of a locked line, the walker's clear of its line's other way against
installs and flushed misses of that way, and a parity refetch while every
miss slot is busy. They were run in the four-state simulator on the frozen
RTL (commit 4b3e2fb, RTL of commit 0d847c7) with seed 1. Verilator builds of
the bench through ``tools/bench.mk`` did not finish within 30 minutes on the
busy machine, so the two-state results below come from sign-off's bench
check, which builds the bench its own way.

Cause
-----

The flush run failed 10 checks. A locked line was given a data error and
port 0 was flushed a set number of edges after its request. When the flush
came while the refetch's miss slot was still queued, the refill engine freed
the slot, as it does for any queued miss with no waiting port, although the
way had already been invalidated when the slot was taken::

  ERROR 99524.0 ns cycle 12440: locked line after its refetch was flushed at edge 7: line 00380b5 was read from memory, expected a hit
  ERROR 143828.0 ns cycle 17978: locked line after its refetch was flushed at edge 8 with every fill buffer busy: line 00380bc was read from memory, expected a hit

With the fill buffers free only edge 7 failed. With all four busy the slot
waited in the queue, and every flush until a buffer freed lost the line. The
locked way then stayed invalid while locked.

The preload run failed 3 checks. A walker fill that finds its line in
another way K clears K when it installs, unless K has been written since the
walker's lookup. The RTL cancelled that clear when a later miss reserved K,
not when something was installed into K::

  ERROR 96860.0 ns cycle 12107: line installed in the old way of a walker line: line 006c158 was read from memory, expected a hit
  ERROR 104204.0 ns cycle 13025: walker line after a flushed miss of its old way: line 006c25a was read from memory, expected a hit
  ERROR 104452.0 ns cycle 13057: walker line beside a flushed miss of its old way, ERR_TAG: register 060 reads 00000001, expected 00000000 (mask ffffffff)

In the first case a miss that had reserved K before the walker's lookup
installed into K, and the walker's clear then removed it. In the second a
miss reserved K after the lookup and its port was flushed while it was
queued, so it never installed, and the walker left its line valid in two
ways. The next lookup counted a multiple hit with no fault injected. No
stale data was delivered in either case.

The third case, a refetch while eight misses hold every slot, passed. Two
deliberate faults in a scratch copy of the RTL (the line invalidated even
when the refetch finds no slot; no replay of such a refetch) were each
caught by it.

Fix
---

A refetch slot now carries its kind and is not freed when a flush clears its
last waiting bit, as a walker slot already was, so it reads the line into
its way again. The walker's clear of way K is cancelled by an install into
set S, way K: by the tag pipe while the walker's lookup is in the pipe (the
same install checks as a refetch's clear, up to the refill intake), by the
refill engine at the edge that takes the walker's slot, and by the refill
engine for the slot afterwards. A reservation no longer cancels it (commit
d296a09).

Results
-------

With the fix the three runs pass in the four-state simulator, and sign-off's
bench check of commit d296a09 passes every run (16 of 16 items). The
synthesized netlist is proved equal to the RTL. Run ``icache_27`` is ``make
layout`` on that netlist with the flow of ``icache_26``, and a second build
in another folder gave the same final DEF.

The following table gives the figures before and after. Overflow is that of
the first global route.

==============================  ==========  ==========
Figure                          icache_26   icache_27
==============================  ==========  ==========
Cells after synthesis           98,389      99,686
Logic cells                     95,273      96,253
Flops                           20,162      20,186
Standard cell area (um2)        1,681,789   1,696,860
Setup after placement (ns)      -1.886      -1.343
Setup after the clock tree      +0.079      +0.120
Setup at global route           +0.112      +0.164
Hold at global route, fast      +0.059      +0.030
Overflow (tracks)               0           1
Router DRC violations           0           0
Final setup, slow (ns)          +0.033      +0.028
Final hold, fast (ns)           +0.103      +0.083
==============================  ==========  ==========

The final setup figures are the flow's metrics. Its corner report gives
-0.002 ns at the slow corner for ``icache_27``, on its own scaled
extraction. The one overflowing edge lies just north of bank 1's first data
macro at x = 2,786 um, usage 28 of a capacity of 28, the same edge as in
``icache_25``. Detailed routing ends with no violation. The overflow is
listed in ``signoff/pending``. The floorplan check still fails only its
slice item, and the removed-cell check, the copy check (4,746 copied bits,
4,830 voted bits), the scan shift through 16 chains and the routed netlist's
equivalence to the RTL pass on ``icache_27``. The pictures of
this run were replaced by those of ``icache_32`` (``icache_slot_order.rst``).

Not checked
-----------

The protocol models leave out the walker, flush and the miss queue, so
neither fault was within their reach, and they were not extended. The new
cases were not run in the upset bench. Whole sign-off on ``icache_27`` is in
``icache_signoff.rst``.
