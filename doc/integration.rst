Channelbill-USP integration
===========================

``channelbill`` is delivered as one hard block of 352.08 x 258.12 um in ASAP7.
Signals are routed on M1 to M7 inside it, and its pins sit on M4 (east and
west edges) and M5 (north and south edges). The supplies enter from above, on
the block's M9 straps. These notes give what the chip must provide around the
block and which views describe it. Ports, packets and registers are specified
in the interface document.

Clocks
------

The chip drives two clocks. clk_est and clk_ctl are divided inside the block
from clk_dsp and never leave it, but the ports of their interfaces are timed
against them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period (ps)
     - Relation
   * - clk_dsp
     - ``clk_dsp``, south
     - 1.024 GHz
     - 976.5625
     - root of the three related clocks
   * - clk_est
     - none, divided in the block
     - 512 MHz
     - 1,953.125
     - every second clk_dsp pulse, through a clock gate
   * - clk_ctl
     - none, divided in the block
     - 256 MHz
     - 3,906.25
     - every fourth clk_dsp pulse, through a clock gate
   * - fe_clk
     - ``fe_clk``, west
     - 102.4 MHz
     - 9,765.625
     - asynchronous to clk_dsp

The block's sign-off assumes a setup uncertainty of 3% of each period and a
hold uncertainty of 10 ps, and derates of 5% early and late (10% on the
SRAMs). Jitter and skew of the chip's clocks at the ``clk_dsp`` and ``fe_clk``
pins must stay within those uncertainties.

The block's own trees add the insertion below, from the clock port to the
mean of the registers on each clock's data ports (run r32, the sign-off's
figures from extracted parasitics, midway between the early and late
arrival; the same mean that its port-skew check reads). The chip balances
its logic around the block against these figures, which the timing models and
the hand-off SDC carry.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - clk_dsp
     - 293.5
     - 196.2
   * - clk_est
     - 273.0
     - 180.4
   * - clk_ctl
     - 302.3
     - 196.7
   * - fe_clk
     - 148.9
     - 96.5

The dividers take their phase from ``div_sync`` alone, since the divider
registers have no reset. The chip's clock controller must therefore:

- drive ``div_sync`` as a pulse of one clk_dsp cycle, timed to clk_dsp with the
  input budget below;
- send at least one pulse while the block is held in its full reset, with
  clk_dsp running;
- send every later pulse at the same phase, so that the second clk_dsp edge
  after each sampling edge is again a common rising edge of clk_est and
  clk_ctl. A pulse at another phase moves both divided clocks and is not
  allowed once the block runs.

Without a pulse the divided clocks start in an unknown phase. One pulse sets
the phase from every state of the divider registers and clock-gate latches,
reachable or not, which the own check ``make divider-states`` runs over all
128 start states.

Resets
------

The four reset ports are active low and asynchronous. Each enters a
synchronizer of three registers clocked by its own domain, so it can be
asserted at any time and released in any order. The valid and ready registers
of the packet port and the subcarrier stream clear one edge before the logic
behind them, at the edges that the interface document lists. Every clock must run while a reset is
held, since the synchronizers and the logic behind them reset on clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Minimum low time
   * - ``rst_dsp_n``
     - clk_dsp
     - 64 clk_dsp cycles
   * - ``rst_est_n``
     - clk_dsp
     - 64 clk_dsp cycles
   * - ``rst_ctl_n``
     - clk_dsp
     - 64 clk_dsp cycles
   * - ``rst_fe_n``
     - fe_clk
     - 16 fe_clk cycles

