Directed cases from the refill model
====================================

The refill protocol model (Instruction cache specification, section 14)
gave two traces that no directed test covered. Both are written into the
testbench as the run ``model_cases``, from the specification and at the
ports only. Until the fix below the run was kept out of the sign-off run
list of ``design.json``, because its second case failed and a failing run
there would stop the judgement of the mutants and gate-level checks. It
runs in the four-state simulator with ``make bench-poppy
BENCH_TESTS=model_cases``.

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
RTL of commit 49452d4, before the fix, with the testbench of commit 017f9e2.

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

Cause
-----

The check of a fill's own install against installs since its lookup
(``installed5`` in the tag pipe) covered only the first three edges after
the tag read, and the later checks covered only the clears. A refetch whose
lookup read the tags before the walker's install therefore wrote its line
over the walker's. The fault lost a locked line; it delivered no stale
data. The layouts up to ``icache_32`` and the release run ``signoff_6``
contain it.

Fix
---

The third change after freeze (Instruction cache specification, sections
7.4, 14.6 and 17.1) carries the check from the tag read to the moment the
slot's sequencer takes it, with no edge left out:

* the intake register drops the install of a refetch or walker fill when
  the install slot in tag pipe stage 1 writes its set and way (four edges
  after the tag read; before, that check served only the clears);
* the refill engine drops it when an install of the same set and way is
  made at the edge that takes the slot;
* and while the slot waits (queued, issuing, reading or ready), on every
  install of its set and way. Once the sequencer has taken the slot, it is
  the only slot that this sequencer installs until its commit.

No register was added. Runs on the RTL with the fix, in the four-state
simulator:

==========================================  ===============================
Run                                         Result
==========================================  ===============================
``model_cases``, seeds 1 and 2              passes; at offsets 0 to 4 the
                                            refetch only delivers O, from 5
                                            on O misses after N's install
The twelve sign-off runs, seeds 1 and 2     pass, 0 errors
The thirteen runs at depth 3 (seed 1)       pass
The thirteen runs with the generation       pass, 0 errors
check (seed 1)
Upset bench, seeds 1 and 2                  pass, 7,488 flips each
``preload`` with the model cases, seeds     passes
1 and 2
The same ``preload`` on the RTL before the  fails at offsets 0 and 1
fix, seed 1
==========================================  ===============================

Since the sign-off run list is full at twelve runs, the ``preload`` run now
also runs the model cases after its own sequence, so that the sign-off
bench, the gate-level runs and the mutants see them. The run
``model_cases`` stays for running them alone.
