===============================
Salema-PIMC block specification
===============================

1 Design
========

Salema-PIMC cancels external passive intermodulation (PIM) in one receive
branch of an FDD radio unit. It forms two nonlinear basis streams from the
transmit samples, filters them with adaptive cluster engines placed at
programmed delays, and subtracts the summed estimate from the receive stream.
The chip carries eight instances, one per antenna branch of its 8T8R front end.

The block is one flat level, salema_pimc, in ASAP7 at a core clock of
1.2288 GHz. It holds NUM_CLUSTERS cluster engines (3 as built, 3 to 5
allowed) and eight 256 x 64 single-port SRAMs (fakeram_256x64).

One transmit sample arrives every ten core cycles, so every unit time-shares
its arithmetic over a ten-cycle sample period. The data flow is listed below.

========================  ==============  ==================================================
Unit                      Module          Function
========================  ==============  ==================================================
Sequencer                 pimc_seq        Post-reset clear, ten-phase schedule, sample count
Basis generator           pimc_basis      Transmit port register, envelope power, two
                                          piecewise-affine gains, basis streams A and B
NCO                       pimc_nco        24-bit phase accumulator, CORDIC sine and cosine,
                                          rotation of A and B
History banks             pimc_hist       Eight SRAM banks of 2,048 samples, slot schedule,
                                          bank clock gates, window rotation, read bus
Cluster engine (x N)      pimc_cluster    Cubic Farrow interpolation and 4-tap complex
                                          filter of A and B, live delay and coefficients
Loop engine               pimc_loop       Farrow derivative and delay-locked loop, shared
                                          by the clusters one period each
NLMS engine               pimc_nlms       Proportionate NLMS update of the coefficients
Search correlator         pimc_search     Residual-to-basis correlation at four delays
Canceller                 pimc_cancel     Estimate sum, subtraction, receive port registers
Register file             pimc_regs       Core-side registers, apply-at-count, status
APB slave                 pimc_apb        APB4 slave and the handshake into the core
========================  ==============  ==================================================

2 Notation
==========

All samples are two's complement. A complex value has parts .I and .Q.
The following operators define every narrowing in the block.

=================  ===============================================================
Operator           Definition
=================  ===============================================================
rnd(a, k)          floor((a + 2^(k-1)) / 2^k) for k >= 1, and a for k = 0
                   (round half up)
satW(a)            a clipped to [-2^(W-1), 2^(W-1) - 1]
usatW(a)           a clipped to [0, 2^W - 1]
lo(a)              index of the most significant set bit of a for a >= 1, and 0
                   for a = 0
=================  ===============================================================

Intermediate sums and products are exact unless a narrowing is written.
A register field used by an adaptive step (a step size, the NLMS gain floor)
is the value in force in the period of the window that the step serves.

3 Sample schedule
=================

3.1 Start, periods and phases
-----------------------------

After the internal core reset ends, the sequencer clears the history
(section 3.4) and then waits for the first transmit valid. Let E0 be the
clock edge at which the input port first samples tx_valid high after the
clear. Period n (n = 0, 1, ...) then contains the ten cycles that follow
edges E0 + 10n + 1 to E0 + 10n + 10, and phase p of period n is the cycle
that follows edge E0 + 10n + 1 + p. The sample count is n, 32 bits wide and
wrapping. The sequencer runs freely from E0 onwards until the next core
reset, whether or not transmit samples arrive.

The transmit sample of period n, x[n], is the tx_i and tx_q pair sampled at
edge E0 + 10n with tx_valid high. If tx_valid is low at that edge, x[n] is
zero. A tx_valid sampled high at any other edge X after E0 is dropped and
sets STATUS.TX_PHASE at edge X + 2. Before E0, and during the core reset
and the clear, tx_valid is ignored and sets nothing.

3.2 Bank slots
--------------

The history has eight banks. History sample i lies in bank i mod 8 at word
address floor(i / 8) mod 256. The slot table is fixed for a build with N
clusters.

