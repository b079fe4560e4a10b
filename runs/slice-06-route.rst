First routes of the slice
=========================

``make route-nhr_slice``: global route of the tree's placement, repair of setup and hold on global-route
wires, detailed route (M2 to M5) and extraction. Two runs, the second with the pins two tracks apart
(one track in the first) and a global placement density of 0.55 in place of 0.72.

Worst paths at global route after repair (first run, SS, func)::

  u_nhg_level.entry_write_data[81]   -> u_list_pair0_high.u_macro   -208.93
  u_nhg_level.u_residues.residue15[1] -> u_adj_bank1.u_macro        -207.39
  u_chain_level.read_pair            -> u_chain_level.chain_list[222] -166.40
  u_chain_level.chain_list[6]        -> u_exp_low.u_macro           -88.81
  u_chain_level.chain_tunnel[78]     -> u_expansion_level.binding_tunnel[78] -86.35
  u_chain_level.read_write_valid     -> u_root.u_root_gate.u_icg    -74.85
  act_next                           -> u_root.active               -71.86

Causes. The chain-level write data register drives seven macros in all four channels and the next write
stage. The adjacency address is a 16:1 residue select, a 9-bit add and a bank decode after the NHG data
register, then a wire to columns 5 and 6. The list pair select drives 256 mux cells along two 126 um
channels. The tunnel data cross the slice from column 1 between two registers. The root gate is clocked
about 335 ps before the registers below it, so its enable and the act_next input lose that time. The first
four are RTL structure and have been passed to the RTL with the changes that would help (per-channel copies
of the write data and pair select registers, the member select before the NHG data register, a one-hot
binding position, a root enable registered one cycle early).

After detailed route the worst setup paths were the same; extraction reads them shorter than the global
route did. Router violations stayed where the wires crowd: the west end of the write band, where 141 write
pins enter; the write band above the mouths of channels 2-3 and 4-5; and the band under channel 6-7 next to
the output pocket, where the expansion data leave the channel into the merge::

  detailed route: 8,314 violations left after 6 rounds, not converging

=====================  ==============  ==============
figure                 first run       second run
=====================  ==============  ==============
groute WNS / TNS       -208.9 / -3381  -187.9 / -3715
routed WNS             -88.0 ps        -127.7 ps
routed TNS             -865.4 ps       -1,526.9 ps
routed hold WNS (SS)   +15.0 ps        -26.8 ps
router violations      8,314           11,065
cell area              3,107.9 um2     3,269.3 um2
utilization            28.0%           29.5%
=====================  ==============  ==============

The lower density spread the logic and lengthened the wires; the second run was worse on every figure and
0.72 was restored. Neither route closes, so no figure here is a sign-off figure. Not run: the fast corner,
shift mode, antennas on a clean route, the GDS of a clean route.
