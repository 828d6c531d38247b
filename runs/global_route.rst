Global route
============

Runs G1 to G4 routed the repaired tree of C2 (G4 that of R2) globally on Metal1 to Metal5 with the tracks of
0.48 um by 0.42 um, repaired timing on the global routes at the slow and fast corners, and repaired antennas.
Overflow counts the tracks by which gcell edges exceed the adjusted capacity after the last route of the
stage. In every run the router reported free tracks on the overflowing edges.

G1 took the adjustments that had halved detailed routing on other IHP blocks, 0.65 on Metal2, 0.5 on Metal3
and 0.15 above. The first route ended with 592 tracks over on 450 edges, most of them on Metal2, and after
the repair 217 tracks on 178 edges::

    Metal2          193138         67641           35.02%             0 /  5 / 450
    Metal3          330911        129152           39.03%             3 /  0 / 118
    [INFO GRT-9010] 178 gcell edges exceed the adjusted capacity by 217 tracks; all have free tracks.

The congestion reports put every edge at two places on the west end: the west corners of the middle macro
rows (x 290 to 345 um, at y 522 and 925 um), where all routes between the lane bands that pass the west end
turn, and band B's west entrance at x 342 um. About 150 nets cross each corner within 60 um, against 19 tracks
an edge there.

G2 left Metal2 and Metal3 more of their tracks (0.55, 0.25, then 0.1 above). The first route was within 3
tracks, but the routes after repair and after the antenna diodes overflowed again by 19 and 14 tracks, at the
same corners. The router gives the late nets the shortest way by slack, so they hug the macro corners and
the incremental routes after repair find no room beside them.

G3 routed by congestion alone (``-critical_nets_percentage 0``) and routed every net afresh after the repair,
so that the repair buffers join a complete route instead of squeezing into the old one. Overflow was 0 after
each route and the antenna check found nothing. Setup at the slow corner stayed +0.53 ns after repair.

The 150 input port buffers and the repair of both modes in R2 added cells at the west end, and G3's scheme
then overflowed by 2 tracks at the top corner again. The cells in those gcells were west-end gates and
the SRAM tie cells of lane 2, all with pins that needed the corner's tracks. G4 keeps an 80 by 60 um area at
the two west corners of the middle macro rows free of cells from the clock tree stage on. The first route,
before repair, still exceeds by 2 tracks at the top corner, and the routes after repair and after antennas
have none.

===== ========================================= ============ ========= ========= =========
Run   Change                                    Overflow     WNS (ns)  Hold (ns) Diodes
===== ========================================= ============ ========= ========= =========
G1    adjustments 0.65, 0.5, 0.15, 0.15         217          +0.527    +0.100    --
G2    adjustments 0.55, 0.25, 0.1, 0.1          14           +0.604    +0.098    28
G3    untimed route, fresh route after repair   0            +0.528    +0.088    25
G4    corner keep-outs, R2's cells              0            +0.484    +0.093    0
===== ========================================= ============ ========= ========= =========

WNS is at the slow corner and hold the worst of the slow and fast corners, on the global routes after repair.
The placement's west end holds its cells between x 160 and 340 um and leaves the rest of the 320 um column
empty, which is why the corners are crowded; a placement that spreads the west end would remove the
keep-outs' cause.