==============  ================================================================
Phase           Bank access
==============  ================================================================
0               Write of basis word w[n - 2] into bank (n - 2) mod 8
1 to N          Window read for cluster k = phase - 1, eight samples, one a bank
N + 1 to N + 4  Search read for candidate c = phase - N - 1 of window n - 5,
                one word
rest            Idle
==============  ================================================================

Each bank's clock is gated to the cycles that access it. In period n the
newest history sample is n - 2, written in phase 0. In periods 0 and 1 the
word written is zero. Before its first write a word holds zero from the
clear.

3.3 Latencies
-------------

The sample-level timing of the block is given below. Every figure is part of
the bit-exact behaviour and is reproduced by the reference model.

================================================  ===================================
Event                                             Period
================================================  ===================================
x[n] sampled                                      n
Basis word w[n] written to the history            n + 2, phase 0
Window of cluster k read                          P, phase k + 1
Cluster estimates of window P in the held sum     P + 4 (all ten phases)
Receive sample registered in phase r of period Q  uses the held sum of window Q - 4,
                                                  so its residual carries tag Q - 4
Error e[T] of tag T                               last residual of a receive sample
                                                  registered in period T + 4
NLMS, loop and search updates from window T       committed at the start of T + 7
================================================  ===================================

A receive sample is registered in phase r of period Q when rx_in_valid is
sampled high at edge E0 + 10Q + r + 1. The receive path has three register
stages (input, residual, output), so the result is driven on rx_out at the
second edge after the sampling edge and a receiver samples it at the third.
The receive latency, counted from the sampling edge to the driving edge, is
two cycles for every phase r.
Before period 4 and before E0 the held sum is zero and a residual has no tag.

3.4 Clear and reset
-------------------

The core's internal reset is stretched, so that the APB side always sees
it. It ends at the 67th or 68th clk edge after rst_n rises, the later one
when rst_n rises too close to an edge to be sampled by it. The sequencer
then writes zero to every word of all eight banks in parallel for 256
cycles (STATUS.CLEARING). The clear ends at the 323rd or 324th edge, which
is the earliest E0. No transmit sample is accepted during the reset or the
clear. The receive path runs during the clear with a held sum of zero.

4 Basis generator
=================

For each period n with transmit sample x = x[n] (16-bit I and Q):

1. Envelope power: pw = x.I^2 + x.Q^2 (unsigned, 31 bits).
2. Scaled power: p = usat16(rnd(pw * 2^s, 14)), where s is CTRL.SCALE (0 to 3).
3. Segment g = p[15:13] and fraction u = p[12:0].
4. Gains: fF = sat16(OFFSET_F[g] + rnd(SLOPE_F[g] * u, 13)) for F in {A, B}.
   Offsets and slopes are 16-bit signed. A gain of 16384 is 1.0.
5. Basis samples: F.I = sat16(rnd(x.I * fF, 14)), F.Q = sat16(rnd(x.Q * fF, 14)).

The scale and the PWA table of period n are those in force in period n
(section 8). A zero sample gives a zero basis word.

5 NCO
=====

The phase accumulator starts at theta[0] = 0 in period 0, and
theta[n + 1] = (theta[n] + FCW(n)) mod 2^24, where FCW(n) is NCO_FCW in force
in period n.

5.1 Sine and cosine
-------------------

cs and sn are formed from theta = theta[n] by a 16-step CORDIC:

1. Quadrant q = theta[23:22], angle z0 = theta[21:0] (positive, 24-bit signed
   arithmetic).
2. x0 = 19897, y0 = 0 (18-bit signed arithmetic).
3. For i = 0 to 15: d = +1 if z >= 0, else -1;
   x' = x - d * (y >>> i); y' = y + d * (x >>> i); z' = z - d * ATAN[i].
   The shift is arithmetic (floor).
