TopVia2 arrays at the supply-pad straps
=======================================

The sign-off build's GDS broke TV2.a 243 times and TV2.b 478 times. Every
marker lay where a supply-pad strap crosses the core ring. ``flow/pdn.tcl``
draws its own TopVia2 array on each such crossing, but pdngen had often put
one there already, under a mesh strap that runs into the ring. The two
arrays have different pitches, so their cuts merged (TV2.a, cut size) or
came too close (TV2.b, cut space)::

    TV2.a  (2239.55,2173.265;2239.55,2174.96;2240.45,2174.96;2240.45,2173.265)
    TV2.b  (2177.17,2241.57;2177.17,2242.47)|(2177.13,2242.47;2177.13,2241.57)

We listed every TopVia2 array of VDD and VSS in the sign-off build's grid
database and intersected ours (``pad_via_*``) with pdngen's (``via6_7_*``).
There were 13 overlaps (1 on VDD, 12 on VSS), and all 721 markers of the
signoff run fell inside them.

Fix
---

``add_vias`` in ``flow/pdn.tcl`` now cuts its array along the crossing
around every TopVia2 array that the net already has, keeping 1.1 um from
it, and draws the pieces that are left. The straps themselves, the ring and
the mesh are unchanged.

=====================================  ==========  ==========
grid database                          before      after
=====================================  ==========  ==========
pad-strap arrays, VDD / VSS            2 / 10      2 / 14
overlaps with pdngen's arrays          13          0
=====================================  ==========  ==========

The grid stage alone takes 19 s. Both grid databases were also streamed
without cells (DEF through the flow's ``def2stream.py``) and given to the
kit's deck with only the top-metal layers kept (TopVia1, TopMetal1, TopVia2,
TopMetal2). That run is not a clean measure. Streamed at this stage, the
via stacks near the core corners came out as two arrays 0.25 um apart, and
the sign-off build's streamed layout has no vias at the one such place we
probed, so both runs show about 10,000 TV2.a and 31,000 TV2.b markers that
we have not explained. The difference between the two is the fix, 230 TV2.a and 763
TV2.b markers fewer. The measure that counts is the kit deck on the rebuilt
layout, in the README's sign-off table.

Not checked
-----------

* The grid-only deck runs above are not counted as evidence of a clean
  grid, for the reason given.
* pdngen's own arrays are left as they are. We did not check whether any
  crossing now has fewer cuts than the strap could carry; every crossing
  keeps at least pdngen's array or ours.
