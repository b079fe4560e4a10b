Top grid: M7 pairs over the slice middles and denser M5 in the strips and channels
==================================================================================

The sixth whole sign-off of the top (run top-signoff-06) read 1.98% (VDD) and 1.85% (VSS) of static drop
at full load against the top's 1.8%, with every slice at its own run's 79.9 mW. Both rails were solved
again from that run's layout, instance powers and resistances (the same solve gives its 13.8 and 12.9
mV), and the drop on each layer was read at the worst nodes. Figures are in mV at full load. The top's
limit is 12.6 mV of the 0.7 V that the check uses.

==============================================  ======  =============  =============
step                                            budget  channel cell   slice 3 pin
                                                        (VDD)          (VSS, middle)
==============================================  ======  =============  =============
bumps into the M9 and M8 mesh                   6.3     1.2 / 1.3      8.6 / 8.5
M8 through M7 to the top's M6 or a slice pin    1.0     0.2 / 0.2      0.5 / 0.7
M7 onto a slice pin (V6, M6 to its middle)      1.5                    3.9 / 0.7
M6 to M5 and along M5                           1.5     1.5 / 1.7
M5 to the rails (V4, V3 and V2 stack)           1.5     2.8 / 1.5
along the M1 and M2 rails                       2.5     8.1 / 1.1
total                                           12.6    13.8 / 5.7     12.9 / 9.9
==============================================  ======  =============  =============

Each cell gives the drop before and after the change. The channel cell is rebuffer13407 before and the
worst cell of the column channel after (x 179 um, y 359 um). The slice pin is the southmost VSS pin of
slice 3, the worst node of that rail.

The mesh's budget is the specification's (bump into M9 and M8), and the other 6.3 mV is split between
the two paths that leave M7.

In the column channel the rails spent 8.1 mV. The top's M5 straps stood every 5.4 um a rail, so the
channel, 10 um wide, had one pair along its length (x 184.1 um), because the pair at 178.7 um fell inside
the slices' halo. A cell at the channel's west edge drew its current along up to 5.9 um of M1 and M2 rail
18 nm wide, and each rail reached M5 through one single-cut stack at that strap. The east strip had the
same fault, with one pair and 12.4 mV at the die's east edge.

At a slice the check takes the current of each M6 pin strap (3.7 mA) at the strap's middle. Over column
A's middle (x 101.57 um) the nearest VDD strap of M7 stood 0.5 um away and the VSS straps 1.3 and 2.3 um
away, so the VSS current ran 1.3 um along the 0.288 um pin (3.9 mV). Over column B's middle a VSS strap
lay on the middle, and those pins lost 0.6 mV there. The mesh above column A's middles spent 8.1 to 8.6
mV, over its 6.3 mV, because those middles lie 22 to 27 um from the nearest bump columns and a whole
slice's current flows along M8 to them. M8 and M9 already have the kit's widest straps and the bump array
is the package's, so the landing step gives the difference back.

Fix (commit 553a704, ``flow/top/pdn.tcl`` and the grid settings in ``flow/top.mk``):

- M7 runs in pairs of one VDD and one VSS strap, 0.072 um apart, with one pair over the middle of every
  slice. The pitch is stretched from 3.6 to 3.625 um so that the pairs meet the middles of both columns,
  163.134 um or 45 pitches apart. Each pin's middle is then 0.31 um from its strap's axis.
- The top's M5 straps stand every 2.7 um a rail, so that the column channel and the east strip hold three
  pairs each and no cell is more than 2.7 um of rail from a strap.

