Whole sign-off of the slice on its corrected abstract
=====================================================

The abstract of run slice-21 joined every slice wire in the edge bands to its net's pin, including stubs on
other tracks than the pin's own; the top's macro placement then could not put ``res_data[515]`` of slice 0
on the rightway-only M2 tracks and stopped. From commit 78c862d only a shape on the pin's own track joins
the pin and every other band shape is obstructed (1,482 shapes joined to 829 pins, 759 obstructed on M2,
464 on M4). The layout is that of run slice-21, unchanged.

``signoff run signoff/nhr_slice.toml --out build/signoff/nhr_slice``: SIGNOFF PASS, 28 checks, setup +2.9 ps
at SS and hold +3.3 ps at FF as in run slice-21. ``scripts/check_edge_bands.py`` passes on the new abstract.
The top's run on this abstract (top-signoff-07) finds no M4.S.2 marker. The release run
(``signoff run signoff/nhr_slice.toml --release --out build/signoff/nhr_slice-release``) gives SIGNOFF PASS
too.
