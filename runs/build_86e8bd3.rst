Build of 86e8bd3
================

``make signoff`` ran from a clean clone of 86e8bd3, with build/ an empty
folder, from 17:07 UTC on 2026-12-26. The partition reached its routed GDS
after 84 minutes (place 1,162 s, tree to GDS 3,870 s), and its first ECO
round stopped after 24 minutes in detailed route::

   [ERROR DRT-1231] Pin g_engine\[1\].u_engine/top_square_s2\[29\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 215 DRT-1231

The round had changed 264 nets (19 slew buffers, 30 cells resized or swapped
to a faster Vt, 65 hold buffers, one net for a moved access point). The SE
pin's net was not among them, and the pin's preferred access point had not
moved, so the check added in 5e20bc9 did not flag it. The router's second
pass stopped on the old wire end at that pin, as the top's run 9 had on a
merge flop's SE pin. The partition's rounds had no fallback, so the rounds,
the final views and everything after them were not run. We stopped the build
at 19:00.

Fix
---

The round now ends after global route and writes its database
(6_eco_route_in.odb). flow/eco_route.sh runs the detailed route in a session
of its own (flow/eco_route.tcl), and when the router stops with DRT-1231 it
runs it again with that pin's net's wire removed, up to eight tries, each
pin once. The top keeps its fallback of routing every net again if the tries
fail. A fresh session reads the same database as the round's own session
did, so the router's passes repeat exactly.

We ran the fixed round on the build's own partition (``make det_tile-eco
THREADS=8``, build folder of 86e8bd3, 18:59 to 19:50):

==============================  ==================  ==========================
Step                            Minutes             Result
==============================  ==================  ==========================
repair and global route         5                   264 nets changed
route, try 1                    19                  781 violations after the
                                                    first pass, as in the
                                                    build; DRT-1231 on the SE
                                                    pin in the second
route, try 2 (the pin's net     21                  791, 84 and 68 violations
cleared)                                            after the first three
                                                    passes, 0 after the fifth
final report and GDS            5                   pass
==============================  ==================  ==========================

The round's own session was unchanged, so its repair equals the build's
(hold -13.95 ps at the global route's estimate, as in the build of 5b148fe).
The second round and the rest of the build were not run on this folder. The
fix is commit 401b9cd; a new ``make signoff`` of it started at 19:31.
