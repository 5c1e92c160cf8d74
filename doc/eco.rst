================================
Citrine-SRP release 1.1 ECO
================================

These scripts make a functional change on release 1.0.1's routed database,
keeping its placement, clock trees, pins and power grid. They were written for
release 1.1's level 7 thresholds and run at commit 3bed5d2, where the RTL, flow
and views of 1.0.1 are unchanged, ``make signoff`` rebuilds the 1.0.1 database
and flow/eco1.mk is part of the Makefile. Release 1.1 is no longer built this
way. It is laid out anew from its RTL, so make and CI do not call these
scripts, and at later commits the patch no longer applies, since rtl/ already
holds the change. Their last run, eco1-2, missed the slew limit at ss on
released nets that new cells load (runs/eco1-2.rst).

Sources
-------

The RTL, model and test-case changes are one patch, ``eco/release-1.1.patch``.
``make eco1_sources`` copies rtl/, tb/, model/, tests/ and design.json to
``build/citrine_srp_eco1/src/``, applies the patch there and points the copied
design.json at the copy. The patched RTL changes threat_detector alone:

* ZTHR_TA and ZTHR_RA are chosen in ST_PREPARE, from the record's held level
  and the voted own altitude of that cycle, in place of ST_IDLE from the
  sensitivity level. TAU and DMOD are still taken in ST_IDLE.
* Level 7 takes 48 and 32 when own altitude is above 1,680 (a signed compare).

The patched bench opens its case files in the copy. The advisories case has one
more epoch with the directed level 7 cases.

Method
------

1. ``make eco1_synth`` synthesizes the patched RTL with flow/synth.tcl, the
   release's script, into ``build/citrine_srp_eco1/synth/``.
2. ``flow/eco1_patch.py`` finds the changed logic. It writes both synthesized
   netlists as combinational logic between the same boundary pins (register,
   clock gate and macro pins and the ports), builds a miter with Yosys and lets
   ABC merge equal nodes (``fraig``). Every output pair that is not merged is a
   changed pin. Registers that only the new netlist holds are new.
3. The changed pins' fan-in cones are taken from the new netlist, back to
   register outputs, ports and macro outputs. A cone cell whose function and
   input nets equal those of a cell of the released database (buffers looked
   through) reuses that cell's output, so voters and unchanged arithmetic are
   not copied. Among equal cells the one whose output has the patched
   netlist's name is taken. The rest is created in the database, and the
   changed register pins are connected to the new cone. A gate that then drives
   nothing is removed, and a net that the edit connects is never taken for
   unloaded. The stage stops if the edit leaves an input open.
4. New registers get the scan twin of their synthesized flop, the clock, reset
   and scan enable nets of the register next to them in the RTL, and are
   stitched into that register's chain right after it. The chain list of the
   ECO records the longer chain.
5. Fill and decap cells are taken out only around the new cells. The new cells
   start at the middle of the placed cells on their nets and are legalised with
   every other cell locked. The stage stops if a released cell moves. On the
   released extraction, with placement estimates for the new nets,
   repair_design sizes and buffers the nets that new cells drive while every
   released cell and net is held, and a released net that its new loads push
   over a slew or load limit gets a buffer ahead of those loads. Hold at the
   fast corner, in functional and shift mode, is checked on the new registers'
   inputs and on register inputs that new cells drive, and repaired with delay
   cells on those nets.
6. The nets whose pins changed are routed again on incremental global-route
   guides with flow/eco_route.tcl, the release's ECO route script, with antenna
   repair and fill as in the release.
7. flow/final.tcl writes the ECO's database, DEF and netlist, and flow/gds.py
   its GDS, into ``build/citrine_srp_eco1/final/``.

Sign-off
--------

``signoff/citrine_srp_eco1.toml`` holds the same locked limits and shared
settings as the release (``signoff/citrine_srp.common.toml``). Its files.synth
is the patched netlist, so equiv compares the ECO's netlist with the new
function. Its [frozen] table compares the final layout with the 1.0.1 final
database and keeps ports, pins, pin order, outline, placement and the clock
trees. Its except list names the removed gates and the new registers. The
project's own scripts run on the ECO's database as on the release's.
