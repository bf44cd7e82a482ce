Integration notes
=================

Taberg-CE is one flat hard block with one clock and one reset. The modem
carries two instances, one per component carrier, and they share nothing.
The port protocol is given in the Taberg-CE interface, and this note gives
what the chip level must provide around the block. Figures name the run
that measured them. route-5 is release 1.1's routed database, built by
``make signoff`` from a clean checkout of its frozen RTL (commit
ae767b9); route-6, ``make signoff`` from a clean checkout of the release
commit 095442c, rebuilt it byte for byte and signed it off (SIGNOFF PASS,
and release-6 with the release bars). Release 1.0's final database was route-3, which route-4 rebuilt
byte for byte and on which release 1.0 signed off (release-3, SIGNOFF
PASS).

Outline and pins
----------------

The block is a rectangle of 211.680 x 133.920 um (28,348 um2), with a core
of 207.360 x 129.600 um placed 2.16 um inside it (release 1.1; release
1.0 was 235.872 x 149.040 um). Every signal pin is on M4 at the west or
east edge, except the clock on M5 at the north edge. The positions below
were read from the routed database of run route-5.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (y, or x on the north edge)
   * - clk_core
     - north
     - M5
     - x = 105.852 um, the middle of the edge
   * - dm_valid, dm_data[127:0], dm_cfg, dm_last, dm_credit,
       dm_slot_credit, dm_credit_clear
     - west
     - M4
     - 60.44 to 73.40 um
   * - rst_n, scan_en
     - west
     - M4
     - 66.01 and 63.71 um, among the dm_data pins
   * - scan_in[7:0]
     - west
     - M4
     - 10.24 to 123.66 um, one per chain band
   * - eq_tvalid, eq_tdata[127:0], eq_tlast, eq_tuser[7:0], eq_tready
     - east
     - M4
     - 60.35 to 73.60 um
   * - scan_out[7:0]
     - east
     - M4
     - 10.24 to 123.66 um, at the same heights as scan_in

The abstract blocks M1 to M9 over the whole outline, with a cut-out of one
track pitch around each pin on its own layer. No chip-level wire may pass
over the block on any layer, because the block's timing includes no
coupling to such a wire.

Supplies
--------

VDD and VSS are the straps of the block's mesh on M8 and M9, 1.6 um wide
and repeated every 21.6 um for each rail. They are the block's supply pins
and carry no signal.

.. list-table::
   :header-rows: 1

   * - Rail
     - M8 straps (horizontal, y of lower edge)
     - M9 straps (vertical, x of left edge)
   * - VDD
     - 6.96 + 21.6 k um, k = 0 to 6
     - 6.96 + 21.6 k um, k = 0 to 10
   * - VSS
     - 3.36 + 21.6 k um, k = 0 to 6
     - 3.36 + 21.6 k um, k = 0 to 10

The M8 straps run from x = 2.16 to 233.712 um and the M9 straps from
y = 2.151 to 146.889 um. The chip grid must meet the block's straps on the
same layers at exactly these positions, so its own M8 and M9 pitch must be
21.6 um, or a divisor of it, with the rails in the same order.

Placement of the two instances
------------------------------

Each instance must be placed with its west edge facing the demapper of its
carrier and its east edge facing the equalizer of that carrier, because the
port budgets below assume those neighbours. Only R0 and MX keep the sides.
MX moves the clock pin to the south edge and mirrors the strap positions
about the block's horizontal centre line, so that the VDD straps then lie
at 140.48 - 21.6 k um and the chip grid must follow. MY, R90 and R180 are
not allowed.

The two instances may abut, since neither has signals or halos outside its
outline, but the straps of both must then continue the same chip grid. Each
instance has its own clk_core and rst_n. The clocks of the two carriers
need not be balanced against each other, because no path crosses between
the instances.

Clock
-----

clk_core enters at the middle of the north edge and is 850 MHz (1,176 ps)
in the functional mode and 100 MHz in scan shift. The tree is built inside
the block. Its insertion delay, taken as the mean clock arrival over every
register, is given below. The chip's clock must reach the pin at these
offsets from the demapper's and the equalizer's own registers for the
port budgets to hold.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Port registers from the mean (limit 58.8 ps)
     - Run
   * - SS, 0.63 V, 100 C
     - 475.4 ps
     - 61.7 ps
     - route-5
   * - TT
     - 353.5 ps
     - 47.4 ps
     - route-5
   * - FF
     - 285.4 ps
     - 39.2 ps
     - route-5

