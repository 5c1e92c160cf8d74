=======================
Citrine-SRP interface
=======================

Citrine-SRP takes ADC samples on its west edge, talks to the host on its east
edge, drives the transmitter's step and trigger, and passes the display
processor's bus from its north edge to its south edge. Every interface port is
registered at the pin. This document gives what you see at the ports and
registers, fully enough to verify the block from them. The algorithms behind
the reports are in the specification.

Ports
-----

=================  ===  ================  =========  ==============================================
Port               Dir  Width             Clock      Use
=================  ===  ================  =========  ==============================================
clk_fe             in   1                            96 MHz from the ADC capture block
rst_fe_n           in   1                 async      front-end reset, active low
adc_i, adc_q       in   10 each           clk_fe     sample, signed two's complement
adc_chan           in   2                 clk_fe     element, 0 north, 1 east, 2 south, 3 west
adc_valid          in   1                 clk_fe     sample present
scan_fe_in         in   SCAN_FE_CHAINS    scan_clk   clk_fe chain inputs (12)
scan_fe_out        out  SCAN_FE_CHAINS    scan_clk   clk_fe chain outputs (12)
bus_in             in   72                clk_core   display bus from the north neighbor
bus_out            out  72                clk_core   bus_in two clk_core edges later, no reset
clk_core           in   1                            80 MHz from the chip PLL
rst_core_n         in   1                 async      core reset, active low
scan_clk           in   1                            25 MHz test clock, shift only
scan_en            in   1                 static     shift enable
scan_mode          in   1                 static     test mode
scan_trigger_fe    in   1                 async      capture trigger of the clk_fe controller
scan_trigger_core  in   1                 async      capture trigger of the clk_core controller
scan_core_in       in   SCAN_CORE_CHAINS  scan_clk   clk_core chain inputs (24)
scan_core_out      out  SCAN_CORE_CHAINS  scan_clk   clk_core chain outputs (24)
host_rx_data       in   32                clk_core   packet words in
host_rx_valid      in   1                 clk_core   host_rx_data holds a word
host_rx_ready      out  1                 clk_core   the block takes a word
host_tx_data       out  32                clk_core   report words out
host_tx_valid      out  1                 clk_core   host_tx_data holds a word
host_tx_ready      in   1                 clk_core   the host takes a word
host_alarm         out  1                 clk_core   sticky voter disagreement
xmtr_step          out  5                 clk_core   power step of the current interrogation
xmtr_trigger       out  1                 clk_core   one-cycle pulse per interrogation
=================  ===  ================  =========  ==============================================

The scan outputs are tied to 0 in the RTL and are connected by scan insertion.

Port behaviour
--------------

ADC samples
~~~~~~~~~~~

A sample is taken at every clk_fe rising edge with adc_valid high. Four samples
with adc_chan 0, 1, 2 and 3 in that order make one sample set, or tick. A
channel 0 always starts a new set. Any other channel out of order discards the
partial set and the next set starts at the next channel 0. Samples are ignored
while the front end is in reset.

Host receive
~~~~~~~~~~~~

A word is transferred at every clk_core rising edge at which host_rx_valid and
host_rx_ready are both high. host_rx_ready comes from a register, and a
two-entry skid buffer behind it takes the word that arrives in the cycle after
ready falls, so you may keep host_rx_valid high and words are neither lost nor
repeated. With no back-pressure the link takes one word a cycle. host_rx_ready
can fall while a READ waits for an earlier CONFIG answer to leave.

Host transmit
~~~~~~~~~~~~~

A word is transferred at every clk_core rising edge at which host_tx_valid and
host_tx_ready are both high. host_tx_ready enables the output register
directly, so the block loads the next word whenever host_tx_ready is high or
host_tx_valid is low, and runs one word a cycle. host_tx_valid never falls
before its word has been taken. Words of one report are never interleaved with
another report's. The next report is granted without waiting for
host_tx_ready, so a report that is ready when the previous one ends follows it
without an idle cycle.

Transmitter, alarm and bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