After power-up the chip must give one full reset: all four resets low together
for at least 64 clk_dsp cycles and 16 fe_clk cycles, with a ``div_sync`` pulse
inside that window. Later, each reset may be used alone with the effects that
the interface document lists. The reset check of the block releases all four
together at a clk_ctl edge, some cycles after the ``div_sync`` pulse, and that
is the sequence we recommend.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean arrival of
the port's clock at the block's registers. The hand-off SDC gives them as
numbers, each against a reference register that stands for the mean arrival,
and the timing models were written with them. Every input is assumed to be
driven by a BUFx4_ASAP7_75t_R, and every output to see 5 fF.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``fe_valid``, ``fe_start``, ``fe_data``
     - fe_clk
     - 4,400 / 0
     -
   * - ``ds_in``
     - clk_dsp
     - 440 / 0
     -
   * - ``ds_out``
     - clk_dsp
     -
     - 440 / 0
   * - ``div_sync``
     - clk_dsp
     - 490 / 0
     -
   * - ``bur_ready``
     - clk_est
     - 880 / 0
     -
   * - ``bur_valid``, ``bur_data``, ``bur_tag``
     - clk_est
     -
     - 780 / 0
   * - ``pkt_in_valid``, ``pkt_in_data``, ``pkt_in_last``, ``pkt_out_ready``
     - clk_ctl
     - 2,100 / 0
     -
   * - ``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_data``, ``pkt_out_last``
     - clk_ctl
     -
     - 2,100 / 0
   * - ``rst_dsp_n``, ``rst_est_n``, ``rst_ctl_n``, ``rst_fe_n``
     - own domain
     - asynchronous, at most 976.5625 to the synchronizer
     -
   * - ``scan_in``, ``scan_out``
     - clk_dsp
     - asynchronous, at most 976.5625
     - asynchronous, at most 976.5625

``scan_mode`` and ``scan_en`` must be held low in functional mode. In scan
shift mode both clocks run at 100 MHz and every port has the tester's budget
of 2,500 ps in and out (min 0). The front-end ports and ``rst_fe_n`` are timed
against fe_clk, the scan ports and ``scan_en`` against both clocks, and every
other port against clk_dsp.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - ``ds_in[255:0]``
   * - south
     - M5
     - ``ds_out[255:0]``; in the middle ``scan_in``, ``scan_out``,
       ``rst_dsp_n``, ``rst_est_n``, ``div_sync``, ``clk_dsp``,
       ``rst_ctl_n``, ``scan_en``, ``scan_mode``
   * - west
     - M4
     - ``fe_data``, ``fe_start``, ``fe_valid``, ``fe_clk``, ``rst_fe_n``
   * - east, south half
     - M4
     - ``bur_data``, ``bur_tag``, ``bur_valid``, ``bur_ready``
   * - east, north half
     - M4
     - ``pkt_out_*``, ``pkt_in_*``

``ds_in[i]`` and ``ds_out[i]`` have the same x, 10.812 + 1.296 i um at the
pin's centre, so the modulator bus can pass straight through the block from
north to south. Inside, the bus is two register stages fenced into thin bands
under the north edge and over the south edge. The exact shapes of every pin
are in the LEF abstract.

Power
-----

The block has one supply, VDD, with VSS as ground. Signals stay on M1 to M7, so
M8 and M9 carry only the supply. We assume that the chip places bumps on a
50 um pitch over the block, each a 16 um pad. Both rails share the bump rows
(y = 25 um and every 50 um above), and their columns alternate 25 um apart,
which gives 35 bumps per rail:

.. list-table::
   :header-rows: 1

   * - Supply
     - Bump columns, centre x (um)
     - M9 straps under each column
   * - VDD
     - 37, 87, 137, 187, 237, 287, 337
     - four of 1.8 um, 4 um apart
   * - VSS
     - 12, 62, 112, 162, 212, 262, 312
     - four of 1.8 um, 4 um apart

Each pad lands on the four M9 straps of its column, and two M8 straps of the
same net run east to west every 25 um under every bump row. The LEF shows VDD
and VSS as pins on the M9 straps, which run the full height of the block and
reach 9 nm past its north and south edges, as the grid draws them. The plan
derives the grid below M8 and its drop budget per layer.

