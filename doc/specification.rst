Taberg-CE specification
=======================

Taberg-CE is the DMRS channel estimator of an NR high-speed-train handset
modem, for multi-TRP single-frequency-network reception. One instance
serves one component carrier. For each PRB and DMRS symbol it descrambles
the pilots, builds the pilot covariance of two superposed transmission
points, solves the 6 x 6 Wiener system and filters the pilots of both
CDM groups on four antennas. It also forms each slot's time-interpolation
weights from the two Doppler shifts, and sends the estimates and weights
to the equalizer.

The block is hardened flat in ASAP7 as ``taberg_ce``, with one clock,
``clk_core``, at 850 MHz (1.176 ns) at the slow corner (SS, 0.63 V,
100 C). The ports, packets and output stream are specified in the
interface document. The Python reference model in ``model/`` is the
definition of every number format, and this document gives the same
rules in words.

Units and data flow
-------------------

Data flows from the demapper on the west edge to the equalizer on the
east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - tce_ingress
     - input register, packet decode, two banks of slot parameters,
       kernel reads, Gold generator with table start, descrambling, noise
       variance per PRB, staging writes, PRB descriptors, credit return
   * - tce_covsynth
     - per slot, the frequency lags R(dk), dk 0 to 11, and the time lags
       Rt(dl), dl 0 to 13, of the two TRPs
   * - tce_solver
     - per PRB and DMRS symbol, LDL^H of the 6 x 6 pilot covariance and
       seven triangular solves; per slot, the time-interpolation weights
   * - tce_recip
     - reciprocal of a pivot, by table and one Newton step
   * - tce_lane_sched
     - issues filter and solver operations to the MAC lanes
   * - tce_mac_lane
     - one complex 18 x 18 multiply-accumulate per cycle (LANES of them)
   * - tce_filter
     - operand loading from staging, the Wiener filter on eight
       antenna-layer streams, reorder writes, slot header copy
   * - tce_egress
     - reorder reads in equalizer order, AXI4-Stream with a skid register
   * - tce_clock_ctrl
     - root clock gate, its enable register and the busy flags
   * - tce_reset_sync
     - reset synchronizer and stretch
   * - tce_clock_gate
     - integrated clock gate with test enable
   * - tce_sram_staging, tce_sram_kernel, tce_sram_weights,
       tce_sram_reorder
     - memory wrappers

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Contents
     - Access
   * - tce_sram_staging
     - 2 x fakeram_256x64, side by side
     - LS estimates, one 128-bit beat per row, rows 0 to 191 used as a
       circle of 16 PRB slots of 12 rows; rows 192 to 255 hold the kernel
       words and lags of the two slot banks
     - one port, shared by ingress, tce_covsynth, the solver and the
       filter in the order given in Slot state
   * - tce_sram_kernel
     - fakeram_256x64
     - 32 classes x 16 lags, two lags a word
     - one port, used only by tce_ingress; kernel writes come from kernel
       packet beats and reads from slot packet beats, so they never meet
   * - tce_sram_weights
     - fakeregfile_128x64
     - two PRB weight sets at words 0 to 41 and 42 to 83, one slot's time
       weights at words 84 to 111
     - the solver writes and the filter reads, on separate ports
   * - tce_sram_reorder
     - 2 x fakeram_256x64, one per bank
     - per bank, up to 4 PRBs of estimates (words 0 to 191) and a slot
       header (words 192 to 221)
     - the filter writes one bank while egress reads the other

The SRAM Liberty views are typical only. Timing through them carries a
10% derate, and every figure that rests on them is an estimate.

Slot state
~~~~~~~~~~

Slots overlap inside the block because the demapper runs up to 16 PRBs
ahead of the filter. The slot parameters, the 12 kernel words, the
covariance lags and the time lags are therefore held in two banks. A slot
packet takes a free bank, which the slot credit guarantees, and each
staged PRB carries its bank bit, so the solver and filter switch banks at
the first PRB of a new slot. A bank is freed when the filter has finished
the slot's last PRB, and a slot credit is then returned. A slot packet that
took a credit and is discarded for its length or fields returns the credit,
since its bank was never loaded. Ingress counts the slot credits that the
demapper holds as the demapper does, each from the cycle after its pulse
on ``dm_slot_credit``, and takes a slot packet as credited only while that
count is above zero.