Release 1.2's tree (run record-7 on route-7's build, read again by
route-8's sign-off run on the same build from a clean checkout, mean over
every register) arrives at 532.0 ps at SS, 389.9 ps at TT and 311.8 ps at FF,
with the port registers within 34.4 ps of their own mean at SS and 90.7
ps of clock skew. Its clock-pin slew is at most 47.9 ps at TT. The table
above is release 1.1's.

The column counts the reset synchronizer's first stage, which rst_n
reaches, among the port registers and measures from the mean over every
register. At SS that stage arrives 61.7 ps after this mean. The sign-off
command measures the 291 registers of the dm_ and eq_ ports from their
own mean and reads 34.5 ps at SS (run route5). rst_n is asynchronous with
a budget of one period, so the synchronizer's arrival costs no port
budget (124.2 ps of slack below).

Port budgets
------------

The port delays count from the mean clock arrival at the port registers.
The worst slack against each budget, at SS in the functional mode on the
extracted parasitics of route-5, is given below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Setup slack
     - Hold slack
   * - dm_ inputs
     - 470 ps, driven by a cell as strong as BUFx4
     - 248.1 ps
     - 57.5 ps
   * - dm_ outputs
     - 470 ps, at most 5 fF
     - 399.1 ps
     - 200.2 ps
   * - eq_tready
     - 530 ps
     - 55.8 ps
     - 87.1 ps
   * - eq_ outputs
     - 530 ps, at most 10 fF
     - 378.4 ps
     - 100.2 ps
   * - rst_n
     - one period, asynchronous
     - 124.2 ps
     - none, by design

Reset
-----

rst_n is asynchronous, active low, and must be held low for at least 3
cycles of clk_core. The demapper and the block share a reset at chip
level, so rst_n must be asserted whenever the demapper is reset, because
the block cannot see a reset of the demapper alone and the two credit
counts would disagree. The kernel table is not cleared by reset, so a
kernel packet must be sent before the first slot packet after power-up.
The full rule is in the Taberg-CE interface, sections Reset and credit
clear, and Resets.

Scan
----

The block has 8 scan chains of 1,502 flops (release 1.3, run route-9). Once
the clock tree is built, each chain takes one horizontal band of clock
leaf groups, west to east, so that consecutive flops mostly share a clock
leaf, with scan_in on the west edge and scan_out on the east edge. Shift
runs at 100 MHz with scan_en high. scan_en is also the test enable of every
clock gate, and it must be held low in the functional mode, where the
block's constraints and models assume it at 0.

In the shift mode's constraints scan_en and scan_in carry the 2 ns budget
of every port, from the mean clock arrival, at the 10 ns shift period.
On release 1.3's database (run route-9) scan_en reaches the last clock
gate's test enable 703 ps after the port at SS, with 6,925.4 ps of setup
slack, and every shift-mode path, scan_en's among them, meets hold at
SS, TT and FF.

A scan test runs inside a reset of the block: rst_n low from at least 8
cycles before scan_en first rises until at least 16 cycles after it last
falls. No SRAM is read or written while scan_en is high, but the
functional edges after shift and the capture cycles run on shifted state,
so the demapper sends the kernel table again after a scan test. The
block's outputs carry shifted state until 12 cycles after scan_en last
falls (see the interface's Reset and credit clear).

Power and supply drop
---------------------

Release 1.2 takes 1.295 mW in idle (standard cells 0.519 mW), 5.038 mW
in the 68-PRB window (2.721) and 16.335 mW at full load (9.413), with the
macros' typical views (run route-7, ``make power``). The sign-off power
check reads 24.90 mW for the 273-PRB window and the static drop is 1.32%
of the supply (run record-7), both estimates. The two instances of a
handset pay 2.59 mW between scheduled slots. route-8, the same build
from a clean checkout, gives the same figures. The tables below are
release 1.1's.

Power was measured at TT on the routed database over 40,000-cycle windows
of the bench's slot schedule (run route-5, ``make power``; release 1.0's
route-3 figures in brackets).

.. list-table::
   :header-rows: 1

   * - Window
     - Busy
     - Total
     - SRAM (estimate)
     - Standard cells
   * - idle
     - 0.03%
     - 1.983 mW (2.271)
     - 0.776 mW (0.776)
     - 1.208 mW (1.495)
   * - 68 PRB
     - 16.4%
     - 5.864 mW (6.599)
     - 2.317 mW (2.312)
     - 3.547 mW (4.287)
   * - 273 PRB (full load)
     - 64.7%
     - 17.582 mW (19.790)
     - 6.922 mW (6.944)
     - 10.660 mW (12.847)

