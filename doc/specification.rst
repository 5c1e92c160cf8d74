===========================
Citrine-SRP specification
===========================

Citrine-SRP is the surveillance receive processor of an airborne traffic-alert
and collision-avoidance computer. It takes channel-interleaved I/Q samples from
a four-element directional antenna, finds 1090 MHz reply pulses and Mode S
messages, frames and degarbles Mode C replies, associates every reply with a
64-entry track file, filters range and altitude, and raises traffic and
resolution advisories for the host. The block is flat, about 37,000 cells of
sky130_fd_sc_hd with eight SRAM macros, and is timed in three modes.

You will find the ports, registers, packets and reports in the interface
document. This document gives the units, the algorithms that the reference
model and the testbench check, and the physical plan with its budgets.

Releases
--------

This document describes release 1.1. Ports, registers, packets and report
formats are those of release 1.0.1. At sensitivity level 7 the vertical
thresholds ZTHR_TA and ZTHR_RA take a second row above FL420 (row 7+ in the
table of thresholds by sensitivity level). Release 1.1 also keeps four rules of
this specification that release 1.0.1 broke: a step fired in the last core
cycle of a front-end reset, a TRACK_LIMITS.misses of 15, a code slot that one
reply claims and a third reply garbles, and CONTROL.run cleared and set again
inside a scan. Release 1.1 is laid out anew from its RTL with the flow of
release 1.0.1.

Units and pipeline
------------------

Samples enter on the west edge in the clk_fe domain, cross to clk_core as pulse
descriptors and Mode S messages, and leave on the east edge as host reports.
The display processor's bus passes from north to south and touches nothing
else.

.. table:: Units

   =======================  ========  ==============================================
   Module                   Clock     Function
   =======================  ========  ==============================================
   adc_input                clk_fe    registers samples at the pins and checks the
                                      channel order
   window_timer             clk_fe    tick counter, window stamp, opening and
                                      closing of the window, end-of-window control
   cordic                   clk_fe    pipelined vectoring CORDIC, one sample per
                                      cycle shared by the four channels, giving
                                      magnitude and phase
   pulse_detector           clk_fe    leading edge, width and amplitude on the
                                      summed magnitude, phase differences
                                      accumulated over the pulse
   bearing                  clk_fe    iterative arctangent of the accumulated phase
                                      differences, once per pulse
   modes_receiver           clk_fe    Mode S preamble correlator, bit slicer for 56
                                      and 112 bits, CRC-24 syndrome
   fe_crossing              both      pulse and Mode S FIFOs, marker, configuration
                                      and alarm crossings
   async_fifo               both      Gray-pointer FIFO, used twice in fe_crossing
   fe_config                clk_fe    triplicated copy of the front-end thresholds
                                      with its own disagreement flag
   reply_path               clk_core  wrapper of the reply-path units below and
                                      their SRAM ports
   list_writer              clk_core  writes pulses and Mode S messages into the
                                      ping-pong lists and swaps them on the
                                      end-of-window entries
   modec_framer             clk_core  finds F1 and F2 pairs in the closed pulse list
                                      and reads the code pulses
   degarbler                clk_core  resolves overlapping replies and marks garbled
                                      bits and phantoms
   modes_reader             clk_core  reads the closed Mode S buffer, decodes
                                      address and altitude, makes MODES reports
   reply_merge              clk_core  puts a window's Mode C replies, then its
                                      Mode S replies, into the reply stream and
                                      inserts the scan_end token
   interrogation_sequencer  clk_core  whisper-shout steps, transmitter step and
                                      trigger, window markers
   sram_port                clk_core  requester mux ahead of the pin registers of
                                      one SRAM port, raw read data capture
   association              clk_core  ASSOC_COMPARATORS comparators sweeping the
                                      track file, candidate table writer
   assoc_comparator         clk_core  one comparator with its best two matches
   tracker                  clk_core  candidate resolution, alpha-beta range and
                                      altitude filters, track start and drop
   threat_detector          clk_core  range and vertical tau tests, advisory state
   host_link                clk_core  packet parser with header and CRC checks,
                                      registers, report sender, front-end
                                      configuration resend
   tmr_register             own       triplicated state with per-copy voters and a
                                      disagreement flag
   bus_pipe                 clk_core  two register stages of the 72-bit display bus
   clock_controller         own       one per fast domain, selects the functional
                                      clock, the shift clock or capture pulses
   reset_sync, sync_cell    own       reset synchronizers and flop synchronizer
                                      wrappers of two to four stages
   =======================  ========  ==============================================

The package parameter ASSOC_COMPARATORS sets the size. It is 8, may range from
4 to 16 after trial synthesis, and must stay at 8 or more to meet the
association rate. Each comparator holds one reply and tests it against the
single track read in each cycle, so a reply is tested against all 64 tracks in
64 cycles and a new reply can be loaded every 64/N cycles (8 at N = 8). The
estimate before scan is about 35,900 cells.

Every stage is a register-to-register step within one clock period at ss,
1.60 V, 100 C. Multiplications are sequential or split over two or three
stages. SRAM read data is captured in a flop at the rising edge after the read
with nothing but wire between the macro pin and that flop.

Time base and listening windows
-------------------------------

Time is counted in front-end sample ticks. A sample set is four consecutive
adc_valid cycles with adc_chan 0, 1, 2 and 3 in that order (0 is the north
element, then east, south and west). A set completes on channel 3, and one
completed set is one tick (24 MS/s nominal, 41.667 ns, 6.25 m of range). A
channel 0 always starts a new set. Any other channel out of order discards the
partial set and the next set starts at the next channel 0. Either way a broken
set raises one order error. A 16-bit tick counter in clk_fe counts completed
sets and wraps.

A marker from clk_core means that the transmitter fired. If no window is open,
the marker opens one and the front end stamps it with the tick counter. The
counter counts the sets completed at the input pins, and every set keeps that
index through the CORDIC, so times do not depend on the CORDIC latency. The
relative time of a tick is ``rel = tick - stamp`` modulo 2^16, and the first
set completed at the pins in or after the cycle in which the front end takes the
marker has rel = 0. A marker that arrives while a window is open is ignored and
counted. Because the window is counted from the front end's own stamp, pulse
times, window starts and window ends share one time base and range never
depends on a crossing latency.

