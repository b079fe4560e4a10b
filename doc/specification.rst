=============================
Koeiachain-NHR specification
=============================

Koeiachain-NHR is the next-hop and encapsulation chain resolver of the 8 Tb/s segment-routing
edge router. For each packet descriptor from the prefix-lookup block it resolves a next-hop group
into an encapsulation stack and an adjacency, and it sends the result to the packet modifier.
Sixteen ingress ports feed a shared top level, which queues the descriptors and grants up to eight
of them per cycle to eight identical slices. Each slice holds a replica of five tables in 13 SRAM
macros, reads them in a fixed-latency pipeline, splices one binding-SID expansion into the segment
list, prepends the tunnel words and returns a 616-bit result on the east edge.

The design is implemented in ASAP7 at 1.5 GHz (666.7 ps) at the SS corner (0.63 V, 100 C). The
ports, descriptor and result layouts and the handshake rules are given in the *Koeiachain-NHR
interface*.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (module and sign-off level)
     - ``koeiachain_nhr``
   * - Partition (module and sign-off level), placed 8 times
     - ``nhr_slice``, instances ``u_slice0`` to ``u_slice7``
   * - Core clock, 1.5 GHz
     - ``clk``
   * - Scan shift clock, 100 MHz
     - ``scan_clk`` (in the slice, the shift clock on port ``clk`` is also named ``scan_clk``)
   * - Timing modes
     - ``func``, ``shift``
   * - Reset
     - ``rst_n``, active low, asynchronous at the top and synchronous in the slices
   * - Sizing parameter
     - ``STACK_WORDS`` in package ``nhr_pkg``, 16 words, not overridden at any instance

Throughput and latency
======================

A slice takes one lookup per cycle except in the write slot, which is one cycle in 128. It
therefore completes 127 lookups in 128 cycles, which at 1.5 GHz is 1.488 Gpps. An 84-byte wire
packet is 672 bits. One slice therefore carries 1 Tb/s, and the eight slices carry the 8 Tb/s
line rate.

Latency is fixed after the grant and equal in all slices. Results leave in grant order, and the
order of each port is kept without reordering.

Pipeline
--------

Each stage is one rising edge of ``clk``. Edge 1 is the edge at which the descriptor is accepted
(``ing_valid`` and ``ing_ready`` both high), and the cycle that it ends is the acceptance cycle *a*.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Place
     - Registers and work
   * - 1
     - top, west strip centre
     - two-entry ingress queue, whose entries are the registered ingress port
   * - 2
     - top, west strip centre
     - grant and dispatch register D1, write slot frame counter, ``act_next``
   * - 3
     - top, beside each slice
     - transport register T1 for request, write and slice reset
   * - 4
     - slice
     - input register, hash residues start
   * - 5
     - slice
     - NHG macro samples its address (NHG writes are applied here)
   * - 6
     - slice
     - NHG data register after the bank mux
   * - 7
     - slice
     - list, tunnel and adjacency macros sample their addresses (their writes are applied here)
   * - 8
     - slice
     - list, tunnel and adjacency data registers
   * - 9
     - slice
     - expansion macros sample the address taken from the binding word (expansion writes are
       applied here), merge controls registered
   * - 10
     - slice
     - expansion data register with the registered merge controls
   * - 11
     - slice
     - merge crossbar, first stage
   * - 12
     - slice
     - merge crossbar, second stage, slice result register
   * - 13
     - top, east strip
     - result port register O1

A descriptor granted in cycle *g* is in D1 in cycle *g* + 1, at the slice port in *g* + 2 and in
the slice result register in *g* + 11, and ``res_valid`` is high in cycle *g* + 12. When the
descriptor is granted in the cycle after acceptance (*g* = *a* + 1), the latency from acceptance
to ``res_valid`` is 13 cycles.

The worst case follows from the bound of the allocator (section `Allocator`_), by which a queue head
is granted in the first or the second grant cycle in which it is at the head. A descriptor
accepted in cycle *a* has at most one entry ahead of it in its queue. Counted from cycle *a* + 1,
that entry leaves within two grant cycles and the descriptor within two more. Write slots are 128
cycles apart, and at most one of them falls among these cycles and adds one cycle. The grant is
therefore no later than *a* + 5, and the latency is at most 17 cycles, or 16 when no write slot
falls in cycles *a* + 1 to *a* + 4. The required bound of 22 cycles leaves five cycles for stages
that timing closure may need.

Tables
======

