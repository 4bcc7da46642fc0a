R13: the compact from an empty folder, with its trunk jogs drawn on M7
=====================================================================

``make signoff`` of all three layouts from a clean checkout of e73eb79 ends with status 2, because the compact's rule report fails its trunk item: the detailed route leaves two core_clk trunk nets with a jog on M5 where the M6 wire changes track. The compact's ECO route now draws such jogs again on M7 after the route (flow/compact/eco_route.tcl, TRUNK JOG MEND; review row K15), and R13 built the compact again from an empty folder:

.. code-block:: text

   rm -rf build/compact
   make signoff LAYOUTS=lmla_compact

How the run went
----------------

The make ran three times on one build folder, which was empty at the first:

1. At 00:29 UTC at commit e73eb79, at 8 threads (4 for fill, views and checks), with the 1.1 sources of ``make eco1-src`` (which carry the answer gate). It built synthesis through the ECO repair. Its ECO route then waited for the route lock, which was held while the mend was written and tried on this run's routed database (below), and the make was stopped in that wait at 02:35.
2. At 02:36 at e8e9e67 (the mend, with the jogged trunk nets no longer released before the ECO route). The content stamps of synthesis through the ECO repair matched, so it started at the ECO route. That route lost the pin access of an untouched net 31 minutes into its first round (``DRT-1231`` at ``u_histogram.g_lane[2].g_bin[0].count_q[7]$_DFF_P_/SE``, net9739), released it and routed again in the same session, and ended its first round (3,960 s) and its second (1,958 s, with the 111 nets named in the markers released) with the same 102 markers of the ECO, at the same places: 53 shorts, 30 end-of-line keep-outs, 11 metal spacings and 8 others, 80 of them on M2, at hold buffers that the repair put on scan inputs. The make was stopped in the third round at 04:22.
3. At 04:23 at f5d7726, which released the jogged trunk nets before the ECO route again, as e73eb79 does (with that release, e73eb79's ECO route ran through on other machines from a clean checkout: the compact's own checks ran on its final database there), with ``SIGNOFF_CORES=12`` for the sign-off run. It started at the ECO route again, lost the pin access of the same pin of net9739 at the same point of its first round (after 982 and 103 markers), and was stopped at 05:00, since a second route in that session had gone badly twice. So the release makes no difference here, and this commit takes it out again.

The ECO route now ends its session when a route loses a pin's access, naming the net, and make starts the route again in a new session that releases that net from the start (flow/flow.mk, ``ECO_ROUTE_SESSIONS``). Its second session was then run by hand on this build, as make would run it (``ECO_ROUTE_ACCESS=net9739``), after make had renewed the stage's stamp:

.. code-block:: text

   ECO_ROUTE_ACCESS=net9739 FLOW_BUILD=build/compact/flow ... flock build/route.lock \
     openroad -exit -no_init -threads 8 flow/compact/eco_route.tcl > build/compact/flow/eco_route.log

