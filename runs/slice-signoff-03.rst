Third whole sign-off run of the slice
=====================================

``signoff run signoff/nhr_slice.toml --out build/signoff/slice-03 -j 3`` on the layout of commit bd37a5d
(runs slice-15 and slice-16: input port buffers, sizing on extracted wires, the shift-mode input budget
of 20 ps), 24 minutes. Verdict: SIGNOFF FAIL, 24 checks passed.

Every real item of slack, clocks and electrical passes. The three checks failed only because the
pending list still held rows for their earlier misses (slack, port skew and the ``wr_valid`` port
buffer), which the command reports as covering nothing; those rows were removed in commit 0aa57a9.
``record`` stays open until a passing run is made with ``--record``.

==========================  ==========  ==========
figure                      signoff-02  signoff-03
==========================  ==========  ==========
setup slack, SS, func       -79.9 ps    +7.8 ps
hold slack, FF, func        -8.3 ps     +9.4 ps
hold slack, FF, shift       -28.3 ps    +9.4 ps
port register skew, SS      68.8 ps     15.5 ps
clock skew                  n/a         31.7 ps
router violations, DRC      0, 0        0, 0
IR drop (sign-off)          n/a         0.35%
power (TT, workload)        40.2 mW     16.3 mW
mutants caught              27 of 30    90% (control 85%)
==========================  ==========  ==========

The power figure changed from 40.2 to 16.3 mW (12.1 mW of it in the macros). The run used the bench of the
working tree, whose full-load workload was being reworked at the time, and the cause was not looked into.
Both figures rest on the SRAMs' typical-only Liberty and are estimates.
