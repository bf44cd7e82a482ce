Taberg-CE interface
===================

Taberg-CE takes descrambling-ready DMRS resource elements and in-band
configuration packets from the resource demapper, and delivers channel
estimates for two layers on four antennas to the equalizer. Everything
at the ports is synchronous to ``clk_core``. Numbers in this document
are the ones that verification checks.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk_core
     - in
     - 1
     - Core clock, 850 MHz in the functional mode, 100 MHz in scan shift
   * - rst_n
     - in
     - 1
     - Reset, active low, asynchronous at the port and synchronized inside
   * - dm_valid
     - in
     - 1
     - Beat valid. There is no ready. Every beat spends one beat credit
   * - dm_data
     - in
     - 128
     - Four antennas of one resource element, or a configuration word
   * - dm_cfg
     - in
     - 1
     - The beat belongs to a configuration packet
   * - dm_last
     - in
     - 1
     - Last beat of a configuration packet or of a DMRS symbol
   * - dm_credit
     - out
     - 1
     - One beat credit is returned in each cycle in which it is high
   * - dm_slot_credit
     - out
     - 1
     - One slot credit is returned in each cycle in which it is high
   * - dm_credit_clear
     - out
     - 1
     - High while the internal reset lasts (see Reset and credit clear)
   * - eq_tvalid
     - out
     - 1
     - AXI4-Stream valid
   * - eq_tready
     - in
     - 1
     - AXI4-Stream ready
   * - eq_tdata
     - out
     - 128
     - Four antennas of one estimate, or a header word
   * - eq_tlast
     - out
     - 1
     - Last beat of a PRB group or of a slot header
   * - eq_tuser
     - out
     - 8
     - Beat kind, layer, DMRS symbol and subcarrier
   * - scan_en
     - in
     - 1
     - Scan shift enable, and test enable of every clock gate. While it is
       high no memory is read or written
   * - scan_in
     - in
     - 8
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - Scan chain outputs, tied low in the RTL

Every input is sampled by a register on the clock edge, and every output
comes straight from a register, apart from the scan ports.

Sample format
-------------

A data beat holds four antennas. Antenna ``a`` (0 to 3) occupies bits
``32a+31`` down to ``32a``, with the in-phase part in the low 16 bits and
the quadrature part in the high 16 bits. Both are two's-complement
integers. Estimates on ``eq_tdata`` use the same layout.

Demapper link
-------------

Beat credits
~~~~~~~~~~~~

The block holds 192 beat credits, one for each row of the pilot staging
memory (16 PRBs of 12 beats). The demapper keeps a count of the credits
that it holds. It may assert ``dm_valid`` only while its count is above
zero, and it decrements the count for every beat. It increments the count
in every cycle in which ``dm_credit`` is high. A credit returned on
``dm_credit`` or ``dm_slot_credit`` can be spent from the next cycle on.
A beat is sent only while a credit is held, and the demapper may pause
(``dm_valid`` low) for any number of cycles between any two beats of any
packet or DMRS symbol. No packet needs to be sent without gaps. A 273-PRB symbol (3,276 beats) and a full
kernel packet (257 beats) are longer than the 192 credits, so the demapper
must pause inside them whenever its count reaches zero.

Credits are returned as follows.

* A configuration beat's credit is returned when the beat has been
  decoded, at most 4 cycles after it was sampled, unless the return is
  queued behind other credits.
* A pilot beat's credit is returned when its PRB has been loaded into the
  filter's operand registers. The 12 credits of a PRB are returned one per
  cycle.
* A beat that is discarded (see Protocol errors) returns its credit like a
  configuration beat.

Credits wait in a counter, so ``dm_credit`` can stay high for many cycles
in a row.

Slot credits
~~~~~~~~~~~~

The block has two banks of slot parameters, so at most two slots can be
in progress inside it. The demapper keeps a count of slot credits. It may
start a slot packet only while it holds a slot credit, and it spends one
for each slot packet. A slot credit is returned, by a one-cycle pulse on
``dm_slot_credit``, in either of two cases:

* the filter has finished the last PRB of a slot and its bank is free;
* a slot packet that was sent with a credit is discarded (see Protocol
  errors). The pulse follows in the third cycle after the beat on which
  the fault is seen, unless it is queued behind other slot credits. The
  fault is seen on the packet's last beat, or on its 16th beat if that
  beat does not end it.

A slot packet sent without a credit returns nothing. Outside reset, the
demapper's slot credits, the slot credits that the block owes (queued or
on ``dm_slot_credit``), the loaded banks and a slot packet in progress that
holds a credit add up to two in every cycle.

Reset and credit clear
~~~~~~~~~~~~~~~~~~~~~~

``dm_credit_clear`` rises with the internal reset, at most 3 cycles after
``rst_n`` is sampled low, and stays high until the internal reset ends.
Every beat sent while it is low is taken, so a kernel packet whose last
beat was sent before it rose is written in full. While it is high, the
demapper sets both of its counts to zero, abandons the packet or DMRS
symbol that it was sending, and sends nothing. Its next beat must be the
first beat of a configuration packet, and pilots may follow only after a
slot packet.

A kernel packet that is abandoned leaves the kernel table partly old and
partly new, because reset does not clear the kernel memory. A demapper
that abandons a kernel packet must therefore send the complete table
again, as a kernel packet of 257 beats, before its next slot packet.

Starting 2 cycles after ``dm_credit_clear`` falls, the block asserts
``dm_credit`` for 192 consecutive cycles. ``dm_slot_credit`` is high in the
first two of those cycles. A beat is accepted in the first cycle in which
the demapper holds a credit.

The demapper and this block share a reset at chip level. When the
demapper is reset, ``rst_n`` of this block must be asserted with it,
because the block cannot see a reset of the demapper alone and the two
credit counts would disagree.

A scan test is run inside a reset: ``rst_n`` is low from at least 8
cycles before ``scan_en`` first rises until at least 16 cycles after it
last falls, capture cycles included. From ``scan_en`` rising until 12
cycles after it last falls, every output carries shifted state and the
demapper and the equalizer ignore it; from then until the reset ends,
``dm_credit_clear`` is high and ``eq_tvalid`` low, as in any reset. The
kernel table is then sent again (see Kernel packet). The bench's
directed run drives this sequence with 300 shift cycles.

Packets
~~~~~~~

A configuration packet is a run of beats with ``dm_cfg`` high, ended by a
beat with ``dm_last`` high. Bits 3 to 0 of its first beat give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Length
   * - 1
     - Slot packet
     - exactly 16 beats
   * - 2
     - Kernel packet
     - 2 to 257 beats

Any other type is a protocol error.

Slot packet
^^^^^^^^^^^

A slot packet announces a slot. It carries the slot's DMRS layout, a Gold
seed for each DMRS symbol, and the parameters of the two transmission
points (TRPs). Beats 0 to 2 carry fields, and beats 3 to 15 are padding,
which should be zero and is ignored.

.. list-table:: Slot packet, beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 3:0
     - type, 1
     -
   * - 12:4
     - first PRB
     - 0 to 272
   * - 21:13
     - PRB count
     - 1 to 273, with first PRB plus count at most 273
   * - 24:22
     - number of DMRS symbols N
     - 1 to 4
   * - 29:25
     - delay-spread class of TRP 0
     - 0 to 31
   * - 34:30
     - delay-spread class of TRP 1
     - 0 to 31
   * - 38:35, 42:39, 46:43, 50:47
     - OFDM symbol index of DMRS symbols 0 to 3
     - 0 to 13, increasing
   * - 56:51
     - noise scale shift s
     - 0 to 63
   * - 94:64
     - Gold seed of DMRS symbol 0
     - 31 bits
   * - 126:96
     - Gold seed of DMRS symbol 1
     - 31 bits