Each slice holds one replica of the five tables. The macros are ASAP7 ``fakeram_256x64`` and
``fakeram_256x128``, used only through the wrappers ``nhr_sram_256x64`` and ``nhr_sram_256x128``.
Each macro has a number, which selects it on the slice write port (``wr_sel``), and the macro
address is always ``row[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 30 32

   * - Table
     - Code
     - Entries x bits
     - Macros and numbers
     - Read per lookup
   * - next-hop group (NHG)
     - 0
     - 1,024 x 64
     - four 256x64, numbers 0 to 3 (bank ``row[9:8]``)
     - the bank addressed
   * - segment list
     - 1
     - 512 x 256
     - four 256x128 as two pairs, numbers 4 + 2 x pair + high (pair ``row[8]``)
     - the low macro of the pair, and the high macro when the list has more than 4 words
   * - binding-SID expansion
     - 2
     - 256 x 256
     - two 256x128, numbers 8 (words 0 to 3) and 9 (words 4 to 7)
     - one or both, by expansion length
   * - tunnel template
     - 3
     - 256 x 128
     - one 256x128, number 10
     - when the tunnel length is not 0
   * - adjacency
     - 4
     - 512 x 64
     - two 256x64, numbers 11 + ``row[8]``
     - the bank addressed

The 13 wrappers are instantiated directly in ``nhr_slice`` under fixed names, which the
floorplan and the chip-enable checks use.

============== =================================================== ===========
Macro numbers  Instances                                           Macro
============== =================================================== ===========
0 to 3         ``u_nhg_bank0`` to ``u_nhg_bank3``                  256x64
4, 5           ``u_list_pair0_low``, ``u_list_pair0_high``         256x128
6, 7           ``u_list_pair1_low``, ``u_list_pair1_high``         256x128
8, 9           ``u_exp_low``, ``u_exp_high``                       256x128
10             ``u_tunnel``                                        256x128
11, 12         ``u_adj_bank0``, ``u_adj_bank1``                    256x64
============== =================================================== ===========

The kit's Verilog models OR a write into the old word. The project therefore provides models of
the two macros under their names, in which a write replaces the word, the read data is
registered at the clock edge (the old word when the same cycle writes it), and a cycle with the
chip enable low gives unknown read data.

Table contents are not cleared by reset and are undefined after power-up. Software writes each
entry that a lookup can reach before traffic is sent to it.

Entry formats
-------------

An NHG entry is 64 bits.

=========== ==================== ==========================================
Bits        Field                Values
=========== ==================== ==========================================
[63]        valid                1 for a valid entry
[62]        srv6                 copied to the result flag
[61:53]     list pointer         list entry 0 to 511
[52:49]     list length          0 to 8 words
[48:46]     binding position     list word 0 to 7
[45]        binding valid        1 when the list holds a binding SID
[44:37]     tunnel index         tunnel template 0 to 255
[36:34]     tunnel length        0 to 4 words
[33:25]     adjacency base       adjacency entry 0 to 511
[24:21]     ECMP count minus 1   count 1 to 16
[20:0]      reserved             ignored
=========== ==================== ==========================================

A list entry and an expansion entry each hold eight 32-bit words, and a tunnel template holds
four. The words are MPLS label entries or compressed SRv6 SIDs and are not interpreted, except
the binding-SID word of a list.

=========== ==================== ==========================================
Bits        Field                Values
=========== ==================== ==========================================
[7:0]       expansion index      expansion entry 0 to 255
[11:8]      expansion length     0 to 8 words
[31:12]     ignored
=========== ==================== ==========================================

An adjacency entry is 64 bits: MAC address at [63:16], VLAN at [15:4] and egress port at [3:0].

Within a 128-bit macro word, word *k* is at bits [32\ *k* + 31 : 32\ *k*]. Word *i* (0 to 7) of a
256-bit entry is word *i* mod 4 of the low macro when *i* < 4 and of the high macro otherwise.

Resolution
==========

Each lookup carries a group index, a 16-bit flow hash, a tag and its ingress port. The slice
resolves it as follows.

#. The NHG entry is read at the group index. An entry whose valid bit is 0 gives a miss.
#. The ECMP member is ``hash mod count``, and the adjacency address is ``(base + member) mod 512``.
   The residues of the hash for all 16 counts are computed while the NHG is read.
#. An entry is malformed when the tunnel length exceeds 4, the list length exceeds 8, or the
   binding is valid and the binding position is not below the list length.
#. When the binding is valid and the entry is not malformed, the binding word is list word
   ``bpos`` of list entry ``ptr``. It gives the expansion index and length. Expansions are one
   level deep.
#. The stack length is ``tlen + llen``, plus ``elen - 1`` with a binding.
#. The lookup takes the slow path when the entry is malformed, the expansion length exceeds 8 or
   the stack length exceeds ``STACK_WORDS``.
#. Otherwise the stack is the tunnel words 0 to ``tlen - 1``, then list words 0 to ``bpos - 1``,
   the expansion words 0 to ``elen - 1`` and list words ``bpos + 1`` to ``llen - 1``. Without a
   binding it is the tunnel words followed by list words 0 to ``llen - 1``. Stack word 0 is first,
   and the words at and beyond the stack length are zero.

The result fields take these values. The ingress port and the tag are copied from the descriptor
in all cases.

============== ====== ====== ============ ============ ========== ====================
Case           miss   slow   srv6         length       stack      adjacency
============== ====== ====== ============ ============ ========== ====================
invalid entry  1      0      0            0            zero       zero
slow path      0      1      entry srv6   0            zero       entry at the address
normal         0      0      entry srv6   stack length as above   entry at the address
============== ====== ====== ============ ============ ========== ====================

Merge crossbar
--------------

The merge takes two stages. The first (edge 11) splices the expansion words into the list at the
binding position. The second (edge 12) shifts the spliced list by the tunnel length, places the
tunnel words in front and clears the words at and beyond the stack length. The lengths come from
SRAM data read one stage earlier. The select terms of both stages are therefore computed at edge 9
and registered as one-hot codes at edge 10, and neither crossbar stage decodes a length. The
crossbar and the result register sit in the band below the macro columns (section `Slice
floorplan`_), because between the macros the crossbar would congest at 66% utilization.

Macro chip enables
------------------

The chip enable of a macro is high only in a cycle that reads data used by that lookup or writes it.
Read data from a cycle with the enable low is not used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro
     - Enabled for a lookup when
   * - NHG bank ``group[9:8]``
     - always (at the NHG stage)
   * - adjacency bank ``adj_addr[8]``
     - the NHG entry is valid
   * - tunnel
     - valid, not malformed, tunnel length at least 1
   * - list low macro of pair ``ptr[8]``
     - valid, not malformed, list length at least 1
   * - list high macro of that pair
     - as the low macro, and list length at least 5
   * - expansion low
     - valid, not malformed, binding valid, expansion length 1 to 8, stack length at most
       ``STACK_WORDS``
   * - expansion high
     - as expansion low, and expansion length at least 5

A table write enables its macro, with the write enable high, in its apply cycle (section
`Write slot`_). No other cycle enables a macro.

Allocator
=========

The allocator follows the two-input tree of "A new arbitration circuit for synchronous multiple
bus multiprocessor systems" (Mahmud and Showkat-U-Alam), section II, in which pair cells with a
toggling priority flip-flop pass free server numbers down the tree to the requests they grant.
Here the servers are the slices. All eight slices are free in each grant cycle because a slice
takes one lookup per cycle. Background on centralized, daisy-chain and M-to-N bus arbiters is
in section 3.8 ("Árbitros") of the text on multiprocessor bus arbitration.

Ports 2\ *i* and 2\ *i* + 1 form pair *i* (*i* = 0 to 7), and each pair cell holds a priority flop
``pri[i]``. All cycles except the write slot are grant cycles, with these rules.

#. A port requests when its queue head is valid.
#. The primary of pair *i* is the requesting port that has priority (port 2\ *i* when ``pri[i]``
   is 0), or the only requesting port. When both ports request, the other one is the secondary.
