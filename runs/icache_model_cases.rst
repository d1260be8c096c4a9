Directed cases from the refill model
====================================

The refill protocol model (Instruction cache specification, section 14)
gave two traces that no directed test covered. Both are written into the
testbench as the run ``model_cases``, from the specification and at the
ports only. The run is not in the sign-off run list of ``design.json``,
because its second case fails on the present RTL and a failing run there
would stop the judgement of the mutants and gate-level checks. It runs in
the four-state simulator with ``make bench-poppy BENCH_TESTS=model_cases``.

Cases
-----

Case A is the model's counterexample CE-6 without a flush. A line resident
in way 0 with ``LOCK`` at 0xE is walked into way 3 with its read held, and a
miss of another line of the set then reserves way 0 and is held. After the
walk ends, the line must hit with the other line's read still held, and
once that is released both lines hit and every error counter reads zero.

Case B is the trace of ``make -C model/murphi handoff``. Line O sits in
locked way 3 with a data bit flipped, and line N of the same set is walked
into way 3 with its read held. N's read is released and O is requested at
each edge from 0 to 12 after the release, from a fresh set each time. The
specification (section 7.4) allows at most one of the walker fill and O's
refetch to install into way 3. Installs are counted from ``snoop_ready``
going low and refetches from ``ERR_DATA``.

Results
-------

The following table gives the results in the four-state simulator on the
RTL of commit 49452d4, with the testbench of commit 017f9e2.

==========  ============  ================================================
Seed        Case A        Case B
==========  ============  ================================================
1           passes        fails at offsets 0 and 1, passes at 2 to 12
2           passes        fails at offsets 0 and 1, passes at 2 to 12
==========  ============  ================================================

At offset 0 and seed 1, O's request was taken one edge after N's read was
released, N's install pulled ``snoop_ready`` low 6 edges later, O's refetch
read address was taken at edge 10 and its install pulled ``snoop_ready``
low at edge 34. N's later fetch missed and was read from memory, and O hit
in way 3: N was installed into its locked way and then overwritten by O's
refetch. At offsets 2 to 4 the refetch only delivered O, and from offset 5
on O missed after N's install, as the specification gives.

On a copy of the RTL with only the walker clear of commit d296a09 taken
back, case A fails at both seeds (line read from memory where a hit was
expected, ``ERR_TAG`` at 1), so it catches the fault that change fixed.

The twelve sign-off runs, run once each in the same simulator with seed 1
on the new testbench, end BENCH PASS with no error.

Cause and status
----------------

The check of a fill's own install against installs since its lookup
(``installed5`` in the tag pipe) covers only the first three edges after
the tag read, and the later checks cover only the clears. A refetch whose
lookup read the tags before the walker's install therefore writes its
line over the walker's. The fault loses a locked line; it delivers no
stale data. It is not fixed, and it stands in ``signoff/pending`` as
``model_cases``. The layout and sign-off runs of this revision contain it.
