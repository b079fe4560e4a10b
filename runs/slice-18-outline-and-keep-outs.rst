Smaller outline and macro keep-outs
===================================

The top's die goal of 208,700 um² asks for a slice of about 140 x 156 um, since the top die is about
(2 W + 43.1) x (4 H + 20.1) um for a slice of W x H um. The slice-16 die is 153.1 x 169.6 um, which gives
about 244,000 um². The search for a smaller outline kept the column arrangement of slice-16, which beat
the two rows of slice-17, and changed only the channel widths and the band heights. Each step was judged
by ``make congestion-nhr_slice`` on the same netlist.

Outline search
--------------

=========================  ==========  ========  ==================  =====================  ===============
channels / write / band    die (um)    top um²   gcell edges short   worst gcell, over 100%  groute WNS (ps)
=========================  ==========  ========  ==================  =====================  ===============
7, 8, 10, 10 / 15 / 27     153.1 x     244,000   0                   126%, 5.9%             -126.5
(slice-16)                 169.6
4, 5, 6, 6.8 / 10 / 18.3   140.0 x     208,100   7,660               252%, 31.0%            -165.3
7, 8, 10, 10 / 15 / 20     153.1 x     234,200   2,174               207%, 17.2%            -183.7
                           162.5
6, 7, 9, 9 / 15 / 24       149.2 x     234,100   1,311               202%, 11.4%            -245.2
                           166.3
5, 6.5, 8, 11.5 / 15 / 24  149.1 x     234,000   84                  154%, 10.6%            -83.0
                           166.3
5, 6.5, 8, 13 / 15 / 24    150.7 x     236,100   13                  137%, 8.7%             -253.1
                           166.3
4.5, 7.5, 7.5, 13 / 13     150.7 x     233,800   0                   138%, 9.1%             -71.8
/ 24                       164.7
5, 8, 8, 13 / 13 / 22      152.2 x     232,900   0                   137%, 11.9%            -240.9
                           162.5
4.5, 7.5, 7.5, 13 / 13     150.7 x     230,900   14                  144%, 12.4%            -305.7
/ 22                       162.5
6, 7.5, 7.5, 13 / 14 / 24  152.2 x     236,600   0                   135%, 8.8%             -50.0
                           165.2
=========================  ==========  ========  ==================  =====================  ===============

The 140 x 156 um outline left 7,660 gcell edges short, with the write band, every channel and the
merge band over capacity. Below about 150 x 163 um the overflow moves from one place to another as the
widths are traded: channel 3 (the expansion macros and adjacency bank 1, 670 pins, and the most nets at
either mouth) needs 13 um, channel 1 needs 7.5 um, and the write pins crowd the north-west corner under
a write band of 13 um. Widening channel 3 by 3 um paid for narrowing the west channel and channels 1 and 2.

Detailed routing
----------------

The two outlines with no short edge and the best timing were routed. Neither closed. The 150.7 x 164.7
um outline left 611 violations after the first detailed route and rose to about 2,000 in the second,
after sizing, mostly where the lookup and write pins enter the 4.5 um west channel::

  Violations left: 199 Lef58EolKeepOut on M3, 139 Short on M5, 100 Short on M3, 95 Lef58SpacingEndOfLine
  on M3, 90 Cut Spacing on V4, 78 Lef58EolKeepOut on M2, 74 Lef58EolKeepOut on M4, 57 Cut Spacing on V3.
    34 at ( 2.92 24.61 ) - ( 4.20 25.81 ): more nets than tracks
    32 at ( 0.11 146.72 ) - ( 1.28 148.35 ): more nets than tracks

With the west channel at 6 um (152.2 x 165.2 um) it left 1,069, now at the write pins and at both mouths
of channel 2, which had been narrowed from 10 to 7.5 um::

  45 at ( 5.96 152.64 ) - ( 6.76 154.06 ): more nets than tracks
  45 at ( 86.52 148.60 ) - ( 87.82 149.94 ): more nets than tracks
  38 at ( 82.12 23.52 ) - ( 83.28 24.66 ): more nets than tracks