#. Primaries take slices in pair order. The primary of pair *i* gets slice *P*\ :sub:`i`, the
   number of primaries in pairs below *i*.
#. Secondaries then take the remaining slices in pair order. The secondary of pair *i* gets slice
   *NP* + *S*\ :sub:`i`, where *NP* is the number of primaries and *S*\ :sub:`i` the number of
   secondaries in pairs below *i*. It is granted only when that number is below 8.
#. A granted head leaves its queue in the grant cycle.
#. After a grant cycle, ``pri[i]`` turns to the other port when one port of the pair was granted
   and the other, which requested, was not. Otherwise it keeps its value. The write slot leaves it
   unchanged, and reset sets it to 0.

With at most eight requests all are granted, on slices 0 upward, and light traffic stays on the
lowest slices. There are at most eight primaries, and each primary is granted. A refused head is a
secondary whose partner was granted. The priority of its pair then turns to it, and it is granted
as primary in the next grant cycle. No queue head waits longer than two grant cycles. With all
ports requesting, each port is granted in every second grant cycle.

The request, grant and pop loop closes in one cycle. The queue occupancy, the allocator and the
dispatch muxes are therefore placed together in the centre of the west strip.

Table writes
============

Configuration arrives in-band as table-write descriptors on port 0. Their layout, the part to
word mapping and the pairing of 64-bit halves are given in the *Koeiachain-NHR interface*,
sections Table-write descriptor and Table-write pairing. Write descriptors do not enter the lookup
queue and take no slice grant. An accepted write descriptor is held for one cycle in the write
input register. The assembler then forms a macro word, of 64 bits for the NHG and adjacency
tables and of 128 bits from two halves for the list, expansion and tunnel tables, and puts it
into the write buffer.

Write slot
----------