The slot parameters are registers in tce_ingress. The kernel words and
lags of bank b are kept in staging rows ``192 + 32b`` onwards, which the
beat credits never reach.

.. list-table:: Rows of a slot bank, from its first row
   :header-rows: 1

   * - Rows
     - Contents
   * - 0 to 11
     - kernel word w in bits 63:0; words 0 to 5 of TRP 0's class, 6 to
       11 of TRP 1's
   * - 12 to 15
     - frequency lags, row 12 + m holding R(3m + k) in bits 36k + 35 to
       36k, k from 0 to 2
   * - 16 to 29
     - time lag Rt(dl) in bits 35:0 of row 16 + dl

Ingress reads kernel word w from the kernel table at beat w + 2 of the
slot packet and writes it to staging in the write cycle of beat w + 4.
That cycle belongs to a configuration beat and never carries a pilot row,
and two words are held between read and write. tce_covsynth reads the two
words of each lag index (one for each TRP) before the index's kernel
operations, writes each time lag to its row once the Q part is formed, and
writes each row of frequency lags with its third lag. An operation that
needs an unread word, or whose result would overwrite a row not yet
written, waits at its phase. The solver reads the four frequency rows of
its bank for every PRB. For a time solve it reads Rt(0) and then one time
lag for each matrix entry below the diagonal and each right-hand side
entry of the batch, in that order.

In each cycle the port serves the first of these requests:

.. list-table::
   :header-rows: 1

   * - Order
     - Request
     - Bound on its wait
   * - 1
     - ingress write, pilot row or kernel word
     - none
   * - 2
     - tce_covsynth lag row
     - ingress writes, at most the 192 beats of credit in a row
   * - 3
     - solver lag read
     - the above
   * - 4
     - tce_covsynth kernel read
     - the above
   * - 5
     - filter operand read
     - the above; pilot beats stop when the credits run out, so the
       filter is always served

A bank's rows change only while the bank is free or being loaded. Kernel
words are written only into a bank whose ``slot_loaded`` is low, lag rows
only by the run that sets ``lags_ready``, and tce_covsynth and the solver
read only after those flags rise.

The weight buffer holds one set of time weights. The solver writes a
slot's time weights only after the filter has copied the previous slot's
set into the reorder buffer as that slot's header.

Pipeline and schedule
~~~~~~~~~~~~~~~~~~~~~

Ingress registers each beat, descrambles it in the next cycle and writes
it to staging in the cycle after, so a beat reaches staging at most 4
cycles after it is sampled, on the always-on clock branch.

When the 12 rows of a PRB are written, ingress appends a PRB descriptor
to a 16-entry queue. The solver works one PRB ahead of the filter: while
the filter applies the weights of PRB n, the solver forms those of PRB
n+1 in the other weight set. Once the filter has finished PRB n, its
operand loader copies PRB n+1's 12 staging rows into the operand file, a
single bank of flops, while the filter waits for the solver's next weight
set (the interval is 335 cycles in the workload run, and the filter needs about 222 of them). The
loader's read releases the PRB's staging rows, and their 12 credits are
returned.

The filter holds one weight row of six entries. Entry t of the next row
is fetched in the last pass of the current row, which reads entry t for
the last time, and is written four cycles before the next row's first
read of it. Rows 6 to 11 are stored in reverse order for this.

The filter reads each weight once and broadcasts it to the lanes that use
it. Rows 0 to 10 serve eight streams (group 0 at subcarrier k and group 1
at k+1), rows -1 and 11 serve four.

.. list-table:: Complex MACs per PRB and DMRS symbol
   :header-rows: 1

   * - Work
     - MACs
   * - LDL^H of 6 x 6, with column scaling
     - 50
   * - 7 right-hand sides, forward, diagonal and backward, 36 each
     - 252
   * - filter, 8 streams x 12 subcarriers x 6 taps
     - 576
   * - total
     - 878