.. list-table:: Slot packet, beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 30:0
     - Gold seed of DMRS symbol 2
   * - 62:32
     - Gold seed of DMRS symbol 3
   * - 78:64
     - power of TRP 0, unsigned, 15 bits
   * - 94:80
     - power of TRP 1, unsigned, 15 bits

.. list-table:: Slot packet, beat 2 (TRP words)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - delay phasor of TRP 0, I and Q
   * - 47:32, 63:48
     - delay phasor of TRP 1, I and Q
   * - 79:64, 95:80
     - Doppler phasor of TRP 0, I and Q
   * - 111:96, 127:112
     - Doppler phasor of TRP 1, I and Q

Unlisted bits are reserved and ignored. Fields beyond N (seeds and symbol
indices of absent DMRS symbols) are ignored. The symbol indices are taken
as given and are not checked.

The delay phasor of a TRP is exp(-j 2 pi df tau), the rotation from one
subcarrier to the next for its mean delay tau at the subcarrier spacing
df. The Doppler phasor is exp(j 2 pi nu T), the rotation from one OFDM
symbol to the next for its Doppler shift nu. Both are signed Q1.15. The
powers are in units of 2^s squared LS units, where s is the noise scale
shift, so that they compare with the noise variance that the block
measures (see the specification, Noise variance).

The slot packet is 16 beats long so that its kernel reads (beats 2 to 13)
and the stores of the words into its slot bank (beats 4 to 15) lie inside
the packet, and the Gold start state of its first DMRS symbol,
formed from beat 0 in J = 9 cycles, is ready before the slot's first
pilot.

Kernel packet
^^^^^^^^^^^^^

Beat 0 carries the type in bits 3:0 and the first kernel address in bits
11:4. Bits 127:12 of beat 0 are ignored. Each following beat carries one
64-bit kernel word in bits 63:0, written at the next address, wrapping
from 255 to 0. Bits 127:64 are ignored. Kernel words are written at the
full beat rate.

Kernel word ``8c + q`` holds lags ``2q`` and ``2q+1`` of class ``c``, with
lag ``2q`` in bits 31:0 and lag ``2q+1`` in bits 63:32, each as I in the
low 16 bits and Q in the high 16 bits (signed Q1.15). Lags 0 to 11 are
used, and lags 12 to 15 are stored but not read.

A kernel packet longer than 257 beats goes on writing and wraps, and is
not counted as an error. The kernel table is neither cleared by reset nor
changed by scan shift, so a kernel packet must precede the first slot
packet after power-up. The functional edges that follow a shift, before
the reset takes hold, and the capture cycles of a scan test run on
shifted state and can write the table, so the table must also be sent
again after a scan test. A
kernel packet that was abandoned at ``dm_credit_clear`` must be sent again
in full (see Reset and credit clear). A kernel packet affects only slot
packets that begin after its last beat.
A slot packet's kernel words are read during its own beats 2 to 13, and
a kernel packet cannot overlap them.

DMRS symbols
~~~~~~~~~~~~

After a slot packet the demapper sends the slot's N DMRS symbols in order.
Each symbol carries 12 beats per PRB, for the PRBs from first PRB to first
PRB plus count minus 1, in increasing order. Beat ``b`` of a PRB (0 to 11)
is subcarrier ``b``. Even subcarriers are the pilots of CDM group 0 (layer
0), odd subcarriers those of CDM group 1 (layer 1). ``dm_last`` is high on
the last beat of each symbol.

Configuration packets may be sent between DMRS symbols and between slots.
A pilot beat (``dm_cfg`` low) between the beats of a configuration packet
is taken as a pilot and does not end the packet. This holds also when the
configuration packet is the next slot's slot packet.
The next slot packet may be sent as soon as the demapper holds a slot
credit, also before the current slot's symbols.

Protocol errors
~~~~~~~~~~~~~~~

