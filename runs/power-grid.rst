.. ============================================================================
.. power-grid.rst        Rail vias and the last overflow
.. ============================================================================

==========================
Rail vias and the overflow
==========================

1 Cause
=======

Run 44 ended its last global route with overflow in both grades: 2 tracks on
2 gcell edges at four lanes and 1 track on one layer at six lanes. The route
stage's congestion report of the four-lane grade gave both edges as
horizontal, each one track over its capacity::

    comment: capacity:21 usage:22 congestion:1
    bbox = (1130.4000, 1036.8000) - (1137.6000, 1044.0000) on Layer -
    comment: capacity:21 usage:22 congestion:1
    bbox = (1101.6000, 1072.8000) - (1108.8000, 1080.0000) on Layer -

Both gcells lie under a TopMetal1 strap (VDD at x = 1,135.08 um and VSS at
1,105.08 um), and 16 of the 44 nets on them are product buses of the lanes
(``u_lanes.g_lane[n].u_mac.p_i`` and ``p_q``). The six-lane edge at (1,260,
1,015) um is the gcell east of the VDD strap at 1,255.08 um.

Every Metal1 rail met every strap of its net through a stack of vias up to
TopMetal1, 9,574 stacks in all. Each stack lands on Metal5, which is a
horizontal layer, and its landing with spacing closes about five Metal5
tracks in the gcell. Global routing of the run-44 tree database with the
rail stacks taken out gave the following Metal5 resources, the other
horizontal layers being unchanged:

.. code-block:: text

   Metal5  Horizontal  844454  735677  12.88%    (every stack)
   Metal5  Horizontal  889314  780526  12.23%    (no stack)

The grid itself had room. The static drop of run 44 was 0.486% (four lanes)
and 0.482% (six lanes) against the allowance of 1.6%, and the Metal1 rails
carry little current over 60 um between straps.

2 Change
========

A rail now keeps its stack at every second strap of its net, and the next
rail of the same net at the straps in between (``rail_via_stride`` of the
flow settings, the stacks removed in the power-grid script after the grid
is built). Each rail is therefore fed every 120 um, and each strap column
has a stack at every fourth rail row in place of every second one. A rail
segment between macros that would lose all of its stacks keeps them, and
none did. The straps, their pitch, the Metal5 straps, the macro grids and
the ten taps of each rail are unchanged. The route gate now stops the flow
on any overflow after the last global route.

Run 45 built both grades with this change from the unchanged netlists.
Of the 9,574 stacks 4,770 were removed in each grade, and the Metal5
resources of the four-lane tree database rose to 866,782 tracks (757,999
after the adjustment). The static drop was taken from the sign-off's power
and IR checks alone on the routed layouts of run 45.

3 Result
========

Table 1 compares the two grades in run 44 and in run 45. The overflow is
that of the route stage's first and last global route, the setup slack that
of the route stage at global route, and the drop the larger of the two
rails at the workload.

Table 1. Rail vias before and after

=========================  =============  =============  =============  =============
Figure                     ``lanes4`` 44  ``lanes4`` 45  ``lanes6`` 44  ``lanes6`` 45
=========================  =============  =============  =============  =============
Rail via stacks            9,574          4,804          9,574          4,804
Overflow, first and last   0 and 2        0 and 0        1 and 1        0 and 0
Setup at global route      +0.127 ns      +0.221 ns      +0.072 ns      +0.189 ns
Router violations          0              0              0              0
Static drop                0.486%         0.653%         0.482%         0.647%
Workload power             57.89 mW       58.14 mW       59.86 mW       59.93 mW
=========================  =============  =============  =============  =============

The drop rose by a third, because each remaining stack and rail segment
carries twice the current, and stays within the allowance by a factor of
2.4. The congestion pictures of the tree databases (OpenROAD's own global
route, with the route stage's overflowing gcells in red) show the strap
columns lighter in run 45. The dense band of the product buses north of the
lane pool remains, with no gcell over its capacity.

.. image:: congestion_run44_lanes4.png
.. image:: congestion_run45_lanes4.png
.. image:: congestion_run44_lanes6.png
.. image:: congestion_run45_lanes6.png

Run 46, the clean checkout of the change, is recorded in "Release 1.1".