Sign-off feeds each rail at the pads' footprint on their straps and takes the
current of the testbench's workload run. Power and drop on that workload are
given below. The SRAM figures rest on typical-only views and the limits' power
per macro, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload, typical corner
     - 152.9 mW, of which the macros 123.9 mW (run r32)
   * - static drop, VDD
     - 2.28%, 16.0 mV (run r32)
   * - static drop, VSS
     - 1.84%, 12.9 mV (run r32)

Scan
----

Every register but the divider and reset-synchronizer registers is a scan flop
(SDFH, which has only an inverted output). Chain i runs from ``scan_in[i]`` to
``scan_out[i]`` and lies within one clock domain. The chains are stitched by
location after placement and restitched by clock leaf after the clock trees,
each domain's flops cut into chains of equal share, so their lengths belong to
the layout. Those of run r32 are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0
     - clk_ctl
     - 1,124
   * - 1 to 10
     - clk_dsp
     - 1,303 to 1,304
   * - 11 to 14
     - clk_est
     - 1,042 to 1,043
   * - 15
     - fe_clk
     - 1,207

Chains of one domain are within 0.1% of each other, and none is longer than
its domain's balanced share, the bound that the plan derives. The chain file
of a build lies beside its clock-tree database
(``build/flow/cts/scan_chains.txt``).

The 41 spare flops of releases 1.4 to 1.6 (``spare_*_sdfh_0``) are on no chain, and
their clock, scan enable, scan input and data pins are tied low. A chip timer
reports their clock pins as unclocked; the block's own read-back of its SDC
leaves out exactly that finding. A metal change that uses a spare flop also
gives it a clock and, if it must be tested, a place in a chain.

The shift procedure is:

1. Set ``scan_mode`` to 1 and keep it there for the whole test. Both divider
   gates are then held open, so clk_dsp clocks all three related domains, and
   each reset port reaches its domain directly.
2. Hold the four reset ports high and ``div_sync`` low.
3. Run clk_dsp and fe_clk at 100 MHz. Each chain lies within one domain, so
   the two clocks need no fixed phase. The block's shift check drives both
   from one clock.
4. Set ``scan_en`` to 1 and shift for as many cycles as the longest chain.
   Each stage inverts, so a chain of L flops returns its input of L cycles
   before, inverted when L is odd.
5. For capture, set ``scan_en`` to 0 for one clock pulse, then shift again.

Views
-----

``make handoff`` writes every view of release 1.6 into ``build/handoff/`` from
ECO 4's final database that ``make signoff`` leaves in
``build/eco4/final/``, and reads each one back. It does not run the layout,
and it stops with a message when the final files are missing. The views are
not kept in the repository. Release 1.3 has release 1.2's outline, pins, pin
order, clock trees and placement; ECO 1 adds cells named ``eco1_cell_*`` and
nets named ``eco1_net_*`` beside the packet port, so a chip built around release
1.2 keeps its floorplan and pin plan with 1.3's views. Releases 1.4 to 1.6
keep them too: ECO 2 adds the revision cells and spare cells in free sites, and
ECOs 3 and 4 add cells named ``eco3_cell_*`` and ``eco4_cell_*``. Software tells the releases apart by
opcode 8 (interface, Identification), which release 1.2 answers
``BAD_OPCODE``.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - View
     - Corner
     - Mode
     - Target
   * - ``channelbill.gds``
     - layout, copy of the final GDS
     -
     -
     - ``make handoff``
   * - ``channelbill.lef``
     - abstract: size, pins with layers, obstructions per layer, VDD and
       VSS on the M9 straps
     -
     -
     - ``make handoff``
   * - ``channelbill_func_ss.lib``
     - timing model, clock pins ``clk_dsp`` and ``fe_clk``
     - SS
     - func
     - ``make handoff``
   * - ``channelbill_func_ff.lib``
     - timing model, clock pins ``clk_dsp`` and ``fe_clk``
     - FF
     - func
     - ``make handoff``
   * - ``channelbill.v``
     - netlist without fill, taps and decaps
     -
     -
     - ``make handoff``
   * - ``channelbill_physical.v``
     - netlist with every cell
     -
     -
     - ``make handoff``
   * - ``channelbill_ss.spef``
     - parasitics
     - SS
     -
     - ``make handoff``
   * - ``channelbill_ff.spef``
     - parasitics
     - FF
     -
     - ``make handoff``
   * - ``channelbill_func.sdc``
     - stand-alone constraints
     - SS and FF
     - func
     - ``make handoff``
   * - ``channelbill_shift.sdc``
     - stand-alone constraints
     - SS and FF
     - shift
     - ``make handoff``
   * - ``crossing_arrivals.rpt``
     - crossing-arrival report
     - SS and FF
     - func
     - ``make crossing-report``

