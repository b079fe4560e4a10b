The plan's floorplan does not route
===================================

The plan's arrangement (seven columns hung from the north edge, list pair 0 low and high sharing channel
2-3, pair 1 low and high sharing channel 4-5, a band below the columns) was placed twice and globally
routed (``make congestion-nhr_slice``). The first run derived the channel width and band height from the
cell area at 66%; the second kept the plan's 7 um channels and 27 um band.

Run at 66% (channels scaled to 3.35 um, band to 13 um, core 130.5 x 139.3 um)::

  global route: demand over detailed-route capacity on 85% of the die, up to 575% near (41.0, 62.7) um;
  2054 nets must cross the edge of the area from (44.5, 0.0) to (93.5, 140.4) um, but at these
  settings the router counts 967 tracks across it

Run with the plan's sizes (core 144.9 x 153.4 um, 31% utilization)::

  global route: demand over detailed-route capacity on 46% of the die, up to 410% near (78.7, 70.7) um;
  857 nets must cross the edge of the area from (80.4, 70.1) to (88.3, 154.4) um, but at these
  settings the router counts 375 tracks across it

The macros block M1 to M4 and the slice has no horizontal signal layer above M4, so a channel can be left
only through its ends, on M3 and M5. Channel 4-5 faces 812 macro pins; its nets need 857 tracks at its
mouth and the 7 um mouth has 375. Pairing each list pair's two macros across one channel also means that
the pair mux happens in the band, so all 256 read bits of each pair leave their channel.

======================  ==========  ==========
figure                  66% sizes   plan sizes
======================  ==========  ==========
floorplan utilization   62.1%       31.5%
placed utilization      67.4%       not kept
gcell edges short       72,244      40,397
share of die over 100%  85%         46%
======================  ==========  ==========

These two runs showed that the floorplan, not the logic, bounds the slice. The next runs (slice-03) change
the arrangement. Timing was not read on these placements.