A window is longer than WINDOW_LEN by WINDOW_EXT = 520 ticks (21.7 us). The
extension holds the F2 pulse, 20.3 us after F1, of a reply whose F1 lies at the
very end of the window, plus the position tolerance and the widest pulse.

* A pulse is pushed when it ends if its leading edge has
  ``rel < WINDOW_LEN + WINDOW_EXT``.
* At ``rel = WINDOW_LEN + WINDOW_EXT`` the pulse path pushes an end-of-window
  entry through the same in-order path as the pulses, so it follows every pulse
  of the window. A pulse still in progress at that tick is dropped, and so is a
  pulse whose first tick not above is exactly that tick.
* Preambles are tested only for a start t0 inside the open window, and a
  message whose preamble starts at ``rel < WINDOW_LEN + WINDOW_EXT`` is
  completed and pushed. The Mode S end-of-window entry is pushed once the pulse
  end entry has been pushed, the last t0 of the window has been tested and no
  message is in progress, so it follows the window's last message.
* The window then closes. Pulses and messages are pushed only while a window
  is open.

An end-of-window entry is never dropped. If its FIFO is full, the front end
holds it until there is room. A pulse or message pushed into a full FIFO is
dropped. The front end flags an order error, an ignored marker, a pulse lost by
the bearing unit and an entry dropped at a full FIFO on internal strobes only,
and none of them reaches a register or a STATUS count.

WINDOW_LEN is at most 15,863, so ``WINDOW_LEN + WINDOW_EXT`` fits in 14 bits,
the width of every time field. A new WINDOW_LEN applies to the open window as
soon as the front end holds it. If the window has already passed its new end,
the end-of-window entry is pushed at the next tick. A core reset seen in clk_fe
aborts the open window and any pulse, bearing or message in progress, and
nothing is pushed until the next marker.

Front-end algorithms
--------------------

The front end is exact. The reference model and the RTL agree bit for bit,
except where a tolerance is stated.

CORDIC
~~~~~~

The CORDIC takes one sample per clk_fe cycle. Its latency is free, but the
order of samples is kept, and the channel index travels with each sample.

Inputs I and Q are 10-bit signed. Internally x and y are 13-bit signed and z is
14-bit unsigned, with 16,384 counts to one turn.

1. Pre-rotation: if I < 0 then x = -I, y = -Q, z = 8192, otherwise x = I,
   y = Q, z = 0.
2. Iterations i = 0 to 9: if y >= 0 then x += y >>> i, y -= x >>> i,
   z += A[i], otherwise x -= y >>> i, y += x >>> i, z -= A[i]. Every right-hand
   side uses the values from before the iteration, and z wraps modulo 16,384.
3. A[i] = round(atan(2^-i) x 16384 / 2pi), which is 2048, 1209, 639, 324, 163,
   81, 41, 20, 10 and 5.
4. The magnitude is x after iteration 9 as an 11-bit unsigned value (x never
   exceeds 1,200). The phase is z[13:4], 1,024 counts to one turn, measured
   from the positive I axis towards positive Q.

Pulse detection
~~~~~~~~~~~~~~~

Pulse detection works once per tick on ``sum``, the 13-bit sum of the four
magnitudes of one sample set. A tick is above when
``sum >= AMP_THRESHOLD``.

* A pulse starts at the first tick above after a tick not above. That tick is
  its leading edge and its time.
* The pulse ends at the first tick not above. Its width is the number of ticks
  above, saturating at 31.
* Its amplitude is the peak ``sum`` over the pulse shifted right by 7,
  saturated to 6 bits.
* The pulse is accepted if ``WIDTH_MIN <= width <= WIDTH_MAX`` and is dropped
  silently otherwise.

For every tick above, the phase differences ``dew = phase_E - phase_W`` and
``dns = phase_N - phase_S`` are taken as 10-bit values read as signed
(-512 to 511) and accumulated into 16-bit signed ew_acc and ns_acc over the
pulse. For an arrival from bearing theta, clockwise from north, element k sees
``0.4 pi cos(theta - k x 90 deg)`` plus a common phase, so ew_acc follows
sin(theta) and ns_acc follows cos(theta).

Bearing
~~~~~~~

The bearing unit runs once per accepted pulse. It is the vectoring CORDIC
above with x = ns_acc and y = ew_acc, both sign-extended to 20 bits, z 14-bit,
the same pre-rotation, and iterations i = 0 to 11 with the table extended by
A[10] = 3 and A[11] = 1. The bearing is (z + 64)[13:7], 7 bits with 128 counts
to one turn, where 0 is north and 32 is east. If ew_acc and ns_acc are both 0
the bearing is 0. The bearing is this CORDIC's, bit for bit. It lies within +-1
LSB of atan2 rounded to the nearest count where the magnitude of ew_acc or
ns_acc is 38 or more, and can differ by more for smaller sums.

Each iteration takes two cycles, a shift cycle and an add cycle, because the
variable shift and the 20-bit add do not fit one clk_fe cycle at ss. A pulse
therefore takes 24 cycles (6 ticks). Two accepted pulses can wait for the
engine, and a pulse that finds both places taken is lost (pulse_lost).
Accepted pulses are at least WIDTH_MIN + 1 ticks apart, so with WIDTH_MIN of 5
or more they never queue.

Mode S receiver
~~~~~~~~~~~~~~~

The receiver works on the same ``sum`` with its own threshold, so
``q = (sum >= MODES_THRESHOLD)``. While no message is being received, a
preamble is tested at every tick with start t0 equal to the current tick minus
191. Relative to t0, the spans [0,12), [24,36), [84,96) and [108,120) must each
hold at least 10 ticks with q, and the quiet spans [13,23), [37,83) and
[121,191) at most 2 each. The tick t0 must also be a leading edge, with q at
t0 and not at t0 - 1, because the span counts alone already pass two ticks
before a clean preamble starts.

After a preamble, bit n (from 0) covers ticks t0 + 192 + 24n to
t0 + 192 + 24n + 23. E1 is the sum of ``sum`` over its first 12 ticks and E2
over its last 12, and the bit is 1 when E1 > E2. After bit 4 the downlink
format is known. The message is 112 bits if bit 0 is 1 (DF 16 and above) and 56
bits otherwise. Detection restarts at the tick after the last bit.

The syndrome is computed as ``r = 0``, then for each bit b in order
``r = (r << 1) | b`` and, if r[24] is set, ``r ^= 0x1FFF409``. The 24-bit r
after the last bit is the syndrome, which is zero for a good DF11 or DF17 reply
whose parity field carries interrogator code 0.

