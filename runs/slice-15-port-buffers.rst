Input port buffers
==================

The second whole sign-off of the slice (slice-signoff-02) failed three timing checks on the layout of
run slice-14::

  FAIL  slack        setup/func/SS: -0.079904 ns, u_nhg_level.input_write_data[58] to u_nhg_bank3.u_macro/wd_in[58]
                     hold/func/FF: -0.008283 ns, wr_data[58] to u_nhg_level.input_write_data[58]
                     hold/shift/FF: -0.028283 ns; 200 endpoints
  FAIL  clocks       port_skew/func/SS/clk: 0.068781 ns (at most 0.033335); 142 of 822 port registers over
  FAIL  electrical   port_buffers: wr_valid meets logic with no buffer

The flow never buffered the input ports. Repair put hold buffers on most inputs, so they had a buffer by
chance, but ``wr_valid`` drove an AND gate of the NHG bank decode directly. Placement now runs
``buffer_ports -inputs`` ahead of its repair, and the later repairs leave these buffers in place (205 were
inserted, ``scan_en`` aside, which is held by case analysis and gets its own tree).

The port skew came from the tree under the NHG input gate. Its first buffer sits beside the gate at
mid-height on the west edge and drives one net of about 150 um to both ends of that edge: to the write
input registers in the north-west corner and to the request registers in the south. After the tree the
port registers were within 9 ps of the mean at SS. Once that net had its global route, the write input
registers came 75 ps late, and 66 ps late after detailed routing::

  u_nhg_level.input_write_data[67]   routed, SS   496.0 ps, mean 430.0 ps (+66.0)
  clknet_0_u_nhg_level__0333_        29.5 fF of wire, 4 loads

The same registers started the failing paths of the slack check: a late launch cost the path to the NHG
macros its setup, and a late capture cost the write inputs their hold. With the port buffers in place the
placement changed a little, the tree kept the same shape (one net from the gate to both corners), and this
time its route added little delay. Port registers stayed within 16 ps of the mean, and the write data
register to the NHG macros is no longer among the worst paths, so the proposed RTL copy of that register was
not made. Nothing in the flow yet bounds the delay of that net, so a later placement can make it slow again.

``make BUILD=build/s3 final-nhr_slice views-nhr_slice`` from synthesis, 5 threads::

  stage groute: setup wns -49.0 ps tns -111.8 ps, hold wns 10.2 ps, ... hold slow 25.5 ps fast 10.2 ps
  stage route: setup wns -5.5 ps tns -18.3 ps, hold wns 10.5 ps, 24939 cells, cell area 3316.5 um2,
               utilization 28.65%, 0 slew violations, hold slow 20.9 ps fast 10.5 ps

``signoff run signoff/nhr_slice.toml --only slack,clocks,electrical`` on that layout::

  pass  setup/func/SS: 6.7e-05 ns, wr_data[31] to u_nhg_level.input_write_data[31]
  pass  hold/func/FF: 0.009429 ns
  fail  hold/shift/FF: -0.005319 ns, wr_data[121] to u_nhg_level.input_write_data[121]; 92 endpoints
  pass  port_skew/func/SS/clk: 0.015456 ns, u_root.reset at 0.4268, mean 0.4114; 0 of 822 over
  pass  port_buffers

=============================  ===================  =============
figure                         slice-14 (sign-off)  port buffers
=============================  ===================  =============
routed setup WNS / TNS (flow)  -82.5 / -2,610.3 ps  -5.5 / -18.3 ps
setup WNS at SS (sign-off)     -79.9 ps             +0.07 ps
hold at FF, func (sign-off)    -8.3 ps              +9.4 ps
hold at FF, shift (sign-off)   -28.3 ps, 200 ends   -5.3 ps, 92 ends
port skew at SS                68.8 ps, 142 over    15.5 ps, 0 over
port buffers                   wr_valid bare        pass
router violations              0                    0
utilization                    29.50%               28.65%
=============================  ===================  =============

What is left is hold in shift mode at the write inputs, which run slice-16 takes up. The setup at SS now
ends at the write inputs too, with no slack to spare. Not run on this layout: the rest of sign-off
(DRC, LVS, IR, antennas, equivalence).
