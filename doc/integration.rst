Integrating Tortosa-TXC
=======================

Tortosa-TXC is a hard block of 174.96 x 146.61 um that you place once for
each eight-port capture group, so the analyzer carries two copies. Capture
quad A feeds ports 0 to 3 on the west edge and quad B feeds ports 4 to 7 on
the east edge. The pair port to the trace writer is on the north edge. The
core clock from the PLL, the AHB-Lite slave and the scan ports are on the
south edge. The block holds its own clock muxes and reset synchronizers, so
you connect every clock and reset straight to its pin.

What the block does at its ports and registers is specified in the interface
specification (``interface.rst``), and the reasons behind its sizes and
budgets are in the design plan (``plan.rst``). This guide covers what you
need to place, connect and time the block in the chip. Figures measured on
the layout come from run r32, ``make signoff`` of commit ``42675dd`` from
a clean checkout with an empty build folder, from its own checks or from
the sign-off command on its database, and are marked with that run
(``runs/r32_release.rst``). The flow, RTL and constraints of ``42675dd``
are those of ``48cb46a``. The sign-off command passed on r32 and every one
of the project's own checks passed, so the block is signed off by r32.
Release 1.3 builds the block from mended RTL with the same ports, outline
and budgets. Its layout figures are not yet measured (see the release
notes).

Connections
-----------

Every signal pin sits on the die edge. The side pins are on M6 and the pins
of the north and south edges are on M5. The abstract obstructs M1 to M9 over
the whole outline, so no chip wire may cross the block, and the only pins
inside the outline are the M9 supply straps. The positions below are those
of r32's abstract, in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 22 28

   * - edge
     - pins
     - layer
     - position
     - connect to
   * - west
     - ``cap0_*`` (valid, null, header[95:0], timestamp[31:0])
     - M6
     - y = 114.6 to 131.2
     - capture quad A, port 0
   * - west
     - ``cap1_*``, ``cap2_*``, ``cap3_*``
     - M6
     - y = 84.3 to 100.8, 54.1 to 70.6, 23.9 to 40.4
     - capture quad A, ports 1 to 3
   * - west
     - tap_a_clk, tap_a_rst_n
     - M6
     - y = 73.4 and 73.3
     - quad A's forwarded clock and its reset
   * - east
     - ``cap4_*``, ``cap5_*``, ``cap6_*``, ``cap7_*``
     - M6
     - y = 104.3 to 120.8, 74.1 to 90.6, 43.7 to 60.2, 13.5 to 30.0
     - capture quad B, ports 4 to 7
   * - east
     - tap_b_clk, tap_b_rst_n
     - M6
     - y = 73.4 and 73.3
     - quad B's forwarded clock and its reset
   * - north
     - pair_data[127:0], pair_valid, pair_ready
     - M5
     - x = 87.3 to 99.7
     - trace writer
   * - south
     - core_clk, core_rst_n
     - M5
     - x = 20.4 and 20.5
     - PLL output, core reset
   * - south
     - hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0],
       hwdata[31:0], hready, hreadyout, hrdata[31:0], hresp
     - M5
     - x = 44.9 to 87.4
     - AHB-Lite fabric, as a slave
   * - south
     - scan_clk, scan_mode, scan_enable, scan_in[7:0], scan_out[7:0]
     - M5
     - x = 132.9 to 134.7
     - test controller
   * - over the block
     - VDD, VSS
     - M9
     - 17 straps each, see `Power`_
     - chip power grid

Each capture port's pins lie beside its own FIFO macro, from valid and null
at the south end through the header to the timestamp at the north end. Keep
each quad's data and its forwarded clock in one bundle from the quad to the
block, because the capture ports are timed against the clock at the block's
pin (see `Port budgets`_).

Drivers, loads and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was timed with every input, the clock pins included, driven by a
BUFx2_ASAP7_75t_R and with 5 fF on every output. Drive each input at least
that strongly and keep the load on each output near 5 fF. The Liberty views
leave the driving cell out, so your timer applies your own drivers and
loads to the block's arcs.