4. c = sat16(x16), s = sat16(y16).
5. Quadrant: q = 0 gives (cs, sn) = (c, s); q = 1 gives (-s, c); q = 2 gives
   (-c, -s); q = 3 gives (s, -c).

The angle table, in units of 2^-24 turn, is as follows.

===  =======  ===  =======  ===  =======  ===  =======
i    ATAN     i    ATAN     i    ATAN     i    ATAN
===  =======  ===  =======  ===  =======  ===  =======
0    2097152  4    166669   8    10430    12   652
1    1238021  5    83416    9    5215     13   326
2    654136   6    41718    10   2608     14   163
3    332050   7    20860    11   1304     15   81
===  =======  ===  =======  ===  =======  ===  =======

The result is within 11 LSB of 32767 cos and 32767 sin, since the shifts
floor without guard bits. Neither part exceeds 32767 in magnitude.

5.2 Rotation
------------

Each stream F is rotated by theta[n] into the word stored for sample n:
F'.I = sat16(rnd(F.I * cs - F.Q * sn, 15)) and
F'.Q = sat16(rnd(F.I * sn + F.Q * cs, 15)).
The bank word is w[n] = {A'.I, A'.Q, B'.I, B'.Q}, A'.I in bits 63:48.

6 Cluster engine
================

6.1 Window
----------

Cluster k reads its window in period P with the delay D and fraction mu in
force in period P. The newest sample of the window is e = P - 2 - D, and the
window holds history samples e - 7 to e. D lies in 0 to 2040, so that the
window lies inside the 2,048 written samples.

Cluster k also takes its coefficients and its enable from period P, and uses
this set for the whole window, whatever is applied or committed later.

6.2 Farrow interpolation
------------------------

Each of the four taps t = 0 to 3 and each of the four parts (A.I, A.Q, B.I,
B.Q) gives one interpolant from ``u_-1 = s[e - 3 - t]``,
``u_0 = s[e - 2 - t]``, ``u_1 = s[e - 1 - t]`` and ``u_2 = s[e - t]``, a cubic
Catmull-Rom interpolation at fraction mu / 1024 between ``u_0`` and ``u_1``:

::

    C1 = u_1 - u_-1
    C2 = 2 u_-1 - 5 u_0 + 4 u_1 - u_2
    C3 = -u_-1 + 3 u_0 - 3 u_1 + u_2
    h2 = C2 + rnd(mu * C3, 10)
    h1 = C1 + rnd(mu * h2, 10)
    v  = sat16(u_0 + rnd(mu * h1, 11))

A larger mu moves the interpolation point towards newer samples, so the
total delay falls.

6.3 Filter
----------

The regressors are x_j = v(tap j, stream A) for j = 0 to 3 and
x_j = v(tap j - 4, stream B) for j = 4 to 7, each complex. With the complex
18-bit coefficients c_j (a value of 65536 is 1.0):

::

    acc.I = sum_j (c_j.I * x_j.I - c_j.Q * x_j.Q)
    acc.Q = sum_j (c_j.I * x_j.Q + c_j.Q * x_j.I)
    y_k   = (sat16(rnd(acc.I, 16)), sat16(rnd(acc.Q, 16)))

The accumulator is 40 bits wide and never overflows.

6.4 Derivative
--------------

The derivative of each interpolant with respect to the fraction is

::

    g2 = 2 C2 + rnd(3 * mu * C3, 10)
    g1 = C1 + rnd(mu * g2, 10)
    d  = sat16(rnd(g1, 1))

and the estimate's derivative dy_k is formed from the d_j with the
coefficients exactly as y_k is from the x_j (section 6.3).

6.5 Delay-locked loop
---------------------

The loop serves one cluster each period: in period T it serves cluster
k = T mod L, with L = max(4, N). It acts when CTRL.DLL_EN and cluster k's
enable were set in period T and e[T] exists (section 7.1). A disabled
cluster's turn is left idle. With z = e.I * dy.I + e.Q * dy.Q (from window T)
and the step S = DLL_CFG.STEP:

