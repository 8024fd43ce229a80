================
Respin of chest
================

Release 2.0 is a new layout of the design in ``chest2/``, a drop-in for release 1.4.1 with
the same outline, ports, pins and port budgets. This record follows it from its sources to
sign-off.

Start of chest2
===============

``chest2/`` began as whole files equal to the sources that ``make eco4-src`` builds for
release 1.4.1 (the release 1.0 files with the patches of ``eco/``, ``eco2/`` and ``eco4/``),
commit 76c3958: ``diff -r`` of ``rtl``, ``model`` and the ECO 4 vectors against
``build/chest_eco4/src`` printed nothing. The copy leaves out ``tb/pending`` and the vector
folders of releases 1.0 to 1.2, which stay at the top. The next commit moved the vectors to
``chest2/tests/cases`` and pointed the bench and the generator at them, and the generator
at the released folders for its comparisons with releases 1.1 and 1.2.

The generator in ``chest2/tests`` writes the ECO 4 vectors byte for byte (``make
chest2-vectors``, which fails when a committed vector differs; shown by changing one line of
``table.hex``). The bench then passes on the chest2 RTL with those vectors:

.. code-block:: text

   $ signoff run -j 4 signoff/chest2.toml --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 12 s
   figures: ... bench_lanes=2 bench_inversion_cycles=18342
   SIGNOFF PARTIAL chest2 (not signed off): 3 passed; not run: ...

The inversion cycles equal release 1.4.1's 18,342.
