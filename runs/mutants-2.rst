Mutation check, second round
============================

The check was run again with the same draw on the RTL of commit 8316aae, first
on commit 55a9c61 as it stood and then on commit 07fa956, whose bench adds two
epochs of stimulus. Both runs used 4 jobs and took about 13 minutes.

.. code-block:: text

   signoff run signoff/citrine_srp.toml -j 4 --only mutants --out build/signoff/mutants

   55a9c61  fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)
   07fa956  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - 55a9c61
     - 07fa956
     - Bar
   * - all modules
     - 23 of 30
     - 25 of 30
     - 26
   * - control logic
     - 16 of 20
     - 16 of 20
     - 14

On 55a9c61 mutant 30 (degarbler.sv:258, r_index never reset) was undecided
again and counted as a survivor, which is why that run caught one fewer than
the 24 of the first record on the same RTL. The all-modules bar is still missed
by one, so citrine_srp:mutants:all stays in signoff/pending.

Caught by the new stimulus
--------------------------

.. list-table:: Survivors now caught
   :header-rows: 1

   * - #
     - Place
     - Caught by
     - Test added
   * - 19
     - bearing.sv:142 bit 4 of ``y >>> iteration`` stuck at 0 in x_step
     - test=formation
     - a second epoch with three Mode C replies whose element phases differ by
       (N - S, E - W) = (0, 12), (-1, -13) and (1, 7) counts a tick over widths
       of 10, 9 and 8 ticks. Each element sample is chosen so that every step of
       the bench's noise reads the same CORDIC phase, so the accumulated vectors
       are exactly (0, 120), (-9, -117) and (8, 56) and their exact bearings equal
       the rounded float ones. The mutant moves them by 3, 3 and 5 LSB, beyond the
       tolerance of one LSB on the MODEC and TRACK bearings
   * - 4
     - modec_framer.sv:202 framing_end stuck at 0
     - test=window_edge
     - a second epoch at WINDOW_LEN 100 with one step a scan, whose 86 pulses
       (3 ticks wide, one every 6 ticks, minimum width 3) all lie in the
       extension. SCAN_PERIOD is 3.34 x (620 + 191) rounded up, plus 300 cycles
       (3,009), so each period ends about 300 cycles after the window's Mode S
       end entry is pushed. Run is cleared during the third scan

The mutant tries every extension pulse as F1, about 7 cycles each, so the scan
ends about 600 cycles later and the next scan starts late:

.. code-block:: text

   [1138338000] ERROR scan start 3335 cycles after the previous one, expected 3009
   [1180000000] ERROR scan start 3333 cycles after the previous one, expected 3009

A trial run of the unmutated bench with SCAN_PERIOD at 2,709 cycles showed the
scans lasting 2,738 to 2,740 cycles, so the 300 cycles leave about 270 cycles
for the hand-over and the empty framing pass. The specification gives no
processing time, so this check rests on the present latency of window
processing. If processing gets slower by more than that margin, the epoch fails
although the function is correct, and its allowance has to be reviewed.

Both epochs pass with seeds 1 to 9. The bench's twelve runs take 25.4 s
together (limit 40 s), and coverage is unchanged at 98.4% of lines and 96.7% of
branches.

Still surviving
---------------

.. list-table:: Survivors with the reason
   :header-rows: 1

   * - #
     - Place
     - Reason
   * - 10
     - tmr_register.sv:33 copy_a[100] inverted at voter b
     - With three equal copies, vote(~a, b, c) = b, so it shows only after an
       upset forced into one copy. The netlist upset simulation of exit criterion
       3 covers the voters, and the bench may not reach inside dut
   * - 11
     - list_writer.sv:80 pulse_ready stuck at 1
     - Differs only while a window's pulse end entry has been taken, its Mode S
       end entry has not, and another pulse entry waits. The front end closes a
       window only when it pushes the Mode S end entry, and the sequencer sends
       the next marker only after the step interval or, for a new scan, after
       every window is idle. The Mode S end entry crosses with the same latency
       as a pulse entry and is taken at once, well before a pulse of the next
       window can arrive
   * - 21
     - async_fifo.sv:39 pulse FIFO full compare
     - The mutant reads full when write + read = 31 (mod 32), for example with
       one entry outstanding at read 15. A push is lost only if it follows the
       previous one within the pointer round trip (five clk_core edges and four
       clk_fe edges, about 10 clk_fe cycles). The bearing engine pushes at most
       one pulse every 24 clk_fe cycles, and an end entry only waits. No push
       comes that close at the specified clocks
   * - 28
     - clock_gate.sv:9 fe scan gate enable stuck at 1
     - Shows only as a scan_clk pulse when scan_en rises while scan_clk is high,
       which the test protocol in the interface document's Clocks and test
       section forbids
   * - 30
     - degarbler.sv:258 r_index never reset
     - Undecided by the proof. r_index is loaded with 0 on every start before
       any use

No test within the operation that the specification and the interface
document allow was found for these five. The control draw keeps its four
survivors of the first record (92, 104, 106 and 110) and passes.