At 3 lanes a row of eight streams takes passes of 3, 3 and 2 lanes (18
cycles) and a row of four streams passes of 3 and 1 (12 cycles), so the
filter takes 11 x 18 + 2 x 12 = 222 cycles. At 4 lanes it takes
11 x 12 + 2 x 6 = 144. Solver operations take the lanes in cycles that the
filter leaves free, and in cycles of their own when the solver has an
operation ready and the filter has none. The reciprocal chain, in which
column j's reciprocal feeds column j+1, is about 15 cycles a column and
cannot be pipelined away. It is hidden behind the filter of the previous
PRB. The sustained interval must not exceed 380 cycles per PRB and DMRS
symbol, which the testbench's workload run measures.

Number formats and arithmetic
-----------------------------

All arithmetic is two's-complement fixed point. Every narrowing rounds
half up, ``rnd(v, n) = floor((v + 2^(n-1)) / 2^n)``, and saturates, which
``satW`` writes for a W-bit signed result. Complex operations act on the
I and Q parts separately, with ``conj(a) = (aI, -aQ)``. A complex rounded
multiply of two Q1.15 values is

``cmul(a, b) = (sat16(rnd(aI bI - aQ bQ, 15)), sat16(rnd(aI bQ + aQ bI, 15)))``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - received RE, LS estimate, output estimate
     - 16-bit signed I and Q
   * - kernel lag, delay and Doppler phasors
     - Q1.15
   * - TRP power
     - 15-bit unsigned
   * - noise variance sigma2
     - 16-bit unsigned
   * - lags R, Rt, off-diagonal matrix elements, E, y
     - 18-bit signed integer
   * - diagonal of A
     - 19-bit signed integer, not saturated
   * - L (unit-lower factor)
     - Q4.14, 18-bit signed
   * - z, x
     - Q3.15, 18-bit signed
   * - PRB weight
     - Q3.15, 18-bit signed I and Q
   * - time weight
     - Q2.14, 16-bit signed I and Q
   * - reciprocal mantissa y1
     - Q1.16, 18-bit

Gold sequence and descrambling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Gold sequence c(n) is the length-31 sequence of 3GPP TS 38.211,
section 5.2.1, with Nc = 1600, x1 started at 1 followed by 30 zeros, and
x2 started at the DMRS symbol's seed. Pilot ``m`` of a DMRS symbol uses
c(2m) and c(2m+1), and in PRB ``p`` pilot ``i`` (0 to 5) of either CDM
group is ``m = 6p + i``. Beat ``b`` of the PRB carries pilot ``i = b/2``
(rounded down).

With ``a = 1 - 2c(2m)`` and ``b = 1 - 2c(2m+1)``, a received RE y gives
the LS estimate

``LS = (sat16(rnd(a yI + b yQ, 1)), sat16(rnd(a yQ - b yI, 1)))``,

which is y times the conjugate pilot, scaled by 1/sqrt(2). Only
y = (-32768, -32768) with a = b = -1 reaches the saturation.

The generator holds x1 and x2 as 31-bit windows. The start state of a
symbol is the window at n = 1600 + 12 x first PRB. x1 always starts from
the same value, so its start window is read from a table of 36 entries,
one for every eight PRBs (first PRB bits 8 to 3, the 1600 steps folded
in), and then takes a jump of 12, 24 and 48 steps for each of bits 0 to 2
that is set, all in one cycle. A first PRB of 256 or more reads entries 32
to 35, so that a rejected packet never selects outside the table. x2
starts from the seed, so each bit of its start window is the parity of the
seed masked by one row of the jump map. The first row is formed like x1's
window, and the next rows follow by a shift and an XOR, four rows a
cycle. A start state therefore takes J = 9 cycles, one to form the rows
and eight to expand the 31 bits of x2. x1 is the same for every symbol of
a slot and is kept in the slot bank. One engine forms two kinds of start
state.

* Each slot bank keeps the start state of its slot's DMRS symbol 0. The
  jump starts from the bank's seed and first PRB in the cycle after the
  slot packet's beat 0 is decoded, or, while the engine is busy, as soon as
  it is free. The result is kept in the bank until its next slot packet.
* The start state of DMRS symbol s + 1 is jumped at the first pilot of
  symbol s of the same slot and kept until the first pilot of symbol s + 1.
  This jump starts at once. It takes the engine from a bank jump, which
  then starts again.