It released 900 nets (the repair's 899 and net9739) and ended its first round with 0 markers (1029, then 92, then 0 after the later passes; 2,161 s), then drew both trunk jogs on M7 and wrote the database:

.. code-block:: text

   Nets released for lost pin access in an earlier session: 1 net9739
   Round 1: 0 violations, 0 of them the ECO's, 2161 s
   Trunk nets with wire below M6 beyond 10 um of a pin after the route: 2
     net10723: trial 1, M7 track at x 62.800 um, 0 markers in the box before and after
     clock_balance_net10807: trial 1, M7 track at x 59.216 um, 0 markers in the box before and after
   Trunk jogs mended on M7: 2; trunk nets with wire below M6 beyond 10 um of a pin left: 0
   eco_route: 2226.63 s, peak 31436692 kB

flow/eco_timing.tcl, also by hand (128 s), gave the flow's figures after the ECO: setup +6.2 ps at SS (+291.6 at FF), hold +12.4 ps at SS and +11.0 ps at FF. The rule report (scripts/rule_report.tcl) on this ECO database, before fill, passed every item:

.. code-block:: text

   PASS  trunk-nets         core_clk: 148 nets from 1 clock port to 14 clock gates and 5 ungated leaves
   PASS  trunk-nets         ahb_hclk: 7 nets from 1 clock port to 0 clock gates and 5 ungated leaves
   PASS  trunk-wire         0.0 um of M1-M5 wire and 0 vias farther than 10 um from a pin, on 0 of 155 trunk nets
   PASS  padding            0 of 16814 flops and cells with 5 or more signal pins lack a free site beside them
   PASS  reserved-tracks    0 of 43226 M6 and M7 shapes on reserved tracks (M6 1422 tracks from 0.016 um every 0.256 um, M7 794 tracks from 0.016 um every 0.256 um)

No stage before the ECO route has an input that e8e9e67, f5d7726 or this commit changed. The exit-and-restart path (status 3, ``eco_access_nets.txt``, the loop in flow/flow.mk) was tried with a stand-in for OpenROAD that ended its first two sessions with status 3: the third session got both names and make passed; with status 3 in every session, or status 1, make failed. It has not run with a real route.

Stages
------

.. code-block:: text

   synth: 94.98 s          place_global: 728.21 s    route_global: 520.10 s
   floorplan: 16.39 s      place: 85.20 s            route: 4122.47 s, peak 31542832 kB
   pins: 1.54 s            cts: 722.45 s             eco: 197.09 s, peak 3564972 kB
   pdn: 130.59 s
   rules: 25.18 s

The trunk jogs
--------------

The routing stage left the same kind of jog as R10 and R11, on two core_clk trunk nets, each a V5 via down from M6, 0.128 um of M5 and a V5 via up, moving the trunk two M6 tracks across a reserved one:

.. code-block:: text

   FAIL  trunk-wire         0.4 um of M1-M5 wire and 4 vias farther than 10 um from a pin, on 2 of 155 trunk nets
         clock_balance_net10807                             core_clk      0.2 um, 2 vias on M5
         net10723                                           core_clk      0.2 um, 2 vias on M5

(the rule report run on the routing stage's database). The jog of net10723 lies at x 62.796 um between the M6 tracks at y 250.192 and 250.064 um, that of clock_balance_net10807 at x 59.196 um between 278.352 and 278.160 um.

The mend takes out each jog's M5 wire and V5 vias and joins its two M6 ends on the nearest M7 track that is not reserved, with a VIA67 at each end and the M6 wires extended to the track. The router's checker judges a box around each jog (the jog's span, 3 um to each side and 1 um above and below) once on the database before the mend and once with the jogs drawn, each time in an OpenROAD session of its own: within one session the checker keeps the design that it read at its first call. On this run's routed database, a bridge drawn across a VDD via stack at x 64.144 um gave 0 markers when checked in the session that had already checked the box, and 6 (V6 cut spacing to VDD) in a new session.

Tried on the routing stage's database before the commit (a copy of the stage's procedures on route.odb, not committed):

- both jogs took the first track (x 62.800 and 59.216 um), with 0 markers in each box before and after, in 23 s; the rule report on that database then passed its trunk item (0.0 um and 0 vias on 0 of 155 nets) and its reserved-track item;
- with two bad tracks forced first for net10723, the check refused x 64.144 um (6 markers, ``Lef58CutSpacingTable | net:net10723 net:VDD`` on V6) and x 62.736 um, a reserved track (1 marker, ``Short | obstruction`` on M7), and took x 62.800 um at the third trial.

Repeated code
-------------

``duplicates --change --base e73eb79`` finds two places. The mend's marker reader in flow/compact/eco_route.tcl repeats the one in flow/final.tcl (lines 38 to 59), which is an input of 1.0's and 1.1's final stages, so sharing it would build those layouts again; the compact's script keeps its own copy rather than its looser route-report reader, since an unread line must stop the check. The via and terminal cases of the wire writer have the same shape (two branches of one switch).

What was not run
----------------

- flow/final.tcl was started on the mended ECO database (``make`` rebuilt nothing before it) and stopped unfinished after its router check before fill (723 markers, 784 s), when the session's time ran out.

- Fill, the GDS, the views, ``signoff run signoff/lmla_compact.toml``, the compact's own checks and the manifest: R13 did not reach them within its session. So no compact layout with the mend has a sign-off verdict, and ``make signoff`` with ``lmla_compact`` in ``LAYOUTS`` has not been seen to pass.
- The ECO route's restart in a new session ran by hand, not from make; make's loop ran only with a stand-in for OpenROAD.
- 1.0 and 1.1 were not built in this session. Their last builds from an empty folder are R12's.
- The mend's new M7 and M6 pieces were judged by the router's checker without the trunk's double-spacing rule, as the ECO route routes every net.
