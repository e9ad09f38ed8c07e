scan-enable-1: settling times of ``scan_en`` on the routed layout
#################################################################

``make scan-enable-timing`` (script of commit 879e1e7) on the standard
layout built by ``make gds`` from commit ccbe961, whose final DEF is
taps-1's (SHA-256 cc99134997074518…). The script reads the routed
database and its parasitics at SS and at FF, each in a session of its own,
with the functional constraints, lifts the case analysis on ``scan_en``,
and times it against ``clk`` and then ``pclk`` as an input with no
external delay. Uncertainty and derates are the sign-off's. Times count
from the arrival at the pin, which leaves out the constraints' port
driver (9.4 ps at SS) and keeps its slew. TT was not run.

Standard outline
================

Report lines, as printed (times in ps):

.. code-block:: text

   Scan enable: SS clk longest delay from the pin 1487.5 ps (u_gate_verifier.u_icg/SE), over 12842 scan flops and 18 clock gates
   Scan enable: SS clk settled before the rising edge at the clock pin 1512.0 ps (u_gate_verifier.u_icg/SE)
   Scan enable: SS clk shortest delay from the pin 33.7 ps (u_pixel.g_read[1].read_data[6]$_DFFE_PP_/SE), over 12842 scan flops and 18 clock gates
   Scan enable: SS clk held after the rising edge at the clock pin 271.7 ps (u_pixel.g_read[1].read_data[6]$_DFFE_PP_/SE)
   Scan enable: SS pclk longest delay from the pin 660.0 ps (u_apb.access_write_bits[2]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: SS pclk settled before the rising edge at the clock pin 710.8 ps (u_apb.access_byte_write[0]$_DFFE_PP_/SE)
   Scan enable: SS pclk shortest delay from the pin 489.5 ps (u_apb.read_data[22]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: SS pclk held after the rising edge at the clock pin -417.1 ps (u_apb.read_data[22]$_DFFE_PP_/SE)
   Scan enable: SS 12907 enable pins, 0 faults
   Scan enable: FF clk longest delay from the pin 735.4 ps (u_gate_verifier.u_icg/SE), over 12842 scan flops and 18 clock gates
   Scan enable: FF clk settled before the rising edge at the clock pin 750.4 ps (u_gate_verifier.u_icg/SE)
   Scan enable: FF clk shortest delay from the pin 18.5 ps (u_pixel.g_read[1].read_data[6]$_DFFE_PP_/SE), over 12842 scan flops and 18 clock gates
   Scan enable: FF clk held after the rising edge at the clock pin 162.7 ps (u_pixel.g_read[1].read_data[6]$_DFFE_PP_/SE)
   Scan enable: FF pclk longest delay from the pin 344.9 ps (u_apb.read_data[23]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: FF pclk settled before the rising edge at the clock pin 385.0 ps (u_apb.access_byte_write[0]$_DFFE_PP_/SE)
   Scan enable: FF pclk shortest delay from the pin 264.4 ps (u_apb.read_data[10]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: FF pclk held after the rising edge at the clock pin -220.8 ps (u_apb.read_data[13]$_DFFE_PP_/SE)
   Scan enable: FF 12907 enable pins, 0 faults

"Settled before" is the setup side: the longest path plus the setup time
and the uncertainty, less the clock's arrival at the capturing cell. "Held
after" is the hold side: the clock's arrival plus the hold time and the
uncertainty, less the shortest path; a negative figure sets no bound.
Every one of the 12,907 enable pins (12,889 scan flops and 18 clock
gates, spares left out) is reached from ``scan_en``, and no path from it
ends elsewhere.

The longest path at SS (``report_checks`` in a scratch session of the
same setup) runs through 18 cells of the tree: four ``INVx4`` near the
pin, a chain of inverters that fan out to 23, 24 and 17 loads (an
``INVx1`` at 286 ps slew), then ``BUFx8`` and ``BUFx5`` cells with 49 to
89 loads each, 151 to 174 ps a stage. The tree's cells come from the
flow's repairs, which judge slew, capacitance and fanout; with the case
analysis in place no step times it. The shortest path passes two
inverters to a read data pin register of P1, whose clock arrives 289 ps
after the edge at SS, and that sets the hold side.

What follows for the chip (integration notes, Test): ``scan_en`` changes
at least 1,520 ps before a rising edge of ``clk`` and 720 ps before one of
``pclk``, and no sooner than 280 ps after a rising edge of ``clk``. At
100 MHz that leaves most of each cycle. At 833 ps ``scan_en`` cannot
settle within one ``clk`` cycle. This is listed as an open item.

Compact outline
===============

``make scan-enable-timing-compact``, same script, on the compact layout
built by ``make gds-compact`` from commit ccbe961, whose final DEF is
compact-1's (SHA-256 8df1d28fae9c3f5b…):

.. code-block:: text

   Scan enable: SS clk longest delay from the pin 1125.8 ps (u_pixel.u_gate_p3.u_icg/SE), over 12842 scan flops and 18 clock gates
   Scan enable: SS clk settled before the rising edge at the clock pin 1081.3 ps (u_pixel.u_gate_p3.u_icg/SE)
   Scan enable: SS clk shortest delay from the pin 5.6 ps (u_cross.result_re_low[9]$_DFF_P_/SE), over 12842 scan flops and 18 clock gates
   Scan enable: SS clk held after the rising edge at the clock pin 290.5 ps (u_cross.result_re_low[8]$_DFF_P_/SE)
   Scan enable: SS pclk longest delay from the pin 810.5 ps (u_apb.read_data[23]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: SS pclk settled before the rising edge at the clock pin 861.9 ps (u_apb.read_data[21]$_DFFE_PP_/SE)
   Scan enable: SS pclk shortest delay from the pin 365.2 ps (u_apb.read_data[29]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: SS pclk held after the rising edge at the clock pin -290.5 ps (u_apb.read_data[29]$_DFFE_PP_/SE)
   Scan enable: SS 12907 enable pins, 0 faults
   Scan enable: FF clk longest delay from the pin 559.3 ps (u_verifier.ref_previous[97]$_DFFE_PP_/SE), over 12842 scan flops and 18 clock gates
   Scan enable: FF clk settled before the rising edge at the clock pin 530.8 ps (u_pixel.u_gate_p3.u_icg/SE)
   Scan enable: FF clk shortest delay from the pin 5.6 ps (u_cross.result_re_low[9]$_DFF_P_/SE), over 12842 scan flops and 18 clock gates
   Scan enable: FF clk held after the rising edge at the clock pin 169.8 ps (u_cross.result_re_low[8]$_DFF_P_/SE)
   Scan enable: FF pclk longest delay from the pin 415.4 ps (u_apb.read_data[23]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: FF pclk settled before the rising edge at the clock pin 449.1 ps (u_apb.read_data[21]$_DFFE_PP_/SE)
   Scan enable: FF pclk shortest delay from the pin 188.5 ps (u_apb.read_data[29]$_DFFE_PP_/SE), over 47 scan flops and 0 clock gates
   Scan enable: FF pclk held after the rising edge at the clock pin -142.4 ps (u_apb.read_data[29]$_DFFE_PP_/SE)
   Scan enable: FF 12907 enable pins, 0 faults

Here the longest path ends at the test enable of the clock gate of SRAM
P3, and the shortest reaches a cross-power register in 5.6 ps. What follows for the chip: ``scan_en`` changes at least 1,090 ps
before a rising edge of ``clk`` and 870 ps before one of ``pclk``, and no
sooner than 300 ps after a rising edge of ``clk``.

Fault check
===========

The script's fault was seen once on a bad input: a copy of the routed
database with the SE pin of ``u_pixel.g_read[1].read_data[6]`` cut from
its net gave ``Scan enable: SS FAIL u_pixel.g_read[1].read_data[6]$_DFFE_PP_/SE
is reached by no path from scan_en`` and ``12907 enable pins, 1 faults``,
and the target failed. The copy was made in a scratch session and is not
kept.
