place-1 and place-2: placed timing at 943 ps
############################################

Both runs took the full design through detailed placement on the planned
floorplan (core 203.8 x 244.6 um, utilization 56.3% of cells and macros
over the core), with the scan flops swapped and 16 chains stitched, and
repaired at SS (``make place timing``).

place-1 reached WNS -13.4 ps. Between the two runs the log-polar unit was
changed, and place-2 came out at WNS -72.9 ps and TNS -853 ps.

In place-2 the ten worst paths all lie in ``u_logpolar``. They start at
``cycle[0]`` or ``g_map[0].total[2]`` and end on ``packed_map[*][124..127]``
and ``g_map[1].total[12..13]``, with 19 to 24 levels of logic. The single
phase bit ``cycle[0]`` has a large fanout, and its buffer tree costs about
180 ps before it reaches the operand selects of a 13-stage ripple of full
adders (the bilinear sum), which then feeds the packing logic.

The fix is in the RTL: registered copies of the phase select beside each
map's logic, and the weighted sum split over two stages. The next paths,
in ``u_window`` (``weight_y_1`` to ``part_high_2``, +0.7 ps) and
``u_cross`` (``scale`` to ``result_im_low``, +3.1 ps), are multiplier
cones with no margin and get the same treatment.

Hold at placement was -8.2 ps in place-1 and +1.0 ps in place-2, with ideal
clocks, so it says little before the tree.

Not checked in these runs: the shift mode, the fast corner, and any
parasitics beyond placement estimates.
