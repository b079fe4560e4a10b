Macros on their side, taken back
================================

The column arrangement leaves every west-to-east wire to the bands, because the macros block M1 to M4 and
M5 runs north to south. This run turned all 13 macros on their side, so that they form rows and their pin
edges face horizontal channels, where M2 and M4 carry the buses. The netlist, synthesized from the slice
RTL of the day, matches slice-09's in cells, registers and area (13,929, 4,847 and 2,243.6 um2 before scan).

From north to south: the tunnel alone (MYR90, pins north) under a 4.3 um band, with the 42 um west of it
left free for the write ports; then six rows of one 256x64 (west) and one 256x128 (east), R90 with the pins
south and MYR90 with the pins north, back to back in pairs. Channel a (8 um) holds NHG banks 0 and 1 with
the low list macros of both pairs, channel b the other two NHG banks with the high list macros, channel c
the adjacency banks with the expansion macros, and a 21 um merge band lies below. The merge band is one row
taller than the top band, which puts channel b and the clock pin at mid height. Address and control pins
are at the west end of each macro and the read data at the east end. On their side the macros' M4 supply
bars run parallel to M5, so the M5 straps were set to 5.376 um (seven bar pairs) and each macro was shifted
until every strap lay on a bar of its own net; the grid then connected without a cut-off part. The core
was 127.3 x 166.3 um.

Global route was far better than with the columns. No gcell edge was short, and after the tree and repair
only four paths failed, all of them the tunnel's write data. Their registers stood in the free corner west of
the tunnel, about 40 um from their pins along the top band, the worst of them driving 44 fF with no buffer::

  global route: demand over detailed-route capacity on 17% of the die, up to 147% near (52.4, 128.8) um;
  2,480 tracks over 115%, 0 gcell edges short of free tracks (0.2 tracks a crowded gcell)
  u_nhg_level.entry_write_data_tunnel[27] -> u_tunnel.u_macro   -87.45

The detailed router then stopped before its first pass::

  [ERROR DRT-0073] No access point for u_adj_bank0.u_macro/wd_in[0] (fakeram_256x64). 432 pins have none
  (fakeram_256x64/addr_in[0] FE: 3, fakeram_256x64/addr_in[0] W: 3, ...). Fixed metal, fill, blockages,
  neighbours or the die's edge shut them in.

Each macro pin is a 24 nm square of M4 at the pin edge, and the macro's M4 obstruction covers the whole
outline, pins included. Upright, a pin is left along M4, its own direction, straight out of the outline. On
its side the pin edge runs along M4, so the way out crosses M4's direction, and any via onto the pin puts
M4 metal over the obstruction. Two macros alone on a test die showed the same: upright with the pins on
M4 tracks they routed clean, while R90 left an M4 short with the macro at every connected pin, whether
the pins were on M3 tracks, on M5 tracks or off both, and also with ``-spread_off_track``::

  Violations left: 4 Short on M4, 2 Metal Spacing on M4.

The arrangement therefore cannot be routed with these macro views and was taken back. The flow keeps the
columns, and neither the floorplan check nor the layout picture changed. A rotated arrangement needs
macro views whose pins can be reached across M4.

=============================  ======================  ======================
figure                         columns (slice-09)      rows (this run)
=============================  ======================  ======================
core                           152.1 x 165.2 um        127.3 x 166.3 um
placed WNS                     +24.6 ps                +37.2 ps
tree WNS / TNS                 -37.3 / -37.3           -0.3 / -0.3
groute WNS, before repair      -193.7 ps               -114.3 ps
groute WNS / TNS, after        -495.6 / -19,717        -87.4 / -203.8
groute hold WNS (SS)           +11.5 ps                +19.0 ps
gcell edges short              1                       0
cell area, utilization         3,223 um2, 29.1%        3,020 um2, 42.3%
routed WNS / TNS               -290.9 / -8,758         not reached
router violations              845                     not reached (no pin access)
=============================  ======================  ======================

Not run: detailed route, extraction, the fast corner and shift mode. The channels were not squeezed
towards the specification's 66%, because the route failed before any squeeze could be judged.
