=====================================
Sign-off pass 1 at both levels
=====================================

Pass 1 ran ``signoff run`` with every check on each level, on RTL 8863322,
before either level had a routed layout. It shows which checks stand on the
RTL and the synthesized netlist alone, and gives the pending list its first
rows.

=========================  =========================  ===========================
Check                      miu_tile                   munising_miu
=========================  =========================  ===========================
lock, design               pass                       pass
bench                      14 of 14                   14 of 14
coverage                   3 of 3                     3 of 3
mutants                    2 of 2                     2 of 2
size                       2 of 2                     no tile view
gatesim                    11 of 12, final missing    final and tile view missing
corners                    5 of 6, final missing      no tile view
equiv                      final missing              no tile view
layout, timing, power      final missing              final and tile view missing
goals, levels              not applicable             goals 2 of 2, levels failed
record                     no row yet                 no row yet
=========================  =========================  ===========================

The bench figures were the same at both levels::

  bench_sustained_jobs_per_kcycle=187.5 bench_uncontended_latency_cycles=135

The tile's synthesized netlist has 45,752 cells (figure synth_cells). Both
verdicts were SIGNOFF FAIL. Every failed check is now a row of
``signoff/pending`` with its reason, so the next full run reads OPEN where
nothing else fails. The layout, timing, power, IR, DRC and LVS checks have
not judged either level yet.