A 7-bit frame counter is 0 in the first cycle after reset and counts up by one per cycle. The
cycle in which it equals 127 is the write slot. No grant is made in the slot, and the head of the
write buffer, if there is one, is loaded into the write register of D1. From there the word is
broadcast through T1 to all eight slices with the same register depth, together with
``act_next``. In each slice it travels with the bubble that the slot leaves, with a write valid
bit at each stage. It is applied at the read stage of its table, at edge 5 for the NHG, edge 7
for the list, tunnel and adjacency and edge 9 for the expansion, where the bubble leaves the macro
free.

Each slice thus applies a write between the same two lookups, whether or not it carries traffic,
and each lookup sees one version of the tables in all slices. The rule seen at the ports is given
in the *Koeiachain-NHR interface*, section Ordering.

Write buffer
------------

The write buffer is a FIFO of four macro words, each held as macro number, address and 128 data
bits. It empties at one word per slot, which makes the sustained write rate one macro word per
128 cycles.

Four places follow from the size of an update and from the ready rule of port 0 (*Koeiachain-NHR
interface*, section Handshake), which keeps room for each accepted write descriptor that has not
reached the buffer, plus one more. An ordinary update writes a new 256-bit list entry (four
64-bit parts, two macro words) and then the NHG word that points to it, three macro words in all.
With three places such an update leaves no room, and ``ing_ready[0]`` stays low until the next
slot, for up to 127 cycles. At the port-0 line rate of about one lookup in two cycles, about 60
lookups are then held back. The fourth place keeps ready high while a whole update waits in the
buffer.

A 256-bit entry takes two slots, and a lookup between them can see one half new. Software
therefore writes a new entry and then changes the NHG pointer to it, and it paces its updates at
the sustained write rate.

Reset
=====

``rst_n`` is asynchronous at the top and passes through a two-flop synchronizer (``nhr_sync``),
whose output is the internal reset of the top. Each slice receives a registered copy from its
reset register in the transport stage and registers it once more before use. The reset of a slice
therefore starts two cycles after that of the top and lasts as long. All reset is synchronous,
because the scan flops of the kit have no reset pin. Data registers are not reset.

The reset clears the control state:

* the queue counts, the priority flops and the frame counter,
* the write input register, the held half and the write buffer,
* the valid bits of D1 and O1 and ``act_next`` (T1's valid bits follow D1's one cycle later),
* in each slice, the registered ``act_next`` and the lookup and write valid bits of all stages.

Descriptors in flight and pending table writes are dropped, as the *Koeiachain-NHR interface*,
section Reset, states for the ports. Table contents are kept.

Minimum reset length
--------------------

The internal reset of the top must last at least three cycles. At the end of its first cycle the
top clears its queues and the valid bits of D1 and O1, and T1's one cycle later. The slice reset
starts two cycles later, and the slice clears its stage valid bits at the end of its first reset cycle, which is the third
cycle of the top's reset. Until then a slice can still send a result towards O1, which discards it
only while the top is in reset. Because the synchronizer samples ``rst_n`` at any phase, the first
rising edge at which ``rst_n`` is low can resolve either way. Four rising edges of ``clk`` with
``rst_n`` low therefore give at least three cycles of internal reset.

The minimum low time of ``rst_n`` is 4 cycles of ``clk``, with the clock running.

The slice leaves reset two cycles after the top. A descriptor accepted in the first cycle after
the top's reset reaches the slice port three cycles later, and its ``act_next`` one cycle before
that, both after the slice has left reset.

Clocking
========

``clk`` (1.5 GHz, 666.7 ps) and ``scan_clk`` (100 MHz, 10 ns) enter at the middle of the west edge.
A clock mux behind the wrapper ``nhr_clock_mux``, selected by ``scan_mode``, drives one tree, which
clocks all registers of the top and the clock pins of the eight slices. Because the mux is not
glitch-free, ``scan_mode`` is changed only while both clocks are stopped. The tree of the top
reaches the slice clock pins, the west strip, the transport registers and the east strip. It is
balanced against the insertion delay of the slices as their Liberty views give it.

The top's tree has two trunks, both starting at the mux: one for the slice clock pins and one for the
top's own registers. Each runs per column to a node between each pair of slice rows, reached through
one repeater, so that every row sees the same buffers and wire at every corner, and the wires are twice
the default width and spacing. The register trunk has a node at every slice row, which feeds the tap of
the transport fence beside it and the taps of the unfenced registers nearest it; column B's trunk
also crosses to the result rows. Below the taps and the clock gates the tree builder makes the leaves.
In a stage of its own, which reads the tree back so that its wires are priced as in every later stage,
each branch is then delayed with small buffers until every register of the top meets the latest
slice's registers (pin arrival plus the view's insertion delay). The delay goes as high in the register
trunk as its latest sinks allow, so that paths between two of the top's registers share most of it.
Since the slices cannot be clocked earlier than their trunk reaches them, that arrival sets the top's
latency, about 830 ps late at SS with the slice's shorter tree of run slice-21 (run top-23).

