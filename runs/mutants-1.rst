Mutation check, first rounds
============================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in
control logic from the RTL as Yosys reads it. The first round, on commit fbfd37d,
caught 18 of 30 and 13 of 20 (bars 26 and 14). The bench was then extended and
the check run again on the bench of commit 8316aae (15.5 min at 4 jobs).

.. code-block:: text

   all      24 of 30 caught (80 %, at least 85)      FAIL, listed in signoff/pending
   control  16 of 20 caught (80 %, at least 70)      pass

The mutant numbers below are those of the first round. Mutants 19 (bearing.sv,
bit 4 of the shifted y stuck at 0) and 30 (degarbler.sv, r_index never reset) are
new in the last draw, since bearing.sv changed between the rounds.

Caught by the extended bench
----------------------------

.. list-table:: Survivors now caught
   :header-rows: 1

   * - #
     - Place
     - Caught by
     - Test added
   * - 0
     - degarbler.sv:251 claimed[s] ignores r_mine[s]
     - test=modec_garble
     - second epoch: on each of R's slots C2..D4 a pulse shared with an equal-amplitude S a third of a turn apart (merged amplitude within 1 of both F1s), so the slot is garbled; MODEC reports now check all 12 code bits exactly (a garbled slot reads as present)
   * - 6
     - host_link.sv:126 pair-2 address bit 6 in the OWN_ALT compare
     - test=host_errors
     - WRITE packets with OWN_ALT in each of the four pairs, and its aliases 0x1D/0x2D/0x4D/0x8D/0x10D in the other pairs, each followed by READ of 0x0D and 0x4D
   * - 7
     - threat_detector.sv:179 threat_range[12] stuck 0
     - test=advisories
     - second epoch at WINDOW_LEN 5000, sensitivity 6: a target closing 150 ticks a scan from 4950 gets TA at 4579 and RA at 4402 ticks by the tau tests
   * - 9
     - modes_receiver.sv:201 bit_tick[0] inverted
     - test=modes
     - idle ADC cycles (adc_valid low with random data, about one cycle in 24; case flag 4). The mutant is equivalent as long as ticks are exactly four cycles apart, since the hold path flips bit 0 three times between ticks
   * - 14
     - assoc_comparator.sv:106 range saturation at 191 in comparator 1
     - test=advisories
     - six targets that jump 220 ticks after their first scan and 225 past the prediction in the fourth, with the range gate at 255; the fourth scan has no decoys so these replies reach consecutive comparators
   * - 22
     - clock_controller.sv:65 core pending clear inverted
     - test=advisories, test=whisper_shout
     - scan test: after shift, bus_in is changed and held, and bus_out must equal it after the two clk_core capture pulses
   * - 29
     - degarbler.sv:153 bit 4 of the S amplitude distance stuck 0
     - test=modec_garble
     - second epoch: on each of R's slots C2..D4 a weak S pulse (F1 amplitude 1) merged into R's pulse 17 or 18 amplitude steps above it; the slot stays R's and ungarbled
   * - 96
     - threat_detector.sv:234 step == 5 inverted
     - test=advisories
     - the tau-driven TA/RA above
   * - 100
     - assoc_comparator.sv:124 bearing gate open in comparator 3
     - test=advisories
     - decoys 17 ticks ahead of each target at its altitude, on a new bearing every scan, kept off the track only by the bearing gate
   * - 105
     - threat_detector.sv:50 sensitivity 6 row stuck 0
     - test=advisories
     - the same epoch runs at sensitivity 6

Mutants 0 and 29 sit in one unrolled slot of a loop over the code slots, which
the draw does not name, so the new scenes cover every slot but C1 (a pulse shared
on R's C1 can only be S's F1).

Unobservable at the ports
-------------------------