xmtr_trigger is high for exactly one clk_core cycle at every interrogation
step. xmtr_step changes in the same cycle and holds until the next step.
host_alarm is set by any voter disagreement of the configuration, the advisory
state or the front-end thresholds, and stays set until an ALARM_CLEAR packet
is applied. bus_out equals bus_in two clk_core rising edges earlier in
functional operation and through a core reset, while clk_core runs.

Host packets
------------

Words are 32 bits. Every packet is a header word, its payload words and a CRC
word.

=======  ===========  =========================================
Bits     Field        Value
=======  ===========  =========================================
[31:24]  sync         0xA5 inbound, 0x5A outbound
[23:16]  type         see the tables below
[15:0]   length       number of payload words
=======  ===========  =========================================

The CRC is CRC-32/MPEG-2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection, no final XOR) over the header and payload words, each word taken
from its most significant bit. The table gives examples that you can use to
check a model.

================================================  ==========
Packet words before the CRC                       CRC word
================================================  ==========
0xA5030000 (ALARM_CLEAR)                          0x29FA85AC
0xA5020001, 0x00000064 (OWN_ALT, 2,500 ft)        0x169109FA
0xA5010002, 0x00000007, 0x00000258 (WRITE)        0x05BDC317
0xA5040001, 0x00000000 (READ of ID)               0x0E02D460
0x5A830002, 0x00000000, 0x53520001 (CONFIG)       0x787F69A6
================================================  ==========

Inbound packets
~~~~~~~~~~~~~~~

====  ===========  ==========  ================================================
Type  Name         Length      Payload
====  ===========  ==========  ================================================
0x01  WRITE        2, 4, 6, 8  address and value pairs, applied in order
0x02  OWN_ALT      1           [15:0] own altitude, signed, 25 ft units
0x03  ALARM_CLEAR  0           none
0x04  READ         1           address, answered with a CONFIG report
====  ===========  ==========  ================================================

A header checks when its sync byte is 0xA5, its type is listed and its length
is allowed for the type. The parser handles words as follows:

* While no header has checked, every word that is not a checking header is
  dropped and counted as a receive error.
* After a header, the parser takes the payload and then the CRC word.
* A packet is applied only when its CRC word matches. A mismatch drops the
  packet, counts a receive error, and the parser hunts for a header from the
  next word.
* After a core reset the parser hunts for a header.

An address word holds the register address in [7:0] with zeros above. Writes
to unknown or read-only addresses, including any address word with a bit set
above [7:0], are ignored. A READ of an unknown address answers 0. Packets are
applied in the order they arrive, so a READ answers with the value after every
earlier packet, and an OWN_ALT packet and a WRITE to OWN_ALT take effect in
arrival order.

Reports
~~~~~~~

Outbound reports use the same header with sync 0x5A and end with a CRC word.
When several reports are ready they are sent in this fixed priority: MODEC and
MODES, then ADVISORY, TRACK, CONFIG and STATUS.

====  ========  ======  =====================================================
Type  Name      Length  Sent
====  ========  ======  =====================================================
0x81  TRACK     4       for every valid track at a scan end, if
                        CONTROL.track_reports is set
0x82  ADVISORY  2       when a track's advisory level changes
0x83  CONFIG    2       in answer to a READ
0x84  STATUS    2       at every scan end, after the TRACK reports
0x85  MODEC     2       for every framed Mode C reply, if
                        CONTROL.reply_reports is set
0x86  MODES     5       for every received Mode S message, good or bad, if
                        CONTROL.reply_reports is set
====  ========  ======  =====================================================

Every bit not listed in the next table is 0. Ranges are whole ticks, altitudes
are signed 25 ft units, rates are signed in 1/16 of their unit per scan, and
times are ticks from the window start.

