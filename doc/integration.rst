Integration notes
=================

Taberg-CE is one flat block with one clock and one reset. Two instances
serve the modem, one per component carrier, and they share nothing. The
port protocol is in the interface document, and this note gives what the
chip level must provide around it.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - clk_core
     - 850 MHz in the functional mode, 100 MHz in scan shift; the pin sits
       at the middle of the north edge
   * - rst_n
     - asynchronous, at least 3 cycles low; asserted whenever the
       demapper is reset, since the block cannot see a reset of the
       demapper alone
   * - demapper ports (dm\_)
     - west edge, 470 ps outside the block, driven by a cell as strong as
       BUFx4 and loaded by at most 5 fF
   * - equalizer ports (eq\_)
     - east edge, 530 ps outside the block, loaded by at most 10 fF
   * - scan
     - 8 chains, scan_in on the west edge and scan_out on the east edge,
       one horizontal band each; scan_en is the test enable of every
       clock gate
   * - supplies
     - VDD and VSS on the M8 and M9 straps, which are the block's supply
       pins; signals use M1 to M7 only

The kernel table is not cleared by reset, so software must send a kernel
packet before the first slot packet after power-up.

Budgets
-------

Port budgets count from the mean clock arrival at the port registers, and
the block keeps the dm\_ and eq\_ registers within 5% of the period of
that mean. After the clock tree the insertion delay at the slow corner is
about 524 ps, with the port registers within 45 ps of the mean (run
records give the current figures).

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/views/``
once ``make gds`` has built it, and ``make views-check`` reads them back.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - taberg_ce.gds
     - the final layout, streamed with KLayout
   * - taberg_ce.lef
     - abstract with every routing layer blocked over the block
       (``-bloat_occupied_layers``), since M1 to M7 carry signals and M8
       and M9 the supply mesh across the whole area
   * - taberg_ce.v, taberg_ce_pwr.v
     - final netlist, without and with the physical-only cells and supply
       pins
   * - taberg_ce.spef
     - parasitics extracted from the final layout
   * - taberg_ce_func.sdc, taberg_ce_shift.sdc
     - the constraints of both modes as read on the final database
   * - taberg_ce_ss.lib, taberg_ce_tt.lib, taberg_ce_ff.lib
     - timing models, each written in a session with only its corner
       loaded

The timing models are written from the functional constraints without the
driving cell on the inputs, because the clock port's driver would
otherwise be counted into every arc. They contain the block's 5% on-chip
variation derate and the 10% SRAM derate, so the chip level must not
derate the block's arcs again. Their setup and hold values count from the
clock port and include the insertion delay (about 430 to 590 ps at SS).
``scan_en`` has no arc, because it is held at 0 in the functional mode, and
``rst_n`` has a setup arc but no hold arc. The written SDC refers its port
delays to a register clock pin inside the block, so it is meant for use
with the block's netlist, not with the timing models.

Every figure that rests on the SRAM macros is an estimate, because the
macros have only typical-corner views, and their timing carries a 10%
derate.
