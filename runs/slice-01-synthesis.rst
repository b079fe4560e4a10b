First full synthesis of the slice
=================================

``make synth-nhr_slice`` on the committed slice RTL (e60770c), at the slow corner with the RVT, LVT and SLVT
libraries, registers kept by name and polarity and the instantiated clock gates held::

  synthesis summary: 13,167 cells, 4,492 of them registers, area 15,883.0 um2; the 667 ps clock met with 1 ps
  to spare by the synthesis estimate of the layout (wires, clock tree, buffers at the ports)

Of the area, 14,044.8 um2 are the 13 macros, so the standard cells take 1,838 um2 before scan, taps, the
tree and repair. The plan expected about 38,000 cells and 5,600 um2 of cells after all of these; the RTL
gives about a third of that, because the crossbar stages pick with registered one-hot selects.

======================  ======  =========
unit                    cells   area um2
======================  ======  =========
u_merge_control           2954      506.7
u_merge_stage1            2564      426.6
u_merge_stage2            2164      351.9
u_nhg_level               1644      282.7
u_chain_level             1421      296.3
u_expansion_level         1027      177.0
top level of the slice    1216       64.8
======================  ======  =========

Thresholds: RVT 88.4%, LVT 6.1%, SLVT 5.5% of cells, inside the limit of 25% SLVT. The latest path in the
estimate runs from the NHG entry register to the address of adjacency bank 1.

The cell count decides the floorplan: at the specification's 66% the free area beside the macros would be
about 4,100 um2 (slice-02).