The pushed entry holds the length flag, data[111:0] (a 56-bit message sits in
data[111:56] with data[55:0] zero), the syndrome, the time t0 relative to the
window (14 bits), and the bearing. The bearing is that of the accepted pulse
whose leading edge equals t0, looked up among the last 8 pulses pushed in the
window when the preamble is detected, and is marked invalid if there is no such
pulse.
Stimulus places every edge on a tick boundary.

Interrogation sequencer
-----------------------

While CONTROL.run is set, a scan starts every SCAN_PERIOD clk_core cycles.
The first xmtr_trigger and marker come 16 cycles after the cycle in which the
sequencer first reads run as 1. A scan has SCAN_STEPS steps (0 means 16),
STEP_INTERVAL cycles apart, the first at the scan start. Step k, counted from
0, sets xmtr_step to min(31, first + k x increment) from STEP_POWER, raises
xmtr_trigger for one cycle, and sends a marker to the front end in the same
cycle. xmtr_step holds its value until the next step.

The scan ends once the last step's window has been processed, that is when
list_writer has closed or voided its list and the Mode S reader has finished
it. A scan_end token then follows that window's Mode S replies into
association. If a scan is still running when its period expires, the next scan
starts in the cycle after it ends. A step fired while the core sees the front
end in reset gets no window, and its window counts as voided. Clearing run
stops further steps, but a scan already started still ends with its token, and
the steps that it stopped never resume. Setting run again starts a new scan 16
cycles after the sequencer reads run as 1, or in the cycle after the stopped
scan ends if that is later. A core reset returns CONTROL to its reset value, so
the sequencer stays stopped until the host sets run again.

You must keep the step interval long enough for the window, a 112-bit Mode S
message begun at its end, and margin:

``STEP_INTERVAL >= 3.34 x (WINDOW_LEN + WINDOW_EXT) + 9700``

where 3.34 is the number of clk_core cycles in a tick, rounded up, and 9,700
cycles (121 us) cover the message. The defaults (40,000 against 27,469) meet
it. A marker that reaches an open window is ignored and counted. SCAN_PERIOD
must also leave room after the last step for its window and the scan-end pass.

Reply processing
----------------

Window lists
~~~~~~~~~~~~

list_writer writes each window's pulses, and its Mode S messages as five words
each, into the free pulse list and Mode S buffer. When both end-of-window
entries are in, it hands the pair to processing and swaps to the other pair.
Processing runs the framer, the degarbler and the Mode S reader in turn on the
closed window.

The FIFOs never stall, so list_writer keeps taking entries in these cases:

* A window holds at most 512 pulses, 51 Mode S messages and 51 framed Mode C
  replies. Entries beyond these are lost and counted as overflows.
* If both end entries of a window arrive while the previous window is still
  being processed, the new window is dropped and counted as one overflow.
* While the core sees the front end in reset, the open window is discarded and
  window_voided strobes once. The FIFOs are drained.

Mode C framing
~~~~~~~~~~~~~~

The framer reads the closed pulse list in time order. Every pulse at
t <= WINDOW_LEN is tried as F1. It frames a reply when a pulse has its leading
edge at t + 487 +-2 ticks, and the earliest such pulse is F2. Code slot k, for
k = 1 to 13, lies at t + offset(k) and holds a pulse if a pulse has its leading
edge within +-2 ticks of it (the earliest one if there are several).

.. table:: Mode C code slots

   ============== === === === === === === === === === === === === ===
   k              1   2   3   4   5   6   7   8   9   10  11  12  13
   ============== === === === === === === === === === === === === ===
   Bit            C1  A1  C2  A2  C4  A4  X   B1  D1  B2  D2  B4  D4
   Offset (ticks) 35  70  104 139 174 209 244 278 313 348 383 418 452
   ============== === === === === === === === === === === === === ===

The offsets are round(34.8 k). The X slot is ignored. The code is reported as
{A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1}, and a reply's bearing is the bearing of
its F1.

Degarbling and phantoms
~~~~~~~~~~~~~~~~~~~~~~~

Two framed replies R and S overlap when ``|tR - tS| <= 489``. A pulse position
of a reply is its F1, its F2 or a present code slot, placed at the leading edge
of the pulse that it holds. A present code slot of R that lies within +-2
ticks of a pulse position of S is garbled, with two exceptions:

* If the slot pulse's amplitude is within +-3 of R's F1 amplitude and differs
  by more than 3 from S's F1 amplitude, it belongs to R (bit 1, not garbled).
* If it is within +-3 of S's F1 amplitude and more than 3 from R's, it belongs
  to S (bit 0 for R, not garbled).

A framed pair whose F1 or F2 lies within +-2 ticks of a pulse position of
another framed reply, and whose F1 and F2 amplitudes differ by more than 3, is
a phantom. A phantom is reported with phantom set (when reply reports are on)
and is not passed to association. A garbled slot reports its code bit as
present (1), with its bit set in the garble mask. A phantom still counts as a
framed reply S in the degarbling of the others, since its pulses are real
pulses of the list.

A slot that another reply's amplitude claims reads 0 for R and is not garbled,
even where a third reply would garble it. A slot that R's own amplitude claims
against one reply is still garbled (bit 1, mask bit set) where a third reply
garbles it.

Mode C altitude
~~~~~~~~~~~~~~~

The altitude is decoded from the Gillham code with D1 unused.

1. n500 is the Gray-to-binary value of {D2 D4 A1 A2 A4 B1 B2 B4}, D2 being the
   most significant bit.
2. n100 is the Gray-to-binary value of {C1 C2 C4}. The value 7 is taken as 5,
   and 0, 5 and 6 are illegal.
3. If n500 is odd, n100 is replaced by 6 - n100.
4. The altitude in 100 ft is 5 x n500 + n100 - 13, and in 25 ft units it is
   four times that.

A reply with any garbled bit or an illegal code goes to association with
alt_valid = 0.

Mode S replies
~~~~~~~~~~~~~~

Message bits are numbered 1 to 112 with bit 1 in data[111], and the downlink
format DF is bits 1 to 5. crc_ok means a zero syndrome.