::

    mu' = mu + S    if z > 0
    mu' = mu - S    if z < 0
    mu' = mu        if z = 0
    if mu' > 1023:  if D > 0:    D = D - 1, mu' = mu' - 1024
                    else:        mu' = 1023, bound
    if mu' < 0:     if D < 2040: D = D + 1, mu' = mu' + 1024
                    else:        mu' = 0, bound

D and mu are those in force in period T + 6, and the result is committed at
the start of period T + 7. A committed result with bound set also sets
STATUS.DLL_BOUND[k] at edge E0 + 10(T + 7) + 2.

7 Adaptation
============

7.1 Error and period tags
-------------------------

The canceller holds the exact sum of the y_k of window P (19 bits, no
narrowing) from phase 0 to phase 9 of period P + 4, together with its tag P. The residual of a receive sample carries the
tag of the sum that it used. The error e[T] is the residual of the last
receive sample registered in period T + 4. It exists when such a sample was
registered. The NLMS engine, the loops and the search correlator pair e[T]
only with the regressors, derivatives and basis words of window T, so the
pairing is exact for every receive phase.

7.2 NLMS engine
---------------

In period T the engine serves cluster k = T mod N. It acts when CTRL.NLMS_EN
and cluster k's enable were set in period T and e[T] exists. With the
regressors x_j of window T, the coefficients c_j of window T, the step shift
m = NLMS_CFG.STEP and the gain floor delta = NLMS_CFG.DELTA:

::

    a_j  = |c_j.I| + |c_j.Q| + delta
    S    = sum_j a_j
    Px   = sum_j (x_j.I^2 + x_j.Q^2)
    R_j  = clip(m + lo(S) + lo(Px) - lo(a_j) - 19, 0, 63)
    p_j  = (x_j.I * e.I + x_j.Q * e.Q,  x_j.I * e.Q - x_j.Q * e.I)
    c_j' = sat18(c_j(T + 6) + rnd(p_j, R_j))        for each part

where c_j(T + 6) is the coefficient in force in period T + 6. The eight new
coefficients are committed together at the start of period T + 7 and take
effect at the cluster's window read in that period. The capture-to-use delay
is therefore seven periods. Each coefficient is updated once every N periods,
with one update of delay for N = 4 and 5 and two for N = 3.

The engine holds four windows, in slot T mod 4, from their source stream in
T + 1 to the update in T + 5. Every slot register is two bits wide, so each
write and read of the window storage names one of its rows from any state.
In release 1.0 they were three bits wide; reset never took a slot past 3,
but a start state with a slot at 4 to 7 wrote past the end of the storage,
where readers of the RTL differ (run 07). Release 1.1 narrows them, and
read_base to the seven bits that its largest value, 109, needs.

The leading-one shifts bound the effective step between 2^-m / 2 and
4 * 2^-m. The largest supported step is m = 4. In the workload scenario
(verification, section 2.1) it converged at every seed from 1 to 48 with
each gain floor tried, DELTA = 1, 256, 4096, 16384 and 65535. m = 3
diverged at some seeds with every gain floor tried, so that the residual
power over the measurement window exceeded the receive power. It did so at
every seed with DELTA = 1 and 256, at seeds 34, 40, 44 and 47 with
DELTA = 4096, at 3 seeds with 16384 and at 5 with 65535, in the model and
in the RTL alike (run 09). m below 4 is not supported.

Release 1.2 adds the sticky flag STATUS.NLMS_SAT (bit 3). A committed
update that clipped sets it. The update of window T clipped when the sum
c_j(T + 6) + rnd(p_j, R_j) lies outside [-2^17, 2^17 - 1] for some j in
either part. An update that an apply discards (section 8) sets nothing,
whether or not it clipped.