``make final-koeiachain_nhr TOP_THREADS=3``, then ``signoff run signoff/koeiachain_nhr.toml --only ir
--out build/signoff/grid-ir`` and ``--only drc,routing --out build/signoff/grid-drc``. The check found
the slices' own run through ``build/signoff/nhr_slice``, a link to the signed-off run of the same slice
GDS, so each slice took its 79.9 mW::

  PASS  drop/VDD  1.4667 % (at most 1.8), 10.3 mV at u_slice3 (101.574, 87.297)
  PASS  drop/VSS  1.4181 % (at most 1.8), 9.93 mV at u_slice3 (101.574, 86.913)
  FAIL  pending/*: nothing fails under the pending row koeiachain_nhr:ir: remove the row
  PASS  routing   6 of 6 items passed
  OPEN  drc       rule/M4.S.2: 2 markers at (341.28, 397.02), slice 5's east edge, in the 490 windows drawn

The worst drop now lies at the slices, where the mesh takes 8.0 (VDD) and 8.5 mV (VSS), M7 0.7 to 1.6 mV
and the landing 0.6 to 0.7 mV. The worst top cells drop 8.3 mV (VDD, in the row channel under column A's
middle) and 8.1 mV (VSS), those of the column channel 5.7 and 6.0 mV, of the east strip 6.2 and 7.4 mV.
The DRC classes are those of run top-signoff-06. Markers of the grid's via stacks, of classes that stock
blocks break too, rose with the denser M5 (V4.M5.AUX.2 from 114,806 to 144,428).

==============================================  ==========================  ==========================
figure                                          top-signoff-06 (before)     this run
==============================================  ==========================  ==========================
static drop at full load, VDD                   1.98% at rebuffer13407      1.47% at slice 3
static drop at full load, VSS                   1.85% at slice 3            1.42% at slice 3
drop at 1.25 x full load, VDD / VSS             2.47% / 2.31%               1.83% / 1.77%
gcell edges over the adjusted capacity (route)  1,327                       2,505
edges over the full capacity                    0                           0
router violations, wiring faults                0, 0                        0, 0
routing check                                   pass                        pass (6 of 6)
flow WNS / TNS at SS, after routing             -224.6 / -159,698 ps        -205.2 / -157,755 ps
flow WNS / TNS / hold at SS, final              -223.0 / -166,655 / -1.5    -233.9 / -188,285 / -39.9
sign-off setup at SS / TT                       -221.5 / -66.5 ps           -186.3 / -8.8 ps
sign-off setup endpoints missed at SS           2,654                       2,827
sign-off hold at SS / TT / FF                   -5.2 / -5.0 / -14.7 ps      -29.2 / -31.3 / -43.6 ps
sign-off hold endpoints missed at SS / FF       37 / 154                    162 / 331
==============================================  ==========================  ==========================

The change costs timing in the flow. A control build of the old grid with the same three threads matched the
earlier build through routing and the ECO stage's four rounds, so the loss follows the grid. Placement and
routing came out better (-205 against -225 ps after routing), but the ECO stage ended 11 ps worse in setup
and its two hold rounds were undone: the first left 15,389 router violations in the east strip (x 345 to 348
um, more nets than tracks), where the three M5 pairs take tracks from the result ports' output paths and
hold buffers. The flow's worst setup and hold paths of the final layout are both from ``u_result_port6`` to
``res_data``. Sign-off's slack check (``--only slack --out build/signoff/grid-slack``) reads setup 35 ps
better at SS and hold worse at every corner, the hold misses now at the scan inputs of the top's scan
stages::

  OPEN  setup/func/SS  -0.18629 ns, u_dispatch.wr_word[93] to u_transport0.wr_data[93]; 2827 of 21792 endpoints miss
  OPEN  output_setup/func/SS  -0.15756 ns, u_result_port6.out_data[3] to res_data[3699]; 20 of 4992 endpoints miss
  OPEN  hold/func/SS  -0.02922 ns, scan_in[16] to gen_scan_pipe[2].u_scan_pipe.to_slice[0]; 162 endpoints miss
  OPEN  hold/func/FF  -0.043622 ns, scan_in[5] to u_result_port0.out_data[470]/SI; 331 endpoints miss

A second build outside the project tree kept the M5 pitch at 5.4 um and shifted the pattern so that the
column channel and the east strip hold two pairs each, 2.7 um either side of the channel's middle. Solved
on this run's layout and powers, that grid gives the same worst drop (10.3 and 9.9 mV at slice 3) with no
top cell over 8.9 mV. Its global route had 882 gcell edges over the adjusted capacity, and its ECO stage
ended at -150.3 ps setup (-109,621 ps total), but its hold rounds again left router violations in the east
strip (x 342 to 348 um) and were undone, so hold stayed at -35.0 ps. Its final stage and sign-off were not
run. In both builds the hold repair of the result ports failed where the east strip had gained M5 pairs,
so the east strip's drop (12.4 mV before, with one pair) needs another remedy.

The M6 tracks over the slices are unchanged: the top's M6 straps still stop at the slices, whose pins are
the same, so the specification's 75% stays free. On M7 a pair leaves one gap of 2.47 um a pitch in place of
two of 1.26 um, about 36 free tracks a pitch against 34.

Not checked: the other sign-off checks of the new layout (clocks, electrical, LVS and the rest); the power
figures and the IR maps, which were not redrawn. The specification's grid table (M7 every 3.6 um) was not
updated. The pending row ``koeiachain_nhr:ir`` must go, as the check says.

The second variant was taken into the flow (commit 3d8b3b4) and the specification's grid table updated; its
sign-off IR figures are those of run top-signoff-07.