.. list-table:: Mode S formats passed to association
   :header-rows: 1
   :widths: 20 40 40

   * - DF
     - Address
     - Altitude
   * - 11, 17, 18
     - AA, bits 9 to 32 (data[103:80]), passed only if crc_ok
     - none (alt_valid = 0)
   * - 0, 4, 16, 20
     - the syndrome (address and parity overlaid)
     - AC field, bits 20 to 32 (data[92:80])

The AC field gives an altitude only if M (bit 26, data[86]) is 0 and Q (bit 28,
data[84]) is 1. N is then the other 11 bits in order,
{data[92:87], data[85], data[83:80]}, and the altitude is N - 40 in 25 ft
units. Otherwise alt_valid is 0. Every other DF is reported but not passed to
association.

Each reply goes to association with its range equal to its time in the window
(F1 for Mode C, t0 for Mode S). A window's Mode C replies go first in F1 order,
then its Mode S replies in arrival order.

Association, tracking and threats
---------------------------------

Sweep and comparators
~~~~~~~~~~~~~~~~~~~~~

The sweep runs freely from reset. Each clk_core cycle it advances one track,
cycling through 0 to 63, and reads word 0 (address track x 4) of both track
halves on port 1. Each half has its own sweep address register at its pins.
The tracker writes word 0 only after reset, when a track starts and in the
scan-end pass, so the sweep sees a reply's update from the next scan on.
Comparator c is loaded with a waiting reply when the sweep is at track
(c x 64/N) mod 64. One comparator therefore retires every 64/N cycles, and a
loaded reply meets all 64 tracks in 64 consecutive cycles.

A reply matches a valid track under these conditions, where r_pred is the
track's predicted range in whole ticks:

* Mode C: ``|r - r_pred| <= range gate``, the altitude is unknown on either
  side or ``|alt - alt_track| <= altitude gate``, and the bearing is unknown or
  the circular difference ``|b - b_track| <= bearing gate``.
* Mode S: the low 18 address bits are equal and
  ``|r - r_pred| <= range gate``.

Each comparator keeps its best two matches, the smallest ``|r - r_pred|`` first
with ties to the lower track number. When it retires, it writes one entry of
u_assoc_table in three words: the reply in words 0 and 1 and both candidates in
word 2. The three writes fit in the 64/N cycles before the next comparator
retires, so N may not exceed 16 and the table takes at most three writes in any
64/N cycles. The tracker reads the entries in write order, and its reads yield
to these writes. The table holds 64 entries, and a reply waits while no entry
is free.

At a scan_end token, association lets every comparator finish its sweep, writes
a scan-end entry and loads nothing more until the tracker has finished its
scan-end prediction pass. Replies of the next scan wait in the reply stream
meanwhile, so none is tested against last scan's predictions. After a reset
the tracker first clears word 0 of all 64 tracks, which takes about 70 cycles,
and association loads nothing until then.

``FIGURE assoc_cycles_per_reply`` is ASSOC_WAIT_CYCLES / ASSOC_LOADS
(registers 0x0F and 0x10), read at the end of the workload run. The first
counts the cycles in which an entry of the reply stream waits at association
and the second the comparator loads, so the figure is the mean wait of a reply
for its comparator slot. The framer hands replies over one at a time, so a
reply seldom has another one ahead of it, and the workload run gives about 4.6
cycles at N = 8. This is not a flood rate. Under a continuous flood a reply is
loaded every 64/N cycles, 8 at N = 8. At N = 16 the candidate table's port,
which the tracker's reads share with the writes, limits a flood to about one
reply every 6 cycles instead of 4. These flood figures come from a simulation
of association alone, which is not part of the testbench. The goal for the
figure is 8 or less.

Tracker
~~~~~~~

The tracker takes each reply in retire order:

1. It updates the best candidate if that track has not been updated in this
   scan.
2. Otherwise it updates the second candidate under the same condition.
3. Otherwise, if the reply duplicates the reply that updated its best
   candidate (``|dr| <= 2`` and the same altitude, where two replies without
   altitude count as the same), it is dropped.
4. Otherwise it starts a new track in the lowest free slot. With no free slot
   the reply is dropped and counted in the STATUS overflows (track_overflow).

The range filter holds r in 1/16 tick (18 bits) and the rate v in 1/16 tick per
scan (16 bits signed). An update with a measured range ``meas`` computes
``e = 16 x meas - r_pred16``, where r_pred16 is the prediction in 1/16 tick,
then ``r = r_pred16 + (e >>> 1)`` and ``v = v + (e >>> 2)``. A new track starts
with ``r = 16 x meas`` and ``v = 0``. The altitude filter is the same in 1/16
of 25 ft and runs only on replies with alt_valid.

At every scan end, a valid track that no reply updated in that scan coasts
first, taking ``r = r_pred16``. Then each valid track computes
``r_pred16 = r + v`` and stores ``r_pred16 >> 4`` in word 0 as whole ticks, so
a missed track keeps moving at its rate. The altitude filter coasts alike in
every scan in which no reply with alt_valid updated it. A track's hit count is
the number of scans in which it was started or updated, saturating at 15. Its
miss count is the number of scans since its last update, cleared by an update.
The track is dropped at the scan end at which misses exceed
TRACK_LIMITS.misses, so a limit of 15 drops it at the 16th scan without an
update. It is confirmed while hits are at least TRACK_LIMITS.hits. A dropped
track's advisory level becomes none.

A track takes the bearing of every reply that updates it and has one. A track
without altitude starts its altitude filter, as a new track does, from the
first updating reply with alt_valid.

Threat detection
~~~~~~~~~~~~~~~~

At each scan end every confirmed track is tested with tau in scans. Here r is
the range in ticks, rd the range rate in 1/16 tick per scan, a the altitude
minus own altitude in 25 ft, and ad the altitude rate. r and the altitude are
the filtered values of this scan in whole units (r >> 4), taken before the
prediction, and the TRACK and ADVISORY reports carry the same values.

* Range test (TAU, DMOD): ``r <= DMOD``, or ``rd < 0`` and
  ``16 r <= TAU x (-rd)``.
* Vertical test (TAU, ZTHR): ``|a| <= ZTHR``, or ``a x ad < 0`` and
  ``16 |a| <= TAU x |ad|``. A track without altitude passes.