The sign-off power check reads 26.14 mW for the 273-PRB window (run
route5 on route-5's build; 28.36 mW in release 1.0's release-3). Its
instance table and the drop analysis's instance powers split the figure
as follows (release 1.0's in brackets).

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Source
   * - standard cells
     - 10.69 mW (12.88)
     - Liberty at TT with the window's activity
   * - macros, from their Liberty
     - 6.96 mW (6.98)
     - the macros' typical views (0.13 mW leakage each, and the internal
       power of the accesses in the window)
   * - macros, from the limits
     - 8.50 mW (8.50)
     - 1.5 mW for each of the five 256x64 macros and 1.0 mW for the
       128x64 macro, added to every macro whether or not it is accessed

The check therefore counts the macros twice, once from their views and
once from the requirements' assumption for IR analysis, and its total is
the figure with which the static drop below was computed. The chip
should budget 19.2 mW for each instance at full load (21.4 mW in
release 1.0): the standard cells' 10.7 mW and the requirements' 8.5 mW
for all six macros active in every cycle. The macros' own views describe
no real SRAM, and the 8.5 mW assumption already bounds a macro that is
accessed in every cycle. The drop figure rests on 7.0 mW more than this
budget, so it is conservative.

The block's static drop is 1.03% of the supply (7.2 mV) at worst of VDD
and VSS (run route5, at 26.14 mW; 1.18% in release 1.0), measured from
the M8 and M9 straps. Drops of the levels add, so of a 3% budget for
each rail at the cells, the block takes 1.03% (34% of the budget) and
leaves 1.97% for the chip grid from the bumps to the block's straps. Both
instances draw their full-load current at the same time when both
carriers are scheduled.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/views/``,
and ``make views-check`` reads every one of them back with the tool that
uses it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - taberg_ce.gds
     - the final layout, streamed with KLayout
   * - taberg_ce.lef
     - abstract with its pins, supply straps and the blockages described
       above
   * - taberg_ce.v, taberg_ce_pwr.v
     - final netlist, without and with the physical-only cells and supply
       connections
   * - taberg_ce_ss.spef, taberg_ce_tt.spef, taberg_ce_ff.spef
     - parasitics of the final layout. The kit's extraction rules have a
       single corner, so the three files are one extraction under three
       names, as sign-off uses it for every corner
   * - taberg_ce_func.sdc, taberg_ce_shift.sdc
     - the constraints of both modes as read on the final database
   * - taberg_ce_ss.lib, taberg_ce_tt.lib, taberg_ce_ff.lib
     - timing models, each written in a session with only its corner
       loaded

The timing models are written from the functional constraints without the
driving cells, the output loads and the derates. A driving cell on the
clock port would be counted into every arc, and the writer counts an output
load of the session into the clock-to-output tables a second time. Their
setup and hold values count from the clock port and include the insertion
delay. scan_en has no arc, because it is held at 0 in the functional mode,
and rst_n has a setup arc to the first register of its synchronizer but no
hold arc. The written SDC refers its port delays to a register clock pin
inside the block, so it is meant for use with the netlist and SPEF, not
with the timing models.

The models carry no on-chip variation. The chip level must derate their
arcs as it derates its own cells, and the block's sign-off applies 5% late
and early. No port path of the block starts or ends at an SRAM macro, so
the 10% derate of the SRAM views is not part of any model arc.

``make views-model-check`` holds every arc of each model against flat
timing of the block at the same corner, from the same constraints without
driving cells or derates, at the loads of the constraints (5 fF on the
dm_ and scan outputs, 10 fF on the eq_ outputs). The flat side leaves out
the clock uncertainty, and times rst_n as a plain setup check. Every arc
must agree within 2 ps. The setup and hold arcs agree to 0.1 ps, and the
clock-to-output tables, which are linear between their load points, come
within the figures below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs
     - Worst setup or hold difference
     - Worst clock-to-output difference
     - Run
   * - SS
     - 430
     - 0.0 ps
     - 1.8 ps
     - route-5
   * - TT
     - 430
     - 0.0 ps
     - 1.6 ps
     - route-5
   * - FF
     - 430
     - 0.0 ps
     - 1.5 ps
     - route-5

``make views-model-check-fault`` holds the FF model against flat timing at
SS and must fail.

Estimates
---------

The SRAM macros have Liberty views at the typical corner only. Their
timing carries a 10% derate, and every figure that rests on them is an
estimate: the SRAM power, the total power of each window and the SRAM paths
of the known risks. No timing model arc passes through a macro.