The first pilot of a slot's symbol 0 takes the bank's start state, and the
first pilot of every later symbol takes the other. A symbol jump has at
least 12 cycles (one PRB) for its 9. A bank jump has at least 16 cycles
(the slot packet) when it starts at once. A symbol jump of the older slot
that delays it begins at the first pilot of a symbol that is followed by
at least one more symbol of that slot, so the bank jump starts again at
most 9 cycles after that pilot, and its own slot's first pilot comes at
least 24 cycles after it. Pilots can therefore
interleave with a slot packet in any order. When a slot packet for a bank
begins while that bank's jump is running, the jump stops and starts again
from the new packet. The generator advances 2 steps per pilot, after the
odd beat of each pair.

Noise variance
~~~~~~~~~~~~~~

For each PRB, on each antenna and in each CDM group, the five differences
of neighbouring LS estimates ``d = LS(b) - LS(b-2)`` (b from 2 to 11) are
squared and summed over both parts, antennas and groups (40 complex
differences). With that sum S,

``sigma2 = min(65535, rnd(13 S, 10 + s))``,

where s is the slot's noise scale shift. 13/1024 approximates 1/80, since
each squared difference has the mean 2 sigma^2.

Note that a difference of neighbouring pilots also holds the channel's
change over two subcarriers. With a large delay spread at high SNR this
term dominates, and sigma2 is overstated: the reference model reads 2318
against 65 for about 270 ns of delay spread at 30 dB, where the estimates
are then worse than the raw LS values. A second difference would cancel
the linear part of that change and is the known improvement.

Covariance lags
~~~~~~~~~~~~~~~

For each TRP t the delay phasor e_t gives the phasor powers
``ep_t(0) = (32767, 0)`` and ``ep_t(dk) = cmul(ep_t(dk-1), e_t)``, and the
kernel lag of its class K_t(dk) gives ``lag_t(dk) = cmul(K_t(dk),
ep_t(dk))``, for dk 0 to 11. With the powers P_0 and P_1,

``R(dk) = (sat18(rnd(P_0 lag_0.I + P_1 lag_1.I, 15)), sat18(rnd(P_0 lag_0.Q + P_1 lag_1.Q, 15)))``.

The time lags use the Doppler phasors f_t in the same way:
``ed_t(0) = (32767, 0)``, ``ed_t(dl) = cmul(ed_t(dl-1), f_t)``, and
``Rt(dl)`` is formed from ``ed_t(dl)`` as R(dk) is from ``lag_t(dk)``, for
dl 0 to 13. A negative lag is the conjugate of the positive one.

Pilot covariance
~~~~~~~~~~~~~~~~

The pilots of one CDM group lie on every second subcarrier, so the 6 x 6
matrix is Hermitian Toeplitz, ``A[i][j] = R(2(i - j))`` for i not equal to
j. The noise loaded on the diagonal has a floor, so that a flat kernel at
high SNR cannot make the matrix singular:

``sigma2_load = max(sigma2, max(R(0).I, 0) >> 8, 1)``,
``A[i][i] = (R(0).I + sigma2_load, 0)``.

The right-hand side for weight row k (k from -1 to 5) is
``c_k[i] = R(2i - k)``.

The time matrix is N x N, ``At[i][j] = Rt(l_i - l_j)`` off the diagonal
and ``Rt(0).I + max(max(Rt(0).I, 0) >> 6, 1)`` on it, where l_i is the OFDM
symbol of DMRS symbol i. Its right-hand side for OFDM symbol l (0 to 13)
is ``ct_l[i] = Rt(l_i - l)``. Two pure Doppler tones over three or four
symbols make the unloaded matrix rank 2, which the floor covers.

LDL^H and solves
~~~~~~~~~~~~~~~~

For an n x n matrix A (n = 6, or N for the time matrix), with the pivot
floor ``d_min = max((A[0][0].I >> 9) + 1, 1)``, column j from 0 to n-1 is formed
as follows.

1. For i from j to n-1:
   ``E[i][j] = sat18(rnd((A[i][j] << 14) - sum over k < j of E[i][k] conj(L[j][k]), 14))``.
2. ``d_j = max(E[j][j].I, d_min)``, clamped before the reciprocal.
3. ``(y1_j, p_j) = recip(d_j)``.
4. For i > j: ``L[i][j] = sat18(rnd(E[i][j] y1_j, p_j + 2))``, part by
   part.

