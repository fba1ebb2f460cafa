=====================
Salema-PIMC interface
=====================

1 Ports
=======

The block has 209 signal pins. Each input is registered next to its pin and
each output is driven from a register. The ports are listed below by edge.

==================  =====  ===  ==================================================
Port                Width  Dir  Function
==================  =====  ===  ==================================================
**North**
tx_valid            1      in   Transmit sample valid, one every ten core cycles
tx_i, tx_q          16     in   Transmit sample, two's complement
**South**
rx_in_valid         1      in   Receive sample valid, any cycle; every sample is
                                answered, and the last of a period is the error
                                (section 1.2)
rx_in_i, rx_in_q    16     in   Receive sample
rx_out_valid        1      out  Residual valid, two cycles after rx_in_valid
rx_out_i, rx_out_q  16     out  Residual, sat16(rx_in - estimate)
**West**
clk                 1      in   Core clock, 1.2288 GHz
rst_n               1      in   Core reset, asynchronous, low active
pclk                1      in   APB clock, 100 MHz, asynchronous to clk
presetn             1      in   APB reset, asynchronous, low active
paddr               12     in   APB4 address (bits 1:0 are ignored)
psel, penable       1      in   APB4 select and enable
pwrite              1      in   APB4 write
pwdata              32     in   APB4 write data
pstrb               4      in   APB4 byte strobes
pprot               3      in   APB4 protection, ignored
prdata              32     out  APB4 read data, zero with PSLVERR
pready              1      out  APB4 ready
pslverr             1      out  APB4 error
irq                 1      out  Interrupt, high level, on pclk
scan_en             1      in   Scan shift enable
scan_in             8      in   Scan chain inputs
scan_out            8      out  Scan chain outputs
==================  =====  ===  ==================================================

1.1 Transmit
------------

The first tx_valid sampled high after the post-reset clear sets the sample
phase (edge E0 of the specification, section 3.1). A transmit sample is
taken at every edge E0 + 10n. A tx_valid at any other edge is dropped and
sets STATUS.TX_PHASE. A period without a transmit sample writes a zero basis
word.

1.2 Receive
-----------

rx_in_valid may come in any cycle of the period. rx_out_valid follows
it by exactly two cycles, and rx_out carries sat16(rx_in - H), where H is
the held estimate of section 3.3 of the specification. Before E0 and in the
first four periods H is zero. While the core is in reset rx_out_valid is low
and rx_in_valid is ignored. Every receive sample is answered, and the last
of a period is the error for adaptation.

1.3 APB
-------

A transfer that goes to the core has wait states while the request crosses
into the core and back (typically three to five pclk cycles). pstrb
selects the bytes written.
PSLVERR is returned, with PRDATA zero, for any of these:

* an address that no register occupies,
* a write to a read-only register,
* any access while the core is in reset,
* a transfer that was waiting for the core when its reset began.

The slave decides on a transfer in its setup phase, so a refusal during a
core reset has no wait states. An access whose setup phase is sampled at
one of the first five pclk edges after presetn rises has wait states (up to
eight), and it ends with PSLVERR if the core is still in reset when the
slave decides (specification, section 9.3).

An APB reset alone ends any transfer. A write that reached the core before
it still takes effect. An abandon is PSEL falling before PREADY, as a
master's reset does. PSEL must then stay low for at least one pclk cycle.
A transfer abandoned while its request is in the core gets no PREADY, and
the slave finishes the handshake with the core before it takes the next
request. A new setup phase after an access phase without PREADY is not
supported.

2 Registers
===========

All registers are 32 bits, word-addressed, in the core domain. Shadowed
registers (S) are written to a shadow and take effect at an apply
(specification, section 8). A read returns the value in force, never the
shadow. Signed fields are sign-extended on read. The register map is given
below for N = NUM_CLUSTERS.

=============  ====================  ======  ======  ======================================
Address        Name                  Access  Shadow  Reset
=============  ====================  ======  ======  ======================================
0x000          ID                    RO      no      0x50494D00 + N
0x004          CTRL                  RW      S       0x00000000
0x008          NLMS_CFG              RW      S       0x00010004
0x00C          DLL_CFG               RW      S       0x00000002
0x010          NCO_FCW               RW      S       0x00000000
0x014          APPLY_COUNT           RW      no      0x00000000
0x018          APPLY_CMD             RW      no      0x00000000
0x01C          SAMPLE_COUNT          RO      no      0x00000000
0x020          STATUS                RW1C    no      0x00000000
0x024          IRQ_ENABLE            RW      no      0x00000000
0x028          SEARCH_CTRL           RW      S       0x00000000
0x02C          SEARCH_COUNT          RO      no      0x00000000
0x030          SEARCH_HIGH           RO      no      0x00000000
0x034          APPLIED_COUNT         RO      no      0x00000000
0x040 + 4c     SEARCH_DELAY[c]       RW      S       0x00000000
0x080 + 16c    SEARCH_ACC[c] words   RO      no      0x00000000
0x100 + 4g     PWA_A[g]              RW      S       0x00004000
0x120 + 4g     PWA_B[g]              RW      S       0x00000000
0x200 + 128k   DELAY[k]              RW      S       0x00000000
0x240 + 128k   COEF[k][j] words      RW      S       0x00000000
=============  ====================  ======  ======  ======================================

