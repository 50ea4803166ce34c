r10: trend bank pins off the M4 tracks
======================================

The cause of the top's detailed-route stop in r09 is the vertical place of
the trend banks, not what stands in front of their pins. A fakeram pin is a
24 nm square on M4, and the pins step by 288 nm, six M4 tracks. The M4 tracks
of the top lie at 12 nm plus a multiple of 48 nm. The floorplan put the banks'
heights on the M4 pitch, which left every trend bank pin centered 24 nm from
the nearest track, so an on-track M4 wire only touches the pin at its edge::

    u_trend0/u_macro   R0   pin rd_out[101] center y 289.236 um
    M4 tracks          289.212 and 289.260 um
    [ERROR DRT-0255] Maze Route cannot find path of net trend_rdata\[101\] in
      worker of routeBox ( 155610 287280 ) ( 159600 291270 ).

A script that compares each macro pin center with its layer's tracks, on the
r09 placement, found all 1,068 pins of the four trend banks off their tracks
and every pin of the partitions, the capture SRAMs and the state SRAM on
them. The east banks routed by chance, and the west banks did not.

The floorplan now moves each center SRAM by less than one M4 pitch, up in the
south half and down in the north half, until its pins are on the tracks. The
floorplan check (`make check-floorplan LEVEL=top`) holds every macro pin to
its tracks and is seen to fail on a bank moved by 24 nm
(`tests/cases/floorplan_bad_top.tcl`). The strip without rows beside the
bank pins, added in r09 against the wrong cause, is taken out again.

================================== ======================= ==================
figure                             r09 (b571708)           scratch run
================================== ======================= ==================
trend bank pins off the M4 tracks  1,068 of 1,068          0
DRT-0255 in the first pass         13 to 18 pins, stop     none
violations after the first pass    not reached             14,579
================================== ======================= ==================

The scratch run repeated the r09 top placement on the r08 partition views
with the new floorplan at six threads, up to detailed routing, to test the
fix before the partition's new outline. It was not taken further than the
router's first passes, and its timing is not a result.
