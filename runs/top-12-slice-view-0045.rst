Flow on the slice view of 00:45
===============================

The slice flow wrote a new view: 153.144 x 169.56 um, M1 to M5 blocked with M2 and M4 pulled back 0.3 um from
the pin edges, M6 blocked only under its straps, and an insertion delay of 451 ps. The top ran on a copy of it
unchanged, with the scripts of run top-11, from synthesis to detailed route. The taller slice leaves row channels
of 5.4 um in the 1:2 die.

=================================================  =================================
figure                                             value
=================================================  =================================
synthesis                                          22,342 cells, 9,677 registers, SLVT 21.9%
placed WNS, all ends / TNS (ps)                    -202.4 / -1,466
placed WNS, scan ports left out (ps)               -62.7 (1 end)
global route overflow (tracks)                     210
clock tree: register latency                       1,121 to 1,412 ps, 97 delay cells
after the tree: WNS / TNS / hold (ps)              -609.7 / -174,649 / -180.5
router violations, wiring check faults             0, 0
extracted WNS / TNS / hold (ps)                    -443.4 / -679,061 / -267.6
design area, slices included (um2)                 215,661
=================================================  =================================

Synthesis used SLVT for 21.9% of the cells against 5% on the earlier view, close to the 25% that the
specification allows; the new view's port timing is the likely cause and was not looked into further.

The one functional end that misses at placement is the write broadcast::

  u_dispatch.wr_word[121]$_DFF_P_ -> u_transport5.wr_data[121]$_DFF_P_   -62.7

After the tree, the result port registers of slices 0, 1 and 5 are clocked up to 200 ps after the mean, and the
worst ends are their outputs (-443 ps to ``res_data``) and the scan ports; hold misses on scan inputs into the
slices (-268 ps) and on ingress inputs (-245 ps). The route itself closed without violations. As in run top-11,
the clock tree is what stands between this layout and timing closure.
