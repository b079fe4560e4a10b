Slice mutants that only the enables show
========================================

Run slice-signoff-07 left six survivors of the slice's mutant check. Each one changes only an enable
inside the slice. Mutants 8, 9, 10 and 103 keep the root clock gate open, and mutants 96 and 101 raise a
list or tunnel macro's chip enable for a read whose data is never used. No port of the top shows either
kind, and the sign-off bench may not look inside the design, because its rule ``bench/inside`` rejects
every ``dut.`` path and every ``bind``. A new run of ``nhr_tb`` would therefore catch none of them, so
none was added. The stimulus that they need is already in the bench. The resolve run looks up five
malformed entries (tunnel length 5, list length 9, a binding at position 4 of a 4-word list, list length
15 with tunnel length 7, and a binding in an empty list), and every run with traffic leaves idle cycles
behind well-formed lookups.

The project's own monitors wrap ``nhr_tb`` and may read signals inside the slices. The macro enable
monitor (``make ce-check``) already caught mutants 96 and 101. A root gate monitor is added beside it
(``tests/gate_monitor_tb.sv``, ``make gate-check``, part of ``make ci``). In functional mode it requires
the root gate's test enable to be low, and it requires the gate's enable to be low in every idle cycle.
A cycle is idle when the slice's ``rst_n`` was high and ``act_next`` low in the cycle before, and no
request or write entered in the nine cycles before it (edges 4 to 12 of the pipeline). The monitor's
bad cases (``tests/gate_bad_case.sh``) hold the enable high and tie the test enable high, and each fails
on the monitor's own count.

Each mutant was planted in a copy of the RTL outside the repository and run through both monitors, six
runs of the gate monitor and the five of the enable monitor::

  FAIL gate.idle exit 1
  GATE FAIL: 78744 idle cycles with the root gate enabled, 0 with test enable high, 0 unknown   (mutant 10)
  GATE FAIL: 0 idle cycles with the root gate enabled, 84256 with test enable high, 0 unknown   (mutant 9)
  CE FAIL: 24 differences, 7911 violations, 0 missed   (mutant 96, writes)
  CE FAIL: 8 differences, 1697 violations, 0 missed   (mutant 101, workload)

==========  ==================================  ===============  ======================  ==================
mutant      change                              sign-off bench   enable monitor          root gate monitor
==========  ==================================  ===============  ======================  ==================
8           ``pipeline_next`` stuck at 1        survives         fails (1)               fails, every run
9           root gate test enable stuck at 1    survives         passes                  fails, every run
10          ``u_root.busy`` stuck at 1          survives         fails (1)               fails, every run
96          ``!malformed`` stuck at 1           survives         fails: writes, resolve  passes
                                                                 and random
101         ``entry_lookup_valid`` stuck at 1   survives         fails, every run (2)    passes
            in ``g_list[2].read``
103         ``!reset`` stuck at 1 in ``busy``   survives         passes                  passes
==========  ==================================  ===============  ======================  ==================

(1) on the slice's own assertion ``root_clock_check``, which the simulator evaluates and the mutant
check leaves out, not on the enable count.
(2) by the enable count in four runs, and in the random run by 1,114 unknown enable samples after its
start from unknown registers.

Mutant 103 is caught by nothing. It drops the reset term from the root gate's ``busy`` flop, which
matters only when the registered ``act_next`` or a valid bit entering a stage is high in the slice's last
reset cycle. The specification's reset order leaves no such cycle. The slice clears its stage valid
bits at the end of its first reset cycle, its reset lasts at least three cycles, and the top's first
``act_next`` after a reset comes after the slice's reset has ended. In every run of both monitors, the
gate monitor's reset and start runs included, the mutated enable agreed with the slice's exact assertion
in every cycle. Only a start from arbitrary register contents could show it before the first reset,
where the specification defines nothing.

The sign-off command's own figures are unchanged, since the bench is unchanged:

=============================  ======================  ======================
figure                         before (29a48ec)        after (33070c1)
=============================  ======================  ======================
mutants caught (all, control)  90%, 85%                90%, 85%
survivors                      8, 9, 10, 96, 101, 103  8, 9, 10, 96, 101, 103
lines, branches                100%, 100%              100%, 100%
bench runs, simulation time    11, 4.5 s               11, 4.6 s
=============================  ======================  ======================

``signoff run signoff/nhr_slice.toml --only design,bench,coverage,mutants`` took 2 min 57 s on two
cores, and the top's ``--only design,bench`` passed in 42 s. On two cores ``make gate-check`` takes
3.9 s for its six runs and ``make ce-check`` 2.8 s for its five. The simulation macros now pin the
simulator to ``SIM_THREADS`` threads (4 unless set).

Not done: the six survivors stay in the sign-off mutant check, which cannot count a monitor that looks
inside the design. Gate-level simulation was not run, and the monitors were run on the RTL only.