The capture ports have no backpressure. Each port may send one transfer in
every four tap cycles, and an enabled port that is idle should send a null
every fourth tap cycle, or the merge waits for it and the other ports can
overflow. How far one port's records may trail another's on arrival is
limited in the interface specification (Capture ports). pair_valid never
depends on pair_ready in the same cycle, and the block never drops a pair, so
the trace writer may hold pair_ready low for as long as it needs. While it does, the block stalls and its FIFOs fill, and
once they are full they drop and count records at the capture ports. The
order of the records after a long stall is given in the interface
specification (Merge order).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - frequency
     - source and pin
     - requirement
   * - core_clk
     - 1.0 GHz
     - chip PLL, south edge at its west end
     - rising edge only, timed with a 50% duty cycle
   * - tap_a_clk
     - 500 MHz
     - capture quad A, west edge
     - duty cycle 45% to 55%, forwarded beside its data, asynchronous to
       every other clock
   * - tap_b_clk
     - 500 MHz
     - capture quad B, east edge
     - as tap_a_clk
   * - hclk
     - 250 MHz
     - AHB fabric, south edge
     - rising edge only, asynchronous to core_clk
   * - scan_clk
     - 100 MHz
     - test controller, south edge
     - used only in shift mode

The PLL sits at the southwest corner, and the core_clk pin lies at the west
end of the south edge beside it, so the chip's clock route to the block is
short.

Each capture quad forwards its tap clock beside its data. The capture
registers take the data on the falling edge, because the data is valid from
0.9 ns after a rising edge at the pin until 0.1 ns after the next one. The
quad must therefore deliver a duty cycle between 45% and 55%. The func
constraints time both ends of that range. Between a rising and a falling
edge of one tap clock they add 100 ps of uncertainty, which gives 150 ps for
setup and 110 ps for hold on those edge pairs. The capture inputs' setup
slack in sign-off is therefore the figure at 45%, and their hold slack the
figure at 55%.

Three BUFx2 SLVT cells stand between each tap clock mux and its tree. They
clock every tap register later, which gives the capture inputs their setup
at the 45% end, and the capture hold, with more than 0.7 ns of slack, loses
the same amount. The tap clock figures below include them. In r32 the
worst capture input had +16.6 ps of setup at FF and +21.7 ps at TT (see
`Port budgets`_).

hclk clocks the AHB slave and the hclk half of the register bridge, and
nothing else. scan_clk feeds a clock mux at the root of each of the four
functional trees. With scan_mode at 1 the muxes select it, so in shift mode
scan_clk clocks every flop.

Every clock crossing inside the block is synchronized. A tap clock that
stops takes its quad's ports out of the merge until the quad's next tap
reset, or a core reset, has ended with the clock running (see the interface
specification, Stopped tap clock).

Clock figures of run r32
~~~~~~~~~~~~~~~~~~~~~~~~~

.. Every figure in this table comes from one run. Replace the whole table,
   and the run named above it, when a later run is recorded.

All figures are in ps from the clock pin, on extracted parasitics of r32's
detailed routes. Insertion is the late arrival of a rising edge at each
register clock pin, from the earliest to the latest register, with the FIFO
macros' clock pins included. It was measured by the hand-off report
(``make handoff``), and the project's clock tree check gives the same
figures for the four functional clocks. The mean arrival is the arrival at
the register that sign-off's port-budget procedure (``at_mean_arrival``)
takes as the clock's reference at that corner, the one nearest the mean of
every register's early and late arrival. It was read by the sign-off command
on r32's database. scan_clk is measured in shift mode with scan_enable left
free, so that the registers behind clock gates are clocked, and the other
clocks in functional mode.

