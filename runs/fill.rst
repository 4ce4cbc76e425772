Front-end fill beside the seal ring
===================================

The sign-off build's GDS broke two fill rules of the kit's front-end deck:
GFil.d 513 times and AFil.c1 twice. The GFil.d markers are 500 places, 13
of them reported twice on tile lines. 497 were in one column along
x = 2560 um, between the east pads and the seal ring, one every 5 um::

    GFil.d  (2560.4,1297.475;2560.4,1300.925)/(2560,1299.9;2560,1298.5)
    AFil.c1 (40.6,2543.769;40.6,2543.66)/(40.8,2543.291;40.8,2543.4)

Cause
-----

The seal ring cell draws Activ, pSD and Cont as well as its outline (39/0).
``flow/fill_front.py`` runs the kit's Activ and GatPoly fill on a small
mask layout to keep the macro from flattening the die. That layout held the
instance keep-out and the ring's outline only. The macro keeps its fill
inside the outline's hole and 1.1 um from any Activ, pSD or Cont that it
can see, but it saw none of the ring's. Its GatPoly
pattern has no horizontal margin, so on the east side, where the 10 um grid
happened to meet the hole's edge, every other row of 5 um GatPoly fill ended
0.4 um short of the ring's Activ. The same happened at three steps of the
north-west and south-west corners, and one Activ fill square came 0.33 um
from a corner step of the ring (both AFil.c1 markers).

Fix
---

The mask layout now takes the seal ring on all of its layers, so the kit's
own exclusions (GFil.d, AFil.c, AFil.c1) apply to the ring's Activ, pSD and
Cont. The instance keep-out and the fill grid are unchanged. The fill lost
503 of its 36,589 Activ squares and as many GatPoly bars (498 along the east
edge, 5 on the west side) and gained none. The metal fill came out with the
same areas as before, and the ``final.gds`` recipe did not need a change.

Results
-------

The fill steps ran again from the sign-off build's ``sealed.gds`` into
``build/fill``, with the same commands as the recipe. The kit's deck then
ran with signoff's tiling wrapper and the options of signoff's front-end
run, on the whole die of the full GDS (not signoff's reduced copy). The
"before" column is the old ``final.gds`` run the same way for the four fill
and layer tables, and it gave exactly signoff's marker counts.

=====================================  ===========  ===========
figure                                 before       after
=====================================  ===========  ===========
GFil.d                                 513          0
AFil.c1                                2            0
other rules, 12 front-end tables       0 (4)        0 (12)
density deck, markers                  0            0
Activ density, whole die               38.29%       38.21%
GatPoly density, whole die             17.40%       17.34%
Activ fill shapes                      36,589       36,086
=====================================  ===========  ===========

The count in parentheses is the number of tables that were run. The
"after" front-end run took the table list of signoff's run (activ,
activfiller, cont, contbar, gatpoly, gatpolyfiller, latchup,
npnsubstratetie, psd, pwellblock, schottkydiode, thickgateox) and lasted
33 minutes on two threads with 12 GB. The density deck ran as in signoff,
in deep mode on one thread, in 31 minutes. The metal fill step alone takes
20 minutes and 8.7 GB.

Not checked
-----------

signoff itself was not run on the new GDS, and neither were the back-end
deck, the well run, the extra rules or LVS. The TV2.a and TV2.b markers of
the sign-off build are in TopVia2 and were left alone. The ``final.gds``
target was not made from a fresh database, because only the fill steps
changed.
