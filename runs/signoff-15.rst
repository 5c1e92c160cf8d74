signoff-15: sign-off of commit ea071b9 with the packet length tests
====================================================================

What changed
------------

The WRITE header's length check could be changed from "2, 4, 6 or 8" to "2, 4, 8 or
anything but 6" without any bench run failing. The bench never sent a WRITE of three pairs,
and its one WRITE header of a disallowed length (0xA5010003 in test=host_errors) changed only
the receive-error count, which that run never saw in a STATUS.

test=host_errors now has a second epoch after a core reset. It writes with two, four, six and
eight payload words and reads every pair back. It sends WRITE headers of lengths 0, 1, 3, 5,
7, 9, 10, 16, 0x12, 0x106, 0x8002 and 0x1004, and OWN_ALT (0 and 2), READ (0 and 2) and
ALARM_CLEAR (1) headers, each followed by the payload its sender would send and a CRC that
matches, then reads the target registers back. The epoch ends with one empty scan, whose
STATUS must count the 120 receive errors that the model counts. A length above 18 is sent
with four payload words, since the parser drops every word up to the next checking header.
The generator asserts that no payload or CRC word of these packets is a checking header. The
other eleven cases' files are byte-identical.

The fault and two variants were applied to a copy of the RTL outside the repository and run
with ``signoff run --only design,bench``. Only test=host_errors failed in each:

.. code-block:: text

   length != 6 (the fault)      25 errors
   [97800000] ERROR report 83 word 2 [0+:32] = 4, expected 9..9 (record 39): 5a830002 00000004 00000004
   [98638000] ERROR report 83 word 2 [0+:32] = 166, expected 226..226 (record 40): 5a830002 00000005 000000a6
   [99475000] ERROR report 83 word 2 [0+:32] = 0, expected 67..67 (record 41): 5a830002 0000000d 00000000
   6 left out of the list       24 errors, among them
   ERROR report 84 word 2 [16+:8] = 128, expected 120..120 (record 93)
   3 added to the list          13 errors, among them
   ERROR report 83 word 2 [0+:32] = 229, expected 226..226 (record 47)
   ERROR report 84 word 2 [16+:8] = 115, expected 120..120 (record 93)

What was run
------------

A fresh clone of commit 9bda739 with an empty build folder ran ``make final`` and ``make
views`` at 8 threads from 02:24 to 05:39 (UTC), beside CI (ci-10) for its first 17 minutes.
It took 3 h 15 min where release-1.1 took 1 h 28 min on the earlier machine. The detailed
route alone took 2,009 s. The antenna round met DRT-1231 at the same two pins in the same
order as release-1.1 and routed on the third attempt. ECO round 1 changed 1,017 cells and
round 2 changed 38, as before. Every rebuilt view is byte-equal to handoff/.

The clone was then brought to commit ea071b9, which changes only the model's case generator,
tests/cases and the review's test column, so every layout stage's input hash stayed the same
and nothing was rebuilt. ``make signoff SIGNOFF_ARGS=--record`` took 50 min:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 49 s
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 2986 s
   SIGNOFF PASS citrine_srp: 30 passed; not applicable: frozen, levels, faults, record
   signoff_scripts: 0 of 15 runs failed, logs in build/citrine_srp/reports/own

``--record`` left runs/signoff.csv unchanged, so every recorded figure repeats signoff-14's.

.. list-table:: Function figures
   :header-rows: 1

   * - Figure
     - signoff-14 (4f1fdf2)
     - signoff-15 (ea071b9)
   * - Bench items
     - 17 of 17
     - 17 of 17
   * - Line and branch coverage
     - 98.5%, 97.1%
     - 98.5%, 97.1%
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Proved equivalent (all, control)
     - 2, 1
     - 1, 1

The survivors are signoff-14's six and mutant 30 (degarbler.sv:258, r_index never reset),
whose proof was undecided within the check's 20 s of CPU time on this machine and so counts
as a survivor. signoff-14 counted two mutants proved equivalent where this run counts one. The
same proof was undecided in earlier runs too (runs/mutants-1.rst, runs/mutants-2.rst). r_index is read only in NEXT_S and
FINISH_R, and the only way into those states passes through IDLE's start branch, which loads
it with 0. No output can therefore show the missing reset. CI's function run (ci-10) gave the
same 26 of 30 and 17 of 20.

Bench time
----------

The runs took 48 s in all beside the sign-off's other checks, over the 40 s that the
sign-off's bench guidance asks for, and the check passed with a note. Alone on the idle
machine after the sign-off, the same command gave 25 s, with 28.7 s in all. test=host_errors
takes 0.26 s of that. Before the change, the bench took 41 s in all on this machine beside
the layout run.

Not run: ``signoff run --release`` on this build.
