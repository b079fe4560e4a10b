Second whole sign-off run of the top (stopped)
==============================================

``signoff run signoff/koeiachain_nhr.toml --out build/signoff/top-02 -j 4`` on the layout of run top-13
(commit 83e0efc). The run was stopped after 25 minutes, before drc, clocks, mutants, gatesim and the
project checks, once its slack and electrical items had shown the two causes that run top-14 then fixed.
Twenty checks had passed, among them lvs, rtl, equiv, routing, grid, ir, power, structure and bench.

Failed::

  slack       setup/func/SS: -104.6 ps, gen_port[3].u_queue.head to u_dispatch.gen_request[5].stored[33]
              hold/func/SS -43.0 ps, hold/func/FF -65.6 ps, on scan stage inputs and chain steps
  electrical  slew over 0.32 ns at 29 pins at SS; port_buffers: clk meets the clock mux directly

Compared with run top-signoff-01 (tree of run top-11), setup went from -1,596 to -105 ps and hold from
-1,806 to -66 ps, and the slew misses from 464 pins to 29.