Each right-hand side c is then solved for x:

1. Forward, i from 0 to n-1:
   ``y_i = sat18(rnd((c_i << 14) - sum over k < i of L[i][k] y_k, 14))``.
2. Diagonal: ``z_i = sat18(rnd(y_i y1_i, p_i + 1))``, part by part.
3. Backward, i from n-1 down to 0:
   ``x_i = sat18(rnd((z_i << 14) - sum over k > i of conj(L[k][i]) x_k, 14))``.

Sums are exact, so the order of the multiply-accumulates is free. A PRB
weight is ``w_k[i] = conj(x_k[i])``, with the Q part saturated to 18 bits.
A time weight is ``tw_l[i] = (sat16(rnd(x_l[i].I, 1)), sat16(rnd(-x_l[i].Q, 1)))``.

Reciprocal
~~~~~~~~~~

For d from 1 to 2^17 - 1, let p be the position of its leading one and
``x = d << (17 - p)``, so that x lies in [2^17, 2^18). Then

* ``idx = (x >> 11) & 63``, and ``y0 = T[idx]`` with
  ``T[idx] = floor((floor(2^24 / (129 + 2 idx)) + 1) / 2)``,
* ``t = x y0`` and ``u = 2^34 - t``,
* ``u16 = rnd(u, 17)``,
* ``y1 = min(rnd(y0 u16, 16), 65536)``.

y1 approximates 2^16 x 2^17 / x, so 1/d is y1 x 2^-(16 + p).

Weights and the filter
~~~~~~~~~~~~~~~~~~~~~~

The solver solves rows k = -1 to 5 and stores the 42 weights of each PRB
as ``set x 42 + (k + 1) x 6 + i`` in the weight buffer, one weight a word,
I in bits 17:0 and Q in bits 35:18. Because A is Hermitian Toeplitz, row
``10 - k`` is row k conjugated and reversed, ``w_{10-k}[i] =
conj(w_k[5 - i])``, so the filter forms rows 6 to 11 on read, saturating the negated Q part
to 18 bits.

Stream (g, a) is CDM group g on antenna a, with pilots ``p_{g,a}[i]`` from
beat ``2i + g``. The estimate of group 0 at subcarrier k uses row k and
that of group 1 uses row k-1:

``h_{g,a}(k) = (sat16(rnd(sum of w_r[i] p_{g,a}[i] . I, 15)), sat16(rnd(... . Q, 15)))``
with ``r = k - g``, summed over i from 0 to 5.

The time weights are stored at word ``84 + 2l + (i >> 1)``, weight i of
OFDM symbol l in bits ``32(i & 1) + 31`` to ``32(i & 1)``, I low and Q
high.

Reorder buffer
~~~~~~~~~~~~~~

The estimate of PRB p of a group (0 to 3), layer g, subcarrier k and
antenna a is kept in word ``48p + 24g + 2k + (a >> 1)``, in the low half
for even a. The slot header occupies words 192 to 221: the status word in
192 (bits 63:0) and 193 (bits 127:64), and OFDM symbol l's time weights in
words ``194 + 2l`` and ``195 + 2l``. Egress reads two words per beat.

Clocking, reset and power
-------------------------

``clk_core`` enters at the middle of the north edge. An always-on branch
clocks ingress with its slot banks, the credit logic, the wake logic and
the staging and kernel SRAMs, each SRAM behind its own gate enabled by
access. A root clock gate at the centre of the compute region clocks the
rest. Its enable is registered once, next to the gate, from the
registered input valid and four busy flags.

.. list-table::
   :header-rows: 1

   * - Flag
     - High while
   * - ingress
     - a beat is in the ingress pipeline, staging holds a PRB that the
       filter has not loaded, or a slot bank waits for its lags
   * - solver
     - tce_covsynth, the time solve or a PRB solve is working
   * - filter
     - the filter is working or holds operands or weights
   * - egress
     - a reorder bank holds unsent data or eq_tvalid is high

The ingress flag comes from the always-on branch, so work that arrives
while the gate is closed always opens it. Reset forces the gate open.

