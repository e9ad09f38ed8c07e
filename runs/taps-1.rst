Taps-1: version 3 laid out anew, and the SRAM gates' taps off the trunk
#######################################################################

Release 1.7 is the RTL of version 3 (commit 76841e1, equal to the copy that
release 1.6 patched, ``runs/version3-sources.txt``) laid out by the whole
flow at release 1.5's outline, pins, power grid, SRAM places and spare
plan. Trial t0 ran the flow of release 1.5 unchanged on that RTL. Trial t1
(commit cda5767) changes how the tree step hangs the SRAM gates; ``make
gds`` at 8 threads built it twice with the same final DEF (SHA-256
d00d2ccb3f548b09…). Trial p1 (commit a921b54) also moves the output port
buffers beside their pins, and its layout is the release's (final DEF
SHA-256 cc99134997074518…, the same from two build folders).

``make signoff SIGNOFF_ARGS=--record`` at commit fb31f46 rebuilt nothing
(every stage's inputs unchanged) and gave SIGNOFF PASS, 29 checks passed,
faults 24 of 24, nothing pending, with every own check passing; its
figures are in ``runs/signoff.csv``:

::

    PASS  slack        42 of 42 items passed, 153 s
    PASS  faults       24 of 24 items passed, 285 s
    figures: bench_pair_cycles=24704 bench_cycles=1.5404e+05 synth_cells=50740 die_area_um2=51153 core_area_um2=50177 cell_area_um2=9165.9 wire_length_um=3.4367e+05 power_mw=50.213 period_ns=0.833 setup_slack_ns=0.028988 hold_slack_ns=0.003357 timed_endpoints=53308 exceptions=9 excepted_endpoints=324 max_delays_ns=10.833
    SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    Clock check: SS func pass clk skew 52.9 ps (limit 80), arrivals 215.4 to 268.3 ps
    Register gates: PASS
    Events periods: PASS, 17 runs with a watchdog of 250000 cycles, no reset or APB drive nearer a pclk edge than 1 ps
    Pin check: PASS, 402 pins and 444 shapes equal to release 1.1

The tree step's estimate
========================

Since release 1.4 the tree step judged the gated branches and the SRAM
leads with placement parasitics, and the routed tree differed: the result
queue's and the peak unit's registers read a few ps off the mean at the
step and came out about 18 ps behind it after routing. In t0 the same
happened to the whole tree, and the SRAM leads moved so far that S3 failed
the clock check:

::

    Clock tree: u_spectrum.u_s3.u_ram gated by u_spectrum.u_gate_s3.u_icg on clknet_leaf_0_clk, 3 levels above its pin registers' leaf, 0 delay buffers, buffer BUFx16f_ASAP7_75t_L, 42.1 ps ahead of the mean register at SS, 15.2 um from the clock pin
    Clock check: SS func FAIL SRAM u_spectrum.u_s3.u_ram at 203.8 ps, leads the mean register by 61.7 ps (designed 15 to 50)
    Clock check: SS func pass clk skew 78.6 ps (limit 80), arrivals 203.8 to 282.5 ps

We read every clock pin's arrival of t0's tree at SS three ways: with
placement parasitics on the tree step's database, the same on the final
database, and from the final SPEF. The estimate was the same on every
stage's database (mean register 314.5 ps), but 19 ps above the 295.2 ps
that the step had logged, and each unit's offset from the mean had moved
by up to 20 ps. Routing itself moved the units by only 0.2 to 12 ps
against the final estimate (the queue +0.7 ps, the peak unit -0.2 ps).

The cause is the order of the step. It judged the gated branches, took the
mean, and then hung the eight SRAM gates on trunk nets two or three levels
up. Each gate sits at its SRAM's clock pin, so each tap added a wire of 55
to 194 um to a trunk net (five of them on ``clknet_leaf_0_clk``, a net of
ten sinks). That load slowed every register below those nets, and each
SRAM's lead was still read against the mean taken before any gate was
hung. With the eight gates' clock inputs taken off again, t0's tree read
as the step had logged it:

.. list-table:: Estimate at SS on t0's tree, ps against the mean register
   :header-rows: 1

   * - SRAM gates
     - mean
     - queue
     - peak
     - FFT
     - cross-power
     - log-polar
     - verifier
   * - hung (as built)
     - 313.5
     - +14.9
     - +7.9
     - +22.4
     - -21.1
     - -21.4
     - -12.4
   * - taken off
     - 294.2
     - +5.4
     - -1.4
     - +6.4
     - -1.8
     - -2.2
     - -0.7

Release 1.5's tree (run spares-1, rebuilt from commit 435bcca) read the
same way. Its step logged the queue's and the peak unit's gates at +8.7
and +1.7 ps, and both hang on ``clknet_leaf_2_clk``, which P0's gate
tapped 42.7 um from its driver, while P1 to P3 tapped the net above it.
With the SRAM gates hung the estimate reads them at +24.3 and +17.4 ps,
and with the gates taken off at +9.6 and +2.6 ps. The 18 ps that the
record speed-2 put down to the estimate of a late leaf was this load.

The fix
=======

- Each SRAM gate hangs on the tree through a tap buffer (BUFx12f) placed
  beside the tap net's driver, so that the trunk carries one short branch.
  The tap buffer drives the wire to the gate, with the BUFx4 delay buffer
  after it where the lead needs it. A gate that the step lifts one level
  gets the same tap.
- The mean is read again for each tap that the step tries, so each lead is
  read against the tree as it then stands.
- The gated branches are judged after the SRAM gates hang.
- The routed trim also mends a lead above its ceiling of 45 ps, with one
  more delay buffer or a weaker SRAM buffer. No lead of t1 or p1 needed
  it, so that path has not run.

With the taps (t1) the eight gates moved the mean by 5.4 ps at the step
(295.2 to 300.6 ps), and the units moved by -7.4 to +7.9 ps from the
step's end to the routed tree (queue +6.0, verifier +7.9, peak +4.9,
log-polar -7.4). That remainder is the placement estimate of the leaf
wires, which the step cannot see. The queue's registers are still the
latest, 15.7 ps behind the mean after routing; at the step they read
+9.3 ps, under the 10 ps lag at which the step lifts a gate. The leads at
the step's end and as routed:

.. list-table:: SRAM leads at SS, ps
   :header-rows: 1

   * - SRAM
     - t0 step
     - t0 routed
     - t1 step's end
     - t1 routed
     - t1 after the trim
   * - P0
     - 32.1
     - 25.8
     - 33.1
     - 26.8
     - 25.0
   * - P1
     - 43.2
     - 42.2
     - 23.0
     - 15.3
     - 25.7
   * - P2
     - 30.0
     - 24.4
     - 37.1
     - 31.9
     - 30.2
   * - P3
     - 41.5
     - 43.7
     - 32.8
     - 23.8
     - 25.9
   * - S0
     - 41.5
     - 41.7
     - 30.1
     - 26.1
     - 24.3
   * - S1
     - 39.5
     - 31.9
     - 23.1
     - 23.2
     - 22.5
   * - S2
     - 21.8
     - 29.8
     - 33.4
     - 39.6
     - 39.0
   * - S3
     - 42.1
     - 61.7
     - 27.4
     - 34.4
     - 33.6

t0's step column is the lead against the stale mean, as the step logged
it. The trim lifted P1's tap one level, with the delay buffer (15.3 to
25.7 ps).

Port buffers (p1)
=================

The ring's registers stand in the north band, next to the ring input
pins, and the ring output pins lie on the south edge. In t1 the placer
left 64 of the 65 ring output drivers (the port buffers that the flow puts
on every output) beside the registers, so each drove about 190 um of wire
to its pin. In the models 54 ring outputs switched slower than 100 ps at
the pin's own load at SS, up to 197.5 ps (``ring_out_data[1]``, 28.9 fF).
Release 1.6 had 6 such outputs (up to 186.5 ps), since the repair after
placement had happened to buffer most of its ring outputs near the pins.

In p1 the step after global placement moves every output port buffer that
stands more than 10 um from its pin to the row or column at the pin (56
moved), and the repair after placement buffers the wire behind it. Every
output now switches within 76.7 ps at its own load at SS, and 8 ring
drivers stand more than 20 um from the edge. The joint keeps its margins
(setup +185.5 ps at SS, hold +125.5 ps at FF), and the hold cells rose
from 243 to 325, 68 of them on SRAM inputs. From the step's end to the
routed tree the units moved by -5.2 to +8.1 ps (the ingest unit +8.1, the
pixel store +6.4, the spectrum store -5.2), and the queue's registers, at
+11.9 ps at the step, came out 13.8 ps behind the mean. The routed SRAM
leads lay 1.5 ps above to 11.2 ps below the step's, and the trim took a delay
buffer out of P3's path (12.1 to 37.6 ps).