The SRAM clock pins hang on the slice's register tree and are clocked with the registers that drive
them. No early skew is built: on the final slice layout (run slice-21) the macros' clock pins arrive at
321 to 354 ps at SS against a register mean of 313 ps, and at 215 to 248 ps at FF against 205 ps. The
macro model needs 50 ps of hold on each input, 55 ps with the 10% derate of its typical-only view, and
the hold uncertainty adds 8 ps. That requirement is met by the clock-to-output of the launching flop,
the inverter behind its QN output and, where these fall short, hold buffers that the slice's hold repair
inserts with a 10 ps margin. 268 of the 1,410 macro inputs of a slice are driven through such a buffer.
The worst hold slack at a macro input is 109 ps at SS and 22 ps at FF, from the slice's extracted
parasitics. After a macro read, the clock-to-output of 218 ps (240 ps derated) leaves about 400 ps
for the bank mux and the data register. The macro figures come from the typical-only views and are
estimates.

Scan
====

Every flop is a scan flop, an SDFH cell of the kit, except the 64 scan stages of the top. Each slice
has 4 chains and the top has 8, 40 in all, each about 1,600 flops long (first estimate). The chains
are stitched by location after global placement.

The scan ports are timed as functional ports in ``func`` mode, with the same budgets as ``ing_*``
and ``res_*``, except setup from ``scan_in`` into the SI pins of the top's chain heads: ``scan_en`` is 0
in that mode, so those flops take their D pins and a scan input reaches no register's state through SI.
That setup is a false path in ``func`` mode; ``shift`` mode times the same paths against ``scan_clk``
with the shift budgets, and their hold stays checked in both modes. ``scripts/check_scan_deselect.py``
proves on the layout that SE is held at 0 in ``func`` mode at every SI pin that a scan input reaches.
The slices of the middle rows stand about 280 um from the north and south edges, and a
port path to their scan pins cannot meet that budget. Each slice chain is therefore registered at
the top, at both ends, by the module ``nhr_scan_pipe`` (one per slice, placed by that slice's pins).
These 64 stages are plain flops clocked by the core clock, so each slice chain is two flops longer
when shifted from the top's ports than inside the slice. In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 by case analysis, and all
clock gates pass the clock through their test enable, which is ``scan_en``. In ``func`` mode both
are 0.

Every register, the scan stages and the SRAM macros included, is clocked from the output of the
clock mux. Each mode therefore has one clock, and no data crosses between ``clk`` and ``scan_clk``.
In ``func`` mode ``scan_clk`` clocks nothing, and apart from the static ``scan_mode`` and ``scan_en``,
``rst_n`` is the only input that is not timed to ``clk``.

Shifting leaves the control state arbitrary. The macro enables follow the shifted flops, so a
shift can also write any table word. A return from shift mode to functional traffic takes these
steps:

#. Both clocks are stopped while ``scan_mode`` falls, because the mux is not glitch-free (section
   `Clocking`_).
#. ``scan_en`` is 0 before ``clk`` starts.
#. ``rst_n`` is held low for at least the minimum reset length (section `Minimum reset length`_)
   with ``clk`` running. The reset is synchronous and the scan flops have no reset pin, so it acts
   only while ``scan_en`` is 0.
#. Software writes every table entry that a lookup can reach before traffic is sent to it.

Clock gating
============

All clock gates are instances of the wrapper ``nhr_clock_gate`` around the kit cell
``ICGx2_ASAP7_75t_R``, with ``scan_en`` as test enable.

Each slice has one gate near its clock root. The allocator drives ``act_next`` from D1 one cycle
before a request or a write reaches the slice, and the slice registers it in an ungated flop beside
the gate. Its enable is that flop, the lookup or write valid bit of any stage, or the slice
reset. The enable that starts at the allocator thus crosses the hierarchy from flop to flop in a
whole cycle, and the enable path of the gate stays inside the slice. The reset term lets a netlist
that starts unknown clear its valid bits. Without it, an unknown valid bit would hold the
enable unknown, and the valid bits could not be clocked to their reset value. Gates above other
reset flops take the reset into their enable for the same reason.

Below the root gate, the data registers of each stage are gated by the valid bits entering that
stage, write valid included. In the top, the queue entries and the write, D1, T1 and O1 registers
are gated by their load enables. The ungated flops are the registered ``act_next``, the reset
registers and a few counters, and at least 95% of all flops sit behind a gate.

Power
=====

Power is reported at the typical corner for three workloads.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Workload
     - Traffic
   * - full load
     - all 16 ports valid in each cycle, each lookup expanded to a 16-word stack, all write slots
       used
   * - 25% load
     - a quarter of the full-load lookup rate (about 2 lookups per cycle), the same lookup mix and a
       quarter of the write slots used
   * - idle
     - clock running after reset, no traffic and no writes

