R6: release rebuild from a clean checkout
=========================================

R6 rebuilds ``lmla`` from an empty build folder in a fresh clone of commit ca8db16, with ``make signoff`` at 8 threads (4 for fill and the views). No flow input changed after run R5 (commit c936f6a), so R6 is R5 built again from the committed files, and it is the release candidate.

Rebuild
-------

Every stage ran, and the rebuild took 2 hours 39 minutes from the start of synthesis to the end of the own checks:

.. code-block:: text

   synth: 59.45 s           place_global: 560.76 s    route: 2594.52 s
   floorplan: 10.81 s       place: 65.17 s            eco: 122.58 s
   pdn: 103.78 s            cts: 450.67 s             eco_route: 2898.72 s
   rules: 21.62 s           route_global: 363.10 s    final: 1251.25 s

The rebuild gave the same results as the work tree that made R5. The synthesized netlist differs only in the source paths of its attributes, the flow's timing after routing and after the ECO is the same to 0.1 ps (-11.9 and +11.8 ps of hold at SS), and the detailed routes reported the same violation counts pass by pass. Of the hand-off files, the LEF, the three Liberty models, the netlist and both SDCs have the same SHA-256 as R5's. The SPEF differs only in its ``*DATE`` line, and the GDS only in its time stamps: KLayout's LayoutDiff found the two layouts identical.

``make own-checks`` passed on R6: floorplan, rule report, final check, port-register skew at SS, TT and FF, the four-state reset simulation, the scan flush on the final netlist and the views check. Their figures equal R5's (for example ``core_clk`` port registers -39.5 to +33.0 ps of the mean at SS, SLVT 8.1% of 73,397 cells, 0 of 47,022 M6 and M7 shapes on a reserved track). The manifest (build/flow/views/manifest.txt) names 12 files and commit ca8db16.

The first sign-off step of that ``make signoff`` asked for ``--release --record`` in one run, which the command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The Makefile now documents a release as two runs on the same build.

Record run
----------

``signoff run signoff/lmla.toml -j 8 --record --out build/signoff/record`` ran on R6's build and took 1,443 s:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lmla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 97 figures equal those of R5's sign-off run but for two. The RTL simulation took 1.70 s against 1.40 s. The mutation score was 100% against 96.7%, because the prover found mutant 24 equivalent in 0.89 s here and stopped at its CPU limit in R5's run (runs/r5_eco_reroute.rst). The control draw caught 85.0% in both, with the survivors 96, 106 and 107 of runs/b2_mutants.rst. The record was committed as a45e1a8.

Release run
-----------

``signoff run signoff/lmla.toml -j 8 --release --out build/signoff/lmla`` then ran on the same build, in the clone at commit a45e1a8, whose runs/signoff.csv holds the record run's figures. It took 1,231 s:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  routing      5 of 5 items passed, 746 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 1231 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives verdict PASS with the release bars applied. Its setup slack (+7.6 ps at SS), hold slack (+5.3 ps at FF), DRC figure (0) and mutation score (100%) equal the record run's. Release 1.0 is declared on this run (README.md).

What was not checked
--------------------

- The DRC deck judged 184 windows in each run. With the three further draws on R5's identical layout, 328 of the 920 windows have been judged, all clean, and 592 have not.
- Every SRAM timing, power and IR figure is an estimate, because the fakerams have typical Liberty views only.
- No signal-integrity, dynamic IR or electromigration analysis was run.
