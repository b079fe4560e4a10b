Top: the fix stage on sign-off's figures
========================================

The stages up to the ECO rebuilt the layout of commit 4cc5226 byte for byte in their figures (placed -36.22 ps,
balance -0.87 / -22.09 ps, routed -43.94 / -26.15 ps, after the ECO +0.65 / -31.75 ps in the flow's view), with
the functional constraints of run top-30 read from the fix stage on. The fix stage then ran in the forms below,
each from the same ECO database; every figure is from the stage's exact timing (``flow/top/exact_timing.tcl``,
each corner and mode in a session of its own), which the sign-off runs of the first and third forms repeated
to the picosecond (``signoff run --only slack,electrical``).

Before the fix stage (after its first step, the clock leaves of run top-29): setup -4.3 ps (25 endpoints), hold
-38.3 ps (603 endpoints, total -2.86 ns).

Each form, with the setup and hold slack it ended at (ps, endpoints in brackets):

1. Decisions on exact figures, regular delay cells only, threshold trims after the rounds (first trim rule):
   setup -2.6 (3), hold -7.7 (6).
2. A small delay cell (super-low threshold) as well, at the first pin that takes either kind; a round that loses
   over 3 ps of setup undone however much hold it gains: round 1 (-7.7 / -23.2) was undone, and with it every
   later step: setup -4.3 (25), hold -38.3 (603).
3. Regular cells at any pin of the path before the small kind; more setup may go for more hold gained; trims that
   follow the path through the trimmed cell; one more round after the trims (undone: hold -6.4): setup -1.5 (2),
   hold -4.4 (1 at SS, 2 at TT, 4 at FF).
4. As 3, with hold buffers taken out of setup misses in every round (9 in round 1, after which two queue
   registers read hold -23.2): setup -4.4 (7), hold -6.8 (7).
5. As 2 in the choice of cells, with the trims and removals of 6: stopped after round 3 at -7.4 / -8.0.
6. As 3, trims that allow for the session's ranking of paths (2 ps on setup, 4 ps on hold), hold buffers taken
   out only in the round after the trims (none could go; that round was undone at -3.5 / -2.6): setup -1.5 (2),
   hold -0.7 (5).
7. As 6, the round after the trims with cells of another drive strength (3: two AND3 up a size, an input buffer
   down one) and no delay cell; undone at -1.3 / -1.8: setup -1.5 (2), hold -0.7 (5).
8. As 7, with threshold trims inside that round before it is judged (-0.9 / -1.8 after them), undone: setup
   -1.5 (2), hold -0.7 (5).

Forms 6, 7 and 8 end in the same database, byte for byte: the last round of each was undone. Form 8 is the
committed one (its rounds repeat those of form 3: -4.1 / -19.6 ps after round 1, -5.9 / -5.6 ps after round
2, round 3 undone at -7.9 / -7.5 ps; the trims, 10 cells, then took hold from -5.6 to -0.7 ps and setup from
-5.9 to -1.5 ps). 803 delay cells and 30 repeaters in all. A round's rerouting moves endpoints it does not touch
by a few ps either way (in form 4, two queue registers that no removed buffer fed went from -2 to -23 ps), so
the stage keeps a round only on the exact figures of the whole layout, and the last picoseconds come from the
trims, which change no wire.

What is left
------------

The misses left by form 3 were ingress inputs into a queue's control registers. ``ing_desc[287]`` reaches
``gen_port[2].u_queue.full`` and ``nonempty`` through an input buffer and a NOR2 input whose setup slack (14.4 ps
in the session) takes no delay cell (the small one costs about 18 ps late at SS), while the hold miss is 4.4 ps
at SS; slowing the input buffer by one threshold mends it in the session, but the second trim rule counted the
slack of its other loads (clock-gate enables with 6 ps of setup in the session) as if their worst path ran through
it. ``ing_desc[766]`` reaches ``gen_port[7].u_queue.full`` 1.5 ps late through two hold buffers of 19.6 and
15.7 ps where hold has 16.7 ps to spare at FF; at SS, where the buffers are slowest, the session's hold
through them, less either buffer's delay, leaves 2.1 ps, under the 4 ps that a removal must keep, so form 6 kept
both. Form 6's trims mended the first pair (``input12837`` one threshold slower): hold at SS -4.4 to -0.6 ps.
Left in form 6, on the exact figures: setup -1.5 ps at ``gen_port[7].u_queue.full`` (a path of super-low cells
only) and -0.06 ps at a queue's clock-gate enable; hold -0.66 ps at ``gen_port[2].u_queue.full`` (SS and FF)
and four endpoints at FF between -0.02 and -0.36 ps. Sign-off of this layout: run top-signoff-11 (forms 6 to 8 give it alike).

A session by hand on this layout, for the next step: the register ``gen_port[2].u_queue.full`` takes its clock
through a delay cell of its own from the skew stage (``clock_delay25885``, regular threshold); one threshold
faster, the session moves its hold from 1.3 to 6.9 ps at SS and from -0.9 to 1.0 ps at FF and its setup from
6.2 to 1.3 ps (9.0 ps on the exact figures before), with no other endpoint behind it worse than -0.6 ps (an
output, which sign-off passes by 36 ps). ``gen_port[7].u_queue.full`` takes its clock through four such cells,
all of the slowest threshold already: a later clock there needs one more cell, which a routed round places. The
fix stage trims no clock cell yet.