The engine sends each step to the cluster as sat19(rnd(p_j, R_j)), which
leaves every c_j' unchanged, and with it a mark for each part that the
narrowing cut down to 2^18 - 1. From a part at -2^17 such a step gives a
narrowed sum of 2^17 - 1, so the cluster counts the mark as a clip. A step
raised to -2^18 gives a sum below -2^17 from every c_j, which the sum
shows. Each cluster registers the clip of every step that it takes, the
mark of every step that it takes, the end of its update in flight (the
commit or an apply) and a taken commit, one cycle late, because the clip
settles at the end of the cycle. From these it holds a pending bit, which
a clipped or marked step sets and the end of the update clears, and a
commit with the bit set sets NLMS_SAT at edge E0 + 10(T + 7) + 3. The
bit reads 1 from phase 2 of period T + 7, two edges after an apply at the
same period start sets STATUS.APPLIED. The steps of window T reach cluster k
from phase 7 of period T + 5 to phase 4 of T + 6, and the next steps for
cluster k come no earlier than period T + N + 5, so every step is counted
before its commit. A write of one clears NLMS_SAT, and a set in the same
cycle wins. IRQ_ENABLE bit 3 puts it onto irq.

NLMS_SAT also sets while a converging NLMS settles. In the workload at
m = 3 and DELTA = 4096, 16 of the 44 converging seeds from 1 to 48 set it,
seed 1 among them, the last in period 2,299, and the four diverging seeds
(34, 40, 44 and 47) go on clipping to the end of the run (run 09). A clip
alone therefore does not mark divergence. The criterion that separated
every seed is a clip after the coefficients have settled: firmware clears
NLMS_SAT once the update has run 3,000 periods and reads it 1,000 periods
later. The bench run nlms_divergence does so, and the flag is then set at
every diverging seed and at no converging one.

7.3 Search correlator
---------------------

Candidate c of window T takes the word w at history sample
T - 2 - SEARCH_DELAY[c], with the delay in force in period T. The word is
read in period T + 5, when e[T] has arrived, so that no word is held in the
meantime. It must then still be in the banks, so SEARCH_DELAY lies in 0 to
2040, and a value above 2040 is applied as 2040. When CTRL.SEARCH_EN was set in period T
and e[T] exists, each of the sixteen 40-bit accumulators takes

::

    acc(c, F).I = sat40(acc + F.I * e.I + F.Q * e.Q)
    acc(c, F).Q = sat40(acc + F.I * e.Q - F.Q * e.I)

for streams F in {A, B}, committed at the start of period T + 7, and
SEARCH_COUNT increments. A saturation in window T sets STATUS.SEARCH_SAT at
edge E0 + 10(T + 7) + 2. An applied SEARCH_CTRL.CLEAR zeroes the
accumulators and the count at the start of its period X, and contributions
of windows before X are discarded.

8 Configuration and apply
=========================

Every register that changes the datapath is shadowed: delays and fractions,
coefficients, PWA tables, the NCO frequency, CTRL, NLMS_CFG, DLL_CFG and the
search registers. A write goes to the shadow and marks that register. Reads
return the register in force.

APPLY_CMD.ARM arms the apply. At each period start X (the start of period 0
included) the register file checks whether it is armed and whether
X - APPLY_COUNT, as a signed 32-bit difference, is zero or positive. If so,
every marked register takes its shadow value for period X, all marks are
cleared, the apply is disarmed, APPLIED_COUNT takes X and STATUS.APPLIED is
set. A count that has already passed therefore applies at the next period
start, not after a wrap. Registers that were not written keep their values,
adapted coefficients and delays included. An armed apply with no register
marked still takes place. A write merges its byte lanes into the shadow's
last written value (the reset value at first), not into the value in force,
and a write with no byte lane set still marks the register. An apply of
SEARCH_CTRL with CLEAR set clears once; the shadow keeps the bit.

The outcome where an apply and an adaptation meet is fixed as follows.

* An apply and an NLMS or loop commit at the same period start on one
  register: the applied value is taken.
