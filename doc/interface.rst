=========================
Koeiachain-NHR interface
=========================

Koeiachain-NHR has ports at two levels. The top level ``koeiachain_nhr`` is the block that the
router integrates, with 16 ingress ports from the prefix-lookup block and 8 result ports to the
packet modifier. The partition ``nhr_slice`` is placed eight times inside it. The function behind
the ports is given in the *Koeiachain-NHR specification*.

All ports except ``rst_n`` and the scan ports are synchronous to ``clk``. A signal is sampled at
the rising edge of ``clk`` that ends a cycle. Edge numbers are the pipeline edges of the
*Koeiachain-NHR specification*, section Pipeline, and ``RES_W`` is the result width,
32 x ``STACK_WORDS`` + 104 bits (616 at 16 words).

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 13 6 10 10 11 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 666.7 ps
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - shift clock, 10 ns, used while ``scan_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - reset, active low, asynchronous (section `Reset`_)
   * - ``ing_valid``
     - in
     - 16
     - ``clk``
     - 1
     - port *p* is bit *p*, a descriptor is offered
   * - ``ing_desc``
     - in
     - 16 x 96
     - ``clk``
     - 1
     - port *p* at [96\ *p* + 95 : 96\ *p*], section `Descriptors`_
   * - ``ing_ready``
     - out
     - 16
     - ``clk``
     - register
     - port *p* is bit *p*, port *p* accepts in this cycle (section `Handshake`_)
   * - ``res_valid``
     - out
     - 8
     - ``clk``
     - 13
     - slice *s* is bit *s*, high for one cycle per result, no back-pressure
   * - ``res_data``
     - out
     - 8 x ``RES_W``
     - ``clk``
     - 13
     - slice *s* at [``RES_W`` x *s* + ``RES_W`` - 1 : ``RES_W`` x *s*], section `Result`_
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 selects ``scan_clk`` for all registers (shift mode)
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     -
     - shift enable of all scan flops and test enable of all clock gates
   * - ``scan_in``
     - in
     - 40
     - ``scan_clk``
     -
     - bits 0 to 7 are the chains of the top, bits 8 + 4\ *s* to 11 + 4\ *s* chains 0 to 3 of
       slice *s*, each behind one scan stage at the top at either end
   * - ``scan_out``
     - out
     - 40
     - ``scan_clk``
     -
     - chain outputs, numbered as ``scan_in``

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. ``scan_mode`` is changed only while both
clocks are stopped.

Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 13 6 8 10 8 55

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - ``clk`` in ``func`` mode, the shift clock (named ``scan_clk``) in ``shift`` mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     -
     - synchronous reset, active low, from the reset register in the transport stage
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     -
     - shift enable of the scan flops and test enable of the clock gates in the slice
   * - ``act_next``
     - in
     - 1
     - ``clk``
     - 3
     - a request or a write is at the slice port in the next cycle
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - 4
     - a lookup request
   * - ``req_desc``
     - in
     - 58
     - ``clk``
     - 4
     - [57:48] group, [47:32] hash, [31:4] tag, [3:0] ingress port
   * - ``wr_valid``
     - in
     - 1
     - ``clk``
     - 4
     - a macro word to write, not high in a cycle with ``req_valid``
   * - ``wr_sel``
     - in
     - 4
     - ``clk``
     - 4
     - macro number 0 to 12 (*Koeiachain-NHR specification*, section Tables)
   * - ``wr_addr``
     - in
     - 8
     - ``clk``
     - 4
     - macro address
   * - ``wr_data``
     - in
     - 128
     - ``clk``
     - 4
     - macro word, [63:0] for a 256x64 macro
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - 12
     - a result, from the slice result register
   * - ``res_data``
     - out
     - ``RES_W``
     - ``clk``
     - 12
     - the result, section `Result`_, from the slice result register
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     -
     - chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     -
     - chains 0 to 3

Slice port timing
-----------------

* ``act_next`` is high in cycle *t* - 1 when, and only when, ``req_valid`` or ``wr_valid`` is high
  in cycle *t*.
* A request at the slice port in cycle *t* gives ``res_valid`` and its result at the slice port in
  cycle *t* + 9.
* A write at the slice port in cycle *t* is applied at the edge that ends cycle *t* + 1 (NHG),
  *t* + 3 (list, tunnel and adjacency) or *t* + 5 (expansion). A request at the slice port before
  cycle *t* sees the old word and one after it sees the new word.
* ``act_next`` is low while ``rst_n`` is low and in the first cycle after it rises. ``req_valid`` and
  ``wr_valid`` are low in the same cycles, except in the first cycle of a low ``rst_n``, in which they
  can still carry what D1 held. A low ``rst_n`` in cycle *t* clears the stage valid bits at the edge that ends
  cycle *t* + 1, and ``res_valid`` is then low until a request arrives after the reset.

