===========================
Citrine-SRP design review
===========================

The plan of Citrine-SRP was reviewed before any design work by three
independent reviews that had no part in it and had only the requirements and
the plan. One walked ordinary traffic through the design, one worked resets,
errors, overflows and mode changes, and one recomputed the budgets against the
macro LEFs and the slow-corner Liberty. They worked by reading and ran nothing.
A second review of the refined design found five more cases. The plan was fixed
as each row says, and the specification and the interface document describe
the fixed design. A third review read the flow's own clock trees (runs/cts-trial-6.rst)
before they were committed, with timing runs and the project's scripts on the
trial's databases, and found five cases, rows R3. A fourth review read the
change to the clock trees after release 1.0 (runs/cts-trial-9.rst) before its
layout run, rows R4. A fifth review read the release 1.1 change, its patch and
the ECO plan (doc/eco.rst) before the first ECO run, ran the patch script and
the ECO's placement into scratch folders and simulated the patched
threat_detector alone, rows R5.

Rows R1 are from the first review and rows R2 from the second. Bench runs are
named by their plusargs. All twelve bench runs pass on the RTL, which is not
yet a check of the netlist. The project's own scripts on the final netlist and
the layout runs that have not run are marked planned, and the state column is
updated as they run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1-1
     - Two aircraft in formation match one track in two comparators, both
       write the one-port candidate table in one cycle, and a candidate is
       lost.
     - serious
     - Each comparator keeps its best two candidates. When it retires, one
       comparator every 64/N cycles, it writes its reply in two words and
       both candidates in a third, so the table takes at most three writes in
       any 64/N cycles. The tracker's reads yield to these writes.
     - test=formation
     - passes on the RTL
   * - R1-2
     - An upset in a front-end threshold bit moves the threshold without any
       flag, and a front-end reset alone leaves the thresholds at their
       defaults.
     - serious
     - fe_config holds the thresholds in a tmr_register whose flag reaches
       host_alarm. The core sends the whole front-end configuration again
       after either reset.
     - tools/voter_upset_sim (fe_config bits), test=resets_fe (detection at a
       threshold-sensitive amplitude after the reset)
     - test=resets_fe passes on the RTL, voter_upset_sim planned
   * - R1-3
     - A reset of one domain leaves the marker toggle out of step, the front
       end sees a false window start, and every reply in that window gets a
       wrong range.
     - serious
     - Either reset clears both ends of every crossing. A front-end reset
       voids the open window with a flag.
     - test=resets_fe, test=resets_core
     - passes on the RTL
   * - R1-4
     - A window closed in clk_core time splits a reply near its end between
       two lists.
     - minor
     - The front end counts the window from its own marker stamp and pushes
       an end-of-window entry through both FIFOs, and list_writer swaps on it.
     - test=window_edge
     - passes on the RTL
   * - R1-5
     - Scanned reset synchronizers clear their own domain when a 0 is shifted
       into them, so every chain flush fails.
     - serious
     - reset_sync passes the reset pin while scan_mode is high, with case
       analysis on scan_mode.
     - tools/scan_shift_sim, through every chain on the final netlist
     - planned
   * - R1-6
     - A capture trigger soon after scan_en falls gives one pulse or none, a
       trigger during a burst gives three or four, and a switch that needs
       scan_clk edges never completes when scan_clk stops.
     - serious
     - The switch completes without scan_clk edges, the burst logic arms only
       after the functional side is selected, an early trigger waits, and a
       trigger during a burst is ignored.
     - tools/controller_sim on the netlist (trigger 10 ns after scan_en falls,
       trigger during a burst, scan_clk stopped after shift)
     - planned
   * - R1-7
     - After a truncated packet or a core reset mid-packet the parser takes a
       payload word as a header, and a write lands in the wrong register in
       all three copies.
     - serious
     - Packets have a header with sync pattern, type and length and end with a
       CRC. A packet is applied only after its CRC checks, and the parser
       hunts for a header after a reset or an error.
     - test=host_errors (truncated packet, core reset mid-packet, bad CRC,
       every allowed packet length and disallowed ones of each type, with the
       receive errors counted in a STATUS)
     - passes on the RTL
   * - R1-8
     - A core reset drives bus_out to zero while the display processor keeps
       sending.
     - minor
     - bus_pipe has no reset.
     - test=resets_core (bus_out against bus_in two cycles earlier
       throughout)
     - passes on the RTL
   * - R1-9
     - A registered host_tx_ready makes the sender advance past a word that
       the host did not take.
     - minor
     - host_tx_ready enables the output register directly, and host_rx_ready
       comes from a register with a two-entry skid buffer.
     - test=host_flow (random ready patterns both ways at one word a cycle)
     - passes on the RTL
   * - R1-10
     - The macros' control pins face the die edge, port 1's address is split
       over three faces, and no driver meets the 0.04 ns pin transition limit
       beyond about 100 um of wire.
     - serious
     - The pulse lists are placed MY and R180, every address and control
       register stands at its pins, the sweep address register is repeated
       at each track half, and gaps facing pins are 60 um with tapped rows.
     - tools/check_floorplan.py (orientations, gaps, keep-outs), the first
       placement's run record runs/place-1.rst (macro-pin transitions at ss)
     - open, place-1 did not report the pin transitions (STA-0565),
       check_floorplan.py planned
   * - R1-11
     - From the east-edge controller to the pulse lists' clock pins is
       2.82 mm, and insertion comes to 3.1 to 3.8 ns before derate.
     - serious
     - The mirrored pulse lists and the framer and degarbler east of
       x = 500 um bring the farthest sink to about 2.2 mm, the clk_fe
       controller moves to the front end's east side, and the budget is
       0.6 ns controller, 2.2 ns trunk and 0.5 ns leaves.
     - the trial-tree run record runs/cts-trial-1.rst, tools/clock_tree_report
       after the tree (clk_fe, clk_core, scan_clk)
     - failed in cts-trial-1 (insertion 4.22 ns clk_fe, 5.89 ns clk_core),
       trial to be repeated with the controllers fixed, clock_tree_report
       planned
   * - R1-12
     - The bus legs were stated as 450 to 700 um, while the edge macro rows
       make them about 430, 1,670 and 430 um.
     - minor
     - The figures are corrected. The middle leg closes with repeaters in one
       cycle.
     - the bus paths in the first placement's run record runs/place-1.rst
     - met at ss in place-1 with ideal clocks (+5.07, +6.69 and +4.54 ns)
   * - R2-1
     - A one-cycle disagreement of fe_config is missed by the synchronizer
       into clk_core, so host_alarm never rises.
     - serious
     - The disagreement sets a sticky pending flag in clk_fe, carried by a
       four-phase request and acknowledge. Pending clears only on the
       acknowledge, unless a new disagreement arrives in that cycle.
     - tools/voter_upset_sim (an upset in one fe_config copy raises
       host_alarm), the crossing check of the sign-off run
     - planned
   * - R2-2
     - A Mode C reply with F1 near the window end has its F2 20.3 us later,
       after the window has closed, so targets near the end of the range are
       never framed.
     - serious
     - The window runs WINDOW_EXT = 520 ticks past WINDOW_LEN, F1 is taken
       only up to WINDOW_LEN, and the end-of-window entries follow the last
       pulse and the last message.
     - test=window_edge
     - passes on the RTL
   * - R2-3
     - A core reset leaves the front end's window open, and its pulses are
       filed after the reset as if they belonged to a new window.
     - serious
     - The front end sees the core reset through the peer synchronizer and
       aborts the open window and any pulse, bearing or message in progress.
       Nothing is pushed until the next marker.
     - test=resets_core
     - passes on the RTL
   * - R2-4
     - One scan trigger pulses both domains in the same capture, so paths
       between the asynchronous domains are launched and captured at once and
       the captured values depend on the clock phase.
     - serious
     - scan_trigger_fe and scan_trigger_core are separate ports, so a pattern
       pulses one domain while the other clock stays stopped.
     - tools/controller_sim (a trigger on one controller leaves the other
       clock stopped), capture-mode timing in the sign-off run
     - planned
   * - R2-5
     - An asynchronous clear from one domain's reset releases crossing flops
       in the running domain out of step with its clock, which can leave a
       Gray pointer half cleared.
     - serious
     - Each domain synchronizes the other's reset state through three flops
       and applies it as a synchronous clear. Each reset lasts at least
       100 ns. The crossing synchronizers have one stage more than the
       peer-reset synchronizers, so the peer-reset flag arrives first.
     - test=resets_fe, test=resets_core, test=resets_min (100 ns resets,
       alone and together, swept over a pulse transfer and a configuration
       handshake), the crossing check of the sign-off run
     - bench runs pass on the RTL, crossing check planned
   * - R3-1
     - Each leaf buffer of the flow's own clock tree stands at its parent
       group's centroid and drives a wire across its group. With leaves of
       about 26 registers, 1,092 register clock pins of clk_core had edges
       over the 150 ps allowed at tt on the first global routes, up to
       312 ps.
     - serious
     - Leaves of about 13 registers (the core tree splits 4, 4, 8 and 4
       ways) and a split of any leaf wider than 300 um of half perimeter.
       Buffers at the leaves' own centroids were tried and not kept: the
       wires moved to the nets above, and skew rose to 0.595 ns.
     - the sign-off clocks check at tt, tools/clock_tree_report
     - closed: on release-1.0.1's routes (release run release-1.0.1)
       sign-off's clocks check passes at tt, every register clock pin within
       147.27 ps of edge against 150 ps (release-1.0: 131.4 ps; the
       26-register leaves of an earlier trial had 960 pins over, up to
       319 ps)
   * - R3-2
     - A split into groups of equal count puts registers that stand apart
       into one leaf with a distant cluster (sweep address registers with
       host link registers 450 um away). A detour of that leaf's net on a
       second global route made clk_core's skew 0.626 ns and the leaf's
       clock edge 0.805 ns at ss.
     - serious
     - A leaf wider than 400 um is split in two on the same net, once.
       Splitting again until every leaf was narrow hung 18 leaves on one net
       above them (350 fF), which set clk_core's routed insertion at 3.757 ns.
     - tools/clock_tree_report on the routed database, the sign-off clocks
       and electrical checks
     - closed: on release-1.0.1's routes clk_core's skew with the memory
       pins is 0.425 ns at ss on the kit's maximum extraction, against 0.6 ns
       (release-1.0: 0.390 ns)
   * - R3-3
     - Each memory clock pin's leaf buffer stood at the nearest group and
       drove up to 951 um of wire alone to the pin, so the clk1 pins saw
       edges up to 0.431 ns at ss against 0.5 ns.
     - minor
     - A branch buffer at the group drives the long wire to a leaf buffer at
       the pin, so the pin keeps the registers' number of levels. Six of the
       eight clk1 pins belong to read ports that nothing uses and stay on the
       tree, since the macros need a clock on every port.
     - the sign-off electrical check, tools/clock_tree_report
     - closed: on release-1.0.1's routes sign-off's electrical check finds
       no pin over 0.5 ns at ss, the clk1 branches included, and the memory
       clock pins arrive inside clk_core's skew of 0.425 ns on the kit's
       maximum extraction
   * - R3-4
     - The functional clock gate takes scan_mode from the pin, and case
       analysis in every mode leaves that path untimed, so a scan_mode change
       inside the gate's 0.144 ns window around a functional edge gives a
       runt pulse, about a 1% chance per change.
     - minor
     - None in this design, whose RTL is frozen and which predates the
       finding. scan_mode is static during a test, and each domain is reset
       after a test (doc/interface.rst), so a runt at entry or exit reaches
       no state that outlives the test.
     - not covered: a zero-delay netlist simulation cannot show it
     - open
   * - R3-5
     - The tester rules carried no times. scan_en reaches the clock muxes
       13.4 to 14.8 ns after its pin at ss, and a scan_en change within
       half a functional period of a scan_mode change cuts a clk_core
       pulse to 2.0 ns.
     - minor
     - The interface document now asks for at least one scan_clk period
       between a scan_mode change and a scan_en change, and between a
       scan_en change and the next scan_clk edge.
     - doc/interface.rst, no run
     - fixed in the document
   * - R4-1
     - Release 1.0 passed the ``signoff`` command, but its clock insertion
       was 3.513 ns for clk_core and 3.547 ns for scan_clk in shift on the
       kit's maximum extraction at ss with sign-off's cut resistances (3.501
       and 3.535 ns with the platform's), against 3.5 ns. The clock script had
       used the flow platform's rules, which read 0.1 ns earlier.
     - serious
     - The clock script extracts with the kit's rules of the corner that it
       reports. The levels above the leaves, the memory branches and the
       controllers' output buffers take buf_16, about 55 ps faster than
       clkbuf_16 at ss.
     - tools/clock_tree_report on the final database
     - closed in signoff-12 and release-1.0.1: 3.394 ns for clk_core and
       3.430 ns for scan_clk in shift, skew 0.425 ns
   * - R4-2
     - Moving a tree point out of the one macro box that held it could
       leave it inside an overlapping box (u_track_range, the track gap and
       u_track_alt), and nothing checked the result.
     - serious
     - Every box's edge points and corners are candidates, and the nearest
       one outside every box and on a row is taken, else the build stops.
     - the tree stage's log, which names every moved point
     - fixed in the tree stage; the ECO's leaf moves (flow/clock_balance.tcl)
       still use the one-box rule without a row check, and in signoff-12 one
       leaf asked for (1,923, 1,461) um and was legalized 134 um away: open.
       The same rule in the ECO (eco-trial-3) put that leaf where it was sent,
       but the layout failed sign-off's clock edges at tt by 0.69 ps on five
       pins of a leaf it did not move, so the change was not taken. With the
       tree stage's leaf split cut where its wider half is narrowest and an
       ECO edge threshold of 0.205 ns (cts-trial-10), every moved leaf landed
       within 3 um of its target and the edges at tt read 130.16 ps, but
       clk_core's insertion rose 19 ps to 3.413 ns; not taken, still open
   * - R4-3
     - A point chosen by the shortest paths from the driver to the child
       groups ignores congestion. It put core_tree_1_3's children at the
       south-west corner of u_track_range, so three of their nets ran north
       along the macro's west face, whose met4 global routing fills.
     - serious
     - Not kept: on global-route estimates clk_core's latest register came
       at 3.515 ns against 3.473 ns for the nearest free point
       (runs/cts-trial-9.rst).
     - global-route timing of each trial
     - closed, the rule was dropped
   * - R4-4
     - buf_16's rise is 20 to 52 ps slower than its fall at ss, against 15
       to 32 ps for clkbuf_16, so the clock's high phase narrows by about
       0.1 ns through the tree.
     - minor
     - None needed: 49.0% duty at 96 MHz, and sign-off times both edges.
     - the sign-off timing and pulse-width checks
     - closed: sign-off's slack check passes in signoff-12

   * - R5-1
     - The ECO's removal of unloaded gates counted loads in the released
       database before the edit, so a released gate that the new logic reuses
       was removed when its old loads went. 15 such gates were removed and 23
       inputs of new cells were left open. At level 7, OWN_ALT 1,681 and a
       relative altitude of 31, the edited database gave no advisory where the
       patched netlist gives RA.
     - serious
     - The removal keeps every net that the edit connects, and the patch script
       stops if it would destroy one. The ECO stage stops if the edit leaves
       more inputs open than the release had. 247 gates are removed.
     - the ECO stage's open-input count; sign-off's equiv on the ECO
     - fixed before the first ECO run
   * - R5-2
     - The ECO's hold repair took its endpoints from every net that new cells
       read, which includes 120 released scan inputs, so a delay cell could
       land on a released net.
     - minor
     - The endpoints are the new registers' inputs and the register inputs on
       nets that new cells drive.
     - the ECO stage's log, which counts the endpoints and the delay cells
     - fixed before the first ECO run
   * - R5-3
     - Where several released cells matched a cone cell, the reuse took the
       last, so the new thresholds read the OWN_ALT voter of copy C while the
       relative altitude reads copy A's. A fault in one voter cell could then
       mix two own altitudes in one record.
     - minor
     - Among equal cells the reuse takes the one whose output carries the
       patched netlist's name (vote_a).
     - the edit script, which names no vote_b or vote_c net
     - fixed before the first ECO run
   * - R5-4
     - No test wrote OWN_ALT during a threat pass, so the rule that a write
       applies from the record after it was never checked. A simulation of
       the patched threat_detector alone showed a write up to the cycle that
       takes a record giving the new row and a later one the old row, as
       specified.
     - minor
     - A directed case lands an OWN_ALT write crossing 1,680 inside a pass.
     - test=advisories of release 1.1
     - closed: the run passes on the patched RTL (eco1-1, eco1-2) and fails
       with release 1.0.1's RTL
   * - R5-5
     - The host can't tell release 1.0.1 from 1.1, since ID reads 0x53520001
       in both, yet at level 7 and OWN_ALT 1,700 an intruder 40 above inside
       DMOD_TA gets no advisory from 1.0.1 and a TA from 1.1.
     - minor
     - None in the block: the change keeps every register. The integration
       notes tell the chip to carry the release in its own identification.
     - doc/integration.rst
     - open
   * - R5-6
     - The specification's first wording gave two rules for a write during a
       pass, one cycle apart, and the interface notes said that only ADVISORY
       reports differ, though TRACK reports carry the level too.
     - minor
     - One rule, tied to the voted register in the cycle after the record is
       taken, and both report types named.
     - doc/specification.rst, doc/interface.rst
     - fixed
   * - R5-7
     - The width of the relative altitude a is not given. With OWN_ALT -32768
       and an intruder at 2,000, a is 34,768, which does not fit the signed
       16-bit field of the ADVISORY report. This is so in release 1.0.1 too.
     - minor
     - None in this release: the reported field is the low 16 bits.
     - none
     - open

The other bench runs check normal operation rather than a finding:
test=workload (sustained traffic, FIGURE assoc_cycles_per_reply and the
activity for power), test=modes (Mode S reception and formats),
test=modec_garble (degarbling and phantoms), test=advisories (tau tests at each
sensitivity level) and test=whisper_shout (step powers and timing). They pass
on the RTL as well.