.. list-table:: Clock figures, run r32
   :header-rows: 1
   :widths: 14 34 17 17 18

   * - clock
     - figure
     - SS
     - TT
     - FF
   * - core_clk
     - insertion
     - 260.7 to 315.0
     - 208.1 to 258.1
     - 181.0 to 229.7
   * -
     - skew
     - 54.3
     - 50.0
     - 48.7
   * -
     - mean arrival
     - 263.6
     - 211.7
     - 185.3
   * - tap_a_clk
     - insertion
     - 197.6 to 236.2
     - 149.8 to 181.6
     - 124.5 to 153.2
   * -
     - skew
     - 38.6
     - 31.8
     - 28.7
   * -
     - mean arrival
     - 210.1
     - 158.5
     - 131.8
   * - tap_b_clk
     - insertion
     - 202.6 to 247.6
     - 152.1 to 194.0
     - 125.2 to 166.4
   * -
     - skew
     - 45.0
     - 41.9
     - 41.2
   * -
     - mean arrival
     - 208.5
     - 157.7
     - 131.4
   * - hclk
     - insertion
     - 86.8 to 91.7
     - 66.5 to 71.3
     - 56.0 to 60.9
   * -
     - skew
     - 4.9
     - 4.8
     - 4.9
   * -
     - mean arrival
     - 81.7
     - 63.3
     - 53.8
   * - scan_clk
     - insertion (shift)
     - 160.8 to 406.9
     - 121.4 to 328.6
     - 100.7 to 288.5
   * -
     - mean arrival (shift)
     - 340.9
     - 269.7
     - 232.5

The specification limits core_clk insertion to 350 ps and the skew of every
tree to 80 ps at every corner. In r32 core_clk and every other functional
tree meet both at SS, TT and FF. scan_clk reaches the registers of all four
functional trees through their muxes, so its spread of 246.1 ps at SS (207.2
ps at TT, 187.8 ps at FF) is the difference between those trees. The
lockup latches of the scan chains (see `Scan`_) cover it. If you balance a
chip clock or a path against a tap tree, use the tap figures above. The
capture ports themselves need no balancing (see `Port budgets`_).

The Liberty views carry each tree as min and max clock-tree-path arcs of its
clock pin, and your timer uses those. OpenROAD's timing-model writer computes
them, so they are not the figures above (for core_clk at SS, 229.9 ps and
295.8 ps for a rising edge in r32).

Port budgets
------------

A budget is the part of the clock period that lies outside the block. The
capture ports count from the tap clock at its pin, because the quad
forwards that clock beside the data. Every other port counts from the mean
clock arrival at the block's registers, the mean arrival in the table above.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 24 24

   * - ports
     - mode
     - clock
     - budget
     - counted from
   * - ``cap0_*`` to ``cap3_*``
     - func
     - tap_a_clk
     - input 0.9 ns max, 0.1 ns min
     - rising tap_a_clk edge at its pin
   * - ``cap4_*`` to ``cap7_*``
     - func
     - tap_b_clk
     - input 0.9 ns max, 0.1 ns min
     - rising tap_b_clk edge at its pin
   * - pair_data, pair_valid
     - func
     - core_clk
     - output 0.4 ns max, 0 min
     - mean core_clk arrival
   * - pair_ready
     - func
     - core_clk
     - input 0.45 ns max, 0 min
     - mean core_clk arrival
   * - hsel, haddr, htrans, hwrite, hsize, hwdata, hready
     - func
     - hclk
     - input 2.0 ns max, 0 min
     - mean hclk arrival
   * - hreadyout, hrdata, hresp
     - func
     - hclk
     - output 2.0 ns max, 0 min
     - mean hclk arrival
   * - core_rst_n, tap_a_rst_n, tap_b_rst_n, hresetn, scan_in
     - func
     - none
     - at most 1.0 ns to the first register, no hold check
     - the pin
   * - every port except the clocks, scan_mode and scan_enable
     - shift
     - scan_clk
     - input and output 4.0 ns max, 0 min
     - mean scan_clk arrival

For the chip's timing this means the following.

* The capture ports need no clock balancing. The quad's forwarded clock
  and its data must reach the block's pins with the data valid from 0.9 ns
  after a rising edge at tap_a_clk or tap_b_clk until 0.1 ns after the
  next one. Any skew between the clock route and the data routes comes out
  of that window.
