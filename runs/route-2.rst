route-2: the frozen RTL to GDS
==============================

``make gds`` on the frozen RTL (commit 5c8d1d5) with the scripts of
commit b792cab, 8 threads through global
route and 10 from detailed route on. This is the first pass that reached
a routed database, an ECO and a GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold WNS / TNS, fast
     - Overflow / DRC
     - Area
     - Cells
     - Runtime
   * - place
     - +0.9 / 0.0 ps, ideal clock
     - -14.5 ps, ideal clock
     - not routed
     - 19,405 um2 (58%)
     - 99,474
     - 114 s
   * - cts
     - -47.1 / -2,696.7 ps
     - -45.9 / -3,958.2 ps
     - not routed
     - 20,852 um2 (62%)
     - 117,281
     - 1,285 s
   * - groute
     - -3.7 / -6.5 ps
     - +4.6 / 0.0 ps
     - 0 / not routed
     - 20,955 um2 (63%)
     - 118,670
     - 945 s
   * - droute
     - -10.9 / -74.4 ps
     - -7.0 / -71.4 ps
     - 0 / 0 router markers
     - 20,955 um2 (63%)
     - 118,670 and 363,647 fillers
     - 1,806 s
   * - eco
     - -9.7 / -126.0 ps
     - -25.4 / -638.5 ps
     - 0 / 0 router markers
     - 21,001 um2 (63%)
     - 481,418 with fillers
     - 2,057 s

Figures up to global route use estimated parasitics; detailed route and
ECO use the flow's own OpenRCX extraction, with one SPEF for both corners.

Clock tree
----------

The kernel SRAM's own clock gate, an ICGx1 left by placement across the
floorplan, gave 235 ps of slew at the SRAM's clock pin in route-1, and
the SRAMs hung on register leaves slowed those leaves to 130 to 180 ps.
The tree stage now moves an SRAM's own gate beside its pins as ICGx3,
gives each SRAM on the gated root a buffer of its own beside the pin,
fed from the net above the nearest register leaf, and moves a lone tree
buffer that lies far from its SRAM to the pin. Leaf clusters are at most
30 um across. Read at typical with placement parasitics after the tree,
every SRAM pin lies under 55 ps, and 10 register pins on two gated leaves
read 67 to 86 ps, because the tree builder left those leaf buffers 40 to
67 um from their registers.

.. code-block:: text

   corner mean      min       max       dm_spread eq_spread
   slow   488.0     438.1     559.1     +20.5..+46.7 -43.7..+18.5
   fast   295.4     264.8     340.9     +14.1..+26.9 -29.0..+15.3
   port registers from the mean: 46.7 ps at most (limit 58.8 ps)

(after detailed route). The port registers stay within the 5% window at
every stage: 50.7 ps after the tree, 48.0 after global route and 46.7
after detailed route.

Setup and hold
--------------

After the tree the MAC lanes' multiplier paths (46 to 50 levels into
``a_imag`` and ``a_real``) missed by 47 ps with LVT cells alone. Global
route and the ECO may now swap cells to SLVT: global route swapped 307
and met setup within 3.7 ps. The tree stage's hold repair stopped at
1,221 buffers with 46 ps left on QN to SI shift paths, because it refuses
a buffer on a driver whose functional fanout misses setup; the later
stages repair hold with ``-allow_setup_violations``, which puts the
buffer on the SI branch alone. The solver's weight drain, which limited
route-1 at -54.5 ps, no longer appears among the worst paths.

ECO
---

The routed database missed setup by 10.9 ps on the lanes and hold by
7.0 ps at the staging SRAM's write-data pins. The ECO stage reads the
SPEF, moves six leaf clock buffers that lay 11 to 41 um from their
registers' centre with a pin over 50 ps at slow, repairs setup by sizing
and SLVT swaps (37 cells) and hold with 314 buffers, and routes again.
Two tries failed on the way and are scripted around: rebuffering needs
global routes that a routed database read afresh lacks (RSZ-0074), and
a detailed route of the 2,615 touched nets alone stopped on a pin of an
untouched register without an access point (DRT-1231). Every signal
wire is therefore routed again along the kept guides.

The ECO met setup within 0.1 ps and hold within 5 ps on its own estimate,
but after the new route and extraction setup read -9.7 ps and hold
-25.4 ps. The hold repair had used the old parasitics for the six moved
clock nets, so the leaves they feed arrive later than it assumed, and the
QN to SI and short control paths that they launch miss hold. The routed
layout is ``runs/route-2.png``.

Not done in this run
--------------------

The clock-pin slew is read here only at the slow corner; the sign-off
run (signoff-1) reads it at typical, 107.5 ps on one pin. The root causes of the far leaf buffers belong
in the tree stage, and the tree stage's hold repair should get
``-allow_setup_violations`` too; both were left for the next pass so
that this database stays reproducible from its scripts.