At 25% load the lowest slices take the traffic and the others stop their trees. Idle leaves the
top trunk, the slice root gates, the ungated control flops and leakage. Standard-cell power may
be at most 15% of its full-load value at idle and at most 40% at 25% load. No SRAM is enabled in a
cycle that does not read or write it.

The SRAM figures used for power and IR drop are 5 mW per enabled 256x64, 8 mW per enabled 256x128
and 0.2 mW per disabled macro. A full-load lookup of tunnel 4, list 8 and a binding expanded to 5
words enables one NHG bank, one adjacency bank, the tunnel, both list macros of one pair and both
expansion macros, and leaves 6 macros disabled.

=============== ======= ========== ==========
Macros          Count   Each, mW   Total, mW
=============== ======= ========== ==========
enabled 256x64  2       5          10
enabled 256x128 5       8          40
disabled        6       0.2        1.2
slice                              51.2
=============== ======= ========== ==========

The eight slices take about 410 mW of SRAM power. The standard cells are estimated at 40 to 50
mW per slice and 40 mW in the top. Full load is therefore about 0.8 W. All power figures here are
estimates from the given SRAM figures and the planned cell counts.

Floorplan
=========

Top level
---------

The die is a 1:2 rectangle of about 330 x 660 um. From west to east it holds:

* a top-logic strip of 15 to 25 um with the queues, the allocator and the dispatch in its centre,
  and the transport registers of column A beside their slices,
* column A with slices 0 to 3 from north to south,
* a 10 um channel with the transport registers of column B,
* column B with slices 4 to 7,
* an east strip of about 8 um with the result port registers.

The width is 20 + 145 + 10 + 145 + 8 = 328 um with a strip of 20 um, about 330 um. The height is
4 x 155 + 3 x 10 = 650 um for four slices and three channels of 10 um, with about 5 um at the north
and south edges, about 660 um. All slices are placed R0, and data flows west to east in each of
them. The east strip holds 8 x 617 result port flops, about 1,800 um² of SDFH cells in about
5,300 um².

The results of column A cross the channel and column B (about 165 um) on M6 between the M6 straps
of the slices, and the requests for column B cross column A the same way. The channel
between the columns can hold repeaters for these crossings.

Slice floorplan
---------------

A slice is about 145 x 155 um (first estimate). Its 13 macros take 14,045 um² (6 x 16.72 x 42 um
and 7 x 16.72 x 84 um). Its standard cells take about 5,600 um² after scan, clock tree and repair
(first estimate). Partition utilization is standard-cell area, taps included and fill and decap
excluded, over the core area less the macro footprints. Halos therefore count against it. The 8,430
um² that remain of 22,475 um² give 66%.

The macros block M1 to M4, and the slice has no horizontal signal layer above M4. All west-to-east
paths in the slice therefore run through macro-free area, and vertical routes can use M5 over the
macros. Seven upright columns hang from the north edge. Six hold one 256x128 above one 256x64 (126
um), and the seventh holds one 256x128 alone (84 um) at the east edge. Columns 1, 3, 5 and 7 (from
the west) are R0 with their pins to the west, and columns 2, 4 and 6 are MY with their pins to the
east. Each pin edge faces one of four 7 um channels (along the west edge, and between columns 2 and
3, 4 and 5, and 6 and 7), which hold the registers and muxes of those macros. The width is 7 x
16.72 + 4 x 7 = 145 um.

From west to east the 256x128 macros are the tunnel, the two low list macros (pair 0, then pair 1),
the two high list macros (pair 0, then pair 1) and the two expansion macros. The two low list
macros face one channel and the two high ones the next, so that the pair select is made inside
each channel and 128 bits leave it rather than 256. The plan's order, with the two macros of one
pair facing one channel, did not route: its channel between columns 4 and 5 faced 812 macro pins
whose nets needed 857 tracks at its mouth, where 375 exist (run slice-03). The NHG banks sit under
the tunnel and the low list macros and under the first high list macro, and the adjacency banks
under the second high list macro and the low expansion macro.

Below the columns, a full-width band carries the west-to-east buses and holds the merge crossbar
and the result register. A second band of 12 um above the columns carries the write data to the
channels. The channels are 7, 8, 10 and 10 um wide from west to east, and the band below the
columns is about 27 um high. The band and the pocket under the seventh column leave the lower
part of the east edge free for the output pins.

Pins
----

============ ========== ============================================ ==================
Level        Edge       Pins                                         Count
============ ========== ============================================ ==================
top          west       ``ing_*``, ``clk``, ``scan_clk``, ``rst_n``  1,571
top          east       ``res_valid``, ``res_data``                  4,936
top          north      ``scan_mode``, ``scan_en``,                  42
                        ``scan_in[7:0]``, ``scan_in`` and
                        ``scan_out`` of slices 0, 1, 4 and 5