* For the pair port and the AHB port, the block behaves as if its
  registers were clocked at the mean arrival. If the trace writer's
  registers get core_clk at the block's mean arrival (263.6 ps after the
  core_clk pin at SS in r32), the route from pair_data to them, with their
  setup, may take 400 ps, and the route from them to pair_ready 450 ps. A
  trace writer clocked earlier loses the difference from those budgets. One
  clocked later gains it for setup, but then its hold needs that much delay
  on the route, because the minimum budgets are 0. The same holds for the
  AHB fabric against the block's mean hclk arrival.
* The reset pins have no timing relation to any clock. Each reset is
  released through a synchronizer in every domain that uses it.
* In shift mode every port has 4.0 ns in and out at 100 MHz against the
  mean scan_clk arrival, which is easy to meet.

Sign-off on r32's database gave these slacks at the ports, in ps, in func
mode. Each figure is the worst path that starts at an input of the group or
ends at one of its outputs, from sign-off's slack of every endpoint. The
reset pins are bounded by their 1.0 ns maximum delay and are left out.

.. list-table:: Port slack, run r32
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - capture ports
     - +34.8
     - +16.6
     - +745.1
     - +832.2
   * - pair port
     - +61.0
     - +264.9
     - +90.7
     - +32.8
   * - AHB port
     - +1,283.8
     - +1,616.0
     - +42.2
     - +11.0

The capture ports' setup is timed at the 45% end of the duty cycle and their
hold at the 55% end, with the tap tree delay included. The worst capture
input is cap7_header[1] at SS and cap0_header[57] at FF, which also has the
block's worst setup at FF. The pair port's worst setup at SS is pair_ready
into a clock gate enable of the output queue, and its worst hold at FF is
pair_ready into the queue's read pointer.

Resets
------

Each reset is active low, asserts asynchronously and may be asserted at any
time and for any length. It is released through a three-stage synchronizer
in its own domain, which holds the domain's flops in reset for the first
three clock edges after the release. A reset therefore needs no running
clock while it is asserted, but its clock must run after the release for the
domain to leave reset. A reset of one domain alone leaves the others
running, and no port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - alone, it
     - first access after it ends
   * - core_rst_n
     - clears the merge, the table, the queues, every register and the
       bridge's hclk half, empties all eight FIFOs and withdraws pair_valid
       from the first core_clk edge. Captures are ignored and not counted.
       An AHB transfer that has not ended by the third rising hclk edge
       after core_rst_n falls, and every later one, gets ERROR.
     - An AHB transfer whose address phase is sampled before the fifth
       rising hclk edge after the release gets ERROR, and the slave takes
       transfers from that edge. Every register holds its reset value, so
       all ports are disabled until you write CONTROL.
   * - tap_a_rst_n
     - empties the FIFOs of ports 0 to 3, which is a loss, and takes those
       ports out of the merge. Ports 4 to 7, the pair port, the registers
       and the AHB slave carry on.
     - An AHB access in the first cycle after the release completes
       normally. Enabled ports 0 to 3 take records from the twentieth rising
       tap_a_clk edge after the release. QUAD_A_STOPPED is cleared.
   * - tap_b_rst_n
     - the same for ports 4 to 7
     - the same for ports 4 to 7, with QUAD_B_STOPPED
   * - hresetn
     - clears the AHB slave and the bridge's core half. From the second
       rising hclk edge after hresetn falls, hreadyout is high and hresp is
       OKAY. Capture, pairing and the registers carry on.
     - A transfer that starts before the fifth rising hclk edge after the
       release gets ERROR, and the slave takes transfers from that edge on.
       The registers keep their values.

You may release the four resets in any order and at any time. Each FIFO's
two sides leave reset together through a handshake, so a quad's ports join
the merge only once both its tap reset and core_rst_n have ended, whichever
comes last. Release a tap reset only with its tap clock running, because a
quad whose clock does not run after its reset is found stopped again.

At power-up, assert all four resets, start the clocks and release the resets
in any order. Let the first AHB address phase be sampled no earlier than the
fifth rising hclk edge after the later of core_rst_n and hresetn rises, or
repeat a transfer that gets ERROR. Then write TIMEOUT if you need a timeout
other than the reset value of 2^20 ns, and write CONTROL with the port roles
and enables. A write takes effect in the core domain before its AHB transfer
completes.

