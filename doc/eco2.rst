ECO 2: revision cells and spare cells
=====================================

ECO 2 prepares the block for changes in metal only. The identification word's
revision bytes come from revision cells, whose tie outputs a metal change can
swap, and 41 clusters of spare cells stand over the logic channels, with every
input tied low and every output open. It is made on release 1.3's routed
database with the placement, clock trees and pins held, and released as 1.4
with minor revision 4. Releases 1.2 and 1.3 are unchanged, so ``make`` still
rebuilds their databases byte for byte, and ECO 2 starts from release 1.3's.

The next change after release 1.4 is expected to be metal-only: the same cells
in the same places, fill included, which the frozen check holds with
``base_layers``. Everything below is sized for that.

Revision cells
--------------

A revision cell (``rtl/revision_cell.v`` in the patched copy) holds one
tie-high and one tie-low cell of the kit and drives its output from one of
them, chosen by a parameter. Both ties carry ``keep``, and synthesis sees them
as cells without a function, so the tie net reaches the response multiplexer
as a signal and is not folded into it. The executor has 16 of them
(``g_revision[0..15]``), one for each bit of the major and minor revision
(identification word bits 16 to 31). The block code stays a constant.

A metal change moves a bit by taking the loads of the used tie's net and
connecting them to the other tie's output. The other tie stands beside the
load, so the new wire is short.

.. list-table:: Revision cells in release 1.4's layout
   :header-rows: 1

   * - Bits
     - Cells
     - Value
   * - 16 to 23 (major)
     - ``eco2_revision_0_*`` to ``eco2_revision_7_*``
     - 1
   * - 24 to 31 (minor)
     - ``eco2_revision_8_*`` to ``eco2_revision_15_*``
     - 4

Each pair is named ``eco2_revision_K_high`` and ``eco2_revision_K_low`` for
revision bit K (word bit 16 + K).

Spare cells
-----------

A metal ECO here would most likely mend a control path: a missing term in an
enable, a wrong compare, a state that must be held one more cycle. It needs a
few small gates, an inverter or two, a multiplexer and, rarely, one more state
bit, within reach of the register that it changes. We size the spares for
that.

Count and mix
~~~~~~~~~~~~~

The patched copy synthesizes to 80,462 cells, of which 19,554 are registers,
so about 60,900 are combinational. One percent of that is about 610 cells.
With 14 cells a cluster, 41 clusters give 574 spares (0.94%). Sign-off's
``logic_cells`` figure counts the registers too (80,280), and the spares are
0.72% of it. The count follows from the reach below more than from the
percentage: fewer, larger clusters would leave registers out of reach, and
more would crowd the few free sites of the busy channels.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low
   * - ``INVx2``
     - 2
     - inversions, a small buffer
   * - ``NAND2x1``
     - 2
     - AND terms, with the inverters
   * - ``NOR2x1``
     - 2
     - OR terms, clears
   * - ``AOI21x1``
     - 2
     - an enable or a hold term in one stage
   * - ``OAI21x1``
     - 2
     - as above, the other polarity
   * - ``AO22x1``
     - 1
     - a two-input multiplexer
   * - ``BUFx2``
     - 1
     - a repeater or a delay for hold
   * - ``SDFHx1``
     - 1
     - one more state bit

Every spare is of the regular threshold at a modest drive, because a metal
change cannot resize a cell and the slow corner of a regular cell is the
safer guess for an unknown load. A cluster takes 5.7 um of row.

The spare flop is a scan flop of the kind that the rest of the block uses. Its
clock, data, scan input and scan enable are on the cluster's tie net, so it is
off every clock tree and out of every scan chain. A metal change that uses it
also connects its clock to a clock net and, if it is to be tested, stitches it
into a chain; both are wires only.

Places
~~~~~~

The places come from the free sites of the patched database (after ECO 2's
cone patch) and from the control registers:

- A control register is a register of a bus of at most 16 bits outside the
  multipliers, the CORDIC and the pre-equalizer lane. There are 2,091 of them
  (the packet port, the clock control, the front end's counters and flags,
  and the estimators' and the engine's sequencers and counters).
- The free sites are the rows' sites that no cell but a filler covers, outside
  the two port bands, the IR box and, since rows end a halo away from every
  macro, outside every halo. The core has 20,300 um of free row (5,480 um2,
  11% of the rows), but not evenly.
- A candidate centre is a point of a 2 um grid with at least twice a
  cluster's width of free row in the 6 um square around it.