+----------+------+---------+----------------------------------------------------+
| Report   | Word | Bits    | Field                                              |
+==========+======+=========+====================================================+
| TRACK    | 1    | [31:24] | track number, 0 to 63                              |
|          |      +---------+----------------------------------------------------+
|          |      | [23:22] | advisory level, 0 none, 1 TA, 2 RA                 |
|          |      +---------+----------------------------------------------------+
|          |      | [21]    | Mode S track                                       |
|          |      +---------+----------------------------------------------------+
|          |      | [20]    | confirmed                                          |
|          |      +---------+----------------------------------------------------+
|          |      | [15:0]  | range                                              |
|          +------+---------+----------------------------------------------------+
|          | 2    | [31:16] | altitude (0 while the track has no altitude)       |
|          |      +---------+----------------------------------------------------+
|          |      | [7]     | bearing valid                                      |
|          |      +---------+----------------------------------------------------+
|          |      | [6:0]   | bearing, 128 per turn, 0 north, 32 east, 0 while   |
|          |      |         | bearing valid is 0                                 |
|          +------+---------+----------------------------------------------------+
|          | 3    | [31:16] | range rate                                         |
|          |      +---------+----------------------------------------------------+
|          |      | [15:0]  | altitude rate                                      |
|          +------+---------+----------------------------------------------------+
|          | 4    | [23:0]  | Mode S address (0 for a Mode C track)              |
+----------+------+---------+----------------------------------------------------+
| ADVISORY | 1    | [31:24] | track number                                       |
|          |      +---------+----------------------------------------------------+
|          |      | [17:16] | level, 0 none, 1 TA, 2 RA                          |
|          |      +---------+----------------------------------------------------+
|          |      | [15:0]  | range                                              |
|          +------+---------+----------------------------------------------------+
|          | 2    | [31:16] | altitude relative to own altitude (0 - OWN_ALT     |
|          |      |         | while the track has no altitude)                   |
|          |      +---------+----------------------------------------------------+
|          |      | [15:0]  | altitude rate (0 while the track has no altitude)  |
+----------+------+---------+----------------------------------------------------+
| CONFIG   | 1    | [31:0]  | address word as received                           |
|          +------+---------+----------------------------------------------------+
|          | 2    | [31:0]  | register value                                     |
+----------+------+---------+----------------------------------------------------+
| STATUS   | 1    | [31:16] | number of scan ends since the core reset, wrapping |
|          |      +---------+----------------------------------------------------+
|          |      | [15:8]  | windows voided                                     |
|          |      +---------+----------------------------------------------------+
|          |      | [7:0]   | windows, entries or new tracks lost for lack of    |
|          |      |         | room                                               |
|          +------+---------+----------------------------------------------------+
|          | 2    | [30:24] | valid tracks                                       |
|          |      +---------+----------------------------------------------------+
|          |      | [23:16] | receive errors                                     |
|          |      +---------+----------------------------------------------------+
|          |      | [15:0]  | replies passed to association                      |
+----------+------+---------+----------------------------------------------------+
| MODEC    | 1    | [31:18] | F1 time                                            |
|          |      +---------+----------------------------------------------------+
|          |      | [17]    | phantom                                            |
|          |      +---------+----------------------------------------------------+
|          |      | [16]    | any bit garbled                                    |
|          |      +---------+----------------------------------------------------+
|          |      | [15:9]  | bearing of F1                                      |
|          |      +---------+----------------------------------------------------+
|          |      | [6:1]   | F1 amplitude                                       |
|          +------+---------+----------------------------------------------------+
|          | 2    | [31:20] | garble mask, same order as the code                |
|          |      +---------+----------------------------------------------------+
|          |      | [15:4]  | code {A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1}         |
+----------+------+---------+----------------------------------------------------+
| MODES    | 1    | [31:18] | preamble time t0                                   |
|          |      +---------+----------------------------------------------------+
|          |      | [17]    | 112-bit message                                    |
|          |      +---------+----------------------------------------------------+
|          |      | [16]    | CRC good (zero syndrome)                           |
|          |      +---------+----------------------------------------------------+
|          |      | [15]    | bearing valid                                      |
|          |      +---------+----------------------------------------------------+
|          |      | [14:8]  | bearing, 0 while bearing valid is 0                |
|          +------+---------+----------------------------------------------------+
|          | 2    | [31:0]  | data[111:80]                                       |
|          +------+---------+----------------------------------------------------+
|          | 3    | [31:0]  | data[79:48]                                        |
|          +------+---------+----------------------------------------------------+
|          | 4    | [31:0]  | data[47:16]                                        |
|          +------+---------+----------------------------------------------------+
|          | 5    | [31:16] | data[15:0]                                         |
|          |      +---------+----------------------------------------------------+
|          |      | [15:0]  | syndrome[23:8]                                     |
+----------+------+---------+----------------------------------------------------+