After a core reset alone, software must write CONTROL again, because every
register is back at its reset value. After a tap reset or an hclk reset
alone, the registers keep their values and nothing needs to be written
again. Inserts and pairs are flagged ambiguous for up to one timeout after
a tap reset, because records were lost.

Scan
----

The flow replaces every functional flop with a scan flop and stitches eight
chains by placement, from scan_in[N] to scan_out[N]. Each chain begins with
its share of the falling-edge capture registers of the tap trees, followed
by rising-edge flops in the order tap_a_clk, hclk, core_clk and tap_b_clk
from west to east. The reset synchronizers (24 flops without a scan twin)
stay off the chains.

.. list-table:: Scan chains, run r32
   :header-rows: 1
   :widths: 10 12 14 40 24

   * - chain
     - flops
     - lockup latches
     - trees in order
     - scan_out against scan_in
   * - 0
     - 1,603
     - 2
     - tap_a_clk, hclk, core_clk
     - inverted
   * - 1 to 3
     - 1,603 each
     - 0
     - tap_a_clk, core_clk
     - inverted
   * - 4 to 6
     - 1,603 each
     - 0
     - tap_b_clk, core_clk
     - inverted
   * - 7
     - 1,602
     - 1
     - tap_b_clk, core_clk, tap_b_clk
     - not inverted

The chains hold 12,823 flops in all. The build writes the table to
``build/txc/reports/scan_chains.rpt``. Each flop passes its bit from SI to
QN, so a chain with an odd number of flops inverts. The chains were stitched
at placement in r32. The scan shift check of r32 traced
the polarity above in the final netlist, and its simulation then passed on
all eight chains.

A DLLx1 lockup latch sits wherever a chain passes from one rising-edge tree
to another, clocked by the launching flop's clock, because the trees'
insertion delays differ. A falling-edge flop that feeds a rising-edge flop
of another tree already has half a cycle and needs no latch. That is why
chains 1 to 6 cross from a tap tree to core_clk without one.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - mode
     - scan_mode, scan_enable
     - behaviour
   * - func
     - 0, 0
     - normal operation. scan_out is held at 0, and scan_in is ignored.
   * - shift
     - 1, 1
     - scan_clk at 100 MHz clocks every flop through the four clock muxes.
       The reset synchronizers are held released, the memory enables are
       held off and every clock gate is open.

scan_mode must be static in each mode. If you do not use the chains, tie
scan_mode and scan_enable low. The test controller shifts at 100 MHz at
most, and each load or unload takes 1,603 scan_clk cycles.

Only shift is timed, and no capture cycle is. The block has no SDC for
scan_mode at 1 with scan_enable at 0, the scan shift simulation simulates no
capture cycle, and no pattern has been generated. In r32, shift mode had a
setup slack of +494.9 ps at SS and a hold slack of +6.0 ps at FF (sign-off).

Power
-----

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails,
straps on M5, M6 and M7, M5 straps over every macro, and M8 and M9 straps.
M8 and M9 carry power only, and the M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - layer
     - direction
     - width
     - pitch
     - use
   * - M9
     - vertical
     - 1.6 um
     - 10 um
     - pins. VDD at x = 8.36 + 10k um and VSS at x = 3.36 + 10k um (k = 0
       to 16), over the full height of the core
   * - M8
     - horizontal
     - 1.6 um
     - 10 um
     - power only, under the pins

Connect your grid to every M9 strap of each net.

Sign-off fed each rail along the whole length of every one of its M9
straps, because ``signoff/txc.toml`` names no feed points. The plan assumed
the chip's bumps to be 16 um pads on a 50 um pitch for each rail, but no run
has modelled them. The figures below therefore assume a grid above the
block that holds every M9 strap at the supply voltage.

The specification limits the static drop to 3% of each rail. The drops of
the levels of a hierarchy add, so the limit has to be shared out between
your grid, from the bumps to the M9 straps, and the block's grid below them.
Sign-off of r32 held the block's part alone to 3%. If the 3% is to hold for
the sum, your grid may drop at most the rest, 1.77% on VDD and 1.91% on VSS.

