Global routing congestion of the final layout
=============================================

The final layout (``make gds`` at commit b8beb20) leaves global routing with 92 tracks
of overflow on 41 gcell edges, with no edge short of tracks. Detailed routing then
closes every net with no router marker, and the sign-off routing check passes. The
router's passes went down steadily::

    Overflow of the first routes: 9715 tracks on 6073 gcell edges, 4321 edges short of tracks.
    Overflow: 2459 tracks on 1565 gcell edges, 695 edges short of tracks.
    Overflow: 526 tracks on 299 gcell edges, 119 edges short of tracks.
    Overflow: 221 tracks on 108 gcell edges, 0 edges short of tracks.
    Overflow: 92 tracks on 41 gcell edges, 0 edges short of tracks.

The congestion report (``build/flow/reports/route_congestion.rpt``, written by the route
stage) lists 41 gcells over capacity, none over 6 tracks. They lie in three places:

.. list-table::
   :header-rows: 1

   * - Place
     - Gcells
     - Worst
   * - east of u_mb2, between the macro's east end and the die edge (x 2,066 um, y 857 to 900 um)
     - 20
     - capacity 17, usage 22
   * - west mouth of the channel under u_mb2 (x 1,200 to 1,300 um, y about 900 um)
     - 12
     - capacity 17, usage 23
   * - beside u_bb3 (x 0 to 500 um, y about 300 um)
     - 9
     - capacity 19, usage 25

None lies inside a macro channel. The east group comes from nets that run round the
east end of u_mb2 through the 10 um die margin, which the core's width leaves there.
What was not done: the overflow was not driven to zero before detailed routing, which
the flow's own rule asks for. The next step is a wider margin east of the metric
buffer, or a blockage there so that those nets take the channel instead.
