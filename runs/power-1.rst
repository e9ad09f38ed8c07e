Power-1: where release 1.1 draws its power
###########################################

Analysis of the routed layout of release 1.1 (run eco-1, commit fc8baa9),
with no change to the design. ``make power-report`` read the sign-off run's
own power table (``power/instances.tsv``: each instance at TT with the
workload's activity and the extracted parasitics) and its activity file,
and split the total by group and by unit. The activity is sign-off's
gate-level run of the bench's ``workload`` test on the routed netlist
(about 154,000 cycles at 943 ps, six tile pairs back to back). The groups
add up to 68.21 mW, which is sign-off's ``power_mw`` for the run.

How the groups are formed:

- SRAM macros: the eight instances with their view's power and the
  3.0 mW or 2.0 mW that the limits add to each.
- Clock tree: every buffer, inverter and clock gate from the ``clk`` and
  ``pclk`` ports to the sinks, with the switching of the nets they drive
  (the sinks' clock pins included).
- Register clock pins: the internal power of the flops that the clock alone
  causes. A flop whose data pins stayed still in the workload draws
  0.596 fJ a clock edge (median of 1,811 such SDFHx1 flops); each flop is
  charged that much for each of its clock edges.
- Other sequential: the rest of the flops' power (data toggles and their
  output nets).
- Timing repair buffers and hold cells: by their instance names.
- Combinational logic: the rest. A cell without a unit name is given to the
  unit of most registers that its outputs reach.

By group
========

.. list-table:: Release 1.1, run eco-1, workload at TT
   :header-rows: 1

   * - group
     - cells
     - mW
     - share
   * - SRAM macros
     - 8
     - 43.86
     - 64.3%
   * - register clock pins
     - 12,894
     - 10.52
     - 15.4%
   * - clock tree
     - 434
     - 4.62
     - 6.8%
   * - combinational logic
     - 39,225
     - 4.62
     - 6.8%
   * - other sequential
     -
     - 3.74
     - 5.5%
   * - timing repair buffers
     - 2,513
     - 0.62
     - 0.9%
   * - hold cells
     - 977
     - 0.23
     - 0.3%
   * - all
     -
     - 68.21
     -

Leakage is 1.07 mW, of which the SRAMs take 1.03 mW. The standard cells
leak 6 uW in RVT, 9 uW in LVT and 20 uW in SLVT at TT, so Vt recovery has
nothing to gain here.

By unit
=======

.. list-table:: mW by unit (SRAM macros counted in their store)
   :header-rows: 1

   * - unit
     - all
     - register clock pins
     - other sequential
     - combinational
     - repair and hold
   * - ``u_spectrum`` (S0 to S3: 23.93)
     - 27.12
     - 2.16
     - 0.71
     - 0.22
     - 0.10
   * - ``u_pixel`` (P0 to P3: 19.93)
     - 21.77
     - 1.35
     - 0.12
     - 0.30
     - 0.07
   * - ``u_fft``
     - 10.37
     - 4.70
     - 2.36
     - 3.03
     - 0.28
   * - clock tree
     - 4.62
     -
     -
     -
     -
   * - ``u_window``
     - 0.95
     - 0.41
     - 0.16
     - 0.35
     - 0.03
   * - ``u_cross``
     - 0.91
     - 0.29
     - 0.21
     - 0.35
     - 0.06
   * - ``u_queue``
     - 0.64
     - 0.64
     - 0.00
     - 0.00
     - 0.00
   * - ``u_verifier``
     - 0.48
     - 0.24
     - 0.05
     - 0.13
     - 0.05
   * - stream and ring inputs, crossings
     - 0.32
     -
     -
     - 0.14
     - 0.18
   * - the rest
     - 1.04
     - 0.73
     - 0.14
     - 0.09
     - 0.04

Causes
======

- SRAM macros. Each view charges 1.345 pJ to every edge of the clock pin,
  whatever the chip enable does, so each SRAM draws 2.85 mW from its clock
  alone (22.8 mW for eight), and the limits add 20.0 mW. The enables are
  already asserted only in access cycles: ``ce_in`` is high in 3.6% of the
  workload's cycles at each pixel SRAM, 32% at S0 and S1 and 48% at S2 and
  S3. Only a stopped clock would lower this share.
- Register clock pins. 12,894 scan flops at 0.6 fJ an edge. The FFT's
  3,800 registers are clocked in 96% of the cycles, since its passes run
  back to back, and the free-running units (spectrum and pixel stores,
  result queue, window, ingest, ring, APB, sequencer) hold about 4,200
  more. The result queue (512 flops) and the pixel read registers (512)
  toggle in under 2% of their cycles.
- Clock tree. 220 BUFx12f and 32 BUFx16f among the 434 cells; most sink
  clusters are driven by a BUFx12f (2.9 fJ a cycle) at about 40 ps of slew.
  About 2.4 mW of the tree's 4.6 mW is the sinks' own pin capacitance.
- Inverters between delay-line stages. The scan flop has only ``QN``, so
  every stage of a delay line is followed by an inverter: 3,913 inverters
  sit between a flop's ``QN`` and the next flop's ``D`` (1,116 in the first
  FFT feedback alone). They draw 0.34 mW, and the flops' outputs drive
  their input capacitance as well.
- Data that nobody reads. Each pixel SRAM's 128-bit write register and each
  bank's 36-bit write register loads the write data in every cycle,
  although only one of them is written (the pixel SRAMs in 0.5% of the
  cycles). The ingest's data register follows ``s_axis_tdata`` in every
  cycle. The window's pixel index runs on outside passes 1 and 2, so its
  coefficient tables and its two multipliers toggle in two thirds of the
  cycles for nothing (the window draws 0.95 mW). The ring input register
  follows ``ring_in_data`` while the ring is empty.
- Hold cells and timing repair buffers: 0.85 mW together, most of them on
  the stream and ring inputs and the SRAM inputs.

Measures, by expected saving
============================

.. list-table::
   :header-rows: 1

   * - measure
     - cause
     - expected
     - taken
   * - a clock gate for each SRAM, opened with its chip enable
     - SRAM clock pins
     - up to 18 mW
     - no: the block keeps exactly the five unit gates of the
       specification, which the bench counts
   * - more gated units (pixel read registers, result queue)
     - register clock pins
     - about 2 mW
     - no, for the same reason
   * - negative-edge scan flops on an inverted last tree level
     - register clock pins (SDFL: 0.505 fJ against 0.567 fJ a cycle in
       the view)
     - about 1.1 mW
     - tried as its own attempt
   * - cluster drivers BUFx6f, 40 sinks, slower edges
     - clock tree
     - about 0.5 mW
     - yes
   * - delay lines with odd stages inverted
     - inverters between stages
     - 0.3 to 0.5 mW
     - yes
   * - write data, ingest data, window index, ring input at rest
     - data that nobody reads
     - 0.3 to 0.5 mW
     - yes
   * - fewer hold cells (SRAM leads), sizing on paths with slack
     - hold cells, repair buffers
     - 0.1 to 0.3 mW
     - yes, through the tree and the SRAM leads
   * - a shorter spectrum loop (D = 104) without the 16-stage pad
     - 576 pad registers
     - about 1 mW
     - no: the pass schedule and result timing would change

Without the SRAM and unit gates the measures add up to 1.2 to 2.9 mW,
against the 3.2 mW that the goal of 65.0 mW needs. The runs that follow
measure each.