Reference edge of the port budgets
==================================

The input and output delays of both levels are those of the *Koeiachain-NHR specification*,
section Timing budgets. They count from the mean clock arrival at the port registers of the level,
which is the reference edge, and not from the ``clk`` pin. At the chip level the clock tree
balances the registers of the neighbouring blocks against this mean arrival. The insertion delay
from the ``clk`` pin to the reference edge is given per corner in the *Koeiachain-NHR integration
notes*.

Descriptors
===========

The kind field selects the layout of the other bits.

=========== ==================================================================
Bits        Lookup descriptor (kind 0)
=========== ==================================================================
[95:94]     kind: 0 lookup, 1 table write (port 0 only), 2 and 3 reserved
[93:84]     next-hop group index
[83:68]     flow hash
[67:40]     tag, returned in the result
[39:0]      reserved, ignored
=========== ==================================================================

Table-write descriptor
----------------------

=========== ==================================================================
Bits        Table-write descriptor (kind 1)
=========== ==================================================================
[95:94]     kind, 1
[93:91]     table code
[90:81]     row
[80:79]     part
[78:64]     reserved, ignored
[63:0]      data
=========== ==================================================================

A 64-bit entry is written by one descriptor. A 256-bit list or expansion entry is written in four
parts and a tunnel template in two, and part *q* carries words 2\ *q* (data [31:0]) and
2\ *q* + 1 (data [63:32]). Two parts form one 128-bit macro word, with the even part in bits
[63:0] and the odd part in bits [127:64].

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 10 50

   * - Table
     - Code
     - Rows
     - Parts
     - Macro word
   * - NHG
     - 0
     - 0 to 1,023
     - 0
     - macro ``row[9:8]``, the 64-bit entry
   * - segment list
     - 1
     - 0 to 511
     - 0 to 3
     - parts 0 and 1 to the low macro, parts 2 and 3 to the high macro of pair ``row[8]``
   * - binding-SID expansion
     - 2
     - 0 to 255
     - 0 to 3
     - parts 0 and 1 to macro 8, parts 2 and 3 to macro 9
   * - tunnel template
     - 3
     - 0 to 255
     - 0, 1
     - macro 10
   * - adjacency
     - 4
     - 0 to 511
     - 0
     - macro 11 + ``row[8]``, the 64-bit entry

The macro address is ``row[7:0]``. A descriptor with a reserved table code (5 to 7), or with a row
or part outside the ranges above, is discarded and takes no buffer place.

Table-write pairing
-------------------

The two halves of a 128-bit macro word arrive as two descriptors, and the top pairs them by these
rules.

#. At most one even half (table, row, part and 64 data bits) is held. A held half takes no place
   in the write buffer.
#. An odd part (1 or 3) whose table and row match the held half, and whose part is the held part
   plus 1, completes the word. The word enters the write buffer and the held half is released.
#. Any other table-write descriptor, including one that is itself discarded, discards the held
   half. When that descriptor is an even part of a 128-bit table, it becomes the new held half.
#. An odd part without its matching half is discarded.
#. NHG and adjacency writes enter the buffer directly.
#. Lookups and descriptors of reserved kinds on port 0, and every descriptor on ports 1 to 15, leave
   the held half in place.
#. Reset discards the held half.

Result
======

``S`` is 32 x ``STACK_WORDS`` (512 at 16 words).

======================== ==================== ===================================================
Bits                     At 16 words          Field
======================== ==================== ===================================================
[32\ *i* + 31 : 32\ *i*] [511:0]              stack word *i*, *i* < ``STACK_WORDS``, word 0 first
[S + 63 : S + 16]        [575:528]            adjacency MAC address
[S + 15 : S + 4]         [527:516]            adjacency VLAN
[S + 3 : S]              [515:512]            adjacency egress port
[S + 68 : S + 64]        [580:576]            stack length, 0 to ``STACK_WORDS``
[S + 69]                 [581]                flag srv6
[S + 70]                 [582]                flag miss
[S + 71]                 [583]                flag slow path
[S + 75 : S + 72]        [587:584]            ingress port
[S + 103 : S + 76]       [615:588]            tag
======================== ==================== ===================================================

The values of these fields for a normal lookup, a miss and the slow path are given in the
*Koeiachain-NHR specification*, section Resolution.

Handshake
=========

A descriptor is transferred at a rising edge of ``clk`` at which ``ing_valid[p]`` and
``ing_ready[p]`` are both high. ``ing_ready`` is driven from registers only, and no path leads
from ``ing_valid`` or ``ing_desc`` to it. The source may change ``ing_desc`` or drop
``ing_valid`` while ``ing_ready`` is low.