These are counted in an 8-bit saturating counter that the slot header
reports. A packet counts once, however many faults it has.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration packet of an unknown type
     - its beats are discarded
   * - slot packet that is not 16 beats long, or whose N is not 1 to 4,
       whose PRB count is 0, or whose first PRB plus count exceeds 273
     - discarded, and its slot credit is returned
   * - slot packet sent without a slot credit
     - discarded
   * - kernel packet of 1 beat
     - discarded
   * - pilot beat with no slot in progress, or beyond the slot's last
       symbol
     - discarded
   * - ``dm_last`` on a pilot beat that is not the last of its symbol, or
       missing on the last
     - counted only; the block follows its own count
   * - ``dm_valid`` while ``dm_credit_clear`` is high
     - ignored and not counted

A slot is in progress from the last beat of its accepted slot packet to
its last pilot. A discarded beat returns its credit. Beats beyond the
demapper's credits are outside the protocol and their outcome is undefined.

Equalizer stream
----------------

The output is an AXI4-Stream of 128-bit beats. ``eq_tvalid`` stays high
until ``eq_tready`` takes the beat, and ``eq_tdata``, ``eq_tuser`` and
``eq_tlast`` hold still meanwhile. ``eq_tready`` may be held low for any
time. While it is low the block goes on accepting beats up to its credits,
and the staging memory then fills and stops the demapper by credits.

Beat order
~~~~~~~~~~

For each slot the block sends a slot header, then the estimates of each
DMRS symbol in order. A symbol's PRBs go out in PRB groups of up to four
consecutive PRBs. A group ends after four PRBs or at the symbol's last
PRB. Within a group, beats go out PRB by PRB, then by layer (0 then 1),
then by subcarrier (0 to 11). Each estimate beat carries one subcarrier of
one layer on the four antennas. So a PRB takes 24 beats.

.. list-table:: eq_tuser
   :header-rows: 1

   * - Bits
     - Estimate beat
     - Header beat
   * - 0
     - 0
     - 1
   * - 1
     - layer
     - 0
   * - 3:2
     - DMRS symbol (0 to N-1)
     - 0
   * - 7:4
     - subcarrier (0 to 11)
     - header beat index (0 to 14)

``eq_tlast`` is high on the last beat of each PRB group and on the last
header beat.

Slot header
~~~~~~~~~~~

The slot header is 15 beats. Beat 0 is the status word. Beats 1 to 14
carry the time-interpolation weights of OFDM symbols 0 to 13, one symbol
per beat.

.. list-table:: Header beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - first PRB
   * - 17:9
     - PRB count
   * - 20:18
     - N
   * - 36:21
     - OFDM symbol indices of DMRS symbols 0 to 3, 4 bits each, zero
       beyond N
   * - 44:37
     - slot sequence number, counting accepted slot packets from 0 after
       reset, modulo 256
   * - 52:45
     - protocol errors of every beat sampled before the slot packet's
       first beat
   * - 127:53
     - zero

Header beat ``1 + l`` carries the weights of OFDM symbol ``l`` for DMRS
symbols 0 to 3, weight ``i`` in bits ``32i+31`` to ``32i`` (I low, Q high,
signed Q2.14). Weights for DMRS symbols beyond N are zero. The equalizer
forms the channel at symbol ``l`` as the sum over ``i`` of weight ``i``
times the estimate of DMRS symbol ``i``.

Resets
------

``rst_n`` must be held low for at least 3 cycles of ``clk_core``. The
block's internal reset starts at most 3 cycles after ``rst_n`` is sampled
low and ends at the 16th clock edge after the first edge that samples
``rst_n`` high again, so ``dm_credit_clear`` falls 18 cycles after
``rst_n`` rises. In
that time every register returns to its reset state, the root clock gate
is held open so that gated units see the reset, and ``eq_tvalid`` is low.
A beat on the equalizer stream that was offered but not taken is lost.

The block has one clock and one reset, so there is no reset of part of
the block.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - dm_ inputs and outputs
     - 470 ps
   * - eq_ inputs and outputs
     - 530 ps
   * - scan ports in scan shift (100 MHz)
     - 2 ns

Budgets count from the mean clock arrival at the port registers. Drivers
and loads are given in the sign-off limits.
