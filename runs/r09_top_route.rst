r09: top detailed routing stops on pin access
=============================================

The top reached global routing with no overflow and setup at -0.0 ps
(global-route parasitics), but detailed routing stopped three times in its
first pass::

    Failed to find a path between pin u_trend2/u_macro/wd_in[120] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_trend2/net12303 in worker of routeBox ( 155610 7980 ) ( 159600 11970 ).

Every failing pin is on the west pin edge of the two west trend banks
(``u_trend0`` R0, ``u_trend2`` MX). The east banks (MY, R180), the state
SRAM and the capture SRAMs, whose pin edges face the capture channels,
route.

=================================== ============ =====================
try                                 failing pins where
=================================== ============ =====================
as placed                           18           u_trend0, 1, 2
4 um placement blockage at the edge 14           u_trend0, u_trend2
west banks on the capture grid,     13           u_trend0, u_trend2
6 um strip with no rows
SRAM grid straps 1.5 um inside the  18           u_trend0, u_trend2
macro, no halo
=================================== ============ =====================

Neither cells nor rows in front of the pins cause it, since the third try
has none within 7 um, nor the SRAM grid's M5 straps, which the fourth try
moved off the pin edges (that change is not kept). The failing routing
boxes all span x = 155.61 to 159.60 um, one global-routing cell on the pin
edge; the cause is not found. The top therefore has no routed database,
GDS, final netlist or whole sign-off run in this pass.
