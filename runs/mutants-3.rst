Mutation check, third round
===========================

The check was run with the same draw (signoff 1.6d) on the RTL and bench of
commit 45f4853, and again after test=whisper_shout gained two epochs. The RTL
did not change. Both runs used 4 jobs, and the second took 12.4 minutes.

.. code-block:: text

   signoff run signoff/citrine_srp.toml -j 4 --only mutants --out build/signoff/mut_check

   before  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   after   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - 45f4853
     - This change
     - Bar
   * - all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14

The two survivors that are now caught both need the clocks to stop. Until now
the front end's capture pulses were seen by no check, because the bench resets
both domains after its scan test, and the pulse FIFO never held an entry long
enough to reach its wrap with a push pending. The new epochs raise scan_mode
with scan_en low inside a listening window, which stops both functional
clocks, pulse only clk_fe through scan_trigger_fe, and then lower scan_mode.
The bench changes scan_mode 1 ns after a falling clk_fe edge and keeps the
host link idle meanwhile. While the clocks are stopped, the ADC pins hold
channel 3 of the tick whose channel 2 was the last sample taken. A correct
front end therefore takes an unbroken sample stream, and every expected report
comes from the model as before.

Mutant numbers are those of the run after the change, which lists the same
draw in another order. The voter mutant 10 was number 9 in the run before.

Caught by the new stimulus
--------------------------

.. list-table:: Survivors now caught
   :header-rows: 1

   * - #
     - Place
     - Caught by
     - Test added
   * - 110
     - clock_controller.sv:72 fe burst stuck at 0
     - test=whisper_shout
     - the third epoch gives one capture pattern after channel 2 of tick 153, inside the F1 of a reply whose pulses are 8 ticks wide, the minimum PULSE_WIDTH. A set completes only on channel 3, so without capture pulses tick 153 is lost when the next channel 0 arrives. The F1 is then 7 ticks wide and is rejected, and the reply is not framed
   * - 21
     - async_fifo.sv:39 pulse FIFO full compare
     - test=whisper_shout
     - the fourth epoch allows one-tick pulses and stops the clocks three ticks after a lone pulse, as the F2 of a reply ends. The front end then gets 50 capture patterns (100 clk_fe cycles), enough to finish both bearings and push both entries while the core is stopped. Lone pulses beyond WINDOW_LEN and clear of every code slot put 31 entries ahead of the lone pulse since the last reset. The F2 is then pushed at write pointer 0 (mod 32) with read pointer 31 seen, which the mutant reads as full, so it drops the F2 and the reply is not framed

The generator counts the pulse FIFO entries since the last reset that cleared
the pointers, one per pulse and one end entry per window, and gives up the
count after any reset within an epoch. Each mutant was also applied by hand
to a copy of the RTL outside the repository and run with seeds 1 to 9.

.. code-block:: text

   burst stuck at 0
   [1259825000] ERROR report 84 word 2 [24+:7] = 1, expected 2..2 (record 17): 5a840002 00030000 01000000
   [1259825000] ERROR report 84 word 2 [0+:16] = 0, expected 1..1 (record 17): 5a840002 00030000 01000000
   [1435513000] ERROR expected report 18 (type 85) never arrived

   pulse FIFO full compare
   [1359163000] ERROR report 84 word 2 [24+:7] = 2, expected 3..3 (record 22): 5a840002 00040000 02000000
   [1435913000] ERROR expected report 18 (type 85) never arrived
   [1435913000] ERROR 2 expected reports missing

The unmodified RTL passes test=whisper_shout with every one of these seeds.
The twelve runs take 32.2 s together (limit 40 s), against 26.6 s before, and
test=whisper_shout takes 3.1 s instead of 1.9 s. Part of the difference is load
on the machine, since runs that did not change also took longer.

Still surviving
---------------

.. list-table:: Survivors with the reason
   :header-rows: 1

   * - #
     - Place
     - Reason
   * - 10
     - tmr_register.sv:33 copy_a[100] inverted at voter b
     - With three equal copies, vote(~a, b, c) = b. The copies are reset, written and rewritten together, so they differ only after an upset forced into one copy. The netlist upset simulation of exit criterion 3 covers this, and the bench may not reach inside dut
   * - 11
     - list_writer.sv:80 pulse_ready stuck at 1
     - Differs only while the pulse end entry of a window has been taken, its Mode S end entry has not, and another pulse entry waits. The front end pushes no pulse after the pulse end entry, and opens the next window only on a marker that arrives after the Mode S end entry is pushed. A pulse of that window needs at least two ticks, the CORDIC and 24 bearing cycles before it is pushed. The Mode S end entry reaches list_writer through a crossing of the same depth, behind at most one message (five cycles), and is taken at once
   * - 28
     - clock_gate.sv:9 fe scan gate enable stuck at 1
     - The mux selects the scan gate only while scan_mode and scan_en are both high, when its enable is 1 anyway. The mutant differs only by a scan_clk pulse when scan_en rises while scan_clk is high, which the test protocol in the interface document's Clocks and test section forbids
   * - 92
     - list_writer.sv:113 window_open never reset
     - The core's front-end reset flag comes from a synchronizer that resets to "in reset", so during a core reset it is 1. It clears window_open through the functional path at the first clk_core edge, and a reset lasts at least 100 ns with both clocks running
   * - 104
     - modes_receiver.sv:273 start condition stuck at 0 for shift_data
     - shift_data changes only with bit_ready. bit_ready is high only in the cycle after a bit's last tick, while receiving is still 1, and the start condition needs receiving at 0, so the two are never true together
   * - 106
     - reply_merge.sv:126 item_complete inverted for locked
     - The lock matters only if another source or the scan-end token becomes ready while an item is half sent. The degarbler ends only after its last Mode C item is taken, the Mode S reader starts after that, and list_writer hands over the next window only when the reader has taken its last item. The token is raised only after the window is idle. The extra cycle of lock after each item falls where no other item or token can be ready

These six were treated the same way in the earlier rounds, and the reasoning
above was checked again against the RTL and the specification. For 11 and 106
a case would need markers closer than the STEP_INTERVAL rule allows or a second
window in processing, and neither is documented operation.

Notes and limits
----------------

The new epochs assume that a capture pattern without shift leaves the
functional state as it was, since the controllers only gate the clocks. The
specification states the two pulses per pattern but does not say that
function resumes after test mode without a reset. The FIFO epoch checks
the wrap only while the front end's latency from the pins to the FIFO stays
under the 100 clk_fe cycles of its capture pulses. A slower front end would
still pass, but with fewer entries pushed while the core is stopped, and the
epoch would then need more patterns.

Coverage after the change is 98.5% of lines (2,345 of 2,381) and 96.8% of
branches (903 of 933), against 98.4% and 96.7% before. Gate-level runs and the
netlist simulations of the controllers and voters were not run for this record.