The enable register (``u_clock_ctrl.enable_q``) is high in a cycle exactly
when, in the cycle before, one of the following was high: the internal
reset ``rst``, ``in_valid_q`` (a beat was sampled), or a busy flag
(``ingress_busy``, ``solver_busy``, ``covsynth_busy``, ``filter_busy``,
``egress_busy`` in ``taberg_ce``). The gated branch receives the clock edge
that ends each cycle in which the enable register is high, and no other.
So the gate is open in the cycle after reset is applied, after a beat is
sampled and after any cycle with a busy flag high. When all of these are
low from cycle t on, the enable register is low from cycle t + 1 on, and
the edge that ends cycle t is the last one on the gated branch.

A busy flag stays high only while its unit has work. Once no beat has been
sampled for 1,000 cycles, all 192 beat credits have been back at the
demapper and ``eq_tvalid`` has been low throughout those cycles, every
flag and the enable register must be low.
The port registers sit on both branches, dm_ ones on the always-on branch
and eq_ ones below the root gate, and both branches are balanced at those
registers so that their arrivals lie within 5% of the period of the mean.

The tree carries no delay in front of a clock gate. Every gate's subtree,
the ungated registers' subtree and each SRAM clock pin are brought to the
latest register group's mean arrival at SS by delay cells (HB1xp67 to
HB4xp67 and BUFx2) at the top of their own subtree, behind their gate, so
that the delay toggles only while the gate is open. The always-on branch
therefore holds the trunk to the gates, the ungated registers with their
own delay, and the gates' clock pins. Leaves are sized for at most 55 ps
of clock-pin slew at SS and inner buffers for 45 ps at the inputs that
they drive. The SRAMs behind the root gate get a BUFx12f of their own
beside the clock pin, and the two SRAM gates sit beside their SRAMs.

In scan shift every clock gate is open and the memory pins come from scan
flops. Each memory wrapper therefore holds its chip enable and write
enable (read and write enables for the weight buffer) inactive while
``scan_en`` is high, so that shifting neither writes the kernel table nor
reads or writes any other memory.

Operand isolation uses a clock gate on each lane's operand registers,
enabled by a per-lane enable registered a cycle early, which keeps the
enable's fanout small and holds the multiplier inputs still. Every other
register bank with an enable gets a clock gate in synthesis. At least 90%
of the flops are behind clock gates.

ASAP7 scan flops have no asynchronous reset, so every register is reset
synchronously from the output of tce_reset_sync. The synchronizer has two
stages, and the stretch counter holds the internal reset for 16 cycles
after the second stage sees rst_n high. ``dm_credit_clear`` is a register
of tce_reset_sync that rises with the internal reset and falls an edge
after it. The kernel memory's enables have no reset, so the write of a
beat taken before the reset completes. Full scan uses 8 chains, stitched
by location after global placement and ordered again by clock leaf once
the tree is built, with the synchronizer's two stages adjacent and the
chain lengths within 2 flops. The clock gates' test enable is scan_en,
and hold repair may use the kit's hold cells HB1xp67 to HB4xp67.

Power is measured on the final routed database over three windows of
40,000 cycles: idle, 68-PRB and 273-PRB (full load). Each loaded window is
placed across a busy-to-idle boundary of a real slot schedule (DMRS
symbol times and PRB count at 30 kHz, 425,000 cycles a slot), so that its
busy fraction equals that of the whole slot, and the power run fails if
the two differ by more than one percentage point. The measured duty is
reported beside each figure.

Floorplan
---------

The block is a rectangle 1.6 times as wide as it is high. The outline
follows from a starting utilization of 54%, counted as synthesized cell
area plus macro area over core area, and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - west edge
     - dm_ pins, ingress, configuration, wake logic, always-on branch
   * - staging
     - the two staging SRAMs, stacked flush with the north and south core
       edges, pins facing east
   * - centre
     - covariance synthesizer and kernel SRAM to the north-west, weight
       buffer on the north edge, solver across the middle, root clock gate
       at the centre; in the final layout (run route-3) lanes 1 and 2 lie
       in the north-east beside the weight buffer, lane 0 in the
       south-east, and the filter's operand loader in the south-west
       beside the low staging SRAM. The lanes sit against the solver,
       whose paths to them are the only lane paths that bind; the loader
       has no functional path to a lane (make views-lanes)
   * - reorder
     - the two reorder SRAMs, stacked flush with the north and south core
       edges, pins facing west
   * - east edge
     - egress and eq_ pins

