Logic and scan chains that follow the fences
============================================

With legal fences (run top-01) the placed WNS was -995 ps, on paths that leave the fences::

  u_result_port0.out_data[493]$_DFF_P_  scan_out[3]    -995.5
  u_result_port4.out_data[605]$_DFF_P_  res_data[3069] -782.9

Two causes showed in the paths. Only registers and clock gates keep their module's name in a flat netlist, so the
inverter behind each QN pin was outside every fence and was placed beside the east strip, 40 fF of wire from both
its register and its pin. And the chains had been cut from one path through the whole die, so the last flop of
chain 3 stood in the east strip while ``scan_out[3]`` was on the south edge at the west strip.

Fixes, in that order:

- Logic whose every neighbour is in one fence (or a slice or port) joins that fence, and a gate that drives only
  output ports joins the fence of a register that feeds it (6,530 cells).
- The top's chains run down the strip that their ``scan_in`` pin stands above: chains 0 to 2 in the west strip,
  3 in the column channel and 4 to 7 in the east strip, side by side as lanes, from the north edge to the south
  edge. The slices of the north half take their scan pins on the north edge, those of the south half on the south.
- ``repair_timing -setup`` after the first legal placement.

===========================  ========  =======
figure                       before    after
===========================  ========  =======
placed WNS (ps)              -995      -121.6
placed TNS (ps)              -119,294  -716
max legalizing move (um)     230       78
===========================  ========  =======

The remaining misses ran from the reset synchronizer to ``res_valid`` (-121.6 ps) and ``ing_ready`` (-14 ps).
That RTL gated ``res_valid`` with the synchronized reset after the result port register, so the reset crossed the
die from the west strip to the east edge inside the 336 ps that the output delay leaves. The RTL now registers
``res_valid`` alone (run top-04).
