Integration notes
#################

``gme_top`` is a hard macro for the pre-analysis chip. The chip places
eight copies in one column from north to south, one for each channel, with
no channel between them. Each copy takes tile pairs on its own stream port
and is configured over its own APB port, both on the west edge. The
results of every copy travel south on a 64-bit ring that passes through all
eight. Behaviour at the ports is given in *Global motion and zoom
estimator: interface*, and the function and registers in *Global motion
and zoom estimator: specification*.

Every figure below comes from run speed-3 (release 1.4, 833 ps) unless
another run is named; the clock, ring joint, model, scan and power
tables are release 1.7's (run taps-1).
Figures of the layout stand in tables or in the generated pin tables, so
that they can be found and replaced when a newer run takes its place.

Releases
========

Every release of the standard outline has the same outline, pins, supply
straps and ring x offsets, so each drops in where the one before stood.
``make check-pins`` compares the abstract's pins with release 1.1's list
(``doc/gme_top_pins.csv``). Release 1.8 adds a compact outline of the same
block (Compact outline below), which has an abstract of its own.

.. list-table::
   :header-rows: 1

   * - release
     - version (``ID``)
     - commit, run
     - what changed
   * - 1.0
     - 1 (474D4501)
     - b411499, release-1
     - first layout
   * - 1.1
     - 2 (474D4502)
     - a985692, release-1.1
     - ``EVENTS`` at 01C, made by ECO 1 on the routed layout of 1.0
   * - 1.2
     - 2 (474D4502)
     - 77709a1, release-1.2
     - a new layout of version 2 for lower power; function, registers
       and cycle timing at the ports as in 1.1; not signed off (power)
   * - 1.3
     - 2 (474D4502)
     - f39d9b4, release-1.3
     - clock gates for the SRAMs, the pixel read registers and the result
       queue; function, registers and cycle timing at the ports as in 1.1;
       the 1.06 GHz grade (943 ps)
   * - 1.4
     - 2 (474D4502)
     - e2a5060, release-1.4
     - the 1.2 GHz grade (833 ps): the same RTL laid out for the shorter
       period; function, registers and cycle timing at the ports as in 1.1;
       not signed off (the testbench's ``events`` run, see below)
   * - 1.4.1
     - 2 (474D4502)
     - cdfb5fc, release-1.4.1
     - release 1.4 with a corrected testbench; the layout and every view
       are release 1.4's; signed off
   * - 1.5
     - 2 (474D4502)
     - 5e7b032, spares-1, release-1.5
     - 1.4.1's design at 833 ps with 24 groups of spare cells and the SRAM
       clock trim; a new layout; signed off
   * - 1.6
     - 3 (474D4503)
     - 336b73d, eco-2, release-1.6
     - ``EVENTS.QUEUE_FULL``, made by ECO 2 in metal and vias alone on 11
       spare cells of release 1.5's layout; signed off
   * - 1.7
     - 3 (474D4503)
     - 6ae0a76, taps-1, release-1.7
     - version 3 from the RTL, laid out anew at release 1.5's outline,
       pins, power grid, SRAM places and spare plan; a full-mask drop-in
       for 1.6; signed off
   * - 1.8
     - 3 (474D4503)
     - 1ceb6b3, taps-1 and compact-1, release-1.8
     - release 1.7's layout as the standard outline, and a compact outline
       of the same block at 66% utilization; both signed off

What changes for the chip with release 1.8:

- Standard outline: nothing. Its layout and views are release 1.7's
  (run taps-1, the same final DEF).
- Compact outline: a new abstract at 192.078 by 230.040 um for chips that
  take it instead of the standard one (Compact outline below). Firmware,
  ``ID`` and registers are release 1.7's, and so are the constraints but
  for the reference pins.

What changes for the chip with release 1.7:

- Masks. Every mask is new: the block is laid out anew from the RTL of
  version 3. The outline, the pins (``make check-pins``), the supply
  straps and the whole power grid (``make check-grid REF_BUILD=``, equal
  to release 1.5's wire for wire), the SRAM places and the spare groups'
  places are release 1.6's, so the block drops in where 1.6 stands.
- Firmware. Nothing changes: ``ID`` reads 474D4503 and the registers,
  ``EVENTS.QUEUE_FULL`` included, are release 1.6's.
- Abstract and constraints. The LEF is byte for byte release 1.6's. Both
  modes' SDC files equal release 1.6's but for the register that each
  budget names as its reference pin, which the new layout names
  differently (``make views-diff REF_VIEWS=``).
- Models. The netlist, SPEF, Liberty, GDS, scan chain file and spare map
  are new. Nearly every port arc moved. Compared within the loads and
  transitions that both models tabulate, clock-to-output delays moved by
  -201 to +126 ps at SS (``scan_out[11]`` and ``ring_out_data[56]``), and
  setup and hold constraints by -124 to +107 ps (``scan_in[5]`` and
  ``s_axis_tdata[103]``); every one stays within its budget (sign-off's
  port checks). The output transitions fell for the ring outputs, by up
  to 626 ps at the largest load (``ring_out_data[0]``), since their port
  buffers now stand at the pins; the slowest output switches in 76.7 ps at
  its own load at SS (release 1.6: 186.5 ps). A few scan outputs switch
  more slowly into large loads (``scan_out[10]``, +320 ps at SS at the
  largest load).
- Clock. Insertion 290.1 ps and skew 52.9 ps at SS with the SRAM pins
  counted (release 1.6: 301.2 ps and 64.4 ps); every SRAM leads by 21.4
  to 37.6 ps at SS. The ring joint allows the southern pin to lag by
  119 ps and to lead by 176 ps (124 ps and 191 ps).
- Scan. The chains are new; the test program must take the new scan chain
  file.
- Spares. The same 24 groups in the same places; the spare map shows every
  spare free (the 11 that ECO 2 used are free again).
- Power and timing. 50.2 mW on the workload at TT, +29.0 ps of setup
  slack at SS and +3.4 ps of hold slack at FF.

What changes for the chip with release 1.6:

- Firmware. ``ID`` reads 474D4503, and ``EVENTS`` bit 8 (``QUEUE_FULL``,
  write 1 with ``apb_pstrb[1]`` to clear) shows that the result queue
  held 8 messages, so a congested ring held the block back (specification,
  section 6). Every other register, field and cycle timing is as before.
- Masks. Only metal and via layers change: M2 to M6 and V1 to V5
  (``make gds-layers`` at commit 435bcca, run eco-2: 10 of 46 GDS layers
  differ, every changed cell instance a via). Every cell, the fill, the power grid
  (``make check-grid``), V7, M8, V8 and M9 are release 1.5's, so the base
  masks and the upper power masks are reused.
- Abstract and constraints. The LEF is byte for byte release 1.5's, and
  so are both modes' SDC files. The pins are release 1.1's (``make
  check-pins``).
- Models. The netlist, SPEF, Liberty, GDS, scan chain file and spare map
  are new. No port arc changed by more than 1.3 ps (``apb_prdata[0]``
  from ``pclk`` at SS, from coupling to the new wires beside the APB
  registers; ``scripts/lib_diff.py`` against release 1.5's models). The
  clock insertion delay, the skew, the SRAM leads and the ring joint are
  release 1.5's.
- Scan. Chain 12 holds 858 flops (857 before): the new flag's flop
  follows ``u_apb.events_dropped``. The test program must take the new
  scan chain file.
- Spares. The spare map marks the 11 spares of ``apb_north`` that the
  ECO took as ``used`` (column ``state``); the other 613 cells stay
  ``free`` and tied.
- Power and timing. As release 1.5 within the figures' rounding: 50.0 mW
  on the workload at TT, +30.7 ps of setup slack at SS and +4.0 ps of
  hold slack at FF.

What changes for the chip with release 1.5:

- Spare cells. The layout holds 24 groups of spare cells for metal-only
  fixes (see Spare cells), listed in ``gme_top_spares.csv``. The
  function, registers, cycle timing at the ports, RTL, constraints and
  testbench are release 1.4.1's.
- Clock. The SRAM clocks are trimmed on the routed layout, so every SRAM
  leads the mean register by 18.1 to 42.9 ps at SS (release 1.4.1: S0 by
  10.3 ps). The insertion delay of ``clk`` is 301.2 ps at SS (release
  1.4.1: 289.2 ps), which the chip's tree balance must take.
- Models. Every view is new: netlist, SPEF, Liberty, GDS, scan chain file
  and spare map. The LEF's pins and shapes are release 1.1's (``make
  check-pins``). The chains keep their lengths; the spare flops are on
  none.
- Ring joint. The southern pin may lag by 124 ps and lead by 191 ps
  (release 1.4.1: 129 and 181 ps), see Clocks.
- Power. 50.0 mW on the workload at TT at 833 ps (release 1.4.1:
  50.1 mW). The spares add leakage only.
- Nothing changes at the pins, in the register map or for firmware.

Release 1.4.1 changes only the testbench. Its views are release 1.4's,
built from the same inputs, and its final DEF is byte for byte release
1.4's, so nothing below changes for the chip. The chip takes release
1.4.1 in place of release 1.4.

What changes for the chip with release 1.4:

- Clock. ``clk`` may run at 833 ps (1.2 GHz). Release 1.3 stays the
  943 ps grade, and both drop into the same place.
- Latency at the ports. None changes in cycles: a pair still takes 24,704
  cycles with an empty ring, now 20.6 us, and every result leaves the
  same number of cycles after its pair as before.
- Models. The netlist, SPEF, Liberty, GDS and scan chain file are new.
  The LEF's pins and shapes are release 1.1's (``make check-pins``); the
  whole file was not compared with release 1.3's. The clock insertion
  delay is 289.2 ps at SS (release 1.3: 307.4 ps), which the chip's tree
  balance must take, and the port arcs move by a few ps (tables below).
  The chains keep their lengths.
- Power. The block draws 50.1 mW on the workload at TT at 833 ps
  (release 1.3: 46.6 mW at 943 ps). The part that switches scales with
  the clock, and the SRAMs' figure from the specification does not.
- The ring joint allows the southern pin to lead by 181 ps and to lag by
  129 ps (release 1.3: 173 and 145 ps), see Clocks.
- Nothing changes at the pins, in the register map or for firmware.
- Release 1.4 is not signed off. Sign-off passed every check but the
  four that rest on the testbench's ``events`` run, whose watchdog ended
  it at this clock ratio. Release 1.4.1 corrects that run and is signed
  off (specification, section 14).

What changed for the chip with release 1.3:

- Power. The block draws 46.6 mW on the workload at TT at 943 ps, against
  66.1 mW for release 1.2. Each SRAM's clock is gated inside the block and rises
  only in the cycles in which the SRAM is read or written, so the SRAMs
  draw 26.0 mW (43.9 mW), most of it the figure that the specification
  adds for each active macro. The static drop is given under Power.
- Every view except the LEF is new: netlist, SPEF, Liberty, GDS and the
  scan chain file. The LEF is byte for byte release 1.1's. The Liberty arcs
  at the ports move by a few ps, and the clock insertion delay is 307.4 ps
  at SS (release 1.2: 277.4 ps), which the chip's tree balance must take.
  The test program must take the new scan chain file.
- With ``scan_en`` high every gate is open, so scan shift clocks the SRAMs
  in every cycle, as before. SRAM contents are not kept across a scan test.
- The ring joint allows the southern pin to lead by 173 ps (release 1.2:
  201 ps) and to lag by 145 ps (124 ps), see Clocks.
- Nothing changes at the pins, in the SDC files or for firmware.

What changed for the chip with release 1.2: power 66.1 mW against
68.2 mW, every view but the LEF new, the clock insertion delay 277.4 ps
at SS, and the ring joint's lead 201 ps and lag 124 ps.

Hand-off views
==============

``make views`` writes the views of the routed design into ``build/views``
(``VIEWS=`` names another folder).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``gme_top.gds``
     - layout with the standard cells merged; the SRAM cells are empty
       (see SRAM views below)
   * - ``gme_top.lef``
     - abstract: outline, pins, supply straps, and M1 to M9 obstructed over
       the whole block
   * - ``gme_top_SS.lib``, ``gme_top_TT.lib``, ``gme_top_FF.lib``
     - timing models of the functional mode, one for each corner
   * - ``gme_top_SS.spef``, ``gme_top_TT.spef``, ``gme_top_FF.spef``
     - parasitics of the routed block; the kit has one set of extraction
       rules, so the three files agree to rounding
   * - ``gme_top.v``
     - routed netlist with the scan chains stitched
   * - ``gme_top_func.sdc``, ``gme_top_shift.sdc``
     - the block's constraints of each mode, as sign-off reads them after
       the clock tree
   * - ``gme_top_scan.txt``
     - the scan chains (format under Test)
   * - ``gme_top_spares.csv``
     - the spare cells and their ties, each free, used or a tie (from
       release 1.5, see Spare cells)

Outline and pins
================

Signal pins stand on the west edge and on the ring's two edges, and the
east edge is empty. The tables below are rewritten from ``gme_top.lef`` by
``make pin-table``.

.. Pin tables generated by scripts/pin_table.py from gme_top.lef (make pin-table).

Outline: 206.604 um wide and 247.590 um tall, origin at the
south-west corner. Positions are pin centres in um.

=======================  ======  =====  =====  =====  =========  ==========  ================
pins                     dir     edge   layer  count  bit 0 at   top bit at  spacing
=======================  ======  =====  =====  =====  =========  ==========  ================
``pclk``                 input   west   M4     1      y 245.292
``presetn``              input   west   M4     1      y 244.860
``rst_n``                input   west   M4     1      y 244.476
``scan_in[15:0]``        input   west   M4     16     y 7.452    y 244.044   13.776 to 43.632
``scan_out[15:0]``       output  west   M4     16     y 8.460    y 243.612   13.776 to 42.192
``apb_psel``             input   west   M4     1      y 243.228
``apb_penable``          input   west   M4     1      y 242.796
``apb_pwrite``           input   west   M4     1      y 242.364
``apb_paddr[11:0]``      input   west   M4     12     y 241.932  y 237.324   0.384 to 0.432
``apb_pstrb[3:0]``       input   west   M4     4      y 236.940  y 235.644   0.432
``apb_pwdata[31:0]``     input   west   M4     32     y 235.260  y 222.252   0.384 to 0.432
``apb_pready``           output  west   M4     1      y 221.820
``apb_pslverr``          output  west   M4     1      y 221.436
``apb_prdata[31:0]``     output  west   M4     32     y 221.004  y 207.996   0.384 to 0.432
``s_axis_tvalid``        input   west   M6     1      y 206.224
``s_axis_tready``        output  west   M6     1      y 205.136
``s_axis_tlast``         input   west   M6     1      y 204.048
``s_axis_tuser[16:0]``   input   west   M6     17     y 202.896  y 185.168   1.088 to 1.152
``s_axis_tdata[127:0]``  input   west   M6     128    y 184.080  y 41.360    1.088 to 3.072
``clk``                  input   west   M6     1      y 123.792
``scan_en``              input   west   M4     1      y 2.076
``ring_in_valid``        input   north  M5     1      x 24.204
``ring_in_data[63:0]``   input   north  M5     64     x 24.684   x 54.924    0.480
``ring_out_valid``       output  south  M5     1      x 24.204
``ring_out_data[63:0]``  output  south  M5     64     x 24.684   x 54.924    0.480
=======================  ======  =====  =====  =====  =========  ==========  ================

East edge: 0 pins.

================================  ====================  ==============================
north edge (input)                south edge (output)   x (um)
================================  ====================  ==============================
``ring_in_valid``                 ``ring_out_valid``    24.204
``ring_in_data[k]``, k = 0 to 63  ``ring_out_data[k]``  24.684 + 0.480 k (last 54.924)
================================  ====================  ==============================

===  =====  ===========  ======  =====  ================  ======  ==================
net  layer  straps run   straps  width  first strap edge  pitch   extent
===  =====  ===========  ======  =====  ================  ======  ==================
VDD  M9     north-south  10      1.600  x 6.880           21.600  y 1.071 to 246.519
VDD  M8     east-west    12      1.600  y 6.880           21.600  x 1.080 to 205.524
VSS  M9     north-south  10      1.600  x 4.280           21.600  y 1.071 to 246.519
VSS  M8     east-west    12      1.600  y 4.280           21.600  x 1.080 to 205.524
===  =====  ===========  ======  =====  ================  ======  ==================

.. End of the generated pin tables.

A column of eight copies is 8 x 247.590 = 1980.720 um tall. Since the copies
are identical and unmirrored, each ring output on the south edge of one copy
lies on the ring input of the same bit on the north edge of the copy below,
and the two pin shapes touch along the shared edge. The chip adds no wire
there. The northernmost copy's ring inputs are tied to an empty slot
(``ring_in_valid`` low), and the southernmost copy's ring outputs go to the
result collector. A slot takes two cycles through each copy, so the
northernmost copy's messages reach the collector 14 cycles after they leave
that copy.

Clocks
======

``clk`` enters at mid-height on the west edge on M6 and runs at 833 ps or
slower (release 1.3: 943 ps or slower). ``pclk`` runs at 10 ns or slower,
with no phase relation to ``clk``. Both trees are inside the block, and the timing models carry their
insertion delay, so the chip balances the ``clk`` pins of the eight copies
and not their registers.

The ring joint sets how far the pins may drift apart. The ring ports are
budgeted against the mean clock arrival at the block's registers with a
maximum of 330 ps and a minimum of 0, so each copy holds its own side of
the joint. ``make check-stack`` times two abutted copies from the models,
with the 28 ps and 8 ps of uncertainty and the 5% derates. ``STACK_SKEW``
(ps) delays the southern copy's ``clk`` pin, or the northern one's where it
is negative, and ``make stack-tolerance`` searches both ways to the
picosecond. The skew is nominal and the derate is applied on top of it.

.. list-table:: Clock and ring joint, run taps-1 (release 1.7)
   :header-rows: 1

   * - figure
     - value
   * - insertion delay of ``clk`` at SS (``make check-clocks``)
     - 290.1 ps (release 1.6: 301.2 ps)
   * - skew of ``clk`` at SS, SRAM clock pins counted
     - 52.9 ps (64.4 ps)
   * - north and south ring registers, arrival apart at SS
     - 6.6 ps (10.8 ps)
   * - joint slack with equal pins: setup at SS, hold at FF
     - +185.5 ps, +125.5 ps (+201.4 ps, +131.0 ps)
   * - joint slack with equal pins: hold at SS, setup at FF
     - +263.4 ps, +473.0 ps (+284.4 ps, +474.9 ps)
   * - southern ``clk`` pin may lag the northern one by
     - 119 ps (hold at FF fails at 120 ps, -0.5 ps); release 1.6: 124 ps
   * - southern ``clk`` pin may lead the northern one by
     - 176 ps (setup at SS fails at 177 ps, -0.3 ps); release 1.6: 191 ps

Release 1.1 allowed a lead of 330 ps. In release 1.2 ``ring_in_valid``
also enables the 64 data registers of the ring input, so that they rest
while the ring is empty, and its setup at SS is 136 ps shorter.

The chip's tree must keep every pair of neighbouring ``clk`` pins within
these bounds. They already allow the 28 ps and 8 ps of uncertainty, so they
compare with the chip's skew between the pins before its own uncertainty.

Resets
======

``rst_n`` resets the whole ``clk`` domain and the APB side's half of the
crossing, and ``presetn`` the APB side alone. Both are active low, assert
asynchronously and release through a two-flop synchronizer for each clock
that they reach. The minimum lengths are those of the specification,
section "Clocks and resets":

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
   * - ``rst_n``
     - 128 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - 4 ``pclk`` cycles

Both clocks must run while a reset is held, because the rest of the block
takes the synchronized reset on clock edges. The chip drives each pin from
a register or a reset controller, never from logic that can glitch. After
``rst_n`` software must set ``CONTROL.ENABLE`` before pairs are accepted,
and it gives each copy its own ``CONTROL.CHANNEL`` so that messages on the
shared ring can be told apart.

Inside the block, each path from the two pins is bounded by one period of
the clock that it reaches (833 ps to ``clk``, 10 ns to ``pclk``), counted
from the pin without the clock tree, and has no hold check. These bounds
are met in sign-off and stand in both hand-off SDC files, and ``make
views`` fails when a written file lacks one of them.

The timing models do not carry the bounds. They hold a setup arc for each
reset pin and each clock that it reaches (``rst_n`` to ``clk`` and
``pclk``, ``presetn`` to ``pclk``), on the rising edge only and with no
hold arc. These arcs are the plain recovery checks of the synchronizer
flops, with the clock tree inside. We found two reasons why the bounds
cannot be carried:

- The model writer takes every input check from the single-cycle
  requirement at the register's clock pin. It leaves out exceptions with
  ``-to`` or ``-through``, and in our sessions it also ignored a
  ``set_max_delay`` without ``-to``. Models written with the reset
  bounds restated from the pins alone, with and without
  ``-ignore_clock_latency``, had the same reset arcs to the last digit, and
  a 200 ps bound added from ``ring_in_valid`` left its setup arc as it was
  (scratch sessions at SS on the route-3 design).
- A Liberty constraint arc is measured against the arrival at its related
  clock pin, so the chip's clock latency always enters it. A bound counted
  from the pin without any clock tree has no arc type that expresses it.

Each copy synchronizes the release itself and meets its own bounds inside,
so the paths from the pins into the block need no timing at the chip. Two
outputs, however, fall asynchronously when a pin asserts, with no clock
edge in between: ``s_axis_tready`` when ``rst_n`` falls, and
``apb_pready`` when ``rst_n`` or ``presetn`` falls. Each is its ready
register ANDed with the reset synchronizers' outputs, so that no port
accepts a transfer while the logic behind it is in reset. If a copy's
``rst_n`` falls while its stream master runs on, the fall of
``s_axis_tready`` reaches the master's registers at a time set by the
chip's reset wiring, and the master can count a beat that the block did
not take, or the reverse; an APB master can likewise see ``apb_pready``
fall in the cycle in which it would complete a transfer. Meeting the
minimum lengths does not prevent that. For each pin the chip chooses one
of two ways:

- reset the copy's stream master and APB master together with the copy,
  as AXI4-Stream and APB expect of a shared reset, and set a false path to
  the pin for setup and hold; or
- drive the pin from a register in the clock of the master that sees the
  output, ``rst_n`` from a ``clk`` register for ``s_axis_tready`` and
  ``presetn`` from a ``pclk`` register for ``apb_pready``, and time the
  path from that register through the pin to the output instead of
  setting a false path. The timing models have no arc from a reset pin to
  an output, so this path is timed on the netlist with its parasitics.

The fall of ``apb_pready`` when ``rst_n`` asserts is asynchronous to
``pclk`` either way, so the APB master is reset with ``rst_n`` or has no
transfer open when it asserts. The minimum lengths hold in every case.

Constraints
===========

The block has two modes, and each hand-off SDC file holds the block's
constraints of one, with every port budget tied to the register nearest
the mean clock arrival at SS.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``scan_en``
     - clocks
     - port budgets, maximum (minimum 0)
   * - functional
     - ``gme_top_func.sdc``
     - 0
     - ``clk`` 833 ps, ``pclk`` 10 ns
     - stream 425 ps, ring 330 ps, APB 5.0 ns, scan ports as the stream
       (chain 15 as APB)
   * - shift
     - ``gme_top_shift.sdc``
     - 1
     - both 10 ns
     - 5.0 ns on every port

The files are for flat timing of the chip with the block's netlist and
parasitics. With the timing models the chip needs its own constraints for
the pins, which must leave the block its budgets.

Timing models
=============

Each model is written in a session of its own corner from the routed
design, its parasitics and the functional constraints. The constraints are
read without their port drivers, so no arc counts a driver; the chip's own
driver is timed at the chip. The models carry the block's derates in their
port checks, but not in their clock-to-output arcs, which take the chip's
derates like any cell. ``scan_en`` has no arc, since both modes hold it by
case analysis; its settling times are under Test. No port path passes an
SRAM.

``make check-views`` times every port arc of each model against the
routed netlist with its parasitics, both in OpenSTA, at three pairs of
input transition and output load (0 ps and 10 fF, 30 ps and 5 fF, 90 ps and
30 fF). The specification allows 10 ps.

.. list-table:: Models against the routed block, run taps-1 (release 1.7)
   :header-rows: 1

   * - corner
     - arc readings
     - worst difference
   * - SS
     - 4,365
     - -1.4 ps (``scan_out[9]``, late fall, 30 ps and 5 fF)
   * - TT
     - 4,365
     - -0.9 ps (``scan_out[9]``, early rise, 30 ps and 5 fF)
   * - FF
     - 4,365
     - +0.8 ps (``ring_out_data[54]``, late rise, 90 ps and 30 fF)

Not in the models or not checked:

- the reset bounds (see Resets) and the exceptions with ``-to`` or
  ``-through``, which all lie inside the block;
- the shift mode, which has no model;
- the tables between the three points, pin capacitance and pulse widths.

Test
====

``scan_en`` high selects shift for the whole block, with both clocks at
100 MHz, and ``scan_en`` must be low in functional operation. There are 16
chains, each in one clock domain: chains 0 to 14 in ``clk`` and chain 15 in
``pclk``. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The six
flops of the reset synchronizers are not on any chain. ``make scan-flush``
shifted every chain of the routed netlist in simulation, with both clocks
in phase and both resets high.

.. list-table:: Scan chains, run taps-1 (release 1.7)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 14
     - ``clk``
     - 856 to 857
   * - 15
     - ``pclk``
     - 47

``gme_top_scan.txt`` is written by ``scripts/scan_chains.py`` from the
routed netlist, with the tracing of the shift check, and is compared with
the record that the stitch step keeps. It is plain text. Lines starting
with ``#`` are comments, and the file's own header repeats this format.

.. code-block:: text

   design gme_top
   shift_enable scan_en 1
   chains 16
   chain I scan_in PORT scan_out PORT clock PORT edge rise|fall length N scan_out_inverted 0|1
     POSITION INSTANCE CELL INVERTED

Each ``chain`` line is followed by its flops, position 0 nearest
``scan_in``. ``INVERTED`` is 1 where the value held by the flop (its D
sense, the register's value in the RTL) is the complement of the bit
applied at ``scan_in``. ``scan_out_inverted`` is 1 where ``scan_out`` shows
the complement of the last flop's value. The scan flops have only an
inverted output (``QN``), which is why the polarity is listed for every
flop.

Both modes hold ``scan_en`` by case analysis, so sign-off times no path
from it. ``make scan-enable-timing`` lifts the case in the functional
constraints and times ``scan_en`` on the routed design as an input with no
external delay, against each clock, with the sign-off's uncertainty and
derates. Times count from the arrival at the pin (run scan-enable-1, on
taps-1's layout; the compact outline's are under Compact outline):

.. list-table:: ``scan_en`` to the SE pins of 12,889 scan flops and the 18 clock gates
   :header-rows: 1

   * - corner
     - clock
     - longest delay
     - settled before the rising edge at the clock pin
     - steady after that edge
   * - SS
     - ``clk``
     - 1,487.5 ps
     - 1,512.0 ps
     - 271.7 ps
   * - SS
     - ``pclk``
     - 660.0 ps
     - 710.8 ps
     - none
   * - FF
     - ``clk``
     - 735.4 ps
     - 750.4 ps
     - 162.7 ps
   * - FF
     - ``pclk``
     - 344.9 ps
     - 385.0 ps
     - none

So ``scan_en`` changes at least 1,520 ps before the next rising edge of
``clk`` and 720 ps before that of ``pclk``, and no sooner than 280 ps after
a rising edge of ``clk``. The longest delay ends at the test enable of the
verifier's clock gate. The tree was repaired for slew and load alone and
is not timed in sign-off. At 100 MHz these windows leave most of each
cycle, but at 833 ps ``scan_en`` cannot settle within one ``clk`` cycle,
so it changes with the clocks stopped or slowed.

Power
=====

``VDD`` and ``VSS`` are pins on M8 and M9 (tables above). The M9 straps
run north to south and the M8 straps east to west, 21.6 um apart for each
net, and the block connects them by vias at every crossing. Signals use M2
to M7 only.

The specification allows this flat block a static drop of 2% per rail.
Sign-off fed each net over all ten of its M9 straps, held at the supply
along their whole length. The chip grid is therefore assumed to feed every
M9 strap of both nets from above, through V9, along its length. The M8
straps are fed from M9 inside the block and need no connection from the
chip. The chip's own drop down to the M9 straps is not in the figures
below and comes on top of them.

.. list-table:: Power and drop, run taps-1 (release 1.7, estimates)
   :header-rows: 1

   * - figure
     - value
   * - power, workload at TT at 833 ps
     - 50.2 mW (releases 1.5 and 1.6: 50.0 mW, release 1.3 at 943 ps: 46.6 mW)
   * - static drop, worst rail
     - 1.21% (8.5 mV, ``VDD``; releases 1.5 and 1.6: 1.33%)

SRAM views
==========

The eight SRAMs are the kit's ``fakeram7_2048x39`` and ``fakeram_256x128``.
They have a typical Liberty view only, and their layout cells are empty in
the GDS. Sign-off adds the specification's power to each instance (3 mW for
a 2048x39 and 2 mW for a 256x128 when active). What rests on them is an
estimate:

- setup and hold on every path to and from an SRAM inside the block, which
  is timed with the typical view at every corner and twice the cells'
  derate, and the hold buffers placed at the SRAM inputs;
- the power and the static drop above;
- the GDS, which must get the real memories' layouts before tape-out.

The port arcs of the models, the ring joint and the pin tables do not rest
on the SRAM views.

Spare cells
===========

From release 1.5 the block holds 24 groups of spare cells, so that a
functional fix after tape-out can be made in metal and vias alone
(specification, section 15). Each group has four scan flops
(``SDFHx1_ASAP7_75t_R``), four each of NAND2, NOR2 and inverters, two each
of AO22, XOR2, AOI21, OAI21 and BUFx4 (LVT), and three tie cells. An
unused spare takes no part in the function: every input is tied low, every
output is open, and no unused spare flop is on the clock tree or a scan
chain. The chip sees them only as leakage (about 0.6 uW in all). In
release 1.6, 11 spares carry ``EVENTS.QUEUE_FULL``, and one of them is a
flop on the tree and on chain 12.

``gme_top_spares.csv`` is written by ``scripts/spare_map.py`` from the
final DEF. It has a row for each spare and tie: instance, master, group,
kind, the lower-left corner in um, orientation, the tie nets that hold
its inputs, and its state: ``free`` while every pin is on a tie net or
open, ``used`` once an ECO has connected it, or ``tie``. Release 1.6 used
11 spares of ``apb_north`` (specification, section 16); in release 1.7
every spare is free. A fix takes spares from the group nearest the logic that it
changes, cuts their inputs from the tie nets and routes them into the
logic on M2 to M7. No cell moves and no fill changes, so only the metal
and via masks from V1 to M7 are new; M8, M9 and the pins stay. A spare flop
joins a leaf of its registers' clock with fewer than 40 sinks and one
chain of its clock domain, and the test program must then take the new
scan chain file. ``make spare-rehearsal`` shows such a change on a copy of
the routed design, and sign-off's frozen check confirms that no base layer
moved.

Compact outline
===============

From release 1.8 the block also comes in a compact outline, at 66% utilization
against the standard outline's 56.9%, for chips where the area of the eight
copies counts more than drop-in with earlier releases (specification,
section 17). ``make views-compact`` writes its views into
``build/compact-views``, with the same files and names as the standard
views. Figures in this section are run compact-1's.

What equals release 1.7:

- Function, ports, registers and ``ID`` (474D4503). The RTL and the bench
  are the same files.
- Both modes' SDC files, but for the register that each budget names as its
  reference pin (``make views-diff REF_VIEWS=build/views
  VIEWS=build/compact-views``).
- Pin names, directions and layers, the rules of the pin sides (ring on the
  north and south edges at identical x, everything else on the west edge,
  the east edge empty), ``clk`` at mid-height, and the supply straps' width,
  pitch and offsets from the die's south-west corner.
- Scan: 16 chains, each in one clock domain, though the chains themselves
  are stitched anew (``gme_top_scan.txt``).

What differs:

- The outline, 192.078 um by 230.040 um (44,186 um2, against 51,153 um2),
  so a column of eight copies is 1,840.320 um tall.
- Every pin's place. The ring pins keep ``ring_*_valid`` at x 24.204 but
  step 0.384 um instead of 0.480 um. The north-band pins on M4 stand 0.288
  to 0.336 um apart, and the stream pins keep their pitch.
- Nine M9 and eleven M8 straps a net instead of ten and twelve.
- The port arcs. Compared within the loads and transitions that both
  models tabulate, the ring arcs moved by up to 110 ps at SS
  (``ring_in_valid``'s setup fell from 201.6 to 95.7 ps at the largest
  table point), and the scan outputs by more (``scan_out[7]`` clock to
  output -180 ps, ``scan_out[9]`` transition +260 ps at the largest load),
  since their last flops stand elsewhere. Every arc stays within its
  budget (sign-off's port checks), and the models stand within 1.1 ps of
  the routed block.
- The settling times of ``scan_en`` (see Test; run scan-enable-1 on
  compact-1's layout): at SS it settles 1,081.3 ps before a rising edge of
  ``clk`` at its pin and 861.9 ps before one of ``pclk``, and stays
  290.5 ps after a rising edge of ``clk`` (169.8 ps at FF). So ``scan_en``
  changes at least 1,090 ps before the next rising edge of ``clk`` and
  870 ps before that of ``pclk``, and no sooner than 300 ps after a rising
  edge of ``clk``.
- The static drop, 1.26% (8.8 mV) on ``VDD`` against 1.21%, with the same
  assumption of every M9 strap fed from above. The chip's own drop to the
  M9 straps comes on top, so the compact block leaves the chip grid
  0.05 points less of the 2%.

The compact copies cannot stand in one column with standard copies, since
the ring pins do not meet.

.. Pin tables of the compact outline generated by scripts/pin_table.py from gme_top.lef (make pin-table-compact).

Outline: 192.078 um wide and 230.040 um tall, origin at the
south-west corner. Positions are pin centres in um.

=======================  ======  =====  =====  =====  =========  ==========  ================
pins                     dir     edge   layer  count  bit 0 at   top bit at  spacing
=======================  ======  =====  =====  =====  =========  ==========  ================
``pclk``                 input   west   M4     1      y 227.820
``presetn``              input   west   M4     1      y 227.484
``rst_n``                input   west   M4     1      y 227.148
``scan_in[15:0]``        input   west   M4     16     y 7.164    y 226.812   13.152 to 34.896
``scan_out[15:0]``       output  west   M4     16     y 8.172    y 226.524   13.152 to 33.600
``apb_psel``             input   west   M4     1      y 226.188
``apb_penable``          input   west   M4     1      y 225.852
``apb_pwrite``           input   west   M4     1      y 225.564
``apb_paddr[11:0]``      input   west   M4     12     y 225.228  y 221.676   0.288 to 0.336
``apb_pstrb[3:0]``       input   west   M4     4      y 221.388  y 220.380   0.336
``apb_pwdata[31:0]``     input   west   M4     32     y 220.092  y 210.108   0.288 to 0.336
``apb_pready``           output  west   M4     1      y 209.772
``apb_pslverr``          output  west   M4     1      y 209.484
``apb_prdata[31:0]``     output  west   M4     32     y 209.148  y 199.164   0.288 to 0.336
``s_axis_tvalid``        input   west   M6     1      y 197.456
``s_axis_tready``        output  west   M6     1      y 196.368
``s_axis_tlast``         input   west   M6     1      y 195.280
``s_axis_tuser[16:0]``   input   west   M6     17     y 194.128  y 176.400   1.088 to 1.152
``s_axis_tdata[127:0]``  input   west   M6     128    y 175.312  y 32.592    1.088 to 3.072
``clk``                  input   west   M6     1      y 115.024
``scan_en``              input   west   M4     1      y 2.076
``ring_in_valid``        input   north  M5     1      x 24.204
``ring_in_data[63:0]``   input   north  M5     64     x 24.588   x 48.780    0.384
``ring_out_valid``       output  south  M5     1      x 24.204
``ring_out_data[63:0]``  output  south  M5     64     x 24.588   x 48.780    0.384
=======================  ======  =====  =====  =====  =========  ==========  ================

East edge: 0 pins.

================================  ====================  ==============================
north edge (input)                south edge (output)   x (um)
================================  ====================  ==============================
``ring_in_valid``                 ``ring_out_valid``    24.204
``ring_in_data[k]``, k = 0 to 63  ``ring_out_data[k]``  24.588 + 0.384 k (last 48.780)
================================  ====================  ==============================

===  =====  ===========  ======  =====  ================  ======  ==================
net  layer  straps run   straps  width  first strap edge  pitch   extent
===  =====  ===========  ======  =====  ================  ======  ==================
VDD  M9     north-south  9       1.600  x 6.880           21.600  y 1.071 to 228.969
VDD  M8     east-west    11      1.600  y 6.880           21.600  x 1.080 to 190.998
VSS  M9     north-south  9       1.600  x 4.280           21.600  y 1.071 to 228.969
VSS  M8     east-west    11      1.600  y 4.280           21.600  x 1.080 to 190.998
===  =====  ===========  ======  =====  ================  ======  ==================

.. End of the generated pin tables of the compact outline.

.. list-table:: Clock and ring joint of the compact outline, run compact-1
   :header-rows: 1

   * - figure
     - compact
     - standard (taps-1)
   * - insertion delay and skew of ``clk`` at SS, SRAM pins counted
     - 296.6 ps, 48.5 ps
     - 290.1 ps, 52.9 ps
   * - SRAM clock leads at SS
     - 17.8 to 34.1 ps
     - 21.4 to 37.6 ps
   * - north and south ring registers, arrival apart at SS
     - 6.7 ps
     - 6.6 ps
   * - joint slack with equal pins: setup at SS, hold at FF
     - +239.9 ps, +134.5 ps
     - +185.5 ps, +125.5 ps
   * - joint slack with equal pins: hold at SS, setup at FF
     - +272.7 ps, +507.4 ps
     - +263.4 ps, +473.0 ps
   * - southern ``clk`` pin may lag the northern one by
     - 128 ps (hold at FF fails at 129 ps)
     - 119 ps
   * - southern ``clk`` pin may lead the northern one by
     - 228 ps (setup at SS fails at 229 ps, -0.6 ps)
     - 176 ps

Not checked
===========

- The abutment of two copies was timed from the models only. No chip-level
  DRC, LVS or routing was run across the joint or along the column.
- The chip's clock tree, reset tree and supply grid are not known, so the
  figures above hold only within the stated assumptions.