The channel between each pair of stacked SRAMs carries the ingress write
bus and the egress read bus.

Main sizes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - fakeram_256x64
     - 16.72 x 42.0 um
     - macro view, five instances
   * - fakeregfile_128x64
     - 8.36 x 33.6 um
     - macro view
   * - macro area
     - 3,792 um2
     - 5 x 702.2 plus 280.9
   * - standard-cell area at synthesis
     - 10,879 um2
     - flat netlist of release 1.1's frozen RTL at LANES=3, 77,310 cells
       (release 1.0: 14,369 um2, 102,701 cells)
   * - core
     - 207.360 x 129.600 um
     - (10,879 + 3,792) / 0.54 = 27,168 um2 at 1.6:1; the height is
       rounded to a whole number of 2.16 um steps, on which the north
       SRAMs sit flush with their pins on track (26,874 um2, 54.6%)
   * - die
     - 211.680 x 133.920 um
     - core plus a 2.16 um margin (28,348 um2)
   * - channel between macro columns
     - 19.44 um
     - the rows inside two 2 um halos must stay longer than 14 um to get
       taps, on the 2.16 um grid where rows and M4 tracks line up
   * - channel between stacked SRAMs
     - 60.7 um
     - core height less two macro heights, under a 50% soft blockage

Implementation margins
~~~~~~~~~~~~~~~~~~~~~~

The flow repairs to margins of its own, set in its repair commands and
never in the constraints that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - setup margin, placement and clock tree
     - 20 ps
     - global routing costs setup again after the tree; on top of the
       global-route margin
   * - setup margin, global route
     - 15 ps
     - route-2 lost 7.2 ps from global route to the extracted detailed
       route, about doubled
   * - setup margin, ECO
     - 5 ps
     - the ECO times the extraction that sign-off also reads; sizing and
       threshold swaps only
   * - hold margin, clock tree and global route
     - 15 ps
     - route-2 lost 11.6 ps of hold from global route (+4.6 ps) to the
       extracted detailed route (-7.0 ps)
   * - hold margin, ECO
     - 10 ps
     - on the extraction of the routed database; flat timing at chip
       level read hold 4 to 6 ps worse than the block alone
   * - hold repair that may break setup
     - real misses only
     - a first pass repairs to the margin without harming setup, a second
       only what still misses, such as QN to SI branches
   * - leaf buffer to its registers' centre
     - at most 8 um
     - leaves 11 to 67 um away gave up to 107.5 ps of clock-pin slew at
       typical (signoff-1)
   * - register to its clock driver
     - at most 25 um, else a leaf buffer of its own
     - a register 29 um from a branch driver read 107.5 ps (signoff-1)
   * - clock-pin slew in the flow
     - 60 ps at SS
     - the 60 ps limit at TT, with the slow corner as a bound
   * - fanout of signal nets
     - at most 32
     - a repair buffer drove 87 pins at 377 ps against 320 (signoff-1)
   * - repair slew and capacitance margins
     - 20%
     - the same net; repair reads estimated parasitics
   * - threshold flavours in repair
     - LVT, and SLVT from placement on
     - SLVT allowance 35% of cells

RTL freeze
~~~~~~~~~~

Release 1.0's RTL was frozen at commit 5c8d1d5, with a core of 231.552 x
144.720 um and a die of 35,154 um2. Release 1.1's RTL, which recovers
area with the function, the interface and the targets kept, is frozen at
commit ae767b9. Its flat netlist has 77,310 cells and 10,879 um2 of
standard-cell area, and the outline that 54% starting utilization gives
from it at 1.6:1 is fixed in the flow (``CORE_SIZE``):

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - core
     - 207.360 um
     - 129.600 um
     - 26,874 um2
   * - die
     - 211.680 um
     - 133.920 um
     - 28,348 um2

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in runs/ with that reason.

Throughput margin
~~~~~~~~~~~~~~~~~

