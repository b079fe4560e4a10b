Clock tree and the early macro clock
====================================

``make cts-nhr_slice`` on the placement of slice-04. The tree builder, with clock wires priced on M5 and no
inverters, gave::

  clock tree: latency 442.0 - 480.6 ps, skew 38.6 ps, largest slew at a register 111.3 ps, wire 10402 um

It left the macros 15 to 44 ps after the mean of the registers (``reports/cts_macro_clocks.rpt``), where the
plan wants them about 60 ps ahead, for the 50 ps hold on the macro inputs. Three ways of moving the macros'
clock pins up the tree were tried:

=================================================  ==========  ==============  ===============
macro clock pins                                   setup WNS   register mean   macros vs mean
=================================================  ==========  ==============  ===============
off the tree while it is built, then on the root   -1,552 ps   not read        not read
net of the root gate
two buffer levels up, no buffer of their own       -283.4 ps   461.5 ps        +17 to +153 ps
up to the first net 85 ps early, own BUFx12f       -214.6 ps   585.3 ps        -34 to -196 ps
left where the tree puts them                      -3.5 ps     451.7 ps        +15 to +44 ps
=================================================  ==========  ==============  ===============

On the root net the 13 macro pins loaded the root gate with 418 fF (3,383 ps slew). Moved up the tree they
loaded its upper nets, so every register came later (the mean rose by up to 134 ps), and the steps between
levels (40 to 90 ps) are too coarse to land 60 ps ahead. The tree as built was kept, and hold on the macro
inputs is left to repair at the slow corner; the fast corner was not loaded, so hold there is unchecked.

The root gate is clocked at about 205 ps and the registers at about 540 ps, so the gate's enable path and
the input act_next into the ungated flop beside the gate lose that difference (slice-06). After the tree and
repair on placement wires: setup WNS -3.5 ps, TNS -5.0 ps, hold WNS +10.6 ps at SS, 21,473 cells.
