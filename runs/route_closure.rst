Route closure at the register-file pins
=======================================

The first complete detailed route ended with 340 router violations, 331 of them at the pin edge of the
west sequence column (``fakeregfile_128x64`` mirrored, pins at x = 170.3 um). The router's summary read::

   Violations left: 145 Metal Spacing on M4, 96 Lef58SpacingEndOfLine on M4, 39 Short on M4, ...
   15 at ( 170.20 41.77 ) - ( 170.25 43.17 ): pins or wires hemmed in by obstructions or supply wires

Cause
-----

The register-file pins are 24 nm M4 stubs on the macro edge, 144 nm apart. The macro's M4 obstruction
starts 100 nm inside the edge and its M4 supply rails 48 nm inside, so the router saw free M4 between the
pins and the rails. It reached about half of the pins with a VIA45 from an M5 track next to the pin. That
via has an M4 pad of 46 nm, which ran into the rails (shorts and end-of-line markers against VDD and VSS)
or crowded the single M5 track in front of the pins. The half-track shift of the macros only moved the
problem from one column to the other. The RAM banks are clean because their M4 obstruction covers the
whole macro.

Fix
---

* The floorplan puts a V4 obstruction over the pin edge of every macro, from 0.1 um inside to one M5
  pitch outside. The pins are then reached on M4 alone, along their own track.
* The half-track shift is gone.
* Global routing keeps its 0.25 adjustment on M2 to M5 and none on M6 and M7, because M6 is the only
  horizontal layer across the sequence columns. With 0.25 there, 124 gcell edges were reported over the
  adjusted capacity, all with free tracks.
* The tree and route stages now load the SS and FF corners, so that hold is repaired at FF too. The
  first clean route met setup at sign-off (+27.6 ps) but missed hold at FF by 8.9 ps on 60 endpoints,
  mostly flops into the RAM write pins.

Results
-------

========================  =============  =========================
Figure                    Before         After (6_final)
========================  =============  =========================
Router violations         340            0
Unrouted nets             not counted    0
GR edges over capacity    140            0
Setup WNS, SS (flow)      +12.5 ps (GR)  +23.2 ps
Hold WNS, SS / FF (flow)  +22.3 / --     +33.1 / +10.0 ps
Sign-off setup / hold     --             +29.3 / +8.9 ps (PASS)
Standard cells            59,372         62,051
Utilization               64.8 %         65.0 %
RVT share                 about 74 %     77.0 %
========================  =============  =========================

Stage times on 8 threads: floorplan 2 s, placement 10 s, clock tree 18 s, route 29 s, Vt 4 s, ECO 6 s,
final 5 s, GDS 15 s, picture 7 s.

What was not checked
--------------------

* At the time of this record only the slack and electrical groups of sign-off were run. The whole run on
  the next layout (with scan port buffers) later passed every check, routing, DRC and LVS included.
* The Vt stage swapped nothing, since the share was 77 % before it. At a target of 90 % it reached
  88.8 % with setup at +14.9 ps in the flow, which was not taken to sign-off.
* The ECO stage found no miss. Its repair path was run once with forced margins (4,971 hold buffers,
  9,960 nets routed again, 0 violations) and is otherwise untested.
* The macro views are typical only, so every path through them is an estimate.
