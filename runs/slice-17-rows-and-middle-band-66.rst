Two macro rows at 66%
=====================

The third attempt at the specification's 66% partition utilization was sized from the nets that must
leave the macros, not from the slice-16 floorplan squeezed. The nets were counted on the slice-16
placement. A net leaves a channel at its top or bottom mouth when it joins a macro pin or a cell in the
channel to a pin outside it. A channel mouth offers about 47 vertical tracks per um (M3 at 0.036 um and
M5 at 0.048 um, less the M5 straps). A band offers about 43 horizontal tracks per um (six M2 tracks a row
and M4 at 0.048 um). Over the macros no horizontal layer is left, so every net that crosses a cut line
through a column must pass in a band.

==========  ========================================  ==========  ==============  ==============  ==============
channel     macros facing it                          macro pins  nets at top     nets at bottom  tracks (width)
==========  ========================================  ==========  ==============  ==============  ==============
west edge   tunnel, NHG bank 0                        404         226             227             331 (7.0 um)
1           list pair 0 and 1 low, NHG banks 1 and 2  808         326             286             376 (8.0 um)
2           list pair 0 and 1 high, NHG bank 3,       808         347             377             471 (10.0 um)
            adjacency bank 0
3           expansion low and high, adjacency bank 1  670         392             578             471 (10.0 um)
==========  ========================================  ==========  ==============  ==============  ==============

From west to east the cut lines through the seven columns are crossed by 596, 488, 679, 691, 896, 1,099
and 1,135 nets, so the bands together need 26 um at full use of every track. At 66% the slice has about
5,000 um² of free core for 3,317 um² of cells (the slice-16 layout after tree and repair). Channels and
bands sized by these counts would need about 35 um of channels and 30 um of bands, which is a core of
about 152 x 156 um and about 37% utilization.

Arrangement
-----------

The layout for 66% kept the macros upright (R0 and MY), so that every pin stays on M4, and split them into
two rows facing a band between them. The seven 256x128 macros hang from a 5 um write band, and their read
data, which lies in the lower 37 um of each macro, leaves straight into the middle band. The six 256x64
macros stand on the south edge with their address pins facing the same band. The middle band, 9.5 um high,
holds the merge and carries every west-to-east bus, and the east column leaves a pocket for the outputs.
The low list macros and the high ones each share a channel, so their pair select sits in the channel and
128 bits leave it. The channels are 3.5, 4.5, 5.0 and 5.5 um wide from the west. The 141 write pins need 8
um of the edge at two tracks apart, so they reach down beside the tunnel. The core is 135.6 x 140.9 um.

``make congestion-nhr_slice`` with ``SLICE_CHANNEL_WIDTHS="3.5 4.5 5 5.5" SLICE_WRITE_BAND_HEIGHT=5
SLICE_MIDDLE_BAND_HEIGHT=9.5 SLICE_BAND_HEIGHT=0 SLICE_PLACE_GROWTH=1.25 SLICE_CHANNEL_DENSITY=60
SLICE_PLACE_DENSITY=0.80`` (a growth of 1.25 sizes the core for the cells after tree and repair).

Result
------

With the channel regions in place the cells could not be legalized. The channels, at 2,331 um² of the
5,000, hold only the 640 um² of cells that serve their macros, and the band logic was left 2,246 um² for
2,323 um²::

  [INFO GPL-1004] Minimum Feasible Density        1.0345 (cell_area / free_area)
  [ERROR DPL-0036] Detailed placement failed, 4028 sites short: fixed cells, blockages and regions leave
  too few where these cells may stand.

With the channel regions left out for this run (a local change that was not kept), the cells were placed
at 57.7% and the global router found three fifths of the slice over capacity, mostly horizontal::

  M2              154281        105110           68.13%             7 /  0 / 28469
  M4              187363        136528           72.87%             7 /  0 / 26716
  Total          1225276        580283           47.36%            14 /  4 / 55232
  global route: demand over detailed-route capacity on 61% of the die, up to 483% near (110.6, 5.7) um;
  84,343 tracks over 115%, 49,958 gcell edges short of free tracks (2.3 tracks a crowded gcell)

The congestion map (``build/nhr_slice/reports/congestion_66.png``) shows the middle band, the write band
and all four channels over capacity along their whole length.

==============================  ===================  ==========================
figure                          slice-16             two rows at 66%
==============================  ===================  ==========================
core                            152.1 x 168.5 um     135.6 x 140.9 um
placed utilization              25.3%                57.7%
gcell edges short (groute)      0                    50,255
die over capacity, worst gcell  5.9%, 126%           61%, 483%
placed setup WNS (groute)       -126.5 ps            -139.9 ps
==============================  ===================  ==========================

Cause
-----

The band between the rows halves the distance from the upper macros' read data to the merge, but it
does not lower the number of nets that must cross the slice. The middle band offers about 410 tracks for
500 to 1,100 crossing nets, and each channel about 70% of the tracks that its mouth needs. At 66% the
free area is about 5,000 um², and the wiring alone wants about 35 um of channels and 30 um of bands, which
is 4,400 um² plus 3,300 um² at this width. The target is missed for the third time and stays open with this
figure and cause. The band between the rows is kept as a setting (``SLICE_MIDDLE_BAND_HEIGHT``, 0 in the
flow), and the flow stays on the column arrangement of slice-16 (slice-18).

Not run: the tree, routing and timing of this arrangement, and a seed other than the flow's.