STATUS counts are since the previous STATUS report and saturate. A 56-bit
Mode S message is in data[111:56] with data[55:0] zero.

Registers
---------

The host reads registers with READ and writes them with WRITE. Every writable
register (CONTROL to OWN_ALT) is triplicated and voted. Bits not listed read
as 0 and are ignored on write.

====  =================  ======  ====================================  ============
Addr  Name               Access  Bits                                  Reset
====  =================  ======  ====================================  ============
0x00  ID                 RO      [31:0]                                0x53520001
0x01  CONTROL            RW      [0] run, [1] reply_reports,           0
                                 [2] track_reports
0x02  WINDOW_LEN         RW      [13:0] ticks, at most 15,863          4800
0x03  STEP_INTERVAL      RW      [19:0] clk_core cycles between        40000
                                 interrogations
0x04  SCAN_STEPS         RW      [3:0] steps per scan, 0 means 16      4
0x05  STEP_POWER         RW      [4:0] first step, [9:5] increment     0x0A6
0x06  SCAN_PERIOD        RW      [23:0] clk_core cycles from scan      800000
                                 start to scan start
0x07  AMP_THRESHOLD      RW      [12:0] pulse threshold on the         8191
                                 summed magnitude
0x08  PULSE_WIDTH        RW      [4:0] minimum, [9:5] maximum ticks    0x208
0x09  MODES_THRESHOLD    RW      [12:0] Mode S threshold               8191
0x0A  SENSITIVITY        RW      [2:0] level 1 to 7, a write of 0      1
                                 stores 1
0x0B  GATES              RW      [7:0] range ticks, [15:8] altitude    0x081410
                                 25 ft, [22:16] bearing
0x0C  TRACK_LIMITS       RW      [3:0] misses allowed, [7:4] hits to   0x23
                                 confirm
0x0D  OWN_ALT            RW      [15:0] signed, 25 ft, read back       0
                                 without sign extension
0x0E  STATUS_FLAGS       RO      [0] alarm, [1] front end in reset,    0
                                 [2] window open
0x0F  ASSOC_WAIT_CYCLES  RO      [31:0] cycles with a reply waiting    0
                                 for association, saturating
0x10  ASSOC_LOADS        RO      [31:0] comparator loads, saturating   0
====  =================  ======  ====================================  ============

WINDOW_LEN, AMP_THRESHOLD, PULSE_WIDTH and MODES_THRESHOLD are also held by
the front end, which gets them by the configuration handshake after every
reset and every write that changes one of them. A READ returns the core's
voted copy. ASSOC_WAIT_CYCLES and ASSOC_LOADS are cleared by a core reset only.
Their ratio is the mean wait of a reply for its comparator slot, as the
specification defines it, and not a flood rate. The host must keep
STEP_INTERVAL at least 3.34 x (WINDOW_LEN + 520) + 9700.

Release 1.1
~~~~~~~~~~~

This document describes release 1.1, whose ports, registers, packets and
report formats are those of release 1.0.1. The advisory levels can differ, in
ADVISORY reports and in the level field of TRACK reports. With SENSITIVITY at
7 and OWN_ALT above 1,680 (FL420), an intruder is
vertically inside the TA window within 48 (1,200 ft) of own altitude and inside
the RA window within 32 (800 ft), in place of 34 and 28. An OWN_ALT of exactly
1,680 or below, negative values included, keeps the thresholds of 1.0.1. The
specification's threat detection gives the cycle from which an OWN_ALT write
applies. Four cases also differ from release 1.0.1, which broke the
specification's rules there: a step fired in the last core cycle of a
front-end reset gets no window and is counted as voided, a TRACK_LIMITS.misses
of 15 drops a track at the 16th scan without an update, a code slot that
another reply's amplitude claims is not garbled, and steps stopped by clearing
CONTROL.run never resume. ID reads 0x53520001 in both releases, so the host
can't tell them apart by a register.

