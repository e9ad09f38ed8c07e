views-1: timing models against the routed block, and a two-high stack
#####################################################################

``make views check-views check-stack`` on the routed design of route-2
(commit cc6de23 for the scripts).

The first models failed the arc check at every corner: 39, 30 and 21 arcs
at SS, TT and FF, up to 20.0 ps off, all APB setup and hold arcs through
AO332 gates whose B2 and B3 pins share a net. The router's timer takes two
inputs on one net as switching together, and the sign-off timer does not.
With that setting turned off in the sessions that write the models, every
arc agrees:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - worst port arc against the block (4,365 readings a corner, limit 10 ps)
     - 1.6 ps (``scan_out[4]``)
     - 1.0 ps (``ring_out_data[22]``)
     - 1.2 ps (``ring_out_data[26]``)
   * - two-high stack, setup across the ring joint
     - +289.1 ps
     -
     - +611.6 ps
   * - two-high stack, hold across the ring joint
     - +290.2 ps
     -
     - +138.1 ps

Both checks were seen to fail: a copied SS model with one ``ring_in_valid``
setup table raised by 20 ps failed the arc check, and a skew of 150 ps
between the two instances' clocks failed the stack's hold at FF
(-19.4 ps).

Not covered: the models leave out the exceptions that the model writer
drops (``-to`` and ``-through``), among them the bounds on ``rst_n`` and
``presetn``, which the chip's constraints must state again. The arc check
reads three slew and load points, not whole tables, and no pin capacitance
or pulse width. The flow's own repair still times shared-net gate inputs
as switching together, which can differ from sign-off by up to 20 ps on
those gates. The LEF obstructs every layer over the whole block.