* An apply to a register of cluster k (DELAY[k] or a COEF[k][j]) at period
  start X: NLMS and loop results of cluster k from windows before X are
  discarded. An apply of CTRL discards nothing.
* A D or a SEARCH_DELAY above 2040 is applied as 2040.
* A firmware write to a shadow while an apply is armed: the write is taken if
  it reaches the core before the period start that applies. A write that
  reaches the shadow in the apply cycle itself is applied with it and leaves
  no mark. ARM, CANCEL and APPLY_COUNT writes in the apply cycle act after
  that apply.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The two clocks are asynchronous.

=======  =========  ====================================
Clock    Period     Use
=======  =========  ====================================
clk      813.8 ps   Core, 1.2288 GHz, ten cycles a sample
pclk     10 ns      APB slave and interrupt
=======  =========  ====================================

9.2 Resets
----------

Both resets are asynchronous inputs, low active, brought into their domain
by a synchronizer. Every register resets synchronously. rst_n must be low for
at least two core cycles.

A core reset alone resets every core register to its reset value, clears the
history, and restarts the sequencer, which then waits for a new E0. While the
core is in reset, rx_out_valid is low, tx_valid and rx_in_valid are ignored,
and the APB slave answers every access with PSLVERR (interface, section
1.3). A transfer that was waiting for the core when its reset began ends
with PSLVERR. The core accepts a request only after it has seen the request
low since its reset, so no refused transfer is carried out afterwards.

An APB reset alone resets the APB slave and the interrupt output. The core
runs on with its configuration, and a write that had reached the core before
the reset takes effect.

9.3 Crossings
-------------

The APB slave sends a four-phase request with held address, data and
strobes. The core returns an acknowledge with held read data and a response
bit. The core's read data register is not reset and changes only when a new
request is accepted, so data behind an acknowledge in flight stays stable
across a core reset. A core-in-reset flag and the interrupt cross to pclk
through two-flop synchronizers.

The latencies at the resets and crossings are listed below. Edges are
rising edges counted from the event, edge 1 being the first after it, so
edge k comes within k cycles. A pclk count that follows a clk count starts
at that clk edge. Of two edges, the later one applies when an asynchronous
input, or a signal from the other clock, changes too close to an edge to be
sampled by it.

=======================  ==============================================  ====================
Event                    Outcome                                         Edges
=======================  ==============================================  ====================
rst_n falls              An access whose setup phase is sampled at this  clk 3 or 4, then
                         edge or later is refused without wait states    pclk 3 or 4
rst_n falls              PREADY rises, with PSLVERR, for a transfer      clk 3 or 4, then
                         waiting for the core                            pclk 3 or 4
rst_n rises              An access whose setup phase is sampled at this  End of the core
                         edge or later is served                         reset (section 3.4),
                                                                         then pclk 3 or 4
STATUS bit or its        irq follows, at the latest with the PREADY of   clk 1, then
IRQ_ENABLE bit set or    a write that made the change                    pclk 3 or 4
cleared
presetn falls            irq is low and the slave idle                   pclk 4 or 5
presetn rises            The slave decides its first transfer            pclk 6 or 7
=======================  ==============================================  ====================

9.4 Clock gating
----------------

Each cluster engine and the search correlator have one clock gate on their
datapath. A gate is open while its unit is enabled, for 80 cycles after it is disabled (so
the last unmasked window and its loop step complete), while the core is in reset and while
scan_en is high. Configuration and live coefficient registers are on the
ungated clock. A cluster disabled in period P is left out of the held sum of
window P. Each bank has its own gate, open only in the cycles that access it. Wide
registers that load rarely (the window bus register, the search
accumulators and the search delay pipeline) sit behind gates of their own,
each open during reset and while scan_en is high, in place of load
multiplexers.