Figures
=======

``signoff run`` on each layout, the own checks, and ``make views`` with
``make check-stack`` and ``make stack-tolerance``. Release 1.5's figures
(run spares-1) are also release 1.6's (run eco-2).

.. list-table::
   :header-rows: 1

   * - figure
     - t0
     - t1
     - p1 (release 1.7)
     - release 1.5 and 1.6
   * - setup at SS, hold at FF
     - not read
     - +30.1 ps, +2.8 ps
     - +29.0 ps, +3.4 ps
     - +30.7 ps, +4.0 ps
   * - hold at SS
     - not read
     - +20.4 ps
     - +15.4 ps
     - +23.8 ps
   * - power, workload at TT
     - not read
     - 50.10 mW
     - 50.21 mW
     - 50.02 mW
   * - cell area
     - not read
     - 9,160.5 um2
     - 9,165.9 um2
     - 9,156.3 um2
   * - clock insertion at SS, SRAM pins counted
     - 307.8 ps
     - 298.4 ps
     - 290.1 ps
     - 301.2 ps
   * - clock skew at SS, SRAM pins counted
     - 78.6 ps
     - 53.7 ps
     - 52.9 ps
     - 64.4 ps
   * - SRAM leads at SS (15 to 50 ps)
     - 24.4 to 61.7 ps, S3 fails
     - 22.5 to 39.0 ps
     - 21.4 to 37.6 ps
     - 18.1 to 42.9 ps
   * - SRAM leads at FF
     - 11.6 to 32.1 ps
     - 14.4 to 21.8 ps
     - 13.8 to 27.7 ps
     - 12.3 to 21.8 ps
   * - ring registers at SS (within 30 ps)
     - 7.3 ps
     - 7.5 ps
     - 6.6 ps
     - 10.8 ps
   * - hold cells (at most 600), on SRAM inputs
     - not read
     - 243, 26
     - 325, 68
     - 472, 159
   * - SLVT share
     - not read
     - 5.7%
     - 6.3%
     - 7.0%
   * - static IR drop, worst rail
     - not read
     - not read
     - 1.21% (8.5 mV)
     - 1.33% (9.3 mV)
   * - wire length
     - not read
     - 344,020 um
     - 343,665 um
     - 356,227 um
   * - slowest output transition at SS, own load
     - not read
     - 197.5 ps
     - 76.7 ps
     - 186.5 ps
   * - two-high stack, setup at SS and hold at FF
     - not read
     - +216.6 ps, +125.2 ps
     - +185.5 ps, +125.5 ps
     - +201.4 ps, +131.0 ps
   * - ring joint: the southern clock may lag, lead
     - not read
     - 119 ps, 206 ps
     - 119 ps, 176 ps
     - 124 ps, 191 ps

Four trials of release 1.5 at one RTL read 18.3 to 25.3 ps of setup slack
in the flow and 472 to 659 hold cells (record spares-1), so setup, power
and area lie within the run-to-run spread, and so does the fall of 147
hold cells. The changes with a cause read here are these. The skew fell
by 11.5 ps and the insertion by 11 ps, since no SRAM tap loads the trunk
and the trim lifted one tap instead of two gates. The SRAM leads at FF
start at 13.8 ps and the routed leads lie within 10 ps of the step's, so
the SRAM inputs take 68 hold cells instead of 159. The slowest output
transition fell by 110 ps with the port buffers, and the joint's setup at
SS fell by 16 ps and its lead tolerance by 15 ps, since the ring output
now passes a buffer at the pin after the long wire.

The hold margin at FF moved in t1 from the SRAM inputs to the stream
inputs. In release 1.5 the worst hold path at FF was an address input of
P1 (+4.0 ps), and the SRAM inputs took 159 hold cells. With the leads of
t1 the SRAM inputs took 26, and the worst path at FF was
``s_axis_tdata[62]`` into ``u_ingest.wr_data[62]`` at +2.8 ps, which the
route ECO had read at +4.1 ps on its own extraction (it repairs to 4 ps).
In p1 the worst path at FF is S3's write data input ``wd_in[28]`` at
+3.4 ps, and at SS a scan input into the FFT at +15.4 ps.

The routed layout of p1, the release's, drawn by ``make layout-picture
PICTURE_RESOLUTION=0.5``:

.. image:: taps-1.png
