Write inputs: shift-mode hold and sizing on extracted wires
============================================================

After slice-15 one timing item still failed at sign-off, hold in shift mode at the fast corner::

  fail  hold/shift/FF: -0.005319 ns, wr_data[121] to u_nhg_level.input_write_data[121]$_DFF_P_/D;
        92 of 11118 endpoints miss, by 0.2131 ns in all

Every failing end is a ``wr_data`` or ``wr_addr`` input register. The shift SDC gives the inputs a minimum
delay of 0, against 20 ps in the functional one, and the flow times the functional mode alone. Hold repair
pads the inputs to its 10 ps margin against 20 ps, which leaves them near -10 ps against 0 in the flow and
-5 ps at sign-off.

The same buffers also decide the setup of these inputs at SS. For ``wr_data[31]`` the input budget leaves
172 ps between the port and the register at SS, and six hold buffers already take it all. At FF the
capture clock of the input registers comes 48.5 ps after the reference pin's early arrival, and with the
uncertainty and the flop's hold time the data needs about 64 ps from the port. A BUFx2 adds 12 ps at FF
and 29 ps at SS. Read on the flow's extracted wires, the 89 input ends within 4 ps of a shift-hold miss
keep 16 to 33 ps of setup, which pays for about one more buffer each. They all stand in the write band in
the north-west corner, the most crowded place of the slice (133% of routing capacity at global route).

Six ways of repairing input hold against 0 were tried on the slice-15 placement:

==============================================  =============================  =====================================
trial                                           routed WNS / TNS (flow)        result
==============================================  =============================  =====================================
inputs at 0 for the repairs at tree and route   -50.6 / -5,546.2 ps            write inputs miss setup at SS
second hold repair at 0, global route           -62.1 / -181.9 ps              707 hold buffers on 106 ends, router
                                                                               left 44 violations
hold repair on the routed layout, then an       not closed                     router left 112 and 145 violations
incremental route (or one buffer an end)                                       in the write band
one SLVT buffer an end missing hold, at         -0.6 / -0.6 ps, 0 violations   sign-off: setup +2.75 ps, shift hold
global route (66 ends)                                                         -8.8 ps on 47 ends
the same within 12 ps of a miss (122 ends)      -70.1 / -79.6 ps               router left 56 violations
hold buffers of the failing ends resized to     not closed                     hold +2.8 ps in the flow, router left
BUFx4 on the routed layout (93 cells)                                          18 violations
==============================================  =============================  =====================================

The global-route estimate read the hold of one unpadded end (``wr_data[50]``) at least 8.8 ps better than
sign-off did, so a buffer an end missed some ends, and the wider choice no longer routed. None of these
stayed in the flow. The write band cannot take more hold cells, and the shift hold of these ends is left
as it was in slice-15.

What did stay is one step of cell sizing on the extracted wires after detailed routing. Cells are resized
only (no buffers, no pin swaps), so the router has just their pins to route again. It resized 17 cells (12
of them to a lower threshold) and took the write inputs, which ended the routed setup, clear of zero::

  stage route_before_sizing: setup wns -5.5 ps tns -18.3 ps, hold wns 10.5 ps, 24939 cells, ...
  stage route: setup wns 3.7 ps tns 0.0 ps, hold wns 10.5 ps, 24939 cells, cell area 3316.6 um2,
               utilization 28.65%, 0 slew violations, hold slow 20.9 ps fast 10.5 ps

``signoff run signoff/nhr_slice.toml --only slack,clocks,electrical`` on the final layout::

  pass  setup/func/SS: 0.00781 ns, wr_data[125] to u_nhg_level.input_write_data[125]$_DFF_P_/D
  pass  hold/func/FF: 0.009429 ns, u_merge_control.expansion_origin[20] to u_chain_level.chain_origin[0]/SI
  fail  hold/shift/FF: -0.005335 ns, wr_data[121] to u_nhg_level.input_write_data[121]$_DFF_P_/D;
        92 of 11118 endpoints miss, by 0.2177 ns in all
  pass  port_skew/func/SS/clk: 0.015453 ns (at most 0.033335); 0 of 822 port registers over
  pass  port_buffers: 0 ports meet logic with no buffer or pad between

=============================  =====================  ===========================
figure                         slice-15               sizing on extracted wires
=============================  =====================  ===========================
routed setup WNS / TNS (flow)  -5.5 / -18.3 ps        +3.7 / 0.0 ps
setup WNS at SS (sign-off)     +0.07 ps               +7.8 ps
hold at SS / FF, func          +20.9 / +9.4 ps        +20.9 / +9.4 ps
hold at FF, shift              -5.3 ps, 92 ends       -5.3 ps, 92 ends
port skew at SS / TT / FF      15.5 / 13.3 / 14.0 ps  15.5 / 13.3 / 14.0 ps
slew and capacitance           pass                   pass
router violations              0                      0
utilization                    28.65%                 28.65%
=============================  =====================  ===========================

The write inputs are driven by the top's transport registers. These are scan flops on the same muxed clock
in shift mode, with the same clock-to-output (at least 33 ps at FF) as in the functional one, so the 20 ps
minimum input delay of the functional SDC holds in shift mode too. With it, hold in shift mode at these
ends equals the functional figure. The shift SDC and the shift port entry of the sign-off configuration
would have to change together, and that budget was not changed here.

Not run on this layout: the rest of sign-off (DRC, LVS, IR, antennas, equivalence).