The abstract keeps every shape as drawn within 5 um of the block's edge and
closes each layer that the block uses behind that band. With merged shapes, a
few pins had an obstruction of another net within spacing, and the top's
wires to them broke the rule.

Each timing model is written in a session with that corner's libraries alone,
from the functional constraints without the input drivers, so that no driver
delay is counted into the model's arcs. ``scan_en`` and ``scan_mode`` have no
arcs, since the functional mode holds them at 0, and the bound on the scan
outputs is left out, since the model takes no exception that ends at a pin.
The kit has one set of extraction rules, so both SPEF files come from the same
extraction and the corners differ in their cell libraries only.

The SDC files need nothing else. Each names the reference register of every
budget and the mean arrival it stands for at SS and FF, and keeps every
exception with its reason above it. Note that in shift mode ``scan_mode``
holds the divider gates open through their test enable: a timer that passes no
clock through a gate held so leaves every clk_est and clk_ctl register
untimed. OpenSTA 3.1.0 does this, while the router's timer and the sign-off
time them.

The read-backs are:

.. list-table::
   :header-rows: 1

   * - Read-back
     - Tool
     - Passes when
   * - LEF and SS model as a macro in a small top
     - the router
     - every pin has a shape, VDD and VSS lie on M9 only, M1 to M7 are
       obstructed, and every top port routes to its pin with no violation
   * - physical netlist
     - the router
     - it links against the cells' LEF with the instance count of the database
   * - SS and FF models as a macro in a small top
     - the timer
     - both clocks are clock pins, every output has a path from a clock, and
       every data input has a check
   * - netlist
     - the timer
     - every instance links to a Liberty cell, with the count of the database
   * - SDC of each mode on the netlist, at SS and at FF with that corner's SPEF
     - the router's timer
     - no object is unmatched and the constraint check finds nothing open

``make handoff-bad-inputs`` breaks one view at a time and checks that its
read-back fails with the expected message.

Typical-only SRAM models
------------------------

The kit gives the SRAM macros one typical timing view, which the block uses at
SS and at FF with a derate of 10% in place of 5%. Every arc into and out of
the 24 macros rests on that view: the macros' clock-to-output, their setup and
hold (50 ps, 55 ps derated), and the early clocking of each macro by 30 to 40
ps that covers most of that hold. Every input enters a register and every
output leaves one, so no arc of the block's timing models passes a macro. The
block's own sign-off at both corners rests on the typical view all the same.

Crossing arrivals
-----------------

The related clocks are timed together, with no false path among them, and
hold at their shared edges is met by clock arrival. The crossing-arrival
report lists, for every register pair that crosses among clk_dsp, clk_est and
clk_ctl, the clock arrival at the launch and capture registers at SS and FF
and their difference, worst first, with the count of pairs per clock pair. It
is rebuilt from the final database by::

    make signoff
    make crossing-report

which writes ``build/handoff/crossing_arrivals.rpt``. The plan holds every
difference within 80 ps. That limit is judged by the own check
``crossing-arrivals``, and the report gives the figures behind it. In run r34
the 2,226 pairs differed by at most 62.2 ps at SS and 62.5 ps at FF, the
readout handoff's pairs, whose capture registers are clocked ahead of their
read registers by design.
