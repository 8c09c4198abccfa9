Top, seventh routed run (top_route_7)
=====================================

Run 6 missed setup by 2.05 ns and hold by 0.21 ns. Its tree had been balanced on wires estimated from placement, and once routed the registers of the east half came out up to 0.6 ns later than the rest, so the flat skew over every register was 1.35 ns. Long nets in the south band also came out slower than the flow's repair had seen, because sign-off's slow corner takes 12% more capacitance than the nominal extraction.

Run 7 made these changes:

- The tree is balanced again at global routing (``clock_rebalance.tcl``). After one global route, pad buffers come out of late branches and go into early ones until the rounds stop changing. This took 9 pads out and put 34 in. The top registers went from 3.57 to 4.30 ns before the rebalance to 3.50 to 4.12 ns after it, at slow, with the partitions' registers at 3.99 ns.
- Clock gates whose output nets spread far get leaf buffers, as the tree's own leaves did.
- The TopMetal2 bars and straps lie in the partitions' fill lanes, on a 100 um grid, and the six supply taps a rail moved with the bars.
- Rows stop 4 um short of every macro (``tapcell.tcl``). This removed the 528 NW.b1 markers under the mirrored queues.
- An ECO round (``make top-eco``) extracts the routed database with the kit's rules and scales the capacitance by 1.12 and 0.88 for the slow and fast corners. It then repairs slew, capacitance, setup and hold, places the new cells with every other cell locked, and routes again only the 527 nets it touched. The extraction runs in a session of its own, because it reorders the stored wires and the router then stops on them (DRT-1010).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_6
     - top_route_7, routed
     - top_route_7, after the ECO
   * - Setup slack, slow
     - -2.05 ns
     - -0.72 ns (flow mode)
     - +0.241 ns
   * - Hold slack, fast
     - -0.207 ns
     - -0.006 ns (flow mode)
     - -0.005 ns, one endpoint
   * - Slew and capacitance misses, slow
     - 12 and 35
     - 9 and 27 (flow mode)
     - 1 and 15
   * - Clock-pin slew misses, typical
     - 35 (290 ps)
     - not read
     - 14 (297 ps)
   * - DRC
     - 528 (NW.b1)
     - not run
     - 0
   * - Static IR drop
     - not run
     - not run
     - 1.57% VSS, 1.59% VDD (limit 1%)

The routed-database figures that are marked flow mode come from the ECO's own timing and are not sign-off's. The ECO's figures after rerouting were setup -0.095 ns (flow mode, on scan-enable paths that every signed-off mode holds constant) and hold +0.087 ns.

The sign-off run on the ECO's result passed lock, size, design, structure, equivalence, crossings, antenna, placement, grid, parasitics, corners, bench, power, macros, constrained, exceptions, SDC, coverage, routing, gatesim, RTL, mutants, goals, LVS and DRC. It failed slack, on one hold endpoint by 5 ps, and clocks, electrical and IR. The record check also failed, because the top was not run with ``--record``. IR failed inside ``u_chan0``, after the straps moved to the 100 um lanes. Flat timing, the flat clock tree, the IR split and BIST on the final netlist were not run on this layout.

Pictures: ``top_route_7_routed.png`` and ``top_route_7_clock.png`` (clock nets only).
