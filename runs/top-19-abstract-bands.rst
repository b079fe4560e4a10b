Top: slice abstract with edge bands open only on the pins' tracks (taken back)
==============================================================================

Run top-signoff-04 left 10 M4.S.2 markers (line-end spacing 40 nm) at the east edges of column B's slices,
in five pairs at slice-local heights 16.03, 17.18 and 44.93 um: a wire of the top ends at the slice's edge
(x = 341.279 um), 36 nm from a slice wire on the same track that ends at 341.243 um. Those heights are the
tracks just beyond the first and last pin of a group of ``res_data`` pins, which stand every 96 nm from
16.08 to 17.14 um. The slice's abstract obstructs M2 and M4 only from 0.3 um inside its west and east edges,
so that the top can reach the pins, and the top's router sees nothing in that band.

Attempt (commit f9af381): ``flow/slice/abstract.py`` obstructed the whole band on M2 and M4 except each
pin's own track and 24 nm on either side of it, so that no top wire could end beside a slice wire there.

``make views-nhr_slice final-koeiachain_nhr`` (4 threads) with the slice of run slice-20: the top's
detailed route stopped after 8 of its 20 rounds with 3,072 violations, the count falling too slowly
(1,881 shorts, 482 line-end keep-outs, 473 spacing), 2,377 of them on M5 and M4 within 25 um of the
slices' east edges (x 175 to 200 and 325 to 350 um), and 38 wiring faults (dead ends in the west strip).
The bands had left the router no room to jog beside a pin: with pins on every second track over long
stretches, each approach had to arrive straight on its own track, and the line-end rules against the
obstruction's short pieces between the openings could not be met.

Taken back (commit fca5dea). Next: obstruct only the slice's own M2 and M4 shapes that lie in the band,
which the raw abstract merges with the pins, from the routed slice's DEF; or end the slice's wires at
least 40 nm plus a line end from its edge by a routing blockage of the slice's own router in the band
away from the pins.