top          south      ``scan_out[7:0]``, ``scan_in`` and           40
                        ``scan_out`` of slices 2, 3, 6 and 7
slice        west       all inputs                                   208
slice        east       all outputs, lower 70 um                     621
============ ========== ============================================ ==================

At the top, the ingress pins are on M4 at a 96 nm pitch, in a span of about 156 um around mid-height
of the west edge, with the clocks at mid height. The farthest pin is then about 78 um from the queues
in the strip centre, within the required 200 um. The result pins are on M4 at a 96 nm pitch along the
east edge, about 59 um beside each slice's row. The scan pins are on M3 at a 384 nm pitch above the
strip or channel in which their chain starts or ends: the top's chains start at the north edge and end
at the south edge, and each slice takes its scan pins on the edge of its half. In the slice, the inputs are on the west edge (the clock pin at mid height) and the outputs
on the macro-free lower part of the east edge, on M2 or M4. The 621 outputs in about 70 um are
about 226 nm apart on each of the two layers, six M2 or four M4 tracks.

Layers
------

=========== ================================================================================
Level       Use
=========== ================================================================================
slice       signals on M1 to M5, power grid on M6 (the supply pins)
top         signals up to M7, M6 and M7 over the slices between their M6 straps
both        M8 and M9 carry power only, fed from the bump array on M9
=========== ================================================================================

Outline
-------

The first synthesis of the slice gave 13,929 cells, of which 4,847 are registers, and about
1,840 um² of standard cells before scan, taps, the clock tree and repair (3,100 to 3,250 um² after
them). The planning estimate of 38,000 cells and 5,600 um² was about three times too high, because
the crossbar stages select with registered one-hot controls. ``STACK_WORDS`` stays at 16, which
comes nearest the planned size (at 10 the slice had 9,226 cells). The top has 22,738 cells of its own
against the estimate of 30,000.

At 66% the free area beside the macros is about 4,800 um², which leaves channels of about 3 um and
a band of about 13 um. Such a core did not route (run slice-03): the macros' pins need more free area
than 66% leaves, because every west-to-east wire runs in the bands. The slice is therefore laid out
in a core of 152.1 x 165.2 um, at a partition utilization of 27 to 29%, and the 66% target is not
met. The die follows from the slice outline (``flow/top/floorplan.tcl`` derives it from the slice's
abstract).

RTL freeze
----------

The RTL is frozen at commit fcca7f3, whose change (one write register of the dispatch stage for each
slice column) came from the placed timing of the top (run top-13). At the freeze the slice has 13,916
cells in synthesis and 3,317 um² of standard cells after scan, the clock tree and repair (run
slice-16). At the 66% partition utilization of this specification they need about 5,030 um² of free
area beside the 14,045 um² of macros, a core of about 19,070 um². In the seven-column arrangement,
145 um wide, that is a partition outline of about 145 x 132 um. Four such slices high with row
channels of up to 8 um and two wide with the 10 um channel, the 8 um east strip and a west strip of
15 um give a die of about 323 x 646 um at 1:2. The layout keeps the larger outline of the previous
section (slice 153.1 x 169.6 um, die 349.3 x 698.5 um) for the reason given there and in review row
L2. A later RTL change needs a reason from a report, a review or a failing test.

Power grid and IR drop
======================