Resets
------

Both resets assert asynchronously and must be held low for at least 100 ns
with both clocks running. A domain leaves reset at the second rising edge of its
own clock after its pin rises, or the third when the pin rises close to an
edge. In the table, that edge is the release.

.. list-table:: Port behaviour during and after a reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - rst_fe_n alone
     - rst_core_n alone
     - both
   * - adc_*
     - ignored until the release, the first sample taken at the next edge, the
       first set starts at channel 0
     - taken, but no pulse or message is pushed until the next marker after
       the core leaves reset
     - as for rst_fe_n
   * - host_rx_ready
     - unchanged
     - 0 until the release, 1 from the next edge, a word offered in that first
       cycle is taken and must be a header to be kept
     - as for rst_core_n
   * - host_tx_valid, host_tx_data
     - unchanged, a STATUS at the next scan end counts the voided window
     - valid 0 and data 0 during the reset, and no report in progress is
       finished. host_tx_data carries no word while host_tx_valid is 0.
     - as for rst_core_n
   * - host_alarm
     - unchanged, a pending front-end disagreement is dropped
     - 0, then set after the release if a front-end disagreement was pending
     - 0
   * - xmtr_step, xmtr_trigger
     - unchanged, steps go on, a step fired while the core sees the front end
       in reset gets no window and is counted as a voided window
     - 0, and no step until the host sets CONTROL.run
     - as for rst_core_n
   * - bus_out
     - unchanged
     - still bus_in two edges earlier
     - still bus_in two edges earlier
   * - registers
     - unchanged, STATUS_FLAGS[1] reads 1 while the core sees the reset
     - reset values
     - reset values
   * - front-end thresholds
     - reset values, then the core's copy is sent again
     - kept during the reset, then the core's reset values are sent
     - reset values

After a front-end reset the open window is voided, its replies are not filed
and the next window starts with the next marker. After a core reset the
front-end windows restart only with a marker, which needs CONTROL.run.

Where requests meet
-------------------

Where two requests can reach one address or resource in the same cycle, the
table gives the outcome, or says that the order is free and that either result
is correct.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 22 36 42

   * - Resource
     - Requests
     - Outcome
   * - word 0 of a track in u_track_range and u_track_alt
     - association sweep read (port 1) and tracker write (port 0)
     - the tracker's write waits one cycle when the sweep registers that track
       at the same edge. A reply under test sees the old or the new value,
       order free.
   * - u_assoc_table
     - retiring comparators' writes and tracker reads
     - writes first, the read waits. A retirement writes three words (two
       reply words and one word with both candidates), and at most three
       writes arrive in any 64/N cycles, so no candidate is lost.
   * - u_modec_list
     - framer writes and degarbler reads
     - never together, because a window is framed before it is degarbled
   * - pulse lists and Mode S buffers
     - list_writer writes and framer or Mode S reads
     - never the same list, because the lists ping-pong per window
   * - window lists
     - both end entries of a new window while the previous window is still
       processed
     - the new window is dropped and counted in the STATUS overflows
   * - reply stream
     - replies of the next scan and the tracker's scan-end pass
     - the replies wait until the pass has written the new predictions
   * - front-end configuration
     - host write of a front-end field and a configuration handshake in
       progress
     - the handshake carries the word sampled when it started and held stable.
       A word changed meanwhile is sent by another handshake when the first
       completes, so the front end ends with the last value written.
   * - host_alarm
     - a disagreement and ALARM_CLEAR in the same cycle
     - the alarm stays set
   * - registers
     - several writes in one packet, or in packets in a row
     - applied in arrival order, the last write wins
   * - host_tx
     - several reports ready
     - fixed priority, MODEC and MODES first, STATUS last, never interleaved
   * - front-end window
     - a marker while a window is open
     - the marker is ignored, with no count at a port
   * - pulse and Mode S FIFOs
     - a push while the FIFO is full
     - the entry is dropped, with no count at a port. An end-of-window entry
       waits for room.

