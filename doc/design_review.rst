============================
Koeiachain-NHR design review
============================

The plan was reviewed against the requirements by working concrete cases through it, recomputing
its budgets and checking its area, pins, clocks and power. Each row gives a fault that a case
showed, its severity, the fix now in the *Koeiachain-NHR specification* or the *Koeiachain-NHR
interface* (or the reason for none), and the bench run or layout check that covers it. Rows R1 to
R10 come from the review, rows S1 to S3 from a second reading of the fixed plan, rows L1 and L2
from the layout of the slice, and row L3 from the layout of the top. Bench runs are
named by their ``test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Software replaces a list entry in use just after a slot, with four parts and then the NHG
       pointer. The staging buffer fills, the pointer write waits at the head of the lookup queue
       for the next slot, and a lookup accepted behind it returns about 135 cycles later, against
       the bound of 22.
     - high
     - Write descriptors bypass the lookup queue into a write buffer on port 0, and
       ``ing_ready[0]`` keeps room for each accepted write plus one (interface, Handshake). The
       sustained write rate is stated (interface, Port-0 writes).
     - ``test=port0``
   * - R2
     - At 25% load slice 7 carries no traffic. A write reaches it in the slot bubble, which had no
       valid bit, the root gate stays closed and the write is lost. Slice 0 then returns the new
       entry and slice 7 the old one.
     - high
     - The write has a valid bit at each stage, which enters the root gate enable and the stage
       gate enables (specification, Write slot and Clock gating).
     - ``test=writes`` (writes at 25% load, then all 16 ports in a burst so that all slices look
       them up), ``test=load25``
   * - R3
     - Two 84 um macros do not stack in a 155 um slice. Seven 256x128 columns take 117 of 145 um
       and leave 28 um for channels and a full-height merge region. With M1 to M4 blocked and M6 a
       grid, no west-to-east route can cross a macro.
     - high
     - Columns hang from the north edge around four 7 um channels, and a band of about 27 um below
       them carries the buses and the merge crossbar. About 70 um of the east edge stays free for
       the outputs (specification, Slice floorplan).
     - trial placement and congestion map of ``nhr_slice``, ``signoff run --early`` on the placed
       DEF, ``scripts/check_floorplan.py``
   * - R4
     - The slice root gate took its enable from ``req_valid`` and ``wr_valid`` with about 400 ps
       outside the slice. The gate is clocked one insertion delay (about 200 ps) before the
       registers, which leaves about 157 - 200 = -45 ps of setup slack at SS.
     - high
     - The allocator drives ``act_next`` one cycle early from D1, and the slice registers it in an
       ungated flop beside the gate (specification, Clock gating).
     - setup at SS on the enable pin of the root gate after clock tree synthesis of ``nhr_slice``
   * - R5
     - With a synchronous reset behind the two-flop synchronizer, the ready flops cleared one edge
       after the logic entered reset. A descriptor accepted in that first cycle was lost.
     - high
     - ``ing_ready`` is low in each cycle of the internal reset, the first included, and
       descriptors in flight are dropped as stated (interface, Reset).
     - ``test=reset`` (the minimum reset in traffic, between the halves of a write and in each cycle
       around a write slot, each followed by a lookup on every port and a table write in the first
       cycle), ``test=start`` (the same after power-up and after an idle reset)
   * - R6
     - The enable of the root gate was an OR of valid bits that only the gate could clock to their
       reset value. A four-state netlist that starts unknown keeps the gate unknown, and
       ``res_valid`` does not become known. RTL simulation hides this.
     - medium
     - The reset is a term of the enable of the root gate and of each gate above reset flops
       (specification, Clock gating).
     - four-state netlist simulation of the synthesized and routed slice, with no control output
       unknown after the minimum reset
   * - R7
     - The kit's SRAM models OR a write into the old word. A pointer changed from 0x0A5 to 0x13C
       reads back 0x1BD, and the bench disagrees with the reference model.
     - medium
     - The project models both macros under their names, with a write that replaces the word and
       unknown read data in a disabled cycle (specification, Tables).
     - ``test=writes`` (entries rewritten with values that clear bits)
   * - R8
     - The descriptor left bits [39:0] for a table write that needs 79 bits (64 data, 3 table,
       10 row and 2 part).
     - medium
     - A table-write descriptor has a separate layout over [93:0] (interface, Table-write
       descriptor).
     - ``test=writes`` (all-ones and alternating patterns in each table, read back by lookup),
       ``test=pairing``
   * - R9
     - With a port register ahead of the queue the worst case was counted as 19 cycles, and a
       descriptor behind two queue entries gives 20. Only two or three spare stages were left.
     - medium
     - The queue entries are the registered ingress port. Latency is 13 cycles and at most 17,
       which leaves five spare stages (specification, Pipeline).
     - ``test=workload`` (``FIGURE latency_max_cycles`` at most 22), ``test=fairness``
   * - R10
     - Cell limits at twice the estimates were said to let through sizes that sign-off then
       fails.
     - none
     - No change. The limit is the planned size, and sign-off holds the netlist to 1.5 times it.
       It is twice each estimate because synthesis settings alone move the count by half. The
       estimates are tracked against the first synthesis, and ``STACK_WORDS`` is set to come
       nearest them.
     - first synthesis of each level, cell count recorded in ``runs/``
   * - S1
     - An ordinary update (four list parts and one NHG word) just after a slot filled the
       three-word write buffer. ``ing_ready[0]`` stayed low for most of a frame, and about 60
       port-0 lookups were held back at line rate.
     - high
     - The write buffer holds 4 macro words, and with the ready rule a whole update leaves
       ``ing_ready[0]`` high. Software paces updates to one macro word per frame (specification,
       Write buffer, and interface, Port-0 writes).
     - ``test=port0`` (port-0 writes under load)
   * - S2
     - An even half of a 128-bit table write without its odd half could hang port 0 waiting for
       the pair, or pair with the data of a later write.
     - high
     - The pairing rule holds one even half, completes it only with the matching odd part and
       discards it on any other write or on reset. A half holds no buffer place (interface,
       Table-write pairing).
     - ``test=pairing``, ``test=reset`` (reset between the halves of a tunnel write)
   * - S3
     - The port budgets left out the clock insertion delay. A neighbouring block that times its
       path from the ``clk`` pin sees 300 ps plus the clock-to-output plus the insertion delay.
     - medium
     - The budgets are referenced to the mean clock arrival at the port registers. The interface
       states the reference edge, and the integration notes give the insertion delay, which the
       chip-level clock balancing must account for. The figures (799 ps at SS from the ``clk`` pin)
       come from run top-signoff-12, in which every port register lies within 33 ps of that edge at
       every corner.
     - sign-off port budget and port register skew checks (``sdc``, ``clocks``) at both levels,
       flat timing run (``scripts/flat_timing.py``, run top-signoff-12: no negative slack)
   * - L1
     - The plan's slice arrangement, with the two macros of each list pair facing one channel, did
       not route. The channel between columns 4 and 5 faced 812 macro pins whose nets needed 857
       tracks at its mouth, where 375 exist, and all 256 read bits of each pair left their channel
       to reach the pair mux.
     - high
     - The two low list macros face one channel and the two high ones the next, so the pair select
       is made in the channel and 128 bits leave it (specification, Slice floorplan).
     - global route of ``nhr_slice`` with its congestion map (runs slice-03 and slice-04),
       ``scripts/check_floorplan.py``
   * - L2
     - At the specification's 66% partition utilization the slice leaves channels of about 3 um and a
       band of about 13 um. Every west-to-east wire must run in the bands, since the macros block
       M1 to M4 and M5 is vertical, and the global router found 85% of the die over capacity.
     - high
     - None. Three attempts missed: the columns squeezed (run slice-03), the macros on their side,
       whose pins the router could not reach across M4 (run slice-10), and two macro rows facing a
       middle band sized from the nets counted at each channel mouth (run slice-17). The wiring at the
       channel mouths and across the bands needs about 7,700 um² of free core against 5,000 um² at 66%.
       The slice is laid out at 28.7%, and outlines smaller than 153.1 x 169.6 um routed globally but
       not in detail (run slice-18), so the top's die goal is missed too. Both stand as pending.
     - ``scripts/check_floorplan.py`` (utilization), runs slice-03, slice-10, slice-17 and slice-18
   * - L3
     - The scan ports keep the functional port budget in ``func`` mode, but the slices of the middle
       rows have their scan pins about 280 um from the north and south edges. At placement the top
       missed setup by up to 204 ps from ``u_slice5`` to ``scan_out[28]`` and by about 95 ps into the
       scan inputs of slices 1 and 5.
     - medium
     - Each slice chain is registered at the top at both ends (``nhr_scan_pipe``, 64 plain flops),
       so a port path ends at a flop by the pin and the way to the slice has a whole cycle
       (specification, Scan).
     - placed timing of ``koeiachain_nhr`` in ``func`` mode, scan flush of the routed netlists
       (``scripts/check_scan_sim.py``)