From release 1.1 on, synthesis also turns the enables that registers share
into integrated clock gates (ICGx1), 8 to 16 register bits a gate, with the
test enable on scan_en. The port registers (the APB slave, the transmit and
receive sample registers) stay on the ungated tree, so that port timing
and the mean arrival that the port budgets count from are as before, and
no gate is put behind the RTL's own gates. The 1.1 netlist holds 404 such
gates for 4,414 register bits (run 08).

9.5 Modes
---------

In func, scan_en is 0 and both clocks run at their periods. In shift,
scan_en is 1 and the tester drives clk and pclk with one 100 MHz shift
clock. The SRAM chip enables are held off while scan_en is high.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The block fills a strip between the Tx and Rx DFEs, so its outline is a
4:1 rectangle with the long axis east-west. It is sized from the
synthesized area at 52% starting utilization. With three clusters the
synthesized netlist holds 13,070 um2 of standard cells and the eight banks
5,618 um2 (16.72 x 42.0 um each), 18,688 um2 in all (run 02), which gives a
core of 35,938 um2 at 52%. On the row and site grid this becomes the outline
below.

===============================  =====================
Item                             Size
===============================  =====================
Die                              388.80 x 97.20 um
Core                             380.16 x 95.04 um
Bank row                         213.76 x 42.0 um
Channel between a pair's pins    20 um
Halo around each bank            2 um
Routing layers                   M1 to M7
===============================  =====================

The first estimate of the block's size was about 50,000 placed cells. Trial
synthesis with three clusters corrected it to about 100,000, and the
ceiling on placed standard cells is twice that, 200,000. The estimate had
left out two costs. Every register is a scan flop, and the kit's scan flop
has only an inverted output, so about 9,200 of the 17,157 registers of
release 1.0 drive an inverter (run 08). Layout then adds about 13,000
repair, hold and clock tree cells. The die area is held at or below the
outline above, 37,791.4 um2.

The RTL was frozen at commit 1d4033a, and the outline above is the one that
52% starting utilization gives at that commit. Its die and core are fixed
numbers in the floorplan settings, so a later netlist keeps them: the
floorplan check holds 52% against the area at freeze (18,828.4 um2) and
reports the netlist's own utilization (51.3% for release 1.1). Release 1.1
changed the RTL only in the widths of the NLMS slot registers (7.2).

10.2 Placement of the units
---------------------------

The eight banks stand in one row against the north core edge, centred, as
four mirrored pairs. The pins of an SRAM are all on one edge, so the two
banks of a pair face each other across a 20 um channel that holds the bank
read registers, the write drivers and room for hold buffers. Its rows are
16 um long inside the halos, enough for tap cells. Neighbouring pairs abut
back to back.

The register file, the basis generator and the NCO lie west of the row,
under the transmit pins on the north edge and beside the APB pins on the
west edge. The search correlator lies east of the row. The clusters fill
the south band from west to east, with the canceller, the NLMS engine and
the loop engine between clusters 1 and 2, under the receive pins on the
south edge. The unit regions guide the placer and do not fence it.

10.3 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch (2.16 um
over the bank row, where half of the current is drawn), and M7 straps that
are the block's supply pins, joined from M8 by the chip. The static drop
must stay within 3% of the 0.70 V supply, 21 mV a rail. At the plan's 70 mW
the grid needs an effective resistance of about 0.2 ohm from the M7 pins
to the cells.

10.4 Clocking and stage budget
------------------------------

clk and pclk enter on the west edge. A stage at SS has 813.8 ps, less 25 ps
of uncertainty, about 45 ps of RVT clock-to-output and 25 ps of setup, and
5% derate on the rest, which leaves about 690 ps of logic and wire, or
about 640 ps with clock skew. The SRAM's clock-to-output of 218 ps becomes
240 ps with its 10% derate, so its output is registered beside the bank. A
product wider than about 10 x 10 bits takes two stages. Registers on port
paths must be clocked near the mean arrival of all registers, since the
port budgets count from it.