2.1 Fields
----------

The fields of each register are listed below. Bits not listed read as zero
and ignore writes.

==================  ========  ===========================================================
Register            Bits      Field
==================  ========  ===========================================================
CTRL                N-1:0     CLUSTER_EN, one bit a cluster
CTRL                8         SEARCH_EN
CTRL                9         NLMS_EN
CTRL                10        DLL_EN
CTRL                13:12     SCALE, envelope scale s (0 to 3)
NLMS_CFG            3:0       STEP, step shift m, 4 to 15 (specification, section 7.2)
NLMS_CFG            31:16     DELTA, proportionate gain floor, unsigned
DLL_CFG             3:0       STEP, loop step in units of 1/1024 sample
NCO_FCW             23:0      Frequency control word, 2^-24 turn a sample
APPLY_COUNT         31:0      Sample count at which the apply takes effect
APPLY_CMD           0         ARM: write 1 to arm, 0 has no effect; reads 1 while armed
APPLY_CMD           1         CANCEL: write 1 to disarm (wins over ARM), 0 has no
                              effect; reads 0
SAMPLE_COUNT        31:0      Sample count of the current period
STATUS              0         TX_PHASE, sticky: a transmit valid off phase was dropped
STATUS              1         APPLIED, sticky: an apply took effect
STATUS              2         SEARCH_SAT, sticky: a search accumulator saturated
STATUS              3         NLMS_SAT, sticky: a committed coefficient update clipped,
                              c + rnd(p, R) outside 18 bits in a part (specification,
                              section 7.2); from release 1.2
STATUS              8+k       DLL_BOUND[k], sticky: cluster k's loop held at a D bound
STATUS              16        RUNNING, read only: the sequencer runs
STATUS              17        CLEARING, read only: the post-reset clear runs
STATUS              18        ARMED, read only: an apply is armed
IRQ_ENABLE          15:0      Enables of STATUS bits 15:0 onto irq
SEARCH_CTRL         0         CLEAR, applied as a single clear (reads 0)
SEARCH_COUNT        31:0      Windows accumulated since the last clear
SEARCH_HIGH         7:0       Bits 39:32 of the accumulator whose low word was read last,
                              unsigned (bits 31:8 read as zero)
APPLIED_COUNT       31:0      Sample count of the last apply
SEARCH_DELAY[c]     10:0      Candidate delay (0 to 2040, larger values apply as 2040)
SEARCH_ACC          31:0      Bits 31:0 of acc(c, F) part P at 0x080 + 16c + 8F + 4P,
                              with F = 0 for A and 1 for B, P = 0 for .I and 1 for .Q
PWA_A[g], PWA_B[g]  15:0      OFFSET, signed, 16384 is 1.0
PWA_A[g], PWA_B[g]  31:16     SLOPE, signed
DELAY[k]            10:0      D, integer delay (0 to 2040)
DELAY[k]            25:16     MU, fraction in 1/1024 sample
COEF[k][j]          17:0      c_j.I at 0x240 + 128k + 8j, c_j.Q at 0x244 + 128k + 8j,
                              signed, 65536 is 1.0
==================  ========  ===========================================================

2.2 Ordering and collisions
---------------------------

Where requests meet on one register or resource the outcome is fixed as
follows.

* STATUS sticky bits: a write of 1 clears a bit; a set in the same cycle wins.
* Firmware write and an adaptive update of one coefficient or delay: the
  write goes to the shadow, so the live value keeps adapting until the
  apply. An apply and a commit at the same period start: the apply wins, and
  pending NLMS and loop results of that cluster from earlier windows are
  discarded (specification, section 8).
* APPLY_CMD with ARM and CANCEL both set: the apply is disarmed.
* An apply count in the past applies at the next period start.
* Reading a 40-bit search accumulator: read the low word, then SEARCH_HIGH,
  which holds bits 39:32 captured with that low word. Another low-word read
  in between replaces the held bits.
* Volatile registers (SAMPLE_COUNT, live coefficients and delays under
  adaptation, the search accumulators) are read at an instant that the
  crossing sets, so they are exact only while their unit is still.
* APB access against core reset or the clear: during reset, PSLVERR; during
  the clear, registers are accessed as usual.