``ing_ready[p]`` is high in cycle *c* when the internal reset is not asserted and queue *p* holds
fewer than two entries at the start of cycle *c* (a head granted in *c* still counts). ``ing_ready[0]`` also needs room in the write buffer, with
free(*c*) > inflight(*c*). Here free(*c*) is 4 less the number of macro words in the buffer in
cycle *c*, and inflight(*c*) is 1 when a table-write descriptor was accepted on port 0 in cycle
*c* - 1, else 0. Ready does not depend on the kind of the offered descriptor.

=========== =========== ================================================================
Kind        Port        Outcome of an accepted descriptor
=========== =========== ================================================================
0           any         enters the queue of its port, gives one result
1           0           table write, section `Port-0 writes`_, gives no result
1           1 to 15     discarded, gives no result
2, 3        any         discarded, gives no result
=========== =========== ================================================================

A discarded descriptor takes no queue or buffer place. Results have no back-pressure. A lookup
accepted in cycle *a* is granted in cycle *g* and gives ``res_valid`` on the slice granted, with
its result, in cycle *g* + 12. The latency *g* + 12 - *a* is 13 to 17 cycles, and at most 16 when
no write slot falls in cycles *a* + 1 to *a* + 4.

The write slot is each cycle whose number is 127 modulo 128, counted from 0 at the first cycle
after the internal reset. No grant is made in a write slot *w*, and no ``res_valid`` is high in
cycle *w* + 12.

Port-0 writes
=============

Table writes arrive on port 0 as kind-1 descriptors. A macro word is in the write buffer two cycles
after the descriptor that completes it is accepted. Each write slot takes the oldest word from the
buffer, which gives a sustained write rate of one macro word per 128-cycle frame, about 11.7
million words per second.

An ordinary update replaces a list or expansion entry and then the NHG word that points to it,
with four parts and one NHG word. That is five descriptors and three macro words. Into an empty
buffer the five descriptors can be sent back to back with ``ing_ready[0]`` staying high. Software
paces its updates at one macro word per frame, three frames (384 cycles) per update. A faster burst
fills the buffer, and ``ing_ready[0]`` then falls and holds back the lookups of port 0 until a slot
frees a place. Accepted lookups are not delayed by writes.

Ordering
========

Lookup and write to one entry
   A lookup granted in cycle *g*, whose result appears in cycle *g* + 12, sees every macro word
   written in a slot before *g* and none written in a slot after *g*. This holds in all slices
   alike.

Two ports granted in one cycle
   The granted primaries take slices in pair order, then the secondaries (*Koeiachain-NHR
   specification*, section Allocator). Their results appear in the same cycle on their slices.
   The order between ports is free, and a port accepted earlier can be granted later than another
   port. The results of one port appear in its order of acceptance, at most one per cycle.

Writes and lookups on port 0
   Write descriptors do not enter the lookup queue, and they delay lookups only through
   ``ing_ready[0]``. A lookup accepted after a write descriptor may still see the old entry,
   because it can be granted before the slot that writes the word.

Replacing an entry in use
   A 256-bit entry takes two slots, and a lookup granted between them sees one new and one old
   macro word. Software writes a new entry and then the NHG word that points to it.

Unpaired half of a 128-bit write
   The half is held or discarded by the rules of section `Table-write pairing`_. It takes no buffer
   place and does not block port 0.

Stack longer than ``STACK_WORDS``
   The result has the slow-path flag, length 0, a zero stack and the adjacency.

Invalid NHG entry
   The result has the miss flag, length 0, a zero stack and a zero adjacency.

Malformed NHG entry
   The result has the slow-path flag, as for a long stack.

Kind 1 on ports 1 to 15, reserved kinds
   The descriptor is accepted when ready and discarded, with no result.

Reset
=====

Let edge *k* be the first rising edge of ``clk`` at which the synchronizer takes ``rst_n`` low.
This is the first edge after ``rst_n`` falls, or the next one when the fall is close to the edge.
The internal reset is asserted from the cycle that starts at edge *k* + 1, two or three cycles
after the cycle in which ``rst_n`` falls. Its release follows the rise of ``rst_n`` in the same
way. With ``rst_n`` low for the minimum of 4 cycles of ``clk``, the internal reset lasts at least
3 cycles.

* ``ing_ready`` is low in every cycle of the internal reset, the first included.
* ``res_valid`` is low from the second cycle of the internal reset. In the first cycle the result
  port registers still hold the result registered before the reset, which is valid and complete.
* A descriptor accepted before the internal reset whose result has not appeared by its first
  cycle is dropped, and its result does not appear.
* The held half and the words in the write buffer are dropped. A word already taken from the
  buffer by a slot may be written or not, alike in all slices.
* Table contents are kept.
* In the first cycle after the internal reset, all ports are ready and all queues and the write
  buffer are empty, and that cycle is cycle 0 of the write slot count.