Both routes were stopped in the second pass. Repair after global route also grew the cells to 3,408 and
3,471 um² (3,317 um² in slice-16), because the narrower channels lengthen the pin escapes. The gcell
figures at global route (133% and 135% at worst, against 126% for slice-16) do not show the difference
that decides detailed routing, so a smaller outline must be judged by a detailed route.

Keep-outs
---------

Every SRAM macro now carries a hard halo of 0.5 um on all four sides, set in the floorplan and written
to the DEF (``+ HALO 500 500 500 500``). The rows and taps were already cut back by the same width. The
floorplan check takes a soft halo as no keep-out, since the legalizer may still place cells in one, and
it was seen to fail on each of these DEFs::

  no halo (slice-16 placement):    FAIL keepout.u_adj_bank0 none 0.500um_each_side (all 13 macros)
  one halo removed:                FAIL keepout.u_tunnel none 0.500um_each_side
  one halo made soft:              FAIL keepout.u_tunnel soft_halo=0.500/0.500/0.500/0.500 0.500um_each_side
  one side cut to 0.2 um:          FAIL keepout.u_tunnel halo=0.200/0.500/0.500/0.500 0.500um_each_side
  a buffer moved into a halo:      FAIL keepout_cells.u_tunnel 1 0

On the placed DEF of this run all 26 keep-out items pass, and of the floorplan items only utilization
fails.

Result
------

No outline smaller than slice-16's routed, so the slice keeps its 152.1 x 168.5 um core (die 153.1 x
169.6 um) and the top's die goal of 208,700 um² stays out of reach by about 17%. The layout was routed
again at that size with the keep-outs. Global route left no short edge (134% at worst near (79.8, 27.4)
um, 6.7% of the die over 100%), and the router closed to no violation after about 25 minutes, against
about 3 for slice-16. The halos moved the placement slightly (21,019 cells in place of 21,034), and the
repairs met one end of the input budget and not the other::

  stage route: setup wns 0.1 ps tns 0.0 ps, hold wns -5.4 ps, 25216 cells, cell area 3333.0 um2,
               utilization 28.80%, 0 slew violations, hold slow -5.4 ps fast 10.7 ps

``signoff run signoff/nhr_slice.toml --only slack,electrical,drc --out build/so-outline-1``::

  fail setup/func/SS: -0.004453 ns (at least 0), req_desc[40] to u_nhg_level.input_request[40]$_DFF_P_/D;
       57 of 11118 endpoints miss, by 0.09471 ns in all
  fail slew/func/SS: 1 pins over; worst rebuffer2274/A 0.3333 ns (at most 0.32)
  PASS  drc          3 of 3 items passed (55 of the 272 windows)

=============================  ======================  ==========================
figure                         slice-16                keep-outs, same outline
=============================  ======================  ==========================
die                            153.1 x 169.6 um        153.1 x 169.6 um
macro keep-outs in the DEF     none                    0.5 um halo, 13 of 13
gcell edges short, worst       0, 126%                 0, 134%
router violations              0                       0
setup WNS at SS (sign-off)     +7.8 ps                 -4.5 ps, 57 ends
hold at SS / FF (sign-off)     +20.9 / +9.4 ps         +1.4 / +9.9 ps
slew                           pass                    1 pin at 0.333 ns
cell area, utilization         3,317 um², 28.65%       3,333 um², 28.80%
=============================  ======================  ==========================

The setup misses are all ``req_desc`` input registers, which the hold repair padded against the 20 ps
minimum input delay. This is the spread between placements that slice-13 and slice-16 describe, and no
second placement was tried.

Not run: a second placement seed or a hold margin trial for the inputs, the rest of sign-off (LVS, IR,
antennas, equivalence), the top on these views, and a detailed route of any outline between 152 x 165 um
and slice-16's.
