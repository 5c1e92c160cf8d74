==============================
Citrine-SRP integration notes
==============================

Citrine-SRP is the surveillance receive processor, hardened as one flat block
of 1,982.915 by 2,571.79 um on sky130_fd_sc_hd with eight OpenRAM SRAM
macros. It has its own clock controllers, scan chains and supply grid, and you
place it in the chip as a macro. These notes tell you how to read its views, how
its pins and supplies meet the chip, what its clocks, modes, resets and test
protocol need from the chip, and what is still open. The port behaviour is in
the interface document and the algorithms in the specification.

Views
-----

``make views`` builds every view from the final database of a run into
``build/citrine_srp/handoff/``. ``make views_commit`` copies the views that the
repository keeps into ``handoff/``, and sign-off holds those equal to a fresh
build (``[[rebuilt]]`` in ``signoff/citrine_srp.toml``, Liberty figures within
1%). The GDS, the netlists and the SPEF are built, never committed.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 34 10 44

   * - View
     - File
     - In handoff/
     - Written by
   * - GDS
     - ``citrine_srp.gds``
     - no
     - the final stage (flow/gds.py), copied; the kit's cell and SRAM layouts
       are merged in, and the top cell is ``citrine_srp``
   * - netlist
     - ``citrine_srp.v``, ``citrine_srp.pwr.v``
     - no
     - flow/handoff_netlist.tcl, without and with the ports vccd1 and vssd1
   * - LEF
     - ``citrine_srp.lef``
     - yes
     - flow/handoff_layout.py
   * - pin order
     - ``citrine_srp.pins.csv``
     - yes
     - flow/handoff_layout.py
   * - Liberty
     - ``citrine_srp.ss_100C_1v60.lib``, ``.tt_025C_1v80.lib``,
       ``.ff_n40C_1v95.lib``
     - yes
     - flow/handoff_timing.tcl, one session a corner
   * - SPEF
     - ``citrine_srp.ss_100C_1v60.spef`` and the same for tt and ff
     - no
     - flow/handoff_extract.tcl, one session a corner
   * - SDC
     - ``citrine_srp.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - yes
     - flow/handoff_sdc.tcl

The views in ``handoff/`` are release 1.1's, built by ``make views`` from
signoff-14's final database (runs/signoff-14.rst), and ``signoff``'s rebuilt
check holds the committed files equal to that build's. ``make views`` takes
about 15 minutes at 4 threads.

Reading the views
~~~~~~~~~~~~~~~~~

