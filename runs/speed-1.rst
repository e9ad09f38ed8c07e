Speed-1: release 1.3 at 833 ps, census and trial s1
####################################################

Two runs decided the plan of the 1.2 GHz grade (specification, section
14). Both time setup at SS with 5% derates and 28 ps of uncertainty, with
the scan flops and clock gates in place.

- The census: ``make census`` on release 1.3's placed database (build p10,
  the layout of release 1.3, synthesized for 943 ps), under the
  constraints of commit 2773f5d with ``clk`` at 833 ps. Ideal clocks,
  placement parasitics.
- Trial s1: the RTL of release 1.3 and the flow of commit 2773f5d,
  synthesized and laid out for 833 ps through GDS, then ``signoff run
  --only slack,clocks,electrical`` and the own clock, hold-cell and Vt
  checks on its routed database.

Release 1.3's netlist at 833 ps
===============================

576 endpoints fail, the worst by 101.3 ps, which is almost the 110 ps by
which the period shrank. Every group below 20 ps is arithmetic. No SRAM
read path, no bank steering path and no clock gate enable fails.

.. list-table:: Endpoints below 0 ps, by unit and cause
   :header-rows: 1

   * - unit
     - cause
     - endpoints
     - worst (ps)
   * - ``u_fft``
     - multiplier depth
     - 144
     - -96.8
   * - ``u_fft``
     - adder carry
     - 11
     - -32.3
   * - ``u_cross``
     - multiplier depth
     - 160
     - -78.9
   * - ``u_cross``
     - adder carry
     - 28
     - -54.7
   * - ``u_cross``
     - normalize
     - 4
     - -33.5
   * - ``u_logpolar``
     - multiplier depth
     - 56
     - -101.3
   * - ``u_logpolar``
     - normalize
     - 10
     - -89.6
   * - ``u_logpolar``
     - adder carry
     - 13
     - -46.1
   * - ``u_logpolar``
     - control
     - 1
     - -8.9
   * - ``u_window``
     - multiplier depth
     - 38
     - -81.0
   * - ``u_window``
     - adder carry
     - 5
     - -57.7
   * - ``u_window``
     - control
     - 3
     - -9.1
   * - ``u_verifier``
     - adder carry
     - 88
     - -66.8
   * - ``u_verifier``
     - control
     - 1
     - -1.4
   * - ``u_pixel``
     - steering
     - 8
     - -15.6
   * - ``u_sequencer``
     - control
     - 4
     - -14.3
   * - ``u_peak``
     - adder carry
     - 1
     - -17.8
   * - ``u_ingest``
     - control
     - 1
     - -1.8

The census names the cause from the RTL stage that the endpoint register
closes (the pattern table in ``scripts/slack_census.tcl``). The worst
groups are the twiddle products of both FFT stages (``k1_low`` of stage 1
at -96.8 ps, ``k3_low`` at -90.3 ps), the squares of the log-polar levels
(``square_cross`` at -101.3 ps), the position product (-81.3 ps), the
window's pixel products (``sample_part_5`` at -81.0 ps) and the
cross-power products (``ac_low`` at -78.9 ps).

.. list-table:: Slack histogram of the failing endpoints
   :header-rows: 1

   * - ps
     - endpoints
   * - -110 to -100
     - 1
   * - -100 to -90
     - 5
   * - -90 to -80
     - 11
   * - -80 to -70
     - 17
   * - -70 to -60
     - 36
   * - -60 to -50
     - 47
   * - -50 to -40
     - 69
   * - -40 to -30
     - 75
   * - -30 to -20
     - 78
   * - -20 to -10
     - 106
   * - -10 to 0
     - 131

The same RTL synthesized for 833 ps
===================================

Trial s1 synthesized 50,546 cells (release 1.3: 50,321). The timing-driven
placement ended at a worst slack of +5.4 ps, and the placed database had
39 endpoints within 20 ps, the worst at +4.7 ps, all in the same
multipliers and SAD adders (``make census CENSUS_SLACK=20``). So
synthesis's mapping for the shorter period and the placement's sizing are
enough for every group, and the plan adds no pipeline register.

.. list-table:: Trial s1 after routing
   :header-rows: 1

   * - figure
     - s1 (833 ps)
     - power-7 (release 1.3, 943 ps)
   * - setup at SS (sign-off)
     - +32.1 ps
     - +33.5 ps
   * - hold at FF, at SS (sign-off)
     - +3.4 ps, +15.6 ps
     - +4.3 ps, +20.2 ps
   * - clock skew, port skew (sign-off's clocks)
     - 54.0 ps, 39.6 ps
     - 64.5 ps (own check), 17.3 ps
   * - skew with SRAM pins counted (own check)
     - 93.5 ps, FAIL (limit 80)
     - 64.5 ps
   * - hold cells
     - 454
     - 522
   * - SLVT share
     - 11.0%
     - 4.2%

The own clock check failed. The latest registers were the 128 read data
registers of P0, 40 ps behind the mean: the tree builder had hung their
gate on a late leaf and built the gated branch below it, so those
registers had a whole gate delay more than a plain leaf. S3 led the mean
by 54.7 ps, and the two together made 93.5 ps of skew. The same branch
was about as late in release 1.3, whose SRAMs led by at most 47.7 ps.
The tree step's estimate read that branch at +17 ps. The fix (trial s2,
record speed-2) lifts a gate whose registers trail the mean by more than
10 ps at the estimate one level up the tree.
