route-1: clock tree, routing and the first whole sign-off
#########################################################

The design of commit c3983ef (RTL of 5b361ad) went from placement through
the clock tree, repair at SS and FF, global and detailed routing, fill and
GDS, and then through ``make signoff``: the whole ``signoff run`` in both
modes at SS, TT and FF, followed by the project's clock, Vt, scan and
reset checks. The flow took about 1 min 40 s from synthesis to GDS on
eight threads, and the sign-off 15 minutes.

Clock tree
==========

The SRAM clock pins are taken off the net before the tree is built, and
each SRAM then gets a buffer at its clock pin, fed from the branch that
feeds the leaf buffer of its own pin registers. The first attempt stopped
because the pin registers sit behind inverters (the flops have QN only),
and the trace was corrected. The first routed run showed 77 ps of slew at
the input of an SRAM clock buffer at TT, and the second 94 ps at an SRAM
clock pin, both over the kit's 60 ps at registers. The final run gives each
SRAM a BUFx16f at its clock pin, and the slew check passes.

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - ring registers, north against south
     - worst register clock slew
   * - SS
     - 286.8 ps
     - 25.9 ps
     - 8.7 ps
     - 46.9 ps
   * - TT
     - 206.6 ps
     - 18.1 ps
     - 6.5 ps
     - 35.1 ps
   * - FF
     - 165.2 ps
     - 16.5 ps
     - 5.2 ps
     -

The limits are 350 ps, 80 ps and 30 ps. ``func`` and ``shift`` give the
same figures. The SRAM clock pins lie within -3 to +5 ps of the mean
register arrival at every corner.

Sign-off
========

.. code-block:: text

   FAIL  structure  unread_input: 32 unread inputs not listed under [[allow]]
   FAIL  ir         drop/VDD: 2.6804 % (at most 2), 18.8 mV at u_pixel.u_p1.u_ram_clock_buffer
                    drop/VSS: 2.4563 % (at most 2), 17.2 mV
   ERROR record     runs/signoff.csv has no row for gme
   figures: setup_slack_ns=0.0447 hold_slack_ns=0.0057 clock_skew_ns=0.0271
            power_mw=69.0 utilisation_pct=57.2 router_violations=0 drc_violations=0

Every other check passed: slack (42 items), clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, routing, DRC, LVS,
placement, grid, macros, power, gate-level simulation from random starts,
equivalence, the RTL check, crossings, bench, coverage (99.8% of lines,
99.5% of branches) and mutants (28 of 30, 18 of 20). The project's own
checks passed: clock figures in six sessions, SLVT at 4.3%, the scan flush
of the final netlist, and the four-state reset simulation.

Diagnosis and fixes:

- The unread inputs are APB bits that the specification ignores
  (``apb_paddr[1:0]``) or that carry no register field (``apb_pstrb[3:2]``,
  ``apb_pwdata[7:1]`` and ``[31:11]``). They are now listed under
  ``[[allow]]`` with that reason.
- The worst drop sits at the clock buffer of P1, in the pixel channel next
  to the macro. The core's M5 straps were 0.12 um wide at a 10.8 um pitch,
  so the thin M1 and M2 rails and the via stacks between straps carried
  most of the drop, and more so beside the macros. Trials at 5.4 um and
  2.7 um routed clean with timing met, and the flow's own solver showed the
  drop falling to about a third at 2.7 um, which is now in
  ``flow/pdn.tcl``. The drop is computed over the default feed, every M9
  strap; the chip's bump map is not known.
- The record row is written by the next run, made with ``--record``.

Other findings
==============

- 4,286 hold cells were added against the 760 budgeted: 1,268 on SRAM
  inputs, 2,047 on scan inputs and 960 on D pins. The scan share comes
  from chain hops between clock branches, and stitching the chains by
  clock leaf should cut it.
- The router leaves three M4 spacing markers between macros that sit 20 to
  28 nm apart (P2 and P3 against S0, S1 against S2). The sign-off routing
  and DRC checks pass them; a site of gap between the macros would remove
  them.
- The cross-power channel between S2 and S3 holds little logic, since the
  placer moved the cross-power unit towards the south band.
- The shift mode has no hold repair session of its own. Its hold is timed
  in sign-off and passes.
