Release 1.0
===========

Release 1.0 of ``ppmd`` is commit d34b2b7: the RTL of commit 4bcb916, the flow of commit 79535d7 (every flow file is the same at d34b2b7), and in ``release/`` the LEF abstract and the six Liberty models written from the finished database of run rt-06 (flow key 1142311a5f38, ``make release-views``). signoff/pending is empty at that commit.

The --release sign-off of rt-06's build
---------------------------------------

rt-06 (runs/rt-06.rst) is ``make signoff`` from an empty build folder with the flow of the release commit. At d34b2b7, in rt-06's clone, ``make signoff SIGNOFF_FLAGS=--record`` built nothing, since every stage key was unchanged, and its sign-off ended ``SIGNOFF PASS`` (28 checks passed; lock not applicable, because that clone had no lock beside it), with every own check passing. ``signoff run signoff/ppmd.toml --release`` was then run on the same build, from a place where the lock check found the lock to compare with, from 17:18:09 to 17:34:19 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 283 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  ir           2 of 2 items passed, 956 s
   SIGNOFF PASS ppmd: 30 passed; not applicable: frozen, antenna, levels, faults

Not applicable: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no macro is a hardened block with a GDS and no netlist) and ``faults`` (no fault is listed for the run). The sign-off's notes say what its checks left out: the SRAM macros are timed and powered from their typical-only views, so paths through them, power and IR drop are estimates; the DRC deck ran on 77 of the die's 384 windows; the equivalence and RTL checks compared with ``scan_en`` at 0; the crossings check judges structure only; activity for power comes from a run without cell delays.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at d34b2b7, in a fresh clone, at 12 threads, was started at 16:52:53 UTC. Its result is not recorded here yet.