Integration
-----------

Pins and sides
~~~~~~~~~~~~~~

The block is a rectangle 1.3 times taller than wide, provisional until RTL
freeze. Pins are on met2 to met4, and the supply pins are the met4 and met5
straps at the block edges.

======  ==============================================================
Edge    Pins
======  ==============================================================
West    clk_fe, rst_fe_n, adc_i, adc_q, adc_chan, adc_valid,
        scan_fe_in, scan_fe_out, near mid-height by the front end
North   bus_in, inside the bus channel at x = 683 to 863 um, in the
        neighbor's bit order
South   bus_out, each bit straight below the same bus_in bit
East    host_*, xmtr_*, clk_core, rst_core_n, scan_clk, scan_en,
        scan_mode, scan_trigger_fe, scan_trigger_core, scan_core_in,
        scan_core_out
======  ==============================================================

Each bus is placed in bit order, and the exact positions are in the LEF.

Clocks and test
~~~~~~~~~~~~~~~

clk_fe and clk_core are asynchronous to each other and must both run during
either reset. scan_mode is static during a test. The tester must keep scan_en
low whenever scan_mode changes and hold scan_clk low while scan_en changes. It
must also leave at least one scan_clk period (40 ns) between a scan_mode change
and the next scan_en change, and between a scan_en change and the next scan_clk
edge. scan_en reaches the clock muxes up to 14.8 ns and the last scan flop up to
20.6 ns after its pin at ss, and a scan_en change that follows a scan_mode
change within half a functional period can shorten a functional clock pulse. A
capture pattern raises one of scan_trigger_fe and scan_trigger_core, and the
chosen domain gets exactly two functional pulses.

After a capture trigger, scan_en must stay low for at least 125 ns from the
later of its fall and the trigger's rise. scan_en selects the shift clock at
the mux through logic alone, so an earlier rise cuts or removes a capture
pulse. A rise before the burst starts also leaves the trigger pending through
the shift, and the next pattern then gets four pulses. The trigger reaches its
controller up to 10.4 ns after the pin, passes the two-flop synchronizer within
2 periods of clk_core (the slower functional clock), sets the pending flag
through the edge detector at the next edge and the burst flop at the edge
after, and the second pulse ends 2.5 periods later, 91.65 ns in all. scan_en
reaches the mux up to 14.8 ns after its pin. The rule adds that spread and one
more clk_core period as margin (118.95 ns) and rounds up to 125 ns.

The flops hold test data after a test, so both resets must be asserted after
scan_mode falls and before functional operation.
During shift, bus_out and the host outputs toggle with the chain data.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

Each mode has its own SDC, and every one creates clk_fe, clk_core and scan_clk
on their ports.

=======  =============================================================
Mode     Content
=======  =============================================================
func     scan_mode and scan_en 0, port budgets (ADC input 4.2 ns, host
         5.0 ns, transmitter output 5.6 ns, bus 6.2 ns), crossings bounded
         with set_max_delay -ignore_clock_latency and false hold
shift    scan_mode and scan_en 1, scan ports and functional outputs 10 ns
         in and out against scan_clk, 1.2 ns setup uncertainty
capture  scan_mode 1 and scan_en 0, port budgets as in func, paths within
         a domain at speed, crossings with the functional bounds
=======  =============================================================

Every port is driven by sky130_fd_sc_hd__buf_4 and every output loads 20 fF.
Hold uncertainty is 0.05 ns in every mode.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views from the final database. The integration
notes say how to read them.

=======  =============================================================
View     Content
=======  =============================================================
GDS      the layout with the kit's cell and SRAM layouts merged in
LEF      the abstract with pins, supply straps and obstructions
Liberty  a timing model of functional mode at ss, tt and ff
netlist  the final gate-level Verilog with scan, with and without
         supply ports
SPEF     parasitics extracted from the routed design at ss, tt and ff
SDC      one flat file for each of func, shift and capture
=======  =============================================================

The SRAM macros have typical Liberty only, so timing through them in every
view is an estimate.