.. list-table:: Survivors that no port shows, with the reason
   :header-rows: 1

   * - #
     - Place
     - Reason
   * - 4
     - modec_framer.sv:202 framing_end stuck 0
     - An F1 candidate beyond WINDOW_LEN no longer ends the framing pass, so the framer tries each later pulse in turn. All of them are beyond the window too (the list is in time order), so none is framed. Only the pass is longer, by a few cycles per remaining pulse, and the specification gives no processing latency that a port could show while STEP_INTERVAL keeps its minimum
   * - 10
     - tmr_register.sv:33 copy_a[100] inverted at voter b
     - With three equal copies, vote(~a, b, c) = b, so nothing changes without an upset. It shows only when copies b and c disagree, which needs an upset forced into one copy (the netlist upset simulation of exit criterion 3); the bench may not reach inside dut
   * - 11
     - list_writer.sv:80 pulse_ready stuck 1
     - Differs only while a window's pulse end entry has been taken and its Mode S end entry has not, with another pulse in the FIFO. Pulses are pushed only in a window opened by a marker, and the STEP_INTERVAL rule (3.34 x (WINDOW_LEN + 520) + 9700 cycles) puts the next marker after the window's last message and its end entry. A host that breaks the rule could show it, but the specification gives no outcome for that
   * - 20
     - async_fifo.sv:39 pulse FIFO full compare
     - The mutant reads full when write + read = 31 (mod 32) instead of write - read = 16, for example with one entry at read 15 and write 16. A push is then lost only if it follows the previous one within the crossing latency (about 3 clk_core cycles); pulse entries are at least WIDTH_MIN + 1 ticks (36 clk_fe cycles) apart and an end entry waits rather than being dropped. A truly full FIFO needs the stall of 11, which the STEP_INTERVAL rule excludes
   * - 28
     - clock_gate.sv:9 fe scan gate enable stuck 1
     - The scan gate's output reaches clk_fe's tree only through the mux, which selects it only while scan_mode & scan_en, when the enable is 1 anyway. In functional mode a running scan_clk is not selected, so it changes nothing by construction. The only difference is a scan_clk pulse if scan_en rises while scan_clk is high, which the test protocol forbids (the tester holds scan_clk low while scan_en changes)
   * - 30
     - degarbler.sv:258 r_index never reset (undecided in the first run here, proved equivalent in the final one)
     - r_index is loaded with 0 in IDLE on every start before any use
   * - 92
     - list_writer.sv:113 window_open never reset
     - During a core reset the core's view of the front-end reset (fe_in_reset, whose synchronizer resets to "in reset") is 1, and that clears window_open through the functional path at the first clk_core edge. The specification requires both clocks to run during a reset of at least 100 ns. test=resets_core now reads STATUS_FLAGS right after its mid-window core reset and expects 0, which would catch a window_open that stays set
   * - 104
     - modes_receiver.sv:273 start condition of shift_data stuck 0
     - shift_data changes only with bit_ready. bit_ready is high in the cycle after a tick, while receiving is still 1, and the start condition needs a tick and receiving 0, so the two never meet

Still open
----------

.. list-table:: Survivors not yet answered
   :header-rows: 1

   * - #
     - Place
     - Status
   * - 106
     - reply_merge.sv:126 item_complete inverted for locked
     - The lock matters only when an item is half sent (reply taken by association, report still waiting, or the reverse) and another source or the scan-end token becomes ready. Items of one window are all Mode C and then all Mode S, and the token is raised only after the scan's items are taken, so this needs the next window's Mode C items while the host holds host_tx_ready low for about a STEP_INTERVAL. Not tried
   * - 109
     - clock_controller.sv:72 fe burst stuck 0
     - clk_fe gets no capture pulses. The front end reaches the ports only through the FIFOs and the core, and the bench resets both domains after the scan test. A capture without shift (both clocks paused) would need the effect of two extra clk_fe edges on the tick count, which depends on the phase of the channel sequence. The controller netlist simulation (exit criterion 2) counts these pulses directly and is the natural check


A third run on commit 2d04dd0, after the bearing adder changed, caught 23 of 30:
mutant 30 (degarbler.sv:258, r_index never reset), proved equivalent in the
second run, stayed undecided and counted as a survivor. r_index is loaded with 0
before every use.

Mutant 19 in the last draw moves the bearing by less than the bench's tolerance
of one LSB for most pulses and has no test yet. With this draw the bar for all
modules is reached only by catching 19 and 106 as well. Mutant 109 is covered
in principle by the controller netlist simulation (tools/controller_sim.py),
which counts the capture pulses directly, but that does not count for this
check.
