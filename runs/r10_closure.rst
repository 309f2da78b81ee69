r10: the closure flow from a clean clone, with the grid mended
===============================================================

.. figure:: img/r09_route.png

   The routed layout of r10 before the hold ECO is r09's (same cells, same
   route) but for the 30 M7 strap ends below, so r09's picture stands.

Run r10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``ca74edb``: the flow of r09 with the M7 strap ends mended and an empty
pending list. Every stage ran on 12 threads. It was started at 20:24 and
reached the routed, filled and reported layout at 22:53, 2 h 29 min later.
Its hold ECO stalled twice on about 1,000 spacing markers, and a route
over the unchanged layout showed that the router reports the same markers
without any ECO change.

V7 enclosure at the north core edge
-----------------------------------

The one DRC marker of r09's sign-off (``V7.M7.EN.1`` at 216.34, 220.78 um)
sits on a VDD riser. pdngen trims a strap after its last connection, and
each VDD riser's last connection is the M8 VDD strap nearest the north core
edge (219.2 to 220.8 um). The riser was cut at 220.800 um, while the
``via7_8`` array under the strap runs to 220.796 um, so its last cut had
4 nm of M7 beyond it against the 11 nm that the deck asks for on two
opposite sides (the M7 strap is as wide as the cut). Every one of the 30
VDD risers ends that way, and the deck had drawn the window of only one of
them. The grid hook now takes such an end 16 nm past the M8 strap::

    [INFO FLW-0944] 30 M7 strap ends taken past their M8 strap

In r10's GDS the riser at x = 216.32 um runs to 220.816 um, 20 nm beyond
the last cut. No sign-off DRC has run on a layout with the change yet.

Synthesis to detailed route
---------------------------

The change touches only supply straps above the cells, and every figure
from synthesis to the end of the route equals r09's: 52,909 cells after
synthesis, the same tree step (SRAMs 87.7 to 107.0 ps ahead at SS after
repair, setup +1.6 ps at SS and hold +10.0 ps at FF in its own report), no
global-route overflow, and the same detailed route::

    [INFO DRT-0199]   Number of violations = 14320.
    [INFO DRT-0199]   Number of violations = 1371.
    [INFO DRT-0199]   Number of violations = 582.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:34:38[h:]min:sec. ... Peak memory: 32645484KB.

Wire length is 496,589 um, and the flow's extraction gives the same slack
as r09 (setup +28.5 ps at SS, hold -13.2 ps at SS and -19.3 ps at FF). The
clock trim again found the crossing 13.3 ps apart and swapped nothing.

A trial of the hold ECO on r09's databases ran during r10's first stages.
r10's detailed route was held for 76 s (SIGSTOP) while both needed over
30 GB, and the trial was then stopped in its second route iteration with
1,166 markers.

Hold ECO, first try
-------------------

On the flow's extraction the ECO found 246 endpoints under its 6 ps margin
and legalized 244 new cells, with 488 nets to route again (RSZ-0032 printed
21 hold buffers, but a repeat of the same repair counted 244 new
instances). Its detailed route then stalled::

    [INFO DRT-0199]   Number of violations = 1207.     (33 min)
    [INFO DRT-0199]   Number of violations = 1022.     (37 min)
    Viol/Layer          M1     M2     V3
    CutSpcTbl            0      0      7
    EOL                  0      1      0
    Metal Spacing      518    493      0
    eolKeepOut           0      3      0
    [INFO DRT-0199]   Number of violations = 1018.     (12 min)

The design has no M1 wire, so the 518 M1 spacing markers lie between cell
shapes, and they did not move between iterations. A repeat of the repair
and legalization alone, on the same database, showed that every one of the
244 new cells was ``HB4xp67_ASAP7_75t_L``, a master that the dont-use list
bars. The stages of the flow set that list themselves, but a database does
not carry it, and ``flow/eco.tcl`` never set it. The ECO was stopped in its
fourth iteration, about 1 h 30 min after it began, and ``flow/eco.tcl`` now calls
``set_dont_use`` with the flow's list (commit ``550eb17``, which changes
only that file).

Hold ECO, second try
--------------------

The second try ran in the same clone after pulling ``550eb17``, from the
clock trim's database again. The repair now placed 313 new buffers from the
allowed masters (626 nets to route again) and left hold at +6.1 ps on the
flow's extraction. The first route iteration ended much as before::

    [INFO DRT-0199]   Number of violations = 1358.     (38 min)
    Viol/Layer          M1     M2     V2     M3     V3     M4
    CutSpcTbl            0      0      0      0      9      0
    EOL                  0     14      0      5      0      0
    Metal Spacing      518    515      0      8      0      0
    Recheck              0      9      0      5      0      0
    Short                0    120      2     43      1      1
    eolKeepOut           0     81      0     24      0      3

So the barred buffers were not the cause: the same 518 M1 spacing markers
came back with other masters and 69 more buffers. The design holds exactly
518 ``TIELOx1`` cells, which points at the tie cells, but that is a count
and not yet a traced cause. The flow's own route of the same cells ended
with no marker, and sign-off's DRC found none of this kind on r09's GDS.
The second try was stopped in its second iteration, and the router was
run once more over the clock trim's database with nothing changed: fill
removed as the ECO does, no repair, no wire destroyed. Its first iteration
ended with the same markers and nothing else::

    [INFO DRT-0199]   Number of violations = 1010.
    Viol/Layer          M1     M2
    Metal Spacing      518    492
    [INFO DRT-0267] cpu time = 06:26:39, elapsed time = 00:34:28, memory = 27623.63 (MB), peak = 30178.87 (MB)

So the router finds 1,010 spacing markers on the routed layout as the flow
left it, where its own route had ended with none, and the ECO's buffers
are not what makes them. The ECO stalls on markers that it did not make and that
the router cannot clear. The run was stopped in its second iteration
before it wrote its marker report, so their places are not known yet. The
next steps are to write that report after one iteration, compare it with
the tie cells and with what changed between ``5_2_route.odb`` and
``6_1_fill_clock.odb`` (fill, the final report, the clock trim's write),
and to judge the ECO's route by its own markers, not the router's total.

Before and after
----------------

=================================  ==========================  ==========================
Figure                             r09                         r10
=================================  ==========================  ==========================
Cells (synthesis / routed)         52,909 / 57,310             52,909 / 57,310
Router markers                     0 (five iterations)         0 (five iterations)
Detailed route                     87 min, 31.4 GB             94.6 min, 32.6 GB
M7 strap ends short of 11 nm       30                          0
Hold ECO                           killed for memory           stalled at about 1,000 markers
Synthesis to reported layout       2 h 17 min                  2 h 29 min
=================================  ==========================  ==========================

Not done or not run
-------------------

- No hold ECO finished, so r10 has no layout after the ECO, no sign-off run,
  no views and no release.
- The cause of the 518 M1 and 492 M2 spacing markers that the router
  reports on the unchanged routed layout is not traced, and their places
  are not known: all three runs that showed them were stopped before the
  router wrote its report.
- The V7 change was checked in the GDS at one riser and counted by the grid
  hook, and not by sign-off's DRC.
- ``make signoff`` from the clean clone ran to the stalled ECO; its wall
  time to a verdict is still unknown.