.. table:: Thresholds by sensitivity level

   ==  ======  ======  =======  =======  =======  =======
   SL  TAU_TA  TAU_RA  DMOD_TA  DMOD_RA  ZTHR_TA  ZTHR_RA
   ==  ======  ======  =======  =======  =======  =======
   2   20      none    89       none     34       none
   3   25      15      98       59       34       24
   4   30      20      142      104      34       24
   5   40      25      222      163      34       24
   6   45      30      296      237      34       24
   7   48      35      385      326      34       28
   7+  48      35      385      326      48       32
   ==  ======  ======  =======  =======  =======  =======

Level 7 has two rows, as in Introduction to TCAS II Version 7.1 (the table of
sensitivity levels and alarm thresholds). Row 7 holds while own altitude is at
most 1,680 (42,000 ft), which includes exactly 1,680 and every negative own
altitude, and row 7+ above it (FL420). TAU and DMOD are taken at the
sensitivity level when the detector takes a track's record. ZTHR is chosen in
the next cycle from the record's level and the voted own altitude of that
cycle, the same value that a is formed from, so a record never mixes two own
altitudes. A write to OWN_ALT, by an OWN_ALT packet or a WRITE, applies to a
record when the voted register holds the new value in the cycle after the
record is taken. A write between two threat passes therefore applies to the
whole next pass, and a write during a pass to the records that follow it.

The level is RA when both RA tests pass, else TA when both TA tests pass, else
none. Level 1 gives no advisories and level 2 gives TA only. The advisory state
(2 bits for each of the 64 tracks) is held in a tmr_register, and an ADVISORY
report is sent when a track's level changes. After the threat pass come the
TRACK reports for every valid track (when CONTROL.track_reports is set), then
the STATUS report.

Memories and their ports
------------------------

All eight macros are sky130A OpenRAM 1rw1r macros on clk_core, behind the
wrappers sram_512x32 and sram_256x32. Port 0 reads and writes and port 1 only
reads. The user's pin registers set the address and controls at one rising
edge, the macro registers them at the next, drives dout after the falling edge,
and the data is in the user's capture flop at the rising edge after that. The
wrappers invert the enables for the active-low csb and web pins, so one
inverter stands between each of those pin registers and its pin. Where two
units share a port, an sram_port selects the requester ahead of the pin
registers, so a requester sees its data three cycles after its request. The
macros have typical Liberty only, so every figure through them is an estimate
with a 10% derate.

.. list-table:: Macros
   :header-rows: 1
   :widths: 26 16 30 28

   * - Instance
     - Size
     - Use
     - Ports
   * - u_pulse_list_0, u_pulse_list_1
     - 512 x 32
     - pulse lists, ping-pong per window
     - port 0 only
   * - u_modes_buf_0, u_modes_buf_1
     - 256 x 32
     - Mode S reply buffers, ping-pong per window
     - port 0 only
   * - u_modec_list
     - 256 x 32
     - framed Mode C replies, five words each
     - port 0, framer then degarbler
   * - u_assoc_table
     - 256 x 32
     - association candidate table
     - port 0, writes first
   * - u_track_range
     - 256 x 32
     - track file, range and bearing, 4 words a track
     - port 1 sweep, port 0 tracker
   * - u_track_alt
     - 256 x 32
     - track file, altitude and address, 4 words a track
     - port 1 sweep, port 0 tracker

These rules keep every macro access legal:

* list_writer and the framer never use the same pulse list, and list_writer
  and the Mode S reader never use the same Mode S buffer, because both pairs
  swap on the end-of-window entries. Only the framer reads the closed pulse
  list.
* The framer writes a window's records into the Mode C list before the
  degarbler starts reading them, so the two never meet. The sram_port gives
  the write priority.
* The macro does not allow a write on port 0 and a read on port 1 of the same
  word in one cycle. The tracker holds a word 0 write for one cycle when the
  track that the sweep registers at that edge is the track it writes. The
  sweep moves on every cycle, so the write goes out at the next edge. A reply
  under test may see the track's old or new values, and either is correct.
* Every retirement writes three words of the candidate table within its 64/N
  cycles, so the table takes at most three writes in any 64/N cycles and never
  loses a candidate when several comparators match one track. The tracker's
  reads wait for these writes.

Unused port-1 enables are tied inactive. For IR analysis every macro is taken
at 5 mW.

Clocking
--------

.. table:: Clocks

   ========  =======================  ==================  ===========  ===============================
   Clock     Source                   Period              Setup        Sinks
                                                          uncertainty
   ========  =======================  ==================  ===========  ===============================
   clk_fe    ADC capture block, west  10.416 ns (96 MHz)  0.30 ns      front end, FIFO write sides
   clk_core  chip PLL, east           12.5 ns (80 MHz)    0.35 ns      all other logic and every SRAM
   scan_clk  test pin, east           40 ns (25 MHz)      1.2 ns       every scan flop, in shift only
   ========  =======================  ==================  ===========  ===============================

Hold uncertainty is 0.05 ns everywhere, with 5% OCV. clk_fe and clk_core are
asynchronous to each other.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast domain has its own clock_controller between its clock port and its
tree. Its inputs are the functional clock, scan_clk, scan_mode, scan_en, its own
trigger (scan_trigger_fe or scan_trigger_core) and its domain's reset pin. Kit
latch-based clock gates (sky130_fd_sc_hd__dlclkp) behind the clock_gate wrapper
gate the functional clock and scan_clk, and a kit mux selects between the two
gated clocks. Case analysis on scan_mode and scan_en selects the path in each
mode. The controller flops are reset by the domain's reset pin and are not
scanned.

* Functional (scan_mode = 0): the functional gate is always enabled and
  scan_clk is blocked.
* Shift (scan_mode = 1, scan_en = 1): the scan gate is enabled by
  scan_mode and scan_en. Its latch is open while scan_clk is low, and the
  tester holds scan_clk low while scan_en changes, so the switch in either
  direction completes without scan_clk edges. Both gated clocks are low while
  the select changes, so no pulse is cut, provided that scan_en rises no sooner
  after a capture trigger than the interface document's Clocks and test
  allows.
* Capture (scan_mode = 1, scan_en = 0): the functional gate opens only for
  bursts. scan_mode and scan_en are synchronized by two flops in the
  functional clock, and the burst logic arms only when the synchronized
  scan_en is low, that is once the functional side is selected. A rising edge
  of the trigger, synchronized by two flops and an edge detector, sets a
  pending flag. Pending, armed and idle together start a burst, which enables
  the gate for exactly two functional cycles.