.. list-table:: Power and static drop, run r32 (estimates)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - power at TT on the workload run
     - 80.0 mW
   * - of which in the ten macros
     - 61.2 mW
   * - of which in the clock network
     - 10.9 mW
   * - static drop on VDD
     - 1.23% (8.6 mV of 0.7 V)
   * - static drop on VSS
     - 1.09% (7.65 mV)

The macro power is each macro's own Liberty power at the workload's activity
with the specification's figures added, 5 mW for each 256x128 table way and
1.5 mW for each 64x64 FIFO (``signoff/txc.limits.toml``). In r32 that gave
7.8 mW for each table way and 5.7 mW for each FIFO. Every power and drop
figure here is an estimate, because the macros have only a typical view.

Estimates
---------

The two memory macros, ``fakeregfile_64x64`` for the FIFOs and
``fakeram_256x128`` for the table ways, have only a typical timing and power
view (0.218 ns clock to output, 0.05 ns setup and hold). Sign-off derates
them by 10% at every corner. Every figure that rests on them is an estimate.
These are the following.

* Timing of every path that starts or ends at a macro pin. This covers the
  table's read cycle from the way outputs through the compare to the way
  inputs, which is the block's longest path, the FIFO reads into the
  prefetch buffers and the FIFO writes on the tap clocks. In r32 the worst
  such endpoint had +105.9 ps of setup at SS (a table way's we_in) and
  +24.0 ps of hold at FF (a FIFO's raddr_in[4]).
* The Liberty views' arcs through those paths.
* The power and the static drop.

When the macros get corner views, these figures must be measured again.

Views
-----

``make views`` builds the hand-off views from the final database in
``build/txc/views/``, after the layout in ``build/txc/final.gds``. It runs
every stage whose inputs have changed first, so in a new clone it takes the
design from synthesis to GDS. With 12 threads that took 84 minutes in
r32, 47 up to detailed routing and 37 from the ECO stage to the GDS, and
the views took 4 minutes more. The views are not kept in the repository.
Those of this release are the ones that run r32 built from commit
``42675dd``, and they are signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``final.gds``
     - the layout with filler cells
   * - ``txc_top.lef``
     - the abstract, with the pins above and M1 to M9 obstructed over the
       outline
   * - ``txc_top.v``
     - the netlist, without filler and tap cells
   * - ``txc_top_SS.lib``, ``txc_top_TT.lib``, ``txc_top_FF.lib``
     - timing models of func mode, one corner each, with the clock-tree
       arcs of each clock pin
   * - ``txc_top_SS.spef``, ``txc_top_TT.spef``, ``txc_top_FF.spef``
     - the extracted routed wires
   * - ``txc_func.sdc``, ``txc_shift.sdc``
     - the constraints of both modes, with each port budget tied to its
       reference register

The kit's extraction rules hold one process corner, so the three SPEF files
carry the same parasitics, and the corner's Liberty sets the delays. The
Liberty views are written from the func constraints without the input
driving cell. Shift mode has no timing model, so time it at chip level from
the netlist, the SPEF and ``txc_shift.sdc``.

The reference registers in the SDC views are those that the flow's OpenSTA
session picks at SS. In shift mode that session leaves scan_enable free, so
the registers behind clock gates count towards the reference, as they do in
sign-off. In r32 the reference register of ``txc_shift.sdc`` was clocked
4.8 ps before sign-off's reference at SS and 4.3 ps before it at FF, so the
view's shift-mode budgets at the ports lie within a few ps of sign-off's.

Open items
----------

The sign-off command read SIGNOFF PASS on r32's database, with 28 checks
passed, and every one of the project's own checks passed on r32, the clock
tree check included. The block is therefore signed off. The known
weaknesses are listed in the release notes (``release_notes.rst``). Those
that matter most at chip level are these:

* Balance the trace writer's clock to the block's mean core_clk arrival
  (263.6 ps at SS in r32).
* No scan capture cycle is timed.
* Every figure on a macro path, the power and the static drop are
  estimates.
