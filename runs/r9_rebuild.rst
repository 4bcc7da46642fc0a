R9: 1.0 and 1.1 rebuilt beside the compact
===========================================

The build machine of this session started with an empty build folder, so 1.0 was rebuilt from the committed flow while the compact's changes went in. The build started at commit 90d2f74 (``make gds views`` at 8 threads), and its stages up to the routed database ran before any compact commit. The compact's commits add flow/compact/, take the stage scripts through ``stage_script`` (which gives flow/NAME.tcl when ``FLOW_STAGE_DIR`` is empty) and put a lock around the detailed routes. None of them changes the text that 1.0's content stamps hash: at commit 666780f every stamp from synthesis to the ECO repair, written anew, equals the one written when its stage ran, so make builds no 1.0 stage again.

The 1.0 route of this rebuild gave what R5 and R6 gave:

.. code-block:: text

   route: 3370.30 s, peak 33118952 kB
   Detailed route violations: 0          (12520 2372 1781 86 8 8 7 7 7 7 0)
   Routed, extracted:
     slow setup      6.9 ps (TNS        0.0)  hold    -11.9 ps (TNS      -39.8)
     fast setup    320.4 ps (TNS        0.0)  hold     -5.0 ps (TNS      -32.8)

R5's record (runs/r5_eco_reroute.rst) has +6.9, -11.9 and -5.0 ps at the same point. The route took 56 minutes against 43 in R6, because the compact trial ran beside it.

Stage times at 8 threads, with other runs beside them:

.. code-block:: text

   synth: 61.10 s          place_global: 459.18 s    route_global: 634.90 s
   floorplan: 10.33 s      place: 65.10 s            route: 3370.30 s
   pdn: 104.52 s           cts: 482.05 s             eco: 146.43 s
   rules: 14.91 s

The 1.0 make was stopped after its ECO repair, because its make predated the route lock and the compact's route came first. The ECO route, fill, views and the 1.1 layout wait for the compact's last detailed route (``make signoff LAYOUTS="lmla lmla_eco1" SIGNOFF_FLAGS=--release``, queued).

What was not checked
--------------------

- R8's manifests were not committed, and the build folder that held them is gone, so the SHA-256 comparison of the views with R8's could not be made. This run's manifests are to be committed under runs/ when its views exist, for the next comparison.
