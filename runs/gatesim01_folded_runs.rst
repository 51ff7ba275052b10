.. ==========================================================================
.. gatesim01_folded_runs.rst : Gate-level runs of the folded bench on 1.3
.. ==========================================================================

==================================================
gatesim01 Gate-level runs of the folded bench
==================================================

After release 1.3 the design's twelve bench runs took in the reset
sweeps and ``merge_wrap`` (run record mutants04), and the gate-level
check had not run them. Before any change for the 1.2 GHz grade, sign-off's
gate-level check ran them on release 1.3's builds.

Run
===

A checkout of commit b560c4c (whose bench and cases are those of the
locked bench) read the build folder of release run so14 (release 1.3,
commit 28c6210, layout run pd23d), whose RTL and cases equal b560c4c's.
Each level ran alone with its own output folder::

    signoff run signoff/LEVEL.toml --only gatesim --out <folder>

The three ran side by side, 19:00 to 19:09 UTC on 2026-12-24, each
spreading its simulations over the machine's cores, beside two flat timing
sessions, so the times below are those of a loaded machine.

=============  ==================  =======  ==========================
Level          Items               Time     Verdict
=============  ==================  =======  ==========================
asf_lane       24 of 24 passed     504 s    PASS gatesim
asf_verify     24 of 24 passed     284 s    PASS gatesim
asf_top        24 of 24 passed     489 s    PASS gatesim
=============  ==================  =======  ==========================

Each item is one bench run on the synthesized or the final netlist, from
three random starts and from all ones. No run failed, so there is no
finding about the design or the bench to list.

Patience
========

The longest level took 504 s on the loaded machine, inside the check's own
time-outs, so no configuration sets ``patience``.