A trigger that arrives before the controller is armed waits in the pending
flag. A trigger during a burst is ignored, so every burst is exactly two
pulses. Because the gates latch their enable while their clock is low, no pulse
is narrower than half a functional period across mode changes, under the same
rule for scan_en.

The two triggers are separate ports, so a capture pattern pulses one domain
while the other clock stays stopped. No inter-domain path is then launched and
captured in the same pattern.

Resets
------

rst_fe_n and rst_core_n are active low. Each asserts asynchronously and is
released through a two-flop reset_sync in its own clock. While scan_mode is
high, reset_sync passes the pin itself, so shifted data never resets a domain.

Each domain also holds a three-flop synchronizer of the other domain's reset
state, a level that is high while the other reset pin is low or its reset_sync
has not released. This peer reset is applied as a synchronous clear to the
domain's own side of every crossing and to its window logic. Nothing in a
running domain changes asynchronously because of the other domain's reset.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Own domain
     - Other domain (synchronous, through the peer synchronizer)
   * - rst_fe_n alone
     - every clk_fe flop with a reset clears, fe_config returns to its reset
       values, the open window and any pulse or message in progress are lost,
       ADC samples are ignored
     - the core sides of the FIFOs, marker, configuration and alarm crossings
       clear, list_writer voids the open window with a flag instead of filing
       its replies, STATUS_FLAGS.fe_in_reset reads 1
   * - rst_core_n alone
     - every clk_core flop with a reset clears, the registers return to their
       reset values (CONTROL.run = 0), host_alarm clears, the parser hunts
       for a header, the association counters clear
     - the front-end sides of the crossings clear, the open window and any
       pulse, bearing or message in progress are aborted, nothing is pushed
       until the next marker
   * - both
     - both domains as above
     - none beyond the above

After either reset ends, once the core sees itself and the front end out of
reset, host_link sends the whole front-end configuration again from its voted
copy. After a core reset that copy holds the reset values, so the front-end
thresholds return to their defaults until the host writes them again.
host_link also sends the configuration whenever the voted front-end fields
differ from the last word it sent.

No port accepts a transfer while the logic behind it is in reset. During a core
reset host_rx_ready, host_tx_valid and xmtr_trigger are 0, and during a
front-end reset ADC samples are ignored. bus_pipe has no reset, so a core reset
never disturbs the neighbor's traffic while clk_core runs.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

You must hold rst_fe_n and rst_core_n low for at least 100 ns each, with both
clocks running. The length must let the other domain see the reset and clear
its side of every crossing before the resetting domain is released, and let
that cleared state return through the handshake before new traffic starts.
Each step is counted in the slower clock (12.5 ns).

.. table:: Reset length

   ==================  ==========================================================
   Time                Step
   ==================  ==========================================================
   3 x 12.5 = 37.5 ns  peer reset through the three-flop synchronizer
   4 x 12.5 = 50.0 ns  cleared request or pointer back through a four-stage
                       control synchronizer
   87.5 ns             sum
   12.5 ns             margin for the first edge's phase, the asynchronous
                       assertion through the reset tree, and clock uncertainty
   100 ns              minimum length, eight clk_core periods
   ==================  ==========================================================

Clock-domain crossings
----------------------

.. table:: Crossings

   =============================  ====================  ========================================
   Crossing                       Direction             Scheme
   =============================  ====================  ========================================
   pulse FIFO                     fe to core            async_fifo, 16 entries of 33 bits
                                                        (entry and end flag), Gray pointers
   Mode S FIFO                    fe to core            async_fifo, 4 entries of 160 bits,
                                                        Gray pointers
   marker                         core to fe            toggle flop, synchronizer and edge
                                                        detector
   configuration                  core to fe            four-phase request and acknowledge,
                                                        50-bit word held stable while the
                                                        request is up
   alarm                          fe to core            four-phase request and acknowledge,
                                                        described below
   peer reset                     both ways             three-flop level synchronizer
   reset pins                     into each domain      reset_sync, asynchronous assertion,
                                                        two-flop release
   scan_en, scan_mode, triggers   into each controller  two-flop synchronizers in the functional
                                                        clock
   =============================  ====================  ========================================

The control synchronizers of the FIFO pointers, the marker and both handshakes
have four stages, one more than the peer-reset synchronizers. A reset of one
side moves that side's pointers and handshake flops at once, so the other side
sees the peer-reset flag no later than any signal that the reset moved. The
read side of each FIFO has an output register. The word held for the front end
has no reset, so a core reset never changes it under a load that the front end
has already started.

The alarm crossing carries fe_config's disagreement. A disagreement sets a
sticky pending flag in clk_fe, and pending raises the request. clk_core sets the
sticky host alarm and raises the acknowledge. On the synchronized acknowledge
clk_fe clears pending, unless a new disagreement arrives in the same cycle, and
drops the request. clk_core then drops the acknowledge. A disagreement during a
handshake is covered by it, because the host alarm is sticky, and one in the
cycle of the acknowledge keeps pending set and starts another handshake, so no
flag is lost. Only a front-end reset clears pending. A disagreement still
pending at a core reset is delivered after it and sets host_alarm.

Every crossing path is bounded with ``set_max_delay -ignore_clock_latency`` to
the faster clock's period (10.4 ns), which keeps the skew between Gray pointer
bits under one write period, and carries ``set_false_path -hold``. Each crossing
is listed with its scheme in the sign-off configuration. No clock groups or
blanket false paths are used.

Modes
-----

.. table:: Timing modes

   =======  =========  =======  ===========================  ==============================
   Mode     scan_mode  scan_en  Clocks at the flops          Timed
   =======  =========  =======  ===========================  ==============================
   func     0          0        clk_fe, clk_core             everything, crossings bounded
   shift    1          1        scan_clk through both        scan chains at 25 MHz with
                                controllers                  1.2 ns uncertainty
   capture  1          0        clk_fe and clk_core, each    every path within a domain at
                                through its controller's     speed, crossings keep the
                                pulses                       functional bounds
   =======  =========  =======  ===========================  ==============================

Every mode's SDC creates all three clocks on their ports, so the same names are
timed everywhere. Port budgets apply in func and capture. In shift the scan
data ports get 10 ns in and out against scan_clk. In capture the crossings keep
their bounds because only one domain is pulsed in a pattern, so no crossing is
captured at speed, and this is the written reason for their exception.

Scan
----