- The centres are a greedy cover of the control registers by candidates at a
  planning radius of 20 um, so that each register stays within 25 um of its
  cluster once the cells take the nearest free sites. A register that has no
  candidate within 20 um may take one up to 2 um beyond its nearest.
- The cells of a cluster, the tie first and then the widest, each take the
  free site nearest the centre.

Reach is measured from a register to the centre of its nearest cluster, the
mean of the cluster's cells. A cluster whose flop found no free run of 1.35 um
near the centre spreads further (cluster 15's flop stands 12 um from it).

The top of the channel between ``capture_c1_b0_m0`` and ``capture_c1_b0_m1``
(x 48.6 to 57.3 um, above y 205 um) is full: its rows hold no free site from
y 208 um to the port band. Its 172 control registers (mostly the engine's
issue queue) are up to 42.2 um from a cluster; 96 of them are beyond 25 um. We
do not move a start cell to make room, so the plan allows 45 um there.

No cluster stands in the top-row spot beside ``capture_c3_b0`` that holds the
block's worst static drop: the box x 288 to 352.08 um, y 245 um to the top is
kept free of spares.

Spare figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
   * - clusters
     - 41
   * - spare cells
     - 574
   * - inputs tied
     - 1,271, each on its own cluster's tie net
   * - outputs open
     - 533 (every output but the ties')
   * - farthest control register from a cluster
     - 25 um, 45 um in the full channel
   * - spares in a keep-out, a band, a halo or the IR box
     - none

Spare cells are named ``spare_CC_KIND_N`` (``spare_07_nand2_1``), with the
tie ``spare_CC_tie`` and its net ``spare_CC_tie_low``, so that ``spare_*``
finds all of them. They serve no function until a metal ECO uses them. The
synthesized netlist and its cell count do not hold them, so the equivalence
check compares the layout with a netlist that has no spare, and the spares,
whose outputs are open, take no part in it.

``scripts/spare_report.py`` (``make spare-report``, one of ECO 2's own checks)
reads the final DEF and gives each of these figures with a verdict against
the plan. For each revision bit it also gives the distance from the load to
both ties, and fails if a load takes a tie other than its revision cell's.
Its cases in ``tests/cases/spares`` are run by
``tests/cases/spares/run_cases.sh``.

The other own checks leave the spare flops out (``scripts/spare_cells.tcl``):
the clock tree check would find 41 registers without a clock arrival, the
scan enable check 41 enable pins on a tie and the chain check 41 scan flops on
no chain, all as intended. The spare report covers their ties instead.

How a metal change uses a spare
-------------------------------

- A new gate: cut the spare's inputs off the tie net, connect them to the
  signals, and connect its output to the load whose old driver is cut off.
- A new state bit: as above for the flop's data, and its clock from the
  nearest leaf of the register's clock net.
- A revision: move the loads of each changed bit to its other tie.

Each is a change of wires and vias only, checked with ``[frozen]`` keep
``base_layers``.

Patches and the patched copy
----------------------------

``make eco2-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``
into ``build/eco2/src`` and applies ECO 1's patches (``eco/ident_*.patch``),
then ECO 2's (``eco/revision_*.patch``).

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Lines added, removed
   * - ``eco/revision_rtl.patch``
     - ``rtl/request_executor.v``, ``rtl/revision_cell.v`` (new)
     - 41, 3
   * - ``eco/revision_model.patch``
     - ``model/channelbill_model.py``, ``model/test_model.py``
     - 7, 7
   * - ``eco/revision_tb.patch``
     - ``tb/bench_runs.svh``, ``tb/bench_tasks.svh``, ``tb/channelbill_tb.sv``,
       ``tb/README.rst``
     - 137, 35

The testbench expects minor revision 4 in every identification check (the
word's one line and its copy in the README change). Each of the three reset
runs ends with a third edge sweep, after ECO 1's two, in which an
identification read takes the status read's place at each of the 80 clk_dsp
edges around the reset, so that the request, the header and the data word
each meet the reset edge. ``packets`` sends an identification read as the
first request after the power-up reset, queued before the twiddle load. The
existing checks keep their order, and the twelve runs take 13.7 s together.

Changed cones
-------------

The cone finder of ECO 1 runs against release 1.3 (ECO 1's synthesized
netlist and final layout), with the revision cells' outputs taken as free
inputs. Their values are drawn at random like a register's, so every register
that a revision bit reaches differs from the layout, and every one of the 16
bits is wired to its cell, not only the three whose value changes from minor
3 to 4. A free input has no match in the layout, so the tie that drives it
becomes a cell of the patch, named after its revision cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - registers with a changed next state
     - 32
   * - gates of the new netlist in the cones (16 ties among them)
     - 115
   * - inverters at cuts
     - 3
   * - cells of the patch (the cone count)
     - 118
   * - nets of the layout that the patch reads
     - 143
   * - revision ties that no cone uses
     - 16

The 32 registers are bits 16 to 31 of both response queue entries. The other
1,091 register inputs of the packet port are proved unchanged by SAT.

Layout ECO
----------

On release 1.3's final database (``build/eco1/final``):

1. Patch: ECO 1's script (``flow/eco1.tcl``) with ECO 2's cones, unchanged in
   every step. Gates added, ends rewired, the old cones swept (109 cells),
   new cells placed and legalized with every start cell locked, repair of new
   cells only, incremental routes and repair on the routes.
2. Spare plan: ``scripts/eco_spares.py`` reads the patch's DEF and writes the
   spare clusters and the unused revision ties with their sites.
3. Spares (``flow/eco2_spares.tcl``): first, every load that the patch wires
   to a revision tie is put back on that tie's net. Repair of the patch gives
   a tie net with several pins a second tie (one of bit 17's two pins on the
   same gate took one), and a metal change on the revision cell would then
   miss that pin. The spare cells and unused ties then go onto their sites,
   every input of a cluster onto its tie net, and detailed placement with
   every other cell locked must move none of them. The tie nets are routed
   incrementally, and fill, extraction and the database follow.
4. Hold at FF in shift mode, then in func mode, at the rewired ends, as in
   ECO 1.
5. Final views and GDS.

Sign-off of the ECO
-------------------

``signoff/channelbill_eco2.toml`` includes the locked limits and the block
settings, takes the patched copy's design description, its synthesized
netlist and ECO 2's final DEF and GDS. Its ``[frozen]`` table starts from
release 1.3's final DEF and keeps the placement, clock trees, pins, pin order
and outline. The swept cells stand under ``except``, and so do the spare
flops, which the clock tree check counts as added registers although their
clock pins are on tie nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - at most 826
     - the spares (574) and the 16 revision ties that no cone uses, plus
       twice the cone count (236) for the patch, the other 16 ties among it,
       and its repair
   * - ``cells_removed``
     - at most 236
     - twice the cone count
   * - ``cells_resized``
     - 0
     - repair sizes only the patch's cells
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 872
     - six nets for each cell of the patch (708), as in ECO 1, and four for
       each cluster (164): its tie net and the neighbours that the detailed
       router reworks around the new cells

Metal trials
------------

The trials that the revision cells exist for run on copies of ECO 2's final
database and are not released. ``flow/eco2_metal.tcl`` moves the loads of
every revision bit whose new value differs to the bit's other tie, giving that
tie's output a net if it has none, and routes the touched nets again; every
cell, its place and the fill stay as they are. Each trial is judged by
``signoff/channelbill_eco2_metal.toml``: ``[frozen]`` starts from ECO 2's final
DEF and keeps ``base_layers``, the clock trees, pins, pin order and outline,
and the equivalence check holds the layout to the patched RTL synthesized with
the new revision.

.. list-table::
   :header-rows: 1

   * - Target
     - Change
     - Checks
   * - ``make eco2-metal-trial``
     - minor revision 4 to 5 (``eco/metal_trial_rtl.patch``): revision bit 8,
       word bit 24, from low to high
     - frozen, equiv and every timing check
   * - ``make eco2-metal-all-trial``
     - every bit to its other value, revision 0x0401 to 0xFBFE
       (``eco/metal_all_rtl.patch``), so that each cell is seen to move,
       bit 17 with both its loads
     - frozen and equiv

The frozen figure ``cells_added`` counts a tie whose output had no net as
added once it drives one (1 and 16 in the two trials), although
``base_layers`` finds no cell added or moved. The trials hold no goal on it.

Building
--------

- ``make signoff``: release 1.2's database from synthesis, ECO 1, ECO 2, the
  sign-off command on ``channelbill_eco2`` and the own checks on ECO 2's
  layout.
- ``make signoff-eco1``: release 1.3's sign-off, on ``channelbill_eco1`` and
  ECO 1's layout.
- ``make signoff-base``: release 1.2's sign-off.
- ``make eco2-source``, ``eco2-synth``, ``eco2-cones``, ``eco2-spares``,
  ``eco2-layout``, ``eco2-own-checks``, ``spare-report``: the ECO step by step.
- ``make eco2-metal-trial``, ``make eco2-metal-all-trial``: the metal trials.
- ``make eco2-function``: the function checks of ECO 2's patched copy.