The workload run measures 335 cycles per PRB and DMRS symbol at LANES=3,
12% under the bound of 380. The solver's four lag reads for each PRB cost
3 cycles (342 with both operand banks of 1.0's filter, 339 with the lags
in registers as well), and the single operand bank, loaded while the
filter waits for its weights, saves 7. A 273-PRB slot with three DMRS
symbols then takes 3 x 273 x 335 = 274,365 of the slot's 425,000 cycles,
a duty of 65%. Ingress needs 12 beats and egress
24 beats (48 cycles) per PRB, and the staging port serves 28 accesses per
PRB, so none of them limits the rate. Signals use M1 to M7, and M5 to M7 pass over
the SRAMs, whose obstructions stop at M4. The grid has rails on M1 and
M2, straps on M5 to M7 that reach the SRAMs' M4 supply pins, and the main
mesh on M8 and M9, whose straps are the block's supply pins.

Unit interfaces
---------------

The port lists are in ``rtl/``, with the shared types in ``tce_pkg``.
Every unit is reset synchronously by ``rst``, active high, from
tce_reset_sync. The rules below hold between units.

* SRAM read data is valid only in the cycle after the read. Each reader
  registers it then.
* Staging: each requester's grant is its request while no request above
  it in the order of Slot state is raised in the same cycle. Data for a
  granted read arrives in the next cycle.
* Slot banks: the first slot after reset takes bank 0, and banks
  alternate after that. ``slot_loaded[b]`` rises when the slot packet's
  last beat has been decoded and its 12 kernel words stored, and falls
  with ``bank_free[b]``. The bank's parameters and kernel words hold
  still while it is high.
* ``lags_ready[b]`` rises when tce_covsynth has written both lag tables
  of bank b to staging, and falls with ``bank_free[b]``.
* PRB descriptors: ingress appends one when the PRB's 12th row has been
  written. ``sol_desc`` is the oldest descriptor that the solver has not
  taken, and ``sol_desc_take`` moves past it. ``flt_desc`` is the oldest
  that the filter has not released, and is valid only once the solver has
  taken it. ``flt_desc_release`` frees it when the filter has read its 12
  rows, and ingress returns its 12 credits.
* ``bank_free[b]`` is a one-cycle pulse from the filter once the last PRB
  of bank b's slot is in the reorder buffer. Ingress then returns a slot
  credit. Ingress also returns one for each slot packet that took a credit
  and is discarded.
* Reorder banks: the filter fills bank 0 first and alternates, writing
  only a bank whose ``rob_busy`` is low, and ends each bank with a
  one-cycle ``rob_commit`` that says what it holds. Egress serves banks in
  the same order and drops ``rob_busy`` of a bank once its last beat has
  been taken.
* Busy flags follow the table in Clocking, reset and power. The solver's
  flag includes tce_covsynth.

Inside the compute core three handshakes hold.

* Weight sets. The solver takes a PRB descriptor only while one of the
  two weight sets (words 0 and 42) is free, writes the PRB's 42 weights
  into it and pulses ``wgt_set_ready``. The filter uses the sets in the
  same alternating order, starting at set 0, and pulses
  ``wgt_set_release`` once it has fetched a set's last weight row, after
  which the solver may overwrite that set.
* Time weights. The solver forms a slot's time weights at the slot's
  first descriptor and writes words 84 to 111 only while no earlier set is
  held, then marks the set held. The filter copies the 28 words into the
  reorder bank as the slot header and pulses ``time_wgt_release`` after the
  last word, which clears the hold.
* Lanes. ``tce_lane_sched`` drives ``flt_sel_lanes`` one cycle ahead of
  each filter operation with the lanes that the filter will use. The
  solver issues only on the other lanes, so a lane never receives two
  operations in a cycle. Results return tagged as filter or solver work,
  and ``lane_pre_valid`` leads ``lane_res_valid`` by a cycle so that the
  solver can mark a destination ready for a dependent operation. The filter
  starts a PRB by raising ``flt_ready`` once its operands and first
  weight row are in, and the scheduler answers with a one-cycle
  ``flt_begin``.

Measured in the unit benches, a pilot beat is written to staging at the
third clock edge after it is at the port, a configuration beat's credit
returns in the third cycle after it is sampled, the Gold start state takes
9 cycles, and the reciprocal takes 5 cycles of the 18-cycle column chain
when the lanes are free. In the workload run tce_covsynth takes 147 cycles
per bank while the staging port is free, and up to 341 when a burst of
pilot rows holds the port after a slot packet.