Scan flops replace every functional flop except the controllers' own. Chains
hold at most 300 flops and stay inside one domain. The clk_fe chains run from
scan_fe_in to scan_fe_out (SCAN_FE_CHAINS = 12) and the clk_core chains from
scan_core_in to scan_core_out (SCAN_CORE_CHAINS = 24). The ports are declared
in the RTL with their outputs tied to 0, and scan insertion connects them. No
chain ends on the first stage of a synchronizer. The bus_pipe flops are on
clk_core chains, so bus_out toggles during shift.

During shift and capture the tester holds both reset pins high. reset_sync
passes the pin while scan_mode is high, so no shifted value reaches an
asynchronous clear. Both stages of each reset synchronizer stay on the chains.

Triplicated state
-----------------

The configuration registers (CONTROL to OWN_ALT) and the advisory state are
held in tmr_register instances on clk_core, and the front-end thresholds in a
second one inside fe_config on clk_fe. There are 339 protected bits: 161 of
core configuration, 50 of front-end configuration and 128 of advisory state.
Every protected bit has three flops. Every copy has its own per-bit majority
voter, whose output is that copy's next state, so an upset in one copy is
rewritten at the next edge. The logic reads the voted value, and a registered
detector flags any copy that disagrees.

This is the placement of voters after each replicated register, with the voter
replicated along with the module, as described in the introduction of "An
Iterative Cell Switch Design for Hybrid Redundancy". It follows the finding of
"On the Optimal Design of Triple Modular Redundancy Logic for SRAM-based FPGAs"
(its abstract and its comparison of filter versions with and without voted
registers) that the number and placement of voters, including voters on the
registers, decide how well the triplicated logic tolerates upsets. The voters
are distributed bit voters in the sense of section I (Introduction, on voting
logic) of "Reconfigurable Triple Modular Redundant and N-Modular Redundant
Systems with Variable Reliability in Multi-Processor Environment", so no single
voter is a single point of failure.

host_alarm is the sticky OR of the core configuration flag, the advisory flag
and the front-end alarm. Synthesis must keep the three copies and their voters
apart. Keep attributes hold the copies, but they alone let synthesis merge the
voters, so each voter is an instantiated kit majority cell
(sky130_fd_sc_hd__maj3_1), three for every bit.

Floorplan
---------

The floorplan follows the data flow. Samples enter at the west, the front end
sits next to them, the FIFOs and list logic sit next to the pulse lists, the
track file sits in the middle between association and the tracker, and the
host link sits at the east edge. The bus runs straight from north to south in
its own channel.

Size
~~~~

Utilization is counted as standard cells plus macros over the core area, as
OpenROAD counts it, and starts at 45%. The outline is 1.3 times taller, along
the bus, than wide.

.. table:: Core size

   ====================================  ======================================
   Item                                  Area or size
   ====================================  ======================================
   512-word macro, 683.1 x 416.54 um     0.2845 mm2, two are 0.5691 mm2
   256-word macro, 479.78 x 397.5 um     0.1907 mm2, six are 1.1443 mm2
   macros                                1.713 mm2
   standard cells after scan, estimate   about 0.48 mm2
   cells plus macros                     2.193 mm2
   core at 45%                           4.874 mm2
   width, sqrt(4.874 / 1.3)              1,936 um, rounded to 1,950 um
   height, 1.3 x width                   2,517 um, rounded to 2,530 um
   utilization at 1,950 x 2,530 um       44.5%
   ====================================  ======================================

The outline is provisional, so use it for planning only. It is fixed from the
synthesized netlist at RTL freeze, when the real cell area replaces the
estimate.

Macro placement
~~~~~~~~~~~~~~~

Macros are never turned by 90 degrees, so the long met4 sides of their supply
rings stay vertical under the horizontal met5 straps. Port 0's data is on the
south side in R0 and MY and on the north side in MX and R180. Port 0's address,
chip select and write enable (and on the 512-word macro its clock) are on the
west face near the south corner. The pulse lists are mirrored so that those
pins face the bus channel instead of the die edge.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 22 50 28

   * - Row
     - Macros, west to east
     - Facing
   * - north, flush with the north edge
     - u_pulse_list_0 (MY), bus channel, u_modes_buf_0 (R0), u_modec_list (R0)
     - port 0 faces band 1
   * - middle, centred at mid-height
     - front-end region, bus channel, u_track_range (R0), u_track_alt (R0)
     - port 1 data faces band 1, port 0 and port 1 address face band 2
   * - south, flush with the south edge
     - u_pulse_list_1 (R180), bus channel, u_modes_buf_1 (MX),
       u_assoc_table (MX)
     - port 0 faces band 2

Band 1 lies between the north and middle rows and band 2 between the middle and
south rows, each about 650 um high. The bus channel is 180 um wide at x = 683 to
863 um and is kept free of macros over the full height. East of the channel a
row is 479.78 + 60 + 479.78 um, which leaves about 67 um at the east edge.

Macros in a row stand 60 um apart where pins face the gap, with tapped rows in
the gap for the pin drivers. A gap without rows gets a placement blockage.
Every address and control register stands at the pins it drives, and the sweep
address register is repeated at each track half.

The front end fills the west end of the middle row next to the ADC pins, with
the FIFOs, list_writer, framer and degarbler on its east side, east of
x = 500 um, near the pulse lists' control pins. Association sits in band 1 at
the north faces of the track halves, next to u_modec_list. The tracker sits in
band 2 at their south faces, next to u_assoc_table. Threat detection, the TMR
state and the host link sit at the east end of both bands, next to the host
pins. bus_pipe stage 1 sits at the top of band 1 and stage 2 at the bottom of
band 2.

Every address, data, mask and control pin of a macro is driven by its own
buffer, placed beside the pin and kept from repair, so the pin sees a wire of a
few microns. A buf_4 serves a pin that has a row beside it. A pin on a macro
face flush with the core edge has no row within 30 um, and its buf_16 stands up
to 424 um away. The macros' Liberty tables stop at 0.04 ns of input transition,
which no kit cell can drive at ss, so the pins are listed with the reason in the
sign-off configuration, and timing uses a run-time Liberty copy without the
limit and a transition limit of 0.5 ns in the SDC. Every figure that the macros'
setup, hold and clock-to-output tables give for a transition above 0.04 ns is an
extrapolation of the typical tables, on top of the typical-only estimate above.
The pin buffers keep that extrapolation short, with a target of 0.15 ns at ss
on every pin that switches. The enables and addresses of the six unused read
ports are tied off in the RTL and carry no timing, so the target does not apply
to them. Four of them, on the pulse lists' faces flush with the core edge, are
driven from the nearest rows and reach about 0.33 ns, within the 0.5 ns limit.
The clock pins are driven by the clock tree's leaf buffers (see Clock trees).

