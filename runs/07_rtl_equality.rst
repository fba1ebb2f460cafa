===================================================
Run 07: equality with the RTL from any start state
===================================================

1 Run
=====

``make signoff`` on a clean checkout of commit f15201d, with an empty build
folder on an eight-thread machine, rebuilt release 1.0 and ended in
SIGNOFF FAIL for both configurations, on the rtl check alone. Its report:

::

    FAIL  rtl          6 of 7 items passed, 5239 s
            fail random: 15 differences from the RTL in 64 random runs of 20000 cycles:
            u_nlms.fetch_x_imag[0] in cycle 336, ... and 10 more
    registers: 16806 of 17437 registers' next states proved equal to the RTL
    SIGNOFF FAIL salema_pimc (not signed off): 28 passed; failed: rtl

The rtl check compares the final netlist with the RTL register by register
from matching start states, and rests what it cannot prove on random runs
from random start states. Runs 05 and 06 and the release run had passed it
on the same layout. This run record covers the cause, the fix in the RTL
of release 1.1, the proofs of the fix, and the check at three seeds.

2 Cause
=======

In release 1.0, pimc_nlms holds four windows but its eight slot registers
(period_slot, stream_slot, in_slot, gain_sum_slot, square_slot,
power_slot, power_done_slot, read_slot) are three bits wide. The window
storage is written at ``{slot, index}`` (store_x and store_lo_a, 32 rows)
or at ``[slot]`` (the five per-window arrays, 4 rows). With a slot at 4 to
7 such a write falls past the end of its array. The language drops it,
and so does synthesis, which warned at all eight writes:

::

    Warning: [SV-254] rtl/pimc_nlms.v:204: the index has more bits than store_x needs;
    a write past the end is dropped, where some simulators write another word

The 1.0 netlist decodes in_slot[2] in the store_x write, so it drops the
write too. Yosys 0.69, the reader behind sign-off's RTL model, does not: on
a four-row array written at a three-bit index, both read_verilog and
read_slang, followed by memory_collect and memory_map, wrote index 5 onto
row 1 (a two-cycle SAT run of the mapped model). A random start state with
a slot at 4 to 7 therefore lets the RTL model overwrite a live row of
store_x that the netlist keeps, and the next fetch of that row differs,
which is what the failing run reports in u_nlms.fetch_x_imag.

On this machine the check did not show the difference. On a copy of the
release 1.0 results (whose DEF is byte-identical to those of runs 05 and
06), ``signoff run signoff/salema_pimc.toml -D block=build/release_1_0
--only rtl`` passed at the default seed and at seed 2, at 4 and at 8 cores,
and again at the default seed with the ``[[retimed]]`` entry removed. In
each of these runs the next states of u_nlms's store registers were
proved equal, and 0 differences were found in the random runs. The failing
run proved six registers fewer and counted three registers fewer, so it
read the RTL differently; why was not found. Either way the RTL had two
meanings for a state that the design holds only after a start from a state
that reset cannot reach.

3 Reach from reset
==================

``make freeze-proof`` (tests/freeze/prove_freeze.py) builds release 1.0's
pimc_nlms with three clusters from a patch of the present text, pinned by
its SHA-256 digest, and proves with Yosys and ABC, for every input
sequence from the all-zero state (the reset state of every register that
has one), that no slot register ever holds more than 3 and read_base never
more than 109. The proof holds (28 and 425 latches, 13 s). So the write
past the end cannot happen from reset, and the difference is no functional
defect of release 1.0, and no test outside the locked bench is needed for
it.

4 Fix
=====

The slot registers are now two bits wide (localparam SB = 2), the slot
counter wraps by plain increment, and stream_slot_next is period_slot - 1.
read_base is seven bits, the width of its largest value, 15 + 31 + 63 =
109. Every write and read of the window storage then names one of its
rows from any state, synthesis gives no SV-254 warning, and no register
of u_nlms is narrowed by what reset can reach. The ``[[retimed]]`` entry,
which listed u_nlms's slot, store, base and cluster registers, is removed
from both sign-off configurations: synthesis now changes no register that
the check cannot pair (the register record lists 91 unread registers
removed, and no register merged, moved or complemented).

The second proof of ``make freeze-proof`` shows that the present pimc_nlms
drives the same value on every output as release 1.0's in every cycle,
for every input sequence from the all-zero state (4,173 latches, 92 s).
Its fault cases fail as they must: ``slot_past_end`` (1.0's period_slot
wrapping after 4) gives a counterexample to the range proof at frame 4,
and ``base_six_bits`` (a six-bit read_base) one to the equality proof at
frame 11. Not proved are equality from a start other than the zero state
(registers without reset start at zero on both sides) and equality of
either netlist to its RTL, which the equivalence proof and sign-off cover.

5 Result
========

The rtl check on the routed 1.1 block, as handed to the Vt ECO, is listed
below by seed. The default seed ran inside the whole sign-off of ``make
signoff`` on a clean checkout (run 08), seeds 2 and 3 ran ``--only rtl``
at 3 cores on the same layout (its DEF byte-identical), each with its own
output folder.

=======  ==============================  =================  =======
Seed     Registers proved (next state)   Differences in 64  Time
                                         random runs
=======  ==============================  =================  =======
default  16,529 of 17,156                0                  1,028 s
2        16,529 of 17,156                0                  728 s
3        16,529 of 17,156                0                  744 s
=======  ==============================  =================  =======

An earlier 1.1 layout, whose pins the pin placer had moved (run 08,
section 4), passed the check at the same three seeds too.

The runs on release 1.0's netlist are listed below. None found the
difference here, as section 2 says.

=====================================  =============================  ===========
Run                                    Registers proved (next state)  Differences
=====================================  =============================  ===========
default seed, 4 cores, with retimed    16,812 of 17,440               0
seed 2, 4 cores, with retimed          16,813 of 17,440               0
default seed, 8 cores                  16,514 of 17,160               0
default seed, 4 cores, no retimed      16,495 of 17,143               0
=====================================  =============================  ===========

The requirement that the same runs find the differences on release 1.0's
netlist is not met on this machine, for the reason above. About 630
compare points of every run rest on the random runs (accumulators and
products that synthesis built otherwise, such as
g_cluster[0].u_cluster.acc_imag), as before.
