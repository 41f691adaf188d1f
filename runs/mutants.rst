.. ----------------------------------------------------------------------
.. mutants.rst: the four mutant survivors of R10 and their answers
.. ----------------------------------------------------------------------

==========================================
Mutant survivors of R10
==========================================

1 Starting point
================

The mutant check of R10 caught 28 of 30 mutants of the whole draw and 18 of
20 in control logic, above both bars (26 and 14). The four survivors are
listed below. The RTL is frozen, so each was answered by a bench test or by
a proof, and the draw was left as it is.

.. table:: Table 1. Survivors of R10

   ====== ======= ========================= ==============================================
   number draw    place                     change
   ====== ======= ========================= ==============================================
   21     all     pwc_bank.sv:554           u_bank3: install_set[2] stuck at 0 in the
                                            line_valid read of snoop_installed_hit
   28     all     pwc_ring.sv:428           S_RUN match stuck at 1 for flush_wanted
   97     control pwc_rr_arbiter.sv:56      u_xbar.g_bank[0]: priority_mask updates in
                                            every cycle, idle or disabled
   105    control pwc_walker.sv:125         g_walker[10]: KILL_ALL never matches
   ====== ======= ========================= ==============================================

2 Survivor 105: a flush beside walks in flight
==============================================

A flush restarts every walk (interface specification, section 6.2). The
mutant leaves walker 10 walking through a flush, and the bench could not see
it because every earlier flush met a quiet block. The config run now holds
32 walks at their last level (all 16 walkers busy, each past its root),
rewrites every root entry to a new chain of tables without a snoop, writes
CTRL.flush and then releases the reads. Every completion must come from the
new tables. The design passes. The mutant, applied by hand to a copy of the
RTL and run in the same simulator, fails, and so does the sign-off command's
own mutant:

.. code-block:: text

   BENCH FAIL [cycle 4240] completion tag 98 (domain 00b0 root 0000001055 vpn ee9cd1ce2
   access 1): got status 0 level 0 read 1 write 1 ppn 631b737c00, expected ... ppn 00981ef5f7

Killed by ``test=config``.

3 Survivor 21: snoop compare against an installed register
==========================================================

A miss-status register is in MSR_INSTALLED for exactly one cycle, the
INSTALL_RETIRE cycle after the write. A snoop compares two cycles after it
is accepted, so a compare in INSTALL_RETIRE needs an acceptance in
INSTALL_CHOOSE, and snoop_ready is 0 from INSTALL_CLOSE to INSTALL_CHOOSE.
snoop_installed_hit is therefore always 0, in the design as in the mutant,
and the mutated bit is never used. Note that this holds for the whole term
and every bank, not only for bit 2 of install_set.

``formal/bank_snoop_install.sby`` proves it on pwc_bank with every input
free, SRAM read data free, scan_en at 0 and one reset at the start. The
parameter BANK is unused, so the proof stands for u_bank3. A cover task
shows that both halves of the claim are reached.

.. code-block:: text

   bank_prove  abc pdr  PASS  (5 s)
   bank_cover  reached: snoop compare meets a register in MSR_INSTALL, step 15
               reached: a register in MSR_INSTALLED, step 29

The same checker, bound into the four banks of a copy of the bench, ran over
the twelve runs without a failure. The compare met an installing register
300 times, and a register reached MSR_INSTALLED 6,358 times.

Shown unreachable by proof.

4 Survivor 28: a flush pending outside S_RUN
============================================

The mutant clears a pending flush in any state other than S_RUN in which a
change is seen. The proof ``formal/ring_flush.sby`` shows that hold is 1 in
every state other than S_RUN, that S_FETCH never sees a change and that a
pending flush is never cleared in S_QUIET or S_FETCH. A dropped flush is
therefore one of these:

* in S_RESET_INV, after a core reset, when no line is cached, no walk is
  accepted and no snoop is taken;
* in S_HOLD, ahead of the change's own flush, which covers it;
* in S_FLUSH or S_RELEASE, after the kill, when hold has kept out every
  lookup, install and snoop since the kill.

In every case the mutant sends one invalidation of kind 1 fewer and releases
hold earlier. The interface specification (sections 6.2 and 6.4) does not
fix the number of flushes when flush actions overlap a change, and the
design itself merges a flush and a change carried in one answer. No bench
check drawn from the specification can therefore tell the two apart. In a
trial, a BANKDIS change followed by a flush write 0 to 36 clk cycles later
gave the same counts on both (1 at a gap of 0, else 2), and a checker bound
into a copy of the bench found the drop condition in none of the twelve
runs.

Equivalent in what the specification defines. It remains a survivor of the
sign-off command's count.

5 Survivor 97: arbiter pointer while idle or disabled
=====================================================

The mutant moves priority_mask in cycles without a grant: to 0 while bank 0
has no request, and past the first eligible walker while the bank is
disabled (lane credit, install block, hold). ``formal/arbiter_grant.sby``
proves that for every mask the grant is one-hot, lies within the requests
and is nonzero exactly when enable is 1 with a request. The mutant grants
in the same cycles and only the order of contending walks changes.

Completions may leave in any order (section 7.1). Section 9 bounds the wait
at a bank in lookups of the other walks, and after a disabled cycle the
mutant can exceed that bound by one lookup. Neither the lookups nor the
disabled cycles are seen at the ports, so a bench check would need a cycle
model of the completion lanes and installs. It remains a survivor.

6 Runs
======

Both runs used the bench of this record on the frozen RTL:
``signoff run signoff/pwc.toml --only lock,design,bench -j 2`` and
``--only mutants -j 2`` on two cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 796 s

The mutant figures before and after are given in Table 2. The draw is
unchanged.

.. table:: Table 2. Mutant check

   ============= ================= ===================
   figure        R10               this bench
   ============= ================= ===================
   all           28 of 30 (93.3%)  28 of 30 (93.3%)
   control       18 of 20 (90.0%)  19 of 20 (95.0%)
   survivors     21, 28, 97, 105   21, 28, 97
   ============= ================= ===================

The config run grew from 13 to 15 us of simulated time (0.55 s). ``make
formal`` runs the three proofs and ``make formal-case`` passes only when the
ring proof refuses a false property kept in tests/cases.

7 Open items
============

Survivors 21, 28 and 97 still count as survivors, because the sign-off
command's own proof, from zeros at the top level, did not decide them
within its limit. Coverage and the gate-level runs were not repeated with
the new test.
