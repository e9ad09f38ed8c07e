route-3: scan chains ordered by clock gate, and gaps between abutted macros
##########################################################################

Hold repair in route-2 added 4,426 cells, 2,113 of them on scan inputs.
Of the 974 padded chain hops, 908 joined flops under different clock
gates; ordering the chains by location alone (a Hilbert curve within the
old stripes) cut hops between leaf buffers by a third but did not cut the
scan-input cells. ``flow/scan_stitch.tcl`` now groups the ``clk`` flops by
the gate that clocks them, orders each group along a Hilbert curve over
its own area, lays the groups end to end from west to east and cuts 15
equal chains from that sequence (855 to 857 flops); the ``pclk`` flops form
the 16th chain. Only five hops now cross between gate groups. In
``flow/macro_place.tcl`` S0 and S2 stand one site clear of their
neighbours (74 and 82 nm instead of 20 to 28 nm), which removes the three
router spacing markers.

``make signoff SIGNOFF_ARGS=--record`` then ran the flow to GDS, the whole
sign-off, the project's checks and the views:

.. code-block:: text

   SIGNOFF PASS gme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Clock check: SS func pass clk insertion 282.8 ps (limit 350) over 12842 registers
   Clock check: SS func pass clk skew 25.1 ps (limit 80), arrivals 236.8 to 261.9 ps
   Clock check: SS func pass ring registers within 5.1 ps (limit 30)
   Vt check: PASS, SLVT share 4.2% within 32%
   Views check: SS 4365 arc readings at 3 points, worst difference -1.1 ps, tolerance 10 ps
   Stack check: SS pass setup slack +323.7 ps
   Stack check: FF pass hold slack +152.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-3
   * - hold cells in all (flow count)
     - 4,426
     - 2,461
   * - on scan inputs
     - 2,113
     - 132
   * - on SRAM inputs
     - 1,410
     - 1,243
   * - on D pins
     - 896
     - 1,074
   * - router markers
     - 3
     - 0
   * - setup slack, SS (sign-off)
     - +40.2 ps
     - +33.4 ps
   * - hold slack, FF (sign-off)
     - +8.4 ps
     - +7.3 ps
   * - static drop
     - 1.18%
     - 1.16%
   * - utilization
     - 57.3%
     - 56.9%
   * - worst model arc against the block
     - 1.6 ps
     - 1.1 ps
   * - stack hold at FF, setup at SS
     - +138.1 ps, +289.1 ps
     - +152.1 ps, +323.7 ps

The split of hold cells by the pin they pad comes from a scratch trace
that is not in the repository. The hold cells are still three times the
760 planned, most of them on SRAM inputs and D pins. The scan-in and
scan-out wires are now longer (up to about 150 um), since each chain is a
compact block, which does not matter at 100 MHz.