Read the LEF after the platform's technology LEF
(``$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef``). The macro is
``CLASS BLOCK`` with its origin at the lower left corner of the die. The signal
pins are the pins as placed, and the supply pins are described below. li1 and
met1 to met4 are obstructed over the whole die except a minimum spacing around
each pin. met5 holds nothing but the supply straps, which are pins, so you may
route met5 between them. Each signal pin carries the ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` of the cells on its net inside the block, where they have
any. The block's own
wire from the pin to those cells is not stated, so the antenna sums of your
nets leave it out.

Each Liberty file models the block in functional mode at one corner. It was
written by ``write_timing_model`` in an OpenROAD session with only that corner
loaded, on the parasitics of that corner, from the flat func constraints
without their driving cells, with clocks propagated. A driving cell would put
its own delay into every arc, so your drivers are timed at the top. Each clock
pin instead carries the transition that the specification's neighbor, a buf_4,
gives it at that corner (at ss 0.156 ns rising on clk_core, 0.145 on clk_fe and
0.187 on scan_clk), measured in a session of its own before the model is
written. ``write_timing_model`` sets the SDC's derates aside while it
characterizes, so its setup and hold values would be nominal. The script
replaces the setup and hold value of every input with a port budget by that
input's margin with the 5% derates on, measured on the flat block in the same
session at seven transitions of the input pin (0.01 to 1.5 ns), so that each
check is a table over the pin's transition. The clock-to-output tables stay
nominal, so your top-level derate applies to them as to any cell. vccd1 and
vssd1 are ``pg_pin`` groups at the corner's voltage.

The models leave these out:

* shift and capture mode: scan_clk has no arcs, and the capture pulses and the
  case analysis of the test modes are not modeled,
* the crossings between clk_fe and clk_core, which are bounded inside the block
  by ``set_max_delay -ignore_clock_latency``,
* the bounds on the reset pins, the capture triggers and the scan data ports in
  func, which are ``set_max_delay`` bounds inside the block; the model gives
  these pins plain setup and hold arcs against their clocks, which are no
  budget,
* the transition at the clock pins: the model's arcs hold for the neighbor's
  transition stated above, and its clock-to-output delays depend on the load
  only; a clock pin driven much faster or slower than the neighbor moves the
  block's latency (the dlclkp_4 at the head of each controller is about
  0.06 ns slower at ss behind 0.156 ns than at a sharp edge).

Each SDC file is one flat file per mode, written by ``write_sdc`` after
``constraints/<mode>.sdc`` was read on the final database with the parasitics
of all three corners. The port budgets count from the mean clock arrival at the
block's registers, so each port delay names the register nearest that mean at
every corner with ``-reference_pin``. These pins exist in the block's netlist.
With the Liberty model in place of the netlist, add the reference register's
clock arrival (see Clocks) to an input delay and subtract it from an output
delay. The files keep the specification's neighbor, ``set_driving_cell
sky130_fd_sc_hd__buf_4`` on every input and 20 fF on every port.

The SPEF files were extracted with OpenRCX and the kit's rules for each corner
(``rules.openrcx.sky130A.max.calibre`` at ss, ``nom`` at tt and ``min`` at ff,
in ``$PDK_ROOT/sky130A/libs.tech/openlane``), with the platform's resistance
for each cut. For flat timing of the chip, read the netlist under its instance
and each SPEF with ``read_spef -path``.

Pins
----

Signal pins are on met2 (0.28 um wide) and met3 (0.3 um wide) at the die edge. The pin
order table lists every port with its edge, layer, order along the edge and
position. Order counts from the west end on the north and south edges and from
the south end on the east and west edges, for signal pins and supply pins
apart.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Pins
     - Position, um
   * - west
     - met3
     - adc_i, adc_q, adc_chan, adc_valid, clk_fe, rst_fe_n, scan_fe_out
     - y = 1,261.06 to 1,310.02, clk_fe at 1,285.54
   * - west
     - met3
     - scan_fe_in
     - y = 1,667.70 to 1,682.66
   * - north
     - met2
     - bus_in[0] to bus_in[71], bit 0 at the west end
     - x = 701.27 to 864.57, 2.3 apart
   * - south
     - met2
     - bus_out[0] to bus_out[71], each straight below its bus_in bit
     - x = 701.27 to 864.57
   * - east
     - met3
     - scan_core_in
     - y = 50.66 to 81.94
   * - east
     - met3
     - rst_core_n, scan_trigger_fe, scan_trigger_core, scan_mode, scan_en,
       scan_core_out
     - y = 786.42 to 824.50
   * - east
     - met3
     - scan_clk, clk_core
     - y = 1,275.34 and 1,285.54
   * - east
     - met3
     - host_rx_*, host_tx_*, host_alarm, xmtr_step, xmtr_trigger
     - y = 1,741.14 to 1,841.78

The display bus passes the neighbor's bit order straight through the block.
The other buses are placed by the pin placer in no bit order, and the table
gives the place of each bit.

Supply pins
~~~~~~~~~~~

The block's supply pins are its met4 and met5 straps that reach the die edges,
each 1.6 um wide, the whole strap being the pin. The met5 straps run from the
west edge to the east edge every 54.4 um. The met4 straps that run from the
north edge to the south edge stand in the bus channel, in the gap between the
two east macro columns and along the east edge. Other met4 straps of the block
end inside it and are obstructed.

.. list-table:: Supply straps, centre lines from the block's origin
   :header-rows: 1
   :widths: 10 45 45

   * - Net
     - met4, north and south edges
     - met5, east and west edges
   * - vccd1
     - 6 straps at x = 717.32, 771.72, 826.12, 1,370.12, 1,914.12 and
       1,968.52 um
     - 46 straps at y = 65.28 + 54.4 k um, k = 0 to 45
   * - vssd1
     - 5 straps at x = 744.52, 798.92, 853.32, 1,397.32 and 1,941.32 um
     - 47 straps at y = 38.08 + 54.4 k um, k = 0 to 46

Your grid meets the block where it continues these lines. Vertical met4 straps
on the block's met4 lines end on its north and south edges, and horizontal met5
straps on its met5 lines end on its east and west edges or run on over the
block along its straps. Both nets repeat every 54.4 um, vccd1 on the lines
10.12 + 54.4 k um in x and 10.88 + 54.4 k um in y from the block's origin, and
vssd1 half a pitch later.

Static IR drop is limited to 3% per rail, 48 mV at 1.60 V, as the block's
share, because the chip grid's drop up to the block's pins adds to the block's
own. signoff-14 measured 0.41% (6.53 mV on vssd1, 6.50 mV on vccd1) at ss,
1.60 V and 100 C, at the workload's power. Each rail was fed only where your
grid meets it: the met5 straps at their west and east ends (x = 0.8 and
1,982.115 um) and the met4 straps of the table at their south and north ends
(y = 0.8 and 2,570.99 um), 104 points a rail (signoff/citrine_srp.power.toml).
The chip's own drop to those points must be added to it.

Clocks
------

clk_fe and clk_core are asynchronous to each other, and both must run during
either reset. scan_clk clocks every scan flop in shift only. Each fast clock
passes its own controller at the port before its tree, and the controller's
delay counts in the insertion.

.. list-table:: Clocks as built in signoff-14 (tools/clock_tree_report.py, ss, the kit's maximum extraction, memory pins included)
   :header-rows: 1
   :widths: 20 10 14 14 14 14 14

   * - Clock
     - Port
     - Period, ns
     - Controller, ns
     - Insertion, ns
     - Skew, ns
     - Limits, ns
   * - clk_fe
     - west
     - 10.416
     - 1.461
     - 3.006
     - 0.206
     - 3.5, 0.6
   * - clk_core
     - east
     - 12.5
     - 1.201
     - 3.380
     - 0.389
     - 3.5, 0.6
   * - scan_clk in shift
     - east
     - 40
     - 1.832
     - 3.415
     - 0.389
     - 3.5, 0.6

The latest sink of clk_core and of scan_clk is the clock pin ``clk1`` of
``u_track_range.u_macro``.

Balance your tree against these figures, so that the chip's registers that
exchange data with the block are clocked where the block's port budgets
assume. Each budget counts from the mean arrival at the block's registers,
which the SDC files name by a reference register. The acceptance check reads
their arrivals on the flat block at each corner, late and early, and the
Liberty models state each clock's latest and earliest sink from the pin,
without derate or driver delay, at the neighbor's transition on the pin.

.. list-table:: Clock arrival in func and capture mode, ns (signoff-14, hand-off parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reference register, or model figure
     - ss
     - tt
     - ff
   * - clk_fe, ``detected_east_west[15]_reg/CLK``, late and early
     - 2.857, 2.582
     - 1.579, 1.428
     - 1.060, 0.959
   * - clk_core, ``u_threat_detector.vertical_product_ra[9]_reg/CLK``, late and early
     - 3.096, 2.798
     - 1.710, 1.547
     - 1.122, 1.015
   * - clk_fe ``max_clock_tree_path`` in the model
     - 2.755
     - 1.513
     - 1.010
   * - clk_core ``max_clock_tree_path`` in the model
     - 3.103
     - 1.719
     - 1.111

The model figures are from the rising edge in handoff/'s models.
The earliest sinks in the models (``min_clock_tree_path``, 0.12 to 0.38 ns)
are the controllers' own flops, which sit ahead of the trees. In shift the reference
register of scan_clk is ``u_reply_path.u_degarbler.r_mine[0]_reg/CLK``.

Modes
-----

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 10 10 9 21 30 20

   * - Mode
     - scan_mode
     - scan_en
     - Clocks at the flops
     - Port budgets
     - Other bounds
   * - func
     - 0
     - 0
     - clk_fe, clk_core
     - ADC inputs 4.2 ns on clk_fe; host inputs and outputs 5.0 ns,
       transmitter outputs 5.6 ns, bus inputs and outputs 6.2 ns on clk_core;
       -min 0 ns
     - crossings, resets and triggers 10.416 ns; scan data ports 30 ns
   * - shift
     - 1
     - 1
     - scan_clk through both controllers
     - scan data ports and the functional outputs 10 ns on scan_clk, -min 0 ns
     - functional inputs 30 ns; resets and triggers 10.416 ns
   * - capture
     - 1
     - 0
     - clk_fe, clk_core, two pulses of one of them per trigger
     - as in func
     - as in func

Every mode creates clk_fe, clk_core and scan_clk on their ports, with setup
uncertainty of 0.30, 0.35 and 1.2 ns and hold uncertainty of 0.05 ns, 5%
derates on cells and nets, 10% on the memories, and a 0.5 ns transition
limit. The crossings and the asynchronous inputs are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. In
capture the crossings keep the functional bounds, because a pattern pulses only
one domain. In shift the functional inputs are held to 30 ns only, since every
scan flop takes its scan input and no register captures them.

Resets
------

rst_fe_n and rst_core_n are active low, assert asynchronously and are released
through a two-flop synchronizer in their own clock. Hold each low for at least
100 ns with both clocks running. That covers the other domain's three-flop peer
reset synchronizer and a cleared handshake returning through a four-stage
synchronizer, 87.5 ns in the slower clock, with 12.5 ns of margin. A domain
leaves reset at the second rising edge of its own clock after its pin rises, or
the third when the pin rises close to an edge.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Own domain
     - Other domain
   * - rst_fe_n
     - every clk_fe flop with a reset clears, the front-end thresholds return
       to their reset values, the open window is lost and ADC samples are
       ignored
     - the core sides of the crossings clear, the open window is voided with a
       flag, STATUS_FLAGS.fe_in_reset reads 1, and the core sends the whole
       front-end configuration again after the reset
   * - rst_core_n
     - the registers return to their reset values (CONTROL.run = 0),
       host_alarm clears, the host parser hunts for a header, host_rx_ready,
       host_tx_valid and xmtr_trigger stay 0
     - the front-end sides of the crossings clear, the open window and any
       pulse or message in progress are aborted

No port accepts a transfer while the logic behind it is in reset. bus_pipe has
no reset, so bus_out keeps following bus_in two clk_core edges later through a
core reset while clk_core runs. While scan_mode is high the reset pins reach
their domains directly, and the tester holds both high through shift and
capture.

Scan and capture
----------------

Every functional flop is a scan flop except the clock controllers' own. Chain i
of a domain runs from ``scan_fe_in[i]`` to ``scan_fe_out[i]`` or from
``scan_core_in[i]`` to ``scan_core_out[i]``, and the scan outputs are held low
while scan_mode is low.

.. list-table:: Scan chains (signoff-14)
   :header-rows: 1
   :widths: 16 12 16 20 36

   * - Domain
     - Chains
     - Flops
     - Flops a chain
     - Ports
   * - clk_fe
     - 12
     - 3,099
     - 250 to 259
     - scan_fe_in[11:0], scan_fe_out[11:0], west edge
   * - clk_core
     - 24
     - 6,786
     - 277 to 283
     - scan_core_in[23:0], scan_core_out[23:0], east edge

To shift, set scan_mode and scan_en high and run scan_clk at up to 25 MHz. The
tester drives the scan inputs and strobes the outputs 10 ns after scan_clk at
the pins. bus_out and the host outputs toggle with the chain data.

A capture pattern runs as follows:

1. With scan_clk held low, lower scan_en. scan_mode stays high for the whole
   test, and scan_en must be low whenever scan_mode changes.
2. Raise one of scan_trigger_fe and scan_trigger_core. Its controller
   synchronizes the trigger and, once it has selected its functional clock,
   gives exactly two pulses at the functional rate. A trigger that comes
   earlier waits, and a trigger during a burst is ignored. The other domain's
   clock stays stopped, so no crossing is captured.
3. Wait at least 125 ns after the later of the scan_en fall and the trigger's
   rise, then, with scan_clk held low, raise scan_en and shift the result out.
   An earlier rise can cut or remove a capture pulse, or leave the trigger
   pending so that the next pattern gets four pulses. The interface document's
   Clocks and test derives the wait.

Memory timing
-------------

All eight SRAM macros have a typical Liberty view only (TT, 1.8 V, 25 C). The
block's timing through them uses that view at every corner under a 10% derate,
so every figure through a memory is an estimate, in the block's sign-off and
in these views. No port path passes a memory, since every interface port is
registered at the pin.

Acceptance check
----------------

``tools/integration_check.py`` reads the views as you will. ``make
integration_check`` runs it, and ``make signoff`` runs it after the views with
its self-test. It checks that:

* the technology LEF and the block's LEF read in OpenROAD, the macro is a
  BLOCK, and every netlist port has one LEF pin with its direction, on met2 to
  met4, at one die edge, on the edge, layer, place and order that the pin
  order gives,
* bus_in runs in bit order from west to east and each bus_out bit lies
  straight below its bus_in bit,
* vccd1 and vssd1 are supply ports of the netlist with supplies, and each of
  their pins is a 1.6 um strap on met4 or met5 on its net's grid line, reaching
  the edges where your grid meets it, as listed in the pin order,
* met1 to met4 are obstructed except around the pins, and no obstruction
  covers a pin,
* the GDS has the one top cell ``citrine_srp`` of the LEF's size,
* each Liberty file has the netlist's ports with their directions and the two
  supplies, and each SDC file is flat and creates the three clocks,
* at each corner, a generated test top that instantiates the block by its LEF
  and Liberty, under the block's func SDC moved to the top's ports, gives
  every port with a budget the setup and hold slack that the flat block gives
  with its netlist, its SPEF and the same SDC, within 0.1 ns.

The tolerance of 0.1 ns is set by what the model leaves out on purpose. The
flat block is timed behind the specification's buf_4 drivers, whose delay over
the pin's net the test top computes on a lumped load, and the model's input
tables are interpolated between measured transitions. On signoff-12's views the
check failed at ss: the model was 0.110 ns optimistic for host_rx_valid's setup
and 0.102 ns pessimistic for host_rx_data[21]'s hold. Those views had been taken
at sharp edges on every pin. Behind the neighbor's buf_4, host_rx_valid's input
buffer sees 0.42 ns at ss and its path to the register is about 0.1 ns longer
than at a sharp edge, which the single setup value left out; and clk_core's
0.156 ns edge makes the controllers' dlclkp_4 about 0.06 ns slower, which the
model's clock arcs left out. views-1 takes both into the models, as described
above. On release-1.0's views the model had been up to 0.070 ns optimistic at
the outputs at ss. The tolerance still fails the nominal setup and hold values
that ``write_timing_model`` writes, which were 0.13 to 0.38 ns optimistic at ss
on every input, and a fast model that carries the slow corner's delays
(xmtr_trigger's clock-to-output at 24 fF is 2.43 ns at ff and 6.95 ns at ss).

On handoff/'s views, the check gave, for the 484 port checks at each corner
(model against flat, positive where the model is optimistic):

.. code-block:: text

   integration_check: ss_100C_1v60: 484 port checks compared, model against flat worst setup -0.020 ns (host_rx_data[8]), hold +0.016 ns (host_rx_data[8])
   integration_check: tt_025C_1v80: 484 port checks compared, model against flat worst setup -0.013 ns (host_rx_data[8]), hold +0.007 ns (bus_in[2])
   integration_check: ff_n40C_1v95: 484 port checks compared, model against flat worst setup -0.008 ns (host_rx_data[8]), hold -0.003 ns (bus_in[1])
   integration_check: PASS

The worst port is now an input whose pin net is long: the model reads its
hold up to 0.016 ns optimistic at ss. The flat session and the model's own
session compute the slew along that net from a ramp slightly differently
(0.186 ns at the input buffer for 0.2 ns at the pin from the netlist, more
from the database); this is not traced further and stays inside the
tolerance.

Its self-test plants four faults in a copy of the views (bus_in[5] moved to
met3 in the LEF, one vccd1 met5 strap moved half a pitch, the LEF one site
wider, 0.5 ns added to every entry of host_rx_valid's setup tables in the ss
model) and requires each to be seen:

.. code-block:: text

   integration_check: self-test: pin_layer caught: bus_in[5]: LEF pin on met3, pin order gives met2
   integration_check: self-test: supply_offset caught: vccd1: met5 pin at (0.0, 91.68, 1982.915, 93.28) off the chip grid's vccd1 lines (1.6 um every 54.4 um from 10.88 um)
   integration_check: self-test: size caught: GDS citrine_srp is 1982.915 x 2571.790 um, LEF SIZE 1983.375 x 2571.790 um
   integration_check: self-test: setup_arc caught: ss_100C_1v60: host_rx_valid setup slack 2.111 ns with the model and 2.613 ns flat differ by 0.502 ns (at most 0.1 ns)
   integration_check: self-test PASS (all 4 faults caught)

Both outputs above are from ``tools/integration_check.py`` on handoff/'s
views in signoff-14. The check does not place the block in a chip floorplan, run a
top-level grid generator or router on the LEF, or time shift and capture mode
through the model.

Release 1.1
-----------

Release 1.1 changes the function (the specification's Releases) and is laid
out anew from its RTL on the floorplan of release 1.0.1. The outline, pins, pin
order and supply straps are those of 1.0.1, and the LEF differs from 1.0.1's
only in the antenna areas of 111 pins. The placement and clock trees are new,
so every table of the timing models changed. Take every view of release 1.1
from handoff/ and time the block again at the top. The table gives the largest
moves at ss against release 1.0.1's models, compared table by table with
``flow/handoff_compare.py`` (1,126 tables a corner). The moves at tt and ff are
about half and a third of these.

.. list-table:: Timing model changes from release 1.0.1 at ss_100C_1v60
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Setup or output delay
     - Hold
   * - bus_in
     - -1.430 to +0.864 ns
     - -0.780 to +1.287 ns
   * - host_rx_data, host_rx_valid
     - -1.160 to +1.008 ns
     - -0.291 to +0.505 ns
   * - host_tx_ready
     - up to -0.559 ns
     - up to +0.690 ns
   * - host_tx_data, host_rx_ready, xmtr_step, xmtr_trigger, bus_out
     - -0.468 to +0.697 ns
     - none
   * - adc_*, rst_fe_n, rst_core_n
     - up to +0.355 ns
     - up to -0.315 ns
   * - scan inputs and outputs
     - -0.384 to +0.513 ns
     - -0.514 to +0.340 ns
   * - clk_core, clk_fe clock tree paths
     - up to +0.030 and +0.109 ns
     - none

ID reads 0x53520001 in both releases, so the host can't tell them apart by a
register. Carry the release in the chip's own identification.

Open items
----------

These items stand open with their figures.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - Source
   * - Memory timing
     - typical-only views under a 10% derate, an estimate
     - specification
   * - Port budgets without a limit
     - the resets, the capture triggers, the scan data ports in func and
       capture and the functional inputs in shift are bounded by
       ``set_max_delay`` only
     - constraints/
   * - Timing models
     - functional mode only; at ss input setup up to 0.020 ns pessimistic
       and input hold up to 0.016 ns optimistic (signoff-14); clock arcs hold
       for the neighbor's transition on the clock pins; crossings and
       ``set_max_delay`` bounds not modeled
     - this document
   * - Antenna data in the LEF
     - gate and diffusion areas only, no partial metal area
     - this document