Pins
~~~~

The ADC pins, clk_fe, rst_fe_n and the front-end scan ports are on the west
edge near mid-height. bus_in is on the north edge and bus_out on the south edge,
both inside the bus channel, with every bus_out bit straight below its bus_in
bit. The host, transmitter, core clock, core reset and test pins are on the east
edge. Signal pins use met2 to met4.

Power grid
~~~~~~~~~~

The grid uses met1 rails along the cell rows, vertical met4 straps in the bands
and channels, and horizontal met5 straps over the whole block. The met5 straps
cross the macros and join the macros' own met4 rings. Signals and clocks route
on met1 to met4 only. The block's supply pins are its met4 and met5 straps at
the block edges, where the chip grid connects.

Static IR drop is limited to 3% per rail, 48 mV at 1.60 V, for VDD and VSS
each. This is the block's share, since the chip grid's own drop adds to it. The
analysis takes 5 mW for each of the eight macros (40 mW, 25 mA at 1.60 V) plus
the cells' power from the workload run's activity.

Clock trees
~~~~~~~~~~~

The clk_core controller sits just inside the east edge at mid-height, beside
its port, and the clk_fe controller on the east side of the front end, so
scan_clk from the east edge reaches it in about 1.4 mm. clk_core drives its
controller's clock gate directly, and the controller's own registers through a
clkbuf_4. clk_fe and the front-end branch of scan_clk each get a clkbuf_16 at
the port that drives the long wire. The core controller's scan gate takes
scan_clk straight from the port.

Each controller's output buffer (a buf_16 after the mux) drives a tree that
the flow builds itself: buf_16 at the levels above the leaves and on the memory
branches, which at ss is about 55 ps faster than clkbuf_16 at the same load,
and clkbuf_16 at the leaves. Each level splits a group of registers
into two, four or eight groups of equal count, cutting across the longer side at the
median. A group's buffer stands at its parent group's centroid and drives one
wire to its own group, where its children's buffers stand. Where that centroid
falls on a macro, within 30 um of one, or off the rows, the children move to
the nearest point that lies outside every macro's 30 um clearance and on a
row. The core tree splits
four, four, eight and four ways (512 leaf buffers of about 13 registers), and
the front-end tree four ways at each of four levels (256 leaf buffers of about
12). A leaf whose registers spread over more than 450 um of half perimeter is
split in two on the same net. Every register therefore sees exactly the same
number of buffers, one per level, and each leaf drives its registers with a
clock edge under the 150 ps allowed at tt. Each memory clock pin gets a leaf
buffer of its own beside the nearest group's leaf buffers, so it sees as many
levels as the registers around it, and drives a wire of up to 720 um to the pin.

.. list-table:: Clock insertion budget at ss
   :header-rows: 1
   :widths: 34 22 44

   * - Part
     - Budget
     - Content
   * - controller
     - 1.2 ns
     - port wire, clock gate, mux and the output buffer's wire to the tree's
       first level
   * - tree
     - 1.6 ns
     - four levels, about 0.4 ns each
   * - margin
     - 0.7 ns
     - wire detours, OCV and the memory pins' long leaves
   * - insertion
     - 3.5 ns
     - the limit, port to any sink, SRAM clock pins included

Skew is limited to 0.6 ns per domain, SRAM clock pins included. In shift both
trees carry scan_clk, and the front-end branch's 1.4 mm wire puts the
front-end registers about 0.1 to 0.2 ns after the core registers, inside the
same limit.

Sizes, margins and timing budgets
---------------------------------

All budgets are at ss, 1.60 V, 100 C with 5% OCV.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget and derivation
   * - SRAM read data to its capture flop
     - half a cycle, 6.25 ns from the falling edge. The typical Liberty gives
       0.34 to 0.53 ns clock-to-output. With no slow view, the plan allows
       3.0 ns at ss, derated by 10% to 3.3 ns, which leaves
       6.25 - 3.3 - 0.35 = 2.6 ns for wire, setup and skew. Only wire lies on
       this path. These are estimates.
   * - track read register to the comparators
     - one cycle, 12.15 ns after uncertainty, with buffered fanout to 8
       comparators and the comparison pipelined in two stages
   * - CORDIC stage
     - one 14-bit add or subtract in 10.416 - 0.30 = 10.1 ns
   * - bus port legs, 430 um each
     - 12.5 - 6.2 - 0.35 = 5.95 ns at each port
   * - bus middle leg, 1,670 um
     - one cycle, 12.15 ns, with repeaters
   * - adc inputs
     - 10.416 - 4.2 - 0.30 = 5.9 ns to the pin registers
   * - host inputs and outputs
     - 12.5 - 5.0 - 0.35 = 7.15 ns, including host_tx_ready to the output
       register enable
   * - transmitter outputs
     - 12.5 - 5.6 - 0.35 = 6.55 ns
   * - scan data ports in shift
     - 40 - 10 - 1.2 = 28.8 ns
   * - clock insertion, port to any sink
     - 1.2 ns controller and 1.6 ns tree, 2.8 ns of the 3.5 ns limit (see
       Clock trees)
   * - skew per domain
     - 0.6 ns, SRAM clock pins included

The bus legs follow from the floorplan. The north and south rows are about
417 um tall, so stage 1 at the top of band 1 is about 430 um from bus_in,
stage 2 at the bottom of band 2 is about 430 um from bus_out, and the middle leg
is 2,530 - 2 x 430 = 1,670 um.

Output ports launch from a clock that arrives up to the insertion delay late,
so the outputs keep their budget less the insertion (about 3.3 ns), for example
2.65 ns for bus_out and 3.25 ns for xmtr_step. Inputs have a minimum input delay
of 0 ns, so each input register needs hold delay at least equal to its clock
insertion at ff plus 0.05 ns, which the hold repair adds on the input nets.

Long paths are fixed in the RTL until placed timing at the slow corner, with
scan flops, clock gates, OCV and uncertainty included, misses by no more than
5% of each period (0.625 ns on clk_core, 0.52 ns on clk_fe). The rest is left to
repair after the clock tree.