VDD and VSS bumps alternate along the rows and columns of a 50 um array centred on the die, 98
bumps in all (7 columns by 14 rows, VDD where the column and row numbers from the south-west bump
add up to an even number). Each bump pad is taken as 16 um square, and the top's supply pins are the
pieces of M9 strap under the pads of each net. M9 and M8 form one mesh of both nets over the whole
die, and M7 straps carry the current down to the M6 supply pins of the slices and to a separate M1 to
M6 grid in the strips and channels. A slice has M1 and M2 rails, M5 straps over the cells and macros
(the macros' supply pins are on M4) and M6 straps as its supply pins. The M6 straps leave at least
75% of the M6 tracks free for signals of the top. A slice is 155 um high, about 2,420 M6 tracks, of
which 75% is about 1,800, and the busiest crossing, the 617 result wires of a column-A slice over a
column-B slice, takes about a third of them.

The limit is 3% per rail at 1.25 times full-load power. The drops of the two levels add, and
static drop scales with power. The limit is divided 3 to 1 between the top, whose M8 and M9 straps
carry the current of all slices, and each slice.

================ ============== ================
Level            Full load      1.25 x full load
================ ============== ================
top              1.8%           2.25%
slice            0.6%           0.75%
sum              2.4%           3.0%
================ ============== ================

Grid sizes
----------

The sizes follow from the current that each step carries at full load, about 1.03 A per rail at 0.7 V
(730 mW, of which 80 mW is taken by each slice and 90 mW by the top's own cells). Sheet resistances
are about 0.4 ohm per square from M5 to M9, 0.8 on M2 and 1.3 on M1. A single cut has 17 ohm on V1
to V3, 12 ohm on V4 and V5, 8 ohm on V6 and V7 and 6 ohm on V8. The budgets are for full load, in
which the limits are 12.6 mV at the top and 4.2 mV in a slice.

=================== ======================== ============================================ ========
Step                Current at full load     Grid                                         Budget
=================== ======================== ============================================ ========
bump into M9 and M8 21 mA a bump             straps 2.0 um wide every 6.0 um a rail on      6.3 mV
                                             both layers, 17 x 18 cut V8 arrays
M7 onto slice pins  114 mA a slice, 3.7 mA   M7 0.544 um wide in VDD and VSS pairs 0.072    6.3 mV
                    a pin strap              um apart every 3.625 um, a pair over the
                                             middle of every slice, 4 x 7 cut V6 arrays
                                             at every crossing
top M5 to rails     up to 50 uA at a cell    M5 0.12 um every 5.4 um a rail, placed so      4.0 mV
                                             that the column channel and the east strip
                                             hold two pairs each
slice M6 to M5      66 uA a crossing         M6 0.288 um every 5.4 um, 2 cut V5 arrays      1.0 mV
slice M5 to rails   up to 50 uA at a clock   M5 0.12 um every 2.7 um a rail, a V2 to V4     3.2 mV
                    buffer                   stack (20 ohm) at every rail crossing
=================== ======================== ============================================ ========

A bump spreads its current radially in the mesh, whose sheet resistance per rail is about three
times that of one layer (1.2 ohm per square), so the drop from a 16 um pad to the edge of its 5,000
um² share is about 21 mA x 1.2 / 2 pi x ln(40 / 8), or 6.4 mV. The sign-off analysis takes the
current of each M6 pin strap of a slice at the middle of the strap, so a pair of M7 straps stands over
the middle of every slice (run top-22); the rest of that current reaches the strap from the nearest M7
crossings along at most 1.8 um of M6 (1.3 ohm per um) and through their V6 arrays. In the
slice, the rails reach M5 only through the stacks, so the M5 pitch sets the drop. At 2.7 um a rail, a
row in the narrowest channel (7 um less two 0.5 um halos) meets at least two straps of each net.

The full-load IR maps of both rails of both levels, at 1.25 times full-load power, are
``doc/images/ir_top_vdd.png``, ``ir_top_vss.png``, ``ir_slice_vdd.png`` and ``ir_slice_vss.png``.
They are drawn by ``scripts/ir_map.py`` from the node voltages of the sign-off IR check, with the
SRAMs at the power of their typical-only views, so they are estimates.

Timing budgets
==============

Timing is signed off for setup at SS and for hold at SS and FF, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Budget
     - Value
   * - period
     - 666.7 ps (``clk``), 10 ns (``scan_clk``)
   * - uncertainty
     - 20 ps setup, 8 ps hold
   * - on-chip variation
     - 5% derate, early and late, on cells and nets, and 10% on the SRAMs, whose views are
       typical-only
   * - ingress
     - input delay 300 ps, ``ing_ready`` output delay 300 ps
   * - results
     - output delay 330 ps
   * - slice ports
     - about 60% of the period outside (400 ps on inputs and outputs)
   * - scan shift
     - 3 ns outside on each port
   * - hold at ports
     - 0 ps outside, minimum
   * - cells
     - planned at about 38,000 per slice and 30,000 in the top; 13,929 and 22,738 at the first
       synthesis (see Outline)
   * - SLVT
     - at most 25% of cells at each level
   * - utilization
     - 66% per partition at RTL freeze

Port delays count from the mean clock arrival at the port registers of the level. Inside the top,
an ingress input leaves 666.7 - 300 - 20 = 346.7 ps to the queue register, ``ing_ready`` has the
same from its register to the pin, and a result has 316.7 ps from O1 to the pin. Inside a slice,
246.7 ps remain between the pin and the input or result register. On the request side the 400 ps
outside the slice cover T1, which sits beside the slice. On the result side they cover the wire to
O1, which for column A crosses the channel and column B (about 165 um).

``rst_n`` enters the synchronizer and is bounded by a maximum delay rather than timed against
``clk``.

Sizing parameter
================

``STACK_WORDS`` sets the stack depth, the result width (32 x ``STACK_WORDS`` + 104 bits), the
width of the merge crossbar and the slow-path threshold. It is planned at 16, and 10 to 16 is
accepted. At 10 a slice loses over a third of its cells, and throughput is unchanged. The first
synthesis of each level records its cell count, and the depth is set to come nearest the planned
size. Below 16, the full-load workload uses stacks of ``STACK_WORDS`` words.