The clk tree is built from the west pin with a bound of 25 ps on its own
skew, and is routed on M4 to M7. Clock gates are sinks of the tree
and the tree balances their branches, so the bank clock pins, each behind
its bank's gate, arrive with the registers. The port registers have no
branch of their own and arrive within the sign-off bound of the mean (run
03). In
shift mode the tester drives clk and pclk as one clock. A chain of buffers
ahead of the pclk tree therefore brings its mean arrival to that of the
clk tree, so that paths between the two domains keep their hold in shift
without padding. The mean arrivals at the registers of the routed block,
as sign-off gives them (run 05), are listed below.

============  ==============  ==============
Corner        clk             pclk
============  ==============  ==============
SS            403 ps          438 ps
TT            299 ps          303 ps
FF            239 ps          225 ps
============  ==============  ==============

10.5 Vt recovery
----------------

Synthesis and repair map to RVT and LVT only, and the routed block meets
the Vt mix without SLVT (run 05: RVT 64.1%). The routing stage repairs
setup and hold on the extracted routes, and the routed block must keep
5 ps of setup slack and meet hold at every scene in the flow's timer
before the Vt-recovery ECO starts. The ECO therefore only recovers
leakage. It moves LVT cells outside the clock trees to their RVT twins in
place, where every path through the cell keeps 30 ps of setup slack at
every scene in the flow's timer and no hold, slew, capacitance or fanout
figure gets worse. The twins share outline, pins and obstructions, so no
cell moves and no wire changes. The 30 ps cover the flow's timer, which
read up to 25.1 ps more setup slack than sign-off's at an endpoint of the
routed block (run 08), and leave room for the slews that the swaps
change. In run 13 the ECO moved 16,087 cells to RVT, which gave RVT
80.3%, and the block's TT leakage in the flow fell from 1.079 to
1.064 mW, of which the banks draw 1,031 uW.

11 Internal interfaces
======================

The units exchange the signals below. All are on clk, registered at their
source, and refer to the phases of section 3.

================  ============  ==========================================================
Signal            From          Meaning
================  ============  ==========================================================
seq_running       pimc_seq      1 from phase 0 of period 0
seq_phase[3:0]    pimc_seq      Phase of the current cycle (0 before E0)
seq_count[31:0]   pimc_seq      Sample count of the current period
seq_start         pimc_seq      1 in the cycle before phase 0 of period 0
seq_clearing      pimc_seq      Clear in progress; seq_clear_addr[7:0] is its address
tx_valid_q        pimc_basis    tx_valid after the port register
win_data[511:0]   pimc_hist     Window, slot s (bits 64s+63:64s) holds sample e - 7 + s;
                                valid in phase k + 4 of period P for cluster k
win_valid         pimc_hist     Window valid this cycle
win_cluster[2:0]  pimc_hist     Cluster index of the window
srch_data[63:0]   pimc_hist     Search word of window P - 5, valid in phase N + 4 + c
                                (mod 10) of period P, carried on win_data[63:0]
srch_valid        pimc_hist     Search word valid this cycle
srch_cand[1:0]    pimc_hist     Candidate of the search word
est_i, est_q      pimc_cluster  y_k of window P, stable from phase 7 of period P + 3 to
                                phase 6 of period P + 4
err_i, err_q      pimc_cancel   e[T], stable from phase 1 of period T + 5 to phase 0 of
                                T + 6
err_valid         pimc_cancel   e[T] exists
================  ============  ==========================================================

11.1 Configuration bus
----------------------

pimc_regs serves each APB request on a bus to all units. cfg_write or
cfg_read is a one-cycle pulse with cfg_addr[11:2], cfg_wdata[31:0] and
cfg_strb[3:0]. Each unit decodes its own addresses and answers in the next
cycle with registered cfg_hit, cfg_error (a write to a read-only register)
and cfg_rdata, held until the next pulse. A unit that is not addressed
answers zero. cfg_apply is a one-cycle pulse in the last cycle before the
period start that applies, and every unit loads its marked shadows at the
end of it.
